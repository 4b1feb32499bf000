Release 1.4
===========

Release 1.4 is commit 59e28cd. It was signed off by one ``make signoff THREADS=8
SIGNOFF_FLAGS=--release`` on a clean clone of that commit, placed beside the locked limits so that
the lock check ran, with an empty build folder. For each kit the run built the layout from
synthesis to GDS, ran the sign-off command with ``--release``, built and checked the hand-off views
and the floorplan targets, and then ran the project's own checks on both final layouts. The run took 180 minutes (``-j 8`` for the sign-off command, 4 threads for the layout) and
exited with 0; CI ran on another clone beside its last 20 minutes.

The main figures had been recorded by whole sign-off runs with ``--record`` at commit d99ea77
(``runs/signoff.csv``, commit ffba65a). The commits since then changed the idle power check, the
record file and the margin of the IHP timing models, none of them the layouts, and both final DEFs
of the release run equal, byte for byte, those of the runs with ``--record``. The record check passed
on both levels (24 of 24 items each), and so did the goals, among them the goal of 1.5% on the
ASAP7 drop (0.749%).

.. list-table::
   :header-rows: 1

   * - step
     - ASAP7
     - IHP
   * - layout to GDS
     - final DEF byte-equal to that of the run with ``--record``
     - final DEF byte-equal to that of the run with ``--record``
   * - ``signoff run --release``
     - SIGNOFF PASS, 28 checks passed, lock, goals (4 of 4) and record among them
     - SIGNOFF PASS, 29 checks passed, lock, goals (3 of 3) and record among them
   * - views
     - 0 missed; every model arc 1.1 to 22.4 ps more pessimistic than flat timing
     - 0 missed; every model arc 15.3 to 95.1 ps more pessimistic than flat timing, the least on the latest clock-to-output of ``pready``
   * - floorplan targets
     - 0 missed
     - 0 missed
   * - project checks
     - scan shift 9 of 9 chains, SLVT 3.92 % and RVT 91.1 %, idle power 8.16 %, spares passed (a ``pclk`` flip-flop in 6 of 6 north islands), whole-die V1 count 0 pairs
     - scan shift 9 of 9 chains, TM2.bR closest 31.8 um, idle power 7.02 %, worst current density 30.9 % (Metal1 into cell pins) and 6.4 % (vias) of the limits at 1.2421 times the typical power, spares passed (a ``pclk`` flip-flop in 7 of 7 north islands)

.. code-block:: text

   SIGNOFF PASS sova_asap7: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   figures: power_mw=18.306 cell_area_um2=4969 setup_slack_ns=0.024279 hold_slack_ns=0.007641 ir_drop_pct=0.749
   views: 0 missed
   floorplan targets: 0 missed
   SIGNOFF PASS sova_ihp: 29 passed; not applicable: frozen, macros, rebuilt, levels, faults
   figures: power_mw=98.026 cell_area_um2=7.6601e+05 setup_slack_ns=0.13279 hold_slack_ns=0.090337 ir_drop_pct=0.1895
   pass func slow: model against flat timing, pessimistic by 0 to 0.1 ns on every arc; ...
     clock to output max 110 arcs +0.0153 to +0.0907 ...    (IHP)
   views: 0 missed
   floorplan targets: 0 missed
   pass idle power 8.16 % of full load, at most 15 %    (ASAP7)
   PASS spares: all 5 parts    (ASAP7)
   PASS no V1 cut within 30 nm corner to corner of a rail stack cut    (ASAP7)
   pass idle power 7.02 % of full load, at most 15 %    (IHP)
   FIGURE em_worst_wire_pct 30.88, em_worst_via_pct 6.42, fast_over_typical 1.2421    (IHP)
   PASS registers: each of 7 islands takes a register of its band's clock, 7 from a spare flop of that clock    (IHP)
   PASS spares: all 5 parts    (IHP)

CI ran on a clean clone of 9c0f4a4, whose later commits change only documents, beside the last 20
minutes of the release run (its idle power checks), and passed 15 of 15 steps in 20 min 33 s, 841 s
of it in the function steps of both levels side by side. Run again alone on a clean clone of
56cfcd6, with nothing else on the machine, it passed 15 of 15 steps in 22 min 13 s: 959 s in the
function steps, of which the bench check took 815 s on ASAP7 and 810 s on IHP, most of it in the
compiler processes of the simulator's build of the bench; the flow through scan stitching took 117 s
and the early sign-off 132 s (ASAP7) and 60 s (IHP). An earlier CI run at 74f2971, beside one layout
run, had taken 15 min 9 s; the difference lies in the function steps and was not traced.

Not run in the release run: IHP's extra DRC rules, which ran in a sign-off drc run of their own
(``signoff run runs/ihp_extra_drc.toml --only drc -j 2``, on the layout of d99ea77, DRC passed, 3 of
3 items, in 53 minutes), IHP's metal density, since the block carries no metal fill, and the ASAP7
deck outside its 36 sampled windows, where the project's whole-die V1 count stands in for the rail
stacks.

First release run
-----------------

A first release run, at commit ffba65a, printed SIGNOFF PASS on both levels with the same figures
and DEFs, passed the ASAP7 views, both floorplan targets and the ASAP7 project checks and the IHP
scan shift and TM2.bR checks, but failed the IHP view check on one arc: the latest clock-to-output
of ``pready`` from ``pclk`` at the slow corner in ``func`` was 4.1016 ns in the model against
4.1178 ns in flat timing, 16.2 ps early in spite of the margin of 55 ps. The machine restarted while
its IHP idle power, current density and spare checks were running, and its log and build folder
were lost with it, so that run is incomplete as well as failed.

The cause is a difference between two timers: on the path of ``pready`` a NAND2 has its other input
held at 1 by ``test_mode`` on a net with a slew of 0.59 ns, and sign-off's timer and flat timing take
that slew into the gate's output slew while the layout tool's timer, which writes the models, does
not (record: Hand-off views, Release 1.4). Commit 59e28cd gives the latest clock-to-output of the
IHP models a margin of 85 ps and keeps 55 ps on the other arcs, which no larger margin on every arc
could have done within the check's tolerance of 0.1 ns.
