=====================================
Run 04: first full sign-off run
=====================================

The first routed layout (commit f115ca0) went through the whole sign-off run in 11 minutes.
22 checks passed, among them slack in both modes at every corner, clocks, drc, lvs, routing, coverage and mutants.
Seven failed.

.. code-block:: text

   FAIL  electrical   fail port_buffers: 16 ports meet logic with no buffer or pad between: scan_out[0], ...
   FAIL  equiv        fail macros: 5 of 1390 macro inputs differ from the synthesised netlist:
                      u_core.u_tap_store.g_memory[2].u_memory.u_macro/clk, ...
   FAIL  gatesim      fail final/test=workload: ... tap word 080017c0fff20005 ..., expected 080017c0ffc3ff90
   ERROR power        the workload test=workload fails on the final netlist
   ERROR record       no runs/signoff.csv yet

Diagnosis:

- The clock tree stage takes the SRAM clock pins off the net and hangs each one on a twin of the nearest leaf buffer.
  Five of the nearest leaves sat below lane clock gates, so those SRAMs stopped whenever the lanes next to them did.
  The first tap word of every estimate came out wrong on the final netlist, while the synthesized netlist passed.
- Synthesis ties ``scan_out`` low, so the flow gave those ports no output buffer, and the stitching script tied each chain's last flop straight to its port.

Fixes (commit after f115ca0): only leaf buffers with no clock gate upstream may feed an SRAM (79 of them qualify), and each chain now ends in a BUFx4 at its port.

Power, IR drop and the power check's activity could not be judged in this run, because the workload failed on the final netlist.
