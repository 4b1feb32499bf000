Fustian-SOVA design review
==========================

The architecture was reviewed against the requirements before any design work, by working concrete cases through it and recomputing its budgets.
Every finding below was shown with a failing case, and the architecture was changed for each.
A second review of the specification's rules found five more cases (S1 to S5), which are settled in the Fustian-SOVA specification.
A reading of the hand-off views and documents of release 1.0 against its sign-off run found four more (H1 to H4), which release 1.0.1 settles.
The move of the LLR store into the east band for release 1.1 was reviewed in the same way, and one finding (P1) was shown.
The extrinsic scaling of release 1.2 and the plan to add it by an engineering change on the layouts of release 1.1 were reviewed in the same way before the RTL changed, and six findings (E1 to E6) were shown.
The spare cells of release 1.3 were reviewed in the same way, against the requirements, the request for the release, the record of the engineering change of release 1.2 and the plan at commit 530cf39, and four findings (M1 to M4) were shown.
That review came after the place stage with the spares had been committed and run, so it read the plan together with its first layouts.
The plan of release 1.3.1, privileged-only settings writes as a metal-only change on the layouts of release 1.3, was reviewed in the same way, against the requirements, the request for the release, the specification's sections Spare cells and Engineering change of release 1.3.1, and the record of the engineering change of release 1.2, and seven findings (R1 to R7) were shown.
The change stage had been written and run once on both kits before that review, so it read the plan with its first change layouts.
The ASAP7 power grid of release 1.4 was reviewed in the same way before its first layout run, against the requirements, the specification's section Power grid, the record Static drop of the ASAP7 grid on the layouts of release 1.3.1 and the grid script, whose floorplan stage had been run once to check the strap positions, and six findings (G1 to G6) were shown.
Bench runs are named by their plusarg (``+test=NAME``).

.. list-table::
   :header-rows: 1
   :widths: 5 8 32 30 25

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - R1
     - serious
     - With the predecessors numbered 2s and 2s + 1, position 0 held the oldest bit u(k - 6) instead of u(k).
       The latency grew to W + 13, each bit was paired with the LLRs of a step six earlier, a pass of N steps gave N - 6 outputs, and the decided bit kept reliability 7.
     - Newest bit in the least significant bit of the state.
       Positions 0 to 5 follow from the state number and are not stored.
       The decision enters at position 6 with its scaled difference as reliability, and W counts every position.
     - ``+test=workload`` and ``+test=gaps``, bit-exact against the model at both rates.
       ``+test=directed`` checks that position 6 carries its step's delta, and every run checks that each pass of N steps gives N outputs on each stream.
   * - R2
     - serious
     - The search ran every cycle while the last column advanced only with a step.
       After one idle cycle the index of one step selected the column of another for the next three outputs.
     - Every stage carries its own valid, which enables its registers and its clock gate, so the search and the array advance together.
     - ``+test=gaps``, random input gaps of 1 to 12 cycles with random ``ext_ready`` and ``mac_ready``, bit-exact.
   * - R3
     - serious
     - Outputs left only when later steps arrived.
       A pause inside a packet (802.11ah MCS0 brings 12 bits every 40 us, 7,680 cycles at 192 MHz) held the last W - 1 steps past W + 12, and a short timeout would have restarted the trellis mid-packet.
     - Each step leaves by its deadline.
       A step whose window is incomplete drains with the newest row at its read edge, and a terminated tail reads from one of two drain registers.
     - ``+test=pauses``, pauses of 1 to 12 cycles and of thousands, every step's latency checked.
       Every run prints its worst latency, which sign-off holds to W + 12.
   * - R4
     - serious
     - With synchronous resets and clock gates enabled only by a step, no gated flip-flop saw an edge in reset, and pointers and valids left reset unknown.
     - Gates open while their domain's reset is asserted.
       Pointers and valids sit in ungated flip-flops, and the reset's minimum length is stated and derived.
     - The four-state reset simulation, in which no control output is unknown after either reset at its minimum length.
       ``+test=reset_clk`` and ``+test=reset_apb``, each reset at its minimum length alone and together, in mid-traffic and in each cycle of a configuration transfer, with an APB access in the first cycle after it.
       Together, ``rst_n`` is held to the first ``clk`` edge after the fourth ``pclk`` edge of ``presetn``, and ``llr_ready`` is checked low until ``presetn`` ends, which fails from a random start with ``rst_n`` at 8 cycles.
       Sign-off repeats every run on the netlists from random start states.
   * - R5
     - serious
     - ``rst_n`` alone cleared the ``clk`` copy of the settings while the APB registers kept rate 2/3.
       The next pass ran at the reset values, because the ``pclk`` side saw no reason to send again.
     - A configured flag in ``clk``, cleared by reset and returned as status.
       The ``pclk`` side sends the settings again when it sees it fall, and ``llr_ready`` waits for the load.
     - ``+test=reset_clk``, ``rst_n`` alone in every ``clk`` cycle of a transfer without a later APB write, then a pass checked at the written rate and scale.
   * - R6
     - serious
     - A single load point between passes either gave the new scale to the last steps of the ending pass or the old rate to the first step of the new one, and never loaded under back-to-back passes.
     - The settings travel with the pass, and each user loads its copy when the pass's first step reaches it.
     - ``+test=settings`` and ``+test=workload``, settings changed just after each pass starts and between back-to-back passes, bit-exact.
   * - R7
     - serious
     - On IHP at the slow corner, add, compare and select in series took about 5.33 ns derated against 5.05 ns.
       Magnitude, scaling and saturation in the same cycle took about 7.4 ns.
     - Decision on the sign of the metric difference plus the registered branch-metric difference, with both candidate sums in parallel.
       Scaling and saturation in the next stage.
     - Placed timing at the slow corner on both kits with scan flip-flops, gates, OCV and uncertainty.
       The ACS loop path is shown in the run record.
   * - R8
     - serious
     - On IHP, two levels of a binary search in one cycle took about 5.4 ns derated, 5.7 ns with the wire to the column's quarters.
     - Three stages of 4:1 nodes, each node with its six compares in parallel.
     - The same placed timing run, with the search path in the run record.
   * - R9
     - minor
     - Buffers sized to the steps in flight gave 23/25 of the rate, because a credit returns only after the output transfer.
     - W + 13 credits, two above the credit round trip, and buffers at least that deep (specification, section Flow control).
     - ``+test=workload`` at one step a cycle, with the measured information rate held by sign-off to one bit a cycle.
   * - R10
     - minor
     - Back-pressure on an output dropped ``llr_ready``, and the idle timeout then ended a pass inside a block.
     - The idle counter counts only cycles with ``llr_ready`` high and ``llr_valid`` low.
     - ``+test=timeout``, outputs held low past the timeout inside a pass with the input idle, and the pass goes on.
   * - R11
     - minor
     - A single tail register lost the previous pass's tail when a short pass, or a pause early in the next pass, needed it.
     - Two drain registers, and ``llr_ready`` low while both are busy.
     - ``+test=drain``, short passes after long ones, single-step passes back to back, and pauses in the first steps of a pass while the previous tail drains.
   * - R12
     - minor
     - ``scan_en`` held at 0 in ``func`` and at 1 in ``shift`` never changed in any mode, so the change from shift to capture was never timed.
     - Only ``test_mode`` is held in ``shift``, and ``scan_en`` is timed as an input.
     - Sign-off timing in ``shift``, with its constraint checks.
   * - R13
     - minor
     - The area estimate left about 5.6 um2 for each instance other than a flip-flop on IHP, less than an inverter.
     - Estimates of about 715,000 um2 on IHP and 5,750 um2 on ASAP7 at W = 16 with every position stored, replaced by synthesis.
     - The first synthesis on both kits, with counts and areas in the run table.
   * - R14
     - minor
     - The shuffle counts were wrong.
       Natural order sends 128 nets a column across the middle cut, not 256, and a rotated order adds full-height decision nets and hot spots.
     - Natural order as the baseline and the rotated order as the comparison.
     - Global-route congestion of both orders on IHP, in the run table.
   * - R15
     - minor
     - On ASAP7, M8 runs along the M1 rails, so only M9 taps them.
       At a 35 um pitch the rail and stack dropped about 21 mV, over 3%.
     - M9 pitch of at most 25 um for each net, a via stack at every rail crossing, counted as blockage.
     - Sign-off static IR drop on ASAP7.
   * - S1
     - serious
     - A step drained at depth 0 to 5 from an unterminated row left with reliability 7, although its bit came from the number of a state that was only the current best.
     - Positions 0 to 5 carry reliability 7 only in the terminated row and 0 in any other.
     - ``+test=directed``, steps that leave from positions 0 to 5 with reliability 0, and terminated ends with 7.
       ``+test=pauses``, bit-exact against the model, which drains at every depth.
   * - S2
     - serious
     - Decisions and deltas reached the array one cycle before the search index of the same step, so a drain at its read edge paired the row of one step with the best state of another.
     - Decisions and deltas are delayed one more cycle, so the whole array agrees with the index after every edge.
       A drain uses the newest row at its read edge, and no separate last-column register exists.
     - ``+test=directed``, the newest step exactly at the deadline and one cycle after it.
       ``+test=gaps`` and ``+test=pauses``, bit-exact.
   * - S3
     - serious
     - Each user loaded its own copy of the settings when the first step reached it, the rate at acceptance, the scale three edges later and the timeout in pass control.
       A load from the crossing between those edges gave one pass the old rate and the new scale.
     - Rate, scale and timeout are sampled together at the acceptance of a pass's first step and travel with it.
     - ``+test=settings``, an update just after each pass starts, and a write and its reversal inside a pass.
       ``+test=timeout``, the next pass's settings landing while a pass times out.
   * - S4
     - serious
     - ``ext_last`` and ``mac_last`` were to mark the end of every pass, but a pass ended by the timeout is known only T cycles after its last step, when that step's outputs have long left.
       The receivers then had no way to find where a timed-out pass ended.
     - ``ext_last`` and ``mac_last`` copy ``llr_last`` only, and ``ext_first`` and ``mac_first`` mark the first step of every pass.
     - ``+test=timeout``, framing after a timed-out pass.
       Every run checks ``ext_first``, ``ext_last``, ``mac_first`` and ``mac_last`` on every output.
   * - S5
     - serious
     - A ``clk`` reset during a status transfer cleared the held status while the ``pclk`` side was capturing it, so ``STATUS`` could read a mix of old and cleared fields.
     - The held status has no reset and loads only while the request and the synchronized acknowledge are both low.
       The ``clk`` reset clears only the request, and ``pclk`` captures one cycle after it raises the acknowledge, so the last load comes at least one ``pclk`` period less three ``clk`` periods before the capture, less the paths that H1 bounds.
       This holds for a ``clk`` reset of any length, so the 8-cycle minimum stands.
     - ``+test=reset_clk``, ``rst_n`` at 8 cycles in every ``clk`` cycle of a configuration transfer while status transfers run, with ``STATUS`` read in the first ``pclk`` cycle after each reset and checked against the words the ``clk`` side held.
       A zero-delay simulation cannot show a capture that takes bits of two words, so the margin rests on the derivation in the specification (section Clock-domain crossings).
       The clock-domain crossing check of sign-off.
   * - H1
     - serious
     - The constraints bounded the status word to ``pclk`` by one ``pclk`` period (10 and 25 ns) with ``-ignore_clock_latency``.
       After a ``clk`` reset the ``clk`` side may load the word until three ``clk`` cycles after the acknowledge arrives, which leaves 6.9 ns (ASAP7) or 9.4 ns (IHP) for the acknowledge's path and the word's, so the bound admitted a torn capture, and its written reason left the reset out.
       The bound also dropped the two clocks' insertion delays, up to 0.79 ns apart on IHP at the slow corner.
       The same reading left the rule for both resets together unproven at the pins, where ``presetn`` had a bound of one ``pclk`` period.
     - The status word is bounded by one ``clk`` period and the request and acknowledge into ``clk`` by half of one, and ``presetn`` by its input delay and 0.5 ns (ASAP7) or 2.5 ns (IHP).
       In ``shift`` every crossing path has one shift period less 0.5 or 2 ns.
       The specification derives each requirement with the insertion delays, which cancel over the round trip except for each clock's spread, and gives the margin of each bound for each kit.
       The rule for both resets together gains an allowance for the paths, so ``rst_n`` is held 41 ``clk`` cycles (ASAP7) or 22 (IHP) from the fall of ``presetn``.
     - The crossings, constrained, exceptions and slack checks of the whole sign-off runs of release 1.0.1, with every bound met at every corner and mode (run record Release 1.0.1).
   * - H2
     - serious
     - The timing models and SPEF views were written from the flow's extraction, not from the parasitics that sign-off reads.
       On IHP the models showed +0.166 ns of internal setup slack where sign-off showed +0.151 ns, and on ASAP7 the flow's extraction carries about 10% more net capacitance than sign-off's, so the fast-corner minimum arcs were slower than sign-off's and optimistic for hold at the chip level.
       Held against flat timing on sign-off's parasitics, the ASAP7 models' earliest clock-to-output was up to 23.5 ps late and the IHP models' hold and latest clock-to-output up to about 90 ps optimistic.
     - Each corner's SPEF and timing model is built from the parasitics that sign-off extracted at that corner, with the Liberty that sign-off reads.
       The view check compares every model's setup and hold at the inputs and its clock-to-output at each corner with a flat timing of the final layout on the same parasitics, and fails where a model is optimistic.
       ``make signoff`` builds and checks the views.
     - The view check inside the release run of 1.0.1, and its doctored run, which fails on a model with an optimistic arc (run record Hand-off views).
   * - H3
     - minor
     - The specification gave the ASAP7 drop limit as 18.9 mV at 0.63 V, while sign-off takes the percentage of the typical supply (0.7 V) and the integration notes gave 21.0 mV.
       Neither document said where the chip must connect to the top straps, and on IHP the TopMetal2 straps, which the chip can reach only at their ends, stopped 11.52 um inside an outline that the abstract blocks.
     - Both documents give the drop and the chip's share on the typical supply.
       The chip connects to the ASAP7 M9 straps along their length from the layer above, and to the IHP TopMetal2 straps at their ends, which now run to the west and east die edges.
       The drop with the straps fed only at the die edge is recorded as an analysis.
     - ``make ir-edge-feed`` on both final layouts (run record Static drop with die-edge feeds).
   * - H4
     - minor
     - The README gave 0 DRC errors on ASAP7 without saying that the deck checks 36 of the die's 108 windows.
     - The README says so, and gives the project's own count of V1 corner pairs at the rail stacks over the whole die beside it.
     - ``runs/v1_stack_spacing.py`` on the final GDS (run record V1 corner spacing at the ASAP7 rail stacks).
   * - P1
     - serious
     - With the LLR store moved into the east band, the MAC buffer's part of the band was still sized by its share of the east pins (8 of 22, 36% of the height).
       The rest of the band, which holds the store, the extrinsic buffer, the output stage and the row select registers, would have stood 1.29 to 1.32 times denser than the other bands.
     - The MAC buffer's part follows its share of the band's cell area, so every region of the band placement stands at the same density.
     - The cell area over the box area of each region in the JSON that ``flow/bands.py`` writes (0.46 on IHP and 0.48 on ASAP7 in every band), and placement, global-route overflow and sign-off of the release 1.1 layouts (run record Power and area by unit and by class).
   * - E1
     - serious
     - The scaling behind the subtraction does not fit the output stage's cycle.
       In the release 1.1 sign-off ``out_ext_b[0]`` has +22.9 ps at the ASAP7 slow corner, on a 0.94 ns path from the first-step flag through the lowest reliability and the subtraction.
       The 1.2 function, mapped alone without wires, took 290 ps more than the 1.1 function on ASAP7 and 2.3 ns more on IHP, where the path has +0.79 ns.
     - The output stage registers the unscaled difference v and EXT_SCALE, and the scaling lies between that register and the output buffers, whose entries it reaches at the same edge as before (specification, section Output stage).
       No stage is added and the latency is unchanged.
       In release 1.1 that path had 588 ps of slack on ASAP7.
       A first fix that formed the scaled value of each of the 15 a-posteriori values ahead of the tap select met the cycle without wires (202.9 ps against 176.8 ps in release 1.1), but it added 1,849 synthesized cells on ASAP7 and 2,720 on IHP. Its engineering change put 2,027 new cells into the ASAP7 layout and needed two rounds of repair to meet setup, and on IHP its global routing overflowed by 12,277, so it was replaced.
     - Setup and hold of the ECO layouts in the whole sign-off runs of release 1.2 (run record Engineering change of release 1.2).
   * - E2
     - moderate
     - Scan insertion by the least added wire alone can put a new flip-flop on a chain of the other clock, since ``pclk`` and ``clk`` chain flip-flops lie side by side in the north strip.
       At ``config_sync.config_rate`` a ``clk`` chain pair added 0.00 um and the best ``pclk`` pair 0.50 um.
     - A new flip-flop joins a chain of its own clock, just ahead of the nearest flip-flop of that chain.
     - The scan shift check on the ECO layouts of both kits, and the floorplan and scan targets (run record Engineering change of release 1.2).
   * - E3
     - minor
     - The register counts hold only if the new fields take new bit positions.
       With ``config_hold`` packed as rate, scale, EXT_SCALE and timeout, or EXT_SCALE placed below the flags of a store entry, existing registers would keep their names with other meanings, and a copy by name would join wrong bits.
     - Each new field lies above the existing bits of its word (``config_hold[22:21]``, ``stored[14:13]``), and new and changed registers are found by their next-state functions, not by name.
     - The change stage's lists of 88 new, 10 removed and 332 changed registers on both kits (the specification's table), and sign-off's equivalence check of the change layouts against the 1.2 netlists.
   * - E4
     - minor
     - Copying the whole fan-in cone of each new store bit up to registers would copy its entry's write decode 32 times and load the write valid again.
       Removing every cell that drives nothing would remove the start's fill, decap and tap cells, which have no output.
     - The copy stops at a net of the start that computes the same function, and removal starts only from the cells that drove the moved data pins.
     - The counts of added and removed cells in the ECO stage's log and in sign-off's frozen figures (run record Engineering change of release 1.2).
   * - E5
     - minor
     - The factor k of the scaling rule took the symbol of the step index k in the same list.
     - The factor is f.
     - The specification, section Output stage.
   * - E6
     - minor
     - Release 1.1 ignored bits [5:4] of ``SCALE``, so software that wrote 0x34 got SCALE = 4 and unscaled extrinsic values, and would get them scaled by 5/8 on release 1.2.
     - The ports and registers document tells software written for release 1.1 to write 0 to those bits.
     - ``+test=ext_scale``, whose pass at SCALE 4 and EXT_SCALE 3 is set by writing 0x34 and is checked step by step.
   * - M1
     - serious
     - The ASAP7 grid missed the control bands' reach of 12.5 um at the south-west corner of the MAC band, (96.08, 2.16), where the nearest ``buf`` was 14.41 um away and ``aoi22``, ``xnor2`` and ``inv`` 13.36, 12.76 and 12.60 um.
       The placement of an island row took the first free span at or right of its place, so a row of ``spare_east_0_0`` that met the tap at x = 101.95 um moved 2.9 um east, although a free span lay 0.33 um to the west.
       12 of the 80 ASAP7 island rows stood 2.9 to 3.0 um off their grid points, against 0.47 um of slack in the grid.
     - Each island row takes the free span nearest to its place, on either side.
       The reach check also runs in CI on the placed layout, where the spares are already fixed.
     - ``make check-spares`` on the final layouts and in CI on the placed ones (run record Spare cells of release 1.3).
   * - M2
     - serious
     - The plan sized the spares by reach alone and called the count ample against release 1.2, whose change put 80 new registers into the east band, 64 of them in the store entries, against 14 (ASAP7) or 20 (IHP) spare flip-flops there.
       One more bit of a stored word needs 32 flip-flops with their selects.
     - The specification states the fix that each band must absorb, in gates and flip-flops, and shows that each control band holds at least two of them.
       A change of the size of release 1.2, or a wider store entry or FIFO word, is stated to need new base layers.
       A second flip-flop in each island would have taken the ASAP7 placed utilization over its target.
     - The specification, section Spare cells, and the counts of ``make check-spares`` by island and function.
   * - M3
     - minor
     - The plan put ``row_select`` under the control reach, but 779 of its 932 ASAP7 cells and 1,034 of 1,252 IHP cells, its select logic among the register-exchange slices, lie outside the control bands, up to 20.7 um and 221 um from the nearest inverter.
     - The specification gives the slice logic of ``row_select`` the datapath's reach and only its registers the control reach.
     - The specification, section Spare cells, and the whole-core reach of ``make check-spares``.
   * - M4
     - minor
     - The request asks for the clock power of ungated spare flip-flops, and the plan left it to a run record.
       By the Liberty at the typical corner they draw about 0.03 mW on ASAP7 and 0.25 mW on IHP, and of the 23 ASAP7 and 37 IHP clock leaves that drive spares, 2 and 7 drive nothing else.
     - The specification gives the estimate, and the run record gives the measured share of the spares in leakage and clock power.
     - The specification, section Spare flip-flops, and the run record Spare cells of release 1.3.
   * - R1
     - serious
     - The north band was sized for fixes with one or two flip-flops, but every spare flip-flop is a sink of ``clk`` and the APB registers run on ``pclk``.
       The change stage refused any spare input that did not leave a tie net, so it could not move a clock pin, and on IHP ``spare_north_0_4`` has no ``pclk`` leaf with room under the fanout limit of 8 nearer than 227 um (leaves 8 and 9 nearby hold 8 sinks).
     - The specification states how a ``pclk`` register is built from a spare: its clock pin moves to a ``pclk`` leaf within reach that has room and, on IHP, a buffer within 60 um, the slew and arrival are checked, and sign-off's frozen clock tree lists the moved sink.
       The change stage allows that one move of a spare clock pin, and the specification lists the nearest leaf with room for each IHP north island.
     - A trial move on both kits outside the release (specification, section Spare flip-flops): two nets routed without a violation, slew 20.8 ps and 49 ps, arrival within 1 ps of the leaf.
   * - R2
     - serious
     - The integration notes never mentioned ``pprot``, so a driver that follows their bring-up and leaves ``pprot[0]`` at 0 would have its settings refused with ``pslverr`` and run on the reset values.
       The notes also told a change to take the spares of the nearest island, which the change no longer does.
     - The bring-up and the APB text of the integration notes require privileged writes, and the spare text gives the rule by reach and slack.
     - The integration notes, sections Resets and Spare cells.
   * - R3
     - minor
     - The allowance for nets routed again took release 1.2's 2,216 and 3,701 as the changed nets, but those counts already held the 79 and 344 neighbours, so the IHP share was 10.2% and not 9.3%, above the 10% that the plan derived.
     - The allowance is 11% of the change's nets, rounded up, which still gives 2 nets on each kit.
     - The goal ``nets_rerouted`` of each change configuration.
   * - R4
     - minor
     - The first change list took both NOR2 of ``spare_north_0_1``, which left points of the north band 18.9 um (ASAP7) and 202 um (IHP) from a NOR2, over the band's reach, and the spare check on the change layout would have passed it, since it only reported reach after a change.
     - The first NOR2 comes from ``spare_north_0_2``, so only the buffer's reach is spent, and the spare check fails on any function over its reach but those that the change names.
       The specification states what the north band can still take.
     - ``make check-spares`` with the change list on the change layouts, in ``make signoff`` of release 1.3.1; on the first change list it fails (run record Engineering change of release 1.3.1).
   * - R5
     - minor
     - The four-state reset check ran only on the 1.3 sources, and its copy drives ``pprot`` at 0 and ignores ``pslverr``, so on the patched RTL its writes would be refused unseen.
       The new bench run also left out an unprivileged write in the first cycle after each reset.
     - The patched copy of the reset check writes with ``pprot[0]`` at 1 and fails on ``pslverr``, and it runs on the patched sources in CI and ``make signoff``.
       The bench's ``privilege`` run adds an unprivileged write at each of the first three ``pclk`` edges after ``presetn`` and after ``rst_n`` alone, each read back, with the passes after it checked, and after ``presetn`` a timed write that shows any transfer started by it.
     - ``make xcheck-eco`` and ``make xcheck-eco-doctored`` in release 1.3.1, and ``+test=privilege`` (run record Engineering change of release 1.3.1).
       From release 1.4 the sources hold the change, and ``make xcheck`` and ``make xcheck-doctored`` run the same checks.
   * - R6
     - minor
     - CI ran no check of the patched sources, and the change's design file names files that only ``make eco-source`` creates.
     - CI applies the patch first and runs the change's function checks beside those of release 1.3.
     - ``.ci/run`` at commit a8fbb3b. From release 1.4 the sources hold the change, and CI runs their checks alone.
   * - R7
     - minor
     - Run records of releases 1.1 to 1.3 named folders of one machine, and the change had no run record of its own.
     - The records name make targets and folders relative to the checkout, and the change has its record.
     - The run records, and the run record Engineering change of release 1.3.1.
   * - G1
     - serious
     - The plan gave each stack column about 0.4 um of blocked vertical track and 11% in all, and let M2, M4 and M6 pass between the rails.
       With the wide-metal spacing of 72 nm around the 54 nm pads on M5 to M7, a column blocks 0.42, 0.53 and 0.55 um on M3, M5 and M7, 12.0%, 15.1% and 15.6% of those tracks, and 42 to 43% of the M6 tracks and 16 to 18% of the M4 tracks where it stands, so the row nets from the ACS column to the slices jog at 22 columns instead of 11.
     - The specification gives these figures and judges the grid on the routed layout against release 1.3 (overflow, router markers, wire and vias on M4 and M6, setup of the row update and ACS paths), with a fallback that closes up the stacks only where the line model needs them.
     - The first layout with the grid, in the run record Power grid of release 1.4.
   * - G2
     - minor
     - Under a single 53 uA buffer the rail's drop grows with the distance, so at a rail end 3.6 um beyond the last stack the plan's first strap order gave 16.5 to 17.0 mV, twice the 8.9 to 9.3 mV midway between two stacks, and its estimate table held no row for the grid as built.
     - The straps are 0.8 um wide, in pairs 1.32 um apart, so every rail end lies within 1.74 um, a quarter of the pitch, of a stack of its net, and the specification states the point-load case.
     - Sign-off's drop check and its goal of 1.5% on the routed layouts, in the run record Power grid of release 1.4.
   * - G3
     - minor
     - The script set no strap order, so the grid started with VSS on the west edge, the reverse of the plan, and put the long rail end of VDD under the west band's leaf buffers (6.0 mV against 2.6 mV at ``clkbuf_leaf_45_clk`` on the 1.3 placement).
     - The straps start with VDD on the west edge.
     - The floorplan DEF: VDD at 2.56 um, VSS at 114.22 um.
   * - G4
     - minor
     - The first reserve, a second follow-pin rail on M2, is supply metal on a signal layer, which the requirements' layer rule does not allow, and V5 with three cuts saves about 0.3 mV on the new grid, not 0.5 mV.
     - The M2 rail is no reserve, and the reserves are a smaller pitch where the model reads highest and V5 with three cuts at 0.3 mV.
     - The specification, section Power grid.
   * - G5
     - minor
     - The chip can feed an M9 strap only where a Pad-layer line of its net crosses it, since that layer runs east to west, and the strap's drop between crossings belongs to neither level, while the integration notes still described the straps of release 1.3.
     - The specification and the integration notes give the crossing pitch that the chip must use and the strap's drop at that pitch as part of the chip's share, and describe the straps of release 1.4.
     - The integration notes, section Power, and ``make KIT=asap7 ir-edge-feed`` on the 1.4 layout.
   * - G6
     - minor
     - A drop judged before detailed routing lacks the clock wires, which carry most of the clock tree's power, and the whole-die V1 count, run by hand at each release, had not run on a grid with twice the stacks.
     - The drop is judged on the routed layout, and ``make project-checks`` runs the whole-die V1 count (``check-v1-spacing``).
     - ``make project-checks`` in ``make signoff``.
