Hand-off views
==============

First build
-----------

``make views`` was first run on the final layouts of the fourth whole sign-off runs (commit 5792a4b,
the release commit), one kit at a time (``make views-asap7``, ``make views-ihp``), with the layout
databases already built, so no layout stage ran again. Each kit took under two minutes. The files
are in ``build/KIT/views/`` and are not committed.

.. list-table::
   :header-rows: 1

   * - view
     - files for each kit
   * - layout
     - ``sova.gds``
   * - abstract
     - ``sova.lef``
   * - netlist and scan chains
     - ``sova.v``, ``sova_scan_chains.txt``
   * - constraints
     - ``sova_func.sdc``, ``sova_shift.sdc``
   * - parasitics
     - ``sova_slow.spef``, ``sova_typical.spef``, ``sova_fast.spef``
   * - timing models
     - ``sova_func_slow.lib`` and the other five of func and shift at slow, typical and fast

Each timing model was written in a session of its own with one corner's libraries, from the
constraints without ``set_driving_cell``. The last step of the target read them back
(``checks/views.py``) and missed nothing on either kit:

.. code-block:: text

   pass func: clock-to-output of 55 output arcs, slow > typical > fast on every arc
   pass func: largest setup at the clk inputs, 25 arcs: 0.2985, 0.1965, 0.1442 ns, slow > typical > fast    (ASAP7)
   pass func: largest setup at the clk inputs, 25 arcs: 1.4441, 0.9042, 0.5779 ns, slow > typical > fast    (IHP)
   pass abstract pin sides: 149 pins on a 116.802 x 83.43 um outline                                        (ASAP7)
   pass abstract pin sides: 149 pins on a 1381.44 x 986.58 um outline                                      (IHP)
   pass netlist ports: 149 pins for the RTL's 149 port bits
   views: 0 missed

The parasitics of that build were the flow's own extraction of the final layout, with the
capacitance factors of sign-off on IHP. The models were not compared with flat timing, and ``make
views`` was not part of ``make signoff``.

Models on sign-off's parasitics
-------------------------------

The models of the first build were written from the flow's extraction, not from the parasitics that
sign-off reads. The two extractions differ. On IHP the flow's rules and its via resistance are not
those of sign-off, and on ASAP7 the flow's extraction carries about 10% more net capacitance (record:
Idle power against the sign-off power figure). Chip timing through those models therefore did not
rest on the timing that signed the block off.

The views now take each corner's SPEF from the sign-off command's own extraction, and on ASAP7 the
models read the run-time copies of the sequential libraries that sign-off reads, in which the clock
arc of an enabled clock gate has no condition. A new step times the hand-off netlist flat on the same
parasitics and Liberty, with the models' own constraints, at the slew and load at which the check
reads the models (20 ps and 4 fF on ASAP7, 0.1 ns and 10 fF on IHP), and ``checks/views.py`` holds
every setup, hold and clock-to-output arc of every model against it. The clock-to-output arcs are
written at nominal delay, so the check applies the constraints' 5% derates to them, as the chip's
timer does to any cell. ``make signoff`` now builds and checks the views after the sign-off command of
each kit.

The layout tool cannot write a model that stays on the pessimistic side of flat timing on every arc.
Its models on sign-off's parasitics still missed flat timing by up to 3.5 ps on ASAP7 (earliest
clock-to-output of ``llr_ready`` in ``shift`` at slow) and 22.3 ps on IHP (setup of ``penable``, an
input of high fanout, in ``shift`` at slow). Every port arc therefore gets a margin of about half a percent of the clock period, 5 ps on
ASAP7 and 25 ps on IHP. A model may then be later than flat timing by at most the tolerance, 25 ps on
ASAP7 and 75 ps on IHP, which covers the margin and the layout tool's own pessimism of up to 17.7 ps
and 40.1 ps on the hold of inputs of high fanout.

The runs behind the tables below were made on the release 1.0 layouts, unchanged.

- Before: ``make views-asap7`` and ``make views-ihp`` at commit d35744e, with the flow's extraction
  and the kit's Liberty. These models were held against the flat timing of the after run.
- Without margin: the models of the after run as the layout tool wrote them
  (``build/KIT/views_work/MODE_CORNER.lib``), held against the same flat timing.
- After: ``make views-asap7`` and ``make views-ihp`` with the code of commit 387e751, from an
  empty views folder, so the target ran the sign-off command with ``--only parasitics`` itself.
  ASAP7 took 9 min 41 s, of which the sign-off command took 4 min 46 s, and IHP took 7 min 55 s, of
  which it took 4 min 14 s. The SPEF files equal those of the release's sign-off run but for the
  date line.

Each figure is the range of the pessimism of a model over flat timing, in ps, over both modes. A
negative figure is optimistic. Pessimism is the model minus flat timing for setup, hold and the
latest clock-to-output, and flat timing minus the model for the earliest clock-to-output.

.. list-table:: ASAP7
   :header-rows: 1

   * - corner
     - run
     - setup
     - hold
     - latest clock-to-output
     - earliest clock-to-output
   * - slow
     - before
     - -5.5 to +29.4
     - -6.7 to +14.9
     - -5.6 to +26.2
     - -23.5 to +5.4
   * - slow
     - without margin
     - -0.3 to +9.8
     - -0.9 to +17.7
     - -2.7 to +0.6
     - -3.5 to +0.3
   * - slow
     - after
     - +4.7 to +14.8
     - +4.1 to +22.7
     - +2.6 to +5.8
     - +1.2 to +5.1
   * - typical
     - before
     - -4.7 to +17.7
     - -5.5 to +10.8
     - -3.9 to +16.1
     - -14.6 to +3.6
   * - typical
     - after
     - +4.9 to +11.7
     - +4.3 to +17.6
     - +3.8 to +5.5
     - +2.8 to +5.0
   * - fast
     - before
     - -4.4 to +11.7
     - -3.2 to +8.3
     - -3.0 to +10.9
     - -9.8 to +2.8
   * - fast
     - after
     - +4.8 to +10.0
     - +4.6 to +14.5
     - +4.1 to +5.6
     - +3.9 to +4.9

.. list-table:: IHP
   :header-rows: 1

   * - corner
     - run
     - setup
     - hold
     - latest clock-to-output
     - earliest clock-to-output
   * - slow
     - before
     - +17.4 to +82.5
     - -85.4 to -9.0
     - -78.2 to -11.4
     - +22.8 to +67.0
   * - slow
     - without margin
     - -22.3 to +7.2
     - -4.3 to +40.1
     - -9.6 to +1.7
     - -0.8 to +0.9
   * - slow
     - after
     - +2.7 to +32.2
     - +20.7 to +65.1
     - +16.6 to +28.0
     - +23.0 to +24.6
   * - typical
     - before
     - +10.6 to +82.0
     - -90.1 to -18.9
     - -86.5 to -29.7
     - +27.1 to +76.8
   * - typical
     - after
     - +15.3 to +31.9
     - +23.5 to +50.5
     - +21.1 to +27.7
     - +23.2 to +24.5
   * - fast
     - before
     - +10.8 to +81.3
     - -89.6 to -26.3
     - -88.9 to -35.2
     - +32.1 to +79.7
   * - fast
     - after
     - +20.6 to +29.4
     - +23.3 to +41.7
     - +23.5 to +26.9
     - +23.7 to +24.5

Before, the ASAP7 models were optimistic on every class of arc, most on the earliest clock-to-output
at slow, and the IHP models were optimistic by up to 90 ps on hold and 89 ps on the latest
clock-to-output, while their setup was pessimistic, which fits a shorter clock insertion in the flow's
extraction. After, every
arc of every model on both kits lies within its tolerance on the pessimistic side:

.. code-block:: text

   pass func slow: model against flat timing, pessimistic by 0 to 0.025 ns on every arc; setup 120 arcs +0.0049 to +0.0148;
     hold 116 arcs +0.0049 to +0.0227; clock to output max 110 arcs +0.0051 to +0.0058; clock to output min 110 arcs +0.0047 to +0.0051 ns    (ASAP7)
   pass shift slow: model against flat timing, pessimistic by 0 to 0.075 ns on every arc; setup 124 arcs +0.0027 to +0.0322;
     hold 120 arcs +0.0207 to +0.0651; clock to output max 126 arcs +0.0166 to +0.0280; clock to output min 126 arcs +0.0230 to +0.0246 ns   (IHP)
   views: 0 missed

``make KIT=KIT check-views-doctored`` made the typical shift model's setup at ``llr_valid`` 0.1 ns
earlier and its earliest clock-to-output at ``ext_valid`` 0.1 ns later, and the check failed that
corner with both arcs listed:

.. code-block:: text

   FAIL shift typical: model against flat timing, pessimistic by 0 to 0.025 ns on every arc; ...
        optimistic by 0.0901 ns: clock to output min ext_valid rise from clk, model 0.3647, flat 0.2746
        optimistic by 0.0945 ns: setup llr_valid rise from clk, model 0.0999, flat 0.1944

On IHP the same arcs were listed as optimistic by 0.0714 and 0.0746 ns. The step as ``make signoff``
calls it, ``make KIT=ihp VIEW_SIGNOFF=FOLDER handoff``, was run once with the folder of the release's
IHP sign-off run and passed in 3 min 11 s.

A whole ``make signoff`` with the new step was not run. The models are judged at
one slew and one load for each kit, not over their whole tables, and on the port arcs only, not on
the clock insertion, pulse width and minimum period arcs. The figures of the section Clocks of the
integration notes come from the first build.

Release 1.1
-----------

On the IHP layout of release 1.1 the layout tool's model gave the latest clock-to-output of
``pready`` at the slow corner 34.6 ps earlier than flat timing, past the margin of 25 ps, and the
view check failed that arc. From commit 8b6ee84 every IHP port arc carries 45 ps and the tolerance
is 100 ps. On that layout every IHP model then lies 11.4 to 83.3 ps on the pessimistic side
(record: Release 1.1).

Release 1.4
-----------

The release 1.4 run at commit ffba65a failed the IHP view check on one arc: the latest
clock-to-output of ``pready`` from ``pclk`` at the slow corner in ``func`` was 4.1016 ns in the
model, as the check reads it (margin of 55 ps included, times the late derate of 1.05 that the chip's
timer applies), against 4.1178 ns in flat timing. The layout, rebuilt from the same commit in the
main build folder, gave the same figures.

The path was traced on that layout with the check's constraints, slew (0.1 ns) and load (10 fF), once
in the standalone timer of flat timing (``sta``), once in ``openroad``, the tool in which sign-off
times, reading the DEF, and once in the layout tool, which writes the models. It runs from the
``pclk`` reset synchronizer through a NAND2 (``_3817_``), an inverter, eight buffers and inverters of
the reset tree, and an inverter that drives 94 fF to the output buffer of ``pready``. The NAND2's
other input is held at 1 in ``func`` by ``test_mode`` through an inverter (``_3816_``) on a net of
163 fF, whose slew is 0.59 ns at the slow corner.

.. list-table::
   :header-rows: 1

   * - timer
     - slew at the NAND2 output, rising
     - arrival at ``pready``, rising
   * - ``sta`` (flat timing)
     - 0.222 ns
     - 4.1178 ns
   * - ``openroad`` (sign-off's timer)
     - 0.222 ns
     - 4.1178 ns
   * - the layout tool
     - 0.122 ns
     - 4.0439 ns

The first two take the slew of the held input into the gate's output slew; the layout tool leaves it
out, since the arc from a constant input does not switch. The difference, 63 ps after the next
inverter, grows to 74 ps at the port. The model, written by the same timer, gives 3.8513 ns before
the margin, which the chip's derate of 1.05 makes 4.0439 ns, the layout tool's own flat arrival, and
so 73.9 ps earlier than flat timing.

The held net ``_2683_`` feeds a second NAND2 (``_3822_``) on the path of ``llr_ready`` from the
``clk`` reset synchronizer, whose output slew is 0.142 ns in ``sta`` and 0.065 ns in the layout tool:
that model arc is 53.8 ps early before the margin, and passed with 4.0 ps to spare under 55 ps. With
that margin the falling arc of ``pready`` lay 9.7 ps above flat timing, and every other latest
clock-to-output arc of the slow ``func`` model at least 57 ps.

A larger margin on every arc would take the largest pessimism, 95.1 ps on a hold arc, past the
check's tolerance of 0.1 ns. From commit 59e28cd the latest clock-to-output of every IHP model carries
85 ps, and setup, hold and the earliest clock-to-output keep 55 ps (``flow/model_margin.py``
``--late-output-margin-ns``). On the 1.4 layout every IHP arc then lies 15.3 to 95.1 ps on the
pessimistic side, ``pready`` at 15.3 ps and ``llr_ready`` at 35.5 ps the least:

.. code-block:: text

   pass func slow: ... setup 122 arcs +0.0508 to +0.0631; hold 118 arcs +0.0461 to +0.0951;
     clock to output max 110 arcs +0.0153 to +0.0907; clock to output min 110 arcs +0.0517 to +0.0533 ns
   pass shift slow: ... setup 126 arcs +0.0436 to +0.0631; hold 122 arcs +0.0352 to +0.0951;
     clock to output max 126 arcs +0.0798 to +0.0907; clock to output min 126 arcs +0.0517 to +0.0533 ns
   views: 0 missed

``make KIT=ihp check-views-doctored`` still failed on its planted faults with the new margin. The
timing models that ``openroad`` writes were tried as well: they carry no earliest clock-to-output and
only scalar setup and hold, and gave ``pready`` 3.87 ns at the check's load, so they were not taken.

Left open: the gap on ``pready`` has grown from release to release (34.6 ps on release 1.1 and
48.6 ps on release 1.3, as the check then counted it) with the slew of the ``test_mode`` net. The
electrical repair takes that tree with ``test_mode`` free, but only to the kit's slew limit, which a
slew of 0.59 ns meets. A tighter slew bound on the nets that ``test_mode`` holds would remove the
cause; it was not tried in this release, since it changes the layouts.
