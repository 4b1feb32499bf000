Release 1.1
===========

Release 1.1 is commit 8b6ee84. It was signed off by one ``make signoff THREADS=8
SIGNOFF_FLAGS=--release`` on a clean clone of that commit, placed beside the locked limits so that
the lock check ran, with an empty build folder. The run rebuilt both levels from the RTL to GDS, ran
the sign-off command with ``--release`` on each, built the hand-off views of each from that run's
parasitics and held every model against flat timing, checked the floorplan and scan targets on each
placed layout, and ran the project's own checks on the final layouts. It took 62 minutes
(``-j 8`` for the sign-off command, 4 threads for the layout) and exited with 0.

Release 1.1 lowers power and area at unchanged function and timing (record: Power and area by unit
and by class). The RTL and the testbench are those of release 1.0.1. The layout flow places the
logic that synthesis shares between two ACS units in their tile, places the LLR store beside its
reader and drops the blanket IHP slew bound, sizes cells down on the global routes where slack
allows, and repairs the IHP routes once more on their extraction, with the capacitance and cut
resistance that sign-off reads.

.. list-table::
   :header-rows: 1

   * - step
     - ASAP7
     - IHP
   * - flow to GDS
     - built, final DEF equal to that of the whole run with ``--record``
     - built, final DEF equal to that of the whole run with ``--record``
   * - ``signoff run --release``
     - SIGNOFF PASS, 28 checks passed, lock among them
     - SIGNOFF PASS, 29 checks passed, lock among them
   * - hand-off views
     - built from the run's SPEF, 0 missed, every model 0.6 to 20.8 ps more pessimistic than flat timing
     - built from the run's SPEF, 0 missed, every model 11.4 to 83.3 ps more pessimistic than flat timing
   * - floorplan and scan targets
     - 0 missed, 52.8 % placed
     - 0 missed, 52.1 % placed
   * - project checks
     - scan shift 9 of 9 chains, SLVT 3.8 % and RVT 90.3 %, idle power 7.58 %
     - scan shift 9 of 9 chains, TM2.bR closest 31.8 um, idle power 6.06 %

.. code-block:: text

   SIGNOFF PASS sova_asap7: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   figures: bench_info_mbps=960.06 die_area_um2=9744.8 cell_area_um2=4864.2 power_mw=17.973
            setup_slack_ns=0.020708 hold_slack_ns=0.005365 max_delays_ns=26.562
   SIGNOFF PASS sova_ihp: 29 passed; not applicable: frozen, macros, rebuilt, levels, faults
   figures: bench_info_mbps=192 die_area_um2=1.3629e+06 cell_area_um2=7.4417e+05 power_mw=97.586
            setup_slack_ns=0.11893 hold_slack_ns=0.08717 max_delays_ns=85.812
   views: 0 missed    (ASAP7 and IHP)

Both final DEFs of the clean build equal, byte for byte, those of the whole sign-off runs with
``--record`` at commit 0788a50, whose figures stand in ``runs/signoff.csv``, and the record check
passed on every figure at both levels. The static drop on the typical supply was 1.94 % (VDD) and
1.87 % (VSS) on ASAP7 and 0.18 % and 0.16 % on IHP.

Release 1.1 misses the power targets that were set for it: 17.97 mW against 17.39 mW on ASAP7 and
97.59 mW against 93.4 mW on IHP. It meets the area targets (4,864.2 um2 against at most 4,930.5 um2,
and 744,165 um2 against at most 788,048 um2) and everything that release 1.0.1 meets.

A first release run of commit 8cc4e92 printed SIGNOFF PASS for both levels, but its view check
failed one IHP arc: the layout tool's model gave the latest clock-to-output of ``pready`` at the
slow corner 34.6 ps earlier than flat timing, 9.6 ps past the margin of 25 ps. Commit 8b6ee84 moves
every IHP port arc by 45 ps and allows 100 ps of pessimism, and changes nothing in the layout. An
earlier try of that run had stopped when the disk filled up during the IHP sign-off, and was run
again from an empty build.

What was not run or not compared:

- At a release of over 10,000 cells the sign-off command leaves out IHP's extra DRC rules, and it
  did not check IHP's metal density, since the layout has no metal fill.
- The ASAP7 deck checks 36 of the die's 108 windows in each run. ``runs/v1_stack_spacing.py`` on
  the final GDS of the runs with ``--record``, which the release rebuilt unchanged, found no V1 cut
  within 30 nm corner to corner of a rail stack cut, over the whole die. No other ASAP7 rule was
  run over the whole die.
- No fault is listed for the sign-off command to plant, and no view is listed for it to rebuild, so
  those checks are not applicable.
- The view check compares each model with flat timing at one slew and one load for each kit, and
  does not compare the clock-tree, pulse-width and minimum-period arcs.
- The doctored view check was not run on the views of this release.
- The edge-feed analysis is not part of the release run. It ran on the layouts of the runs with
  ``--record`` (record: Static drop with die-edge feeds).
