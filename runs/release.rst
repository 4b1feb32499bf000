Release 1.0
===========

Release 1.0 is commit 5792a4b. It was signed off by one ``make signoff THREADS=6
SIGNOFF_FLAGS=--release`` on a clean clone of that commit, with an empty build folder, which
rebuilt both levels from the RTL to GDS, ran the sign-off command with ``--release`` on each, the
floorplan and scan target check on each placed layout, and the project's own checks on the final
layouts. The run took 95 minutes (``-j 6`` for the sign-off command, 4 threads for the layout) and exited
with 0.

.. list-table::
   :header-rows: 1

   * - step
     - ASAP7
     - IHP
   * - flow to GDS
     - built, final DEF equal to the fourth whole run's
     - built, final DEF equal to the fourth whole run's
   * - ``signoff run --release``
     - SIGNOFF PASS, 27 checks passed
     - SIGNOFF PASS, 28 checks passed
   * - floorplan and scan targets
     - 0 missed
     - 0 missed
   * - project checks
     - scan shift 9 of 9 chains, SLVT 6.2 % and RVT 83.1 %, idle power 7.31 %
     - scan shift 9 of 9 chains, TM2.bR none under 5 um, idle power 5.46 %

.. code-block:: text

   SIGNOFF PASS sova_asap7: 27 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults
   figures: bench_info_mbps=960.06 die_area_um2=9744.8 cell_area_um2=4930.5 power_mw=18.307
            setup_slack_ns=0.04276 hold_slack_ns=0.007542
   SIGNOFF PASS sova_ihp: 28 passed; not applicable: lock, frozen, macros, rebuilt, levels, faults
   figures: bench_info_mbps=192 die_area_um2=1.3629e+06 cell_area_um2=7.8805e+05 power_mw=103.79
            setup_slack_ns=0.15095 hold_slack_ns=0.036078

Both final DEFs of the clean build equal, byte for byte, those of the fourth whole runs, whose
figures stand in ``runs/signoff.csv``, and the record check passed on every figure at both levels.

What was not run or not compared:

- The clean clone had no copy of the locked limits beside it, so the release runs report the lock
  check as not applicable. The same check, run on the working checkout at the release's limits,
  passed on both levels (``--only lock``, 2 of 2 items each).
- At a release of over 10,000 cells the sign-off command leaves out IHP's extra DRC rules. They
  passed in the fourth whole IHP run, which ran them.
- The ASAP7 deck checks 36 of the die's 108 windows in each run. Only its V1 and V2 rules were run
  over the whole die, outside the sign-off command (record: V1 corner spacing at the ASAP7 rail
  stacks), on the layout before the strap pitch changed. On the released layout the record's own
  count (``runs/v1_stack_spacing.py``) finds no V1 cut within 30 nm corner to corner of any of the
  9,408 cuts of the 2,352 rail stacks.
- The IHP DRC check reported that it did not check density, since the layout has no metal fill.
  Density is left to the chip's fill.
- No fault is listed for the sign-off command to plant, and no view is listed for it to rebuild, so
  those checks are not applicable. ``make views`` ran separately (record: Hand-off views).
- The ASAP7 power window is the load window that the bench prints on the RTL (233 to 2,026 ns),
  while on the final netlist it prints 225 to 2,018 ns, so the full-load power counts 8 ns of the
  idle window and misses 8 ns of the load. The project's idle-power check, which takes the window
  from its own netlist run, reads 18.33 mW against sign-off's 18.31 mW.
