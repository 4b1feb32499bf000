Power and area by unit and by class
===================================

This record breaks the full-load power and the cell area of both final layouts down by unit and by
class, and checks six assumptions about where the power and the area go against the sign-off
reports. No design, constraint or flow setting was changed.

The figures come from the whole sign-off runs with ``--record`` at commit 6586090, in the run folders
``so_asap7_2`` for ``sova_asap7`` and ``so_ihp_2`` for ``sova_ihp``, which judged the final DEF and
netlist of each kit's release layout. Their power table holds the power of every instance at the
typical corner (TT 0.7 V 25 C, typ 1.2 V 25 C) over the full-load window of the workload run
(233 to 2,026 ns on ASAP7, 608 to 9,571 ns on IHP).

Method
------

``runs/power_breakdown.py`` reads the sign-off power table, the final netlist, the kit's LEF and the
slow Liberty, and the sign-off figures. Each instance takes the class that ``make cell-breakdown``
gives it, its unit is the first part of its name, and its area is its LEF outline. Cells without a
unit name are either logic that synthesis left at the top level or cells added in layout. A third
table joins every such cell to the unit of most of its neighbours on nets of at most 12 pins, and a
clock-tree cell to the unit whose gated clock it carries. The script fails on a line that it cannot
read, on an instance that fits no class or several, on an instance that the netlist and the power
table do not share, and on totals that differ from sign-off's power or cell area by more than
0.0005 mW or 0.005 um2. Both kits run in about 20 s each:

.. code-block:: text

   python3 runs/power_breakdown.py --power RUN/power/instances.tsv --netlist build/KIT/8_final.v \
     --report RUN/report.json --lef TECH_LEF CELL_LEFS --liberty SLOW_LIBS --title KIT --scan-in-pin SI

With one repair buffer renamed in copies of the IHP power table and netlist, and with one line of
the power table cut to five fields, it failed as it should (exit 1 in both cases):

.. code-block:: text

   error: unnamed49859 (sg13g2_inv_8, inverter) fits 0 classes
   error: build/doctored/truncated.tsv:5000: 5 fields, 6 expected: FILLER_11_2517	sg13g2_fill_4	0.0	0.0	0.0

The totals equal the sign-off figures: 18.328 mW and 4,930.3 um2 on ASAP7, 102.376 mW and
786,244.8 um2 on IHP. Registers hold the clock pin power of the flip-flops. Clock gates and
clock-tree cells together give sign-off's clock power (2.765 mW and 13.694 mW).

Before, ASAP7
-------------

.. code-block:: text

   ASAP7, by unit
   unit                      instances  cell area (um2)  internal (mW)  switching (mW)  leakage (uW)  total (mW)  share (%)
   u_acs_array                  12,807          1,996.2          4.561           2.764          19.8       7.344       40.1
   u_rea_array                   6,612          1,074.1          3.043           1.523           1.1       4.567       24.9
   u_best_state                  3,600            468.2          0.853           0.507           1.2       1.361        7.4
   u_llr_store                   1,644            276.3          0.133           0.074           0.4       0.208        1.1
   u_row_select                    954            153.0          0.109           0.094           0.9       0.204        1.1
   u_pass_control                  595             95.3          0.176           0.016           0.2       0.192        1.0
   u_branch_metric                  78             24.6          0.120           0.051           1.1       0.172        0.9
   u_ext_fifo                    1,575            258.9          0.117           0.037           1.0       0.155        0.8
   u_mac_fifo                      863            137.7          0.092           0.023           0.5       0.115        0.6
   u_output_stage                  195             31.0          0.075           0.032           0.3       0.107        0.6
   u_config_sync                   268             50.5          0.060           0.001           0.3       0.061        0.3
   u_llr_input                      28              8.5          0.031           0.003           0.0       0.035        0.2
   u_apb_regs                      181             32.3          0.007           0.000           0.0       0.007        0.0
   u_clk_reset                       4              0.8          0.003           0.000           0.0       0.003        0.0
   u_pclk_reset                      4              0.8          0.000           0.000           0.0       0.000        0.0
   top level from synthesis        815             44.9          0.072           0.474           2.0       0.548        3.0
   added in layout               2,673            277.3          0.989           2.254           6.1       3.249       17.7
   total                        32,896          4,930.3         10.442           7.851          34.9      18.328      100.0

.. code-block:: text

   ASAP7, by class
   class                                  instances  cell area (um2)  internal (mW)  switching (mW)  leakage (uW)  total (mW)  share (%)
   registers                                  5,230          1,918.4          6.567           1.797          10.7       8.374       45.7
   clock gates                                   97             66.6          0.326           0.593           4.3       0.923        5.0
   clock tree buffers and inverters             299             41.9          0.655           1.187           0.1       1.843       10.1
   repair buffers and inverters               1,118            110.7          0.175           0.951           5.1       1.131        6.2
   hold buffers                                 292             22.7          0.045           0.012           0.0       0.058        0.3
   port buffers                                 126              9.6          0.008           0.014           0.1       0.023        0.1
   tie cells                                     13              0.6          0.000           0.000           0.0       0.000        0.0
   logic rebuilt or added in layout             837             92.3          0.105           0.090           0.8       0.195        1.1
   logic of u_acs_array                      10,891          1,275.8          1.362           1.556           9.4       2.927       16.0
   logic of u_rea_array                       5,052            495.2          0.576           0.635           0.3       1.211        6.6
   logic of u_best_state                      3,338            371.0          0.451           0.352           0.7       0.803        4.4
   logic at the top level from synthesis        815             44.9          0.072           0.474           2.0       0.548        3.0
   logic of u_row_select                        860            117.8          0.037           0.078           0.7       0.116        0.6
   logic of u_llr_store                       1,196            110.1          0.021           0.053           0.1       0.074        0.4
   logic of u_ext_fifo                        1,158            104.2          0.012           0.018           0.2       0.030        0.2
   logic of u_output_stage                      153             15.3          0.013           0.013           0.2       0.026        0.1
   logic of u_pass_control                      455             44.2          0.008           0.010           0.1       0.018        0.1
   logic of u_branch_metric                      20              2.6          0.004           0.010           0.0       0.014        0.1
   logic of u_mac_fifo                          648             58.0          0.005           0.008           0.1       0.013        0.1
   logic of u_config_sync                       173             15.9          0.000           0.001           0.0       0.001        0.0
   logic of u_llr_input                           7              0.8          0.000           0.000           0.0       0.001        0.0
   logic of u_apb_regs                          114             11.7          0.000           0.000           0.0       0.000        0.0
   logic of u_clk_reset                           2              0.1          0.000           0.000           0.0       0.000        0.0
   logic of u_pclk_reset                          2              0.1          0.000           0.000           0.0       0.000        0.0
   total                                     32,896          4,930.3         10.442           7.851          34.9      18.328      100.0

.. code-block:: text

   ASAP7, by unit, with layout cells joined to their neighbours' unit
   unit                        instances  cell area (um2)  internal (mW)  switching (mW)  leakage (uW)  total (mW)  share (%)
   u_acs_array                    14,465          2,144.7          4.918           3.896          22.6       8.836       48.2
   u_rea_array                     6,840          1,095.2          3.249           2.125           1.1       5.375       29.3
   u_best_state                    4,137            511.4          0.925           0.753           2.2       1.680        9.2
   u_branch_metric                   110             27.3          0.136           0.114           1.2       0.251        1.4
   u_llr_store                     1,776            288.3          0.152           0.098           0.5       0.251        1.4
   u_row_select                    1,030            158.8          0.112           0.107           1.1       0.220        1.2
   u_pass_control                    651             99.1          0.176           0.016           0.3       0.193        1.1
   u_ext_fifo                      1,669            266.4          0.125           0.055           1.1       0.181        1.0
   u_mac_fifo                        894            140.1          0.095           0.028           0.5       0.124        0.7
   u_output_stage                    197             31.1          0.076           0.032           0.3       0.108        0.6
   u_llr_input                        97             14.1          0.046           0.041           0.0       0.087        0.5
   u_config_sync                     313             53.7          0.060           0.001           0.3       0.062        0.3
   u_apb_regs                        310             39.9          0.007           0.000           0.0       0.007        0.0
   u_pclk_reset                        7              1.1          0.001           0.003           0.0       0.004        0.0
   u_clk_reset                         5              0.9          0.003           0.000           0.0       0.003        0.0
   clock tree above the gates        115             20.4          0.351           0.514           0.0       0.865        4.7
   top level from synthesis            6              0.3          0.000           0.002           0.0       0.002        0.0
   added in layout                   274             37.6          0.010           0.066           3.7       0.080        0.4
   total                          32,896          4,930.3         10.442           7.851          34.9      18.328      100.0

Before, IHP
-----------

.. code-block:: text

   IHP, by unit
   unit                      instances  cell area (um2)  internal (mW)  switching (mW)  leakage (uW)  total (mW)  share (%)
   u_acs_array                  16,790        268,518.5         24.308           7.752           3.3      32.063       31.3
   u_rea_array                   7,790        154,385.5         18.333           7.547           1.8      25.881       25.3
   u_best_state                  5,158         63,464.1          3.790           1.993           0.8       5.784        5.6
   u_pass_control                  699         14,092.4          1.208           0.055           0.2       1.263        1.2
   u_llr_store                   1,861         40,560.9          0.795           0.186           0.5       0.982        1.0
   u_ext_fifo                    1,815         38,363.7          0.762           0.119           0.4       0.881        0.9
   u_row_select                  1,391         19,292.5          0.625           0.176           0.3       0.801        0.8
   u_branch_metric                 106          4,100.5          0.673           0.077           0.0       0.750        0.7
   u_mac_fifo                    1,001         20,317.7          0.607           0.038           0.2       0.645        0.6
   u_output_stage                  235          4,419.9          0.441           0.073           0.1       0.514        0.5
   u_config_sync                   299          8,014.2          0.457           0.006           0.1       0.463        0.5
   u_llr_input                      36          1,457.0          0.214           0.019           0.0       0.233        0.2
   u_apb_regs                      215          5,064.0          0.095           0.001           0.1       0.096        0.1
   u_clk_reset                       3            137.9          0.017           0.000           0.0       0.017        0.0
   u_pclk_reset                      3            147.0          0.003           0.000           0.0       0.003        0.0
   top level from synthesis        889          6,025.6          0.160           1.219           0.1       1.379        1.3
   added in layout              15,737        137,883.5          7.747          22.872           2.4      30.622       29.9
   total                        54,028        786,244.8         60.234          42.131          10.2     102.376      100.0

.. code-block:: text

   IHP, by class
   class                                  instances  cell area (um2)  internal (mW)  switching (mW)  leakage (uW)  total (mW)  share (%)
   registers                                  5,230        334,339.5         45.434           7.341           3.8      52.779       51.6
   clock gates                                   97          2,991.9          0.496           0.187           0.0       0.683        0.7
   clock tree buffers and inverters           1,033         12,096.6          3.779           9.232           0.3      13.011       12.7
   repair buffers and inverters              10,155         78,264.1          2.594          11.405           1.4      14.000       13.7
   hold buffers                                  55            518.9          0.003           0.001           0.0       0.005        0.0
   port buffers                                 126          1,110.4          0.025           0.076           0.0       0.101        0.1
   tie cells                                    655          4,753.7          0.000           0.000           0.0       0.000        0.0
   logic rebuilt or added in layout           4,366         45,878.9          1.346           2.157           0.7       3.504        3.4
   logic of u_acs_array                      14,639        145,921.3          3.711           5.529           1.9       9.242        9.0
   logic of u_rea_array                       6,040         53,310.7          1.260           2.856           0.7       4.116        4.0
   logic of u_best_state                      4,865         46,738.9          1.149           1.615           0.6       2.764        2.7
   logic at the top level from synthesis        889          6,025.6          0.160           1.219           0.1       1.379        1.3
   logic of u_row_select                      1,287         13,283.2          0.084           0.145           0.2       0.229        0.2
   logic of u_llr_store                       1,356         11,958.7          0.062           0.136           0.2       0.197        0.2
   logic of u_ext_fifo                        1,344         11,748.2          0.046           0.099           0.1       0.145        0.1
   logic of u_output_stage                      188          1,749.1          0.037           0.040           0.0       0.077        0.1
   logic of u_pass_control                      543          5,069.4          0.018           0.032           0.1       0.050        0.0
   logic of u_mac_fifo                          761          6,613.5          0.014           0.031           0.1       0.045        0.0
   logic of u_branch_metric                      39            375.6          0.011           0.024           0.0       0.035        0.0
   logic of u_config_sync                       191          1,868.8          0.004           0.005           0.0       0.008        0.0
   logic of u_llr_input                          13            108.9          0.002           0.001           0.0       0.003        0.0
   logic of u_apb_regs                          154          1,489.6          0.000           0.001           0.0       0.001        0.0
   logic of u_pclk_reset                          1             18.1          0.000           0.000           0.0       0.000        0.0
   logic of u_clk_reset                           1             10.9          0.000           0.000           0.0       0.000        0.0
   total                                     54,028        786,244.8         60.234          42.131          10.2     102.376      100.0

.. code-block:: text

   IHP, by unit, with layout cells joined to their neighbours' unit
   unit                        instances  cell area (um2)  internal (mW)  switching (mW)  leakage (uW)  total (mW)  share (%)
   u_acs_array                    26,803        361,374.0         28.569          21.122           4.9      49.696       48.5
   u_rea_array                     9,897        170,448.4         19.937          13.004           2.1      32.943       32.2
   u_best_state                    6,760         74,147.3          4.294           4.048           0.9       8.342        8.1
   u_llr_store                     2,520         45,728.3          0.931           0.778           0.6       1.709        1.7
   u_row_select                    2,317         26,673.5          0.741           0.733           0.4       1.474        1.4
   u_pass_control                    854         15,373.4          1.212           0.076           0.2       1.289        1.3
   u_ext_fifo                      2,323         42,106.8          0.821           0.335           0.5       1.156        1.1
   u_branch_metric                   156          4,688.4          0.838           0.247           0.1       1.085        1.1
   u_mac_fifo                      1,226         22,059.5          0.642           0.157           0.3       0.799        0.8
   u_output_stage                    268          4,668.5          0.459           0.153           0.1       0.612        0.6
   u_config_sync                     368          8,642.0          0.458           0.010           0.1       0.468        0.5
   u_llr_input                        73          1,801.7          0.238           0.094           0.0       0.332        0.3
   u_apb_regs                        359          6,207.1          0.097           0.017           0.1       0.114        0.1
   u_clk_reset                         4            147.0          0.017           0.000           0.0       0.017        0.0
   u_pclk_reset                        4            170.6          0.003           0.000           0.0       0.003        0.0
   clock tree above the gates         96          2,008.5          0.979           1.358           0.1       2.337        2.3
   total                          54,028        786,244.8         60.234          42.131          10.2     102.376      100.0

Registers take 45.7% of the power on ASAP7 and 51.6% on IHP. The clock tree and the repair cells
follow on IHP with 12.7% and 13.7%, and the ACS array with its layout cells takes about half of
either kit's power.

Findings
--------

**a. LLR store across the die.** Confirmed. On IHP the 470 entry flip-flops of ``u_llr_store`` lie
along the south edge from x = 33 to 1,332 um, the read pointers between 633 and 1,024 um, the read
registers between 846 and 1,052 um, and ``output_stage`` at x = 1,240 to 1,360 um. The read select
therefore gathers its entries over 1.3 mm. At sign-off it now meets by +0.678 ns, through nine
buffers and inverters that repair added on the way (OpenSTA on sign-off's slow parasitics gives the
same slack):

.. code-block:: text

   u_llr_store.read_pointer[2]$_DFFE_PP_ -> u_llr_store.store_llr_b[2]$_DFFE_PP_, slack 0.678 (MET)
     5    0.066    0.425    0.658    1.985 ^ u_llr_store.read_pointer[2]$_DFFE_PP_/Q (sg13g2_sdfrbpq_1)
     6    0.130    0.419    0.449    2.822 ^ rebuffer97804/X (sg13g2_buf_2)
     6    0.035    0.190    0.272    3.811 v rebuffer70577/X (sg13g2_buf_1)
     1    0.056    0.157    0.274    4.542 v load_slew48313/X (sg13g2_buf_2)
     1    0.037    0.239    0.322    5.140 ^ load_slew48485/X (sg13g2_buf_1)

Without the bound, the rebuild at e6f0ce1 missed sign-off at two endpoints, both on this select
(record: IHP slew bound in layout). With the bound, a 0.75 ns limit applied to sign-off's extracted
slow corner flags 94 pins, and every one of them lies on the ``test_mode`` tree to the clock gates'
test enables, which the layout holds at 0. With its layout cells joined, the store takes 2,520
cells and 1.71 mW. Placing the store beside ``output_stage`` leaves only the 13-bit entry and its
write enable to cross the die, on nets with one driver each, and the reports point to dropping the
blanket bound afterwards. The bound cost 2,375 instances and 27,139 um2 (3.6% of cell area). At
the mean power of a repair cell (1.38 uW) that is about 3 mW, an estimate that leaves out the
cells that it upsized. Whether any other path misses sign-off without the bound stays open until a
layout and sign-off run, since repair moves several hundred cells and about 0.2 ns between runs.
The store's place is part of the specification's floorplan, so the move is a change of the plan.

**b. Repair of the IHP ACS array.** Confirmed in size, rejected in its cause. In this layout setup
repair in detailed placement starts at a worst slack of -2.861 ns with 713 failing endpoints and a
total of -466.5 ns. It takes out 4,233 buffers, inserts 5,756, resizes 14,610 cells (9,106 up) and
rebuilds logic cones, after design repair had inserted 4,903 buffers in 3,323 nets, mostly for
1,202 slew violations under the 0.75 ns bound. The final netlist holds 10,155 repair buffers and
inverters (14.00 mW, 13.7% of the power, 10.0% of the area) and 4,366 cells of rebuilt logic
(3.50 mW). Joined to their neighbours, 10,013 of these layout cells and 17.6 mW go to the ACS array,
its gated clock trees included. Synthesis does not judge the ACS paths met. Its own layout estimate
puts the worst ACS endpoint (``unit[24].u_acs.metric[9]``) at -0.585 ns and the whole design at
-0.765 ns, so about 2.3 ns separate its estimate from placed timing. The unit of the 713 endpoints
was not logged for this layout. The 555 of 622 in the ACS array belong to the rebuild at e6f0ce1.
The cause of the 2.3 ns stays open. The next step is to report one ACS loop path at synthesis and
after placement net by net and to compare wire and cell delays. No gain is estimated.

**c. ASAP7 inverters at register outputs.** Confirmed in count, rejected as a power lever. The final
netlist holds 6,311 inverters from synthesis, 19.2% of 32,896 instances. Every ASAP7 scan flip-flop
has only an inverted output, and 3,441 of these inverters (44 more from layout) take their input
from a register. They cover 160 um2 (3.2%) and draw 0.834 mW (4.6%), 1,192 of them and 0.556 mW on
the ACS metrics. Only 425 of them, and 15 of those from layout (0.055 mW together), are all that
their register output reaches besides the next scan input, so only these serve nothing but the
polarity. For the other 3,016, logic reads the inverted output directly as well, and holding the register in the other polarity would move the
inverter rather than remove it. Such a register also changes its next-state function, which
sign-off proves against the RTL, so it is an RTL change. In the sign-off layout, repair has split
the fanout-14 inverter of the ACS loop. The worst path now runs through ``_3812_`` (INVx2,
fanout 7) at 42.7 ps:

.. code-block:: text

     9   12.3252    0.0727    0.0856    0.3169 v u_acs_array.unit[40].u_acs.metric[1]$_DFF_P_/QN (SDFHx2_ASAP7_75t_SL)
     7    6.9070    0.0546    0.0427    0.3597 ^ _3812_/Y (INVx2_ASAP7_75t_SL)
                                        0.034181 slack (MET), setup/func/SS

The gain that the reports support is about 0.06 mW.

**d. IHP scan enable tree.** Confirmed, and it gains area only. Between ``scan_en`` and the 5,230
scan enables stand 1,392 buffers and inverters: 644 from setup repair, 551 from slew repair, 147
from fanout repair, 49 hold buffers and the port buffer. They cover 11,456 um2 (1.5% of cell area)
and draw 0.2 uW, because ``scan_en`` stays at 0 in the workload. A tree that only meets the fanout
limit of 8 needs about 750 cells. The layout constraints time ``scan_en`` with the 2.084 ns input
delay of the ``clk`` interfaces, while the shift mode gives it 40% of the 20 ns shift period and
sign-off reports +6.13 ns of shift setup slack at the slow corner. Timing it in layout against the
shift budget would save at most 640 cells and about 5,300 um2 (0.7%), and no power. The earlier
trial with the shift budget saved only 233 cells, because slew repair then rebuilt the tree
(record: Instance counts by function). The 551 slew buffers also depend on the 0.75 ns bound of
item a. The ASAP7 tree holds 211 cells and 31.5 um2.

**e. Clock trees.** The clock power is confirmed, the tree settings are close to what the limits
allow, and a gate above the groups pays in idle power. Sign-off gives 2.765 mW on ASAP7 and
13.694 mW on IHP (the 14.6 mW figure does not come from these runs). The project's idle check
recorded the clock group at 61% and 51% of idle power on the previous layouts (record: Idle power
against the sign-off power figure).

.. list-table:: Clock trees against their limits
   :header-rows: 1

   * - figure
     - ASAP7
     - IHP
   * - tree settings: slew, skew, cluster size
     - 50 ps, 40 ps, free
     - 0.14 ns, 0.15 ns, 8
   * - clock pin slew at the typical corner, and its limit
     - 34.1 ps, 60 ps
     - 93.0 ps, 150 ps
   * - port register skew at the slow corner, and its limit
     - 10.8 ps, 52.1 ps
     - 0.098 ns, 0.3 ns
   * - worst hold slack, fast corner
     - +7.1 ps
     - +0.050 ns
   * - tree cells above the gates, power
     - 115, 0.865 mW
     - 96, 2.337 mW
   * - tree cells below the gates, power
     - 184, 0.977 mW
     - 937, 10.674 mW
   * - clock pins for each leaf driver below the gates
     - 15.2
     - 7.0
   * - clock gates, power
     - 97, 0.923 mW
     - 97, 0.683 mW
   * - tree cells above the gates that feed only gates, power
     - 62, 0.474 mW
     - 11, 0.533 mW

On IHP the fanout limit of 8, which sign-off checks on clock nets too, sets the tree below the
gates. The 4,834 gated flip-flops need at least 605 leaf drivers, against 691, so looser slew or
cluster settings would save at most about 1 mW. On ASAP7 the slew and skew are well inside their
limits, but hold has only 7.1 ps at the fast corner. Larger leaf clusters might save about 0.25 mW,
which only a clock-tree run can show. The branches above the gates that feed nothing but gates
switch in idle as at full load. A gate on them, opened by any stage valid, would save their power
and most of the gates' own clock pin power in idle: about 0.6 mW of the 1.34 mW idle on ASAP7 (idle
from 7.3% to about 4%) and about 0.8 mW of 5.66 mW on IHP (from 5.5% to about 4.7%). These are
estimates from the full-load power of the same cells. They save nothing at full load, and the gate
is an RTL change to the specification's clock gating.

**f. Sizing and threshold voltage.** The IHP flip-flops are confirmed, and the ASAP7 flavours are
rejected at the measured corner. IHP uses 1,220 size-2 scan flip-flops (779 in the
register-exchange array, 307 in the ACS array), at a mean of 13.37 uW against 9.10 uW for size 1
(internal 10.31 against 8.19 uW) and nearly the same area. Registers draw 52.8 mW, 51.6% of IHP's
power. OpenSTA on sign-off's slow parasitics gives 933 of the size-2 flip-flops a slack of 1 ns or
more at their output, 181 between 0.5 and 1 ns, and 106 less. Sizing the 933 down saves their
internal difference, about 2.0 mW (1.9%), as an estimate that keeps their loads. The repair step
upsized 9,106 cells in detailed placement, and these were not checked cell by cell. On ASAP7 the
final netlist holds 80.8% RVT, 12.2% LVT and 6.9% SLVT cells, and the whole leakage at full load is
34.9 uW, 27.9 uW of it in SLVT cells. Moving every LVT and SLVT cell to RVT would save at most about
32 uW (0.17% of full load, 2.4% of idle) at the typical corner, so it is no power lever there.

Summary
-------

.. list-table:: Verdicts and estimated gains
   :header-rows: 1

   * - item
     - verdict
     - change it points to
     - estimated gain
   * - a
     - confirmed
     - store beside ``output_stage``, then no blanket slew bound
     - 2,375 IHP instances, 27,139 um2 (3.6%), about 3 mW
   * - b
     - size confirmed, synthesis sees -0.59 ns, cause open
     - compare one ACS path at synthesis and after placement
     - none estimated
   * - c
     - count confirmed, 440 inverters serve only polarity, an RTL change
     - none for power
     - about 0.06 mW on ASAP7
   * - d
     - confirmed
     - ``scan_en`` at the shift budget in layout
     - at most 640 IHP cells, 5,300 um2 (0.7%), no power
   * - e
     - clock power confirmed, settings near need
     - gate above the groups
     - about 0.6 mW (ASAP7) and 0.8 mW (IHP) of idle power, at most 1 mW at IHP full load from the tree
   * - f
     - confirmed on IHP, rejected for the ASAP7 flavours
     - 933 size-2 IHP flip-flops to size 1
     - about 2.0 mW on IHP, at most 32 uW on ASAP7

Not checked
-----------

No layout, clock-tree or sign-off run was made, so every gain above is an estimate from the
reports. The OpenSTA session read sign-off's database, slow parasitics and the functional
constraints with the clocks propagated after the constraints were read. Its register-to-register
slacks equal sign-off's, but the port budgets were taken from ideal clocks, so the output slack of
the 135 port registers among the 933 flip-flops of item f may be off by up to the 1.3 ns clock
insertion. Power was read at the typical corner only, so leakage at the slow, hot corner was not
checked. The idle figures come from the project's idle check and were not broken down by cell on
the final layouts. The unit of each endpoint that failed at the start of IHP setup repair, the cells
upsized by repair, and the effect of the blanket slew bound on cells other than the store were not
checked.

Attempt 1: shared compares in their successors' tile
-----------------------------------------------------

Synthesis shares the compare of each predecessor pair between the pair's two successors and leaves
its cells in ``u_acs_array`` outside both units. The band placement gave such a cell the tile of most
of its labelled neighbours, which split the compare between the tiles of the two predecessors (record:
ACS paths from synthesis to the final IHP layout). In ``flow/bands.py`` an unnamed cell of the ACS
column now takes the tile of the cells on the local nets that it drives, and these are the two
successor units, which share one tile. The output pins come from the cell LEF. A cell whose loads
carry no tile, such as the difference registers that feed the register-exchange array, keeps the
vote of all its neighbours. The register-exchange columns and the other bands are placed as before.

On the IHP netlist 984 ACS cells change tile. Of the local nets driven by shared logic cells, those
that join two tiles fall from 565 to 151. The rest are the leaves of broadcast trees and logic shared
by neighbouring pairs. Of the nets driven by shared buffers and inverters, 494 join two tiles against
460 before.

The runs below were made on commit e79ee61 with ``make detail-KIT``, ``make groute-KIT`` and
``make gds-KIT`` in a build that held the current layouts, so synthesis and the floorplan were
reused. The current layouts are the "before" column. Instances and cell area by class were counted
on each stage netlist with the classes of ``flow/cell_breakdown.py`` and the LEF outlines. Slacks
are the flow's own at the slow corner (setup) and at the fast corner (hold).

.. list-table:: IHP
   :header-rows: 1

   * - figure
     - before
     - after
   * - start of setup repair, detailed placement: worst slack, total, failing endpoints
     - -2.861 ns, -466.5 ns, 713
     - -2.950 ns, -88.6 ns, 281
   * - design repair in detailed placement: slew violations, buffers inserted
     - 1,202, 4,903
     - 1,097, 4,794
   * - setup repair in detailed placement: buffers removed and inserted, cells resized, cones rebuilt
     - 4,233, 5,756, 14,610, 1,334
     - 3,648, 3,975, 12,790, 1,129
   * - after detailed placement: instances, cell area (um2), setup slack
     - 50,047, 749,010, +0.19 ns
     - 48,389, 732,941, +0.29 ns
   * - after detailed placement: repair buffers and inverters (um2)
     - 7,498 (59,298)
     - 6,319 (49,943)
   * - after detailed placement: logic added in layout (um2)
     - 2,447 (25,235)
     - 1,733 (17,817)
   * - global route: instances, cell area (um2)
     - 54,028, 786,245
     - 51,778, 767,477
   * - global route: logic from synthesis (um2)
     - 26,921 (273,316)
     - 27,390 (279,314)
   * - global route: repair buffers and inverters (um2)
     - 10,155 (78,264)
     - 8,811 (67,597)
   * - global route: logic added in layout (um2)
     - 4,366 (45,879)
     - 2,894 (30,789)
   * - global route: clock tree cells, hold buffers
     - 1,033, 55
     - 1,050, 43
   * - global route: setup and hold slack
     - +0.04 ns, +0.05 ns
     - +0.16 ns, +0.06 ns
   * - global route: overflow after repair, wirelength
     - 9 tracks on 9 edges, 4,018,210 um
     - 1 track on 1 edge, 3,838,902 um
   * - final layout: instances, cell area (um2)
     - 54,028, 786,245
     - 51,778, 767,477
   * - final layout: setup and hold slack, DRC, antenna
     - +0.23 ns, +0.06 ns, 0, 0
     - +0.30 ns, +0.05 ns, 0, 0
   * - full-load power, typical corner (sign-off power check)
     - 102.38 mW
     - 99.05 mW

.. list-table:: ASAP7
   :header-rows: 1

   * - figure
     - before
     - after
   * - start of setup repair, detailed placement: worst slack, total, failing endpoints
     - -27.2 ps, -364.8 ps, 34
     - -29.7 ps, -423.8 ps, 39
   * - after detailed placement: instances, cell area (um2), setup slack
     - 31,976, 4,823.2, +45.9 ps
     - 32,258, 4,830.4, +42.8 ps
   * - after detailed placement: repair buffers and inverters, logic added in layout
     - 910, 9
     - 1,031, 732
   * - global route: instances, cell area (um2)
     - 32,896, 4,930.3
     - 33,051, 4,944.8
   * - global route: repair buffers and inverters, logic added in layout, hold buffers
     - 1,118, 837, 292
     - 1,116, 729, 432
   * - global route: setup and hold slack
     - +16.1 ps, +8.0 ps
     - +16.4 ps, +9.0 ps
   * - global route: overflow after repair, wirelength
     - 0, 297,349 um
     - 0, 295,000 um
   * - final layout: instances, cell area (um2)
     - 32,896, 4,930.3
     - 33,051, 4,944.8
   * - final layout: setup and hold slack, DRC, antenna
     - +24.3 ps, +8.9 ps, 0, 0
     - +25.4 ps, +8.8 ps, 0, 0

On IHP the failing endpoints at the start of setup repair fall from 713 to 281 and their total
from -466.5 to -88.6 ns. The worst slack there is still the best-state index into the row select,
which this change does not touch. The final layout has 2,250 fewer instances and 18,768 um2 (2.4%)
less cell area. Repair buffers and inverters fall by 1,344 and logic added in layout by 1,472,
while 469 more cells of synthesis logic are kept. The full-load power falls by 3.33 mW (3.2%), more
than the 2 mW estimated in the record ACS paths from synthesis to the final IHP layout, and setup, hold, overflow, DRC and antennas stay clean. The power comes from the
sign-off power check alone at the typical corner, run on the final layout into
``build/runs/power_trial`` (``power_mw=99.054``).

On ASAP7 the change is close to even. The
final layout has 155 more instances (0.5%), 14.5 um2 (0.3%) more cell area and 140 more hold
buffers, with 1.1 ps more setup slack and 0.1 ps less hold slack. Setup repair started 2.5 ps worse
and rebuilt 439 cones where the current layout needed only resizing, a difference of the size that
repair shows between runs. The change is kept for both kits, since it gains on IHP and costs
no target on ASAP7. ``make check-floorplan`` passed on the new layouts of both kits with no target
missed.

The ASAP7 power, idle power and the whole sign-off of either kit were not checked, and the sign-off
command reported the power run as partial for that reason. The worst ACS endpoint alone at the
start of setup repair was not reported, since the path reports of the record ACS paths from
synthesis to the final IHP layout were not repeated. How the shared ACS logic lies on ASAP7 was not
examined. The power figure covers only the power check, which reads the typical corner without
cell delays in the activity. The register-exchange columns were not examined for shared logic split
between tiles, so whether the same fault shows there stays open.

Power recovery by the repair command
------------------------------------

Finding f pointed at cells that setup repair sized up and left so. The first try gave the slack
back with the repair command's own power recovery (a pass after setup repair on the global routes),
on the layouts of attempt 1. On both kits the pass sized cells down and then took the whole step
back, since it judges a step by cell area and slack alone:

.. code-block:: text

   [INFO RSZ-9930] The repair is taken back (WNS 16.428, TNS 0.0, area +0.0%): it saved no area, or it cost slack.

With the ports of the bench's workload run as a power test (a VCD of the ports from a build of the
bench with tracing, made outside the repository for this trial), setup repair on the IHP global routes resized 6,591
cells where it had resized 3,815 and ended at 769,110 um2 instead of 767,477 um2, and the power
recovery was again taken back. Neither setting was kept, and neither is in the flow.

Attempt 2: LLR store beside its reader
--------------------------------------

Finding a placed ``llr_store`` along the south edge, so that its 32:1 read select gathered entries
over 1.3 mm on IHP, and the blanket 0.75 ns slew bound of the IHP layout constraints, which had been
added for that select, cost about 2,400 instances. At commit 4189551 the band placement puts the
store in the east band beside ``output_stage``, and the south strip is gone, so the middle bands take
the full core height. Only the 13-bit write entry and the write enable cross the die, each on a net
with one driver. The blanket slew bound is dropped, and sign-off's own slew, capacitance and fanout
limits are unchanged. The IHP layout constraints are an input of synthesis, so the IHP run
synthesized again.

Attempt 3: sizing down where slack allows
-----------------------------------------

Since the repair command gives no slack back for power, ``flow/downsize.tcl`` does it on the global
routes after setup repair (commit 3e851e0). Every cell that drives no clock net, other than clock
gates, ties and fill, takes the smallest cell of its family and function (on ASAP7 also of a higher
threshold voltage) with which each of its pins keeps a setup slack margin and no slew or
capacitance limit is newly broken. A register counts only its output pins, since its size moves
only the paths that it launches. The margin is 0.3 ns on IHP and 15 ps on ASAP7, twice the setup
margin of the global-route repair on IHP and well inside the slack that ASAP7 gains from global to
detailed routing. A first version ran design repair and setup repair again after the step, and
those took back more than the step gave (IHP cell area 751,985 against 747,134 um2), so the step now
ends with hold repair alone. The step changed 1,503 cells on IHP and 4,113 on ASAP7 and ran in
about 20 s.

The IHP power table of this run shows why the 2.0 mW estimated for finding f did not come: the
registers draw 45.19 mW of internal power against 45.43 mW in release 1.0.1 although 945 more of
them are now of size 1. The size-2 flip-flops of release 1.0.1 drew more because they launch the
busiest nets, not because of their size. The step gained 0.43 mW on IHP and 0.26 mW on ASAP7,
mostly in repair buffers.

Review of the floorplan change
------------------------------

The store's move is a change of the specification's floorplan, so it was reviewed as the plan was,
by a reviewer who read only the requirements and the plan with the change. One fault was shown
(design review P1). The MAC buffer's part of the east band was sized by its share of the east pins
(8 of 22), so it took 36% of the band's height, while the rest of the band, which now holds the
store with the extrinsic buffer, the output stage and the row select registers, would stand 1.29
to 1.32 times denser than the other bands. At commit 47e4c46 the MAC buffer's part follows its share
of the band's cell area. The band placement's regions then all stand at the same density, 0.46 on
IHP and 0.48 on ASAP7 (cell area over region area), against 0.57 and 0.59 for the east part before.
The reviewer found no fault in the timing of the crossing write entry, the clock gates' enables,
hold, latency, pin sides, scan or the supply.

Trials that were not kept
-------------------------

After attempt 3, five settings were tried on the layouts of commit 47e4c46, each judged on the final
layout by sign-off's power check. None gained beyond the spread between layout runs, which the IHP
runs above show to be about 1 mW (the clock tree alone moved by 0.87 mW between commits 3e851e0 and
47e4c46 with the same settings), so none is in the flow.

.. list-table:: IHP trials, full-load power and the classes that moved most
   :header-rows: 1

   * - setting
     - power (mW)
     - clock tree (mW)
     - repair buffers (mW)
     - cell area (um2)
     - flow setup, hold (ns)
   * - none (commit 47e4c46)
     - 97.60
     - 13.21
     - 8.68
     - 743,882
     - +0.10, +0.05
   * - registers priced by their clocks in global placement (clock wire 122,041 um against 133,088)
     - 96.68
     - 12.17
     - 9.11
     - 748,792
     - -0.08, +0.06
   * - global placement density 0.70 instead of 0.60 (signal wire -2.4%)
     - 97.39
     - 12.50
     - 9.21
     - 745,678
     - -0.08, +0.07
   * - both, with repair on the extracted routes (clock wire 115,641 um)
     - 97.43
     - 12.62
     - 8.64
     - 748,527
     - +0.22, +0.07
   * - clock tree built without the size-16 buffers and inverters
     - 97.70
     - 13.16
     - 9.08
     - 746,633
     - +0.16, +0.05
   * - synthesis at high effort (41,061 cells against 42,400)
     - 97.30
     - 12.88
     - 8.65
     - 736,578
     - +0.35, +0.07

.. list-table:: ASAP7 trials
   :header-rows: 1

   * - setting
     - power (mW)
     - cell area (um2)
     - flow setup, hold (ps)
   * - none (commit 47e4c46)
     - 17.98
     - 4,863.9
     - +9.1, +5.8
   * - registers priced by their clocks (clock wire 7,213 um against 8,909)
     - 18.35
     - 4,905.5
     - +12.6, +10.4
   * - global placement density 0.75 (signal wire -5.4%)
     - 17.94
     - 4,894.9
     - +5.0, +10.0
   * - synthesis at high effort
     - 18.01
     - 4,852.2
     - +5.9, +10.0

The shorter clock wires of the first setting did not lower the clock tree's power on ASAP7, where the
clock gates and the registers drew more instead. Without the size-16 cells the IHP tree's internal
power rose from 3.45 to 4.42 mW, since it then took more cells. Synthesis at high effort saved 1.0%
of the IHP cell area and no power, so it stays at medium. Both IHP runs that ended at -0.08 ns missed on the
same path, from the best-state index through a ``row_select`` nand2_1 that drives a 0.13 pF net
into the east band, which extraction reads at 1.09 ns where global routing had met it. That path
led to the repair on the extracted routes (commit 83e8d45), which mended it in one round (6 cells
resized, 6 hold buffers, setup +0.13 ns) and is kept for IHP. ASAP7 gets no such repair, because
cells moved after the rail stacks are laid could break the V1 spacing at the stacks.

First whole sign-off runs
-------------------------

The first whole runs with ``--record`` on the layouts of commit 83e8d45 failed one check on each kit.

On ASAP7 the electrical check read the slew at 65 clock gate test enables over the limit in both
modes:

.. code-block:: text

   fail slew/func/SS: 65 pins over; worst u_acs_array.metric_gate[14].u_gate.u_cell/SE 0.4124 ns (at most 0.32)

The layout holds ``test_mode`` at 0, so no timed path passes its tree, and the sizing-down step had
taken each of its cells as having slack to spare. Its check of slew limits did not see the tree
either, since the timer leaves nets under a constant out of that check. At commit e6662a7 the step
leaves every cell that no timed path passes as repair left it.

On IHP the slack check failed at the slow corner:

.. code-block:: text

   fail setup/func/slow_1p08V_125C: -0.1407 ns (at least 0), u_row_select.drain_rel[21]$_DFF_P_/Q to u_row_select.row_rel[3]$_DFF_P_/D; 4 of 10544 endpoints miss, by 0.2863 ns in all

The flow's own timing of the same layout read +0.21 ns on that path. The path runs through two weak
drivers on nets of about 0.2 pF (the size-1 register itself, 1.07 ns, and a ``buf_1``, 0.91 ns).
Sign-off's SPEF of the slow corner carries a capacitance unit of 1.12 pF, and that of the fast
corner 0.88 pF, while the flow read one nominal extraction into both corners. Sign-off also gives
the IHP cuts the LEF's 20 ohms, where the platform's wire values that the flow had loaded give 2.
With sign-off's SPEF read into the flow's timing the path read -0.14 ns, and with the cut
resistance alone +0.18 ns. At commit 0788a50 the routed stages set the cut resistance as the LEF
gives it and read each corner's extraction with sign-off's factor, and the IHP repair on the
extracted routes, whose own extraction stays nominal, aims at 0.35 ns. On that layout it resized 114
cells and added 3 buffers and 9 hold buffers in two rounds, and the final timing with sign-off's
capacitance read setup +0.10 ns and hold +0.08 ns. The estimates before routing keep the platform's
wire values, so the stages up to global routing were not run again.
