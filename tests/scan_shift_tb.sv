`timescale 1ns / 1ps

module scan_shift_tb;

  localparam int CHAINS = 16;
  localparam int EXTRA_CYCLES = 256;  // compared bits of every chain
  localparam int SEARCH_WINDOW = 128;

  // PORTS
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
  logic         scan_en = 1'b0;
  logic [15:0]  scan_in = '0;
  logic [15:0]  scan_out;

  guahayona_ce dut (.*);

  // SHIFT CLOCK
  always #5 clk = ~clk;

  // CHAIN ORDER
  int length [CHAINS];
  int flop_count;

  task automatic read_chains(string path);
    int file;
    int chain;
    int position;
    string name;

    file = $fopen(path, "r");
    if (file == 0) begin
      $fatal(1, "scan shift: FAIL, cannot read the chain order %s", path);
    end
    while ($fscanf(file, "%d %d %s", chain, position, name) == 3) begin
      if (chain < 0 || chain >= CHAINS || position != length[chain]) begin
        $fatal(1, "scan shift: FAIL, chain order out of sequence at chain %0d position %0d", chain, position);
      end
      length[chain]++;
      flop_count++;
    end
    $fclose(file);
  endtask

  // STIMULUS
  // Functional inputs and rst_n toggle at random throughout, because SE must keep them
  // away from every flop, the reset registers included.
  logic [CHAINS-1:0] sent [$];
  logic [CHAINS-1:0] seen [$];

  task automatic drive_functional_inputs();
    rst_n = 1'($urandom);
    smp_valid = 1'($urandom);
    smp_frame = 1'($urandom);
    smp_data = {6{$urandom}};
    cfg_in_valid = 1'($urandom);
    cfg_in_first = 1'($urandom);
    cfg_in_data = $urandom;
    cfg_out_ready = 1'($urandom);
    res_in_valid = 1'($urandom);
    res_in_data = {$urandom, $urandom};
    res_out_ready = 1'($urandom);
    strap_id = 4'($urandom);
  endtask

  // CHECK
  // Bit n of scan_in reaches scan_out after exactly length cycles, inverted once a stage.
  function automatic int mismatches(int chain, int source, int delay, logic invert, int first);
    int count = 0;
    for (int cycle = first; cycle < seen.size(); cycle++) begin
      if (seen[cycle][chain] !== (sent[cycle - delay][source] ^ invert)) begin
        count++;
      end
    end
    return count;
  endfunction

  // On a failure, name the scan input and delay that scan_out follows, if any.
  function automatic string diagnose(int chain);
    int first = seen.size() - SEARCH_WINDOW;
    for (int delay = 1; delay <= first; delay++) begin
      for (int source = 0; source < CHAINS; source++) begin
        for (int invert = 0; invert < 2; invert++) begin
          if (mismatches(chain, source, delay, 1'(invert), first) == 0) begin
            return $sformatf("scan_out[%0d] follows scan_in[%0d] after %0d cycles%s", chain, source, delay,
                             invert ? ", inverted" : "");
          end
        end
      end
    end
    return $sformatf("scan_out[%0d] follows no scan input", chain);
  endfunction

  initial begin
    string path;
    int longest;
    int cycles;
    int failed;
    int start_cycles;

    if (!$value$plusargs("chains=%s", path)) begin
      $fatal(1, "scan shift: FAIL, no chain order given (+chains=FILE)");
    end
    read_chains(path);
    foreach (length[chain]) begin
      if (length[chain] == 0) begin
        $fatal(1, "scan shift: FAIL, chain %0d has no flops in %s", chain, path);
      end
      longest = (length[chain] > longest) ? length[chain] : longest;
    end
    cycles = longest + EXTRA_CYCLES;

    // Start. A timed netlist's clock starts in these cycles (+start_cycles), with rst_n low
    // and the chains shifting zeros.
    scan_en = 1'b1;
    if (!$value$plusargs("start_cycles=%d", start_cycles)) begin
      start_cycles = 0;
    end
    repeat (start_cycles) @(negedge clk);

    // Shift. Inputs change on the falling edge, and outputs are sampled 0.1 ns before the
    // rising edge, so that a delayed netlist's outputs have settled.
    for (int cycle = 0; cycle <= cycles; cycle++) begin
      @(negedge clk);
      drive_functional_inputs();
      scan_in = 16'($urandom);
      sent.push_back(scan_in);
      #4.9;
      seen.push_back(scan_out);
    end

    // Compare
    foreach (length[chain]) begin
      automatic logic invert = 1'(length[chain] % 2);
      automatic int errors = mismatches(chain, chain, length[chain], invert, length[chain]);
      if (errors == 0) begin
        $display("scan chain %0d: PASS, %0d flops, %0d bits out after %0d cycles%s", chain, length[chain],
                 seen.size() - length[chain], length[chain], invert ? ", inverted" : "");
      end else begin
        $error("scan chain %0d: FAIL, %0d of %0d bits differ with %0d flops listed; %s", chain, errors,
               seen.size() - length[chain], length[chain], diagnose(chain));
        failed++;
      end
    end

    if (failed == 0) begin
      $display("scan shift: PASS, %0d chains, %0d flops, %0d shift cycles", CHAINS, flop_count, cycles);
    end else begin
      $error("scan shift: FAIL, %0d of %0d chains", failed, CHAINS);
    end
    $finish;
  end

endmodule
