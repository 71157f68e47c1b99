`timescale 1ns / 1ps

module scan_capture_tb;

  localparam int CHAINS = 16;
  localparam int PATTERNS = 4;
  localparam int RELEASE_CYCLES = 20;
  localparam real SAMPLE_LEAD = 0.1;  // scan_out is read this long before the rising edge

  // PORTS
  // Functional inputs stay at zero and rst_n stays low through every load, capture and
  // unload, so that a capture depends on the pattern alone. With rst_n low the timed
  // harness also leaves alone the unknowns that a capture takes from the SRAM read ports
  // and the registers without reset.
  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         smp_valid = 1'b0;
  logic         smp_frame = 1'b0;
  logic [191:0] smp_data = '0;
  logic         cfg_in_valid = 1'b0;
  logic         cfg_in_first = 1'b0;
  logic [31:0]  cfg_in_data = '0;
  logic         cfg_in_ready;
  logic         cfg_out_valid;
  logic         cfg_out_first;
  logic [31:0]  cfg_out_data;
  logic         cfg_out_ready = 1'b0;
  logic         res_in_valid = 1'b0;
  logic [63:0]  res_in_data = '0;
  logic         res_in_ready;
  logic         res_out_valid;
  logic [63:0]  res_out_data;
  logic         res_out_ready = 1'b0;
  logic [3:0]   strap_id = 4'd0;
  logic         scan_en = 1'b1;
  logic [15:0]  scan_in = '0;
  logic [15:0]  scan_out;

  guahayona_ce dut (.*);

  // SHIFT CLOCK
  always #5 clk = ~clk;

  // CHAIN ORDER
  int length [CHAINS];
  int flop_count;
  int longest;

  task automatic read_chains(string path);
    int file;
    int chain;
    int position;
    string name;

    file = $fopen(path, "r");
    if (file == 0) begin
      $fatal(1, "scan capture: FAIL, cannot read the chain order %s", path);
    end
    while ($fscanf(file, "%d %d %s", chain, position, name) == 3) begin
      if (chain < 0 || chain >= CHAINS || position != length[chain]) begin
        $fatal(1, "scan capture: FAIL, chain order out of sequence at chain %0d position %0d", chain, position);
      end
      length[chain]++;
      flop_count++;
    end
    $fclose(file);
    foreach (length[chain]) begin
      if (length[chain] == 0) begin
        $fatal(1, "scan capture: FAIL, chain %0d has no flops in %s", chain, path);
      end
      longest = (length[chain] > longest) ? length[chain] : longest;
    end
  endtask

  // PATTERN SOURCE
  // A generator of its own, so that the zero-delay and timed runs, whose process trees
  // differ, shift in the same bits.
  logic [31:0] state;

  function automatic logic [15:0] next_bits();
    state ^= state << 13;
    state ^= state >> 17;
    state ^= state << 5;
    return state[15:0];
  endfunction

  // ONE CYCLE
  // Inputs change on the rising edge, after the netlist has taken it, so that the timed
  // harness places them in their port windows. scan_out is read just before the next rising
  // edge, after the harness hands over the value launched by this one.
  task automatic step(logic enable, logic reset_n, output logic [15:0] seen);
    @(posedge clk);
    scan_en <= enable;
    rst_n <= reset_n;
    scan_in <= next_bits();
    #(10.0 - SAMPLE_LEAD);
    seen = scan_out;
  endtask

  // DUMP
  int dump;
  logic [15:0] unload [$];

  task automatic write_pattern(int pattern);
    foreach (length[chain]) begin
      $fwrite(dump, "pattern %0d chain %0d ", pattern, chain);
      for (int cycle = 0; cycle < length[chain]; cycle++) begin
        $fwrite(dump, "%b", unload[cycle][chain]);
      end
      $fwrite(dump, "\n");
    end
  endtask

  initial begin
    string chains_path;
    string dump_path;
    int seed;
    int start_cycles;
    logic [15:0] seen;

    if (!$value$plusargs("chains=%s", chains_path)) begin
      $fatal(1, "scan capture: FAIL, no chain order given (+chains=FILE)");
    end
    if (!$value$plusargs("dump=%s", dump_path)) begin
      $fatal(1, "scan capture: FAIL, no dump file given (+dump=FILE)");
    end
    if (!$value$plusargs("pattern_seed=%d", seed)) begin
      seed = 1;
    end
    state = 32'(seed) ^ 32'h9e37_79b9;
    if (state == 0) begin
      state = 32'h9e37_79b9;
    end
    read_chains(chains_path);
    dump = $fopen(dump_path, "w");
    if (dump == 0) begin
      $fatal(1, "scan capture: FAIL, cannot write the dump %s", dump_path);
    end
    $fwrite(dump, "seed %0d patterns %0d chains %0d flops %0d\n", seed, PATTERNS, CHAINS, flop_count);

    // Start. A timed netlist's clock starts in these cycles (+start_cycles), with rst_n low
    // and the chains shifting zeros; the pattern source is left alone.
    if (!$value$plusargs("start_cycles=%d", start_cycles)) begin
      start_cycles = 0;
    end
    repeat (start_cycles) @(posedge clk);

    // First load
    repeat (longest) step(1'b1, 1'b0, seen);

    // Capture, then unload while the next pattern loads
    // Every chain shifts as long as the longest, and its first length bits out are the
    // captured ones, last flop first.
    for (int pattern = 0; pattern < PATTERNS; pattern++) begin
      step(1'b0, 1'b0, seen);
      unload.delete();
      repeat (longest) begin
        step(1'b1, 1'b0, seen);
        unload.push_back(seen);
      end
      write_pattern(pattern);
    end
    $fclose(dump);

    // Release
    // rst_n rises for the last cycles, once the chains hold known bits, because the harness
    // measures the clock arrival at its port registers only after a reset has ended.
    repeat (RELEASE_CYCLES) begin
      step(1'b1, 1'b1, seen);
      if ($isunknown(seen)) begin
        $fatal(1, "scan capture: FAIL, scan_out %b unknown after a full load of known bits", seen);
      end
    end

    $display("scan capture: %0d patterns of %0d bits in %0d chains, seed %0d, %0d shift cycles each, dump %s",
             PATTERNS, flop_count, CHAINS, seed, longest, dump_path);
    $display("scan capture: DONE %0d patterns", PATTERNS);
    $finish;
  end

endmodule
