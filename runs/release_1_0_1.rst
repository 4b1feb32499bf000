Release 1.0.1
=============

Release 1.0.1 is commit 861be86. It was signed off by one ``make signoff THREADS=8
SIGNOFF_FLAGS=--release`` on a clean clone of that commit, placed beside the locked limits so that
the lock check ran, with an empty build folder. The run rebuilt both levels from the RTL to GDS, ran
the sign-off command with ``--release`` on each, built the hand-off views of each from that run's
parasitics and held every model against flat timing, checked the floorplan and scan targets on each
placed layout, and ran the project's own checks on the final layouts. It took 87 minutes
(``-j 8`` for the sign-off command, 4 threads for the layout) and exited with 0.

Release 1.0.1 corrects the hand-off of release 1.0. The crossing bounds follow their derivation
(record: Bounds of the clock-domain crossings), the views rest on sign-off's parasitics and are
checked against flat timing (record: Hand-off views), and the IHP TopMetal2 straps run to the die
edges, where the chip connects (record: Static drop with die-edge feeds). The RTL and the testbench
are those of release 1.0.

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
     - built from the run's SPEF, 0 missed, every model 0.4 to 22.1 ps more pessimistic than flat timing
     - built from the run's SPEF, 0 missed, every model 8.7 to 65.8 ps more pessimistic than flat timing
   * - floorplan and scan targets
     - 0 missed, 52.8 % placed
     - 0 missed, 52.1 % placed
   * - project checks
     - scan shift 9 of 9 chains, SLVT 6.9 % and RVT 80.8 %, idle power 7.92 %
     - scan shift 9 of 9 chains, TM2.bR closest 31.8 um, idle power 5.64 %

.. code-block:: text

   SIGNOFF PASS sova_asap7: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   figures: bench_info_mbps=960.06 die_area_um2=9744.8 cell_area_um2=4930.3 power_mw=18.328
            setup_slack_ns=0.034181 hold_slack_ns=0.007125 max_delays_ns=26.562
   SIGNOFF PASS sova_ihp: 29 passed; not applicable: frozen, macros, rebuilt, levels, faults
   figures: bench_info_mbps=192 die_area_um2=1.3629e+06 cell_area_um2=7.8624e+05 power_mw=102.38
            setup_slack_ns=0.14629 hold_slack_ns=0.050042 max_delays_ns=85.812
   views: 0 missed    (ASAP7 and IHP)

Both final DEFs of the clean build equal, byte for byte, those of the whole sign-off runs with
``--record`` at commit 6586090, whose figures stand in ``runs/signoff.csv``, and the record check
passed on every figure at both levels. The static drop on the typical supply was 1.92 % (VDD) and
2.17 % (VSS) on ASAP7 and 0.19 % and 0.17 % on IHP.

What was not run or not compared:

- At a release of over 10,000 cells the sign-off command leaves out IHP's extra DRC rules, and it
  did not check IHP's metal density, since the layout has no metal fill.
- The ASAP7 deck checks 36 of the die's 108 windows in each run. ``runs/v1_stack_spacing.py`` on
  the final GDS found no V1 cut within 30 nm corner to corner of any of the 9,408 cuts of the rail
  stacks, over the whole die. No other ASAP7 rule was run over the whole die.
- No fault is listed for the sign-off command to plant, and no view is listed for it to rebuild, so
  those checks are not applicable.
- The view check compares each model with flat timing at one slew and one load for each kit, and
  does not compare the clock-tree, pulse-width and minimum-period arcs.
- The doctored view check (``make KIT=asap7 check-views-doctored``, likewise IHP) ran on views of
  the same layouts built from the parasitics of the whole runs with ``--record``, outside the
  release run, and failed both doctored arcs on both kits as it should (an optimistic setup of
  0.095 ns and 0.075 ns at ``llr_valid``).
- The edge-feed analysis is not part of the release run. It ran on the same layouts before it
  (record: Static drop with die-edge feeds).
