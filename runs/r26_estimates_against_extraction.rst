r26: estimated against extracted parasitics, and hold before routing
=====================================================================

Run r24's hold moved from +6.6 ps at FF after global route to +1.7 ps after detailed route (+18.0 to
+0.4 ps at SS), and the routed stage then added 448 hold buffers. We compared the two parasitics net
by net with ``scripts/parasitics_compare.tcl`` on r24's ``12_route.odb``: the estimate is
``estimate_parasitics -global_routing`` on the guides that the database keeps from the global-route
stage, which gives that stage's own worst hold at FF (6.6 ps), and the extraction is r24's
``12_route.spef``. Each run of the script took about 4 minutes on 4 threads.

Cause
-----

The platform's layer resistances stand 5% (M5) to 48% (M2) above what extraction gives for the drawn
wires, while capacitance agrees (ratio of the sums over all signal nets 1.000). We fitted each layer's
resistance by least squares over the 98,078 routed nets.

.. list-table:: Layer resistance (ohm/um)
   :header-rows: 1

   * - Layer
     - Platform
     - Extraction fit
   * - M2
     - 46.2
     - 31.3
   * - M3
     - 36.3
     - 32.5
   * - M4
     - 20.3
     - 17.3
   * - M5
     - 19.3
     - 18.3
   * - M6
     - 11.9
     - 10.8
   * - M7
     - 12.5
     - 11.4

The clock arrives 28.7 ps later at FF (38.2 ps at SS) in the estimate at every sink, with a spread of
only 3.0 ps, so most of that cancels on register-to-register paths. A tail of endpoints moves much more:
long data nets whose global route lies lower than the drawn wire, and scan links between clock-gate
branches. The worst was ``scan_in[3]`` to ``g_link[5]`` ``g_slot[2].data[40]/SI``, whose net has 32 um
on M2 in the global route but runs on M4 and M6 when drawn (3,148 ohm estimated, 1,698 ohm extracted).
Its hold fell from 19.6 to 0.1 ps at SS in shift mode (22.2 to 1.9 ps at FF): the wire delay fell from
24.6 to 13.4 ps, the clocks moved 5.5 ps apart and the slew took 2 ps of hold time. That one endpoint,
at 0.44 ps, set off the routed stage's hold repair, which lifts every endpoint to about 6.9 ps (6.97 and
6.94 ps in two runs) while the global-route stage had left hundreds near 6.6 ps.

.. list-table:: Estimate over extraction, signal nets by the layer that carries most of their length
   :header-rows: 1

   * - Layer
     - Nets
     - C, ratio of sums
     - R, mean ratio before / after the fit
     - R, ratio of sums before / after the fit
   * - M2
     - 32,805
     - 0.986
     - 1.272 / 1.170
     - 1.171 / 1.069
   * - M3
     - 44,167
     - 0.991
     - 1.143 / 1.075
     - 1.065 / 0.990
   * - M4
     - 8,998
     - 1.030
     - 1.069 / 0.965
     - 0.994 / 0.888
   * - M5
     - 5,144
     - 0.945
     - 1.042 / 0.966
     - 1.014 / 0.938
   * - M6
     - 4,348
     - 1.033
     - 1.121 / 1.004
     - 1.082 / 0.965
   * - M7
     - 1,229
     - 0.989
     - 1.243 / 1.145
     - 1.203 / 1.107
   * - all
     - 96,739
     - 1.000
     - 1.175 / 1.089
     - 1.072 / 0.981

The clock nets (1,339) stood at 1.133 for R and 1.150 for C over all layers, and at 1.032 for R after
the fit. With the fit the clock's late arrival in the estimate falls from 28.7 to 23.7 ps at FF, and the
20 worst hold endpoints on extraction move by 3.7 ps on average instead of 4.5 at FF in func mode.
Endpoints within 10 ps of hold on the estimate moved by -0.8 to +1.0 ps.

Fix and reruns
--------------

The estimates now take the fitted resistances (``layer_rc`` in ``flow/settings.tcl``, applied with
``set_layer_rc`` in every stage from the clock tree on), and repair on global routes aims at 8 ps of
hold instead of 3 (6.9 ps plus the 0.8 ps drift, rounded up). Reruns of the global-route, detailed-route
and routed stages from a copy of r24's ``10_cts.odb``, one run each, on 4 threads:

.. list-table::
   :header-rows: 1

   * - Rerun
     - Hold after global route FF / SS (ps)
     - Hold after detailed route FF / SS (ps)
     - Hold buffers added after routing
     - Hold buffers, final
     - Setup SS after detailed route (ps)
   * - r24 as built
     - 6.6 / 18.0
     - 1.7 / 0.4
     - 448
     - 6,923 (3.84%)
     - 15.8
   * - fitted resistance only
     - 6.6 / 18.7
     - 0.7 / 1.6
     - 315
     - 6,831 (3.79%)
     - 32.9
   * - 8 ps margin only
     - 8.2 / 17.0
     - 1.5 / -3.6
     - 308
     - 6,926 (3.89%)
     - 16.1
   * - both
     - 8.3 / 20.4
     - 4.9 / 6.9
     - 0
     - 6,589 (3.72%)
     - 27.7

Neither change alone brought the routed stage under 100 buffers; with both, no scene missed the routed
stage's 2 ps margin and it repaired nothing. The tail remains (the worst endpoint still moves by
-16 ps at FF and -21 ps at SS after the fit), so another placement can still set off the routed
stage's repair, which would then find few endpoints below 7 ps. Each row is a single run, and the
figures hold for this placement only.

The script fails on a missing input and on a SPEF of another database; with r24's ``eco.spef`` against
``12_route.odb`` it stopped with "448 nets do not match".
