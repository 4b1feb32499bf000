State order of the register-exchange columns
============================================

The floorplan stands the 64 states in natural order, north to south, in the ACS column and in
every register-exchange column (the specification, section Floorplan). The design review (R14)
keeps that order as the baseline and names a rotated order per column as the comparison at
global routing, with the warning that it adds full-height decision nets and hot spots. This run
compares the two on IHP, and on ASAP7 as well.

In the rotated order state s of column c (``u_rea_array.slice[c]``, window position c + 6) stands
in the row of s rotated right by c bits. The ACS column and column 0 keep the natural order. One
predecessor of each row then stands in the same row of the column to its west, and the other 32,
16, 8, 4 and 2 rows away for columns 1 to 5. Counted in tiles of eight rows, as the placement
regions are, the shuffle between two columns spans 256 tile pitches in natural order and 256,
128, 64, 0 and 0 in the rotated order. In exchange the decision and delta of a state reach a
different row in every column. The order is chosen by ``STATE_ORDER=rotated`` on the make
command line, which ``flow/bands.py`` takes as ``--state-order rotated``. Without it the regions
are the same as before, byte for byte.

What was run
------------

Both orders were built from the committed flow scripts and the synthesized netlists at W = 12,
in scratch build folders, through floorplan, placement, scan stitching and detailed placement
(``make detail-KIT BUILD=... [STATE_ORDER=rotated]``, eight threads). A global route of their
own was run on each ``4_detail`` database with the flow's layer adjustments and 100 congestion
rounds, with no repair, ideal clocks and wires estimated from the global routes, at the slow
corner. Each net's routed length was then assigned to a class by the flop that drives it through
buffers. Both orders were then also taken through the flow's own clock tree and global routing
stages (``make groute-KIT``), which repair on the global routes. Global placement is
deterministic here, and a second run of the natural order on IHP gave the same figures.

Global route on the detailed placement
--------------------------------------

.. list-table:: Global route of ``4_detail`` at the slow corner, no repair
   :header-rows: 1

   * - figure
     - IHP natural
     - IHP rotated
     - ASAP7 natural
     - ASAP7 rotated
   * - overflow of the first routes (tracks on gcell edges)
     - 4,241 on 1,926
     - 27,886 on 5,455
     - 17,922 on 7,386
     - 32,793 on 9,869
   * - gcell edges over the adjusted capacity after 100 rounds
     - 1
     - 113 (120 tracks)
     - 0
     - 5
   * - tightest area, share of what detailed routing can fill
     - 110%
     - 118%
     - 113%
     - 119%
   * - where
     - ACS column
     - column 1
     - columns 0 and 1
     - columns 1 and 2
   * - share of the die above 100%
     - 2.4%
     - 9.3%
     - 0.2%
     - 7.5%
   * - total usage
     - 34.1%
     - 42.2%
     - 23.4%
     - 28.1%
   * - total wirelength
     - 3,837,922 um
     - 4,637,080 um (+20.8%)
     - 297,058 um
     - 348,671 um (+17.4%)
   * - setup WNS
     - +0.036 ns
     - -1.221 ns
     - +38.1 ps
     - +44.4 ps
   * - setup TNS
     - 0
     - -14.19 ns
     - 0
     - 0
   * - setup WNS at ``4_detail`` (estimated wires)
     - +0.20 ns
     - +0.19 ns
     - +42.1 ps
     - +45.9 ps
   * - cell area at ``4_detail``
     - 727,065 um2
     - 734,328 um2
     - 4,845 um2
     - 4,853 um2

.. list-table:: Usage by layer
   :header-rows: 1

   * - kit
     - layer
     - natural
     - rotated
   * - IHP
     - Metal2 (vertical)
     - 26.3%
     - 35.1%
   * - IHP
     - Metal3 (horizontal)
     - 32.0%
     - 38.5%
   * - IHP
     - Metal4 (vertical)
     - 37.1%
     - 46.0%
   * - IHP
     - Metal5 (horizontal)
     - 38.9%
     - 46.9%
   * - ASAP7
     - M2
     - 22.4%
     - 25.0%
   * - ASAP7
     - M3
     - 22.1%
     - 27.2%
   * - ASAP7
     - M4
     - 33.2%
     - 36.8%
   * - ASAP7
     - M5
     - 18.5%
     - 25.1%
   * - ASAP7
     - M6
     - 26.4%
     - 30.9%
   * - ASAP7
     - M7
     - 16.3%
     - 23.3%

.. list-table:: Routed length by the flop that drives the net
   :header-rows: 1

   * - nets driven by
     - IHP natural
     - IHP rotated
     - ASAP7 natural
     - ASAP7 rotated
   * - register-exchange flops (next column and row select)
     - 706 mm
     - 1,115 mm (+58%)
     - 50.2 mm
     - 64.7 mm (+29%)
   * - decision and delta flops
     - 248 mm
     - 324 mm (+31%)
     - 20.5 mm
     - 32.2 mm (+57%)
   * - metric flops
     - 244 mm
     - 255 mm
     - 30.3 mm
     - 30.0 mm
   * - clock gates and ``clk``
     - 113 mm
     - 122 mm
     - 9.3 mm
     - 10.3 mm
   * - all others
     - 2,527 mm
     - 2,821 mm
     - 186.8 mm
     - 211.5 mm

Although the rotated order shortens the shuffle between columns, the nets of the
register-exchange flops grew by 58% on IHP. The growth comes from the row select, which reads
every column's rows in state order and whose logic the placement regions put with the cells that
it reads, so in the rotated order its trees spread over the column height. The decision and delta
nets grew by a third on IHP and by more than half on ASAP7, as the review expected. On IHP most
of the edges still over capacity lie in columns 1 and 2, where the shuffle spans 32 and 16 rows,
and the worst paths end at the row select:

.. code-block:: text

   ihp rotated  u_best_state.best_index[5] -> u_row_select.row_rel[11]                  -1.221 ns
   ihp rotated  u_rea_array.slice[0].row[35] -> slice[1].row[7] (feeds rows 32 apart)   -0.818 ns
   ihp natural  ACS loop, endpoint u_acs_array.unit[33].u_acs.metric[8]                 +0.036 ns
   asap7        ACS loop in both orders                                   +38.1 ps and +44.4 ps

The ACS column keeps its natural order in both runs, so the ACS loop is the same kind of path in
both, and its few picoseconds of difference on ASAP7 come from placement.

After the clock tree and the flow's repair
------------------------------------------

.. list-table:: Flow stage ``6_groute`` (tree built, repair on the global routes, slow-corner setup, fast-corner hold)
   :header-rows: 1

   * - figure
     - IHP natural
     - IHP rotated
     - ASAP7 natural
     - ASAP7 rotated
   * - gcell edges over the adjusted capacity (first route)
     - 4
     - 107
     - 0
     - 1
   * - after repair
     - 1
     - 90
     - 0
     - 1
   * - tightest area
     - 112%
     - 119%
     - 111%
     - 111%
   * - share of the die above 100%
     - 3.2%
     - 10.1%
     - 0.1%
     - 0.4%
   * - total usage
     - 34.6%
     - 42.4%
     - 23.9%
     - 27.3%
   * - total wirelength
     - 3,843,157 um
     - 4,614,641 um (+20.1%)
     - 300,293 um
     - 334,592 um (+11.4%)
   * - setup WNS / TNS
     - +0.21 ns / 0
     - -0.23 ns / -1.11 ns
     - +16.5 ps / 0
     - +14.7 ps / 0
   * - hold WNS
     - +0.06 ns
     - +0.06 ns
     - +8.8 ps
     - +6.0 ps
   * - cell area
     - 748,164 um2
     - 749,993 um2
     - 4,932 um2
     - 4,974 um2

Repair does not recover the rotated order on IHP. Its worst paths still end at the row select
(``u_row_select.row_rel[15]`` at -0.23 ns), and 90 edges stay over capacity. On ASAP7 the tree
and repair narrow the gap to one edge and 11% more wire, with timing close to the natural order.

Conclusion
----------

The natural order stays. On IHP the rotated order gives 20% more wire, six to nine points more
usage on each layer, three to four times the share of the die above full capacity, 90 to 113
overflowing edges where the natural order has one, and a setup failure of -1.22 ns at global
routing (-0.23 ns after repair). On ASAP7 it costs 11% to 17% more wire and more overflow, with
no gain in timing. The review's
statement holds: the rotated order adds decision and delta wire and hot spots, here in columns 1
and 2 and at the row select. The rotated order was not taken further than global routing, so it
has no detailed route, extraction or hold figures beyond those above.
