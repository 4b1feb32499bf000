Static drop with die-edge feeds
===============================

Sign-off judges the static drop of each supply net with the net fed as an ideal supply over its
block pins on their highest layer. In the release 1.0 run (record: Release 1.0) the ir check notes
"VDD over its 8 pin shapes on M9; VSS over its 8 pin shapes on M9" on ASAP7 and 13 pin shapes on
TopMetal2 for each net on IHP, and its solver script makes every whole pin shape a source. Each top
strap is therefore held at the supply over its full length, and only the drop below the top layer
is judged.

The percentage is taken of the typical supply, 0.7 V on ASAP7 and 1.2 V on IHP, at which the power
check also runs. The release run reports 15.879 mV on ASAP7 as 2.2684 % and 3.226 mV on IHP as
0.26883 %, and the solver logs give a supply voltage of 0.7 V and 1.2 V. The drop on VSS is taken
of the same supply.

The top straps of both nets run the whole core, and they end short of the die edge by the core
margin.

.. list-table:: Top straps of the release 1.0 layouts
   :header-rows: 1

   * - kit and net
     - layer and direction
     - straps
     - ends
   * - ASAP7 VDD
     - M9, vertical, 1.6 um wide
     - 8, left edges at x = 6.96 um and every 15 um to 111.96 um
     - y = 2.151 um (south) and 81.310 um (north), 2.151 and 2.120 um inside the die
   * - ASAP7 VSS
     - M9, vertical, 1.6 um wide
     - 8, left edges at x = 3.36 um and every 15 um to 108.36 um
     - y = 2.120 um and 81.279 um, 2.120 and 2.151 um inside the die
   * - IHP VDD
     - TopMetal2, horizontal, 6.0 um wide
     - 13, lower edges at y = 59.74 um and every 75.6 um to 966.94 um
     - x = 11.52 um (west) and 1,369.92 um (east), 11.52 um inside the die at both ends
   * - IHP VSS
     - TopMetal2, horizontal, 6.0 um wide
     - 13, lower edges at y = 21.94 um and every 75.6 um to 929.14 um
     - as VDD

Analysis
--------

``make ir-edge-feed KIT=asap7`` (or ``KIT=ihp``) finds the block pins of each net on their highest
layer in the final DEF and writes feed points at the ends of every strap into
``build/KIT/ir_edge_feed/FEED.toml``, half a strap width in from each end on its centre line. The
analysis configuration ``runs/ir_edge_feed.toml`` includes the level's sign-off configuration and
that file, so the power window and everything else stay the level's, and the points reach the
sign-off command as ``[power] sources``. The command turns each point into a square of the strap's
width at the strap's end (1.6 um on M9, 6.0 um on TopMetal2). Only the power and ir checks run, into
``build/KIT/ir_edge_feed/FEED/``. The feed ``both`` uses both ends of every strap, and ``one`` only
the south end of the ASAP7 straps and the west end of the IHP straps. The target fails only when a
drop is missing, since the limit does not apply to this feed.

The four runs were made at once at commit d1c6031, each with one feed in ``IR_EDGE_FEEDS`` and
``IR_EDGE_THREADS=1``, on the release 1.0 layouts (the final DEFs hash equal to the inputs of the release run). The
power check gave sign-off's figures again, 18.31 mW on ASAP7 and 103.79 mW on IHP over the bench's
load window.

.. code-block:: text

   asap7 both  fail drop/VDD: 3.9706 % (at most 3), 27.8 mV at clkbuf_leaf_21_clk (59.67, 24.57)
               fail drop/VSS: 3.7416 % (at most 3), 26.2 mV at u_acs_array.metric_gate[19].u_gate.u_cell (40.878, 39.96)
   asap7 one   fail drop/VDD: 8.1986 % (at most 3), 57.4 mV at u_acs_array.metric_gate[6].u_gate.u_cell (31.806, 67.77)
               fail drop/VSS: 8.6113 % (at most 3), 60.3 mV at clkbuf_0_clk (59.616, 50.22)
   ihp both    pass drop/VDD: 0.47933 % (at most 2), 5.75 mV at clkbuf_3_0__f_clk (482.64, 620.427)
               pass drop/VSS: 0.40458 % (at most 2), 4.85 mV at remap62617 (472.296, 624.03)
   ihp one     pass drop/VDD: 0.94092 % (at most 2), 11.3 mV at u_rea_array.slice[3].u_column.row[38].stored_bit$_DFF_P__45578 (1091.65, 491.283)
               pass drop/VSS: 0.92708 % (at most 2), 11.1 mV at clkbuf_2_1__f_u_rea_array_slice_5__u_column__0002_ (1203.34, 562.862)

Results
-------

.. list-table:: Static drop at full load, typical corner, percent of 0.7 V (ASAP7) and 1.2 V (IHP)
   :header-rows: 1

   * - kit
     - net
     - fed along the straps (sign-off)
     - fed at both ends
     - fed at one end
     - limit
   * - ASAP7
     - VDD
     - 15.9 mV, 2.27 %
     - 27.8 mV, 3.97 %
     - 57.4 mV, 8.20 %
     - 21.0 mV, 3 %
   * - ASAP7
     - VSS
     - 14.9 mV, 2.14 %
     - 26.2 mV, 3.74 %
     - 60.3 mV, 8.61 %
     - 21.0 mV, 3 %
   * - IHP
     - VDD
     - 3.23 mV, 0.27 %
     - 5.75 mV, 0.48 %
     - 11.3 mV, 0.94 %
     - 24.0 mV, 2 %
   * - IHP
     - VSS
     - 2.41 mV, 0.20 %
     - 4.85 mV, 0.40 %
     - 11.1 mV, 0.93 %
     - 24.0 mV, 2 %

.. list-table:: Runs that made the figures
   :header-rows: 1

   * - figures
     - run and folder
     - layout
     - commit
   * - fed along the straps
     - ``make signoff SIGNOFF_FLAGS=--release`` on a clean checkout, ``build/signoff_full/KIT/`` (record: Release 1.0)
     - release 1.0 final layouts
     - 5792a4b
   * - fed at both ends
     - ``make ir-edge-feed KIT=KIT IR_EDGE_FEEDS=both``, ``build/KIT/ir_edge_feed/both/``
     - release 1.0 final layouts
     - d1c6031
   * - fed at one end
     - ``make ir-edge-feed KIT=KIT IR_EDGE_FEEDS=one``, ``build/KIT/ir_edge_feed/one/``
     - release 1.0 final layouts
     - d1c6031

With both ends fed, the worst VDD point on each kit is the clock buffer that sign-off found
(``clkbuf_leaf_21_clk`` at y = 24.6 um on ASAP7, ``clkbuf_3_0__f_clk`` on IHP). The worst VSS point
on ASAP7 moves to an ACS clock gate at y = 40.0 um, near half the strap length, and on IHP it stays
within 10 um of sign-off's. With one end fed, the worst points move away from the fed edge, to
y = 50 to 68 um of 83.4 um on ASAP7 and to x = 1,092 to 1,203 um of 1,381 um on IHP.

The rise is the drop along the straps themselves. An ASAP7 M9 strap is 79.2 um long and 1.6 um
wide, about 19.8 ohm at 0.401 ohm per square, and carries about 3.3 mA at full load. Spread evenly,
that adds about 8 mV with both ends fed and 32 mV with one, against 12 and 42 mV found. An IHP
TopMetal2 strap is about 3.3 ohm and carries about 6.7 mA, so 2.7 and 11 mV, against 2.5 and 8.1 mV
found. The estimate leaves out the uneven load and the grid below the top layer.

On ASAP7 the block's own drop over its M9 straps exceeds the 3 % limit when they are fed only at
their ends, even with an ideal chip supply, so the chip must connect to the M9 straps along their
length. On IHP both-end feeding leaves 1.52 % (18.2 mV) of the limit to the chip on VDD, and one-end
feeding 1.06 % (12.7 mV).

Straps to the die edge on IHP
-----------------------------

TopMetal2 is the top layer of the IHP kit and the abstract blocks it over the whole outline, so the
chip can reach the TopMetal2 straps only at their ends, and those ends lay 11.52 um inside the
blocked outline. The straps now run to the west and east die edges (``-extend_to_boundary`` in the
IHP grid script, commit 6586090). The grid then adds a short pin shape at each end of every strap,
inside the strap's own shape, which the script leaves out since commit 5a74ff1.

Layouts of release 1.0.1
------------------------

The analysis ran again on the final layouts of the whole sign-off runs with ``--record`` (record:
Bounds of the clock-domain crossings), with ``make ir-edge-feed KIT=asap7`` at commit 5adb8cc and
``make ir-edge-feed KIT=ihp`` at commit 5a74ff1, both feeds in turn at 4 threads (16 and 23
minutes). The script gives the same points for the ASAP7 straps at 5adb8cc and at 5a74ff1.

.. code-block:: text

   asap7 both  VDD: 3.3769 % (at most 3), 23.6 mV at u_acs_array.metric_gate[25].u_gate.u_cell (30.51, 19.71)
               VSS: 3.776 % (at most 3), 26.4 mV at rebuffer12064 (41.418, 29.7)
   asap7 one   VDD: 8.6364 % (at most 3), 60.5 mV at clkbuf_2_0__f_clk (46.062, 63.45)
               VSS: 8.5761 % (at most 3), 60 mV at clkbuf_0_clk (55.836, 52.92)
   ihp both    VDD: 0.39183 % (at most 2), 4.7 mV at _4655_ (626.861, 627.056)
               VSS: 0.3855 % (at most 2), 4.63 mV at _4917_ (598.19, 638.572)
   ihp one     VDD: 0.93617 % (at most 2), 11.2 mV at clkbuf_leaf_4_u_rea_array_slice_3__u_column__0002_ (1082.47, 634.762)
               VSS: 0.92242 % (at most 2), 11.1 mV at clkbuf_1_1__f_clk (1089.36, 570.39)

.. list-table:: Static drop at full load on the layouts of release 1.0.1, typical corner
   :header-rows: 1

   * - kit
     - net
     - fed along the straps (sign-off)
     - fed at both ends
     - fed at one end
     - limit
   * - ASAP7
     - VDD
     - 13.4 mV, 1.92 %
     - 23.6 mV, 3.38 %
     - 60.5 mV, 8.64 %
     - 21.0 mV, 3 %
   * - ASAP7
     - VSS
     - 15.2 mV, 2.17 %
     - 26.4 mV, 3.78 %
     - 60.0 mV, 8.58 %
     - 21.0 mV, 3 %
   * - IHP
     - VDD
     - 2.28 mV, 0.19 %
     - 4.70 mV, 0.39 %
     - 11.2 mV, 0.94 %
     - 24.0 mV, 2 %
   * - IHP
     - VSS
     - 2.07 mV, 0.17 %
     - 4.63 mV, 0.39 %
     - 11.1 mV, 0.92 %
     - 24.0 mV, 2 %

The figures fed along the straps are those of the whole sign-off runs with ``--record``. On ASAP7
the M9 straps add about 10 mV when fed at both ends, as on the layouts of release 1.0, and the block
alone exceeds its limit, so the chip must connect to them along their length. On IHP the block's
drop fed at both ends is 0.39 %, which leaves 1.61 % (19.3 mV) to the chip, and the chip connects
there.

Layouts of release 1.1
----------------------

``make KIT=ihp ir-edge-feed`` and ``make KIT=asap7 ir-edge-feed`` ran again on the final layouts of
commit 0788a50, which release 1.1 rebuilds unchanged, with ``IR_EDGE_THREADS=2``.

.. list-table:: Static drop at full load, typical corner, release 1.1 layouts
   :header-rows: 1

   * - kit
     - rail
     - fed along the straps (sign-off)
     - both ends fed
     - one end fed
     - limit
   * - ASAP7
     - VDD
     - 13.6 mV, 1.94 %
     - 24.9 mV, 3.56 %
     - 58.2 mV, 8.32 %
     - 21.0 mV, 3 %
   * - ASAP7
     - VSS
     - 13.1 mV, 1.87 %
     - 23.9 mV, 3.41 %
     - 57.9 mV, 8.27 %
     - 21.0 mV, 3 %
   * - IHP
     - VDD
     - 2.10 mV, 0.18 %
     - 4.22 mV, 0.35 %
     - 10.4 mV, 0.87 %
     - 24.0 mV, 2 %
   * - IHP
     - VSS
     - 1.92 mV, 0.16 %
     - 4.28 mV, 0.36 %
     - 10.3 mV, 0.86 %
     - 24.0 mV, 2 %

The conclusions stand: the ASAP7 block alone exceeds its limit when fed at the die edge, and the IHP
block fed at both ends leaves 1.64 % (19.7 mV) of the worse rail to the chip.

Layouts of release 1.3
----------------------

``make KIT=asap7 ir-edge-feed`` and ``make KIT=ihp ir-edge-feed`` ran again at commit 8298205 on
the final layouts of the whole sign-off runs with ``--record``, which the release run of 1.3
rebuilt unchanged, at 4 threads each. The straps are those of release 1.1.

.. code-block:: text

   asap7 both  VDD: 3.7507 % (at most 3), 26.3 mV at clkbuf_2_2__f_clk (87.372, 28.89)
               VSS: 3.7157 % (at most 3), 26 mV at clkbuf_2_2__f_clk (87.372, 29.16)
   asap7 one   VDD: 8.0859 % (at most 3), 56.6 mV at u_acs_array.metric_gate[7].u_gate.u_cell (47.952, 64.53)
               VSS: 8.0661 % (at most 3), 56.5 mV at clkbuf_2_1__f_clk (67.338, 59.94)
   ihp both    VDD: 0.40292 % (at most 2), 4.83 mV at clkbuf_3_1__f_clk (612.24, 642.092)
               VSS: 0.41608 % (at most 2), 4.99 mV at rebuffer42239 (652.781, 351.253)
   ihp one     VDD: 0.86642 % (at most 2), 10.4 mV at clkbuf_3_3__f_clk (1074.48, 537.267)
               VSS: 0.85142 % (at most 2), 10.2 mV at clkbuf_3_3__f_clk (1074.48, 540.15)

.. list-table:: Static drop at full load, typical corner, release 1.3 layouts against release 1.1
   :header-rows: 1

   * - kit
     - rail
     - fed along the straps (sign-off), 1.1 / 1.3
     - both ends fed, 1.1 / 1.3
     - one end fed, 1.1 / 1.3
     - limit
   * - ASAP7
     - VDD
     - 1.94 % / 2.43 %
     - 3.56 % / 3.75 %
     - 8.32 % / 8.09 %
     - 3 %
   * - ASAP7
     - VSS
     - 1.87 % / 2.73 %
     - 3.41 % / 3.72 %
     - 8.27 % / 8.07 %
     - 3 %
   * - IHP
     - VDD
     - 0.18 % / 0.19 %
     - 0.35 % / 0.40 %
     - 0.87 % / 0.87 %
     - 2 %
   * - IHP
     - VSS
     - 0.16 % / 0.21 %
     - 0.36 % / 0.42 %
     - 0.86 % / 0.85 %
     - 2 %

On ASAP7 the drop fed along the straps rose from 1.87 % to 2.73 % on VSS, at the root-level clock
buffer ``clkbuf_2_2__f_clk`` at (87.4, 29.2), which stands in the register-exchange slices. Fed at
both ends it rose less, from 3.41 % to 3.72 %, so the rise lies in the grid below the top straps
near that buffer and not in the straps. It stays within the limit. The conclusions stand: the ASAP7 block alone exceeds its limit when
fed at the die edge, so the chip connects along the M9 straps, and the IHP block fed at both ends
leaves 1.58 % (19.0 mV) of the worse rail to the chip.

Layouts of release 1.4
----------------------

The same analysis ran on the final layouts of release 1.4, with ``make KIT=asap7 ir-edge-feed`` and
``make KIT=ihp ir-edge-feed`` at commit c06c16c on the layouts of d99ea77. The ASAP7 grid now has 16
M9 straps of 0.8 um for each net (specification, section Power grid), so each strap carries half
the current of release 1.3 at twice the resistance per um. Feeding at both ends adds 1.46 % on each
rail, against 1.32 % and 0.99 % on release 1.3, while the grid below the straps now takes far less.

.. code-block:: text

   asap7 both  VDD: 2.2131 % (at most 3), 15.5 mV at u_acs_array.metric_gate[13].u_gate.u_cell (36.18, 47.79)
               VSS: 2.184 % (at most 3), 15.3 mV at clkbuf_0_clk (59.13, 44.82)
   asap7 one   VDD: 5.9889 % (at most 3), 41.9 mV at clkbuf_leaf_5_clk (37.044, 69.39)
               VSS: 6.0279 % (at most 3), 42.2 mV at clkbuf_leaf_5_clk (37.044, 69.66)
   ihp both    VDD: 0.35342 % (at most 2), 4.24 mV at clkbuf_4_1__f_clk (707.28, 552.387)
               VSS: 0.34558 % (at most 2), 4.15 mV at _4884_ (604.91, 472.252)
   ihp one     VDD: 0.86033 % (at most 2), 10.3 mV at clkbuf_2_1__f_u_rea_array_slice_4__u_column__0003_ (1061.74, 317.096)
               VSS: 0.84258 % (at most 2), 10.1 mV at clkbuf_leaf_66_clk (1290.9, 540.845)

.. list-table:: Worst drop, along the straps (whole runs with ``--record``) / fed at both ends / at one end, release 1.4
   :header-rows: 1

   * - kit
     - rail
     - along the straps
     - both ends
     - one end
   * - ASAP7
     - VDD
     - 0.75 %
     - 2.21 %
     - 5.99 %
   * - ASAP7
     - VSS
     - 0.72 %
     - 2.18 %
     - 6.03 %
   * - IHP
     - VDD
     - 0.19 %
     - 0.35 %
     - 0.86 %
   * - IHP
     - VSS
     - 0.15 %
     - 0.35 %
     - 0.84 %

Fed at both ends the ASAP7 block now stays under the 3 % limit, but above its own share of 1.5 %,
and leaves the chip 0.8 %, so the chip still connects along the M9 straps, at Pad-layer crossings at
most 20 um apart (integration notes, section Power). The IHP block fed at both ends leaves 1.65 % of
the worse rail to the chip.

Layouts of release 1.5
----------------------

The analysis ran again on the final layouts of release 1.5, with ``make KIT=asap7 ir-edge-feed`` and
``make KIT=ihp ir-edge-feed`` at commit 1f734d5 on the layouts of 3127add, which the release run
rebuilt unchanged. The grid is that of release 1.4. Fed at both ends the ASAP7 block drops 1.41 %
more on VDD and 1.36 % more on VSS than fed along its straps, about what it added on release 1.4,
and its worst VDD point is the same clock buffer as along the straps.

.. code-block:: text

   asap7 both  VDD: 2.4491 % (at most 3), 17.1 mV at clkbuf_4_3__f_clk (29.052, 52.11)
               VSS: 2.2463 % (at most 3), 15.7 mV at u_acs_array.metric_gate[16].u_gate.u_cell (37.368, 35.64)
   asap7 one   VDD: 5.9386 % (at most 3), 41.6 mV at u_acs_array.metric_gate[3].u_gate.u_cell (48.924, 74.25)
               VSS: 5.9044 % (at most 3), 41.3 mV at clkbuf_leaf_55_clk (51.516, 68.58)
   ihp both    VDD: 0.34592 % (at most 2), 4.15 mV at clkbuf_0_u_acs_array__0279_ (475.637, 551.427)
               VSS: 0.35983 % (at most 2), 4.32 mV at _4797_ (638.99, 585.652)
   ihp one     VDD: 0.85842 % (at most 2), 10.3 mV at clkbuf_3_4__f_clk (1176.24, 582.627)
               VSS: 0.85958 % (at most 2), 10.3 mV at clkbuf_3_4__f_clk (1176.24, 585.51)

.. list-table:: Worst drop, along the straps (whole runs with ``--record``) / fed at both ends / at one end, release 1.5
   :header-rows: 1

   * - kit
     - rail
     - along the straps
     - both ends
     - one end
   * - ASAP7
     - VDD
     - 1.04 %
     - 2.45 %
     - 5.94 %
   * - ASAP7
     - VSS
     - 0.89 %
     - 2.25 %
     - 5.90 %
   * - IHP
     - VDD
     - 0.15 %
     - 0.35 %
     - 0.86 %
   * - IHP
     - VSS
     - 0.15 %
     - 0.36 %
     - 0.86 %

Fed at both ends the ASAP7 block stays under the 3 % limit but leaves the chip 0.55 % of VDD, so
the chip connects along the M9 straps as before. The IHP block fed at both ends leaves 1.64 % of
the worse rail to the chip.

Not run
-------

The analysis ran only the power and ir checks, so it is no sign-off, and the verdicts were SIGNOFF
FAIL on ASAP7 and SIGNOFF PARTIAL on IHP. The sources are ideal, so no resistance of the chip's grid
is included. A feed at the north end of the ASAP7 straps or the east end of the IHP straps alone,
a chip connection along the straps at a finite pitch, current density and other corners than the
typical one were not run.
