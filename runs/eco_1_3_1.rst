Engineering change of release 1.3.1
===================================

Release 1.3.1 lets only privileged accesses write the settings (Fustian-SOVA ports and registers,
section Registers) by a change in the metal layers alone on the final layouts of release 1.3
(Fustian-SOVA specification, section Engineering change of release 1.3.1). The change stage is
``flow/eco.tcl``, run by ``make eco-asap7`` and ``make eco-ihp`` on the change lists
``eco/privileged_writes_asap7.txt`` and ``eco/privileged_writes_ihp.txt``, and sign-off holds its
result against the 1.3 layout in the configurations ``signoff/sova_asap7_eco.toml`` and
``signoff/sova_ihp_eco.toml``.

Runs
----

.. list-table::
   :header-rows: 1

   * - run
     - what was run
   * - change stage
     - ``make eco-asap7`` and ``make eco-ihp`` on the 1.3 final databases, which ``make`` had rebuilt unchanged
   * - layout checks of the change
     - ``signoff run signoff/sova_KIT_eco.toml --only`` every layout and logic check ``--out build/signoff_eco/KIT``
   * - spare check of the change
     - ``make check-spares KIT=KIT FINAL=9_eco SPARE_CHANGES=eco/privileged_writes_KIT.txt SPARE_SPENT=buf``
   * - clock move, trial outside the release
     - ``flow/eco.tcl`` with a one-line change list that moves ``spare_north_0_1_flop_0/CLK`` to a ``pclk`` leaf, in a
       scratch build folder

The change stage takes 22 s on each kit at 4 threads. It routes again the 14 (ASAP7) and 13 (IHP) nets
of the change and no other: the final DEF differs from the 1.3 DEF in exactly those nets and in no
component.

Faults and fixes
----------------

.. list-table::
   :header-rows: 1

   * - seen
     - cause
     - fix
   * - ``[ERROR ODB-0370] Attempt to disconnect term A of dont_touch instance spare_north_0_3_buf_0``
     - the place stage marks combinational spares dont_touch, and the database refuses to change their pins
     - the stage clears dont_touch on each used spare and on the nets that it joins before it moves a pin
   * - the first change list took both NOR2 of ``spare_north_0_1``, which left points of the north band 18.87 um
       (ASAP7) and 202.02 um (IHP) from a NOR2, and the spare check only reported the reach after a change
       (review finding R4)
     - the list took the gates from the island nearest the register alone
     - each gate takes the island with the least wire among those that keep a spare of its function, so the first
       NOR2 comes from ``spare_north_0_2``; the spare check fails on any function over its reach but the buffer that
       the change spends, and on the first list it fails with ``nor2 is 18.87 um from (31.16 81.27) in the control
       bands, over 12.5 um``
   * - a ``pclk`` register could not be made from a spare flip-flop, whose clock pin is on a ``clk`` leaf (R1)
     - the stage took every spare input for a tied one
     - the stage lets a spare clock pin move from one clock net to another; a trial on both kits routed two nets with
       no violation, slew 20.8 ps (ASAP7) and 49 ps (IHP) at the slow corner, arrival within 1 ps of the leaf

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - ASAP7
     - IHP
   * - spares used, islands
     - 5, ``spare_north_0_1``, ``_0_2``, ``_0_3``
     - 5, ``spare_north_0_1``, ``_0_2``, ``_0_4``
   * - nets routed again, of them neighbours
     - 14, 0
     - 13, 0
   * - detailed-route violations, antenna violations
     - 0, no antenna rules
     - 0, 0
   * - setup slack of the ``pslverr`` data path, the stage's timing
     - 4,134.6 ps
     - 8.17 ns
   * - hold slack from ``pprot[0]``, the stage's timing
     - 20.6 ps
     - 0.29 ns
   * - longest new wire
     - 19.1 um
     - 390.1 um
   * - north band reach of a buffer after the change
     - 19.32 um, over 12.5 um
     - 202.93 um, over 125 um
   * - sign-off, whole runs with ``--record`` (``signoff run signoff/sova_KIT_eco.toml --record``)
     - SIGNOFF PASS, 28 checks
     - SIGNOFF PASS, 29 checks
   * - static drop at full load, typical corner, VDD and VSS, change layout against release 1.3
       (``signoff run -j 4 signoff/sova_asap7_eco.toml --only power,ir`` beside ``signoff/sova_asap7.toml``
       on the 1.3 layout, at 57ab677; record: Static drop of the ASAP7 grid on the layouts of release 1.3.1)
     - 2.43 % (17.0 mV) and 2.73 % (19.1 mV), both at ``clkbuf_2_2__f_clk``, against 2.43 % and 2.73 % at the
       same buffer on 1.3
     - not run

The whole runs with ``--record`` read the change layouts and the patched sources at commit 7aa5f63,
whose testbench was an earlier state of the one described below. The release run (record: Release
1.3.1) read the testbench of a8fbb3b, which lacked only the writes after a reset.
Their IHP run still took the power window of release 1.3 (608 to 9,571 ns), while the patched
bench's workload run loads from 624 to 9,587 ns. The start-up reads wait a random one or two
``pclk`` cycles, and the patched RTL or the patched bench alone moves the random stream, so the
change configuration now takes the new window.

Testbench
---------

The patch turns every ordinary write of the bench into a privileged one (``pprot[2:1]`` still
random), keeps reads at a random ``pprot``, and expects ``pslverr`` and no change for any
unprivileged write. Its run ``+test=privilege`` reads every offset class (the five registers,
outside the table, unaligned) with all eight ``pprot`` values, writes 112 unprivileged accesses
between passes (every class with all 16 strobe patterns), writes two more behind every settings write
during the ``ext_scale`` passes and in 56 rounds while a transfer is in flight, and times nine rate
writes so that any extra transfer would delay the load past the next pass start. It checks the
read-back of ``CTRL``, ``SCALE`` and ``TIMEOUT`` after each, and the decoded outputs of every pass.

.. list-table::
   :header-rows: 1

   * - run
     - result
   * - all 12 runs on the patched RTL, both kits
     - BENCH PASS, 4.1 to 5.4 s of simulation wall time in all
   * - ``+test=privilege`` on the 1.3 RTL
     - BENCH FAIL: 1,089 of 11,097 APB checks (first ``write 000 prot 000: pslverr 0, expected 1``) and every pass
       after an unprivileged write decoded with the wrong settings
   * - four scratch RTL variants: a transfer started by an unprivileged write, another transfer chained to the
       one in flight, the rule on ``pprot[1]``, the error term without ``pwrite``
     - each fails the run (the chained transfer in 5 of the 9 timed passes)
   * - mutants on the patched RTL (ASAP7 level)
     - 29 of 30 and 18 of 20, the three survivors of release 1.3 (``tb/README.rst``); none was drawn in the new term,
       which the variants above stand in for

Writes after a reset
--------------------

Review finding R5 asked for unprivileged writes right after each reset, and the bench's
``privilege`` run took them on after the release run had started. After ``presetn`` alone, 12 times
between passes with settings other than the reset values held before it, the first access is an
unprivileged write to ``CTRL``, ``SCALE`` or ``TIMEOUT`` whose setup phase starts at the first,
second or third falling ``pclk`` edge after the pin. It must get ``pslverr``, and the read-back
and the passes after it must show the reset values. Nine of these resets are followed by a
privileged write timed just after the transfer of the reset values, whose pass starts after the
short load bound, so a transfer started by the unprivileged write would hold back its load. After
``rst_n`` alone, at 12 phases against ``pclk``, an unprivileged write at the same edges must get
``pslverr`` and change nothing, the pass offered in the first cycle must run at the settings held
before, and ``llr_ready`` must rise within 12 ``pclk`` and 12 ``clk`` cycles.

.. list-table::
   :header-rows: 1

   * - run
     - result
   * - all 12 runs on the patched RTL, both kits
     - BENCH PASS, 5.7 s (ASAP7) and 5.5 s (IHP) of simulation wall time in all, load windows unchanged
   * - the privilege term ignored until the first access after ``presetn``
     - BENCH FAIL, 33 APB and 4,488 output mismatches
   * - the privilege term ignored while ``CONFIGURED`` reads 0, after ``rst_n``
     - BENCH FAIL, 19 APB and 2,756 output mismatches
   * - the first write after ``presetn`` starts a transfer although refused
     - BENCH FAIL, the 9 timed passes ran at the old ``SCALE`` (4,176 output mismatches)
   * - mutants on the patched RTL (ASAP7 level)
     - 29 of 30 and 18 of 20, the same three survivors
   * - the bench on the resynthesized patched RTL and on the change layout's netlist, from three random starts and
       from all ones (``signoff run signoff/sova_KIT_eco.toml --only design,bench,gatesim`` at efdbef8)
     - gatesim 24 of 24 items passed on each kit

Not covered or weak
-------------------

* The release run's bench, at commit a8fbb3b, made no unprivileged write in the first cycles after a
  reset (review finding R5). The bench of the patch gained those cases after that run (below), so
  the release run did not run them.
* After ``rst_n`` the ports bound neither the start nor the number of the ``pclk`` side's resends, so
  a transfer started by an unprivileged write in the first cycle after ``rst_n`` cannot be timed, and
  after ``presetn`` the timed write rests on the bench's own reading that the transfer of the reset
  values starts at the first ``pclk`` edge out of reset, which the ports and registers document does
  not state.
* The ports and registers document bounds the load of a write but gives no length of a transfer,
  so that no other transfer follows an unprivileged write is seen only through the short load bound
  of the nine timed rate writes, and no ``SCALE`` or ``TIMEOUT`` write is timed that way.
* An extra transfer of unchanged values is invisible at the ports outside those timed writes.
* The rule rests on the write enable's use of the registered ``pslverr`` and on ``pprot`` being
  stable from the setup phase to the access phase, as APB requires; a later change to when
  ``pslverr`` is registered would break it unseen by the equivalence check, which compares against
  the RTL.
* After the change the north band's buffer reach near the ``pprot`` pins is 19.32 um (ASAP7) and
  202.93 um (IHP), over the band's 12.5 and 125 um.
* The moves of a spare clock pin to a ``pclk`` leaf ran only as a trial, outside the release.
