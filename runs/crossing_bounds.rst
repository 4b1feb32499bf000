Bounds of the clock-domain crossings
====================================

The constraints of release 1.0 bounded the status word from ``clk`` to ``pclk`` by one ``pclk``
period (10 ns on ASAP7, 25 ns on IHP) with ``set_max_delay -ignore_clock_latency``. Its written
reason said that ``pclk`` captures the word a cycle after the synchronized request. That holds for an
ordinary transfer, but after a ``clk`` reset has cleared the request the ``clk`` side may go on
loading the word until three ``clk`` cycles after the acknowledge reaches its synchronizer, while
``pclk`` captures one ``pclk`` cycle after raising the acknowledge. The acknowledge's path and the
word's path then share one ``pclk`` period less three ``clk`` periods, 6.9 ns on ASAP7 and 9.4 ns on
IHP, so the bound admitted a path that could tear the captured word. The bound also leaves out both
clocks' insertion delays, which on IHP at the slow corner differ by up to 0.93 ns.

Checking every other bound against its derivation in the same way found one more gap. The rule for
both resets together, ``rst_n`` held for 40 ``clk`` cycles (ASAP7) or 21 (IHP) from the fall of
``presetn``, assumed no delay from the pins to the synchronizers, while ``presetn`` had a bound of
one ``pclk`` period and the request into ``clk`` one of a ``clk`` period.

Fix
---

The Fustian-SOVA specification (section Clock-domain crossings, Bounds of the crossing paths)
derives each requirement from edge to edge. Each runs from one clock to the other and back, so the
insertion delays enter it twice with opposite signs, and what remains is the spread of each clock's
insertion over its registers and the setup uncertainty of both clocks. The bounds now follow the
derivation.

.. list-table:: Bounds in ``func`` and in the layout constraints
   :header-rows: 1

   * - path
     - ASAP7 before
     - ASAP7 after
     - IHP before
     - IHP after
   * - request and status acknowledge, into ``clk``
     - 1,041.6 ps
     - 520.8 ps
     - 5.208 ns
     - 2.604 ns
   * - configuration acknowledge, status request, configured level, into ``pclk``
     - 10,000 ps
     - 10,000 ps
     - 25.0 ns
     - 25.0 ns
   * - configuration word
     - 1,041.6 ps
     - 1,041.6 ps
     - 5.208 ns
     - 5.208 ns
   * - status word
     - 10,000 ps
     - 1,041.6 ps
     - 25.0 ns
     - 5.208 ns
   * - ``rst_n``
     - 1,041.6 ps
     - 1,041.6 ps
     - 5.208 ns
     - 5.208 ns
   * - ``presetn``
     - 10,000 ps
     - 5,500 ps
     - 25.0 ns
     - 15.0 ns

In ``shift`` every crossing path now has one shift period less 0.5 ns (ASAP7) or 2 ns (IHP), since
scan can load the handshake in any state and the tester steps both clocks at one period. The rule
for both resets together gains an allowance of 1.2 ns (ASAP7) or 5.9 ns (IHP) for the paths, and
``rst_n`` is held 41 or 22 ``clk`` cycles from the fall of ``presetn``. The written reasons in the
constraints and in the sign-off configurations were corrected.

Results
-------

Both kits were laid out again from synthesis with the new layout constraints (``make gds-asap7``,
``make gds-ihp`` at commit 647d75f, the IHP layout once more at 6586090 with the TopMetal2 straps
run to the die edge, record: Static drop with die-edge feeds). Synthesis gave the same netlists as
release 1.0. The whole sign-off runs with ``--record`` at 6586090 printed SIGNOFF PASS on both
levels, with the crossings, constrained, exceptions, sdc and slack checks passed in both modes at
every corner. ``runs/crossing_paths.tcl`` read each bound's worst path on the layout and parasitics
of those runs at the slow corner:

.. code-block:: text

   SIGNOFF_RUN=build/runs/so_asap7_2 KIT=asap7 MODE=func CORNER=SS openroad -no_splash -exit runs/crossing_paths.tcl

   CROSSING func | SS | request and status acknowledge into clk | required 484.3282 | arrival 124.1214 | slack 360.2068
   CROSSING func | SS | acknowledge, status request and configured level into pclk | required 9959.7264 | arrival 134.9276 | slack 9824.7988
   CROSSING func | SS | configuration word | required 1012.8618 | arrival 239.8470 | slack 773.0148
   CROSSING func | SS | status word | required 1007.3123 | arrival 163.5771 | slack 843.7352
   CROSSING func | SS | rst_n | required 992.9337 | arrival 785.0875 | slack 207.8462
   CROSSING func | SS | presetn | required 5477.2760 | arrival 5140.9761 | slack 336.2999
   CROSSING func | slow_1p08V_125C | request and status acknowledge into clk | required 2.2364 | arrival 0.4816 | slack 1.7548
   CROSSING func | slow_1p08V_125C | acknowledge, status request and configured level into pclk | required 24.6261 | arrival 0.4811 | slack 24.1449
   CROSSING func | slow_1p08V_125C | configuration word | required 4.8706 | arrival 0.8060 | slack 4.0646
   CROSSING func | slow_1p08V_125C | status word | required 4.8634 | arrival 1.3706 | slack 3.4928
   CROSSING func | slow_1p08V_125C | rst_n | required 4.8362 | arrival 3.9405 | slack 0.8957
   CROSSING func | slow_1p08V_125C | presetn | required 14.6724 | arrival 13.2999 | slack 1.3725

In ``shift`` the smallest slack of a crossing path was 9,231 ps on ASAP7 and 16.28 ns on IHP. The
same query gave the insertion at the slow corner with the derates, from which the specification's
margins are computed: ``clk`` 181.7 to 239.2 ps and ``pclk`` 92.1 to 110.7 ps on ASAP7, ``clk``
1.14 to 1.46 ns and ``pclk`` 0.53 to 0.61 ns on IHP.

.. list-table:: Whole sign-off runs of the new layouts, against release 1.0
   :header-rows: 1

   * - figure
     - ASAP7 1.0
     - ASAP7 now
     - IHP 1.0
     - IHP now
   * - setup slack
     - +42.8 ps
     - +34.2 ps
     - +0.151 ns
     - +0.146 ns
   * - hold slack
     - +7.5 ps
     - +7.1 ps
     - +0.036 ns
     - +0.050 ns
   * - standard-cell power at full load
     - 18.31 mW
     - 18.33 mW
     - 103.79 mW
     - 102.38 mW
   * - cell area
     - 4,930.5 um2
     - 4,930.3 um2
     - 788,048 um2
     - 786,245 um2
   * - sum of the distinct bounds (``max_delays_ns``)
     - 11.04 ns
     - 26.56 ns
     - 50.21 ns
     - 85.81 ns

The layouts differ from release 1.0 although only the crossing bounds and their comments changed,
because every layout stage reads the constraints, so that a change in them can move placement and repair. The sum
of the distinct bounds moved beyond the record's tolerance, so ``runs/signoff.csv`` was written
again from these runs.

Not checked
-----------

No simulation shows a torn status word, since a simulation without delays cannot. The margins rest
on the derivation and on the measured insertion spreads of these layouts. The query reads the slow
corner alone, where the paths and the spreads are largest.
