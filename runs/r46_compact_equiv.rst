=======================================================
Run 46: the derivative's equivalence check in two steps
=======================================================

The CI command on a fresh clone of commit ``18f7f9b`` with an empty HOME ended with exit status 2 after 17 min 6 s, in the derivative's equivalence check, the last of its checks:

.. code-block:: text

   equivalence: FAIL (exit 2)

The checker gave no answer: it found no relation between the two designs' registers, and 7,506 of the golden's registers stayed unknown in its runs (its lines are in ``tools/log_excerpts/compact_equiv.txt``).
Every other part of the CI command passed, release 2.2's equivalence check among them.

Diagnosis
=========

- The same check on a clone of commit ``5d7b8c3``, whose CI passed at the last landing, and in the main build of ``18f7f9b`` ends the same way, with the same verdict. Its two inputs are the same in all three builds (SHA-256 ``fc3526f2b437fdbc`` for the placed netlist, ``801a30ef2ab0517f`` for the reference), so the check is repeatable and does not depend on the folder.
- The derivative's synthesized netlist is the one of release 3.1's release run byte for byte (``04f8265498839c5b``, run record 44). The four tools print the versions that ``tools/README.rst`` gives, but their files on this machine were installed on 2026-12-27, and the check that passed in release 3.1's CI and release run now finds no answer.
- The placed netlist proves equal to the derivative's own RTL, release 2.3's patched RTL with the rewritten lane, in 29 s (exit 0), and the netlist of global placement fails against release 2.3's RTL as the placed one does. What the checker no longer finds is the relation across the lane's rewrite, at the size of the block.
- Three other settings of the one-step check were tried on the same inputs, and none decided it: the reset named (``rst_n`` low for 16 cycles) ran out of its search budget after 954 s with no answer; registers compared one to one, with and without mode strict, stopped after 83 s on 2,448 registers without a partner, which the checker says may be copies or cloned clock gates.

Fix
===

The proof is split where the RTL changed:

- ``make VARIANT=compact lane-equiv`` synthesizes the rewritten lane alone and proves it equal to release 2.3's lane (``ce_lane``) in the same mode as the block's check, registers free and ``scan_en`` held at 0, in 3 s (exit 0).
- ``make VARIANT=compact equiv`` runs it first and then proves the placed netlist, scan stitched, equal to the derivative's own RTL (exit 0).

The derivative's own RTL is release 2.3's patched RTL with ``ce_lane.sv`` alone replaced, so the two proofs together prove the placed netlist equal to release 2.3's patched RTL, as the one step did.
``make VARIANT=compact lane-equiv-fails`` shows the lane proof failing on a rewritten lane that adds its pending I carry to the sum a drain loads (``tests/cases/lane_drain_carry.patch``), with exit 1, a difference found.
The CI command and ``make signoff`` run both steps, and the CI command the bad input too.

.. list-table::
   :header-rows: 1

   * - Check, derivative's placed netlist of this build
     - Verdict
     - Time
   * - against release 2.3's patched RTL, one step (``equiv-direct``)
     - no answer (exit 2)
     - 2 min 29 s
   * - the same with the reset named for 16 cycles
     - no answer (exit 2), budget used up
     - 15 min 57 s
   * - the same with registers one to one, with and without mode strict
     - no answer (exit 2), 2,448 registers without a partner
     - 1 min 23 s
   * - against its own RTL (``equiv``)
     - equal (exit 0)
     - 29 s
   * - rewritten lane against release 2.3's lane (``lane-equiv``)
     - equal (exit 0)
     - 3 s
   * - bad lane against release 2.3's lane (``lane-equiv-fails``)
     - differ (exit 1)
     - 3 s

Not checked
===========

- The one-step proof stays undecided. ``make VARIANT=compact equiv-direct`` repeats it outside CI, and the README lists it as a miss.
- Sign-off's own equivalence check of the derivative, final netlist against its synthesized netlist, was not run with this machine's tools, nor was any other part of ``make signoff``. Release 3.1's figures come from its release run (run record 44) with the tools installed then.
- No run tells which tool's change moved the verdict, since the earlier files are no longer on the machine.
