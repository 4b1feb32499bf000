Release 1.2
===========

Release 1.2 is commit 9a8471f. It was signed off by one ``make signoff THREADS=8
SIGNOFF_FLAGS=--release`` on a clean clone of that commit, placed beside the locked limits so that
the lock check ran, with an empty build folder. For each kit the run rebuilt release 1.1 from commit
8b6ee84 with that commit's own flow, synthesized the 1.2 RTL, made the engineering change on the
final database of release 1.1 and streamed it to GDS. It then ran the sign-off command with
``--release`` on each level, whose configuration holds the frozen checks against release 1.1,
built the hand-off views from that run's parasitics and held every model against flat timing,
checked the floorplan and scan targets on the placed layouts of release 1.1, whose floorplan the
change keeps, and ran the project's own checks on the change layouts. It took 83 minutes (``-j 8`` for
the sign-off command, 4 threads for the layout) and exited with 0.

.. list-table::
   :header-rows: 1

   * - step
     - ASAP7
     - IHP
   * - release 1.1 rebuilt from 8b6ee84
     - final DEF equal to that of the release run of 1.1
     - final DEF equal to that of the release run of 1.1
   * - engineering change and GDS
     - final DEF equal to that of the whole run with ``--record`` at 1c3601c
     - final DEF equal to that of the whole run with ``--record`` at 1c3601c
   * - ``signoff run --release``
     - SIGNOFF PASS, 29 checks passed, lock, frozen and record among them
     - SIGNOFF PASS, 30 checks passed, lock, frozen and record among them
   * - hand-off views
     - built from the run's SPEF, 0 missed, every model 0.6 to 21.6 ps more pessimistic than flat timing
     - built from the run's SPEF, 0 missed, every model 11.1 to 83.3 ps more pessimistic than flat timing
   * - floorplan and scan targets on the placed layout of release 1.1
     - 0 missed
     - 0 missed
   * - project checks
     - scan shift 9 of 9 chains (5,308 flops), SLVT 4.1 % and RVT 89.8 %, idle power 7.62 %, 79 nets (0.23 %) routed again beyond the patch
     - scan shift 9 of 9 chains (5,308 flops), TM2.bR closest 31.8 um, grid current density at most 29.1 % of its limit, idle power 6.17 %, 344 nets (0.69 %) routed again beyond the patch

.. code-block:: text

   SIGNOFF PASS sova_asap7: 29 passed; not applicable: macros, antenna, rebuilt, levels, faults
   figures: bench_info_mbps=960.06 cell_area_um2=4925.7 power_mw=18.059 setup_slack_ns=0.020527
            hold_slack_ns=0.005365 max_delays_ns=26.562
   SIGNOFF PASS sova_ihp: 30 passed; not applicable: macros, rebuilt, levels, faults
   figures: bench_info_mbps=192 cell_area_um2=7.5629e+05 power_mw=98.289 setup_slack_ns=0.065806
            hold_slack_ns=0.090312 max_delays_ns=85.812
   views: 0 missed    (ASAP7 and IHP)

The record check compared every main figure with ``runs/signoff.csv``, written by the whole runs
with ``--record`` at commit 1c3601c, and passed on both levels. The static drop on the typical
supply was 1.94 % (VDD) and 1.87 % (VSS) on ASAP7 and 0.18 % and 0.16 % on IHP.

After the release, sign-off's drc with the kit's extra rules on (``runs/ihp_extra_drc.toml``, in an
output folder of its own) ran 862 KLayout rules on the IHP change layout in 1,451 s and found
no marker, as it had on the layout of release 1.1 (record: Hand-off checks on release 1.1). The
doctored view check failed on its planted faults and passed otherwise on the views of both kits.

What was not run or not compared:

- At a release of over 10,000 cells the sign-off command leaves out IHP's extra DRC rules, which
  ran on their own as above, and it did not check IHP's metal density, since the layout has no metal
  fill.
- The ASAP7 deck checks 36 of the die's 108 windows in each run. ``runs/v1_stack_spacing.py`` on
  the final GDS of the change, which the release rebuilt unchanged, found no V1 cut within 30 nm
  corner to corner of a rail stack cut, over the whole die. No other ASAP7 rule was run over the
  whole die.
- No fault is listed for the sign-off command to plant, and no view is listed for it to rebuild, so
  those checks are not applicable.
- The view check compares each model with flat timing at one slew and one load for each kit, and
  does not compare the clock-tree, pulse-width and minimum-period arcs.
- The edge-feed drop analysis was not run on the change layouts. It stands for the layouts of
  release 1.1 (record: Static drop with die-edge feeds).
- Power is at the typical corner, from a zero-delay simulation, so glitch power is left out. The
  current-density check scales the typical currents by the ratio of fast to typical power measured on
  release 1.1.
