Window sizing from the first synthesis
======================================

The window W was chosen from the first synthesis of the full RTL on both kits, with every
register kept, the kit clock gates instantiated and the scan ports in place. The scan swap after
the floorplan replaces flops one for one, so these counts are also the counts with scan flops.
Each W was synthesized from the same commit with only the package's ``WINDOW`` changed, at the
slow corner of each kit (``make synth-asap7 synth-ihp``, four threads).

.. list-table::
   :header-rows: 1

   * - W
     - ASAP7 cells
     - ASAP7 error
     - IHP cells
     - IHP error
     - larger error
   * - 12
     - 30,298
     - -32.7%
     - 41,779
     - +44.1%
     - 44.1%
   * - 14
     - 33,071
     - -26.5%
     - 45,783
     - +57.9%
     - 57.9%
   * - 16
     - 35,600
     - -20.9%
     - 49,596
     - +71.0%
     - 71.0%
   * - 18
     - 39,388
     - -12.5%
     - 53,103
     - +83.1%
     - 83.1%
   * - 20
     - 45,318
     - +0.7%
     - 60,992
     - +110.3%
     - 110.3%
   * - 22
     - 54,759
     - +21.7%
     - 64,421
     - +122.1%
     - 122.1%
   * - 24
     - 58,493
     - +30.0%
     - 68,574
     - +136.5%
     - 136.5%

Errors are against the planned 45,000 instances on ASAP7 and 29,000 on IHP. Both counts grow
with W, ASAP7 starts below its plan and IHP above it, so the larger relative error is smallest at
the low end of the allowed range. W = 12 is therefore the chosen window. The step between 18 and
20 comes from the output buffers, which double to 64 entries once W + 13 exceeds 32.

At W = 12 neither kit is near its estimate. ASAP7 comes out a third below the planned 45,000
and IHP 44% above the planned 29,000. IHP maps the ACS array and the search to about 1.4 times as
many cells as ASAP7, because its library has fewer complex gates. Both counts stay within the
specification's cell limits (90,000 and 58,000).
