Test inputs in the layout constraints
=====================================

The layout constraints (``constraints/KIT/flow.sdc``), which synthesis reads too, timed both
``test_mode`` and ``scan_en`` as inputs of ``clk`` at 40% of its period. Both ports also reach
``pclk`` flops, and ``test_mode`` reaches ``pready``, ``llr_ready`` and the metric load of the ACS
array through the reset and clock-gate logic. The clk input delay into pclk endpoints gave
relations of a few picoseconds between the two clocks, which no repair can close, and these paths
hid the real clk paths in every report of the flow.

Failing paths with the old constraints, after detailed placement:

.. code-block:: text

   asap7  test_mode -> pready                     -5,578.7 ps (clk to pclk)   TNS -102.6 ns
   asap7  scan_en -> u_apb_regs.prdata[*]/SE        -702 ps
   ihp    test_mode -> pready                     -14.66 ns                    TNS -452 ns
   ihp    test_mode -> llr_ready                   -0.65 ns

``test_mode`` is held in every sign-off mode (0 in func, 1 in shift), so the layout constraints
now hold it at 0 by case analysis. ``scan_en`` stays free, so that the shift paths and the change
to capture get setup and hold repair. It has one input delay against ``clk`` and one against
``pclk`` (``-add_delay``), each at 40% of its clock's period, and two false paths keep the delay
given against one clock out of the other clock's flops. Synthesis and every layout stage were run
again from the same RTL at W = 12.

.. list-table:: Slow corner after detailed placement (stage ``4_detail``), ideal clocks
   :header-rows: 1

   * - kit
     - worst slack before
     - TNS before
     - worst slack after
     - TNS after
     - with the func constraints
   * - ASAP7
     - -5,578.7 ps
     - -102.6 ns
     - +49.9 ps
     - 0
     - +49.8 ps
   * - IHP
     - -14.66 ns
     - -452 ns
     - +0.20 ns
     - 0
     - +0.28 ns

The worst paths are now the ACS loop on both kits
(``u_branch_metric.branch_difference[6]`` to ``u_acs_array.unit[30].u_acs.metric[8]`` on ASAP7,
``unit[35].metric[1]`` to ``unit[7].metric[6]`` on IHP). The ``scan_en`` net gets a buffer tree
from repair: 124 leaf nets of up to 64 scan enables on ASAP7 and 874 leaf nets within the fanout
limit of 8 on IHP. Synthesis still reports the status crossing (``status_hold`` to
``apb_passes``) missed by 141 ps on ASAP7, because the bound on that crossing names flops that
exist only after synthesis; layout times it under its ``set_max_delay`` with 727 ps to spare.
