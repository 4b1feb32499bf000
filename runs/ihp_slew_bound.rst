IHP slew bound in layout
========================

The IHP layout was rebuilt with the fixed die outline and with the MAC buffer placed at the south
end of the east band, beside its pins. Sign-off's ``--only slack,electrical`` on that layout
(instance count rebuild at e6f0ce1) missed setup at 2 of 10,544 endpoints, while the router's own
report after extraction gave +0.15 ns on the same path.

.. code-block:: text

   fail setup/func/slow: -0.1632 ns, u_llr_store.read_pointer[2] to u_llr_store.store_last
     94.1607  1.6935  1.4965  4.9162 v u_llr_store._2965_/Y (sg13g2_nand4_1)
     14.3724  0.6081  0.8190  5.7352 ^ u_llr_store._2976_/Y (sg13g2_nor4_1)

The path is the read select of the LLR store's last flag. The store runs along the whole south edge,
so the select gathers its entries over most of the core's width, and one ``nand4_1`` drove a 94 fF
net with a 1.69 ns slew. At that slew the delay of the gate and of the next one follows the load
steeply, so the few femtofarads that detailed routing and sign-off's extraction add over the
global-route estimate cost 0.3 ns. The slow library's slew limit is 2.51 ns, so repair never
touched the net.

The layout constraints now bound every slew at 0.75 ns (``set_max_transition`` in the IHP layout
constraints only; the sign-off constraints are unchanged). Repair then splits or upsizes such nets
before they reach the steep part of the tables. The worst sign-off path is now an ordinary
``row_select`` path of inverter pairs, and the router's and sign-off's slack differ by 0.23 ns
there, against 0.31 ns on the store path.

.. list-table:: Before and after, sign-off at the slow corner (setup) and over every corner and mode (hold)
   :header-rows: 1

   * - layout
     - setup
     - hold
     - instances
     - cell area
   * - earlier layout (third whole run, SIGNOFF PASS)
     - +0.074 ns
     - +0.066 ns
     - 51,987
     - 774,607 um2
   * - fixed outline and MAC buffer place
     - -0.163 ns
     - +0.041 ns
     - 51,266
     - 760,909 um2
   * - with the 0.75 ns slew bound
     - +0.151 ns
     - +0.036 ns
     - 53,641
     - 788,048 um2

The bound costs 2,375 instances (4.6%) and 3.6% of cell area, mostly repair buffers and resized
logic (``make KIT=ihp cell-breakdown``). Global routing ended with an overflow of 2 tracks on 2 gcell
edges, and detailed routing with no violation. A rebuild in a second build folder gave a
byte-identical final DEF. Only ``slack`` and ``electrical`` were run on this layout before its
whole run.
