r04: clock tree, routing and GDS
================================

The placed design of r03 went through the clock tree, global route, detailed route, an ECO round, filler
and the GDS merge, on 8 threads. From the tree on, every stage times ``func`` and ``shift`` together, at
SS for setup and at SS and FF for hold.

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Peak memory
   * - clock tree
     - 155 s
     - 5.0 GB
   * - global route
     - 106 s
     - 5.2 GB
   * - detailed route
     - 22 s
     - 2.9 GB
   * - ECO
     - 110 s
     - 5.2 GB
   * - finish
     - 43 s
     - 2.6 GB
   * - GDS merge
     - 29 s
     - 0.9 GB

Clock tree
----------

``clk_link`` has 21,760 sinks behind 1,205 buffers (BUFx4f to BUFx16f in SLVT, wires priced on M5).
The SRAM clock pins are taken off the tree before it is built and hung on early taps afterwards, as the
skew schedule says. On extracted wires at SS:

.. code-block:: text

   clock_clk_link_insertion_ps 308.5
   clock_clk_link_skew_ps 35.6
   clock_clk_link_offset g_link[3].u_link.u_replay_ram.u_sram/clk -33.4 for -50.0
   clock_clk_link_offset g_link[0].u_link.u_replay_ram.u_sram/clk -49.1 for -50.0
   clock_clk_ahb_insertion_ps 135.8
   clock_clk_ahb_skew_ps 3.4

The root muxes are moved to the centre of their registers and kept whole. Without that, the tree
builder made 20 copies of the AHB mux.

Timing by stage
---------------

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup SS (ps)
     - Hold FF, func / shift (ps)
     - Hold SS (ps)
     - Hold buffers
     - SLVT
   * - after the tree
     - +24.3
     - +6.7 / +6.7
     - +13.3
     - 3.6%
     - 7.7%
   * - global route
     - +29.9
     - +5.9 / +5.8
     - +18.5
     - 4.5%
     - 13.2%
   * - detailed route
     - +20.4
     - -2.7 / -3.9
     - +3.2
     - 4.5%
     - 13.2%
   * - after the ECO
     - +21.1
     - +6.2 / +5.4
     - +18.0
     - 5.35%
     - 13.0%

Detailed routing lost 8 ps of hold at FF on a few short paths, and the ECO stage repaired them with
incremental routing of the touched nets only. Rerouting every net of the cells whose threshold flavour
changed had left 3,511 router markers, so the ECO keeps the wires of cells that only changed flavour.

Global route left 34 gcells of about 110,000 over the capacity that remains after the 0.20 reserve, by
40 tracks in all, and no gcell short of tracks. Detailed routing ended with no marker, and with none
again after the ECO.

First sign-off on this layout
-----------------------------

The first ``signoff --only slack,electrical,clocks`` ran on the layout before the tree stages timed
``shift``. It failed slack on ``shift`` hold (-80 ps on the paths between the two trees, which
``clk_test`` reaches about 170 ps apart, and ``scan_out[21]``), failed electrical on 8 pins of the
``scan_en`` tree at 338 ps slew against 320, and its clock audit ran past sign-off's 60-minute limit.
The fixes were both modes in every stage from the tree on, design repair with ``scan_en`` and
``test_mode`` free of case analysis and a 10% slew margin, buffers on every input port, and
``patience = 3``. The second run passed all three checks:

.. code-block:: text

   PASS  electrical   13 of 13 items passed, 723 s
   PASS  slack        36 of 36 items passed, 726 s
   PASS  clocks       13 of 13 items passed, 5114 s
   figures: period_ns=0.7407 setup_slack_ns=0.03686 hold_slack_ns=0.005596
