Fustian-SOVA ports and registers
================================

The decoder has three streams on ``clk``, an APB4 slave on ``pclk``, two resets and the scan ports.
The LLR stream enters on the west edge, the extrinsic and MAC streams leave on the east edge, and the APB port, the clocks and the resets are on the north edge.
What the decoder computes is given in the Fustian-SOVA specification, and this document gives what is seen at its ports.

Ports
-----

Budgets in ``func`` are the external delay allowed outside the block, as a share of the port's clock period, with the values on ASAP7 and IHP.
The neighbours abut the block, so every port is driven by a mid-size buffer (``BUFx4_ASAP7_75t_R``, ``sg13g2_buf_4``) and loaded with 4 fF on ASAP7 or 10 fF on IHP.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - budget in ``func``
     - meaning
   * - ``clk``
     - in
     - 1
     -
     -
     - decoder clock, 960 MHz (ASAP7) or 192 MHz (IHP)
   * - ``rst_n``
     - in
     - 1
     - asynchronous
     -
     - reset of the ``clk`` domain, active low
   * - ``llr_valid``
     - in
     - 1
     - ``clk``
     - 40% (417 ps, 2.084 ns)
     - a step is offered
   * - ``llr_ready``
     - out
     - 1
     - ``clk``
     - 45% (469 ps, 2.344 ns)
     - the decoder can accept a step
   * - ``llr_a``, ``llr_b``
     - in
     - 5 each
     - ``clk``
     - 40%
     - coded-bit LLRs, two's complement, positive for bit 0
   * - ``llr_erase_a``, ``llr_erase_b``
     - in
     - 1 each
     - ``clk``
     - 40%
     - the matching LLR is erased
   * - ``llr_last``
     - in
     - 1
     - ``clk``
     - 40%
     - last step of a terminated code block
   * - ``ext_valid``
     - out
     - 1
     - ``clk``
     - 45%
     - an extrinsic pair is offered
   * - ``ext_ready``
     - in
     - 1
     - ``clk``
     - 40%
     - the demapper takes the pair
   * - ``ext_a``, ``ext_b``
     - out
     - 5 each
     - ``clk``
     - 45%
     - extrinsic LLRs, two's complement
   * - ``ext_first``, ``ext_last``
     - out
     - 1 each
     - ``clk``
     - 45%
     - first step of a pass, the step's own ``llr_last``
   * - ``mac_valid``
     - out
     - 1
     - ``clk``
     - 45%
     - an information-bit LLR is offered
   * - ``mac_ready``
     - in
     - 1
     - ``clk``
     - 40%
     - the MAC takes the LLR
   * - ``mac_llr``
     - out
     - 4
     - ``clk``
     - 45%
     - information-bit LLR, two's complement, -7 to 7
   * - ``mac_first``, ``mac_last``
     - out
     - 1 each
     - ``clk``
     - 45%
     - as ``ext_first`` and ``ext_last``
   * - ``pclk``
     - in
     - 1
     -
     -
     - APB clock, 100 MHz (ASAP7) or 40 MHz (IHP), asynchronous to ``clk``
   * - ``presetn``
     - in
     - 1
     - asynchronous
     -
     - reset of the ``pclk`` domain, active low
   * - ``paddr``
     - in
     - 12
     - ``pclk``
     - 50% (5 ns, 12.5 ns)
     - byte address
   * - ``psel``, ``penable``, ``pwrite``
     - in
     - 1 each
     - ``pclk``
     - 50%
     - APB4 control
   * - ``pwdata``
     - in
     - 32
     - ``pclk``
     - 50%
     - write data
   * - ``pstrb``
     - in
     - 4
     - ``pclk``
     - 50%
     - write byte strobes
   * - ``pprot``
     - in
     - 3
     - ``pclk``
     - 50%
     - protection type, bit 0 marks a privileged access, bits 2 and 1 are ignored
   * - ``prdata``
     - out
     - 32
     - ``pclk``
     - 50%
     - read data
   * - ``pready``
     - out
     - 1
     - ``pclk``
     - 50%
     - high except in reset (no wait states)
   * - ``pslverr``
     - out
     - 1
     - ``pclk``
     - 50%
     - error response
   * - ``test_mode``
     - in
     - 1
     - static
     - held at 0
     - scan test, held at 1 in ``shift``
   * - ``scan_en``
     - in
     - 1
     - shift clock
     - held at 0
     - shift enable, 40% of the shift period in ``shift``
   * - ``scan_in``
     - in
     - 9
     - ``clk`` (0 to 7), ``pclk`` (8)
     - 40%
     - chain inputs, 40% of the shift period in ``shift``
   * - ``scan_out``
     - out
     - 9
     - ``clk`` (0 to 7), ``pclk`` (8)
     - 45%
     - chain outputs, 45% of the shift period in ``shift``, tied low in RTL

Chains 0 to 7 shift on ``clk`` and chain 8 on ``pclk``.

Timing at the ports
-------------------

Every stream and APB output comes from flip-flops, through at most one gate that forces it low in reset or while its valid is low.
Every input ends at flip-flops in the cycle it arrives.
No path runs from an input port to an output port, because the budgets leave too little of the period for it (15% on the streams, none on APB).
``ext_ready`` and ``mac_ready`` reach only the buffer read pointers and the credit return, and no stream input reaches a clock-gate enable in the cycle it arrives.

A stream transfers at a rising edge of ``clk`` at which its valid and ready are both high.
``llr_a``, ``llr_b``, the erase flags and ``llr_last`` are read only at such an edge.
``llr_valid`` may fall, and these inputs change, before a transfer.
``llr_ready`` is low while the credits are used up, while both drain registers are busy, in reset, and after a ``clk`` reset until the settings are loaded.
Once ``ext_valid`` or ``mac_valid`` is high, it stays high with its data unchanged until its transfer.
While ``ext_valid`` is low every ``ext_`` data and flag output is 0, and the same holds for ``mac_``.
Each output stream keeps the order of the input steps, and every accepted step gives exactly one extrinsic pair and one MAC LLR.

An APB transfer completes in its access phase without wait states, because ``pready`` is 1 except in reset.
``prdata`` and ``pslverr`` are registered at the edge that ends the setup phase and stay valid through the access phase.

Reset lengths
^^^^^^^^^^^^^

``rst_n`` is held low for at least 8 rising edges of ``clk``, and ``presetn`` for at least 8 rising edges of ``pclk``, while the clock runs.
When ``presetn`` falls while ``rst_n`` is low, as at power-up, ``rst_n`` also stays low at the first ``clk`` edge after the fourth ``pclk`` edge at which ``presetn`` is low, and for 1.2 ns (ASAP7) or 5.9 ns (IHP) after it, which cover the block's own paths from the pins.
That is 4 ``pclk`` cycles, 1 ``clk`` cycle and that allowance from the fall of ``presetn``, met by 41 ``clk`` cycles on ASAP7 and 22 on IHP.
When ``rst_n`` falls while ``presetn`` is already low, each reset needs only its own length and acts as if alone.
The ``clk`` side may then load the word of the transfer in flight first, and passes that start after the last load use the reset values.
The specification derives both lengths (section Resets) and shows that neither reset alone can change a word while the other side captures it (section Clock-domain crossings).

Latency
^^^^^^^

The latency of every step, from its acceptance edge to the presentation of its outputs, and its bound are given in the specification, sections Output selection, Flow control and Pipeline and latency.
The bound applies to a step when both outputs are ready at every edge after its acceptance until its outputs are presented, and a step whose outputs are held back after its acceptance waits in the buffer.

Registers
---------

The registers are 32-bit words at the offsets below within a 4 KiB space (``paddr[11:0]``).
Bits not listed read as 0 and ignore writes.

.. list-table::
   :header-rows: 1

   * - offset
     - name
     - access
     - reset
     - bits
     - field
   * - 0x000
     - ``CTRL``
     - RW
     - 0x0000_0000
     - [0]
     - ``RATE``, 0 for rate 1/2, 1 for rate 2/3
   * - 0x004
     - ``SCALE``
     - RW
     - 0x0000_0004
     - [3:0]
     - ``SCALE``, difference scaling in sixteenths
   * -
     -
     -
     -
     - [5:4]
     - ``EXT_SCALE``, extrinsic values scaled by (8 - ``EXT_SCALE``) / 8, reset value 0
   * - 0x008
     - ``TIMEOUT``
     - RW
     - 0x0000_0000
     - [15:0]
     - idle timeout in ``clk`` cycles, 0 for none, writes of 1 to 63 are stored as 64
   * - 0x00C
     - ``STATUS``
     - RO
     - 0x0000_0000
     - [15:0]
     - ``PASSES``, passes ended, wraps at 65,536
   * -
     -
     -
     -
     - [16]
     - ``TIMED_OUT``, the last pass ended by the idle timeout
   * -
     -
     -
     -
     - [17]
     - ``BUSY``, a pass is open or an accepted step has not transferred on both outputs (see below)
   * -
     -
     -
     -
     - [18]
     - ``CONFIGURED``, the ``clk`` side holds settings (follows the ``clk`` side, see below)
   * - 0x010
     - ``INFO``
     - RO
     - constant
     - [7:0]
     - ``W``, the window (16 gives 0x10)
   * -
     -
     -
     -
     - [15:8]
     - ``DEPTH``, entries of each output buffer (32 or 64)

Writes take the bytes that ``pstrb`` selects.
Release 1.1 ignored bits [5:4] of ``SCALE``, which now hold ``EXT_SCALE``, so software written for it must write 0 there to keep its extrinsic values unscaled.
The timeout rule applies to the 16-bit value after the strobes have been applied, and a read returns the stored value.

Only privileged accesses can write the settings.
A write with ``pprot[0]`` at 0 gets ``pslverr`` at 1 at every offset and with every strobe pattern, and changes nothing: ``CTRL``, ``SCALE`` and ``TIMEOUT`` keep their values and no transfer of the settings starts.
A write with ``pprot[0]`` at 1, and every read whatever its ``pprot``, behave as the rest of this section states.
``pprot[2]`` and ``pprot[1]`` are ignored.
The rule applies from release 1.3.1, and release 1.3 and earlier ignored ``pprot``, so software written for them must make its writes privileged.

``pslverr`` is 1 for an unprivileged write, for an offset outside the table, for a write to a read-only register and for an address with ``paddr[1:0]`` not 0.
Such a write changes nothing and such a read returns 0.

Every write to ``CTRL``, ``SCALE`` or ``TIMEOUT`` is sent to the ``clk`` side as one set of all the settings.
The settings are used from the first pass whose first step is accepted after the ``clk`` side has loaded them (specification, section Settings of a pass).
The load comes at most 8 ``pclk`` cycles plus 12 ``clk`` cycles after the edge that ends the write's access phase.
The bound covers a transfer that started at that edge with the earlier values, which must finish its four phases before the next one starts.
The load comes within 2 ``pclk`` cycles plus 4 ``clk`` cycles when no other settings write and no release of either reset pin came in the 19 ``pclk`` cycles plus 16 ``clk`` cycles before that edge, since no transfer is then in flight.
After ``rst_n`` alone, the current settings are loaded within 8 ``pclk`` cycles plus 12 ``clk`` cycles of the release of its pin, with ``pclk`` running and ``presetn`` released, and that time replaces a write's bound when ``rst_n`` comes before the write's load.
After ``presetn`` alone, the reset values are loaded within 4 ``pclk`` cycles plus 4 ``clk`` cycles of the release of its pin.

``PASSES``, ``TIMED_OUT`` and ``BUSY`` are a copy of the ``clk`` side's status after one ``clk`` edge, and all three come from one transfer of the status crossing, which refreshes the copy without pause.
After that edge ``PASSES`` counts the passes that have ended, ``TIMED_OUT`` is 1 when the last of them ended by the idle timeout, and ``BUSY`` is 1 when a pass is open or an accepted step has not transferred on both outputs.
A read returns the status after a ``clk`` edge at most 13 ``pclk`` cycles plus 10 ``clk`` cycles before the edge that ends its setup phase, when both clocks run and neither reset is applied in between.
``presetn`` clears this copy, and ``rst_n`` clears the ``clk`` side's fields, which the next transfer brings over.
``CONFIGURED`` is the ``clk`` side's configured flag through a level synchronizer and has no reset of its own.
It reads 0 after ``rst_n`` until the settings are loaded again, and keeps its value through ``presetn`` alone.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - APB write to a setting during a pass
     - The running pass keeps the settings it started with.
       The new value is read back at once and used from the first pass whose first step is accepted after the ``clk`` side has loaded it.
   * - first step of a pass accepted at the edge at which the ``clk`` side loads new settings
     - The pass uses the settings held before that edge.
   * - APB write while a configuration transfer is in flight
     - The register takes the write at once.
       The transfer in flight carries the values held when it started, and another transfer starts when it has finished, with the values held then.
       Of several writes during one transfer, only the last values are sent, so the ``clk`` side can skip intermediate settings but never sees them out of order.
   * - unprivileged APB write during a pass or while a configuration transfer is in flight
     - It gets ``pslverr`` and has no effect.
       The transfer in flight finishes with the values it started with, and no other transfer follows it because of this write.
   * - writes to two settings in separate APB accesses
     - They can reach the ``clk`` side in separate transfers, and a pass that starts between the loads uses the new first value and the old second one.
       To change several settings for one pass, write them while no pass starts (``llr_valid`` held low) and offer the next step only after the load bound given under Registers.
   * - ``llr_last`` and the idle timeout in one cycle
     - Cannot meet.
       ``llr_last`` acts only with a transfer, and the idle counter counts only cycles without one.
   * - third pass end while both drain registers are busy
     - Cannot happen.
       ``llr_ready`` is low while both drain registers hold steps still to be read, so the step that would end a third pass waits until one is free.
       No step is lost and only throughput suffers.
   * - back-pressure on one output only
     - The other stream goes on.
       The held stream's buffer takes one entry for each credit (specification, section Flow control), and credits for its steps return only when both outputs have transferred, so ``llr_ready`` falls once every credit is held.
       The trellis never stalls, the idle counter does not count while ``llr_ready`` is low, and no data is lost or reordered.
       While both outputs then stay ready, every step accepted at or after the last edge at which the held output was not ready meets the latency bound.
   * - ``rst_n`` during a stream transfer
     - ``llr_ready`` falls when the synchronized reset rises, two or three cycles after the pin, and ``ext_valid`` and ``mac_valid`` fall at the next edge.
       Steps accepted before that and not yet transferred are dropped, and the open pass ends without ``ext_last``.
   * - ``rst_n`` during a configuration transfer
     - The ``clk`` side clears its configured flag and its acknowledge.
       After the reset it loads the word of the transfer in flight if the request is still high.
       The ``pclk`` side, seeing ``CONFIGURED`` = 0, then sends the current settings again without another APB write.
       ``llr_ready`` rises only after a load, which comes within the time given under Registers.
   * - ``presetn`` during a configuration transfer
     - The APB registers return to their reset values and the handshake restarts.
       The reset values are then sent and loaded within the time given under Registers, and the ``clk`` side may load the earlier values first.
       Passes that start after the last load use the reset values.
   * - ``rst_n`` during a status transfer
     - Only the status request is cleared.
       The ``pclk`` side may still capture the held word, which is then the word from before the reset or one loaded after it, and always whole.
       The word is held from the acknowledge until the capture whatever the reset's length.
   * - both resets together
     - With ``rst_n`` held to its length with ``presetn``, ``llr_ready`` stays low until ``presetn`` has ended and the reset values have been loaded.
       The first pass after both resets uses the reset values.
   * - ``presetn`` during a status transfer
     - ``PASSES``, ``TIMED_OUT`` and ``BUSY`` read 0 until the next transfer completes, and the ``clk`` side waits for the acknowledge to fall before it starts one.
   * - APB access during ``presetn``
     - ``pready`` falls two or three ``pclk`` cycles after ``presetn`` falls.
       An access that completes before then is answered and takes effect, and the reset then returns the registers to their reset values.
       While ``pready`` is low no access completes.
   * - APB access in the first cycle with ``pready`` high after ``presetn`` ends
     - ``pready`` rises two or three ``pclk`` cycles after ``presetn`` rises.
       An access set up in that cycle completes without wait states, because the response registers are loaded during reset as well.
       An access whose access phase meets ``pready`` low completes, with its response and its effect, at the first edge with ``pready`` high.
   * - step offered in the first cycle after ``rst_n`` ends
     - It waits, because ``llr_ready`` stays low until the settings have been loaded again.
   * - APB read of ``STATUS`` while a status transfer completes
     - The read returns either the previous or the new copy, whole.
       The order is free.
   * - credit taken and credit returned at one edge
     - Both count.
       The order is free.
