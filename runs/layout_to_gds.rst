First layout to GDS on both kits
================================

Both levels were taken from detailed placement (``4_detail``) through the clock tree, global
routing, detailed routing and fill to a final database, DEF, netlist and GDS, with the layout
constraints of ``runs/layout_constraints.rst`` (W = 12, eight threads a kit, both kits side by
side). Timing below is at the slow corner for setup and the fast corner for hold, both corners
loaded in one session with the platform's wire values given to each. Stages 5 and 6 use estimated
wires, stage 8 wires extracted with the platform's rules and read into each corner.

.. list-table::
   :header-rows: 1

   * - kit
     - stage
     - setup WNS
     - TNS
     - hold WNS
     - overflow (gcell edges)
     - router markers
     - cell area
   * - ASAP7
     - 5_cts
     - +30.4 ps
     - 0
     - +6.9 ps
     -
     -
     - 4,944 um2
   * - ASAP7
     - 6_groute
     - +13.4 ps
     - 0
     - +8.9 ps
     - 1
     -
     - 4,968 um2
   * - ASAP7
     - 8_final
     - +1.5 ps
     - 0
     - +8.1 ps
     -
     - 0
     - 4,968 um2
   * - IHP
     - 5_cts
     - +0.14 ns
     - 0
     - +0.03 ns
     -
     -
     - 744,628 um2
   * - IHP
     - 6_groute
     - +0.15 ns
     - 0
     - +0.07 ns
     - 2
     -
     - 749,931 um2
   * - IHP
     - 8_final
     - +0.12 ns
     - 0
     - +0.08 ns
     -
     - 0
     - 749,931 um2

Clock tree
----------

The tree runs through the 97 clock gates to every register. It aims at a register slew of 50 ps on
ASAP7 and 0.14 ns on IHP at the slow corner, under sign-off's limits at the typical corner (60 ps
and 150 ps), and is bounded to 40 ps and 0.15 ns of skew so that the port registers stay near the
mean arrival. IHP leaves drive at most 8 pins (the library's fanout limit). The constraints are
read again after the tree with ``::clock_tree_built`` set, so the port budgets count from the mean
arrival, and setup and hold repair follow.

.. code-block:: text

   asap7 clk   Latency 206.2 - 218.6 ps, skew 12.4 ps, largest slew at a register 49.7 ps, 246 leaf buffers
   asap7 pclk  Latency 114.2 - 116.4 ps, skew 2.2 ps, largest slew at a register 26.2 ps
   ihp   clk   Latency 1231.5 - 1312.1 ps, skew 80.6 ps, largest slew at a register 138.5 ps, 757 leaf buffers
   ihp   pclk  Latency 533.4 - 541.8 ps, skew 8.3 ps, largest slew at a register 51.1 ps

Global routing
--------------

The first global routes overflowed on both kits. On ASAP7 every trial put the tightest area at
(74.1, 42.2) to (76.4, 44.5) um, where the last REA columns meet the row select's AO32 and OA332
gates, mostly on M2. On IHP the adjustments of 0.65 on Metal2 and 0.5 on Metal3 left Metal2 short.

.. list-table:: Adjustments tried (share of capacity kept back)
   :header-rows: 1

   * - kit
     - adjustments
     - edges over the adjusted capacity
   * - ASAP7
     - 0.15 on M2 to M7
     - 13, and 3 after repair
   * - ASAP7
     - M2 0.05, M3 to M7 0.1
     - 6
   * - ASAP7
     - M2 0, M3 0.05, M4 to M7 0.1
     - 1 (all edges have free tracks)
   * - IHP
     - Metal2 0.65, Metal3 0.5, Metal4 and Metal5 0.15
     - 149
   * - IHP
     - Metal2 and Metal3 0.3, Metal4 and Metal5 0.15
     - 0 on the first run, 2 on a rerun after a comment change in the constraints

The last row of each kit is in the flow. Detailed routing closed both with no marker (ASAP7 in
17 s, IHP in 11 s), so the one or two edges over the adjusted capacity cost nothing here. They
still miss the aim of no overflow at global routing, and the ASAP7 hot spot is the place to spread
if a later change makes it worse.

Other findings
--------------

- Fill stopped with ``DPL-0050 No fillers found for LVTN``: a row's gap takes the implant of its
  neighbours, so ASAP7 is filled with the filler and decap cells of all three flavours.
- Antenna repair on the global routes found nothing on IHP, and the check after detailed routing
  found no net or pin violation. ASAP7 has no antenna rules.
- The GDS is streamed from the final DEF by KLayout (``flow/gds.py``) with the kit's layer map,
  which puts pins and labels on the datatypes that the decks read, and with the cells' own layouts.
- Setup fell by 12 ps on ASAP7 from global routing to extraction, and by 0.03 ns on IHP.
