Whole sign-off of sova_asap7
============================

``signoff run signoff/sova_asap7.toml --out build/signoff_full/asap7`` was run whole on the first
final layout (``8_final``, W = 12), in 27 minutes at eight threads. The verdict was SIGNOFF FAIL.
Most groups failed only because their rows in ``signoff/pending`` no longer failed. The items that
failed on their own are below.

.. code-block:: text

   fail hold/shift/SS: -0.029962 ns (at least 0), scan_en to u_branch_metric.branch_first[1]$_DFF_P_/SE;
        40 of 15767 endpoints miss, by 0.5851 ns in all
   fail hold/shift/TT: -0.020379 ns ... 40 of 15767 endpoints miss
   fail hold/shift/FF: -0.016528 ns ... 46 of 15767 endpoints miss
   fail rule/M7.W.2: 693 of 'Max. horizontal width of M7 : 640nm' at (67.16, 28.08) ...
   fail rule/V1.S.3: 17 of 'Min. corner-to-corner spacing between two V1 instances ... : 30nm'
   fail final/test=workload: ... ERROR 3000 scan outputs: scan_out is not 0 in functional mode
        (gatesim on the final netlist, all ten runs; power and ir stop on the same run)
   fail bench_info_mbps: 960 (at least 960), 959.9969 Mbit/s in the bench's window
   figures: setup_slack_ns=0.016325 hold_slack_ns=-0.029962

Diagnosis and fixes
-------------------

Shift hold. The shift constraints time ``scan_en`` against both clocks, so its delay against
``pclk`` (mean arrival 90 ps) is also checked into ``clk`` flops, whose tree arrives at 218 ps.
The layout constraints had a full false path between the clocks on ``scan_en``, so hold repair never
saw these paths. They now cut setup only, and hold repair pads them. The ``--only slack,electrical,drc``
run on the rebuilt layout passed every slack item (setup +49.1 ps, hold +8.1 ps).

M7.W.2. The rail stacks from M1 to M9 had a via array across the whole 1.6 um M9 strap, so each
stack left an M7 pad 1.51 um wide. The stacks now have at most four cuts across the strap, and the
rule is clean.

V1.S.3. A stack's V1 and a signal V1 that the router puts on a cell pin next to the rail stand
closer than 30 nm corner to corner. The router's rules do not hold this spacing. Blocking V1 for
the router along every rail under the straps gave 287 cut shorts at pins that have no other way in.
Blocking V1 only 40 nm around each stack's cuts routed clean and left 1 marker in the 36 windows
checked, against 7 before: (7.34, 2.72), at the first stack of the lowest rails.

Scan outputs. The bench holds every ``scan_out`` to 0 outside test, as the RTL ties them, while the
final netlist drives them from the chain ends. Each chain now ends in an AND with ``test_mode`` and
a port buffer, both kept from repair. Without the buffer the electrical check found the 9 scan
outputs driven by logic with no buffer (``port_buffers``), because ``buffer_ports`` passes over an
output that a mode holds constant.

Rate goal. The bench measures 959.9969 Mbit/s over its window against at least 960. The sign-off
command runs the bench with ``+period_ns=1.04167``, rounded from the specification's 1.041666 ns,
and one step per cycle at that period is 959.9969 Mbit/s. The bench's own throughput check, that
every cycle of the sustained workload accepts a step, passes. The row stays open as a fault of
the command and does not change with the layout.

Second whole run
----------------

The second whole run (21 minutes), on the layout with the scan-output buffers and the V1 keep-out,
passed slack (setup +28.4 ps, hold +8.0 ps), the gate-level bench on the final netlist, power
(8.70 mW), LVS, crossings and every other check but two. The rest of its failures were rows of
``signoff/pending`` that no longer failed.

.. code-block:: text

   fail drop/VDD: 3.4073 % (at most 3), 23.9 mV at clkbuf_leaf_33_clk (2.754, 14.85)
   fail rule/V1.S.3: 1 of 'Min. corner-to-corner spacing between two V1 instances ...' at (7.34, 2.72)

IR drop. The worst points lay at both core edges, at x = 2.75 um and 110.4 um. The VDD straps stood
at 17.2 um to 97.2 um, so the rails at the edges ran 14 and 17 um to their net's strap from one
side. The straps now stand in VDD and VSS pairs 3.6 um apart, every 20 um, placed so that no edge
rail runs over 7.3 um. ``--only power,ir,drc,slack,electrical,routing`` on that layout gave 2.36 %
(16.5 mV), setup +37.4 ps and hold +9.2 ps, with power, slack, electrical and routing passing.

V1.S.3 moves with the grid: 4 markers in the 36 of 108 windows that the deck checked on that
layout, each inside a strap next to a stack's V1. The router's own check, which does not know the
rule, reports none, and why the router still comes that close was not found in the time. The fix
that would follow is an M2 end cap of 5 nm on the stacks' V1 landing pads, which lifts the rule,
and it stays open.

Third whole run
---------------

The third whole run (23 minutes), on the layout with the paired straps, gave SIGNOFF OPEN: 25
groups passed, among them slack (setup +37.4 ps, hold +9.2 ps), IR drop (2.36 %), power (8.76 mW),
LVS, the gate-level bench and equivalence. Three items stand open under their rows in
``signoff/pending``: V1.S.3 with 4 markers in the 36 windows checked, the bench's rate figure of
959.9969 Mbit/s, and the record of a passing run.

.. list-table:: Before and after, slow corner setup and worst hold over the modes
   :header-rows: 1

   * - layout
     - setup
     - hold
     - M7.W.2
     - V1.S.3
     - port_buffers
   * - first 8_final
     - +16.3 ps
     - -30.0 ps (shift)
     - 693
     - 17
     - not reached
   * - scan_en hold repaired, stacks of four cuts, AND at the scan outputs
     - +49.1 ps
     - +8.1 ps
     - 0
     - 7
     - 9 ports
   * - port buffers and V1 kept around the stacks (second whole run)
     - +28.4 ps
     - +8.0 ps
     - 0
     - 1
     - 0
   * - straps in VDD and VSS pairs
     - +37.4 ps
     - +9.2 ps
     - 0
     - 4
     - 0

Fourth whole run: SIGNOFF PASS
------------------------------

The layout for the fourth run changed in three ways since the third: the period of 1.0416 ns, the
rail stacks' V1 moved clear of the cells' own cuts before detailed routing (record: V1 corner
spacing at the ASAP7 rail stacks), and the M9 pairs every 15 um with power judged over the bench's
load window (record: Static drop at full load). The run used ``--record`` at commit ae0a455 plus the
power window of ff3f0b5 (31 minutes with ``-j 6``) and printed SIGNOFF PASS on all 27 checks that
apply, with the record check not applicable since the run wrote the figures.

.. code-block:: text

   PASS  slack        30 of 30 items passed
   PASS  power        4 of 4 items passed   (activity counted from 233 to 2026 ns)
   PASS  ir           2 of 2 items passed   (VDD 2.27 %, VSS 2.14 %)
   PASS  drc          3 of 3 items passed
   PASS  lvs          7 of 7 items passed
   PASS  goals        3 of 3 items passed
   figures: bench_info_mbps=960.06 die_area_um2=9744.8 cell_area_um2=4930.5 power_mw=18.307
            setup_slack_ns=0.04276 hold_slack_ns=0.007542
   SIGNOFF PASS sova_asap7: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

The bench's rate now reads 960.06 Mbit/s, so the open row for the rate is gone, and so is the DRC
row. ``signoff/pending`` is empty.
