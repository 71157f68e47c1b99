#!/usr/bin/env python3
import argparse
import sys

RECORDER = """module activity_recorder;
  string file;
  longint from_fs = 0;
  longint to_fs = -1;
  bit dumping = 0;

  initial begin
    if (!$value$plusargs("activity_file=%s", file))
      $fatal(1, "activity recorder: no +activity_file");
    void'($value$plusargs("activity_from_fs=%d", from_fs));
    void'($value$plusargs("activity_to_fs=%d", to_fs));
    $dumpfile(file);
  end

  // The dump opens one tick before the window and closes one tick after it, so that every
  // change at either end is seen whatever the order of events within that time step. The
  // counts take toggles after the window's start up to its end.
  initial begin
    #0;
    if (from_fs > 0)
      #((from_fs - 1) * 1fs);
    $dumpvars(1, {scope});
    dumping = 1;
    if (from_fs > 0)
      #1fs;
    $display("activity recorder: window opens at %0t", $realtime);
  end

  initial begin
    #0;
    if (to_fs >= 0) begin
      #(to_fs * 1fs);
      $display("activity recorder: window closes at %0t", $realtime);
      #1fs;
      $dumpoff;
      $dumpflush;
      dumping = 0;
    end
  end

  final begin
    if (dumping) begin
      $display("activity recorder: window closes at %0t", $realtime);
      $dumpoff;
      $dumpflush;
    end
    $display("activity recorder: end of run at %0t", $realtime);
  end
endmodule

bind {top} activity_recorder u_activity_recorder();
"""


def main():
    parser = argparse.ArgumentParser(description="Value-change recorder of the netlist's own nets, bound into a testbench.")
    parser.add_argument("--top", required=True, help="testbench top")
    parser.add_argument("--scope", required=True, help="the netlist's instance, below the testbench top")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()
    with open(args.output, "w") as out:
        out.write(RECORDER.replace("{scope}", args.scope).replace("{top}", args.top))
    return 0


if __name__ == "__main__":
    sys.exit(main())
