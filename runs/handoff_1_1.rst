Hand-off checks on release 1.1
==============================

Three checks were run on the final layouts and hand-off views of release 1.1 after the release: the
IHP DRC with the kit's extra rules, which the release run leaves out, the current density of the IHP
power grid, and the doctored view check of both kits. They read the release's files and changed no
layout. The final IHP DEF in ``build/ihp/`` equals the release's byte for byte, and its GDS differs
only in the time stamps of its library and cell records.

IHP extra DRC rules
-------------------

A ``--release`` run of over 10,000 cells leaves out the kit's extra rules. ``runs/ihp_extra_drc.toml``
includes the level's sign-off configuration and sets ``extra_rules = true`` in ``[decks]``.

.. code-block:: text

   signoff run runs/ihp_extra_drc.toml --only drc -j 4 --out build/signoff_extra_drc -v

The level's configuration named the layout ``8_final`` when the run started, and the run's exported
DEF equals the release's. The configuration now names the layout of release 1.2, and the layout of
release 1.1 stands in ``build/start/ihp/``, which ``make start-ihp`` rebuilds from its commit.
The run took 1,353 s (22.5 minutes) on 4 cores, and its largest KLayout process held about 2.8 GB. It checked the GDS against the database, ran the main deck in its three
parts and the six extra decks (the maximal front-end rules, the latch-up rules LU.a, LU.c, LU.c1,
LU.d and LU.d1, and the metal, via, fill and slit rules) and found no marker.

.. code-block:: text

   PASS  drc          3 of 3 items passed, 1350 s
           pass gds/wires: 0 shapes of the database are missing from the GDS
           pass gds/cells: 0 cells differ between the GDS and the database
           pass deck: ran 862 KLayout rules; markers in the run's drc folder
           note: density was not checked
   figures: drc_violations=0

.. list-table::
   :header-rows: 1

   * - run
     - rules
     - markers
     - time
   * - release 1.1, main rules only
     - 590
     - 0
     - 777 s
   * - this run, main and extra rules
     - 862
     - 0
     - 1,350 s

Since no rule is broken, no change of the flow follows. The deck served at this size, so no
``tool:`` row is needed.

Power-grid current density
--------------------------

``checks/em_ihp.py`` holds every grid wire and via of the sign-off command's static analysis
against the SG13G2 Process Specification, section Maximum Current Densities (11 years at 105 C).
``make check-em`` runs it, and ``make project-checks`` runs it with the other IHP checks. Here it
read the analysis of the release run and wrote its log to a work folder of its own.

.. code-block:: text

   make check-em KIT=ihp CHECK_STAGE=8_final EM_SIGNOFF=build/signoff_full/ihp CHECK_WORK=build/checks/ihp_handoff
   make check-em-doctored KIT=ihp CHECK_STAGE=8_final EM_SIGNOFF=build/signoff_full/ihp CHECK_WORK=build/checks/ihp_handoff

The analysis runs at the typical corner. With the release's full-load activity and extracted
parasitics, ``checks/power.tcl`` gave the standard-cell power of each corner (in a work folder of its
own, about two minutes each):

.. list-table::
   :header-rows: 1

   * - corner
     - power
     - current at its supply
   * - fast 1.32 V -40 C
     - 121.17 mW
     - 91.8 mA
   * - typical 1.2 V 25 C
     - 97.59 mW
     - 81.3 mA
   * - slow 1.08 V 125 C
     - 79.69 mW
     - 73.8 mA

The fast corner draws the most, and the check scales every current by the power ratio, 1.242,
which overstates the fast corner's current by the supply ratio of 1.1. The check ran for 7 s and
passed. Its worst items on the release:

.. list-table::
   :header-rows: 1

   * - item
     - current at fast
     - limit
     - share
   * - Metal1 rail, 0.44 um (VSS at 1152.0, 215.5 um)
     - 0.128 mA
     - 0.44 mA
     - 29.2 %
   * - Metal1 into a cell's supply pin (VDD at 820.4, 544.9 um)
     - 0.086 mA
     - 0.36 mA
     - 23.8 %
   * - Via1 to Via4, 5 cuts (VDD stack at 289.7, 604.8 um)
     - 0.023 mA per cut
     - 0.4 mA
     - 5.8 %
   * - TopVia1, 2 cuts
     - 0.058 mA per cut
     - 1.4 mA
     - 4.2 %
   * - TopVia2, 3 cuts
     - 0.206 mA per cut
     - 10 mA
     - 2.1 %
   * - TopMetal1 strap, 2.2 um
     - 0.368 mA
     - 33 mA
     - 1.1 %

.. code-block:: text

   FIGURE em_worst_wire_pct 29.19
   FIGURE em_worst_via_pct 5.84
   FIGURE em_worst_via_lef_cut_area_pct 161.82
   FIGURE em_limits_failing 0

The analysis feeds each supply over the whole of its TopMetal2 straps, so they carry no current
there. The same check on the currents of the edge-feed analysis of the same layout
(``build/ihp/ir_edge_feed/``, read only) gives the straps' current where the chip connects. Fed at
both strap ends, the worst TopMetal2 segment carries 4.3 mA (4.5 % of 96 mA) and the worst Metal1
rail 0.190 mA (43.2 %). Fed at one end, the straps carry 8.1 mA (8.5 %) and the worst segment into
a cell pin carries 0.237 mA (65.9 % of 0.36 mA). Every item passes in both cases.

The technology LEF gives the specification's figures per micron of width for every metal, so the
two agree there. For cut layers LEF defines the figure per square micron of cut. Read that way,
the kit's Via1 figure allows 0.014 mA per 0.19 um cut, and the worst via stack would stand at
162 % of it. The LEF's cut figures are the specification's per-via numbers, so the check judges the
specification's limits and prints the LEF reading as a figure only.

The doctored target sets the first VDD rail segment to 1 mA, and the check then fails on it:

.. code-block:: text

   FAIL VDD Metal1: 1.2420 mA against 0.44, 282.27 % of the limit, Metal1 0.44 um wide, (11.670, 45.360) to (11.930, 45.360), 198680 judged

Doctored view check
-------------------

``make -n check-views-doctored`` showed that the target reads ``build/KIT/views/`` and writes only
``build/KIT/views_work/doctored/`` and ``build/KIT/views_work/check_doctored.log``, and starts no
layout stage. It was run for each kit, 6 s each, and passed, which means that it caught every
planted fault while the other models and the netlist passed.

The views in ``build/`` predate the release's layouts. Their IHP models carry the earlier margin of
25 ps, where the flow now gives 45 ps, and their netlist is not the release's. The same target was
therefore also run on the release's views, with ``V`` pointing at them and ``VIEW_WORK`` at a copy
of the release's flat timing (``build/KIT/views_work`` of the release run). It passed for both kits.

.. code-block:: text

   FAIL func slow: model against flat timing, pessimistic by 0 to 0.1 ns on every arc; ...
   pass func typical: model against flat timing, pessimistic by 0 to 0.1 ns on every arc; setup 120 arcs +0.0448 to +0.0553; ...
   FAIL shift typical: model against flat timing, pessimistic by 0 to 0.1 ns on every arc; ...
        optimistic by 0.0521 ns: clock to output min ext_valid rise from clk, model 1.4412, flat 1.3891
        optimistic by 0.0547 ns: setup llr_valid rise from clk, model 0.8170, flat 0.8717
   FAIL abstract pins: 148 pins for the RTL's 149 port bits
   FAIL abstract pin sides: 148 pins on a 1381.44 x 986.58 um outline

.. list-table::
   :header-rows: 1

   * - views
     - result
     - doctored ``ext_valid`` and ``llr_valid`` arcs, optimistic by
   * - IHP in ``build/``, 25 ps margin
     - pass
     - 71.4 and 75.3 ps
   * - IHP of release 1.1, 45 ps margin
     - pass
     - 52.1 and 54.7 ps
   * - ASAP7 in ``build/``
     - pass
     - 90.1 and 94.9 ps
   * - ASAP7 of release 1.1
     - pass
     - 90.1 and 96.1 ps

The planted shift of 0.1 ns is now caught on IHP by about 52 ps, since the 45 ps margin absorbs the
rest. It stays caught as long as the margin and an arc's own pessimism stay under 0.1 ns.

Not run
-------

- IHP metal density, which needs fill that the block does not carry. It is left to the chip's fill.
- The current density at other activity than the bench's full-load window, and the slow corner's
  125 C, which lies above the 105 C of the specification's figures but draws the least current.
- Current density on ASAP7, whose kit gives no limits.
- A rebuild of the views in ``build/``, which would rewrite them.
