Fustian-SOVA specification
==========================

Fustian-SOVA is a 64-state soft-output Viterbi decoder for the IEEE 802.11 convolutional code.
It sits behind the iterative MIMO demapper of a radio.
Each clock cycle it accepts the two coded-bit LLRs of one trellis step, decodes with a register-exchange survivor memory and the Hagenauer reliability update, and returns a 5-bit extrinsic LLR pair to the demapper and a 4-bit information-bit LLR to the MAC.
Every rule below is bit-exact, and the Python reference model in ``model/`` follows it.

One RTL, with the top module ``sova``, is implemented as one flat block in each of two kits.
There is no hardened partition, because a partition edge through the state shuffle would cost more ports than it saves.

.. list-table::
   :header-rows: 1

   * - level
     - kit and slow corner
     - ``clk``
     - ``pclk``
     - scan shift
     - planned instances
   * - ``sova_asap7``
     - ASAP7, SS 0.63 V 100 C
     - 960 MHz (1.0416 ns)
     - 100 MHz
     - 100 MHz
     - 31,000 synthesized, 33,000 placed
   * - ``sova_ihp``
     - IHP SG13G2, slow 1.08 V 125 C
     - 192 MHz (5.208333 ns)
     - 40 MHz
     - 50 MHz
     - 42,000 synthesized, 54,000 placed

The requirements planned 45,000 instances on ASAP7 and 29,000 on IHP at W = 16.
The planned counts above are corrected to the chosen window of W = 12 and to the measured netlists, as given under Sizing.

The ports, their timing and the APB registers are specified in the document Fustian-SOVA ports and registers.

Units
-----

.. list-table::
   :header-rows: 1

   * - unit
     - module
     - contents
   * - input stage
     - ``llr_input``
     - port register, erasure and puncture masking, first-step marker, settings of the pass
   * - branch metrics
     - ``branch_metric``
     - La + Lb and La - Lb of a step and the pass's scale, registered
   * - ACS array
     - ``acs_array``, 64 ``acs_unit``
     - 10-bit modulo path metrics, decision and signed difference, then scaling and saturation to 3 bits
   * - best-state search
     - ``best_state``
     - modulo-maximum tournament of 4:1 nodes in three stages
   * - register-exchange array
     - ``rea_array``, ``rea_column``
     - W - 6 stored columns of 64 states, each entry a hard bit and a 3-bit reliability
   * - row select
     - ``row_select``
     - 64:1 row select, position select, two drain registers
   * - LLR store
     - ``llr_store``
     - masked input LLRs, flags and EXT_SCALE of every step in flight, read when the step is output
   * - output stage
     - ``output_stage``
     - re-encoding by min-sum over the taps, extrinsic subtraction, scaling and saturation, MAC LLR
   * - output buffers
     - ``stream_fifo`` (ext, mac)
     - one buffer per output stream, credit return to the input
   * - pass control
     - ``pass_control``
     - pass state, read schedule and deadlines, drain-register control, idle timeout, credits
   * - APB registers
     - ``apb_regs``
     - APB4 slave in the ``pclk`` domain
   * - configuration crossing
     - ``config_sync``
     - handshake transfer of the settings into ``clk`` and of the status back
   * - wrappers
     - ``clock_gate``, ``sync_cell``, ``reset_sync``
     - the kit's integrated clock gate (``ICGx1_ASAP7_75t_R``, ``sg13g2_slgcp_1``), two-flop synchronizer, reset synchronizer

Code and trellis
----------------

The code has constraint length K = 7 and the generators 133 (A) and 171 (B) octal.
With u(k) the information bit of step k, the coded bits are

.. math::

   a(k) = u(k) \oplus u(k-2) \oplus u(k-3) \oplus u(k-5) \oplus u(k-6)

   b(k) = u(k) \oplus u(k-1) \oplus u(k-2) \oplus u(k-3) \oplus u(k-6)

so the taps (as delays) are {0, 2, 3, 5, 6} for A and {0, 1, 2, 3, 6} for B.

The state after step k holds the last six information bits with the newest in the least significant bit.
Bit i of the state is u(k - i) for i = 0 to 5, and state s goes to (2s + u) mod 64.
State s' has two predecessors, p0 = s' >> 1 and p1 = (s' >> 1) + 32.
They differ only in their bit 5, which is the oldest bit u(k - 6), and the decision of s' names that bit.
The input bit of every branch into s' is s' & 1.

The branch from p0 into s' carries the coded bits

.. math::

   c_a = s'_0 \oplus s'_2 \oplus s'_3 \oplus s'_5, \qquad c_b = s'_0 \oplus s'_1 \oplus s'_2 \oplus s'_3

where s'_i is bit i of s', since u(k - j) is bit j of s' for j = 0 to 5 and u(k - 6) is 0 on this branch.
Both generators tap u(k - 6), so the branch from p1 carries the complements of both bits.

Window
------

The window has W positions for each state.
W is the package parameter ``WINDOW``, set to 12 and legal from 12 to 24.
After step n, position j of a state's row holds the decided bit of step n - j.
Positions 0 to 5 are the bits of the state number and need no storage.
Positions 6 to W - 1 are stored, W - 6 columns in all.
The chosen W is stated under Sizing.

Arithmetic
----------

Input LLRs and masking
^^^^^^^^^^^^^^^^^^^^^^

An input LLR is a 5-bit two's complement number, positive when coded bit 0 is the more likely.
The code -16 is taken as -15, so every masked LLR lies in -15 to 15.
An LLR whose erasure flag is set is taken as 0.
At rate 2/3 (``CTRL.RATE`` = 1) the B LLR of every odd step of a pass is punctured and taken as 0.
Steps are counted from 0 at the first step of the pass.
At rate 1/2 nothing is punctured.
These masked values feed both the branch metrics and the extrinsic subtraction.

Branch metrics
^^^^^^^^^^^^^^

With La and Lb the masked LLRs of a step, the branch from p0 into s' has the metric

.. math::

   bm = (c_a \; ? \; -L_a : L_a) + (c_b \; ? \; -L_b : L_b)

in the range -30 to 30, and the branch from p1 has -bm.
Only four values occur (La + Lb, La - Lb and their negatives), so ``branch_metric`` registers La + Lb and La - Lb, and each ACS unit takes its own choice and sign from its state number.

Path metrics and the initial offset
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

Path metrics are 10-bit unsigned numbers, and all arithmetic on them is modulo 1024.
Larger is better.
At the first step of a pass the old metrics are replaced by the initial metrics before the step is computed.
State 0 starts at 0 and every other state at 896, which is -128 modulo 1024.

The width follows from the largest metric difference that must be read correctly.
Every state after step n can be reached from every state after step n - 6 along exactly one path, and a branch metric lies in -30 to 30.
From step 6 of a pass on, the best metric therefore grows by at most 180 in six steps, and no metric falls more than 180 below the best of six steps earlier, so the spread of the 64 metrics is at most 360.
Before step 6 the spread is at most the initial 128 plus 60 for each step, which is 428 after five steps.
The ACS difference d adds at most 60 to the spread of the previous step, so its magnitude is at most 488.
Differences of metrics modulo 1024 read as signed 10-bit numbers are exact within -512 to 511, so 10 bits suffice and 9 bits would not.
The offset of 128 is the largest power of two that keeps d within this range.

Add-compare-select
^^^^^^^^^^^^^^^^^^

For state s' with predecessor metrics pm[p0] and pm[p1], all modulo 1024:

.. math::

   M_0 = pm[p_0] + bm, \qquad M_1 = pm[p_1] - bm

   d = (M_0 - M_1) \;\mathrm{mod}\; 1024 \text{ read as signed 10-bit} = (pm[p_0] - pm[p_1]) + 2\,bm

The decision is dec = 1 when d < 0, else 0, so a tie takes p0.
The new metric is pm'[s'] = M1 when dec = 1, else M0.
The sign of (pm[p0] - pm[p1]) + 2 bm is formed from the registered branch values in parallel with both candidate sums, and selects one of them.
The loop from the metric register back to itself therefore holds only the compare, the select and the load of the initial metrics.

Difference scaling and saturation
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

The reliability of a decision is

.. math::

   \delta = \min\left(7, \; \lfloor |d| \cdot SCALE / 16 \rfloor\right)

with SCALE the 4-bit field of the pass (0 to 15, reset value 4).
It is computed in the cycle after the decision.
For SCALE of 1 or more every magnitude of d of 128 or more saturates, so only the low seven bits of the magnitude enter the product.

Register exchange and reliability update
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

With dec and delta of state s' at step k, the row of s' after step k is formed as follows.

* Position 6 takes bit = dec and reliability = delta, because the survivor and its competitor always disagree there.
* Position j from 7 to W - 1 takes the bit and the reliability of position j - 1 of the chosen predecessor (p1 when dec = 1, else p0).
  Where bit j - 1 of p0 differs from bit j - 1 of p1, the reliability is lowered to min(reliability, delta).
* Positions 0 to 5 follow from the state number.

Stored columns are never cleared.
Entries older than the pass may stand in them, and the output selection never reads them.

Best-state search
^^^^^^^^^^^^^^^^^

The best state after step n is the modulo maximum of pm'.
Metric a beats metric b when (a - b) mod 1024, read as signed, is greater than 0.
Ties go to the lower state number.
The search is a tournament of 4:1 nodes in three stages (64 to 16, 16 to 4, 4 to 1), each node making its six pairwise compares in parallel.
The order is transitive because the spread stays below 512, so the tournament finds the same state as a full scan.

Output selection
----------------

Each step leaves exactly once, from one row at one position.
Let a_k be the acceptance edge of step k, the clock edge at which ``llr_valid`` and ``llr_ready`` were both high.
With D = W + 3, the newest usable step for step k is

.. math::

   n_k = \max\{\, j \text{ in the same pass} : j \le k + W - 1, \; a_j \le a_k + D \,\}

and the depth of step k is d_k = n_k - k, from 0 to W - 1.

The row is the terminated row when the pass ended with ``llr_last`` at step m and n_k = m.
That is the row of state 0 after step m.
Otherwise the row is that of the best state after step n_k.
The bit and the reliability are those of position d_k of the row.
For d_k below 6 the bit is bit d_k of the state number.
Its reliability is then 7 in the terminated row and 0 in any other row, because an unterminated state number is a guess.

In normal operation every later step of the window arrives in time and d_k = W - 1.
This holds while no more than four idle cycles fall between a_k and a_{k+W-1}, since D - (W - 1) = 4.
A step whose window is not complete by its deadline drains.
It leaves from the newest row in the array at its read edge, with less depth and never more latency.
The trellis goes on, and later steps are unaffected.

Pass control reads step k at the edge

.. math::

   R_k = \min(a_{k+W-1} + 6, \; a_k + W + 9)

where the first term exists only when step k + W - 1 belongs to the same pass.
The row of step j is in the array and agrees with the search index after edge a_j + 5, so the row of n_k is the newest one at edge R_k.
At most one step is read in each cycle, in step order.

The steps of a pass ended by ``llr_last`` at step m that are still unread when step m reaches the array are read earlier.
They take the terminated row at consecutive edges from a_m + 6 on, which is never later than their R_k.

Drain registers
^^^^^^^^^^^^^^^

A pass that ends with ``llr_last`` at step m leaves its last steps reading the terminated row after the next pass has started to overwrite the array.
The terminated row is therefore copied into one of two drain registers while step m is in the array, and the remaining steps of the pass read from it.
A drain register is taken when the step with ``llr_last`` is accepted and freed at the edge that schedules the read of step m, one edge before its read edge and so at a_m + W + 8 at the latest.
``llr_ready`` can therefore rise at that edge, one edge before step m is read, and a step accepted at the read edge may end a third pass.
This is safe because that pass copies its row into the freed register no earlier than six edges after its own last step is accepted.
While both drain registers hold steps still to be read, ``llr_ready`` is low, so a third pass cannot end before one of them is free.
A pass ended by the idle timeout needs no drain register, as shown under Idle timeout.

Output stage
------------

For the step being output, with bit u_k and reliability r_k, the output stage keeps the bits and reliabilities of the six previous output steps of the pass.
At the first step of every pass this history is cleared to bit 0 with reliability 7, which is the known start in state 0.

* Coded bit c_a is the exclusive-or of the bits over taps A, where tap 0 is u_k and tap j is the output bit of step k - j.
  Its reliability rel_a is the minimum of the reliabilities over the same taps.
  c_b and rel_b are formed in the same way over taps B.
* The a-posteriori value of coded bit x is app_x = (c_x ? -2 : 2) x rel_x, in the range -14 to 14.
* The difference v_x = app_x - L_x, with L_x the masked input LLR of step k, lies in the range -29 to 29.
  An erased input has L_x = 0, so v_x = app_x.
* The extrinsic value is scaled by f = 8 - EXT_SCALE (8, 7, 6 or 5 eighths), rounded half away from zero and saturated:

  .. math::

     ext_x = \mathrm{sign}(v_x) \cdot \min\left(15, \; \lfloor (|v_x| \cdot f + 4) / 8 \rfloor\right)

  as 5-bit two's complement, so v and -v give opposite values.
  EXT_SCALE = 0 gives ext_x = clamp(v_x, -15, 15), the function of release 1.1.
  When b was punctured by the rate, ext_b = 0 at every EXT_SCALE.

* The MAC LLR is mac_llr = (u_k ? -r_k : r_k) as 4-bit two's complement, in the range -7 to 7.
* ``ext_last`` and ``mac_last`` carry the step's own ``llr_last``.
  ``ext_first`` and ``mac_first`` are 1 on the first step of a pass.

While ``ext_valid`` is low every other ``ext_`` output is 0, and the same holds for the ``mac_`` outputs.

.. list-table:: Examples of the extrinsic scaling
   :header-rows: 1

   * - EXT_SCALE
     - f
     - v = 1
     - v = 3
     - v = 4
     - v = -4
     - v = 12
     - v = 24
     - v = 29
   * - 0
     - 8
     - 1
     - 3
     - 4
     - -4
     - 12
     - 15
     - 15
   * - 1
     - 7
     - 1
     - 3
     - 4
     - -4
     - 11
     - 15
     - 15
   * - 2
     - 6
     - 1
     - 2
     - 3
     - -3
     - 9
     - 15
     - 15
   * - 3
     - 5
     - 1
     - 2
     - 3
     - -3
     - 8
     - 15
     - 15

Ties such as v = 4 at f = 5 (2.5) round away from zero.
Saturation at 15 starts at a magnitude of v of 24, 20, 17 and 15 for f = 5, 6, 7 and 8.

The scaling does not fit behind the subtraction in the output stage's cycle, whose path from the taps through the lowest reliability already binds on ASAP7.
The output stage therefore registers v_x as a 6-bit signed value (0 for a punctured b) together with the step's EXT_SCALE, and the scaling lies between that register and the output buffers, whose entries it reaches in the next cycle as before.

Passes
------

A pass is one code block.
It starts with the first step accepted while no pass is open, and it ends in one of two ways:

* with a step that carries ``llr_last``, taken as a terminated trellis ending in state 0
* when the idle counter reaches the timeout T, and its last steps then leave from the best state's row

The next pass may start with a step accepted in the following cycle.

Settings of a pass
^^^^^^^^^^^^^^^^^^

The rate, the scale, the extrinsic scale (EXT_SCALE) and the timeout are sampled together from the ``clk``-side configuration when the first step of a pass is accepted.
They travel with the first-step marker to their users, so one pass never mixes settings.
The rate reaches the output stage as the puncture flag of each step, and EXT_SCALE is written into the LLR store with each step of the pass beside its LLRs.
The drained steps of a pass therefore keep its own EXT_SCALE while the next pass, with another value, is already running.
An APB write therefore takes effect at the first pass whose first step is accepted after the ``clk`` side has loaded it, and a write during a pass leaves that pass unchanged.

Idle timeout
^^^^^^^^^^^^

The idle counter is cleared by every accepted step.
It counts each cycle in which a pass is open, ``llr_ready`` is high and ``llr_valid`` is low, so back-pressure from the outputs never ends a pass.
The pass ends at the edge at which the counter reaches T.
T = 0 disables the timeout, and the legal values are 0 and 64 to 65,535.
The register raises a write of 1 to 63 to 64 (Fustian-SOVA ports and registers, section Registers).

The minimum of 64 makes sure that every step of a timed-out pass has been read before the next pass can start.
The last read of a pass whose last step m was accepted at edge a_m comes at a_m + W + 9 at the latest.
The timeout ends the pass at a_m + T or later, and 64 > W + 10 for every legal W.
No step of the pass is then left to read, so no drain register is needed.

``llr_last`` and the timeout never meet in one cycle, because ``llr_last`` acts only with a transfer and the counter only counts cycles without one.

Flow control
------------

Each output stream has its own buffer of DEPTH entries, with DEPTH = 32 for W up to 19 and 64 above.
The input holds C = W + 13 credits, 25 at W = 12.
A credit is taken when a step is accepted and returned when both outputs of that step have transferred.
The outputs therefore never stall the trellis, whose pipeline has no enable from the output side.
A buffer never holds more than C entries, so DEPTH >= W + 13 is the sizing rule of the buffers, and 32 entries meet it up to W = 19.

``llr_ready`` comes from a register.
It is high when the ``clk`` side is configured, out of reset, holds a free credit and has a drain register free.

A credit returns two edges after the transfer that frees it.
At full rate a credit is taken at edge a, the step is presented after edge a + W + 8, and it transfers at edge a + W + 9 when both outputs are ready.
The transfer is registered at that edge, enters the free-credit count and the ``llr_ready`` register at edge a + W + 10, and lets a step be accepted at edge a + W + 11.
At one step a cycle, W + 11 steps therefore hold credits at once, and C keeps two credits above that round trip.

The credit count also bounds the wait of a step behind earlier entries.
Step k, accepted at edge a_k, needs the credit of step k - C back, so step k - C has transferred on both outputs by edge a_k - 2, and only the C - 1 steps from k - C + 1 to k - 1 can be ahead of step k.
While both outputs are ready, each buffer transfers one entry a cycle and presents the next in the cycle after (section Pipeline and latency).
With both outputs ready at every edge after a_k, step k is therefore presented at most C - 1 cycles after its acceptance, or after edge R_k + 3 if that is later.
When both outputs were also ready at edges a_k - 1 and a_k, the entries ahead can transfer from edge a_k - 1 on, and step k is presented at most C - 3 cycles after its acceptance, or after edge R_k + 3 if that is later.
Since C - 1 = W + 12, this wait stays within the latency bound (section Pipeline and latency).

Pipeline and latency
--------------------

Every stage carries its own valid bit in an ungated flip-flop.
The valid enables the stage's registers and clock gate, so the search index and the array always come from the same step.
Step k is accepted at edge a and read at edge R, as given under Output selection.

.. list-table::
   :header-rows: 1

   * - edge
     - stage
     - unit
   * - a
     - s0, port values registered without an enable, valid = ``llr_valid`` and ``llr_ready``, first-step marker, step parity
     - ``llr_input``
   * - a + 1
     - s1, branch metrics registered, masked LLRs, flags and EXT_SCALE written into the LLR store
     - ``branch_metric``, ``llr_store``
   * - a + 2
     - s2, pm', dec and signed d (the first step uses the initial metrics)
     - ``acs_unit`` stage 1
   * - a + 3
     - s3, delta, dec delayed, search stage 1 (16 nodes over pm')
     - ``acs_unit`` stage 2, ``best_state``
   * - a + 4
     - s4, dec and delta delayed again, search stage 2
     - ``acs_array``, ``best_state``
   * - a + 5
     - s5, register-exchange update of step k, search index of step k
     - ``rea_array``, ``best_state``
   * - R
     - row register, 64:1 select of the whole row from the live best row, the live row of state 0 or a drain register
     - ``row_select``
   * - R + 1
     - bit and reliability at the step's depth
     - ``row_select``
   * - R + 2
     - output stage register (difference pair v_a and v_b, EXT_SCALE, MAC LLR, flags)
     - ``output_stage``
   * - R + 3
     - buffer entry written with the scaled extrinsic pair and presented at the ports
     - ``output_stage``, ``stream_fifo``

Each output of step k is presented after edge R + 3, where R is the edge at which the step is read, or in the cycle after the transfer of the entry ahead of it in its buffer, whichever is later.
R is R_k, or earlier for the tail of a terminated pass, and R_k is at most a_k + W + 9.
With the wait behind earlier entries bounded under Flow control, the latency is at most W + 12, which is the specification's bound, while both outputs are ready at every edge after the step's acceptance.
It is W + 8 at full rate with the buffers empty, and C - 3 = W + 10 in the steady state after an output stall with the source at full rate, in which each step is accepted two edges after the transfer that frees its credit.
At W = 12 these are 24, 20 and 22 cycles.
A step whose outputs are held back after its acceptance can wait in the buffer beyond the bound.

In the cycle before edge R pass control raises a registered read request.
It carries the depth n_k - k, the source (live best row, live row of state 0, drain register 0 or drain register 1) and whether positions 0 to 5 carry reliability 7 or 0.
Pass control also orders the drain-register copies.
It learns nothing from the core, whose stage latencies are fixed by the table.

Throughput
----------

The decoder takes one information bit per cycle within a pass.
Across back-to-back passes it does so while every pass is longer than W + 9 steps.
A pass's drain register is then free before the next pass ends, because it is busy until a_m + W + 9 at most, so ``llr_ready`` never falls for want of one.
Shorter passes can hold ``llr_ready`` low for a few cycles while both drain registers are busy.
The rates are 960 Mbit/s on ASAP7 and 192 Mbit/s on IHP.
That is enough for three passes at the peak rate of each product in the iterating modes.

Clocks
------

``clk`` runs the whole decoder.
On ASAP7 its period is 1.0416 ns (960.06 MHz), slightly below 1/(960 MHz), because the testbench receives the period as a short decimal and 1.041666 ns reached it as 1.04167 ns, which reads below 960 Mbit/s.
``pclk`` runs the APB registers and the ``pclk`` half of each crossing, and is asynchronous to ``clk``.
Both are ports and are timed under their own names in the modes ``func`` and ``shift``.

.. list-table::
   :header-rows: 1

   * - clock
     - ASAP7
     - IHP
     - setup and hold uncertainty
   * - ``clk`` in ``func``
     - 960 MHz
     - 192 MHz
     - 31 and 8 ps (ASAP7), 156 and 50 ps (IHP)
   * - ``pclk`` in ``func``
     - 100 MHz
     - 40 MHz
     - as ``clk``
   * - both in ``shift``
     - 100 MHz
     - 50 MHz
     - as ``clk``

Hold is also checked at the fast corner.

Resets
------

``rst_n`` belongs to ``clk`` and ``presetn`` to ``pclk``.
Both are asynchronous at the pins and active low.
Each passes a two-flop synchronizer (``reset_sync``) in its own clock, so both its assertion and its release are synchronous.
``test_mode`` = 1 holds both synchronized resets inactive.

Every flip-flop has a synchronous reset or none.
Data registers have none, while valids, pointers, counters and handshake flags have one.
While a domain's synchronized reset is asserted, every clock gate of that domain is open, so the gated registers see clock edges.

Either reset may be asserted alone.

* ``rst_n`` alone drives ``llr_ready`` low, clears the trellis pipeline, the buffers and the pass state, and clears the configured flag.
  Both output valids fall.
  ``llr_ready`` stays low after the reset until the ``clk`` side has loaded the settings again.
  The ``pclk`` side sees ``STATUS.CONFIGURED`` fall through a level synchronizer and sends the current settings without another APB write.
* ``presetn`` alone drives ``pready`` low and returns the APB registers to their reset values.
  These are sent to the ``clk`` side as a new configuration, which passes that start after the load will use.

Each reset must be asserted for at least 8 cycles of its own clock while that clock runs, that is, the pin is low at 8 rising edges of that clock.
The synchronizer delays both edges of the pin alike, and the sampling of the asynchronous pin can cost one cycle, so the synchronized reset lasts at least seven cycles.
Three of them are needed.
The first edge clears every valid, pointer, counter and handshake flag while the clock gates are open.
The next two flush the domain's handshake synchronizers, which have no reset, so that they hold the other side's level in the first cycle out of reset.
The remaining cycles are margin for a reset pin driven from another clock.
Neither reset alone needs more, because every transfer that it interrupts is safe at any length (section Clock-domain crossings).

When ``presetn`` is asserted while ``rst_n`` is low, as at power-up, ``rst_n`` must also stay low at the first ``clk`` edge after the fourth ``pclk`` edge at which ``presetn`` is low, and for an allowance A after that edge.
A covers the block's own paths and clock spreads between the pins and the synchronizers (section Clock-domain crossings), and is 1.2 ns on ASAP7 and 5.9 ns on IHP.
Both resets together therefore take at least 8 ``clk`` cycles, and at least 4 ``pclk`` cycles, 1 ``clk`` cycle and A, counted from the fall of ``presetn``.
A ``rst_n`` held for 41 ``clk`` cycles from that fall meets it on ASAP7, and one held for 22 meets it on IHP.
In a simulation without delays A is zero.
The ``pclk`` side clears its configuration request at the fourth ``pclk`` edge at the latest, which is two synchronizer edges, one more when the first stage misses the fall, and the edge that applies the reset.
The ``clk`` synchronizer of the request then shows it low after at most three ``clk`` edges, and the ``clk`` side still acts on the old level at the third.
The release of ``rst_n`` also passes two flip-flops, so a pin that is low at the first of those edges keeps the synchronized reset applied through the third.
With a shorter ``rst_n`` the ``clk`` side leaves reset while the request of a dropped transfer, or a random one at power-up, is still high.
It would then load a word that the reset has dropped or that was never written and raise ``llr_ready`` before ``presetn`` has ended.
With the rule it loads only the reset values, which the ``pclk`` side sends after its reset, so the first pass after both resets always uses them.

When ``rst_n`` falls while ``presetn`` is already low, each reset needs only its own length and acts as if alone.
The ``clk`` side may then load the word of the transfer in flight first, and passes that start after the last load use the reset values.

No port accepts a transfer while the logic behind it is in reset.

Clock-domain crossings
----------------------

.. list-table::
   :header-rows: 1

   * - crossing
     - direction
     - method
   * - configuration (rate, scale, extrinsic scale, timeout), 23 bits
     - ``pclk`` to ``clk``
     - four-phase request and acknowledge
   * - status (passes, timed out, busy)
     - ``clk`` to ``pclk``
     - four-phase request and acknowledge
   * - configured flag
     - ``clk`` to ``pclk``
     - level
   * - ``rst_n``, ``presetn``
     - pin to own clock
     - ``reset_sync``

Every synchronizer is two ``sync_cell`` flip-flops without reset.
Only handshake signals and the configured level cross, and the data of a transfer is held stable from before the request until after the acknowledge.

The configuration is held in a ``pclk`` register loaded when a transfer starts.
An APB write during a transfer changes the APB register at once and starts another transfer when the current one has finished.

The ``clk`` side registers its status word at the edge after the one whose status it gives, so that ``BUSY`` already counts a step whose last output transferred at that edge as done.
Status transfers follow one another without pause, and the age of the status that a read returns is bounded in the document Fustian-SOVA ports and registers, section Registers.
The status data is held without reset on the ``clk`` side.
It is loaded only while the status request and the synchronized acknowledge are both low, and a ``clk`` reset clears only the request.
The ``pclk`` side acknowledges when it first sees the synchronized request high and captures the data one ``pclk`` cycle later.
The ``clk`` side stops loading at most three ``clk`` cycles after the acknowledge reaches the first stage of its synchronizer, even when a reset has just cleared the request, so the captured word is always whole.
This needs a ``pclk`` period longer than three ``clk`` periods, the acknowledge's path and the status word's path, which both kits meet with a ratio of 9.6 (ASAP7) and 4.8 (IHP).
The last load then comes at least 6.9 ns (ASAP7) or 9.4 ns (IHP) before the capture, less those two paths, as the bounds below give.
A ``clk`` reset changes neither the acknowledge, nor its synchronizer, nor the load condition, which has no reset term.
The margin therefore holds for a ``clk`` reset of any length, and a longer ``rst_n`` would not stop the loads, which go on during the reset.
When the ``clk`` side loads a word after a reset has cleared the request while the ``pclk`` side still answers the earlier request, that word is the one captured, and it is whole.

The configuration crossing is safe against ``presetn`` in the same way.
The ``clk`` side loads the held configuration at its fourth edge after the request rises at the latest, which falls within the same ``pclk`` cycle on both kits.
A ``pclk`` reset can clear the request no earlier than the next ``pclk`` edge, and the holding register loads only while the request is low, so it changes no earlier than the edge after that.
A ``presetn`` of any length therefore never changes the word while the ``clk`` side captures it.
This needs four ``clk`` periods and the path to fit in two ``pclk`` periods.
The configured flag is not part of the status word and crosses on its own level synchronizer.

Bounds of the crossing paths
^^^^^^^^^^^^^^^^^^^^^^^^^^^^

Every path of a crossing is bounded by ``set_max_delay -ignore_clock_latency`` and has no hold check, in the constraints of both modes and of layout.
A bound counts from the clock pin of the launching register to the data pin of the capturing register, setup included, and leaves out the insertion delay of both clocks.
The insertion delays differ between the clocks, on IHP at the slow corner by up to 0.93 ns (``clk`` 1.14 to 1.46 ns, ``pclk`` 0.53 to 0.61 ns after the pin, with the 5% derates).
Each requirement below runs from one clock to the other and back, so that difference enters it twice with opposite signs.
The status word, for example, is launched by ``clk`` and captured by ``pclk``, while the acknowledge that ends its loads is launched by ``pclk`` and captured by ``clk``, and the ``clk`` side counts its three cycles on its own registers.
What remains is the spread of each clock's insertion over its registers, which each requirement allows for together with the setup uncertainty of both clocks.

.. list-table:: Bounds in ``func`` and their margins at the slow corner, with spreads σ of 0.076 ns (ASAP7) and 0.40 ns (IHP) and uncertainty u of 0.062 ns and 0.312 ns
   :header-rows: 1

   * - path or requirement
     - bound
     - requirement
     - ASAP7 margin
     - IHP margin
   * - request and status acknowledge, into the ``clk`` synchronizers
     - half a ``clk`` period, 0.521 and 2.604 ns
     - part of the status word and both-resets requirements
     -
     -
   * - configuration acknowledge, status request and configured level, into the ``pclk`` synchronizers
     - one ``pclk`` period
     - none, because no held word depends on their arrival
     -
     -
   * - configuration word, ``pclk`` to ``clk``
     - one ``clk`` period
     - word path at most 2 T\ :sub:`clk` less σ and u, since the load comes two ``clk`` edges after the request at the earliest
     - 0.904 ns
     - 4.50 ns
   * - configuration word against ``presetn``
     -
     - 3 T\ :sub:`clk`, the request path and σ within 2 T\ :sub:`pclk`
     - 16.3 ns
     - 31.4 ns
   * - status word, ``clk`` to ``pclk``
     - one ``clk`` period
     - acknowledge path and word path within T\ :sub:`pclk` less 3 T\ :sub:`clk`, σ and u
     - 5.17 ns
     - 0.85 ns
   * - ``rst_n`` into its synchronizer
     - one ``clk`` period, input delay included
     - a path shorter than a ``clk`` period, so that a pin low at 8 edges gives at least 6 sampled edges where 3 are needed
     -
     -
   * - ``presetn`` into its synchronizer
     - input delay and 0.5 ns (ASAP7) or 2.5 ns (IHP)
     - part of the both-resets requirement
     -
     -
   * - both resets together (section Resets)
     -
     - 4 T\ :sub:`pclk` and T\ :sub:`clk`, the request path, the ``presetn`` path, σ and u within 41 (ASAP7) or 22 (IHP) ``clk`` periods
     - 0.50 ns
     - 3.56 ns

The allowance A of section Resets is the sum of the request bound, the ``presetn`` allowance, σ and u.
In ``shift`` both clocks come from the tester at one period, and scan can load the handshake in any state, so none of these requirements applies.
A path from one clock to the other then has one shift period less the difference of the two insertions, at most 0.15 ns on ASAP7 and 0.93 ns on IHP at the slow corner.
Every crossing path in ``shift`` is therefore bounded by one shift period less 0.5 ns (ASAP7) or 2 ns (IHP).

Clock gating and idle power
---------------------------

The registers of the ACS array, the search, the register-exchange array, the row select, the LLR store and the output stage are clocked through ``clock_gate`` cells.
There is one gate for each group of 32 to 64 flip-flops.
A gate is enabled by its stage valid or by the domain's synchronized reset, and ``test_mode`` is its test enable.
No input port reaches a gate enable in the cycle it arrives.

Once the last step of a packet has left, no gate opens.
Only the clock tree above the gates, pass control, the APB registers and the synchronizers then switch.
Idle power with the clock running must stay at or below 15% of full-load standard-cell power, where full load uses the activity of the sustained workload run.
In the release 1.1 run the project's check measured 1.36 mW against 18.00 mW (7.58%) on ASAP7 and 5.91 mW against 97.59 mW (6.06%) on IHP, at the typical corner, and the clock group (tree and gates) drew 0.87 mW and 2.67 mW of it.
On the layouts of release 1.2 it measured 1.38 mW against 18.09 mW (7.62%) on ASAP7 and 6.06 mW against 98.29 mW (6.17%) on IHP.
On the layouts of release 1.3, with the ungated spare flip-flops, it measured 1.45 mW against 18.19 mW (7.96%) on ASAP7 and 6.65 mW against 97.95 mW (6.79%) on IHP.

Scan
----

The design is full scan with 9 chains, 8 in ``clk`` and 1 in ``pclk``, so that no chain changes clock.
The ports ``scan_in[8:0]``, ``scan_out[8:0]``, ``scan_en`` and ``test_mode`` stand in the RTL, with ``scan_out`` tied low there.
Flip-flops are swapped for scan flip-flops after the floorplan and stitched by location after the first global placement.
Each chain ends at its ``scan_out`` through an AND gate with ``test_mode``, so the scan outputs stay at 0 outside test, as the RTL ties them.
No chain ends on the first stage of a synchronizer.

In ``func``, ``scan_en`` and ``test_mode`` are held at 0.
In ``shift`` only ``test_mode`` is held, at 1, and ``scan_en`` is timed as an input, so the change from shift to capture is checked.
Both clocks then run at the shift frequency, the clock gates pass the clock through their test enable, and the synchronized resets are held inactive.

Floorplan
---------

The outline is a rectangle 1.4 times as wide as it is tall, at a starting utilization of 52%, because the state shuffle is bound by wiring.
Data flows from west to east.

.. list-table::
   :header-rows: 1

   * - band
     - contents
     - reason
   * - west
     - ``llr_input``, ``branch_metric``, ``pass_control``
     - next to the LLR pins on the west edge
   * - ACS column
     - 64 ``acs_unit`` stacked north to south, ``best_state`` beside them
     - the search reads 640 metric bits and sends only a 6-bit index east
   * - register-exchange array
     - W - 6 column slices from west to east, states north to south
     - each decision and delta runs east along its own row
   * - east
     - ``row_select``, ``output_stage``, ``llr_store``, both ``stream_fifo``
     - next to the output pins on the east edge, and the store beside its reader
   * - north edge
     - ``apb_regs``, ``config_sync``
     - next to the APB and clock pins

Pins are placed on the sides the table gives, with APB, ``clk``, ``pclk`` and the resets on the north edge and the test ports on the south edge.

``llr_store`` is written by the west band and read by ``output_stage``.
It stands beside its reader, so that only the 13-bit write entry and the write enable cross the die, on nets with one driver each, while the 32:1 read select stays local.
The MAC buffer takes the south end of the east band, beside the MAC pins, in a part of the band as tall as its share of the band's cell area, so that the rest of the band, which holds the store, is no denser than the other bands.

The states stand in natural order, state 0 at the north.
The two successors of state s, 2s and 2s + 1, are then adjacent rows.
Rows in the north half (s' = 0 to 31) read p0 from states 0 to 15 and p1 from states 32 to 47.
Rows in the south half read p0 from states 16 to 31 and p1 from states 48 to 63.
Only states 16 to 47 therefore send anything across the middle cut, and each of them feeds two adjacent rows on the far side.
A row entry is a bit and a 3-bit reliability, so 32 x 4 = 128 nets cross the cut for each column that is read by the next one.
Positions 6 to W - 2 are read, so W - 7 columns cross.
The ACS metrics add 32 x 10 = 320 nets.

The ACS column and each slice are placed in tiles of eight states.
Synthesis shares the compare of a predecessor pair between the pair's two successors and leaves it outside both units, so such logic is placed in the tile of the units that it drives, and only the two metrics that it reads cross the column.

.. list-table::
   :header-rows: 1

   * - W
     - nets across the middle cut
   * - 12
     - 960
   * - 16
     - 1,472
   * - 24
     - 2,496

On IHP these run on Metal2 and Metal4, whose 0.48 um pitch gives about 5,800 vertical tracks over a core 1,390 um wide.
The shuffle takes about 17% of them at W = 12 and about 25% at W = 16.
On ASAP7 the share is far smaller.
A rotated state order for each column is tried at global route as the comparison.

First estimates at W = 16 with every position stored came to about 7,500 flip-flops, about 715,000 um2 of cells on IHP (core about 1,390 x 990 um) and 5,750 um2 on ASAP7 (core about 124 x 89 um).
The first synthesis replaces them (see Sizing).

Placement by unit
^^^^^^^^^^^^^^^^^

The two pictures below show the final placement of each kit with every cell coloured by its unit.
They are generated from the final DEF by ``make KIT=asap7 floorplan-image`` and ``make KIT=ihp floorplan-image``, which also log where the middle 90% of each unit's cells lie.
A cell takes its unit from the first part of its instance name, as the band placement does.
Logic that synthesis or timing repair left without a unit name takes the unit of most of its neighbours on nets of at most 12 pins, and the few cells with no such neighbour are drawn with the repair buffers.
Every other register-exchange slice and the MAC buffer are drawn in a lighter shade of their unit's colour.
Empty rows are light grey, and filler, decap and tap cells are not drawn.

.. figure:: floorplan_asap7.png
   :width: 100%
   :alt: ASAP7 placement with the cells coloured by unit

   Final placement of ``sova_asap7`` (116.8 x 83.4 um). The west band is red, the ACS column blue,
   the best-state search purple and the register-exchange slices green. ``row_select`` and
   ``output_stage`` are orange, both ``stream_fifo`` yellow (MAC light), ``llr_store`` brown, and the
   APB and crossing logic pink. Clock-tree buffers are dark grey, repair buffers grey and the
   spare islands cyan.

On ASAP7 the west band is a strip about 3.5 um wide at the west edge, beside the LLR pins.
The spare area of the ACS band gathers on its west side, so the rows between the west band and the ACS units stay almost empty for about 7 um.
The registered branch metrics and their differences cross that gap to all 64 ACS units, over the full height of the column.
The ACS column fills x = 14 to 52 um, and the best-state search stands against its east side from 55 to 67 um, so the 640 metric bits cross only that one edge.
Only the 6-bit index goes on east, to the select logic of ``row_select``.
The decision and the saturated difference of each state run east along its own row into the six slices between 70 and 95 um.
The first slice holds position 6, which takes the decision and the difference without any comparison, so it is narrow.
The gaps that run east to west through the slices are the borders of the tiles of eight states.
The select logic of ``row_select`` lies inside the slices next to the bits that it selects (orange among the green), so only the selected bits reach its registers in the east band.
``output_stage``, ``llr_store`` and both ``stream_fifo`` fill the east band from 99 to 114 um.
The extrinsic buffer lies in its north part, the store in the middle and the MAC buffer at the south end, beside the MAC pins.
Only the write entry of the store crosses the die from the west band, and its read select stays inside the band.
``apb_regs`` and ``config_sync`` form a strip a few rows high along the north edge below the APB pins, and the settings leave it for ``llr_input`` and ``pass_control`` in the west band and for the scaling stage in the ACS column.

.. figure:: floorplan_ihp.png
   :width: 100%
   :alt: IHP placement with the cells coloured by unit

   Final placement of ``sova_ihp`` (1,381.4 x 986.6 um), in the colours of the ASAP7 picture.

On IHP the bands stand in the same order.
The west band is about 30 um wide, and the spare area of the ACS band again gathers on its west side, so the branch metrics cross about 110 um of almost empty rows to the ACS units at x = 160 to 630 um.
The best-state search lies from 670 to 800 um, and the register-exchange slices from 840 to 1,130 um, with the select logic of ``row_select`` among them as on ASAP7.
The ACS column shows four lobes of two tiles each, with a narrow waist at every second tile border.
Repair buffers are far more frequent than on ASAP7 (about 7,300 against 1,600), and most of them lie in the ACS column.
The east band, from 1,170 to 1,350 um, holds ``llr_store`` in its north part, the extrinsic buffer in the middle and the MAC buffer at its south end, below y = 170 um, beside the MAC pins.
Left free, the placer had put the MAC buffer at the north end, so its outputs ran 300 to 700 um south past the extrinsic buffer, and the band placement now keeps it in the stretch of the east band that faces its pins.
The APB and crossing logic take the north edge as on ASAP7.

Spare cells
^^^^^^^^^^^

The layout carries spare cells, so that a small functional fix found after the base layers are committed can be made in the metal layers alone.
The spares stand in islands on a regular grid over every band, with a finer grid in the bands of the control logic, and each island holds the same cells.

Content
"""""""

A metal-only fix on this block rewires select and decode logic, a register's next state, or a few bits of a stored word.
The engineering change of release 1.2 shows the mix: read-data select in ``apb_regs``, the entry select of ``llr_store``, the scaling and select logic of ``output_stage`` and a few registers in each.
An island therefore holds the gates from which such logic is built, and one scan flip-flop, of ``pclk`` in the north band and of ``clk`` elsewhere.

.. list-table::
   :header-rows: 1

   * - function
     - ASAP7
     - IHP
     - use in a fix
   * - inverter
     - 2 ``INVx1``
     - 2 ``inv_1``
     - polarity, and with AOI22 a 2:1 select
   * - buffer
     - 1 ``BUFx2``
     - 1 ``buf_1``
     - a load split or a delay on a hold path
   * - NAND2, NOR2
     - 2 each, x1
     - 2 each, ``_1``
     - a missing qualifier in a decode, any function with enough of them
   * - AOI22
     - 1 ``AOI22x1``
     - 1 ``a22oi_1``
     - 2:1 select with an inverter, a two-term decode
   * - OAI22
     - 1 ``OAI22x1``
     - 1 ``o21ai_1`` and 1 ``or2_1``
     - the dual of AOI22; the kit has no OAI22, and an OR2 ahead of an OAI21 gives its function
   * - XOR2, XNOR2
     - 1 each, x1
     - 1 each, ``_1``
     - a parity, a compare or a controlled inversion
   * - 2:1 mux
     - none in the kit
     - 1 ``mux2_1``
     - a select in one cell
   * - scan flip-flop, of ``pclk`` in the north islands and of ``clk`` in the others
     - 1 ``SDFHx1``
     - 1 ``sdfrbpq_1``
     - a new register or a pipeline stage
   * - tie low, tie high
     - 4 ``TIELOx1``
     - 4 ``tielo``, 1 ``tiehi``
     - the island's inputs, at most 8 on each

All cells are of the smallest drive and, on ASAP7, of the regular threshold, so that their leakage is the least.
A fix that needs a stronger drive takes a spare buffer behind the new gate.

Size
""""

The number of islands follows from the reach that a fix needs, and the size of a fix then follows from the islands that lie within reach.
A spare is worth using only while the wire to it stays within a fraction of the clock period.
By the kits' wire values, 25 um on ASAP7 adds about 4 fF, some 15 ps behind an x1 drive at the slow corner or 1.5% of the period, and 250 um on IHP adds about 40 fF, some 0.1 ns behind a drive of 1 or 2% of the period.
The spec's reach is these distances, measured as a wire runs (the sum of the x and y distances), from any point of the core to the nearest spare of each function.
In the control bands, which the fixes of release 1.2 touched, the reach is half of that, so that a fix there stays within the slack that those paths keep.

The select logic of ``row_select`` stands among the register-exchange slices (section Placement by unit), so it gets the datapath's reach.
Each region of bands gets the regular grid with the fewest islands for which half a grid cell's width plus half its height, plus the island's own half extent, is at most the region's reach.

.. list-table::
   :header-rows: 1

   * - region
     - bands
     - reach, ASAP7 / IHP
     - ASAP7 grid, pitch (um)
     - IHP grid, pitch (um)
   * - datapath
     - ACS column, best state, register-exchange array
     - 25 / 250 um
     - 3 x 5, 30.2 x 15.5
     - 4 x 5, 270.7 x 189.1
   * - west
     - ``llr_input``, ``branch_metric``, ``pass_control``
     - 12.5 / 125 um
     - 1 x 5, 3.3 x 15.5
     - 1 x 6, 43.6 x 157.6
   * - east
     - ``output_stage``, ``llr_store``, both ``stream_fifo``, the registers of ``row_select``
     - 12.5 / 125 um
     - 2 x 7, 9.3 x 11.1
     - 2 x 10, 116.0 x 94.6
   * - north
     - ``apb_regs``, ``config_sync``
     - 12.5 / 125 um
     - 6 x 1, 18.7 x 1.4
     - 7 x 1, 194.1 x 18.2

An island covers 1.69 um2 on ASAP7 in two rows and 223 um2 on IHP in three rows.
ASAP7 has 40 islands, 67.7 um2 or 1.35% of the final cell area, and IHP 53 islands, 11,828 um2 or 1.54%.
Each band must absorb the fixes that a metal-only change can make there, one at a time.

.. list-table::
   :header-rows: 1

   * - band
     - fix to absorb
     - cells of the fix
     - islands, ASAP7 / IHP
   * - north (``apb_regs``, ``config_sync``)
     - a read-data select bit, a write-enable qualifier, or one more synchronized control bit
     - 3 to 6 gates, 1 or 2 flip-flops, of ``pclk`` as below
     - 6 / 7
   * - west (``llr_input``, ``branch_metric``, ``pass_control``)
     - a pass-state condition or a count compare
     - up to 6 gates, 1 or 2 flip-flops
     - 5 / 6
   * - east (``output_stage``, ``llr_store`` read select, both ``stream_fifo``)
     - one 6-bit output value registered again behind a changed select or saturation
     - 6 flip-flops and about 12 gates
     - 14 / 20
   * - datapath
     - a single-point fix in ``best_state`` or the slice logic of ``row_select``
     - a few gates, 1 flip-flop
     - 15 / 20

Each control band holds at least twice its fix, so a second fix can follow the first.
A fix in the ACS units or the exchange cells repeats in 64 states and is beyond any metal-only change.
So is a change of the size of release 1.2: it added 88 registers, 80 of them in the east band (``stored[14:13]`` of the 32 store entries alone are 64), and one more bit of a stored word needs 32 flip-flops with their write and read selects.
Such a change needs new base layers.
Reach, and not capacity, therefore sets the island count, and the total lies within the 1 to 3% of the cell area that a tape-out block commonly reserves.

The spares count in the placed utilization, whose target is the outline's starting 52% within 2 points.
Without them the placed design stands at 53.2% on ASAP7 and 52.8% on IHP.
A second flip-flop in every island would have taken ASAP7 to 54.1%, so each island holds one, and the placed utilization is 53.9% on ASAP7 and 53.7% on IHP.

Placement and tie-off
"""""""""""""""""""""

The islands are placed after global placement, in the place stage, by the grid above.
Each island's cells abut in two (ASAP7) or three (IHP) rows centred on its grid point, clear of the tap cells, and each cell is fixed there.
Legalization in the scan stage then moves the logic round them, and no later stage moves a fixed cell.
The combinational spares, the ties and the tie nets carry dont_touch, so that no repair resizes or removes them, and the Vt and size recovery passes over every dont_touch cell.
Every input of a spare is on a tie cell of its own island, low but for the reset of an IHP flip-flop, which is tied high, so that a used flip-flop needs no reset of its own.
Outputs are left open.

Spare flip-flops
""""""""""""""""

The registers of the north band, those of ``apb_regs``, the ``pclk`` side of ``config_sync`` and the ``pclk`` reset synchronizer, run on ``pclk``.
The spare flip-flop of each north island is therefore an ungated sink of ``pclk``, and those of the other islands are ungated sinks of ``clk``.
Their clock pins join the root net of their clock in the place stage, so the tree builder gives each of them a leaf and balances it with the other registers, and a metal-only change that uses one touches only its data input and output.
A tied clock would save their clock power, but a later connection to a leaf would change that leaf's load and skew, and on IHP, whose leaves are built to the Liberty fanout of 8, it could break the limit.
They do not carry dont_touch, because the tree builder refuses a dont_touch sink.
Their data, scan and scan-enable inputs are tied low, and they stand in no scan chain, so the chains and their lengths are those of the design, and the scan shift check shifts every chain as before.
A used spare flip-flop joins a chain only through the change that uses it.

A new ``pclk`` register in the north band takes the flip-flop of the nearest north island.
A second one in the same place, or a register of the other clock, is made from a spare flip-flop by moving its clock pin in metal to a leaf of the wanted clock within reach.
On IHP the leaf must have room under the Liberty fanout limit of 8, and its buffer must stand within 60 um of the flip-flop, the distance at which the engineering change of release 1.2 kept the clock-pin slew under 150 ps after a farther buffer had given 208 ps.
The ASAP7 Liberty sets no fanout limit, so any leaf has room, and its buffer must stand within the north band's reach of 12.5 um, which adds about 2 fF of wire (section Size).
Both distances are taken between the centres of the buffer and the flip-flop, as a wire runs.
The moved pin's slew at the typical corner must stay under sign-off's 150 ps (ASAP7 60 ps), and its arrival within the spread that sign-off allows the registers of the ports.
The change stage of commit a8fbb3b (section Metal-only changes) allows this one move of a spare clock pin, from a clock net to another clock net, and sign-off's frozen clock tree then lists the moved sink as an exception with its reason.
A trial move on the 1.3 layouts, outside the release, hung ``spare_north_0_1_flop_0`` on ``clknet_leaf_1_pclk`` (ASAP7, 5.3 um away) and ``clknet_leaf_2_pclk`` (IHP, 43.1 um away): two nets were routed again without a violation, and the moved pin had a slew of 20.8 ps and 49 ps at the slow corner and an arrival within 1 ps of the other registers of its leaf.

With every spare flip-flop on ``clk``, a ``pclk`` register could only be made by such a move, and the IHP tree left little room for it.
In release 1.3 island ``spare_north_0_4`` had no ``pclk`` leaf with room within 60 um, since the nearest, ``clknet_leaf_6_pclk``, stood 232.7 um away, and the ``pclk`` leaves had room for 10 more sinks in all.
With the RTL of release 1.3.1 taken into the sources, the same flow left room for 2, and six of the seven IHP north islands had no such leaf.
With the north flip-flops on ``pclk`` every north island holds a ``pclk`` register of its own on both kits.
The figures below were printed by ``make check-spares`` on the final layouts of ``make final`` at commit 5e9417f, with the north flip-flops on ``pclk`` and without, and those of release 1.3 on a rebuild of commit 57ab677.

.. list-table:: The ``pclk`` tree on the final layouts
   :header-rows: 1

   * - figure
     - ASAP7, all spare flip-flops on ``clk``
     - ASAP7, north flip-flops on ``pclk``
     - IHP, all spare flip-flops on ``clk``
     - IHP, north flip-flops on ``pclk``
   * - sinks
     - 110
     - 116
     - 110
     - 117
   * - leaves
     - 6
     - 5
     - 14
     - 15
   * - sinks of the leaves
     - 20, 20, 18, 18, 17, 17
     - 24, 24, 23, 23, 22
     - 8 on thirteen leaves, 6
     - 8 on fourteen leaves, 5
   * - room under the fanout limit of 8
     - no limit
     - no limit
     - 2
     - 3

.. list-table:: Leaf of each north island's ``pclk`` flip-flop with its sinks and the distance to its buffer, and on IHP with all spare flip-flops on ``clk`` the nearest ``pclk`` leaf with room
   :header-rows: 1

   * - island
     - ASAP7
     - IHP
     - IHP, all on ``clk``
   * - ``spare_north_0_0``
     - ``clknet_leaf_0_pclk``, 24, 5.3 um
     - ``clknet_leaf_0_pclk``, 5, 21.2 um
     - ``clknet_leaf_0_pclk``, 6, 45.4 um
   * - ``spare_north_0_1``
     - ``clknet_leaf_0_pclk``, 24, 14.6 um
     - ``clknet_leaf_2_pclk``, 8, 17.9 um
     - ``clknet_leaf_0_pclk``, 6, 148.6 um
   * - ``spare_north_0_2``
     - ``clknet_leaf_1_pclk``, 24, 9.5 um
     - ``clknet_leaf_5_pclk``, 8, 40.0 um
     - ``clknet_leaf_0_pclk``, 6, 342.5 um
   * - ``spare_north_0_3``
     - ``clknet_leaf_2_pclk``, 23, 5.2 um
     - ``clknet_leaf_7_pclk``, 8, 40.0 um
     - ``clknet_leaf_0_pclk``, 6, 536.9 um
   * - ``spare_north_0_4``
     - ``clknet_leaf_3_pclk``, 23, 4.8 um
     - ``clknet_leaf_9_pclk``, 8, 18.0 um
     - ``clknet_leaf_0_pclk``, 6, 730.8 um
   * - ``spare_north_0_5``
     - ``clknet_leaf_4_pclk``, 22, 4.8 um
     - ``clknet_leaf_10_pclk``, 8, 69.2 um
     - ``clknet_leaf_0_pclk``, 6, 924.7 um
   * - ``spare_north_0_6``
     - no such island
     - ``clknet_leaf_13_pclk``, 8, 8.3 um
     - ``clknet_leaf_0_pclk``, 6, 1,118.6 um

On ASAP7 the tree builder hangs each north flip-flop on a leaf whose buffer stands 4.8 to 14.6 um away, and the nearest ``pclk`` leaf buffer stands 4.8 to 10.3 um from each island's flip-flop, within the 12.5 um reach, so a second ``pclk`` register can be made by a clock move in every north island.
The IHP tree builder fills 14 of the 15 leaves to the limit of 8, so only ``spare_north_0_0`` keeps a leaf with room within 60 um.
A second ``pclk`` register near another IHP north island takes the flip-flop of the next island, one grid pitch of 194 um away.
The band holds six (ASAP7) or seven (IHP) ``pclk`` flip-flops, more than twice the two of its fix (section Size).
The flip-flops of ``clk`` cover the rest of the core within 22.90 um (ASAP7) and 232.07 um (IHP), within its reach, and stand up to 24.42 um and 250.97 um from points of the north band, which the ``pclk`` flip-flops cover within 11.29 um and 112.35 um.
A ``clk`` register in the north band therefore takes a ``clk`` flip-flop at up to that distance, or a north flip-flop whose clock pin moves to a ``clk`` leaf.
On these layouts sign-off's slack, clock and electrical checks passed on both kits.

By the Liberty's internal power at the typical corner a spare flip-flop draws about 0.8 uW on ASAP7 and 4.8 uW on IHP at the rate of ``clk``, so the 40 and 53 of them draw at most about 0.03 mW (0.2% of the block) and 0.25 mW (0.3%).
Each of the six and seven on ``pclk`` draws about a tenth (ASAP7) or a fifth (IHP) of that, at the rate of ``pclk``.
The leaves of the tree that drive them add to this, and the measured figures of release 1.3 are in the run record of the spare cells.

Check
"""""

``make check-spares``, one of the project checks of ``make signoff``, reads the final DEF, the placed DEF and the flow's spare list (``build/KIT/spares.txt``).
It counts spares by function and island, and finds for each function the core point farthest from a spare of that function, over the whole core and over the control bands, against the reach above.
It holds the flip-flops of ``clk`` to the reach over the core outside the north band and over the west, east and mac bands, and those of ``pclk`` over the north band.
It confirms that every spare input is on a tie net of its island, but for a flip-flop's clock, which must be on the tree of its island's clock, that every spare output is unloaded, and that each spare of the placed DEF stands in the final one with the same cell, place and orientation.
For each north island it gives the ``pclk`` flip-flop with its leaf, the leaf's sinks and the distance to the leaf's buffer, and the nearest ``pclk`` leaf with room, and it fails an island that has neither a spare flip-flop on the ``pclk`` tree nor a ``pclk`` leaf with room within the reach above.
With every spare flip-flop on ``clk`` it fails ``spare_north_0_4`` on the IHP layout of release 1.3, and six north islands on the IHP layout of commit 5e9417f.
CI runs the same check on the placed layout, where the spares already stand fixed and the flip-flops' clocks are on the root nets, so a grid that misses its reach fails before any routing.
The floorplan check also holds every listed spare at its place in the placed DEF and counts the spares in the placed utilization.
Sign-off needs no entry for the spares or their ties, and its configuration lists none: equivalence, structure and the electrical checks pass with them as they stand.

Power grid
----------

.. list-table::
   :header-rows: 1

   * - kit
     - signal layers
     - grid
     - static IR limit per rail
   * - ASAP7
     - M1 to M7
     - M1 rails, M8 and M9 straps, stacked vias
     - 3%
   * - IHP
     - Metal1 to Metal5
     - Metal1 rails, TopMetal1 and TopMetal2 straps
     - 2%

On ASAP7, M8 runs along the M1 rails, so only M9 crosses them.
Each rail is tapped by a via stack at every M9 strap of its net.
A rail carries about 1.6 uA per um at full load, and 70 ohm per um.
Sign-off computes power and the static drop at the typical corner and takes the percentage of that corner's supply, so the limit is 21.0 mV at 0.7 V on ASAP7 and 24.0 mV at 1.2 V on IHP.
The chip's mesh is allowed 3% from its bumps to a cell, and it needs a share of its own for three instances of the block, so the block holds its own drop to 1.5% (10.5 mV) per rail, which the sign-off configuration states as a goal.
Power and the drop are judged over the sustained decode of the workload run, since an average over the whole run, with its idle part, halves the current.

Sign-off feeds each net as an ideal supply along the whole length of its M9 straps, so the straps and the M8 ties carry no current in that analysis, and the drop lies in the rails and the stacks.
On the layouts of release 1.3, with the M9 pairs 15 um apart for each net, the worst point of both rails was a second-level ``clk`` buffer (BUFx16f, 53 uA) between two stacks, 17.0 mV on VDD and 19.1 mV on VSS.
The M1 rail took 86% and 90% of that, the whole stack under 2.5 mV, and V5, the only level with one cut, a third of the stack's part (record: Static drop of the ASAP7 grid on the layouts of release 1.3.1).
The rail's part grows with the square of the distance between the stacks of a net, so the grid closes them up rather than adding cuts, which could save at most 2 mV.
A line model of each rail, which reproduced sign-off within 0.06 mV on the 1.3 placement, gives these estimates.

.. list-table:: Estimated worst drop on the 1.3 placement, mV
   :header-rows: 1

   * - grid
     - VDD
     - VSS
   * - M9 pairs every 15 um (release 1.3, sign-off 17.0 and 19.1)
     - 16.97
     - 19.02
   * - stacks every 7.5 um
     - 10.42
     - 8.61
   * - stacks every 7.5 um, and a stack within 3.75 um of each rail end
     - 8.53
     - 8.61
   * - twice the cuts on every via of the stack
     - 16.00
     - 18.15
   * - every clock buffer and gate 1.8 um from a stack
     - 13.83
     - 11.28
   * - a second rail on M2 over M1, one V1 cut every 2 um
     - 8.86
     - 9.60

The grid of release 1.4 therefore closes up the stacks of each net to at most 7.5 um, which gives 16 pairs at 7.356 um over the ASAP7 core of 112.482 um.
Under a single large cell the rail's drop grows with the distance, and at a rail end beyond the last stack it is twice that of the same cell midway between two stacks, so the first and last stack of each net must stand within a quarter of the pitch of the core edges.
The M9 straps are therefore 0.8 um wide, in VDD and VSS pairs 1.32 um apart, centre to centre, with 0.52 um between them, above the 0.5 um that M9 needs beside a line over 0.5 um wide.
The first VDD strap lies on the west core edge and the last VSS strap on the east one, so the rail ends lie 0.40 and 1.72 um (west) and 1.74 and 0.42 um (east) from their last stacks, within 1.84 um, a quarter of the pitch.
The script derives the count and the pitch from the core's width.
A line model of one rail with the 53 uA buffer of release 1.3 midway between two stacks at this pitch gives 8.9 to 9.3 mV, 1.2 mV inside the goal, with the background current of release 1.3 around it.
The stacks rise from 2,352 to 4,704, 16 on each of the 147 rails of each net.

A column of stacks stands on every rail of its net, 0.54 um apart.
Its landing pads on M5 to M7 are 54 nm wide, so the wide-metal spacing of 72 nm applies around them, and a column blocks 0.42 um of M3, 0.53 um of M5 and 0.55 um of M7.
The 32 columns take 12.0%, 15.1% and 15.6% of the vertical tracks on those layers, against 6.0%, 7.5% and 7.8% with the 16 columns of release 1.3, and 13.6% in the band of the register exchange.
Along the horizontal layers each column blocks 42 to 43% of the M6 tracks and 16 to 18% of the M4 tracks locally, and the rail's own track on M2, so the row nets that run from the ACS column to the slices cross 22 columns instead of 11 and jog at most of them.
The straps cover 23% of M9, which carries no signal, and M8 keeps its narrow ties 21.06 um apart.
No supply metal is added below M8 beyond the cells' rails and the stacks, as the requirements put the grid on M8 and M9.
The grid is judged on the routed layout against release 1.3: global-route overflow, router markers after detailed routing, wire and vias on M4 and M6, and setup of the row update and ACS paths, and then sign-off's power and drop checks on the routed DEF, since the clock wires carry most of the clock tree's power.
Should routing fail, the fallback keeps the pitch of release 1.3 in the slice band and closes up the stacks only where the line model needs them.

Two fixes stay in reserve, should the first miss 1.5%: a smaller pitch in the bands where the model reads highest, and V5 with three cuts, which fit the present M5 pad and save about 0.3 mV.
A second follow-pin rail on M2 would halve the rail's resistance, but it is supply metal on a signal layer, which the requirements do not allow.
Clock buffers and gates placed beside a stack were left out, because the grid is built before placement and the tree builder places the buffers, and smaller clock leaves change nothing at a buffer of the second level.

The scan flops and clock gates hold V1 cuts of their own 27 nm from the rail, and the grid is built before they are placed.
Before detailed routing, each stack's M1 to M2 via is therefore moved along its rail, by at most one site, so that its cuts keep 30 nm corner to corner from every such cut (the kit's V1.S.3), and V1 is blocked for the router 40 nm around them.
The stacks are counted as routing blockage on M2 to M7.
The M9 straps have the layer above them free, so the chip connects to them along their length, and the drop that sign-off judges is then the block's own.
The Pad layer above M9 runs east to west, so the chip feeds each strap where one of its Pad lines of that net crosses it, and the strap carries the current between those crossings.
A strap of 0.8 um carries about 1.64 mA over its 79 um at full load, at 0.5 ohm per um, so crossings at most 20 um apart for each net add about 0.5 mV, which is part of the chip's share.
The drop limit covers the whole supply path of each rail, so the chip's grid above the M9 straps may add only what the block leaves.

On IHP, TopMetal2 lines wider than 5 um that run side by side for more than 50 um are kept 5 um apart, as the kit's rule TM2.bR requires.
This holds for the straps and the rings alike, and it is measured on the final layout.
The grid uses 2.2 um TopMetal1 straps and 6.0 um TopMetal2 straps at 75.6 um for each net, so neighbouring TopMetal2 straps are 31.8 um apart.
TopMetal2 is the top layer, so the chip can reach the straps only at their ends, and they run to the west and east die edges.
Fed at both ends only, the block's drop roughly doubles but stays within a quarter of the limit, and the chip's grid may add the rest.

.. list-table:: Static drop at full load on the typical supply, the block's and the chip's share (release 1.5 layouts)
   :header-rows: 1

   * - kit and rail
     - limit
     - block's drop, fed along the straps
     - left for the chip
     - block's drop, fed at the die edge only (analysis)
   * - ASAP7 VDD
     - 3%, 21.0 mV of 0.7 V
     - 1.04%, 7.30 mV
     - 1.96%, 13.7 mV
     - 2.45%, 17.1 mV, over the block's share of 1.5%
   * - ASAP7 VSS
     - 3%, 21.0 mV
     - 0.89%, 6.20 mV
     - 2.11%, 14.8 mV
     - 2.25%, 15.7 mV, over the block's share of 1.5%
   * - IHP VDD
     - 2%, 24.0 mV of 1.2 V
     - 0.15%, 1.77 mV
     - 1.85%, 22.2 mV, or 1.65%, 19.8 mV at the die edge
     - 0.35%, 4.15 mV
   * - IHP VSS
     - 2%, 24.0 mV
     - 0.15%, 1.77 mV
     - 1.85%, 22.2 mV, or 1.64%, 19.7 mV at the die edge
     - 0.36%, 4.32 mV

On the layouts of release 1.3 the ASAP7 block dropped 2.43% on VDD and 2.73% on VSS fed along its straps, and 3.75% and 3.72% fed at the die edge.
The chip connects at Pad-layer crossings along the M9 straps on ASAP7, whose strap drop at a crossing pitch of 20 um comes out of the fourth column, and at the die edge on IHP, so the chip's share is the smaller figure of that column on IHP.

Threshold voltage
-----------------

ASAP7 cells come in RVT, LVT and SLVT flavours of the same layout.
The mesh chip's standby leakage budget allows at most 25% SLVT cells and asks for at least 35% RVT, counted over every cell of the final netlist with taps, fillers and decaps left out.
Timing is closed first, and the Vt mix is then measured on the final netlist.

Every stage may use all three flavours.
Synthesis maps at the slow corner against the full period, and most of its cells come out RVT.
Repair in placement, after the tree and at global route mixes the flavours, while the clock tree and hold repair came out RVT.
No flavour is barred, because only the ACS loop and the row update need SLVT, and they hold a small share of the cells.
On the global routes, after setup repair, every cell with slack to spare takes the smallest cell of its family and the highest threshold voltage with which each of its pins keeps 15 ps of setup slack, which moves the mix further towards RVT (from 80.84% in release 1.0.1).
The mix lies far inside both limits, so no stage on the routed database swaps flavours.

.. list-table::
   :header-rows: 1

   * - cells, by the class that ``make cell-breakdown`` gives them
     - RVT
     - LVT
     - SLVT
   * - flip-flops and clock gates
     - 4,796
     - 181
     - 350
   * - logic and inverters from synthesis
     - 22,613
     - 1,649
     - 796
   * - logic added in layout, repair buffers and tie cells
     - 1,422
     - 104
     - 107
   * - clock tree
     - 245
     - 0
     - 0
   * - hold buffers
     - 348
     - 0
     - 0
   * - port buffers
     - 124
     - 1
     - 1
   * - all, 32,737 cells
     - 90.26%
     - 5.91%
     - 3.83%

The table counts the final netlist of release 1.1, and the percentages are those of the Vt mix check in the release run.

Sizing
------

W is set once for both kits after the first synthesis on both.
The chosen W is the legal value whose instance counts come nearest the plans of 45,000 (ASAP7) and 29,000 (IHP), judged by the larger of the two relative errors.
Timing, the drain rule and the buffer depth all follow from W through the rules above.

.. list-table::
   :header-rows: 1

   * - figure
     - ASAP7
     - IHP
   * - W
     - 12
     - 12
   * - instances at that W, first synthesis
     - 30,298
     - 41,779
   * - instances, synthesized netlist of the frozen RTL
     - 30,928
     - 42,400
   * - instances, final layout
     - 32,737
     - 49,791
   * - die outline
     - 116.802 x 83.430 um (1.400:1)
     - 1,381.440 x 986.580 um (1.400:1)
   * - core outline
     - 112.482 x 79.110 um
     - 1,358.400 x 963.900 um

Both counts grow with W, and ASAP7 lies below its plan while IHP lies above it at every legal W, so the smallest window wins.
At W = 12 neither kit is near its plan: ASAP7 is 33% below and IHP 44% above.
The counts for every W tried are in the run record on window sizing.
These outlines were sized at 1.4:1 from the synthesized area of the frozen RTL at 52% utilization (52.1% on both kits).
They are now fixed figures in each kit's flow settings, so a changed netlist cannot move the die, and the floorplan measures the utilization instead of setting it.

The counts are those of the synthesized netlist and the final layout of both kits of release 1.1.
Taps, fill and decap are left out.
The IHP netlist holds 1,648 buffers that synthesis builds for the library's fanout limit of 8, and 40,752 cells without them, 1.32 times the ASAP7 count.
Most of the rest of that ratio comes from the ACS array, whose adders and compares map to full adders and majority gates on ASAP7, which the IHP library lacks.
Setup repair of the ACS array makes most of the IHP growth from synthesis to layout, and the final count moves by several hundred cells from one layout run to the next.
Logic that synthesis shares between two ACS units is placed in the tile of the units that it drives, which took about 2,250 instances off the IHP count, and cells are sized down on the global routes where slack allows.
Release 1.0.1 held every IHP data slew under 0.75 ns in layout, which added about 2,400 of them, until the LLR store stood beside its reader and the bound was dropped for release 1.1.
The run record on instance counts breaks these counts down by function.

RTL freeze
----------

The RTL is frozen at commit 7ac6c98, which set W = 12.
The first layouts to GDS and the first whole sign-off runs of both kits called for no RTL change, only changes to the constraints and the layout scripts.
A later RTL change needs a reason from a sign-off report, a review finding or a failing test, and the same review as the plan.
Release 1.1, commit 8b6ee84, is the frozen design of the layouts.
Release 1.2 adds EXT_SCALE (section Output stage) as a change of function on those layouts, without a new run from synthesis (section Engineering change of release 1.2).
Release 1.3 implements the same RTL again by the whole flow from synthesis, with spare cells (section Spare cells), and its final database is the start of later metal-only changes.
Release 1.3.1 makes privileged-only settings writes as the first such change (section Engineering change of release 1.3.1).
Release 1.4 takes that change into the RTL and implements both kits again by the whole flow, with a new ASAP7 power grid (section Power grid).
Release 1.5 gives the input W + 13 credits and registers the status word one edge later (sections Flow control and Clock-domain crossings), for two faults at the ports that failing tests show, and implements both kits again by the whole flow.

Metal-only changes
------------------

The flow of release 1.5 holds no change stage.
The next metal-only change starts from the final database of release 1.5 with the change stage and the make targets of commit a8fbb3b, a change list for this release's netlist, its RTL and testbench changes as a patch that make applies to a copy of the sources, and a sign-off configuration of its own with a ``[frozen]`` section and its goals, as the requirements ask.
The spares of release 1.5 are listed in its hand-off views (section Spare cells).

Engineering change of release 1.3.1
-----------------------------------

Release 1.3.1 let only privileged accesses write the settings (Fustian-SOVA ports and registers, section Registers).
It was a metal-only change on the final layouts of release 1.3, made from that release's spare cells, and it is a stage of the flow at commit a8fbb3b, which ``make signoff`` at that commit runs after rebuilding release 1.3.
Release 1.4 takes its RTL, model and testbench changes into the sources and replaces its layouts by a full implementation, in which the five spares that the change used are spares again.

``apb_regs`` reads ``pprot[0]`` and adds one term to its error condition, a write with ``pprot[0]`` at 0.
``pslverr`` is registered from that condition at the edge that ends the setup phase, and the write enable of the access phase already requires ``pslverr`` at 0, so the one term gives the error response, keeps ``CTRL``, ``SCALE`` and ``TIMEOUT`` and starts no settings transfer, at every offset and with every strobe pattern.
The term holds ``pwrite``, so no read changes, and the read data, which also depends on the error condition, is unchanged for every read.
The rule therefore depends on ``pslverr`` being registered before the access phase, and a later change to that timing must keep the write enable behind it.

In the 1.3 netlist only the next state of the ``pslverr`` register changed, to the start next state or ``psel & pwrite & !pprot[0]``.
The change connected five spares of three north islands on each kit: the port buffer nearest the ``pprot`` pins, a NAND2, two NOR2 and an inverter.
A change list of instance, pin and net for each kit was read by the change stage, which failed on any connection that was not a spare's or a moved input of a design cell, and routed again only the nets of the change (14 on ASAP7 and 13 on IHP), with no cell added, removed, moved or resized.
The change had a sign-off configuration of its own on each level, with the locked limits, a ``[frozen]`` section that kept the base layers, clock tree, ports, pins, pin order, outline and the grid layers, and goals of 0 cells changed and at most 16 and 15 nets routed again.
The run record Engineering change of release 1.3.1 gives its figures and faults.

Engineering change of release 1.2
---------------------------------

The change was a stage of the flow at commit 9a8471f, which ``make`` at that commit runs, and release 1.3 replaces its layouts by a full implementation.
The RTL change adds 88 flip-flops, removes 10 and changes the next-state function of 332 more.

.. list-table::
   :header-rows: 1

   * - unit
     - new registers
     - changed registers
   * - ``apb_regs``
     - ``config_ext_scale`` (2)
     - ``prdata[5:4]``, which read ``EXT_SCALE`` at ``SCALE``
   * - ``config_sync``
     - ``config_hold[22:21]`` and ``config_ext_scale`` (2) on the ``clk`` side
     -
   * - ``llr_input``
     - ``step_ext_scale`` (2), the pass's value
     -
   * - ``llr_store``
     - ``stored[14:13]`` in each of the 32 entries, ``store_ext_scale`` (2)
     -
   * - ``output_stage``
     - ``out_difference_a``, ``out_difference_b`` (12), ``out_ext_scale`` (2), in place of ``out_ext_a`` and ``out_ext_b`` (10), which are removed
     -
   * - extrinsic ``stream_fifo``
     -
     - bits 0 to 9 (the extrinsic pair) of the 32 entries and of ``head_data`` (330)

The start of the change on each kit is the final database of release 1.1, which ``make`` rebuilds from commit 8b6ee84 with that commit's own flow.
Its DEFs equal those of the release byte for byte.
The 1.2 RTL is synthesized with the settings of release 1.1.
Each new field lies above the existing bits of its word, so that every register of release 1.1 keeps its name and meaning.
New and removed registers are found by name, and changed registers by their next-state functions, which are compared by random patterns over the register outputs and ports of both netlists.
Because the patterns can miss a change under a rare condition, the changed registers are also listed in the flow, and a change that the patterns find outside the list stops the stage.
The fan-in cone of each of them in the new netlist is copied into the start database up to registers and ports, and it stops earlier at a net of the start that computes the same function, such as the write enables of the LLR store.
A match is taken only where the two nets depend on the same register outputs and ports, at most 20 of them, and give the same value for every combination, because random patterns miss a difference under a rare condition such as one address.
Where the start's cell that drives a changed register's data pin is the same cell as in the new netlist and drives nothing else, only those of its inputs that differ move, so the buffer entries keep their select cells and only their data inputs move to the scaled pair.
Other data pins of changed registers move onto the copies.
Removed registers leave their scan chains, which close over them.
Of the cells that drove those pins before, those that then drive nothing are removed, and so on back through their cones.
The new cells of the output stage's critical path, the cones of ``out_difference_a`` and ``out_difference_b``, are copied whole up to registers and ports, so that the repair can size the path as a whole rather than around start cells that it must keep.
The new cells are placed at the centre of the cells that they connect, spread over bins of the core (5 um on ASAP7, 10 um on IHP) so that no bin holds more than 70% (ASAP7) or 90% (IHP) of cell area, and detailed placement legalizes them with every start cell locked.
A new flip-flop takes its clock from a leaf of its clock-gate group that has room under the IHP library's fanout limit of 8 and whose buffer stands within 60 um on IHP, the nearest such leaf first.
Where no leaf qualifies, the buffers from the nearest ancestor net with room down to the nearest register's leaf are copied beside the new flip-flop, so the new leaf has as many stages as the others.
The flip-flop joins a scan chain of its own clock just ahead of the nearest flip-flop of that chain, so that no chain changes clock and no chain ends anew, and takes a scan enable net with room under the fanout limit.
A start net that the patch loads beyond the fanout limit drives its new loads through buffers.
The fill is taken out and added again, and only the nets whose pins changed or moved are routed again.
Setup and hold are repaired on the paths of the patch, first on the placement and then on the extracted routes, with every start cell and every net that joins only start cells held.
Each round aims at 20 ps (ASAP7) or 0.1 ns (IHP) of setup slack, and the rounds on the extracted routes stop once setup slack is positive and hold slack is at least 5 ps (ASAP7) or 0.03 ns (IHP), after two rounds on ASAP7 and four on IHP at most.
The stage extracts with sign-off's cut resistance and capacitance factors, as the route stages do.

The equivalence check of sign-off proves the result against the new netlist, so a function matched wrongly by its patterns would fail it.
Sign-off compares the result with its start in a ``[frozen]`` section that keeps the ports, pin shapes, pin order, outline, placement and clock tree.
Removed cells and the new clock sinks are listed as exceptions with their reason.
The synthesized 1.2 netlist is the reference of the equivalence check, and the RTL check holds the layout against the 1.2 RTL.
The change must move no start cell, resize or remove cells only on the paths of the patch, and route again no more than 2% of the start's signal nets beyond the patch's own.
On ASAP7 the new cells keep the V1 spacing at the rail stacks.
Every limit of release 1.1 applies unchanged, with the same constraints and power window.
