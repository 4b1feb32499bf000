ACS paths from synthesis to the final IHP layout
================================================

Setup repair in the detailed-placement stage of the IHP layout starts at a worst slack of -2.861 ns
with 713 failing endpoints, while the synthesis estimate of the layout puts the worst ACS endpoint at
-0.585 ns. The final netlist carries about 10,000 repair buffers and rebuilt cells around the ACS
array (17.6 mW and 10% of the cell area, record: Power and area by unit and by class, item b). This
record follows the same ACS loop paths net by net through synthesis, global placement, the start of
setup repair and the final layout, and finds where the difference comes from. No design, constraint
or flow setting was changed.

Method
------

The layout figures come from the databases of the current IHP build. A repeat of its synthesis at
commit 08ac27e wrote the same netlist byte for byte. The
script ``runs/acs_paths.tcl`` is run by the layout tool in the environment of a layout stage
(``STAGE_INPUT`` and the kit's settings, as ``flow/setup.tcl`` reads them) at the slow corner with
the flow constraints, so ideal clocks before the tree and propagated clocks after it. It reports each
path given in ``ACS_PATHS`` (a name, a start pin and an end pin), the worst ACS endpoint and the
failing endpoints by unit, and for each net on a path the driver, the fanout, the pin and wire
capacitance, the half-perimeter of the net and the distance from the driver to the next cell on the
path and to its farthest load, between cell centres. Four settings were run.

.. list-table::
   :header-rows: 1

   * - stage
     - database
     - wires
   * - placed, no wires
     - ``3_scan`` with ``ACS_NO_WIRES=1``
     - pin loads only
   * - placed
     - ``3_scan``
     - placement estimate (flow layer RC)
   * - start of setup repair
     - ``3_scan`` with ``ACS_REPAIR_DESIGN=1``, which runs the steps of ``flow/detail.tcl`` up to
       setup repair (port buffers, design repair, detailed placement)
     - placement estimate
   * - final
     - ``8_final`` with ``ACS_SPEF=build/ihp/8_final.spef`` and ``CLOCK_TREE_BUILT=1``
     - extracted

The third setting gives a worst slack of -2.861 ns and 713 failing endpoints, the figures of the
stage's own log, so it stands for the start of setup repair. The synthesis figures come from that
repeat, in a separate build folder, with a full report of each path from its own layout estimate. ``runs/acs_tiles.py`` reads a placed
DEF and the band regions (``build/ihp/bands.tcl``) and reports where the metric registers stand, how
far a metric travels to its successors, and how the compare logic that synthesis shares between two
units is spread over the tiles of eight states::

   python3 runs/acs_tiles.py --def build/ihp/3_scan.def --bands build/ihp/bands.tcl

Paths
-----

Four ACS loop paths were followed. The cross-shuffle path is the worst ACS endpoint of synthesis.
The unit 0 path is the loop of a unit to itself (state 0 is a predecessor of state 0). The two split
paths are the worst ACS endpoints after placement and at the start of setup repair. The worst path
of the whole design at the start of setup repair is added for comparison.

.. list-table:: Slack (ns) at the slow corner
   :header-rows: 1

   * - path
     - synthesis
     - placed, no wires
     - placed
     - start of setup repair
     - final
   * - cross-shuffle, ``unit[44].metric[6]`` to ``unit[24].metric[9]``
     - -0.585
     - +1.189
     - -0.490
     - +0.178
     - +0.579
   * - unit 0 to itself, ``unit[0].metric`` to ``unit[0].metric[9]``
     - -0.236
     - +1.284
     - -1.130
     - -0.767
     - +0.449
   * - split, ``unit[59].metric[3]`` to ``unit[54].metric[9]``
     - -0.216
     - +1.132
     - -3.797
     - -1.161
     - +0.529
   * - split, ``unit[50].metric[0]`` to ``unit[36].metric[9]``
     - -0.351
     - +0.940
     - -2.255
     - -2.012
     - +0.469
   * - worst ACS endpoint
     - -0.585
     - +0.782
     - -3.797
     - -2.012
     - +0.287
   * - worst path into ``u_row_select.row_rel[9]``, the worst of the design at the start of setup repair
     - +0.460
     - +1.562
     - -8.349
     - -2.861
     - +0.626

At the start of setup repair 649 of the 713 failing endpoints are ACS metric registers, 24 are in
the row select, 21 in pass control, 15 in the best-state search and 4 in the branch metrics. The
-2.861 ns is not an ACS path. It runs from the best-state index (``best_index[4]``) to the row
select, whose nets cross the register-exchange columns (355 to 380 um, two of them driven by
``sg13g2_inv_1``). The worst ACS endpoint at
that point is -2.012 ns, so the ACS gap at the start of setup repair is 1.43 ns, and 3.21 ns in the
placement before design repair.

Without wires every ACS path meets timing with at least 0.78 ns to spare in the placed netlist,
scan flops included. The whole gap is therefore the load of placed wires on the cells that
synthesis chose.

The split path
^^^^^^^^^^^^^^

Synthesis shares the compare of a predecessor pair, pm[p0] - pm[p1], between the pair's two
successors 2s and 2s + 1, and leaves that logic in ``u_acs_array`` outside both units. On the path
from ``unit[59]`` to ``unit[54]`` the pair is states 27 and 59, and its eight shared cells carry the
difference to unit 54. The band placement gives a cell without a state in its name the tile of most
of its neighbours, so these cells went to the tile of state 27 (``acs_3``) or of state 59
(``acs_7``) in turn, four tiles (445 um) apart.

.. list-table:: Split path, synthesis against placement (``3_scan``)
   :header-rows: 1

   * - net (driver)
     - region of the driver
     - fanout
     - synthesis load (fF)
     - placed pin and wire (fF)
     - placed length (um)
     - synthesis delay (ns)
     - placed delay (ns)
     - placed slew (ns)
   * - ``_2076_`` (``metric[3]``, size-1 flop)
     - ``acs_7``
     - 5, placed 6
     - 30.0
     - 16.4 + 93.7
     - 484
     - 0.381
     - 0.789
     - 0.698
   * - ``_3078_`` (``nand2b_1``)
     - ``acs_3``
     - 2
     - 12.1
     - 5.7 + 59.4
     - 343
     - 0.216
     - 0.844
     - 0.670
   * - ``_3083_`` (``nand2_1``)
     - ``acs_7``
     - 2
     - 12.1
     - 5.6 + 59.9
     - 346
     - 0.145
     - 0.684
     - 0.511
   * - ``_3097_`` (``nor2_1``)
     - ``acs_3``
     - 1
     - 5.9
     - 2.7 + 59.1
     - 343
     - 0.095
     - 0.557
     - 0.414
   * - ``_3099_`` (``a21o_2``)
     - ``acs_7``
     - 4
     - 25.9
     - 13.2 + 5.3
     - 28
     - 0.305
     - 0.401
     - 0.099
   * - ``_3118_`` (``a21oi_1``)
     - ``acs_7``
     - 1
     - 8.1
     - 4.8 + 80.8
     - 467
     - 0.179
     - 0.903
     - 1.122
   * - ``_3119_`` (``xnor2_1``)
     - ``acs_3``
     - 2
     - 14.1
     - 7.6 + 52.8
     - 304
     - 0.283
     - 1.150
     - 0.946
   * - ``_3120_``, ``_3121_`` (``xnor2_1``, ``inv_1``)
     - ``acs_6``
     - 2, 3
     - 12.1, 18.0
     - 7.1, 10.7
     - 8, 11
     - 0.499
     - 0.529
     - 0.267, 0.107
   * - 16 cells in unit 54
     - ``acs_6``
     - 1 to 4
     - 5 to 24
     - 3 to 38
     - 2 to 155
     - 2.951
     - 2.452
     - 0.06 to 0.23

The wire delays themselves are small (0.02 to 0.05 ns on each long net). What costs is the slew and
delay of size-1 cells driving 60 to 90 fF where synthesis counted 6 to 14 fF.

.. list-table:: Where the 3.58 ns of the split path goes, synthesis to placement
   :header-rows: 1

   * - part
     - synthesis (ns)
     - placed (ns)
     - difference (ns)
   * - metric register to its output net (94 fF of wire on a size-1 scan flop)
     - 0.381
     - 0.789
     - +0.408
   * - eight shared compare cells, five of their nets across 304 to 467 um
     - 1.723
     - 5.241
     - +3.518
   * - compare and select in unit 54 (the placed timer follows another branch)
     - 2.951
     - 2.452
     - -0.499
   * - required time (scan flop setup 0.367 ns and the estimate's allowance)
     - 4.838
     - 4.685
     - +0.153
   * - slack
     - -0.216
     - -3.797
     - -3.581

The cross-shuffle path has the same structure, but the shared cells of its pair (states 12 and 44)
all went to one tile, and their nets are 6 to 17 um long. It loses only its first two stages. The
metric register (``sg13g2_sdfrbpq_1``) drives 138 fF (28 fF of pins and 110 fF of wire, 590 um,
the farthest load 450 um away) at a slew of 0.876 ns and a delay of 0.887 ns, against 52 fF and
0.479 ns in synthesis. The placed timer then goes through an inverter of the metric at the edge of
the search (``sg13g2_inv_2``, 92 fF over 391 um, 0.616 ns). The first compare cell is reached at
1.861 ns against 1.081 ns in synthesis, and the rest of the path is faster than synthesis counted,
so its placed slack (-0.490 ns) is close to the synthesis estimate (-0.585 ns).
The unit 0 path again runs through two shared nets of 339 and 406 um (pair 0 and 32).

Across the whole array 3,599 shared ACS cells stand outside the units after placement. Of the
1,665 nets that join only such cells, 1,179 stay within one region (23 um on average) and 486 join
cells of two regions (205 um on average, 250 of them over 200 um). These long nets inside the
compares, and not the shuffle between units, make the placed ACS paths fail.

The split path at the start of setup repair and in the final layout
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

Design repair buffers these nets for the slew bound of 0.75 ns (``buf_2`` and ``buf_4`` on
338 to 487 um), which brings the split path from -3.797 to -1.161 ns and the worst ACS endpoint
from -3.797 to -2.012 ns. Setup repair then drives each long net with a pair of inverters (size 4
and 8) or a ``buf_8`` and rebuilds the cones. In the final layout the split path still carries
four shared nets of 345 to 497 um, each behind such a pair, and the worst ACS endpoint
(``unit[34]`` to ``unit[4]``) has four of 217 to 391 um.

.. code-block:: text

   final, unit[59].metric[3] to unit[54].metric[9]       driver          fanout  pin fF  wire fF  length um
   net51877                                               sg13g2_inv_8         5    22.0     71.0        384
   net66529                                               sg13g2_buf_8         3    14.2     70.8        346
   net55547                                               sg13g2_inv_8         1     4.8     58.9        345
   net81409                                               sg13g2_inv_8         4    13.7     77.9        497

Placement of the units
^^^^^^^^^^^^^^^^^^^^^^

The ACS band spans x = 54 to 707 um in eight tiles of 111 um height. The metric registers of every
unit stand in the east part of their tile (x = 450 to 680 um), next to the best-state search. A
metric travels 272 um on average to the units of its two successors (534 um at most), and the two
predecessors of a pair, s and s + 32, stand 485 um apart on average (381 to 646 um). The metric
output of a unit reaches 3 to 9 pins, among them the select of its two successors, the shared
compare, up to three cells of the first search stage and the next scan input. The scan input adds
2.7 fF and about 6 fF of chain wire to nets of 94 to 138 fF.

Attribution
-----------

.. list-table::
   :header-rows: 1

   * - cause
     - evidence
     - share of the gap
   * - shared compare cells of a pair split between the tiles of p0 and p1 by the neighbour vote of
       the band placement
     - 3.52 ns of the 3.58 ns of the split path, 486 nets across regions, none on the
       cross-shuffle path whose cells stayed in one tile
     - most of it
   * - metric register of size 1 driving the wire to its successors and the search
     - 0.41 ns on the split path, 0.78 ns over the first two stages of the cross-shuffle path
       (clock to output 0.38 to 0.48 ns in synthesis, 0.79 to 0.89 ns placed)
     - 0.4 to 0.8 ns
   * - scan flop setup against synthesis's allowance
     - required time 0.153 ns earlier
     - about 0.15 ns
   * - scan flop output loading
     - 2.7 fF of pin and about 6 fF of wire on 94 to 138 fF
     - under 0.03 ns
   * - cell choice without full adders or majority cells
     - every ACS path meets timing without wires (+0.78 ns worst), and synthesis already counts its
       20 to 25 cells
     - none of the gap, it sets the synthesis estimate of -0.2 to -0.6 ns
   * - the comparison itself
     - -2.861 ns is the best-state index into the row select, and the worst ACS endpoint at that
       point is -2.012 ns
     - 0.85 ns of the stated 2.3 ns belongs to another path

Changes that the evidence supports
----------------------------------

These are estimates from the reports above. None was run as a layout.

1. Give the shared compare of each predecessor pair one tile in the band placement, the tile of
   the two successors that read it (both lie in one tile), instead of the vote of all neighbours,
   in which the two predecessor registers four tiles apart pull the cells apart. The cross-shuffle
   path shows what such a chain costs when it stays in one tile, which is nothing beyond the first
   two stages. The worst ACS endpoint after placement should then come near the synthesis estimate less
   the first stage, about -0.6 to -1.0 ns instead of -3.8 ns. The 486 cross-region nets carry
   two or three repair cells each in the final layout, so about 1,000 to 1,500 of the 10,013
   layout cells of the ACS array and roughly 2 mW at their mean power (1.76 uW) go with them. More
   may follow because setup repair would start nearer to zero, but only a layout run can tell.
   The same result can come from keeping the shared compare inside one of the two successor units
   at synthesis.
2. Let the metric registers drive their wire. Synthesis may only use ``sg13g2_dfrbpq_1``, and the
   metric output then carries 94 to 138 fF. A size-2 scan flop or a copy of the register for the
   search would take about 0.2 to 0.3 ns from every ACS path (an estimate from the slew of 0.7 to
   0.9 ns on the size-1 output). A size-2 scan flop draws about 4.3 uW more than size 1 (item f
   of the record Power and area by unit and by class), about 2.7 mW for all 640 metric registers.
   Repair has already made 307 flip-flops of the ACS array size 2 in the final layout.
3. Give synthesis the placed wires. Its estimate gave 6 to 14 fF to nets that placement made 60 to
   90 fF, because it cannot foresee the split. With item 1 in place that difference shrinks to the
   metric transport, so this comes second.

The evidence does not support a new arithmetic structure or a new state order as a cure for the
gap. Without wires the compare meets timing with 0.78 ns to spare, and a better compare for a
library without full adders would only improve the synthesis estimate itself. The distance between
the predecessors of a pair (485 um) follows from the natural order, and any order that brings s and
s + 32 together separates the successors instead.

Not checked
-----------

No placement or synthesis variant was run, so the gains above are estimates. The synthesis figures
are synthesis's own layout estimate, and the netlist was not timed in OpenSTA with a wire model of
its own. Only the slow corner and the ``func`` mode were reported, with the flow's estimates up to
detailed placement and the flow's own extraction in the final layout, not sign-off's parasitics.
The row-select paths behind the worst slack of -2.861 ns and the shared logic of the
register-exchange array were not followed further. ASAP7 was not examined.
