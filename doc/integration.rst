Fustian-SOVA integration notes
==============================

The decoder is delivered as one hard block for each kit.
The tri-band mesh router chip carries three instances of ``sova_asap7``, one for each radio.
The industrial 802.11ah gateway carries one instance of ``sova_ihp``.
Each instance sits between the radio's iterative MIMO demapper and its MAC interface, and the chip's APB bus sets it up.

Clocks
------

.. list-table::
   :header-rows: 1

   * - product
     - block
     - ``clk``
     - source
     - ``pclk``
   * - mesh router
     - ``sova_asap7``
     - 960 MHz
     - 48 x 20 MHz, from the radio's sample clock
     - 100 MHz at most
   * - 802.11ah gateway
     - ``sova_ihp``
     - 192 MHz
     - 12 x 16 MHz, from the radio's sample clock
     - 40 MHz at most

``clk`` must be the clock of the demapper and the MAC interface, because the three streams are synchronous to it and their budgets assume no crossing.
``pclk`` may be any clock up to its frequency in the table, and is asynchronous to ``clk``.
When the chip derives either clock by division, the block's port receives that divided clock or its phase at the boundary, and the chip's constraints define it there as a generated clock.

The Liberty views give the insertion delay of ``clk`` to the port registers.
The neighbours' clock trees should be balanced to it, because the port budgets leave 40% and 45% of the period to the outside.

Resets
------

``rst_n`` and ``presetn`` are independent, asynchronous at the pins and active low.
Each must be held low for the minimum length given in the Fustian-SOVA specification, section Resets, while its own clock runs.
They may be asserted and released in any order, and either may be asserted alone.
``test_mode`` must be 0 in functional use, since it holds both resets released inside the block.

A typical bring-up is as follows.

1. Start ``clk`` and ``pclk`` and hold both resets for their minimum length.
2. Release the resets.
3. Write ``CTRL``, ``SCALE`` and ``TIMEOUT``.
4. Wait until the settings have been loaded on the ``clk`` side, which takes at most the time given in the document Fustian-SOVA ports and registers, section Registers.
5. Start the stream when ``llr_ready`` is high.

After ``rst_n`` alone, nothing needs writing again, because the ``pclk`` side sends its settings to the ``clk`` side by itself.
After ``presetn`` alone, the registers hold their reset values, which are also sent to the ``clk`` side, so software must write its settings again before the next pass.
The outcomes of a reset during a transfer are given in the document Fustian-SOVA ports and registers, section Where requests meet.

Abutment
--------

The LLR stream enters on the west edge from the demapper.
The extrinsic and MAC streams leave on the east edge, toward the demapper's a-priori input and the MAC interface.
The budgets assume abutting neighbours with a few gate loads and less than 50 um of wire on each port.
A neighbour must therefore launch from a flip-flop close to the edge and capture with little logic before its own flip-flop.

The demapper's a-priori input should therefore be placed at the east edge, close to ``ext_*``.
Where it cannot be, the extrinsic pairs travel across the block's width (about 1.4 mm on IHP), which the budgets do not cover.
The chip's timing must then be checked on that wire, and a register on the chip's side near the east edge adds a cycle that the demapper's fixed symbol hold time must allow for.

``llr_ready`` falls for lack of credits only when an output is held back.
While ``ext_ready`` and ``mac_ready`` stay high, every step leaves within W + 12 cycles of its acceptance.

Scan
----

The block has 9 scan chains, stitched by location in the layout.

.. list-table::
   :header-rows: 1

   * - chain
     - clock
     - ports
   * - 0 to 7
     - ``clk``
     - ``scan_in[7:0]``, ``scan_out[7:0]``
   * - 8
     - ``pclk``
     - ``scan_in[8]``, ``scan_out[8]``

The chip's test controller holds ``test_mode`` at 1 for the whole test, drives ``scan_en``, and runs both clocks at the shift frequency (100 MHz on ASAP7, 50 MHz on IHP).
``scan_en`` is buffered inside the block and timed as an input in ``shift``.
The chain lengths and their order come with the hand-off views.
In functional use ``test_mode`` and ``scan_en`` are tied to 0 and ``scan_in`` may be left at any constant level.

Power
-----

The block has one supply pair, VDD and VSS, with no power switch and no second domain.

.. list-table::
   :header-rows: 1

   * - kit
     - block routing
     - supply pins
     - static IR share of the block
   * - ASAP7
     - M1 to M7
     - M9 straps, 20 um apart for each net
     - 3%
   * - IHP
     - Metal1 to Metal5
     - TopMetal1 and TopMetal2 straps
     - 2%

The chip connects its grid to the block's top straps across the whole block, because the block's IR share assumes a tap at every strap.
The chip's own drop adds to the block's, so the chip budget must leave the block its share.
Chip-level signals may cross the block only above its top signal layer and off the power straps.
On IHP, chip-level TopMetal2 lines near the block's straps must keep the kit's TM2.bR spacing as well.

Between packets the clock keeps running and the clock gates stay closed.
Idle power is at most 15% of full-load power, measured as stated in the Fustian-SOVA specification, section Clock gating and idle power.

Hand-off views
--------------

``make`` builds the views from the project's checkout for each kit.

.. list-table::
   :header-rows: 1

   * - view
     - contents
   * - GDS
     - the routed block with fill, merged with the kit's cells
   * - LEF
     - abstract with pins, obstructions and the power straps
   * - netlist
     - Verilog after routing, with scan flip-flops and clock tree, for every level of simulation and equivalence
   * - Liberty
     - timing model of the block at every sign-off corner (slow and fast), in ``func`` and ``shift``
   * - SPEF
     - parasitics of the routed block at every sign-off corner
   * - SDC
     - the block's constraints in ``func`` and ``shift``

The SDC defines ``clk`` and ``pclk`` at the ports and gives the port budgets of the document Fustian-SOVA ports and registers.
The only timing exceptions are on the first stages of the two-flop synchronizers, the held configuration and status words, and the asynchronous reset pins, each bounded to one period of the receiving clock with its reason in the SDC.
