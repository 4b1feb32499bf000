Runs
====

One row for each run that decided something, newest last. Setup is at the slow corner, hold at the
fast corner; overflow counts gcell edges over the adjusted capacity at global routing, DRC the
router's markers after detailed routing. Records: ``sizing.rst`` (window),
``layout_constraints.rst`` (test inputs in the layout constraints), ``layout_to_gds.rst`` (first
layout to GDS), ``signoff_asap7.rst`` and ``signoff_ihp.rst`` (first whole sign-off),
``state_order_ihp.rst`` (state order), ``critical_paths.rst`` (critical paths after placement),
``instance_counts.rst`` (instance counts by function), ``ihp_slew_bound.rst`` (slew bound in the
IHP layout), ``drc_v1_asap7.rst`` (V1 corner spacing at the rail stacks), ``idle_power.rst``
(idle power against the sign-off power figure), ``ir_full_load.rst`` (static drop at full load),
``vt_mix.rst`` (ASAP7 Vt mix), ``views.rst`` (hand-off views), ``release.rst`` (release 1.0),
``ir_edge_feed.rst`` (static drop with die-edge feeds), ``crossing_bounds.rst`` (bounds of the
clock-domain crossings), ``release_1_0_1.rst`` (release 1.0.1), ``power_recovery.rst`` (power
and area by unit and class), ``acs_repair_gap.rst`` (IHP ACS paths from synthesis to layout) and
``release_1_1.rst`` (release 1.1), ``handoff_1_1.rst`` (hand-off checks on release 1.1),
``eco_1_2.rst`` (engineering change of release 1.2), ``release_1_2.rst`` (release 1.2),
``spares_1_3.rst`` (spare cells of release 1.3), ``release_1_3.rst`` (release 1.3),
``eco_1_3_1.rst`` (engineering change of release 1.3.1), ``release_1_3_1.rst`` (release 1.3.1),
``ir_grid_1_3_1.rst`` (static drop of the ASAP7 grid on the layouts of release 1.3.1), ``grid_1_4.rst``
(power grid of release 1.4), ``release_1_4.rst`` (release 1.4) and ``release_1_5.rst`` (release 1.5).

.. list-table::
   :header-rows: 1

   * - run
     - kit
     - stage reached
     - WNS
     - TNS
     - hold
     - overflow
     - DRC
     - cell area
   * - layout constraints, old
     - ASAP7
     - 4_detail
     - -5,578.7 ps
     - -102.6 ns
     -
     -
     -
     -
   * - layout constraints, old
     - IHP
     - 4_detail
     - -14.66 ns
     - -452 ns
     -
     -
     -
     -
   * - layout constraints, test_mode held
     - ASAP7
     - 4_detail
     - +49.9 ps
     - 0
     -
     -
     -
     - 4,848 um2
   * - layout constraints, test_mode held
     - IHP
     - 4_detail
     - +0.20 ns
     - 0
     -
     -
     -
     - 727,614 um2
   * - first layout to GDS
     - ASAP7
     - 8_final (GDS)
     - +1.5 ps
     - 0
     - +8.1 ps
     - 1
     - 0
     - 4,968 um2
   * - first layout to GDS
     - IHP
     - 8_final (GDS)
     - +0.12 ns
     - 0
     - +0.08 ns
     - 2
     - 0
     - 749,931 um2
   * - state order natural, global route of 4_detail
     - IHP
     - global route, no repair
     - +0.036 ns
     - 0
     -
     - 1
     -
     - 727,065 um2
   * - state order rotated, global route of 4_detail
     - IHP
     - global route, no repair
     - -1.221 ns
     - -14.19 ns
     -
     - 113
     -
     - 734,328 um2
   * - state order natural, global route of 4_detail
     - ASAP7
     - global route, no repair
     - +38.1 ps
     - 0
     -
     - 0
     -
     - 4,845 um2
   * - state order rotated, global route of 4_detail
     - ASAP7
     - global route, no repair
     - +44.4 ps
     - 0
     -
     - 5
     -
     - 4,853 um2
   * - state order natural
     - IHP
     - 6_groute
     - +0.21 ns
     - 0
     - +0.06 ns
     - 1
     -
     - 748,164 um2
   * - state order rotated
     - IHP
     - 6_groute
     - -0.23 ns
     - -1.11 ns
     - +0.06 ns
     - 90
     -
     - 749,993 um2
   * - state order natural
     - ASAP7
     - 6_groute
     - +16.5 ps
     - 0
     - +8.8 ps
     - 0
     -
     - 4,932 um2
   * - state order rotated
     - ASAP7
     - 6_groute
     - +14.7 ps
     - 0
     - +6.0 ps
     - 1
     -
     - 4,974 um2
   * - critical paths, die at 1.4:1
     - ASAP7
     - 4_detail
     - +50.2 ps
     - 0
     -
     -
     -
     - 4,833 um2
   * - critical paths, die at 1.4:1
     - IHP
     - 4_detail
     - +0.175 ns
     - 0
     -
     -
     -
     - 726,326 um2
   * - scan outputs gated, stacks of four cuts, scan_en hold (whole sign-off 1 was on the layout before)
     - ASAP7
     - 8_final (GDS)
     - +19.7 ps (sign-off +28.4 ps)
     - 0
     - +8.2 ps (sign-off +8.0 ps)
     - 0
     - 0
     - 4,937 um2
   * - corner capacitance, 0.15 ns setup margin at global routing (whole sign-off 2: every check passes)
     - IHP
     - 8_final (GDS)
     - +0.33 ns nominal (sign-off +0.074 ns)
     - 0
     - +0.06 ns (sign-off +0.066 ns)
     - 1
     - 0
     - 774,607 um2
   * - M9 straps in VDD and VSS pairs (whole sign-off 3: OPEN on V1.S.3 and the bench rate)
     - ASAP7
     - 8_final (GDS)
     - +28.0 ps (sign-off +37.4 ps)
     - 0
     - +9.3 ps (sign-off +9.2 ps)
     - 0
     - 0
     - 4,957 um2
   * - fanout buffers of synthesis removed before placement, pair 1 (reverted)
     - IHP
     - 8_final (GDS)
     - +0.38 ns nominal (sign-off +0.267 ns)
     - 0
     - +0.07 ns (sign-off +0.063 ns)
     - not kept
     - not kept
     - 761,017 um2
   * - rebuild at e6f0ce1 with the fixed outlines, fanout buffers kept, pair 2
     - IHP
     - 8_final (GDS)
     - +0.15 ns nominal (sign-off -0.163 ns)
     - 0 (sign-off -0.240 ns)
     - +0.07 ns (sign-off +0.041 ns)
     - 3
     - 0
     - 760,909 um2
   * - fanout buffers of synthesis removed before placement, pair 2 (reverted)
     - IHP
     - 8_final (GDS)
     - +0.34 ns nominal
     - 0
     - +0.04 ns
     - not kept
     - not kept
     - 774,304 um2
   * - pair 3 (pair 2 placed with seed 2), fanout buffers kept
     - IHP
     - 8_final
     - +0.06 ns nominal
     - 0
     - +0.05 ns
     - 1
     - 0
     - 757,135 um2
   * - pair 3 (pair 2 placed with seed 2), fanout buffers removed (reverted)
     - IHP
     - 8_final
     - -0.01 ns nominal
     - -0.01 ns
     - +0.06 ns
     - 5
     - 0
     - 759,646 um2
   * - rebuild at e6f0ce1 with the period of 1.0416 ns and the fixed outline
     - ASAP7
     - 8_final (GDS)
     - +34.0 ps
     - 0
     - +8.4 ps
     - 0
     - 0
     - 4,967 um2
   * - third whole sign-off at 8f6ff07, earlier layout: SIGNOFF PASS
     - IHP
     - whole run
     - +0.074 ns (sign-off)
     - 0
     - +0.066 ns (sign-off)
     - 0
     - 0
     - 774,607 um2
   * - 0.75 ns slew bound in the layout constraints
     - IHP
     - 8_final (GDS)
     - +0.38 ns nominal (sign-off +0.151 ns)
     - 0
     - +0.06 ns (sign-off +0.036 ns)
     - 2
     - 0
     - 788,048 um2
   * - rail stacks moved clear of the cells' V1 cuts, on main with the 1.0416 ns period (DRC passes)
     - ASAP7
     - 8_final (GDS)
     - +34.0 ps (sign-off +44.7 ps)
     - 0
     - +8.4 ps (sign-off +7.9 ps)
     - 0
     - 0
     - 4,967 um2
   * - fourth whole sign-off, record run, slew bound layout: SIGNOFF PASS
     - IHP
     - whole run
     - +0.151 ns (sign-off)
     - 0
     - +0.036 ns (sign-off)
     - 2
     - 0
     - 788,048 um2
   * - M9 pairs every 15 um, power over the load window; fourth whole sign-off, record run: SIGNOFF PASS
     - ASAP7
     - whole run
     - +31.9 ps nominal (sign-off +42.8 ps)
     - 0
     - +8.7 ps (sign-off +7.5 ps)
     - 1
     - 0
     - 4,931 um2
   * - crossing bounds from their derivation, layout from synthesis at 647d75f
     - ASAP7
     - 8_final (GDS)
     - +24.3 ps nominal
     - 0
     - +8.9 ps
     - 4
     - 0
     - 4,930 um2
   * - the same, with the TopMetal2 straps to the die edge at 6586090
     - IHP
     - 8_final (GDS)
     - +0.23 ns nominal
     - 0
     - +0.06 ns
     - 1
     - 0
     - 786,245 um2
   * - whole sign-off with ``--record`` at 6586090: SIGNOFF PASS (record: Bounds of the clock-domain crossings)
     - ASAP7
     - whole run
     - +34.2 ps (sign-off)
     - 0
     - +7.1 ps (sign-off)
     - 4
     - 0
     - 4,930 um2
   * - whole sign-off with ``--record`` at 6586090: SIGNOFF PASS (record: Bounds of the clock-domain crossings)
     - IHP
     - whole run
     - +0.146 ns (sign-off)
     - 0
     - +0.050 ns (sign-off)
     - 1
     - 0
     - 786,245 um2
   * - release 1.0.1 at 861be86 on a clean clone, ``--release``: SIGNOFF PASS, views checked (record: Release 1.0.1)
     - ASAP7
     - whole run
     - +34.2 ps (sign-off)
     - 0
     - +7.1 ps (sign-off)
     - 4
     - 0
     - 4,930 um2
   * - release 1.0.1 at 861be86 on a clean clone, ``--release``: SIGNOFF PASS, views checked (record: Release 1.0.1)
     - IHP
     - whole run
     - +0.146 ns (sign-off)
     - 0
     - +0.050 ns (sign-off)
     - 1
     - 0
     - 786,245 um2
   * - unnamed ACS cells in the tile of their loads at e79ee61 (record: Power and area by unit and by class, Attempt 1)
     - IHP
     - 8_final (GDS)
     - +0.30 ns nominal
     - 0
     - +0.05 ns
     - 1
     - 0
     - 767,477 um2
   * - unnamed ACS cells in the tile of their loads at e79ee61 (the same record)
     - ASAP7
     - 8_final (GDS)
     - +25.4 ps nominal
     - 0
     - +8.8 ps
     - 0
     - 0
     - 4,945 um2
   * - LLR store in the east band, no blanket slew bound, at 4189551 (record: Power and area by unit and by class, Attempt 2), 97.17 mW
     - IHP
     - 8_final (GDS)
     - +0.33 ns nominal
     - 0
     - +0.05 ns
     - 6
     - 0
     - 747,134 um2
   * - the same, 18.27 mW
     - ASAP7
     - 8_final (GDS)
     - +26.0 ps nominal
     - 0
     - +7.5 ps
     - 15
     - 0
     - 4,923 um2
   * - sizing down where slack allows at 3e851e0 (the same record, Attempt 3), 96.74 mW
     - IHP
     - 8_final (GDS)
     - +0.09 ns nominal
     - 0
     - +0.04 ns
     - 3
     - 0
     - 743,109 um2
   * - the same, 18.01 mW
     - ASAP7
     - 8_final (GDS)
     - +7.8 ps nominal
     - 0
     - +8.7 ps
     - 15
     - 0
     - 4,889 um2
   * - MAC buffer's part of the east band by cell area at 47e4c46 (the same record, Review of the floorplan change), 97.60 mW
     - IHP
     - 8_final (GDS)
     - +0.10 ns nominal
     - 0
     - +0.05 ns
     - 5
     - 0
     - 743,882 um2
   * - the same, 17.98 mW
     - ASAP7
     - 8_final (GDS)
     - +9.1 ps nominal
     - 0
     - +5.8 ps
     - 1
     - 0
     - 4,864 um2
   * - repair on the extracted routes at 83e8d45 (the same record, Trials that were not kept)
     - IHP
     - 8_final (GDS)
     - +0.17 ns nominal
     - 0
     - +0.08 ns
     - 5
     - 0
     - 743,940 um2
   * - whole sign-off with ``--record`` at 83e8d45: FAIL electrical (65 clock gate test enables over the slew limit) (record: Power and area by unit and by class, First whole sign-off runs)
     - ASAP7
     - whole run
     - sign-off slack passed
     - 0
     - 
     - 1
     - 0
     - 4,864 um2
   * - whole sign-off with ``--record`` at 83e8d45: FAIL slack (the same record)
     - IHP
     - whole run
     - -0.141 ns (sign-off)
     - -0.29 ns
     - 
     - 5
     - 0
     - 743,940 um2
   * - whole sign-off with ``--record`` at 0788a50: SIGNOFF PASS, 97.59 mW (the same record, After, release 1.1)
     - IHP
     - whole run
     - +0.119 ns (sign-off)
     - 0
     - +0.087 ns (sign-off)
     - 5
     - 0
     - 744,165 um2
   * - whole sign-off with ``--record`` at 0788a50: SIGNOFF PASS, 17.97 mW (the same record)
     - ASAP7
     - whole run
     - +20.7 ps (sign-off)
     - 0
     - +5.4 ps (sign-off)
     - 1
     - 0
     - 4,864 um2
   * - release 1.1 at 8b6ee84 on a clean clone, ``--release``: SIGNOFF PASS, views checked (record: Release 1.1)
     - ASAP7
     - whole run
     - +20.7 ps (sign-off)
     - 0
     - +5.4 ps (sign-off)
     - 1
     - 0
     - 4,864 um2
   * - release 1.1 at 8b6ee84 on a clean clone, ``--release``: SIGNOFF PASS, views checked (record: Release 1.1)
     - IHP
     - whole run
     - +0.119 ns (sign-off)
     - 0
     - +0.087 ns (sign-off)
     - 5
     - 0
     - 744,165 um2
   * - first change, of the netlist with the table of scaled values (RTL of 724d888), 2,027 cells, not kept (record: Engineering change of release 1.2)
     - ASAP7
     - 9_eco
     - +10.6 ps (stage)
     - 0
     - +5.7 ps (stage)
     - 287
     - 0
     - 5,139 um2
   * - change with the scaling after the register, repair on placement and on the extracted routes at 8b4a38c
     - IHP
     - 9_eco
     - +0.002 ns (stage)
     - 0
     - +0.083 ns (stage)
     - 3
     - 0
     - 
   * - whole sign-off with ``--record`` at 1c3601c: SIGNOFF PASS, frozen checks passed, 18.06 mW (record: Engineering change of release 1.2)
     - ASAP7
     - whole run
     - +20.5 ps (sign-off)
     - 0
     - +5.4 ps (sign-off)
     - 2
     - 0
     - 4,926 um2
   * - whole sign-off with ``--record`` at 1c3601c: SIGNOFF PASS, frozen checks passed, 98.29 mW (the same record)
     - IHP
     - whole run
     - +0.066 ns (sign-off)
     - 0
     - +0.090 ns (sign-off)
     - 3
     - 0
     - 756,293 um2
   * - ordinary flow from synthesis on the 1.2 RTL at 1c3601c, sign-off slack and power with ``-D layout=8_final``, 18.09 mW (the same record)
     - ASAP7
     - 8_final (GDS)
     - +19.1 ps (sign-off)
     - 0
     - +7.3 ps (sign-off)
     - 
     - 0
     - 4,966 um2
   * - the same, 96.69 mW
     - IHP
     - 8_final (GDS)
     - +0.371 ns (sign-off)
     - 0
     - +0.059 ns (sign-off)
     - 
     - 0
     - 752,450 um2
   * - release 1.2 at 9a8471f on a clean clone, ``--release``: SIGNOFF PASS with the frozen checks, views checked (record: Release 1.2)
     - ASAP7
     - whole run
     - +20.5 ps (sign-off)
     - 0
     - +5.4 ps (sign-off)
     - 2
     - 0
     - 4,926 um2
   * - release 1.2 at 9a8471f on a clean clone, ``--release``: SIGNOFF PASS with the frozen checks, views checked (record: Release 1.2)
     - IHP
     - whole run
     - +0.066 ns (sign-off)
     - 0
     - +0.090 ns (sign-off)
     - 3
     - 0
     - 756,293 um2
   * - first layouts with two spare flip-flops an island, clocks of the spare flip-flops unconnected, not kept (record: Spare cells of release 1.3)
     - ASAP7
     - 3_scan, 54.1% placed
     -
     -
     -
     -
     -
     -
   * - whole sign-off of the layout with one spare flip-flop an island at 1ba1a30: FAIL on electrical, slew of the test_mode tree (the same record)
     - ASAP7
     - whole run
     - +20.9 ps (sign-off)
     - 0
     - +7.6 ps (sign-off)
     -
     -
     - 5,010 um2
   * - whole sign-off of the layout with one spare flip-flop an island at 1ba1a30: SIGNOFF PASS, 98.28 mW (the same record)
     - IHP
     - whole run
     - +0.075 ns (sign-off)
     - 0
     - +0.051 ns (sign-off)
     -
     -
     - 766,220 um2
   * - whole sign-off with ``--record`` at 8298205, repair with test_mode free: SIGNOFF PASS, 18.17 mW (the same record)
     - ASAP7
     - whole run
     - +17.2 ps (sign-off)
     - 0
     - +6.2 ps (sign-off)
     - 2
     - 0
     - 5,021 um2
   * - whole sign-off with ``--record`` at 8298205: SIGNOFF PASS, 97.95 mW (the same record)
     - IHP
     - whole run
     - +0.049 ns (sign-off)
     - 0
     - +0.058 ns (sign-off)
     - 1
     - 0
     - 765,815 um2
   * - ordinary flow without spares at e742eff, sign-off's size, slack and power only (the same record)
     - ASAP7
     - whole run, partial
     - +19.1 ps (sign-off)
     - 0
     - +7.3 ps (sign-off)
     -
     -
     - 4,932 um2
   * - ordinary flow without spares at e742eff, sign-off's size, slack and power only (the same record)
     - IHP
     - whole run, partial
     - +0.371 ns (sign-off)
     - 0
     - +0.059 ns (sign-off)
     -
     -
     - 752,450 um2
   * - release 1.3 at 469738c on a clean clone, ``--release``: SIGNOFF PASS, record check passed, views and project checks passed (record: Release 1.3)
     - ASAP7
     - whole run
     - +17.2 ps (sign-off)
     - 0
     - +6.2 ps (sign-off)
     - 2
     - 0
     - 5,021 um2
   * - release 1.3 at 469738c on a clean clone, ``--release``: SIGNOFF PASS (the same record)
     - IHP
     - whole run
     - +0.049 ns (sign-off)
     - 0
     - +0.058 ns (sign-off)
     - 1
     - 0
     - 765,815 um2
   * - change of release 1.3.1 on the 1.3 layout, sign-off's layout and logic checks: all passed, 14 nets routed again, frozen checks passed (record: Engineering change of release 1.3.1)
     - ASAP7
     - 9_eco
     - +17.2 ps (sign-off)
     - 0
     - +6.2 ps (sign-off)
     -
     - 0
     - 5,021 um2
   * - change of release 1.3.1 on the 1.3 layout, sign-off's layout and logic checks: all passed, 13 nets routed again (the same record)
     - IHP
     - 9_eco
     - +0.049 ns (sign-off)
     - 0
     - +0.058 ns (sign-off)
     -
     - 0
     - 765,815 um2
   * - release 1.3.1 at a8fbb3b on a clean clone, ``--release``: SIGNOFF PASS on ``sova_asap7`` and ``sova_asap7-eco``, record checks passed, views and project checks passed (record: Release 1.3.1)
     - ASAP7
     - whole run, 9_eco
     - +17.2 ps (sign-off)
     - 0
     - +6.2 ps (sign-off)
     -
     - 0
     - 5,021 um2
   * - release 1.3.1 at a8fbb3b on a clean clone, ``--release``: SIGNOFF PASS on ``sova_ihp`` and ``sova_ihp-eco`` (the same record)
     - IHP
     - whole run, 9_eco
     - +0.049 ns (sign-off)
     - 0
     - +0.058 ns (sign-off)
     -
     - 0
     - 765,815 um2
   * - ASAP7 grid of release 1.4, first attempt: stacks at 7.356 um for each net, drop 0.816% and 0.755% (record: Power grid of release 1.4)
     - ASAP7
     - 8_final
     - +12.5 ps (flow)
     - 0
     - +9.8 ps (flow)
     - 0
     - 0
     -
   * - release 1.4 layouts at d99ea77, whole sign-off with ``--record``: SIGNOFF PASS, goal of 1.5% met, drop 0.749% (the same record)
     - ASAP7
     - whole run
     - +24.3 ps (sign-off)
     - 0
     - +7.6 ps (sign-off)
     - 0
     - 0
     - 4,969 um2
   * - release 1.4 layouts at d99ea77, whole sign-off with ``--record``: SIGNOFF PASS, drop 0.19%
     - IHP
     - whole run
     - +0.133 ns (sign-off)
     - 0
     - +0.090 ns (sign-off)
     - 0
     - 0
     - 766,010 um2
   * - release 1.4 at ffba65a on a clean clone, ``--release``: SIGNOFF PASS on both levels, IHP view check failed on ``pready``, run cut off in the IHP project checks (record: Release 1.4)
     - both
     - whole run
     - as above
     - 0
     - as above
     - 0
     - 0
     - as above
   * - release 1.4 at 59e28cd on a clean clone, ``--release``: SIGNOFF PASS on both levels, views and floorplan targets 0 missed, project checks passed on both layouts (the same record)
     - ASAP7
     - whole run
     - +24.3 ps (sign-off)
     - 0
     - +7.6 ps (sign-off)
     - 0
     - 0
     - 4,969 um2
   * - release 1.4 at 59e28cd on a clean clone, ``--release``: SIGNOFF PASS (the same record)
     - IHP
     - whole run
     - +0.133 ns (sign-off)
     - 0
     - +0.090 ns (sign-off)
     - 0
     - 0
     - 766,010 um2
   * - release 1.5 layouts of 3127add, whole sign-off with ``--record`` and the bench of 1.4: every check passed but bench, coverage and gatesim, which failed on that bench's credit check; drop 1.04% (record: Release 1.5)
     - ASAP7
     - whole run
     - +17.7 ps (sign-off)
     - 0
     - +6.2 ps (sign-off)
     - 0
     - 0
     - 4,979.9 um2
   * - release 1.5 layouts of 3127add, whole sign-off with ``--record`` and the bench of 1.4: as ASAP7, and mutants failed on the same check; drop 0.15%; global routing left 9 tracks of overflow on 9 gcell edges, which detailed routing cleared
     - IHP
     - whole run
     - +0.081 ns (sign-off)
     - 0
     - +0.090 ns (sign-off)
     - 9
     - 0
     - 767,996 um2
   * - release 1.5 at e9974f2 on a clean clone, ``--release``: SIGNOFF PASS on both levels, views and floorplan targets 0 missed, project checks passed on both layouts (the same record, DEFs byte-equal)
     - ASAP7
     - whole run
     - +17.7 ps (sign-off)
     - 0
     - +6.2 ps (sign-off)
     - 0
     - 0
     - 4,979.9 um2
   * - release 1.5 at e9974f2 on a clean clone, ``--release``: SIGNOFF PASS (the same record)
     - IHP
     - whole run
     - +0.081 ns (sign-off)
     - 0
     - +0.090 ns (sign-off)
     - 9
     - 0
     - 767,996 um2
