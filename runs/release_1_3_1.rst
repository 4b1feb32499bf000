Release 1.3.1
=============

Release 1.3.1 is commit a8fbb3b. It was signed off by one ``make signoff THREADS=12
SIGNOFF_FLAGS=--release`` on a clean clone of that commit, placed beside the locked limits so that
the lock check ran, with an empty build folder. For each kit the run built release 1.3 from
synthesis to GDS, ran the sign-off command on it with ``--release``, built and checked its views
and its floorplan targets, then applied the patch of release 1.3.1 to a copy of the sources,
synthesized that copy, made the change on the 1.3 final database (``make eco-KIT``), ran the
sign-off command on the change configuration with ``--release`` and built and checked the change's
views. It then ran the project's own checks on both final layouts of each kit. It took 168
minutes (``-j 12`` for the sign-off command, 4 threads for the layout) and exited with 0, part of it
beside a CI run and two bench runs on the same machine.

.. list-table::
   :header-rows: 1

   * - step
     - ASAP7
     - IHP
   * - release 1.3, layout to GDS
     - final DEF equal to that of release 1.3's release run
     - final DEF equal to that of release 1.3's release run
   * - release 1.3, ``signoff run --release``
     - SIGNOFF PASS, 28 checks passed, lock and record among them
     - SIGNOFF PASS, 29 checks passed, lock and record among them
   * - release 1.3, views and floorplan targets
     - 0 missed, every model 0.9 to 22.2 ps more pessimistic than flat timing; 0 missed
     - 0 missed, every model 6.9 to 95.9 ps more pessimistic than flat timing; 0 missed
   * - change layout (``make eco-KIT``)
     - DEF equal to that of the runs with ``--record``, 14 nets routed again
     - DEF equal to that of the runs with ``--record``, 13 nets routed again
   * - change, ``signoff run --release`` on ``sova_KIT-eco``
     - SIGNOFF PASS, 29 checks passed, lock, frozen, goals and record among them
     - SIGNOFF PASS, 30 checks passed, lock, frozen, goals and record among them
   * - change, views
     - 0 missed, every model 0.9 to 22.1 ps more pessimistic than flat timing
     - 0 missed, every model 6.8 to 95.9 ps more pessimistic than flat timing
   * - project checks, release 1.3
     - scan shift 9 of 9 chains, SLVT 4.07 %, idle power 7.96 %, spares passed
     - scan shift 9 of 9 chains, TM2.bR closest 31.8 um, idle power 6.79 %, grid current density at most 30.3 % of its limit, spares passed
   * - project checks, change (``make project-checks-eco``)
     - four-state reset simulation of the patched sources passed on both kits; scan shift 9 of 9 chains, SLVT 4.07 %, idle power 7.96 %, spares passed with the 13 changed pins on their nets and every function but the buffer within reach
     - scan shift 9 of 9 chains, TM2.bR closest 31.8 um, idle power 6.79 %, grid current density at most 30.27 % (wire) and 6.31 % (via) at 1.2425 times the typical current, spares passed as on ASAP7

.. code-block:: text

   SIGNOFF PASS sova_asap7: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS sova_asap7-eco: 29 passed; not applicable: macros, antenna, rebuilt, levels, faults
   figures: power_mw=18.17 cell_area_um2=5020.9 setup_slack_ns=0.017204 hold_slack_ns=0.006168
   SIGNOFF PASS sova_ihp: 29 passed; not applicable: frozen, macros, rebuilt, levels, faults
   SIGNOFF PASS sova_ihp-eco: 30 passed; not applicable: macros, rebuilt, levels, faults
   figures: power_mw=97.92 cell_area_um2=7.6581e+05 setup_slack_ns=0.049354 hold_slack_ns=0.0577
   views: 0 missed    (both levels of both kits)
   floorplan targets: 0 missed    (ASAP7 and IHP)

The record check compared every main figure with ``runs/signoff.csv`` and passed on all four levels
(24 of 24 items each); the rows of the change levels came from the whole runs with ``--record`` at
7aa5f63. Both final DEFs of release 1.3 were byte-equal to those of the release run of 1.3, and both
change DEFs to those of the runs with ``--record``. The run's log and its ``build/`` folder were
kept beside the clone.

The testbench of the patch at a8fbb3b held the ``privilege`` run without the writes after a reset
that review finding R5 asked for. Those came in commit efdbef8, after this run had started, and
ran on the patched RTL and netlists in runs of their own (record: Engineering change of release
1.3.1). The CI run on a clean clone of a8fbb3b passed 20 of 20 steps.
