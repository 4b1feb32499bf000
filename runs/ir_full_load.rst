Static drop at full load
========================

The sign-off configuration gave its power check no window, so power and the static drop were those
of the whole workload run, from reset to the end of the bench. Half of that run is the idle window
that the idle-power check needs, so the sign-off power of 8.76 mW on ASAP7 and 51.11 mW on IHP was
about half of the sustained decode (record: Idle power against the sign-off power figure). The
drop at full load had not been measured.

Both sign-off configurations now give the power check the bench's load window (233 to 2,026 ns on
ASAP7, 608 to 9,571 ns on IHP), so power and drop are those of sustained decode. On the ASAP7 layout
with the M9 strap pairs at 20 um, ``--only power,ir`` with that window failed:

.. code-block:: text

   PASS  power   note: activity is counted from 233 to 2026 ns of the run's 4267.11
   FAIL  ir      fail drop/VDD: 3.2791 % (at most 3), 23 mV at clkbuf_leaf_21_clk (59.67, 24.57)
   figures: power_mw=18.325

The worst points are leaf clock buffers and the cells beside them, halfway between two stacks of
their net. The drop over the whole workload was 17.5 mV at the same place, not half of the full-load
figure, because the clock tree draws the same current in both windows and the rail segment under a
leaf buffer carries mostly clock current. A rail tapped every 20 um leaves 10 um of M1 on either
side of such a buffer.

The M9 strap pairs now stand every 15 um for each net (offset 2 um, so the rails at the core edges
run at most 6.4 um to a strap of their net). The stacks rose from 1,764 to 2,352, of which the V1
step moved 67 by at most 10 nm. Routing stayed clean (1 overflowing gcell edge at global route, 0
router markers), and sign-off's setup and hold moved from +44.7 and +7.9 ps to +42.8 and +7.5 ps.

.. list-table:: ASAP7 static drop on VDD, typical corner
   :header-rows: 1

   * - layout
     - whole workload (8.76 mW)
     - sustained decode (18.3 mW)
   * - M9 pairs every 20 um (run at 18e2377)
     - 2.50 %
     - 3.28 %
   * - M9 pairs every 15 um (fourth whole run)
     - 1.80 %
     - 2.27 %

IHP at full load (103.79 mW) reads 0.27 % on VDD and 0.20 % on VSS, against 0.10 % over the whole
workload.
