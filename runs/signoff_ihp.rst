Whole sign-off of sova_ihp
==========================

``signoff run signoff/sova_ihp.toml --out build/signoff_full/ihp`` was run whole on the final layout
(``8_final``, W = 12, with the scan outputs behind an AND with ``test_mode`` and a port buffer), in
41 minutes at eight threads. The verdict was SIGNOFF FAIL. Every group but slack failed only because
its row in ``signoff/pending`` no longer failed: DRC with the main and the extra rules, LVS,
antennas, the grid, power (48.2 mW) and IR drop, the gate-level bench on the final netlist and the
equivalence checks all passed. The one item that failed on its own:

.. code-block:: text

   fail setup/func/slow_1p08V_125C: -0.21185 ns (at least 0),
        u_llr_store.read_pointer[1]$_DFFE_PP_/Q to u_llr_store.store_llr_a[3]$_DFFE_PP_/D;
        17 of 10544 endpoints miss, by 1.498 ns in all
   figures: setup_slack_ns=-0.21185 hold_slack_ns=0.050145 power_mw=48.17

.. code-block:: text

        1   85.0739    1.5335    1.2886    4.2543 v u_llr_store._1698_/Y (sg13g2_nand4_1)
        1   45.7696    1.3217    1.5129    5.7672 ^ u_llr_store._1709_/Y (sg13g2_nor4_1)

Diagnosis
---------

The LLR store's read select gathers the stored LLRs from along the south edge, and two weak gates
of the select drove 85 fF and 46 fF of routed wire with edges of 1.5 and 1.3 ns. The flow had
extracted this layout at +0.00 ns with the platform's ``rcx_patterns.rules`` at nominal
capacitance. Sign-off extracts with ``IHP_rcx_patterns.rules`` and reads the slow corner with
1.12 times its capacitance (0.88 at the fast corner), so the flow's estimates and repairs were
about 12% light on every wire.

Fix
---

The flow now gives each corner sign-off's capacitance factor in its estimates (slow 1.12, fast
0.88), extracts with the rules that sign-off reads, and keeps 0.15 ns in hand in the setup repair
at global routing. ``signoff run --only slack,electrical`` on that layout:

.. list-table::
   :header-rows: 1

   * - layout
     - setup at slow
     - hold
     - failing endpoints
     - cell area
   * - first 8_final
     - -0.212 ns
     - +0.050 ns
     - 17
     - 749,095 um2
   * - corner capacitance and setup margin
     - +0.074 ns
     - +0.066 ns
     - 0
     - 774,607 um2

The repair at global routing added 1,531 buffers, and cell area rose by 3.4%.

Second whole run
----------------

The whole run on the rebuilt layout (36 minutes) passed every check on its own: setup +0.074 ns and
hold +0.066 ns in both modes at every corner, DRC with the main and the extra rules, LVS, antennas,
the grid, power (51.1 mW) and IR drop, the gate-level bench and equivalence. Its verdict was still
SIGNOFF FAIL, because the run read ``signoff/pending`` as it stood when it began, with 22 rows that
no longer fail, and ``record`` stays open until a whole run passes. Those rows are now removed.

.. code-block:: text

   figures: cell_area_um2=7.7461e+05 wire_length_um=3.0917e+06 power_mw=51.11 period_ns=5.2083
            setup_slack_ns=0.073609 hold_slack_ns=0.065798 timed_endpoints=26436

Third whole run: SIGNOFF PASS
-----------------------------

The third whole run, without ``--record``, read the same layout and the committed
``runs/signoff.csv``, and printed SIGNOFF PASS (60 minutes with ``-j 4``, while other work shared the
machine). Its figures equal the second run's, so the record check passed on all 24 figures. The run
was made at commit 8f6ff07, before the fixed outline and the MAC buffer's place changed the IHP
layout, so it signs off that earlier layout only.

.. code-block:: text

   PASS  lvs          8 of 8 items passed
   PASS  slack        30 of 30 items passed
   PASS  drc          3 of 3 items passed
   PASS  goals        3 of 3 items passed
   PASS  record       24 of 24 items passed
   figures: die_area_um2=1.3629e+06 power_mw=51.11 setup_slack_ns=0.073609 hold_slack_ns=0.065798
   SIGNOFF PASS sova_ihp: 29 passed; not applicable: frozen, macros, rebuilt, levels, faults

Fourth whole run: SIGNOFF PASS on the new layout
------------------------------------------------

The fourth run read the layout with the fixed outline, the MAC buffer beside its pins and the
0.75 ns slew bound (record: IHP slew bound in layout), with ``--record`` at commit e4dfbdd (55
minutes with ``-j 6``). It passed all 28 checks that apply and wrote the figures: setup +0.151 ns,
hold +0.036 ns, 788,048 um2 of cells. The power check then gained the bench's load window (608 to
9,571 ns), and ``--record --only power,ir`` renewed those two figures: 103.79 mW at full load, with
a static drop of 0.27 % on VDD and 0.20 % on VSS.

.. code-block:: text

   PASS  slack        30 of 30 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          8 of 8 items passed
   SIGNOFF PASS sova_ihp: 28 passed; not applicable: frozen, macros, rebuilt, levels, faults, record
   PASS  power        4 of 4 items passed   (activity counted from 608 to 9571 ns of the run's 20417.8)
   PASS  ir           2 of 2 items passed
   figures: power_mw=103.79
