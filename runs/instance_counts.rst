Instance counts by function
===========================

IHP grew from 42,400 cells at synthesis to 51,987 in the final layout, and its synthesis gave 1.38
times the ASAP7 count. This record breaks both counts down by function, looks for cells that serve
no function, and corrects the planned counts of the specification.

``make KIT=asap7 cell-breakdown`` (or ``ihp``) runs ``flow/cell_breakdown.py`` on the synthesized
netlist, the final netlist and the final DEF. The function of each cell comes from the slow
Liberty (registers, clock gates, tie cells, buffers, inverters and other logic) and, for taps,
fill, decap and antenna diodes, from the class of its LEF macro. The step that added a buffer or a
gate comes from its instance name: synthesis names its cells ``_N_``, and the router names what
it adds by the repair (``rebuffer``, ``fanout``, ``load_slew``, ``max_cap``, ``remap``,
``hold``), the clock tree (``clkbuf_``) and the port buffers (``input``, ``output``). Every cell
must fit exactly one class, or the target fails. ``make KIT=ihp cell-breakdown-doctored`` renames
one repair buffer of the final netlist and shows the target failing on it. The instance counts
below leave out taps, fill and decap, as the final netlist does.

Counts before and after
-----------------------

Before is the layout of each kit at the start of this work, after is a rebuild from main with
the ASAP7 period of 1.0416 ns, the fixed die outlines and the MAC buffer's new place (commit
e6f0ce1). This work changed no layout script in the end, so the differences come from those
changes and from the spread of repair described below.

.. list-table:: ASAP7
   :header-rows: 1

   * - class
     - synthesized, before
     - final, before
     - synthesized, after
     - final, after
   * - flip-flops
     - 5,230
     - 5,230
     - 5,230
     - 5,230
   * - clock gates
     - 97
     - 97
     - 97
     - 97
   * - logic from synthesis
     - 18,989
     - 18,407
     - 19,187
     - 18,475
   * - logic added in layout
     - 0
     - 905
     - 0
     - 987
   * - buffers from synthesis
     - 9
     - 0
     - 9
     - 0
   * - inverters from synthesis
     - 6,343
     - 6,211
     - 6,404
     - 6,271
   * - repair buffers and inverters
     - 0
     - 1,061
     - 0
     - 1,032
   * - hold buffers
     - 0
     - 507
     - 0
     - 375
   * - clock tree buffers and inverters
     - 0
     - 237
     - 0
     - 238
   * - port buffers
     - 0
     - 126
     - 0
     - 126
   * - tie cells
     - 1
     - 13
     - 1
     - 13
   * - instances
     - 30,669
     - 32,794
     - 30,928
     - 32,844
   * - taps
     - 0
     - 1,176
     - 0
     - 1,176
   * - fill
     - 0
     - 17,551
     - 0
     - 17,458
   * - decap
     - 0
     - 19,862
     - 0
     - 19,995

.. list-table:: IHP
   :header-rows: 1

   * - class
     - synthesized, before and after
     - final, before
     - final, after
   * - flip-flops
     - 5,230
     - 5,230
     - 5,230
   * - clock gates
     - 97
     - 97
     - 97
   * - logic from synthesis
     - 29,720
     - 26,376
     - 27,767
   * - logic added in layout
     - 0
     - 5,449
     - 2,971
   * - buffers from synthesis
     - 1,648
     - 566
     - 507
   * - inverters from synthesis
     - 5,703
     - 4,643
     - 4,846
   * - repair buffers and inverters
     - 0
     - 7,728
     - 7,931
   * - hold buffers
     - 0
     - 123
     - 40
   * - clock tree buffers and inverters
     - 0
     - 994
     - 1,096
   * - port buffers
     - 0
     - 126
     - 126
   * - tie cells
     - 2
     - 655
     - 655
   * - instances
     - 42,400
     - 51,987
     - 51,266
   * - fill
     - 0
     - 58,480
     - 58,539

Neither kit has antenna diodes. The IHP flow places no taps, and no decap, since its decap cells
break rule M1.b. The logic added in layout is the logic that setup repair rebuilt
(``remap``) and the nine gates at the scan chain ends.

Synthesis
---------

IHP synthesis holds 1,648 buffers and ASAP7 nine. Synthesis builds a tree of buffers wherever a
signal has more readers than the library's fanout limit (8 on IHP) and leaves it for placement to
build anew. Without them the ratio of the current netlists falls from 1.37 to 1.32. The rest of the ratio
is mapping. ASAP7 maps the metric adders and compares of the ACS array to 2,455 full adders and
majority gates, which the IHP library lacks, so its ACS array takes 1.48 times as many cells on
IHP.

.. list-table:: Synthesized cells by unit, current netlists
   :header-rows: 1

   * - unit
     - ASAP7
     - IHP
     - IHP fanout buffers
     - ratio without buffers
   * - ACS array
     - 13,124
     - 19,921
     - 458
     - 1.48
   * - register-exchange array
     - 6,612
     - 7,956
     - 517
     - 1.13
   * - best-state search
     - 3,961
     - 5,234
     - 15
     - 1.32
   * - row select
     - 970
     - 1,687
     - 252
     - 1.48
   * - the other units
     - 6,261
     - 7,602
     - 406
     - 1.15
   * - total
     - 30,928
     - 42,400
     - 1,648
     - 1.32

Built with trees of inverters in place of buffers, the IHP netlist had 36 buffers, 1,359 more
inverters and 253 fewer cells (0.6%), so synthesis keeps its default.

Layout
------

The IHP growth of 9,587 cells from synthesis to the final layout before this work is made up of
7,728 repair buffers and inverters, 2,105 more logic cells from rebuilt cones (5,449 added, 3,344
taken out), 994 clock tree cells, 653 more tie cells, 126 port buffers and 123 hold buffers, less
1,082 buffers and 1,060 inverters of synthesis that repair took out. The tie cells hold the
asynchronous reset pin of every IHP flip-flop inactive, since the design resets synchronously, at
eight pins a cell. Setup repair makes most of the growth. At the start of setup repair in the
detailed-placement stage the design misses setup by 3.29 ns before and 3.35 ns after, and in the
rebuild from main 555 of the 622 endpoints that miss by more than 1 ns are in the ACS array.

.. code-block:: text

   worst ACS path after placement and design repair, before setup repair (slow corner)
   Fanout   Cap    Slew   Delay    Time   Description
        6  0.09    0.48    0.65    0.65 v u_acs_array.unit[59].u_acs.metric[3]$_DFF_P_/Q (sg13g2_sdfrbpq_1)
        2  0.07    0.47    0.62    1.28 ^ u_acs_array._6677_/Y (sg13g2_nand2b_1)
        2  0.06    0.65    0.77    2.05 v u_acs_array._6682_/Y (sg13g2_nand2_1)
        1  0.06    0.86    0.97    3.03 ^ u_acs_array._6696_/Y (sg13g2_nor2_1)
      ...
                                    7.87   data arrival time
                                    4.69   data required time
                                   -3.18   slack (VIOLATED)

Repair then sizes and rebuffers these paths and rebuilds logic cones (2,601 before and 2,112
after in that stage), which is what these cells serve. Repair chains on side paths were looked for
in both final IHP layouts. The longest run of ``rebuffer`` cells in which each drives only the
next is four cells before and three after. Only 198 and 269 cells follow another ``rebuffer``
cell that drives nothing else, and 183 and 244 of them are inverters that make a pair. The other
``rebuffer`` cells stand in trees that split the loads of a net, so none forms a chain without a
function.

The largest tree is that of ``scan_en``, with about 1,200 cells for 5,230 scan enables, against
about 750 that the fanout limit alone needs. The layout constraints time it against the ``clk``
period, so setup repair adds 377 to 507 ``rebuffer`` cells there. A trial that gave it the shift
budget (four periods, an input delay of 8.0 ns), on the flow of pair 1 below with the buffers
removed, took those out. Design repair then put 988 buffers into the tree for slew, so the total
fell by only 233 cells while the flow's setup fell from +0.38 to +0.05 ns, and the constraints
stay as they are.

Fanout buffers of synthesis
---------------------------

Placement keeps the netlist as it is, so the fanout buffers of synthesis reach repair, which takes
out about two thirds of them. A change that removed all of them before global placement was run in
three pairs against the same flow without it. The third pair places with another seed.

.. list-table:: IHP, fanout buffers of synthesis kept or removed before placement
   :header-rows: 1

   * - pair
     - buffers
     - instances
     - repair buffers and inverters
     - logic added in layout
     - cell area
     - setup, flow
     - setup, sign-off
   * - 1, start of this work
     - kept
     - 51,987
     - 7,728
     - 5,449
     - 774,607 um2
     - +0.33 ns
     - +0.074 ns
   * - 1, start of this work
     - removed
     - 51,203
     - 8,129
     - 3,982
     - 761,017 um2
     - +0.38 ns
     - +0.267 ns
   * - 2, after
     - kept
     - 51,266
     - 7,931
     - 2,971
     - 760,909 um2
     - +0.15 ns
     - -0.163 ns
   * - 2, after
     - removed
     - 51,918
     - 8,803
     - 4,612
     - 774,304 um2
     - +0.34 ns
     - not run
   * - 3, after, seed 2
     - kept
     - 50,825
     - 7,558
     - 3,141
     - 757,135 um2
     - +0.06 ns
     - not run
   * - 3, after, seed 2
     - removed
     - 50,683
     - 8,015
     - 3,123
     - 759,646 um2
     - -0.01 ns
     - not run

Removing them changed the count by -784, +652 and -142 cells and the flow's setup by +0.05,
+0.19 and -0.07 ns, which lies within the spread of repair between runs (50,825 to 51,987 cells
without the change). The buffers serve the fanout limit until repair buffers the placed cells, so
they stay, and the change was reverted.

Result
------

No cell class was found that serves no function, so no layout script changed. The corrected
planned counts in the specification are those of the rebuild from main (commit e6f0ce1): 30,928
synthesized and 32,844 final on ASAP7, 42,400 synthesized (40,752 without the fanout buffers) and
51,266 final on IHP. The IHP final count moves by several hundred cells from one layout run to the
next.

Sign-off of timing and electrical rules (``signoff run --only slack,electrical``) passed on the
layout of pair 1 with the buffers removed, at +0.267 ns setup and +0.063 ns hold. On the IHP
rebuild from main it found the electrical rules met and hold at +0.041 ns, but setup missed by
0.163 ns at 2 of 10,544 endpoints.

.. code-block:: text

   FAIL  slack        29 of 30 items passed, 220 s
           fail setup/func/slow_1p08V_125C: -0.16323 ns (at least 0), u_llr_store.read_pointer[2]$_DFFE_PP_/Q
           to u_llr_store.store_last$_DFFE_PP_/D; 2 of 10544 endpoints miss, by 0.2403 ns in all

The failing path runs through a ``sg13g2_nand4_1`` in the LLR store that drives 94 fF with a
slew of 1.69 ns. The flow read +0.15 ns there, and the layout scripts are those of main, so the miss
belongs to the rebuild from main and stays open. The ASAP7 rebuild met setup by 34.0 ps and hold
by 8.4 ps in the flow and was not run through sign-off. No whole sign-off, DRC or LVS run was made
on these layouts.
