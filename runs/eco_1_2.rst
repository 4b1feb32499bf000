Engineering change of release 1.2
=================================

Release 1.2 adds the extrinsic scaling ``EXT_SCALE`` (Fustian-SOVA specification, sections Output
stage and Engineering change of release 1.2) as an engineering change on the final layouts of
release 1.1, so that the closure of 1.1 is kept and only the change is verified again. The change
stage is ``flow/eco.tcl`` with ``flow/eco_patch.py``, run by ``make eco`` for each kit, and
sign-off holds its result against its start in a ``[frozen]`` section.

Start
-----

``make`` rebuilds release 1.1 from commit 8b6ee84 with that commit's own flow, in
``build/start/``, from a ``git archive`` of the commit and in a clean environment. Both final DEFs
equalled the DEFs of the release run of 1.1 byte for byte (``cmp`` against the release build of
8b6ee84).

Scaling after the register
--------------------------

Review finding E1 showed that the scaling does not fit behind the subtraction of the output stage
in one cycle. The first fix formed the scaled value of each of the 15 a-posteriori values from the
stored LLR ahead of the tap select. Without wires its worst extrinsic slack was 202.9 ps on ASAP7
(release 1.1: 176.8 ps), but it added 1,849 synthesized cells on ASAP7 and 2,720 on IHP. Its
engineering change put 2,027 cells into the ASAP7 layout around (94.6, 46.7) um:

.. code-block:: text

   [WARNING GRT-9012] 3% of the die asks for more than detailed routing can fill, up to 143% near (94.6, 46.7) um.
   [WARNING DRT-9910] 19879 violations are left after 1 rounds; this call does not close the route.

Spreading the patch over bins of 5 um at 70% of cell area routed it with no violation, and two
repair rounds on the extracted routes brought setup from -1,238 ps to +10.6 ps, but on IHP global
routing overflowed by 12,277. The fix that the review proposed replaced it: the output stage
registers the unscaled difference and ``EXT_SCALE``, and the scaling lies between that register and
the output buffers, on a path with 588 ps of slack in release 1.1. It costs 73 synthesized cells on
ASAP7 and 462 on IHP.

Faults of the stage and their fixes
-----------------------------------

.. list-table::
   :header-rows: 1

   * - seen
     - cause
     - fix
   * - sign-off equiv: ``u_apb_regs.config_ext_scale[0]`` and ``[1]`` differ from the synthesized netlist
     - a net of the new cone was matched by 4,096 random patterns to a start net that differs from it only at the address of ``SCALE``
     - a start net is reused only where both nets depend on the same register outputs and ports, at most 20, and agree on every combination
   * - the repair on the placement resized 8,400 start cells and moved 667
     - the estimates of the placement show start paths below the margin, and nothing held them
     - start cells and the nets that join only start cells are held in every repair, and start cells are locked
   * - IHP setup stuck at -0.21 ns on ``out_difference_b[4]``, the repair taking back every step
     - the repair stopped at start paths that the placement estimates show as missed, and judged sizing not worth its area
     - the cones of ``out_difference_a`` and ``out_difference_b`` are copied whole, the repair's hook has it close every end in reach and spend more area, and the margin on the extracted routes is 0.1 ns, since the stage extracts with sign-off's factors
   * - sign-off electrical: 12 ports meet logic with no buffer (``paddr``)
     - a port net was reused in place of the start's input buffer behind it
     - a net driven by a cell is preferred to a port net of the same function
   * - IHP electrical: ``rebuffer37243/Y`` drives 9 pins, at most 8, and clock leaves 9 to 13
     - the patch loaded full start nets and clock leaves
     - new loads on a full net go behind buffers, new flops take a leaf and a scan enable with room
   * - IHP clocks: 208 ps of clock slew at ``config_ext_scale[1]/CLK``, at most 150 ps, on 9 pins
     - new flops joined leaves whose buffers stood far away
     - a leaf must have its buffer within 60 um, else its group gets a copy of its leaf beside the flop
   * - IHP structure: ``fanout32598.A`` undriven
     - a removed register's chain went on through a buffer, which lost its driver
     - what remains on a removed register's output is moved to the net of its scan input

Results
-------

The figures below are those of the whole sign-off runs with ``--record`` at commit 1c3601c, which
gave SIGNOFF PASS on both levels with every frozen check, of the project's checks on the same
layouts, and of the stage's own log (``tools/logs/``). The release run repeats them (record:
Release 1.2).

.. list-table::
   :header-rows: 1

   * - figure
     - ASAP7
     - IHP
   * - registers new, changed (of them by their drivers' inputs), removed
     - 88, 332 (220), 10
     - 88, 332 (239), 10
   * - cells copied from the 1.2 netlist, start nets reused by proof
     - 704, 590
     - 1,097, 797
   * - cells removed as dead (registers included)
     - 508
     - 737
   * - buffers for the fanout limit, new clock buffers
     - none, none
     - 179, 39
   * - repair rounds on the extracted routes (both met their margins after the last)
     - none
     - 1
   * - sign-off ``cells_added``, ``cells_removed``, ``cells_resized``, ``cells_moved``
     - 852, 508, 0, 0
     - 1,615, 737, 0, 0
   * - sign-off ``nets_rerouted`` (new and removed nets included)
     - 2,216
     - 3,701
   * - nets routed again beyond those whose pins moved, of the start's signal nets
     - 79 of 34,991 (0.23%)
     - 344 of 49,876 (0.69%)
   * - V1 corner pairs at the rail stacks over the whole die
     - 0
     -

.. list-table:: Against release 1.1 and the ordinary flow from synthesis on the 1.2 RTL, sign-off's figures
   :header-rows: 1

   * - figure
     - ASAP7 1.1
     - ASAP7 change
     - ASAP7 flow
     - IHP 1.1
     - IHP change
     - IHP flow
   * - setup slack, slow corner
     - +20.7 ps
     - +20.5 ps
     - +19.1 ps
     - +0.119 ns
     - +0.066 ns
     - +0.371 ns
   * - hold slack
     - +5.4 ps
     - +5.4 ps
     - +7.3 ps
     - +0.087 ns
     - +0.090 ns
     - +0.059 ns
   * - power at full load
     - 17.97 mW
     - 18.06 mW
     - 18.09 mW
     - 97.59 mW
     - 98.29 mW
     - 96.69 mW
   * - standard-cell area
     - 4,864.2 um2
     - 4,925.7 um2
     - 4,966 um2 (flow's report)
     - 744,165 um2
     - 756,293 um2
     - 752,450 um2 (flow's report)
   * - placed cells
     - 32,737
     - 33,081
     -
     - 49,791
     - 50,669
     -

The ordinary flow ran once on each kit (``make flow-gds-KIT``) and was judged by sign-off's slack and
power checks with ``-D layout=8_final``, each run with an output folder of its own. Its IHP layout draws 1.6 mW less than the change, mostly because the patch's
copies of the output stage's difference cones and its 179 fanout buffers and 39 clock buffers come
on top of cells that the full flow would size and place together. The change keeps every start
cell of release 1.1 where it was, which is what it is for.

The project's checks on the change layouts passed: scan shift through all 9 chains (5,308 flops,
with the new ones), the ASAP7 Vt mix (SLVT 4.14%, RVT 89.80%, LVT 6.06% of 33,081 cells), idle
power (ASAP7 7.62%, IHP 6.17%), TM2.bR (closest 31.8 um), the IHP grid's current density
(worst Metal1 rail at 29.1% and worst via at 5.8% of its limit) and the nets routed again beyond the patch. The hand-off views passed their check against
flat timing on both kits.

Not run or weak
---------------

- The change stage's repair held every start cell, so a start cell on a patch path could not be
  resized, although the targets allow it. None had to be.
- Changed registers are found by random patterns and by the flow's list. A change that the
  patterns miss and the list leaves out would be caught only by sign-off's equivalence check.
- The change was judged on one run of the stage for each setting.
