Critical paths after detailed placement
=======================================

The design review asks for the ACS loop (R7) and the best-state search (R8) to be shown in placed
timing at the slow corner, with scan flops, clock gates, on-chip variation and uncertainty. The
worst path of each register group below was reported from the detailed-placement databases
(``4_detail``) of both kits, built at W = 12 with the die at 1.4:1 (stage WNS +50.2 ps and
+0.17 ns). The databases were copied and read in a session of their own at the slow corner, with
the layout constraints, wires estimated from placement and ideal clocks. The scan flops are in
place, the derates are 0.95 early and 1.05 late on cells and nets, and the setup uncertainty is
31 ps on ASAP7 and 0.156 ns on IHP. The period is 1,041.7 ps on ASAP7 and 5.208 ns on IHP, so 5%
of the period is 52.1 ps and 0.260 ns.

Each path was found by ``report_checks -path_delay max -from A -to B`` between the flops of two
groups. The share of the period is (period - slack) / period, so it holds the path, the setup time
and the uncertainty.

.. list-table:: Worst path of each group at the slow corner, ``4_detail``
   :header-rows: 1

   * - group
     - from
     - to
     - ASAP7 slack
     - share
     - IHP slack
     - share
   * - ACS loop
     - ``unit[*].u_acs.metric``
     - ``unit[*].u_acs.metric``
     - +50.2 ps
     - 95.2%
     - +0.175 ns
     - 96.6%
   * - ACS second stage (delta)
     - ``unit[*].u_acs.stage_difference``
     - ``unit[*].u_acs.delta``
     - +100.5 ps
     - 90.3%
     - +0.432 ns
     - 91.7%
   * - search stage 1
     - ``unit[*].u_acs.metric``
     - ``u_best_state.first_node``
     - +86.4 ps
     - 91.7%
     - +0.363 ns
     - 93.0%
   * - search stage 2
     - ``u_best_state.first_node``
     - ``u_best_state.second_*``
     - +93.9 ps
     - 91.0%
     - +0.849 ns
     - 83.7%
   * - search stage 3
     - ``u_best_state.second_*``
     - ``u_best_state.best_index``
     - +143.6 ps
     - 86.2%
     - +0.763 ns
     - 85.4%
   * - register-exchange update
     - ``u_rea_array.slice[c-1]``
     - ``u_rea_array.slice[c]``
     - +451.9 ps
     - 56.6%
     - +2.337 ns
     - 55.1%
   * - decision fanout
     - ``u_acs_array.delta_gate`` (decision, delta)
     - ``u_rea_array``
     - +293.6 ps
     - 71.8%
     - +0.820 ns
     - 84.3%
   * - any path into ``u_rea_array``
     - ``scan_en`` on both kits
     - ``u_rea_array`` scan enable
     - +285.8 ps
     - 72.6%
     - +0.710 ns
     - 86.4%

The ACS loop is the worst path of the ``clk`` group on both kits. On ASAP7 it runs from the
metric register through an inverter of fanout 14 that carries the metric bit to its users,
then from 224 ps to 899 ps through the full adders and majority gates of the 10-bit difference,
and on through the select. On IHP repair has rebuilt the same logic into 38 small cells, none of
them above 0.23 ns.

.. code-block:: text

   asap7 ACS loop
        0.000 ^ u_acs_array.unit[7].u_acs.metric[2]$_DFF_P_/CLK (SDFHx2_ASAP7_75t_SL)
       70.232 v u_acs_array.unit[7].u_acs.metric[2]$_DFF_P_/QN (SDFHx2_ASAP7_75t_SL)
      132.926 ^ _3976_/Y (INVx1_ASAP7_75t_SL)                fanout 14
      262.556 ^ u_acs_array.unit[15].u_acs._292_/CON (FAx1_ASAP7_75t_L)
      899.030 v u_acs_array.unit[15].u_acs._383_/Y (MAJx2_ASAP7_75t_L)
      935.110 ^ u_acs_array.unit[15].u_acs.metric[9]$_DFF_P_/D (SDFHx1_ASAP7_75t_SL)
     1010.666   clock uncertainty -31.000
      985.340   data required time (library setup time -25.326)
       50.231   slack (MET)

   ihp ACS loop
        0.000 ^ u_acs_array.unit[33].u_acs.metric[1]$_DFF_P_/CLK (sg13g2_sdfrbpq_2)
        0.388 v u_acs_array.unit[33].u_acs.metric[1]$_DFF_P_/Q (sg13g2_sdfrbpq_2)
        4.510 v u_acs_array.unit[3].u_acs.metric[8]$_DFF_P_/D (sg13g2_sdfrbpq_2)
        5.052   clock uncertainty -0.156
        4.684   data required time (library setup time -0.368)
        0.175   slack (MET)

   asap7 search stage 1   unit[53].u_acs.metric[0]  ->  u_best_state.first_node[13].node_best[0]
                          arrival 881.634, required 968.066, slack 86.431
   ihp   search stage 1   unit[9].u_acs.metric[0]   ->  u_best_state.first_node[2].node_best[1]
                          arrival 4.324, required 4.687, slack 0.363
   asap7 decision fanout  delta_gate[3].group_decision[8]  ->  slice[5].row[56].stored_rel[0]
                          arrival 674.429, required 968.064, slack 293.636
   ihp   decision fanout  delta_gate[2].group_decision[7]  ->  slice[5].row[39].stored_rel[0]
                          arrival 3.868, required 4.687, slack 0.820
   asap7 update           slice[2].row[0].stored_rel[1]  ->  slice[3].row[1].stored_rel[1]
                          arrival 516.275, required 968.221, slack 451.946
   ihp   update           slice[1].row[0].stored_rel[1]  ->  slice[2].row[1].stored_rel[1]
                          arrival 2.348, required 4.685, slack 2.337

The clocks are ideal at this stage, so the clock gates are in the netlist but their delay and the
skew between gated groups are not yet in the paths. The ACS loop was therefore also reported on
the clock-tree database built from the same placement (``5_cts``, propagated clocks, slow corner),
and on the previous detailed placement of each kit.

.. list-table:: ACS loop slack on other databases
   :header-rows: 1

   * - database
     - ASAP7
     - share of the period kept
     - IHP
     - share of the period kept
   * - ``4_detail``, previous build
     - +51.9 ps
     - 4.98%
     - +0.201 ns
     - 3.86%
   * - ``4_detail``, die at 1.4:1 (table above)
     - +50.2 ps
     - 4.82%
     - +0.175 ns
     - 3.36%
   * - ``5_cts``, die at 1.4:1, clock through the gates
     - +28.4 ps
     - 2.73%
     - +0.281 ns
     - 5.40%

On the tree the ACS loop of ASAP7 launches at 223.6 ps and captures at 196.4 ps, and that of IHP
at 1.253 ns and 1.123 ns, so the tree takes 27 ps and 0.13 ns from these paths.

Conclusions
-----------

R7 holds on both kits. Its test asks for placed slow-corner timing within 5% of the period, that is
a worst slack of at least -52.1 ps on ASAP7 and -0.260 ns on IHP. The ACS loop meets the period
outright after placement with scan flops, on-chip variation and uncertainty, with 50.2 ps (4.8% of
the period) left on ASAP7 and 0.175 ns (3.4%) on IHP. With the clock tree through the gates ASAP7
keeps 28.4 ps (2.7%) and IHP 0.281 ns (5.4%). The loop is the worst path of both kits, so it is the
one to watch through routing. The second ACS stage, where magnitude, scaling and saturation moved,
keeps 9.7% and 8.3%.

R8 holds on both kits. Each of the three search stages meets the period with more than 5% of it left. The
worst is stage 1, which carries the metrics from the ACS column to the first nodes, at 8.3% on
ASAP7 and 7.0% on IHP. Stages 2 and 3 keep 9.0% to 16.3%.

The register-exchange update itself is far from critical (56.6% and 55.1% of the period). The
decision fanout takes 71.8% of the period on ASAP7 and 84.3% on IHP. The worst path into the
array's flops on both kits is ``scan_en`` to their scan enables.

Not checked here: extracted wires, the fast corner and the shift mode, which sign-off covers.
