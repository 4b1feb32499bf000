V1 corner spacing at the ASAP7 rail stacks
==========================================

The third whole sign-off of ``sova_asap7`` left 4 markers of V1.S.3 (30 nm corner to corner between
two V1 cuts without a 5 nm M2 end cap) in the 36 of 108 windows that the deck checks. Each lay
inside an M9 strap, beside a cut of a rail stack, the M1 to M9 via stack at every crossing of a
rail and a strap. The 40 nm V1 keep-out around the stacks, set at the floorplan for the router, had
taken the count from 17 to 1, and it rose to 4 when the straps were paired.

.. code-block:: text

   V1.S.3 66.84 26.9635 66.852 26.9915
   V1.S.3 46.476 35.06125 46.48 35.09375
   V1.S.3 106.47 48.02275 106.48 48.05225
   V1.S.3 66.84 3.7885 66.852 3.8165

Whole-die measurement
---------------------

``runs/v1_stack_spacing.py`` reads the GDS and takes every V1 cut that lies on a top-level M1 rail
as a stack cut and every other V1 cut, routed or inside a cell, as the other side of a pair. A pair
counts when the two cuts overlap neither in x nor in y and their nearest corners are closer than
30 nm, a touch at a corner included. Pairs that overlap in one direction are aligned, and V1.S.1
(18 nm) governs them, so they are printed as a note and not counted. It runs on the whole die in
about 20 s (``$PYTHON_EXE runs/v1_stack_spacing.py build/asap7/8_final.gds``) and exits 1 on any
pair. On the layout of the whole run it failed:

.. code-block:: text

   build/asap7/8_final.gds: 294 rails, 7056 rail stack cuts, 223707 other V1 cuts
   corner pairs with SDFHx1_ASAP7_75t_R: 32
   corner pairs with SDFHx2_ASAP7_75t_R: 4
   corner pairs with ICGx8DC_ASAP7_75t_L: 3
   corner pairs with ICGx8DC_ASAP7_75t_SL: 1
   corner pairs with SDFHx1_ASAP7_75t_L: 1
   FIGURE v1_stack_corner_pairs 41
   FAIL 41 pairs of a rail stack cut and another V1 cut closer than 30 nm corner to corner, closest 27.0 nm

The deck's own V1 rules, run alone outside the sign-off command on the whole GDS, gave 8 markers of
V1.S.3 on the same layout, 4 of them outside the checked windows. The deck passes the other 33 pairs,
because it skips cuts that touch at a corner and judges a pair by V1.S.4 (27 nm) where the M2 of one
cut runs more than 5 nm towards the other.

Diagnosis
---------

Every pair is a stack cut and a V1 cut drawn inside a scan flop (``SDFH*``, the V1 of its ``SE``
pin) or a clock gate (``ICG*DC``). These cells hold V1 cuts of their own 27 nm above or below the
rail, and a stack cut that stands 0 to 13 nm beside one in x comes within 30 nm at the corner. No
pair involves a routed via. The nearest routed V1 to any stack cut over the whole die is 63 nm, so
the router honours the V1 obstruction for its own vias, and the keep-out does its part.

The grid is built at the floorplan, before any cell is placed, and its cuts stand at the strap's
centre plus or minus 57 and 171 nm, at no set position against the sites. The technology LEF of the
flow's platform gives V1 only ``SPACING 0.018``, so neither the grid generator nor the router knows
the corner rule, and the router's check reports nothing. Nothing after the floorplan moves a stack.

Three ways out were weighed and not taken.

- Cuts aligned to the sites. From the clock tree stage on, cells are mirrored in x, so the flops
  stand in all four orientations and their cuts near the rail fall 0, 18 and 36 nm past a site
  edge. Each of them rules out the stack cut positions 18 to 31 nm to either side of it, and for
  these three the bands cover the whole 54 nm site. A grid with pitch, pair spacing and cut pitch in
  whole sites was built and still left 19 pairs at 28.5 nm, every one with a mirrored flop.
- A corner-spacing rule in a run-time copy of the technology LEF. The router places neither the
  stack vias nor the cells' cuts, so such a rule could only report the pairs.
- An M2 end cap. The ASAP7 design rule manual (section 3.13, Table 3.13.1 and Fig. 3.13.1) sets
  23 nm where both cuts have a 5 nm M2 end cap (V1.S.2), 27 nm where one has (V1.S.4) and 30 nm
  where neither has (V1.S.3). The stacks' outer cuts and the flops' cuts already end 5 nm inside
  their M2, which the manual counts as an end cap. The deck finds an end cap by opening the M2 within
  5 nm of the cut by 2.5 nm, which removes a strip of exactly 5 nm, so it judges these pairs by
  V1.S.3. A test pair 29.5 nm apart at the corner was flagged with end caps of 5.0 nm and passed with
  5.25 nm. A longer end cap on every stack would pass the deck by V1.S.4 and still leave cuts 27 nm
  apart, so the cause would stay.

Fix
---

The route stage now runs ``flow/stacks_asap7.tcl`` after fill and before detailed routing, when no
cell moves again. It collects the V1 cuts of every placed cell (pins and obstructions) within 60 nm
of a row edge, and moves each stack's M1 to M2 via along its rail by the least amount, at most one
site, that keeps every stack cut 30 nm corner to corner from every such cut. The M2 landing pad
moves with the cuts and the rest of the stack stays. The 40 nm V1 obstruction for the router is then
drawn around the final cuts, in place of the one at the floorplan. Every stack is checked, and the
stage fails if a stack finds no place. On the layout of the whole run 41 of the 1,764 stacks moved,
by at most 7 nm, and on main 45 moved, by at most 10 nm.

.. code-block:: text

   rail stacks: 45 of 1764 moved along the rail, by at most 10 nm, and V1 blocked around each
   FIGURE v1_stack_corner_pairs 0
   PASS no V1 cut within 30 nm corner to corner of a rail stack cut

Results
-------

The layout "same placement" is the layout of the whole run with only the stacks moved. Main at
3212558 (the 1.0416 ns period and the fixed die outline) was built twice from one placement, once
as it stands and once with the fix, and both were judged by the same checks
(``signoff run -j 4 signoff/sova_asap7.toml --only drc,slack,electrical,routing,ir``, for the fix in
separate runs of these groups). Main at 612f55d changes no input of the ASAP7 layout, and its
synthesis gave the same netlist, so no layout stage ran again. The deck's whole-die figures come
from its V1 and V2 rules run alone on the whole GDS.

.. list-table:: V1.S.3 at the rail stacks
   :header-rows: 1

   * - layout
     - deck, 36 windows
     - deck's V1 rules, whole die
     - corner pairs under 30 nm, whole die
     - aligned pairs under 30 nm
     - stacks moved
   * - third whole run
     - 4
     - 8
     - 41 (closest 27.0 nm)
     - 95
     - none
   * - same placement, fix
     - not run
     - 0
     - 0
     - 116
     - 41, at most 7 nm
   * - main
     - 1, at (106.47, 30.80)
     - 12
     - 47 (closest 27.0 nm)
     - 72
     - none
   * - main, fix
     - 0, and 0 in another draw of 36 windows (``--seed 2``)
     - 0
     - 0
     - 95
     - 45, at most 10 nm

With the keep-out left out as well, the same placement of main had 196 pairs, 149 of them with
routed vias, which shows that the router keeps its vias out of a V1 obstruction.

.. list-table:: Other checks on main, without and with the fix
   :header-rows: 1

   * - check
     - main
     - main, fix
   * - setup, func, slow corner
     - +44.7 ps
     - +44.7 ps
   * - hold, fast corner
     - +7.9 ps
     - +7.9 ps
   * - static IR drop, VDD and VSS
     - 2.50 % and 2.24 %
     - 2.50 % and 2.24 %
   * - wire length
     - 228,210 um
     - 228,210 um
   * - routing and electrical
     - pass
     - pass
   * - router markers after detailed routing
     - 0
     - 0
   * - LVS and grid (``--only lvs,grid``)
     - not run
     - pass

The fix passes the deck with no class of error beyond a stock block's, and ``signoff/pending`` no
longer holds a DRC row. The deck's V2 rules gave no V2.S.3 marker on any of these layouts over the
whole die. Not checked: the deck's rules other than those of V1 and V2 outside the windows that it
draws, and the IHP layout, whose floorplan and route stages run again because their scripts changed
(the route stage skips the stack step there, since ``STACK_SCRIPT`` is empty). The measurement
script stays beside this record rather than among the project checks, because the sign-off
command's DRC is the check of record.

On the layout of release 1.0, with the M9 pairs every 15 um (2,352 stacks, 67 of them moved), the
count reads 0:

.. code-block:: text

   build/asap7/8_final.gds: 294 rails, 9408 rail stack cuts, 223287 other V1 cuts
   FIGURE v1_stack_corner_pairs 0
   PASS no V1 cut within 30 nm corner to corner of a rail stack cut
