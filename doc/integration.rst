Fustian-SOVA integration notes
==============================

The decoder is delivered as one hard block for each kit, with the top module ``sova``.
The tri-band mesh router chip carries three instances of ``sova_asap7``, one for each radio.
The industrial 802.11ah gateway carries one instance of ``sova_ihp``.
The ASAP7 block serves the mesh chip, whose standby leakage budget sets the ASAP7 threshold-voltage mix (at most 25% SLVT and at least 35% RVT cells).
Each instance sits between the radio's iterative MIMO demapper and its MAC interface, and the chip's APB bus sets it up.

Every figure in this document was measured on the routed layout of the block itself.
The block has no macros, so no figure rests on an abstract or on a typical-only model.
The chip's own analyses that read the abstract or the timing models do rest on them, as the view table states.
The figures come from the final layouts of release 1.5, a full implementation of the release 1.5 RTL from synthesis with spare cells, except those that the text gives for the layouts of release 1.4, and every run below read the ASAP7 clock period of 1.0416 ns.

.. list-table:: Runs that the figures come from
   :header-rows: 1

   * - run
     - what was run
     - layout
   * - release 1.5 run
     - ``make signoff THREADS=8 SIGNOFF_FLAGS=--release`` on a clean checkout of commit e9974f2: the whole sign-off of both levels, with power and static drop over the bench's load windows (233 to 2,026 ns on ASAP7, 624 to 9,587 ns on IHP), and the hand-off views on sign-off's parasitics with their check against flat timing (run record Release 1.5)
     - the final layouts of release 1.5, a full implementation of the release 1.5 RTL with spare cells, byte-equal rebuilds of those of the whole runs with ``--record``
   * - whole runs with ``--record``
     - the whole sign-off of both levels with ``--record`` on the layouts of commit 3127add, over the same load windows, the hand-off views on their parasitics, and the project's own checks on their layouts (run record Release 1.5, section Layouts and sign-off with ``--record``). Their bench was that of release 1.4, whose credit check failed in its ``timeout`` run on the release 1.5 RTL, and with it the function checks of sign-off, while its workload run, which gives the activity for power and drop, passed.
     - the layouts of commit 3127add
   * - edge-feed analysis
     - the power and static-drop checks of sign-off with each net fed only at the die-edge ends of its top straps (run record Static drop with die-edge feeds, section Layouts of release 1.5)
     - the layouts of commit 3127add, those of release 1.5

Hand-off views
--------------

``make views`` builds the views of both kits from the final database, and ``make views-asap7`` or ``make views-ihp`` builds one kit.
``make signoff`` builds them too, after the sign-off command of each kit, from the parasitics of that run.
The files are placed in ``build/KIT/views/``, and the logs, the constraints used for the models and the flat timing that checks them in ``build/KIT/views_work/``.
The last step reads the views back with ``checks/views.py`` and fails the target when a model does not follow its corner, a model is optimistic against flat timing of the layout, or a pin differs from the RTL.
The views of release 1.5 have setup and hold arcs on ``pprot[0]``, which release 1.3 did not read, and their spare list holds every spare of the place stage, the five that release 1.3.1 used among them.

.. list-table::
   :header-rows: 1

   * - view
     - file
     - corner
     - mode
     - contents
   * - layout
     - ``sova.gds``
     - all
     - all
     - the routed block with filler (and on ASAP7 decap) cells, streamed from the final DEF with the kit's cell layouts and layer map, no metal fill
   * - abstract
     - ``sova.lef``
     - all
     - all
     - outline, signal pins, supply pins on the top straps, and an obstruction over the whole outline on every layer that the block uses
   * - netlist
     - ``sova.v``
     - all
     - all
     - Verilog after routing, with the scan flip-flops, the clock tree, the scan-output gates and the spare cells, without tap, filler and decap cells
   * - scan chains
     - ``sova_scan_chains.txt``
     - all
     - ``shift``
     - each chain's clock, length, first and last flip-flop
   * - spare cells
     - ``sova_spares.txt``
     - all
     - all
     - each spare cell's island, function, instance, cell, lower-left corner in um and orientation
   * - constraints
     - ``sova_func.sdc``, ``sova_shift.sdc``
     - all
     - one file each
     - the block's sign-off constraints, copied from ``constraints/KIT/``
   * - parasitics
     - ``sova_slow.spef``, ``sova_typical.spef``, ``sova_fast.spef``
     - one file each
     - all
     - the parasitics that the sign-off command extracted from the final layout at that corner
   * - timing models
     - ``sova_MODE_CORNER.lib``
     - one file each
     - one file each
     - Liberty model of the block's port timing, written from the routed block with the Liberty and parasitics that sign-off reads at that corner, and a margin on every port arc

The corners are those of sign-off, and each corner's parasitics are sign-off's own file for it.

.. list-table::
   :header-rows: 1

   * - corner
     - ASAP7
     - IHP
     - sign-off's parasitics
   * - slow
     - SS 0.63 V 100 C
     - slow 1.08 V 125 C
     - ``SS.spef`` on ASAP7, ``slow_1p08V_125C.spef`` on IHP with 1.12 times the extracted capacitance
   * - typical
     - TT 0.7 V 25 C
     - typ 1.2 V 25 C
     - ``TT.spef``, ``typ_1p20V_25C.spef``, as extracted
   * - fast
     - FF 0.77 V 0 C
     - fast 1.32 V -40 C
     - ``FF.spef``, ``fast_1p32V_m40C.spef`` with 0.88 times the extracted capacitance

ASAP7 has one set of extraction rules, so its three files are equal.
On ASAP7 sign-off times with run-time copies of the kit's sequential libraries in which the clock arc of an enabled clock gate has no condition, and the models are written with the same copies.
Without them the timer passes no edge through a gate whose test enable is held at 1, and the registers behind it are left untimed in ``shift``.

Each timing model is written in a session of its own with only its corner's libraries loaded.
With several corners in one session the fast model would take the slow corner's clock-to-output times and hide hold misses at the chip level.
The constraints for the models leave out ``set_driving_cell``, which would otherwise be counted into every arc, so the models take the chip's own input slews.
The setup and hold arcs include the 5% derates of the constraints.
The clock-to-output arcs are at nominal delay, so the chip's own 5% derates must be applied to the block's instance as to any cell.
Exceptions given with ``-to`` or ``-through`` are not carried into the models.
In these constraints they are the bounds of the clock-domain crossings, which start and end inside the block.
The models carry no power data, so the chip's power analysis takes the figures under Power, or the netlist with the parasitics.

Each model's setup and hold at every input and its latest and earliest clock-to-output at every output are checked against flat timing of the hand-off netlist on the same parasitics and Liberty, with the same constraints, at each corner and mode.
The check reads both at 20 ps (ASAP7) or 0.1 ns (IHP) of input and clock slew and at 4 fF or 10 fF of output load, and takes the inputs from the clock's edge at the block's clock port.
A model may be later than flat timing by the tolerance below on any arc, and never earlier.
On the layouts of release 1.3 the layout tool's own models missed flat timing on the optimistic side by up to 4.3 ps on ASAP7 and by up to 48.6 ps on IHP (the latest clock-to-output of ``pready`` at the slow corner), so every port arc carries a margin of about half a percent of the clock period on ASAP7 and about one percent on IHP.
On the IHP layout of release 1.4 that arc was 73.9 ps early before the margin, and the latest clock-to-output of ``llr_ready`` 53.8 ps, both counted with the late derate of 1.05 that the chip's timer applies to a model.
Both paths, from the reset synchronizers of ``pclk`` and ``clk``, pass a NAND2 whose other input ``test_mode`` holds at 1 in ``func``, on a net with a slew of 0.59 ns at the slow corner.
Sign-off's timer, like flat timing, takes that input's slew into the gate's output slew (0.22 ns on the path of ``pready``); the timer of the layout tool, which writes the models, leaves it out (0.12 ns), and the difference grows along the following buffers.
The latest clock-to-output of the IHP models therefore carries a larger margin than the other arcs.

.. list-table::
   :header-rows: 1

   * - kit
     - margin on setup, hold and the earliest clock-to-output
     - margin on the latest clock-to-output
     - tolerance over flat timing
   * - ASAP7
     - 5 ps
     - 5 ps
     - 30 ps
   * - IHP
     - 55 ps
     - 85 ps
     - 100 ps

The margin makes setup, hold and the latest clock-to-output later and the earliest clock-to-output earlier.
The tolerance covers the margin and the pessimism of the layout tool's models on inputs of high fanout, which reached 40 ps on IHP on the layouts of release 1.4 and 20.8 ps on ASAP7 on the layout of release 1.5.
The ASAP7 case is the hold of ``ext_ready``, whose paths end in AO32x1 cells with A2 and A3 on one net, for which the layout tool's timer gives half the fall delay that sign-off's timer and flat timing give.
On the layouts of release 1.5 every ASAP7 arc is 3.0 to 25.8 ps and every IHP arc 35.9 to 95.2 ps later than flat timing (setup, hold and latest clock-to-output) or earlier (earliest clock-to-output), and every latest clock-to-output of the IHP models at least 77.4 ps later.
Chip timing read through the models therefore rests on sign-off's extraction of the block and, at the check's slew and load, is pessimistic by at most the tolerance.
A chip that times the block flat with a timer that, like the layout tool's, leaves out the slew of a pin held by case analysis sees ``pready`` up to 9.0 ps and ``llr_ready`` up to 1.6 ps earlier than sign-off does on the IHP layout of release 1.5, against 74 ps and 54 ps on release 1.4, and their output budgets leave 8.33 ns and 1.20 ns of slack at the slow corner.
Chip routing and IR analysis with the abstract see only the pins, so the block's own drop given under Power must be added to the chip's.

The SDC files source a script of the sign-off command (``/opt/signoff/sdc.tcl``), which places the port budgets at the mean clock arrival at the block's registers once ``clock_tree_built`` is set.
A tool that reads them needs that script.

Clocks
------

.. list-table::
   :header-rows: 1

   * - product
     - block
     - ``clk``
     - source of ``clk``
     - ``pclk``
     - scan shift
   * - mesh router
     - ``sova_asap7``
     - 960 MHz, 1.0416 ns
     - 48 x 20 MHz, from the radio's sample clock
     - 100 MHz at most
     - 100 MHz
   * - 802.11ah gateway
     - ``sova_ihp``
     - 192 MHz, 5.208333 ns
     - 12 x 16 MHz, from the radio's sample clock
     - 40 MHz at most
     - 50 MHz

``clk`` must be the clock of the demapper and of the MAC interface, because the three streams are synchronous to it and their budgets assume no crossing.
``pclk`` may be any clock up to its frequency in the table, and is asynchronous to ``clk``.
It may stop once the settings are loaded, and the decoder goes on with them, but ``STATUS`` is then not refreshed.
The configuration and status crossings need a ``pclk`` period of at least four and a half ``clk`` periods and the spreads of both clocks' insertion, 4.9 ns on ASAP7 and 24.2 ns on IHP (Fustian-SOVA specification, section Clock-domain crossings), which both products meet.
When the chip derives either clock by division, the block's port receives that divided clock or its phase at the boundary, and the chip's constraints define it there as a generated clock.
The uncertainty in the block's constraints is 31 ps for setup and 8 ps for hold on ASAP7, and 156 ps and 50 ps on IHP.

The timing models give the insertion delay of each clock from its port to the block's registers.
The neighbours' clock trees must be balanced to it, because the port budgets count from the mean arrival at the block's registers.

.. list-table:: Clock insertion and shortest internal period in ``func`` (release 1.5 run, views)
   :header-rows: 1

   * - kit
     - corner
     - ``clk`` insertion, min to max
     - shortest ``clk`` period
     - ``pclk`` insertion, min to max
   * - ASAP7
     - slow
     - 0.187 to 0.229 ns
     - 1.021 ns
     - 0.087 to 0.095 ns
   * - ASAP7
     - typical
     - 0.134 to 0.167 ns
     - 0.734 ns
     - 0.064 to 0.071 ns
   * - ASAP7
     - fast
     - 0.103 to 0.133 ns
     - 0.580 ns
     - 0.051 to 0.057 ns
   * - IHP
     - slow
     - 1.137 to 1.309 ns
     - 5.126 ns
     - 0.435 to 0.451 ns
   * - IHP
     - typical
     - 0.735 to 0.845 ns
     - 3.092 ns
     - 0.311 to 0.319 ns
   * - IHP
     - fast
     - 0.502 to 0.581 ns
     - 2.058 ns
     - 0.234 to 0.239 ns

The shortest period is the model's minimum period of ``clk``, the period less the worst setup slack inside the block.
The views carry sign-off's extraction, on which that slack is +20.6 ps on ASAP7 and +0.082 ns on IHP in the models.
Sign-off measured +17.7 ps of setup and +6.2 ps of hold on ASAP7, and +0.081 ns and +0.090 ns on IHP (release 1.5 run).

Resets
------

``rst_n`` and ``presetn`` are independent, asynchronous at the pins and active low.
Each passes a two-flop synchronizer in its own clock, so the chip needs no synchronizer of its own and no timing on the reset nets beyond the minimum lengths.
They may be asserted and released in any order, and either may be asserted alone.
``test_mode`` must be 0 in functional use, since it holds both resets released inside the block.

.. list-table:: Minimum reset lengths, with the clocks running (Fustian-SOVA specification, section Resets)
   :header-rows: 1

   * - case
     - rule
     - ASAP7
     - IHP
   * - ``rst_n`` alone
     - low at 8 rising edges of ``clk``
     - 8 ``clk`` cycles, 8.3 ns
     - 8 ``clk`` cycles, 41.7 ns
   * - ``presetn`` alone
     - low at 8 rising edges of ``pclk``
     - 8 ``pclk`` cycles, 80 ns at 100 MHz
     - 8 ``pclk`` cycles, 200 ns at 40 MHz
   * - both together
     - each as above, and ``rst_n`` also low at the first ``clk`` edge after the fourth ``pclk`` edge at which ``presetn`` is low and for 1.2 ns (ASAP7) or 5.9 ns (IHP) after it
     - ``rst_n`` held 41 ``clk`` cycles from the fall of ``presetn``
     - ``rst_n`` held 22 ``clk`` cycles from the fall of ``presetn``

The cycle counts for both resets together hold at the ``pclk`` frequencies of the Clocks table.
A slower ``pclk`` needs ``rst_n`` held for 4 ``pclk`` cycles, 1 ``clk`` cycle and the allowance from the fall of ``presetn``.
Each reset is asserted through its synchronizer, so ``llr_ready`` falls two or three ``clk`` cycles after ``rst_n`` falls, and ``pready`` two or three ``pclk`` cycles after ``presetn`` falls.
A step or an APB access at the edges before that completes, and the reset then clears it, so no port accepts a transfer into logic in reset.

A typical bring-up is as follows.

1. Start ``clk`` and ``pclk`` and hold both resets for the length above.
2. Release the resets.
3. Write ``CTRL``, ``SCALE`` (with ``EXT_SCALE`` in bits [5:4]) and ``TIMEOUT`` with privileged accesses (``pprot[0]`` at 1).
4. Wait until the settings have been loaded on the ``clk`` side, which takes at most the time given in the document Fustian-SOVA ports and registers, section Registers.
5. Start the stream when ``llr_ready`` is high.

After ``rst_n`` alone, nothing needs writing again, because the ``pclk`` side sends its settings to the ``clk`` side by itself.
This needs ``pclk`` running with ``presetn`` released, and ``llr_ready`` can stay low until then.
After ``presetn`` alone, the registers hold their reset values, which are also sent to the ``clk`` side, so software must write its settings again before the next pass.
The outcomes of a reset during a transfer are given in the document Fustian-SOVA ports and registers, section Where requests meet.

``EXT_SCALE`` scales the extrinsic values by 8, 7, 6 or 5 eighths for the passes that start after it is loaded (Fustian-SOVA specification, section Output stage).
Release 1.1 ignored bits [5:4] of ``SCALE``, so a driver written for it must write 0 there to keep the extrinsic values of release 1.1.

From release 1.3.1 only privileged accesses write the settings.
A write with ``pprot[0]`` at 0 gets ``pslverr`` and changes nothing, and no settings transfer starts, so a driver written for release 1.3 or earlier, which may leave ``pprot[0]`` at 0, must make its writes privileged, or the decoder keeps its reset settings.
Reads answer whatever their ``pprot``, and ``pprot[2:1]`` are ignored.
The bus fabric must therefore pass ``pprot[0]`` to the block, and the chip's protection scheme decides which masters issue privileged accesses.

Port timing
-----------

The block's constraints leave a share of each port's clock period to the outside, counted from the mean clock arrival at the block's registers.
Every port is driven by a mid-size buffer (``BUFx4_ASAP7_75t_R``, ``sg13g2_buf_4``) and loaded with 4 fF on ASAP7 or 10 fF on IHP.

.. list-table:: External delay allowed at the ports
   :header-rows: 1

   * - ports
     - mode
     - budget
     - ASAP7
     - IHP
   * - LLR stream inputs, ``ext_ready``, ``mac_ready``
     - ``func``
     - 40% of ``clk``
     - 417 ps
     - 2.084 ns
   * - ``llr_ready``, extrinsic and MAC outputs
     - ``func``
     - 45% of ``clk``
     - 469 ps
     - 2.344 ns
   * - APB inputs and outputs
     - ``func``
     - 50% of ``pclk``
     - 5 ns
     - 12.5 ns
   * - every input, ``scan_en`` included
     - ``shift``
     - 40% of the shift period
     - 4 ns
     - 8 ns
   * - every output
     - ``shift``
     - 45% of the shift period
     - 4.5 ns
     - 9 ns

Every stream and APB output comes from flip-flops through at most one gate, and every input ends at flip-flops in the cycle it arrives, with no path from an input to an output.
``rst_n`` is bounded to one ``clk`` period from the pin to the first synchronizer stage, and ``presetn`` to its input delay and 0.5 ns (ASAP7) or 2.5 ns (IHP), and neither has a hold relation.

The models give the block's side of each budget, from the clock pin.
The figures are the largest over the ports of each clock, read at 20 ps (ASAP7) or 100 ps (IHP) of input and clock slew and at the port load above.

.. list-table:: Port timing of the models in ``func``, from the clock pin (release 1.5 run, views)
   :header-rows: 1

   * - kit
     - corner
     - ``clk`` clock-to-output
     - ``clk`` setup
     - ``clk`` hold
     - ``pclk`` clock-to-output
     - ``pclk`` setup
     - ``pclk`` hold
   * - ASAP7
     - slow
     - 0.633 ns
     - 0.352 ns
     - 0.150 ns
     - 0.467 ns
     - 0.690 ns
     - 0.029 ns
   * - ASAP7
     - typical
     - 0.431 ns
     - 0.238 ns
     - 0.112 ns
     - 0.320 ns
     - 0.453 ns
     - 0.029 ns
   * - ASAP7
     - fast
     - 0.317 ns
     - 0.178 ns
     - 0.090 ns
     - 0.239 ns
     - 0.324 ns
     - 0.026 ns
   * - IHP
     - slow
     - 3.035 ns
     - 1.249 ns
     - 0.867 ns
     - 4.354 ns
     - 5.810 ns
     - -0.190 ns
   * - IHP
     - typical
     - 1.885 ns
     - 0.706 ns
     - 0.569 ns
     - 2.650 ns
     - 3.312 ns
     - -0.069 ns
   * - IHP
     - fast
     - 1.236 ns
     - 0.434 ns
     - 0.412 ns
     - 1.725 ns
     - 1.980 ns
     - 0.010 ns

Each figure contains the clock insertion, so a neighbour whose registers see ``clk`` at the block's insertion delay gets the budgets of the table above.
A neighbour clocked earlier loses the difference on outputs and gains it on inputs, and its hold margin into the block shrinks by it.
On IHP at the slow corner the ``clk`` hold of 0.867 ns at the pin is met only where the neighbour's launching registers follow the block's insertion delay.
The ``shift`` models give the same for the scan ports and ``scan_en``.

Abutment
--------

The LLR stream enters on the west edge from the demapper.
The extrinsic and MAC streams leave on the east edge, toward the demapper's a-priori input and the MAC interface.
The APB port, both clocks and both resets are on the north edge, and the test ports on the south edge.
Pins are on M4 (west and east) and M5 (north and south) on ASAP7, and on Metal3 and Metal2 on IHP.

The budgets assume abutting neighbours with a few gate loads and less than 50 um of wire on each port.
The demapper must therefore launch the LLR stream from flip-flops close to the west edge and capture ``llr_ready`` with little logic before its own flip-flop.
Its a-priori input should be placed at the east edge, close to ``ext_*``.
Where it cannot be, the extrinsic pairs travel across the block's width (116.8 um on ASAP7, 1,381.4 um on IHP), which the budgets do not cover.
The chip's timing must then be checked on that wire, and a register on the chip's side near the east edge adds a cycle that the demapper's fixed symbol hold time must allow for.

``llr_ready`` falls for lack of credits only when an output is held back.
The input holds W + 13 credits, 25 at W = 12, so the outputs of every step are presented within W + 12 cycles of its acceptance, which is 24 cycles at W = 12, when ``ext_ready`` and ``mac_ready`` are high at every edge after its acceptance until then (Fustian-SOVA specification, section Flow control).
A step whose outputs are held back after its acceptance waits longer in the buffer.

Scan
----

The block has 9 scan chains, stitched by location in the layout, so that no chain changes clock.

.. list-table:: Scan chains of the final layouts (``sova_scan_chains.txt`` of the release 1.5 run)
   :header-rows: 1

   * - chain
     - ports
     - clock
     - flip-flops, ASAP7
     - flip-flops, IHP
   * - 0
     - ``scan_in[0]``, ``scan_out[0]``
     - ``clk``
     - 650
     - 650
   * - 1
     - ``scan_in[1]``, ``scan_out[1]``
     - ``clk``
     - 650
     - 650
   * - 2
     - ``scan_in[2]``, ``scan_out[2]``
     - ``clk``
     - 650
     - 650
   * - 3
     - ``scan_in[3]``, ``scan_out[3]``
     - ``clk``
     - 650
     - 650
   * - 4
     - ``scan_in[4]``, ``scan_out[4]``
     - ``clk``
     - 650
     - 650
   * - 5
     - ``scan_in[5]``, ``scan_out[5]``
     - ``clk``
     - 650
     - 650
   * - 6
     - ``scan_in[6]``, ``scan_out[6]``
     - ``clk``
     - 650
     - 650
   * - 7
     - ``scan_in[7]``, ``scan_out[7]``
     - ``clk``
     - 650
     - 650
   * - 8
     - ``scan_in[8]``, ``scan_out[8]``
     - ``pclk``
     - 110
     - 110

A bit shifted in at ``scan_in[i]`` appears at ``scan_out[i]`` after as many shift cycles as the chain has flip-flops.
The ASAP7 scan flip-flops shift through their inverting output, and every chain holds an even number of them, so each returns the pattern as it was shifted in.
The IHP chains do not invert.
Every chain has passed a shift simulation on the final netlist of its kit (project checks of the whole runs with ``--record``, 9 of 9 chains and 5,310 flip-flops on each kit).

The chip's test controller holds ``test_mode`` at 1 for the whole test, drives ``scan_en`` high to shift and low to capture, and runs both clocks at the shift frequency (100 MHz on ASAP7, 50 MHz on IHP).
With ``test_mode`` at 1 the clock gates pass the clock and both synchronized resets stay released.
``scan_en`` is buffered inside the block and timed as an input against both clocks in ``shift``, so the change between shift and capture is checked.
Each ``scan_out`` passes an AND with ``test_mode``, so it is 0 in functional use.
In functional use ``test_mode`` and ``scan_en`` are tied to 0 and ``scan_in`` may be left at any constant level.

Spare cells
-----------

The block carries spare cells for a later fix in the metal layers alone.
They stand in islands on a regular grid over every band of the floorplan, with a finer grid in the bands of the control logic (specification, section Spare cells).
Every spare is fixed in place, and the combinational spares and their ties carry dont_touch.
``sova_spares.txt`` in the hand-off views lists each of them with its island, function, cell, lower-left corner in um and orientation.

.. list-table:: Content of one island
   :header-rows: 1

   * - function
     - ASAP7
     - IHP
   * - inverter
     - 2 ``INVx1_ASAP7_75t_R``
     - 2 ``sg13g2_inv_1``
   * - buffer
     - 1 ``BUFx2_ASAP7_75t_R``
     - 1 ``sg13g2_buf_1``
   * - NAND2, NOR2
     - 2 ``NAND2x1_ASAP7_75t_R``, 2 ``NOR2x1_ASAP7_75t_R``
     - 2 ``sg13g2_nand2_1``, 2 ``sg13g2_nor2_1``
   * - AOI22
     - 1 ``AOI22x1_ASAP7_75t_R``
     - 1 ``sg13g2_a22oi_1``
   * - OAI22
     - 1 ``OAI22x1_ASAP7_75t_R``
     - 1 ``sg13g2_o21ai_1`` with 1 ``sg13g2_or2_1`` ahead of it
   * - XOR2, XNOR2
     - 1 ``XOR2x1_ASAP7_75t_R``, 1 ``XNOR2x1_ASAP7_75t_R``
     - 1 ``sg13g2_xor2_1``, 1 ``sg13g2_xnor2_1``
   * - 2:1 mux
     - none in the kit (AOI22 and an inverter)
     - 1 ``sg13g2_mux2_1``
   * - scan flip-flop on ``clk``
     - 1 ``SDFHx1_ASAP7_75t_R``
     - 1 ``sg13g2_sdfrbpq_1``
   * - ties
     - 4 ``TIELOx1_ASAP7_75t_R``
     - 4 ``sg13g2_tielo``, 1 ``sg13g2_tiehi``

.. list-table:: Island centres in um, by region of the floorplan (release 1.5 run)
   :header-rows: 1

   * - region
     - ASAP7 x
     - ASAP7 y
     - IHP x
     - IHP y
   * - datapath (ACS column, best state, register exchange)
     - 20.5, 50.8, 81.0
     - 9.9, 25.5, 41.0, 56.5, 72.1
     - 186.7, 458.2, 729.6, 1,001.0
     - 105.9, 295.0, 484.2, 673.3, 862.5
   * - west band
     - 3.8
     - 9.9, 25.5, 41.0, 56.5, 72.1
     - 31.3
     - 90.1, 247.8, 405.4, 563.0, 720.6, 878.2
   * - east band with the MAC buffer
     - 100.8, 110.0
     - 7.7, 18.8, 29.9, 41.0, 52.1, 63.2, 74.3
     - 1,195.1, 1,311.6
     - 58.6 and every 94.57 to 909.7
   * - north strip
     - 11.5 and every 18.75 to 105.3
     - 80.5
     - 108.5 and every 194.06 to 1,272.9
     - 966.1

ASAP7 has 40 islands of 16 cells and IHP 53 islands of 19 cells.
Every function lies within 25 um (ASAP7) or 250 um (IHP) of any point of the core, counted as the sum of the x and y distances, and within half of that in the west, east, MAC and north bands.
``make check-spares`` measures this on the final layout (release 1.5 run: ASAP7 23.2 um and 11.7 um, IHP 235.7 um and 117.3 um at worst).

Every spare input is tied to a tie cell of its own island, low except the reset of an IHP flip-flop, which is tied high.
Outputs are open.
The spare flip-flop of each north island is an ungated sink of the ``pclk`` tree, since the north band's registers run on ``pclk``, and those of the other islands are ungated sinks of the ``clk`` tree.
Their data, scan and scan-enable inputs are tied low, and they stand in no scan chain.

A metal-only change uses them as follows.
The change starts from the final database of this release, which ``make`` rebuilds from the release's own files.
Each gate takes the island with the least wire to its pins among the islands that keep a spare of its function after the change, so that the band keeps its reach for every function of which an island holds two, and only where the slack of the path allows the longer wire.
It moves each used input from its tie net to the logic that drives it and joins each used output to its loads, in the metal and via layers only.
A used flip-flop that serves as a register of its own clock keeps that clock, which the tree already balances, so only its data input and output change, and a new ``pclk`` register in the north band takes the flip-flop of the nearest north island.
A second such register, or a register of the other clock, moves the flip-flop's clock pin to a leaf of the wanted clock within reach that has room under the IHP fanout limit of 8 and whose buffer stands within 60 um (IHP) or 12.5 um (ASAP7), after which the leaf's slew and the register's arrival are checked and sign-off's frozen clock tree lists the moved sink as an exception (Fustian-SOVA specification, section Spare cells).
A register that the design resets takes its synchronous reset through a gate at its data input, as the design's own registers do, because the flip-flop's reset pin is held inactive.
A used flip-flop stays out of the scan chains unless the change also reroutes a chain through it, in which case the chain file of the views changes with it.
Cells, their places and the base layers stay as they are, so the change is signed off against this release's layout with a ``[frozen]`` table that keeps the base layers, as any engineering change is.
Release 1.3.1 was such a change (Fustian-SOVA specification, section Engineering change of release 1.3.1), and release 1.4 takes it into the RTL, so its layouts hold all their spares again.

Power
-----

The block has one supply pair, VDD and VSS, with no power switch and no second domain.
Sign-off feeds each net as an ideal supply along the whole length of every top strap, and takes the static drop as a percentage of the typical corner's supply, 0.7 V on ASAP7 and 1.2 V on IHP.
Every figure of drop below is on that basis.

On ASAP7 the abstract blocks M1 to M9 and leaves V9 and the Pad layer free, so the chip connects to every M9 strap with V9 vias from a grid on the Pad layer.
The Pad layer runs east to west, so the chip feeds a strap where one of its Pad lines of that net crosses it, and the strap carries the current between two crossings.
The crossings of each net must be at most 20 um apart along every strap, which adds about 0.5 mV of strap drop to the chip's share, and a connection at the strap ends alone is not allowed (Fustian-SOVA specification, section Power grid).
On IHP TopMetal2 is the top layer and the abstract blocks it over the whole outline, so the chip connects to the TopMetal2 straps at their ends, where they meet the west and east die edges.

.. list-table:: Supply connection points in the abstract
   :header-rows: 1

   * - kit
     - layer
     - VDD
     - VSS
   * - ASAP7
     - M9, vertical straps 0.8 um wide, connected at Pad-layer crossings at most 20 um apart
     - 16 straps with left edges at x = 2.160 um and every 7.356 um to 112.500 um, from y = 2.151 um to 81.310 um
     - 16 straps with left edges at x = 3.480 um and every 7.356 um to 113.820 um, from y = 2.120 um to 81.279 um
   * - IHP
     - TopMetal2, horizontal straps 6.0 um wide, connected at both ends
     - 13 straps with lower edges at y = 59.74 um and every 75.6 um to 966.94 um, from the west die edge at x = 0 to the east edge at x = 1,381.44 um
     - 13 straps with lower edges at y = 21.94 um and every 75.6 um to 929.14 um, from x = 0 to 1,381.44 um

On ASAP7 the left edges of each VDD strap and the VSS strap to its right are 1.32 um apart.
On IHP neighbouring TopMetal2 straps are 31.8 um apart, and chip-level TopMetal2 lines over 5 um wide near them must keep the kit's TM2.bR spacing of 5 um where they run side by side for more than 50 um.
The abstract also lists the TopMetal1 straps of the IHP grid under the supply pins, and a short pin shape at each end of every TopMetal2 strap.
The abstract blocks every layer that the block uses over the whole outline, so chip-level signals are routed around the block.

The limit on static drop is 3% (21.0 mV) on ASAP7 and 2% (24.0 mV) on IHP for each rail.
The chip's drop between its supply and the block's straps adds to the block's own, so the chip may add at most the rest of the limit.

.. list-table:: Static drop of one instance at full load, fed along the straps as sign-off assumes, typical corner (release 1.5, whole runs with ``--record``)
   :header-rows: 1

   * - kit
     - rail
     - block's drop
     - limit
     - left for the chip
   * - ASAP7
     - VDD
     - 1.04%, 7.30 mV
     - 3%, 21.0 mV
     - 1.96%, 13.7 mV
   * - ASAP7
     - VSS
     - 0.89%, 6.20 mV
     - 3%, 21.0 mV
     - 2.11%, 14.8 mV
   * - IHP
     - VDD
     - 0.15%, 1.77 mV
     - 2%, 24.0 mV
     - 1.85%, 22.2 mV
   * - IHP
     - VSS
     - 0.15%, 1.77 mV
     - 2%, 24.0 mV
     - 1.85%, 22.2 mV

Sign-off computes the drop from its power over the bench's sustained decode window (18.36 mW on ASAP7, 98.31 mW on IHP), so the figures above are those of full load.
The ASAP7 block holds its own drop to 1.5% of each rail, so that the chip keeps at least half of the limit, of which the M9 straps between two Pad-layer crossings 20 um apart take about 0.5 mV.

The same checks were run again as an analysis, not as a limit, with each net fed only at the die-edge ends of its top straps, on the layouts of release 1.5 (run record Static drop with die-edge feeds, section Layouts of release 1.5).
On IHP, where that is the connection, the chip keeps most of the limit.
On ASAP7 the block alone then drops more than its share of 1.5%, which is why the M9 straps must be connected along their length.

.. list-table:: Static drop of one instance at full load with the top straps fed only at the die edge, typical corner (analysis, release 1.5 layouts)
   :header-rows: 1

   * - kit
     - rail
     - both ends fed
     - left for the chip
     - one end fed (south or west)
   * - ASAP7
     - VDD
     - 2.45%, 17.1 mV
     - 0.55%, 3.9 mV
     - 5.94%, 41.6 mV
   * - ASAP7
     - VSS
     - 2.25%, 15.7 mV
     - 0.75%, 5.3 mV
     - 5.90%, 41.3 mV
   * - IHP
     - VDD
     - 0.35%, 4.15 mV
     - 1.65%, 19.8 mV
     - 0.86%, 10.3 mV
   * - IHP
     - VSS
     - 0.36%, 4.32 mV
     - 1.64%, 19.7 mV
     - 0.86%, 10.3 mV

Area and power
--------------

Between packets the clock keeps running and the clock gates stay closed.
All power figures are at the typical corner (ASAP7 TT 0.7 V 25 C, IHP typ 1.2 V 25 C), with the activity of the bench's sustained workload on the final netlist.
Power in sustained decode is sign-off's figure over the bench's load window.
Idle power is measured as stated in the Fustian-SOVA specification, section Clock gating and idle power, over the bench's idle window, and the check compares it with its own figure over the load window.
Leakage at the slow corner was not measured.

.. list-table:: One instance
   :header-rows: 1

   * - figure
     - ``sova_asap7``
     - ``sova_ihp``
     - run
   * - die outline
     - 116.802 x 83.430 um, 9,744.8 um2
     - 1,381.440 x 986.580 um, 1,362,901 um2 (1.363 mm2)
     - release 1.5 run
   * - standard-cell area
     - 4,979.9 um2
     - 767,996 um2
     - release 1.5 run
   * - placed cells, without filler, decap and tap cells
     - 33,004
     - 51,710
     - release 1.5 run
   * - power in sustained decode
     - 18.36 mW, 0.028 mW of it leakage
     - 98.31 mW, 0.010 mW of it leakage
     - release 1.5 run
   * - spare cells, counted in the figures above
     - 640 cells, 67.7 um2, 0.040 mW
     - 1,007 cells, 11,828 um2, 0.391 mW
     - release 1.5 run, sign-off's power of each instance
   * - idle power, clock running
     - 1.48 mW, 8.05% of the check's 18.39 mW in sustained decode
     - 6.62 mW, 6.73% of the check's 98.34 mW in sustained decode
     - project checks of the whole runs with ``--record``

.. list-table:: Instances on each chip, from the figures of one instance
   :header-rows: 1

   * - chip
     - instances
     - die area
     - standard-cell area
     - sustained decode
     - idle
   * - mesh router
     - 3 x ``sova_asap7``
     - 29,234 um2 (0.029 mm2)
     - 14,940 um2
     - 55.09 mW
     - 4.44 mW
   * - 802.11ah gateway
     - 1 x ``sova_ihp``
     - 1,362,901 um2 (1.363 mm2)
     - 767,996 um2
     - 98.31 mW
     - 6.62 mW

The mesh chip's figures assume all three radios decode at once, each at the full rate of one information bit per cycle.
Its idle figure holds while all three wait between packets with their clocks running.
