Spare cells of release 1.3
==========================

Release 1.3 implements the RTL of release 1.2 again by the whole flow from synthesis, with spare
cells for later metal-only changes (specification, section Spare cells). The place stage lays out
40 islands on ASAP7 and 53 on IHP after global placement, each with 11 (ASAP7) or 13 (IHP) spare
gates, one scan flip-flop of ``clk`` on the clock root and its ties, and fixes every cell in place.
This record covers the faults found on the way, the figures against the same flow without spares,
and the spares' own share of area and power.

Runs
----

.. list-table::
   :header-rows: 1

   * - run
     - what was run
   * - with spares
     - ``make KIT=KIT gds`` at commit 8298205, then ``signoff run signoff/sova_KIT.toml --record --out build/signoff_record/KIT``
   * - without spares
     - ``make KIT=KIT flow-gds`` at commit e742eff, the ordinary flow of the 1.2 RTL, whose netlist is the same, then
       ``signoff run signoff/sova_KIT.toml -D layout=8_final --only size,slack,power --out build/signoff_flow/KIT``

The runs without spares gave sign-off's slack and power figures of the earlier runs of that flow
again to the last digit (record: Engineering change of release 1.2), so the layout was rebuilt
unchanged. Their cell area and instance counts are summed from the final DEFs and the kits' LEFs in
the way that gives sign-off's cell-area figure on the layouts with spares (5,020.9 um2 and
765,815 um2).

Faults and fixes
----------------

1. The first layouts left the clock pins of the spare flip-flops unconnected. The insertion script
   took only pins of signal type SIGNAL, and the database gives a clock pin the type CLOCK.
   Sign-off's structure check failed on both kits: "80 undriven nets and pins not listed ...
   spare_datapath_0_0_flop_0.CLK" on ASAP7, 106 on IHP. The script now takes both types.
2. With two flip-flops in every island the ASAP7 placed utilization came to 54.1% against the
   floorplan target of 52 +- 2 points, and IHP to 54.0%. Each island now holds one flip-flop, and
   the placed utilization is 53.9% and 53.7%.
3. The ASAP7 grid missed the control bands' reach at the south-west corner of the MAC band, where
   the nearest ``buf`` stood 14.41 um away (finding M1 of the review). An island row that met a tap
   cell moved to the first free span east of it, up to 3 um off its grid point. Each row now takes
   the free span nearest to its grid point, and the worst point of the control bands is 11.69 um
   from a spare of each function.
4. The first whole sign-off of the ASAP7 layout failed its electrical check: the synthesized
   inverter ``_3531_`` drove 14 clock-gate test enables of the ACS column and the best-state
   search at a slew of 0.426 ns against 0.32 ns. The flow's constraints hold ``test_mode`` at 0, and
   the timer gives a constant net no slew, so repair never saw it. The islands in the ACS column
   had lengthened that net. The detail, tree and global-route stages now repair slew and load with
   ``test_mode`` free (``repair_design_with_test_mode`` in ``flow/setup.tcl``), and the electrical
   check passes on both kits. The IHP layout before that fix had passed all of sign-off
   (SIGNOFF PASS, 98.28 mW, setup +0.075 ns).

Figures
-------

.. list-table:: Sign-off figures at the slow corner (slack) and the typical corner over the load window (power)
   :header-rows: 1

   * - figure
     - ASAP7 without spares
     - ASAP7 with spares
     - IHP without spares
     - IHP with spares
   * - setup slack
     - +19.1 ps
     - +17.2 ps
     - +0.371 ns
     - +0.049 ns
   * - hold slack
     - +7.3 ps
     - +6.2 ps
     - +0.059 ns
     - +0.058 ns
   * - power at full load
     - 18.085 mW
     - 18.170 mW
     - 96.686 mW
     - 97.948 mW
   * - clock power
     - 2.816 mW
     - 2.716 mW
     - 13.888 mW
     - 13.829 mW
   * - leakage
     - 23.5 uW
     - 27.7 uW
     - 9.4 uW
     - 9.5 uW
   * - cell area
     - 4,931.8 um2
     - 5,020.9 um2
     - 752,450 um2
     - 765,815 um2
   * - instances
     - 33,048
     - 34,044
     - 50,283
     - 51,622
   * - placed utilization
     - 53.2%
     - 53.9%
     - 52.8%
     - 53.7%

.. list-table:: The spares' own share (sign-off's power of each instance, ``runs/power_breakdown.py``)
   :header-rows: 1

   * - figure
     - ASAP7
     - IHP
   * - spare cells, of them flip-flops
     - 640, 40
     - 1,007, 53
   * - cell area
     - 67.7 um2, 1.35%
     - 11,828 um2, 1.54%
   * - power, all of it in the flip-flops' clock pins
     - 0.047 mW, 0.26%
     - 0.436 mW, 0.45%
   * - leakage
     - 0.1 uW of 27.7 uW
     - 0.1 uW of 9.5 uW
   * - clock-tree leaves that drive spares, and those that drive spares only
     - 15, none
     - 34, none

The spares themselves add 67.7 um2 and 0.047 mW on ASAP7 and 11,828 um2 and 0.436 mW on IHP, close
to the estimates from the Liberty (0.03 and 0.25 mW), the difference being the slew of the built
tree at their clock pins. The tree builder put every spare flip-flop on a leaf with other
registers, so no leaf serves spares alone, and their share of the leaves' wire is not separated.
The rest of the change between the two layouts is the flow's response to a different placement:
356 (ASAP7) and 332 (IHP) more repair and tree cells, 21 um2 and 1,537 um2 of area, and on IHP
0.8 mW more sequential power, while the clock power fell on both kits. The IHP setup slack fell
from +0.371 ns to +0.049 ns, since repair stops once the paths meet its margin. Each kit was laid out
once with and once without spares, so how much of this is the spares and how much the flow's
variation from one placement to the next is not separated.

Check
-----

``make check-spares`` on the final layouts of the runs with spares:

.. code-block:: text

   asap7 PASS content: 40 islands each hold 1 flop, 1 oai22, 2 nand2, 2 nor2, 2 inv, 4 tielo, 1 xor2,
         1 xnor2, 1 aoi22, 1 buf, and the list agrees with the final DEF on all 640 spares
         PASS reach: every function within 23.18 um over the core (reach 25 um) and 11.69 um over the
         bands west east mac north (reach 12.5 um)
         PASS tie-off: 1040 inputs on 160 ties of their islands, at most 8 pins a tie, 40 clock pins on
         the clk tree, every output open
         PASS placement: all 640 spares of the placed DEF stand fixed in the final DEF with the same cell,
         place and orientation
   ihp   PASS reach: every function within 235.45 um over the core (reach 250 um) and 116.79 um over
         the bands west east mac north (reach 125 um)
         PASS tie-off: 1643 inputs on 265 ties of their islands, at most 8 pins a tie, 53 clock pins on
         the clk tree, every output open

Its doctored twin failed as it should on both kits, once with one spare moved by a site ("FAIL
placement: 1 moved, 0 resized, 0 re-oriented, 0 not fixed, 0 missing, 0 added") and once with the
``A`` input of ``spare_datapath_0_0_nand2_0`` moved from its tie to a logic net ("FAIL tie-off: 1 of
1040 inputs off their island's ties" on ASAP7). The floorplan check's doctored layout also moves
one spare, and fails on it.

Equivalence of the placed netlists with the RTL, which CI proves, holds with the spares on both
kits, since the spare flip-flops drive nothing.

Not run or weak
---------------

- No metal-only change has been made with the spares, so their use rests on the specification's
  reasoning and the check's figures, not on a routed fix.
- The reach is measured to the centre of the nearest spare, as the sum of the x and y distances.
  A real fix routes round other wiring and may take the second-nearest spare.
- Each kit was laid out once with spares and once without, so the flow's run-to-run variation is
  not separated from the spares' effect.
- The spare flip-flops are in no scan chain, so a stuck-at fault inside one is not tested until a
  change puts it to use.
- Power is at the typical corner only, without glitch power, as sign-off measures it.
