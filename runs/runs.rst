Runs
====

One row for each run that decided something, newest last. Setup is at the slow corner, hold at the
fast corner; overflow counts gcell edges over the adjusted capacity at global routing, DRC the
router's markers after detailed routing. Records: ``sizing.rst`` (window),
``layout_constraints.rst`` (test inputs in the layout constraints), ``layout_to_gds.rst`` (first
layout to GDS), ``signoff_asap7.rst`` and ``signoff_ihp.rst`` (first whole sign-off).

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
