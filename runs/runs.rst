Runs
====

One row for each run that decided something, newest last. Setup is at the slow corner, hold at the
fast corner; overflow counts gcell edges over the adjusted capacity at global routing, DRC the
router's markers after detailed routing. Records: ``sizing.rst`` (window),
``layout_constraints.rst`` (test inputs in the layout constraints), ``layout_to_gds.rst`` (first
layout to GDS), ``signoff_asap7.rst`` and ``signoff_ihp.rst`` (first whole sign-off),
``state_order_ihp.rst`` (state order), ``critical_paths.rst`` (critical paths after placement) and
``idle_power.rst`` (idle power against the sign-off power figure).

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
