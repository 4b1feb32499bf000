Static drop of the ASAP7 grid on the layouts of release 1.3.1
=============================================================

At full load the ASAP7 block of release 1.3.1 drops 2.73 % (19.1 mV) on VSS and 2.43 % (17.0 mV) on
VDD. The specification allows 3 % from the bumps to a cell (Fustian-SOVA specification, section Power
grid), and the next grid is to hold each rail to 1.5 % (10.5 mV). This record splits the worst drop
of each rail along its path to the M9 straps, gives the current drawn around it by cell class, and
estimates from that split what each candidate change of the grid would give.

Runs
----

Both sign-off runs were made side by side at commit 57ab677, in a clone with its own build, after
``make eco-asap7 THREADS=8`` had rebuilt the release 1.3 layout and made the 1.3.1 change layout.
``runs/ir_split.py``, which commit 57ab677 does not hold, was then run from the working tree in the
clone's folder. It read each run's ``ir/NET.voltage.csv``, ``ir/NET.current.csv``,
``power/instances.tsv`` and ``report.json``, and the DEF that the run read.

.. list-table::
   :header-rows: 1

   * - run
     - command
     - layout
   * - 1.3
     - ``signoff run -j 4 signoff/sova_asap7.toml --only power,ir --out build/so_ir_1_3``
     - release 1.3, ``build/asap7/8_final.def``
   * - 1.3.1
     - ``signoff run -j 4 signoff/sova_asap7_eco.toml --only power,ir --out build/so_ir_1_3_1``
     - 1.3.1 change, ``build/asap7/9_eco.def``
   * - split
     - ``python3 runs/ir_split.py build/so_ir_1_3 --def build/asap7/8_final.def --candidates``, and the same
       on ``build/so_ir_1_3_1`` with ``build/asap7/9_eco.def``
     - both

.. code-block:: text

   1.3    PASS  power  total 18.17 mW on the run test=workload, mode func, corner TT
          PASS  ir     drop/VDD 2.4281 % (at most 3), 17 mV at clkbuf_2_2__f_clk (87.372, 28.89)
                       drop/VSS 2.726 % (at most 3), 19.1 mV at clkbuf_2_2__f_clk (87.372, 29.16)
   1.3.1  PASS  power  total 18.17 mW on the run test=workload, mode func, corner TT
          PASS  ir     drop/VDD 2.4281 % (at most 3), 17 mV at clkbuf_2_2__f_clk (87.372, 28.89)
                       drop/VSS 2.726 % (at most 3), 19.1 mV at clkbuf_2_2__f_clk (87.372, 29.16)

The change layout draws 0.03 uW more than the 1.3 layout, so the two give the same drops. Their pin
voltages differ by at most 7 uV, and the script prints the same figures for both to every digit
below.

Where the drop lies
-------------------

Sign-off feeds each net along the whole length of its M9 straps, so every M9 node is held at the
supply, and the current file gives 0 A on every M9 segment. The M8 ties and the straps therefore
carry no current, and each M1 rail is fed through its own stacks alone, one under each M9 strap of
its net every 15 um. The worst point of both rails is the same cell, ``clkbuf_2_2__f_clk`` (BUFx16f),
a buffer of the second level of the ``clk`` tree and not a leaf buffer. It draws 53.0 uA, as much as
34 um of average rail (1.57 uA per um over the block), from the VDD rail at y = 28.89 um and the VSS
rail at y = 29.16 um.

The table follows the path that carries more of the cell's current: on VDD to the stack at
x = 82.76 um (41.9 of the 53.0 uA), on VSS to the stack at x = 94.16 um (31.6 uA).

.. list-table:: Worst drop by part of its path, mV, typical corner
   :header-rows: 1

   * - part
     - VDD, 1.3
     - VDD, 1.3.1
     - VSS, 1.3
     - VSS, 1.3.1
   * - M1 rail, 70.4 ohm/um
     - 14.576
     - 14.576
     - 17.154
     - 17.154
   * - V1, V2, V3, each 4 cuts, 4.30 ohm
     - 0.298 each
     - 0.298 each
     - 0.215 each
     - 0.215 each
   * - V4, 4 cuts, 2.95 ohm
     - 0.205
     - 0.205
     - 0.147
     - 0.147
   * - V5, 1 cut, 11.80 ohm
     - 0.819
     - 0.819
     - 0.589
     - 0.589
   * - V6 and V7, each 4 cuts, 2.05 ohm
     - 0.142 each
     - 0.142 each
     - 0.102 each
     - 0.102 each
   * - V8, 4 cuts, 1.57 ohm
     - 0.109
     - 0.109
     - 0.079
     - 0.079
   * - landing pads M2 to M7 and the uneven share of cuts
     - 0.109
     - 0.109
     - 0.264
     - 0.264
   * - M8 ties and M9 straps
     - 0
     - 0
     - 0
     - 0
   * - total
     - 16.997
     - 16.997
     - 19.082
     - 19.082
   * - rail from the cell to the stack's landing
     - 4.55 um
     - 4.55 um
     - 6.56 um
     - 6.56 um
   * - current of that stack
     - 69.4 uA
     - 69.4 uA
     - 49.9 uA
     - 49.9 uA

The M1 rail takes 86 % of the drop on VDD and 90 % on VSS. The other way the rail takes 15.89 mV
(VDD, 10.22 um to x = 97.76 um) and 17.28 mV (VSS, 8.10 um to x = 79.16 um). The whole stack takes
2.4 mV on VDD and 1.9 mV on VSS, and a third of that is V5, the only level with a single cut.

The rail part is walked node by node from the worst pin to the first landing of a stack, with each
segment's current from the current file and 1.268 ohm a square over the 18 nm rail. It agrees with
the pin voltages on the way within 1.2 uV. Because the M9 node is at the supply, the stack's part is
the drop at its landing. Each via level is given as its current times sign-off's resistance a cut
(17.2 ohm for V1 to V3, 11.8 for V4 and V5, 8.2 for V6 and V7, 6.3 for V8) over the stack's cuts in
the DEF. The rest of the stack is the landing pads and the uneven share of the cuts between the
solver's nodes.

Current around the worst point
------------------------------

The rail segment is that between the two nearest stacks of the net, 15 um. The rows around are the
five rails of the net from two below to two above, over the same 15 um, which feed ten rows. Both
layouts give the same currents.

.. list-table:: Current drawn around the worst point by cell class, uA (instances)
   :header-rows: 1

   * - class
     - VDD rail segment
     - VDD rows around
     - VSS rail segment
     - VSS rows around
   * - leaf clock buffers
     - 0
     - 0
     - 0
     - 5.7 (1)
   * - other clock buffers
     - 53.0 (1)
     - 53.0 (1)
     - 53.0 (1)
     - 53.0 (1)
   * - clock gates
     - 0
     - 0
     - 0
     - 9.4 (1)
   * - flip-flops
     - 24.4 (9)
     - 73.5 (30)
     - 23.1 (7)
     - 89.1 (28)
   * - ACS logic
     - 0
     - 0
     - 0
     - 0
   * - other
     - 4.4 (14)
     - 37.7 (118)
     - 10.0 (28)
     - 52.3 (140)
   * - total
     - 81.8 (24)
     - 164.2 (149)
     - 86.1 (36)
     - 209.6 (171)
   * - per um of each rail
     - 5.45
     - 2.19
     - 5.74
     - 2.79

The worst VSS segment draws 3.7 times the block's average current, and the one buffer is 62 % of
it. The largest flip-flops on both worst segments belong to the register-exchange slices
(``u_rea_array.slice[2]`` to ``[5]``) and draw up to 3.9 uA each. No ACS cell lies near this point.

Candidate changes
-----------------

Each rail is solved alone as a line of M1 at 70.4 ohm/um, since every M9 node is at the supply. Each
cell draws its power over 0.7 V at the solver's own rail node. Each stack joins its landings through
its share of the V1 cuts to one node, and that node to the supply through V2 to V8 in series. On
the 1.3 layout this model reads 16.97 mV (VDD) and 19.02 mV (VSS) against sign-off's 17.00 and 19.08,
and it is within 0.16 mV of the solver at every pin. A candidate changes the stacks, the rail or the
cells' places or currents and keeps everything else of the 1.3 layout. The 1.3.1 layout gives the
same figures.

.. list-table:: Worst drop of the rail model by candidate, mV and % of 0.7 V, target 10.5 mV
   :header-rows: 1

   * - candidate
     - VDD
     - VSS
     - worst point
   * - as built
     - 16.97, 2.42 %
     - 19.02, 2.72 %
     - VSS ``clkbuf_2_2__f_clk``
   * - stacks every 7.5 um for each net
     - 10.42, 1.49 %
     - 8.61, 1.23 %
     - VDD, west rail end
   * - the same, with a stack at each rail end over 3.75 um from one
     - 8.53, 1.22 %
     - 8.61, 1.23 %
     - VSS ``clkbuf_2_1__f_clk``
   * - every stack via at 4 cuts or more (V5 from 1)
     - 16.47, 2.35 %
     - 18.58, 2.65 %
     - VSS ``clkbuf_2_2__f_clk``
   * - twice the cuts on every stack via
     - 16.00, 2.29 %
     - 18.15, 2.59 %
     - VSS ``clkbuf_2_2__f_clk``
   * - stacks of no resistance (bound)
     - 14.98, 2.14 %
     - 17.21, 2.46 %
     - VSS ``clkbuf_2_2__f_clk``
   * - leaf clock buffers and clock gates 1.8 um from a stack
     - 16.97, 2.42 %
     - 19.02, 2.72 %
     - VSS ``clkbuf_2_2__f_clk``
   * - every clock buffer and clock gate 1.8 um from a stack
     - 13.83, 1.98 %
     - 11.28, 1.61 %
     - VDD ``u_acs_array.unit[21].u_acs.metric[0]``
   * - leaf clock buffers at half their current
     - 16.96, 2.42 %
     - 19.02, 2.72 %
     - VSS ``clkbuf_2_2__f_clk``
   * - M2 follow-pin rail, one V1 cut every 2 um
     - 8.86, 1.27 %
     - 9.60, 1.37 %
     - VSS ``clkbuf_2_2__f_clk``
   * - M2 follow-pin rail, one V1 cut every 0.5 um
     - 8.00, 1.14 %
     - 8.69, 1.24 %
     - VSS ``clkbuf_2_2__f_clk``
   * - M2 follow-pin rail, joined at the stacks only
     - 16.91, 2.42 %
     - 18.98, 2.71 %
     - VSS ``clkbuf_2_2__f_clk``
   * - stacks every 7.5 um and an M2 rail, V1 every 2 um
     - 5.28, 0.75 %
     - 5.27, 0.75 %
     - VDD ``clkbuf_2_2__f_clk``
   * - stacks every 7.5 um, V5 at 4 cuts, every clock cell 1.8 um from a stack
     - 6.53, 0.93 %
     - 6.51, 0.93 %
     - VDD ``clkbuf_2_2__f_clk``

Stacks every 7.5 um put a stack midway between each two of a rail. The stacks double to 4,704 and
the M9 straps to 32, which cover 46 % of the core width. The stacks' pads on the vertical layers M3,
M5 and M7 are 0.36 to 0.37 um across and stop about 10, 8 and 6 tracks at each column. The share of
vertical tracks that cannot pass a column therefore rises from about 5 % to about 10 % on each of those
layers, and the V1 step of the grid has twice as many vias to move clear of the cells' own cuts. The
rail ends limit it. The first VDD strap stays at x = 7.76 um, 5.6 um from the west rail end, where
``clkbuf_leaf_45_clk`` (BUFx24, 25.9 uA) at x = 3.67 um holds the rail end at 10.42 mV. With a stack
added at each rail end that lies more than 3.75 um from one, which needs the strap pattern shifted or
an extra strap at the core edge, the worst is 8.61 mV.

More cuts help little. Stacks of no resistance at all lower the worst drops by only 2.0 and 1.8 mV,
to 14.98 and 17.21 mV. V5 is a generated M5 to M6 via with one cut. By arithmetic three cuts
fit the 0.366 um M5 pad, and four would need a pad 22 nm longer. V1 stays one row on the 18 nm rail,
and the stack pads are held under 0.64 um across by M7.W.2.

Stacks at the columns of highest current were added one at a time, each as a strap column of the net
at the x of the model's worst point at that step. VDD reaches 10.5 mV after 5 columns (x = 87.4, 27.8,
45.0, 60.4 and 2.9 um) and VSS after 4 (x = 87.4, 26.0, 67.3 and 44.4 um), 9 straps against the 16
of the half pitch. Single stacks on the worst rail alone take 17 (VDD) and 22 (VSS), and each needs
an M9 strap above it, so in this grid they come as columns. The columns follow this placement, but
the grid is built before placement, so the second-level clock buffers and the west leaf buffer would
have to be placed at them. A VDD and a VSS column cannot share x = 87.4 um, and as a pair each stands
1.8 um off.

A clock cell beside a stack is moved along its rail to 1.8 um from the nearest stack of the net, the
middle of a strap pair. Leaf buffers and clock gates alone change nothing, since no leaf buffer or
gate lies on either worst rail segment. Moving every clock buffer and gate leaves 13.83 and 11.28 mV,
and the worst VDD point moves to the ACS flip-flops. It pulls 305 buffers and 97 gates away from the
centres of their sinks, which costs clock wire and skew and needs placement regions at the straps.

Smaller clock leaves are modelled as half of each leaf buffer's current kept in place and the other
half drawn elsewhere. They change nothing at the worst points. The 271 leaf buffers draw 2.21 mA,
8.2 uA each on average, while three of the second-level buffers draw 41.5 to 53.0 uA each, and
smaller leaves would load those further.

The M2 follow-pin rail is 18 nm wide at 0.832 ohm a square (46.2 ohm/um). It is joined to the M1
rail by one V1 cut (17.2 ohm) every 2 or 0.5 um and to each stack at its M2 pad. Without V1 cuts
along the rail it does nothing, because the cells' current enters M1. M2 has seven horizontal tracks
in each 0.27 um row, and one lies on each rail, so the M2 rail takes one track in seven (14 %). In the
1.3 final DEF, 2,845 horizontal M2 signal segments (5,656 um, 12.7 % of the horizontal M2 wire) run
on those tracks and would move to the other six. The V1 cuts along the rail must keep the 30 nm
corner spacing (V1.S.3) to the flip-flops' and clock gates' own V1 cuts near the rail, as the stacks
do.

Failures and checks
-------------------

``runs/ir_split.py`` exits 1 on a missing or unparsable file. On a copy of the 1.3 run whose
``ir/VSS.current.csv`` was cut at byte 1,000,123 it stopped with
``error: .../ir/VSS.current.csv:21035: 6 fields, 7 expected``. Cut at a line end (its first 40,000
lines), it stopped with ``error: VSS: no M9 segments in the current file``. It also fails when its
worst pin is not the one that the run's report names, when the rail walk is more than 1 % of the
worst drop off the pin voltages, when the rail model is more than 2 % off at any pin, and when an M9
segment carries current, since the split assumes the feed along the straps.

Not run
-------

* The estimates keep the 1.3 placement, clock tree and currents, and a grid change would re-place
  both. No candidate grid was built, routed or signed off.
* The track figures are counts in the DEF and arithmetic, not router runs. The three and four V5 cuts
  were not checked against the design rules.
* Only the typical corner, with the ideal feed along the straps that sign-off uses, was run. The chip's
  share of the limit, current density and IHP were not looked at.
