Idle power against the sign-off power figure
============================================

The project's idle-power check (``make check-idle-power``) gave a full-load power of 18.80 mW on
ASAP7 and 105.55 mW on IHP at the typical corner, on the final layouts that the sign-off command
judged. The sign-off command's power figure for the same workload on the same layouts is 8.76 mW
and 51.11 mW (``runs/signoff.csv``), about half. The two measurements were compared pin by pin and
instance by instance, from the check's own logs and the sign-off run's activity, parasitics and
power reports.

Cause
-----

The factor of two comes from the window. The sign-off configuration gives its power check no
window, so the sign-off figure averages the whole workload run, from time 0 to the bench's end
(4,267.11 ns on ASAP7, 20,417.76 ns on IHP). That run holds the reset and configuration, the load
window (42 % of the run on ASAP7, 44 % on IHP), the idle window (49 % and 51 %) and a closing
status read. The check's full-load figure is the load window alone. Measured by the check's own
method over the whole run, the old check gave 8.99 mW and 51.66 mW, 2.6 % and 1.1 % over the
sign-off figure.

Three smaller differences made up that rest.

- Parasitics. The check read the flow's SPEF, which the router's own extractor writes. On ASAP7 it
  holds 40.07 pF of net capacitance, against 36.26 pF from OpenROAD's extraction of the same
  layout with the same rules file, which is the extraction that the sign-off command reads. The
  switching power was 3.4 % higher.
- Clocks. The check read the functional constraints, whose clocks are ideal, so the clock pins and
  tree buffers of the routed layout did not see the slews of the built tree.
- Start state. The ASAP7 Liberty names the inverted state of its flip-flops, so the check's
  zero-delay models started every register at 1. Registers without reset then ran from another
  state than in the RTL and in the sign-off command's run. A comparator in pass control never
  toggled, and the ACS adders toggled through reset. 28,535 pins had other toggle counts than the
  sign-off run's.

The following were found equal in both and left as they were: the corner (the same typical Liberty
files, at their nominal supply), the activity count (transitions per second over the window, rise
and fall each counted once, so ``clk`` shows 1.919e9 per second at 960 MHz), the VCD time unit
(1 ps, read from its header), glitches (neither counts them, since the VCD holds one value per net
and time step), the scan nets (``scan_en`` at 0) and the clock annotation (every pin of the tree
and of the gated clocks from the simulation, 100 % of the pins).

Fix
---

The check now propagates the clocks from the clock-tree stage on, extracts a routed layout again
with OpenROAD and the kit's rules, and starts every register at 0, because the flip-flop models
whose Liberty state is inverted keep the true value in their register. It also measures the whole
workload run and prints it as ``workload_power_mw``, the figure that compares with the sign-off
one. After the fix, the toggle counts of all 113,175 ASAP7 and 146,830 IHP pins that could be
matched by name equal those of the sign-off command's activity run.

The whole-run figure on ASAP7 moved as follows, one change at a time. The middle rows read the
sign-off run's SPEF in place of an extraction of the check's own.

.. list-table:: Whole workload run on ASAP7, 0 to 4,267.11 ns, TT 0.7 V 25 C
   :header-rows: 1

   * - measurement
     - power
     - against sign-off
   * - old check: the router's SPEF, ideal clocks, registers starting at 1
     - 8.9884 mW
     - +2.63 %
   * - the sign-off run's SPEF
     - 8.8603 mW
     - +1.16 %
   * - and propagated clocks
     - 8.8033 mW
     - +0.51 %
   * - the check's own extraction in place of that SPEF
     - 8.7974 mW
     - +0.45 %
   * - and registers starting at 0 (the corrected check)
     - 8.7529 mW
     - -0.06 %
   * - sign-off command
     - 8.7584 mW
     -

The remaining 0.06 % on ASAP7 is the extraction. The sign-off command sets the resistance of the
cut layers before it extracts, which changes the wire resistance and so the slews, but not the
capacitance. With the sign-off run's SPEF the check's figure was 0.07 % higher than with its own.
On IHP the corrected check gives 51.1107 mW against 51.1102 mW, 0.001 % apart.

Results
-------

Report lines of the corrected check on ASAP7::

  power: OpenROAD report_power on build/asap7/8_final.def at the typical corner TT 0.7 V 25 C, clocks propagated through the clock tree, parasitics extracted by OpenROAD with /opt/orfs/flow/platforms/asap7/rcx_patterns.rules, constraints constraints/asap7/func.sdc
  load 225 to 2018 ns: standard cells 18.3738 mW (sequential 8.5084, combinational 7.1900, clock 2.6754, leakage 0.0340)
  idle 2018 to 4102 ns: standard cells 1.3118 mW (sequential 0.3927, combinational 0.1218, clock 0.7973, leakage 0.0529)
  workload 0 to 4267.11 ns: standard cells 8.7529 mW (sequential 3.9899, combinational 3.1267, clock 1.6363, leakage 0.0391), the whole run, as the sign-off command averages its power
  pass idle power 7.14 % of full load, at most 15 %

and on IHP::

  load 608 to 9571 ns: standard cells 104.4799 mW (sequential 54.4196, combinational 33.2299, clock 16.8304, leakage 0.0100)
  idle 9571 to 19987 ns: standard cells 6.4076 mW (sequential 2.8228, combinational 0.3308, clock 3.2540, leakage 0.0099)
  workload 0 to 20417.76 ns: standard cells 51.1107 mW (sequential 26.9226, combinational 14.8884, clock 9.2997, leakage 0.0100), the whole run, as the sign-off command averages its power
  pass idle power 6.13 % of full load, at most 15 %

.. list-table:: Idle-power check before and after, final layouts, typical corner
   :header-rows: 1

   * - figure
     - ASAP7 before
     - ASAP7 after
     - IHP before
     - IHP after
   * - corner
     - TT 0.7 V 25 C
     - TT 0.7 V 25 C
     - typ 1.2 V 25 C
     - typ 1.2 V 25 C
   * - full load, load window
     - 18.8006 mW
     - 18.3738 mW
     - 105.5480 mW
     - 104.4799 mW
   * - idle, idle window
     - 1.3200 mW
     - 1.3118 mW
     - 6.5184 mW
     - 6.4076 mW
   * - idle against full load
     - 7.02 %
     - 7.14 %
     - 6.18 %
     - 6.13 %
   * - whole run
     - 8.9884 mW
     - 8.7529 mW
     - 51.6596 mW
     - 51.1107 mW
   * - sign-off command, whole run
     - 8.7584 mW
     - 8.7584 mW
     - 51.1102 mW
     - 51.1102 mW

The windows are the same before and after: load 225 to 2,018 ns and idle 2,018 to 4,102 ns on
ASAP7, load 608 to 9,571 ns and idle 9,571 to 19,987 ns on IHP. The whole-run figures before the
fix were measured with the old check's method on its own activity file, since the old check did
not report them. The idle ratio stays within the specification's 15 % on both kits, and the planted
fault (``check-idle-power-doctored``, the load window taken as the idle one) still fails at 100 %.

Not checked
-----------

The sign-off command was not run with a power window, so the agreement of the full-load figure
rests on the whole-run agreement with equal toggle counts on every matched pin. The sign-off
command's IR-drop check takes the same whole-run power. The full-load power is 2.1 times that on
ASAP7 and 2.0 times on IHP, so at full load the static drop would be about twice the recorded
2.36 % and 0.10 %, near 5 % against the specification's 3 % on ASAP7. That is an estimate from
scaling, and no run has measured it.

On the final layouts
--------------------

``make project-checks`` on the final layouts of release 1.0 (commit 5792a4b) gave the figures
below, at the same corners. The sign-off configurations now give the power check the load window,
so its full-load figure compares with the check's load figure: 18.307 against 18.332 mW on ASAP7
and 103.79 against 103.78 mW on IHP. On ASAP7 the check's netlist run puts the load window 8 ns
earlier (225 to 2,018 ns) than the RTL run whose window the sign-off configuration gives (233 to
2,026 ns). The 0.1 % between the two figures was not traced further.

.. list-table:: Idle-power check on the final layouts, typical corner
   :header-rows: 1

   * - figure
     - ASAP7
     - IHP
   * - full load
     - 18.3316 mW (225 to 2,018 ns)
     - 103.7849 mW (608 to 9,571 ns)
   * - idle
     - 1.3408 mW (2,018 to 4,102 ns)
     - 5.6633 mW (9,571 to 19,987 ns)
   * - idle against full load
     - 7.31 %
     - 5.46 %
