ASAP7 Vt mix
============

The Vt mix was measured with ``make KIT=asap7 check-vt-mix`` on the final netlist of the layout of
the fourth whole ASAP7 sign-off run (commit 5792a4b), the layout that release 1.0 signs off. The
check counts every instance with a Vt suffix, sequential cells, clock gates, buffers and tie cells
included, and leaves out taps, fillers and decaps.

.. code-block:: text

   build/asap7/8_final.v: 32832 cells counted
   pass SLVT 6.2 % of cells, at most 25 %
   pass RVT 83.1 % of cells, at least 35 %
   FIGURE vt_rvt_pct 83.07
   FIGURE vt_lvt_pct 10.70
   FIGURE vt_slvt_pct 6.23

.. list-table:: The signed-off ASAP7 layout
   :header-rows: 1

   * - figure
     - value
     - source
   * - SLVT
     - 6.23 % of 32,832 cells (limit at most 25 %)
     - check-vt-mix
   * - RVT
     - 83.07 % (limit at least 35 %)
     - check-vt-mix
   * - LVT
     - 10.70 %
     - check-vt-mix
   * - setup slack, slow corner
     - +42.8 ps
     - fourth whole sign-off run
   * - hold slack, every corner and mode
     - +7.5 ps
     - fourth whole sign-off run
   * - idle power against full load
     - 7.31 % (1.3408 of 18.3316 mW, typical corner, load 225 to 2,018 ns, idle 2,018 to 4,102 ns)
     - check-idle-power

The mix came out of timing closure with both limits met by a wide margin, so no stage was added to
move cells to RVT on the routed database, and leakage before and after such a stage was not
measured. Every stage may use all three flavours, and the specification's Threshold voltage section
gives the cells of each flavour by the step that placed them. Over the earlier layouts the figures
moved little: SLVT 6.92 % and RVT 81.22 % on the layout of the third whole run, 7.45 % and 81.20 %
on the first layout at 1.0416 ns.
