Power grid of release 1.4
=========================

Release 1.3 left the ASAP7 block a static drop of 2.43% on VDD and 2.73% on VSS at full load, so that
the chip's mesh kept 1.9 mV of its 3% for three instances. The block's own drop is now held to 1.5%
per rail (10.5 mV), a goal in the sign-off configuration. The split of the 1.3 drop put 86 to 90% of
it in the M1 rail between two stacks and under 2.5 mV in the whole stack (record: Static drop of the
ASAP7 grid on the layouts of release 1.3.1), so the new grid closes up the stacks of each net from
15 um to 7.356 um and brings the first and last stack of each net within a quarter of the pitch of
the core edges (Fustian-SOVA specification, section Power grid). The plan was reviewed before this
run (design review, findings G1 to G6).

First attempt
-------------

The flow of commit 5e9417f, with the 1.4 sources and ASAP7 synthesis at high effort, ran to GDS in a
build folder of its own (``make KIT=asap7 gds BUILD=...``), followed by ``signoff run -j 4
signoff/sova_asap7.toml --only power,ir`` on its final layout and ``runs/ir_split.py`` on that run.
The spare flip-flops were those of release 1.3, all on ``clk``.

The grid script printed ``M9 straps: 16 pairs at 7.356 um over a core of 112.482 um``, and the step
before detailed routing moved 136 of the 4,704 rail stacks by at most 10 nm. Global routing ended
with no overflow, and the router left no marker.

.. code-block:: text

   PASS  ir   drop/VDD 0.816 % (at most 3), 5.71 mV at u_acs_array.metric_gate[28].u_gate.u_cell (49.14, 11.61)
              drop/VSS 0.75543 % (at most 3), 5.29 mV at clkbuf_0_clk (57.672, 59.94)
   figures: power_mw=18.406

.. list-table:: The ASAP7 grid against release 1.3
   :header-rows: 1

   * - figure
     - release 1.3 (rebuilt at 57ab677)
     - first attempt
   * - M9 pairs, pitch for each net
     - 8 at 15 um, 1.6 um straps
     - 16 at 7.356 um, 0.8 um straps
   * - rail stacks
     - 2,352
     - 4,704
   * - global-route overflow
     - 0
     - 0
   * - router markers
     - 0
     - 0
   * - signal wire on M2 / M3 / M4 / M5 / M6 / M7, um
     - 44,541 / 53,293 / 53,290 / 29,066 / 28,688 / 17,705
     - 45,036 / 53,400 / 53,978 / 28,786 / 26,134 / 18,433
   * - signal vias
     - 410,350
     - 413,902
   * - setup and hold at the flow's final timing, slow and fast corner
     - +5.75 ps, +8.53 ps
     - +12.54 ps, +9.84 ps
   * - power at full load
     - 18.17 mW
     - 18.41 mW
   * - worst static drop, VDD
     - 2.43%, 17.0 mV at ``clkbuf_2_2__f_clk``
     - 0.816%, 5.71 mV at a clock gate of the ACS metrics
   * - worst static drop, VSS
     - 2.73%, 19.1 mV at ``clkbuf_2_2__f_clk``
     - 0.755%, 5.29 mV at ``clkbuf_0_clk``
   * - rail stack V1 cuts within 30 nm of another V1 cut, corner to corner, whole die
     - 0
     - 0

The wire is counted from the final DEFs. The stack columns took M6 wire down by 9% and put 1.3% more
on M4, with 0.9% more vias, and the row update and ACS paths kept their slack, so finding G1's loss
of M6 tracks at each column cost no routing.

The worst points are now a clock gate (26.9 uA) and the root buffer of the ``clk`` tree (34.0 uA),
each about 2.2 um from the nearer stack. On VDD the M1 rail takes 4.46 of 5.71 mV and the stack the
rest, of which V5, still with one cut, takes 0.42 mV. The rail segment around the VDD point draws
7.9 uA per um, five times the block's average, from the clock gate, four ACS metric flip-flops and
their logic. The line model of ``runs/ir_split.py`` gives 5.69 and 5.25 mV against sign-off's 5.71
and 5.29.

The first attempt met the goal with 4.8 mV to spare on each rail, so no reserve was used. Power rose
by 1.3% with the netlist of release 1.4, which this run did not split by cause.

Layouts of release 1.4
----------------------

The layouts of the release, with the north spare flip-flops on ``pclk``, were built by ``make KIT=asap7
gds`` at commit d99ea77 and signed off by the whole run with ``--record`` (``signoff run -j 6
--record signoff/sova_asap7.toml``), which printed SIGNOFF PASS with the goal of 1.5% met.
``runs/ir_split.py`` then read that run.

.. code-block:: text

   PASS  ir     drop/VDD 0.74914 % (at most 3), 5.24 mV at clkbuf_2_3__f_clk (94.716, 46.71)
                drop/VSS 0.71614 % (at most 3), 5.01 mV at clkbuf_leaf_1_clk (31.212, 19.98)
   PASS  goals  4 of 4 items passed
   figures: power_mw=18.306 setup_slack_ns=0.024279 hold_slack_ns=0.007641

.. list-table:: Worst drop by part of its path on the release layout, mV, toward the nearer stack
   :header-rows: 1

   * - part
     - VDD, at ``clkbuf_2_3__f_clk`` (30.2 uA)
     - VSS, at ``clkbuf_leaf_1_clk`` (26.2 uA)
   * - M1 rail
     - 4.312 over 3.13 um
     - 3.731 over 2.03 um
   * - V1 to V8
     - 0.803, V5 0.284 of it
     - 1.193, V5 0.423 of it
   * - landing pads and the share of cuts
     - 0.129
     - 0.088
   * - total
     - 5.244
     - 5.013

The worst VDD point is again a second-level ``clk`` buffer, now 3.1 um from a stack, on a rail that
draws 5.25 uA per um over its span, and the worst VSS point a leaf buffer 2.0 um from one. The rail
still takes four fifths of the drop. The whole-die V1 count on this layout found no rail stack cut
within 30 nm of another V1 cut (``make KIT=asap7 check-v1-spacing``).
