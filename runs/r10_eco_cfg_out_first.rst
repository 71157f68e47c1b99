=====================================
Run 10: ECO for ``cfg_out_first``
=====================================

Release 1.0 carried ``cfg_out_first`` in the out-stage's data register, which has no reset, so the flag was unknown while ``cfg_out_valid`` was low after reset (design review E1).
Release 1.1 shows it only with valid, which is one AND gate between the flag and its port buffer (specification, Release 1.1).
We made the change as a functional ECO on release 1.0's routed database, so that the RTL, scripts and constraints of release 1.0 still rebuild that database.

Change
======

- ``eco/cfg_out_first.patch`` changes ``rtl/ce_cfg_chain.sv`` (the gate), the testbench's port check (``cfg_out_first`` low in internal reset, known after it and low whenever ``cfg_out_valid`` is low, in every run) and the four-state run (``cfg_out_first`` among the control outputs).
  make applies it to a copy of the checkout, synthesizes the patched RTL again as the reference for equivalence, and runs the patched testbench there.
- ``eco/cfg_out_first.tcl`` runs on a copy of release 1.0's ``6_final.odb``.
  It follows the ports ``cfg_out_first`` and ``cfg_out_valid`` to their port buffers and takes the nets at the buffers' inputs, so it names no net or instance of the netlist.
  It inserts ``AND2x2_ASAP7_75t_R`` between the flag's net and its buffer, with the valid net on the second input, places it in the nearest run of filler cells that it fills exactly, removes the wires of the three nets whose pins changed, and routes them again with an incremental global route and a detailed route.
- The flow's final step then extracts the variant ``eco`` and writes its DEF and netlist, and the stream step its GDS.

The script reported:

.. code-block:: text

   eco: flag net net350 into output350, valid net net351 into output351
   eco: eco_cfg_out_first_gate placed at (276.588, 135.27) um, MX, 0.36 um from its fan-in and fan-out
   eco: spacers cleared: FILLER_493_5084
   eco: nets unrouted: net350 net351 eco_cfg_out_first
   eco: cells added 1: eco_cfg_out_first_gate
   eco: cells moved 0:
   eco: done

A first try took the nearest gap of any width and placed two new fillers beside the gate; a run that the gate fills exactly, up to 3 um farther away, needs none, so the script now prefers it.
Another first try gave the gate and its output net the same name, which sign-off's netlist reader refused.

The detailed route found no violation, and the antenna check none.
Sign-off's frozen check against release 1.0's final DEF:

.. code-block:: text

   PASS  frozen       6 of 6 items passed
           pass ports: 0 changes
           pass pins: 0 changes
           pass pin_order: 0 changes
           pass outline: 0 changes
           pass clock_tree: 0 changes
           pass placement: 0 changes
   figures: cells_added=1 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=3

Before and after
================

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0 (run 09)
     - ECO (this run)
   * - Setup slack at SS, func
     - +24.478 ps
     - +24.478 ps
   * - Hold slack at FF, func
     - +10.195 ps
     - +10.195 ps
   * - ``cfg_out_first`` arrival at SS, late
     - 416.0 ps
     - 455.4 ps
   * - Our side of ``cfg_out_first`` across the abutment at SS
     - 167.9 ps
     - 210.8 ps
   * - Setup slack across the abutment at SS
     - 482.5 ps
     - 471.4 ps
   * - Cell area
     - 8,155.7 um2
     - 8,155.8 um2
   * - Routed wire
     - 322,002 um
     - 322,010 um
   * - Power, workload
     - 73.477 mW
     - 73.477 mW
   * - Static IR drop, worst rail
     - 1.26% (8.83 mV on VDD)
     - 1.26% (8.83 mV on VDD)
   * - Run time, layout, by the stage logs
     - 55 s for the flow's stages from the floorplan to the GDS, after synthesis, 8 cores
     - 6 s for the edit and the route, 6 s for extraction and the final database, 10 s for the GDS, 4 cores
   * - Run time, sign-off
     - 22 min 20 s for ``make signoff`` (run 09)
     - 741 s to the last check for the ECO's configuration in its first full run, beside other work

The gate sits on the ``cfg_out_first`` port path only, so no register-to-register path moved.
Its second input loads the valid's net, which adds 13 ps to ``cfg_out_valid``.

Checks
======

The ECO's own sign-off configuration includes the same locked limits and the same modes, macros, scan and power settings as release 1.0's, and adds the frozen table, the ECO's goals and the fault ``release_1_0_flag``, which puts release 1.0's flag back under the patched testbench.

.. code-block:: text

   PASS  equiv        6 of 6 items passed
   PASS  frozen       6 of 6 items passed
   PASS  goals        10 of 10 items passed
   PASS  faults       1 of 1 items passed
           pass release_1_0_flag: caught by bench:run/test=workload: BENCH FAIL (41 errors), after: ERROR cycle 3386: cfg_out_first is not low while cfg_out_valid is low

Every own check ran on the ECO's layout and passed, with the results of release 1.0 but for the row timing above and 0.02 ps in the views check at TT; each also failed on its bad input.
Three more ran for the ECO:

- ``make eco-equiv``: the equivalence checker proves the ECO's routed netlist equal to the patched RTL.
- ``make eco-equiv-fails``: release 1.0's netlist against the patched RTL ends in ``equivalence: FAIL``.
- ``make eco-x-reset-fails``: the patched four-state run on release 1.0's netlist fails with ``x-reset: FAIL in reset cycle 3, ... cfg_out_first x ...``, and passes on the ECO's.

Not checked
===========

- As for release 1.0, DRC ran on 87 of the die's 435 windows, LVS traced metal to pins without devices, and the SRAMs are black boxes in both; every figure through an SRAM is an estimate.
- The patched RTL was not run through the flow from synthesis; its synthesized netlist (46,963 cells) serves only as the reference for equivalence.
- The four-state run is zero-delay, as before.
