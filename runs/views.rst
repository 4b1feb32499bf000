Hand-off views
==============

``make views`` was run on the final layouts of the fourth whole sign-off runs (commit 5792a4b, the
release commit), one kit at a time (``make views-asap7``, ``make views-ihp``), with the layout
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

What the views rest on, and what was not checked:

- The parasitics are the flow's extraction of the final layout. On IHP each corner's file carries
  the capacitance factor that sign-off applies (1.12 slow, 0.88 fast). ASAP7 has one set of
  extraction rules, so its three files are equal.
- On ASAP7 the flow's extraction holds about 10% more net capacitance than the extraction that
  sign-off reads (record: Idle power against the sign-off power figure), so the models' delays lean
  slow. The same comparison was not made on IHP.
- The models were not compared with a flat analysis of a chip that instantiates the block, and
  their leakage was not read.
- ``make views`` is not part of ``make signoff``, and the sign-off command does not check the views
  (no ``[[rebuilt]]`` entry).
