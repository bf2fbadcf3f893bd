r61 and r62: insertion delay with the OCV, and what sets it
===========================================================

The specification's targets hold at SS with 5% OCV, among them an insertion delay of 380 ps or less.
The project's clock-tree check took each sink's latency midway between its early and late arrival, so
that the derates cancel, and held that figure to 380 ps. It printed the late arrival with the derate
beside it but did not judge it, and release 1.3's records do not give it.

r61: release 1.3's tree with the derate
---------------------------------------

Release 1.3's RTL and flow (commit ceb8443) were rebuilt through the clock-tree stage at 4 threads, and
``make check-clock-tree`` read the stage's database with placement estimates:

.. code-block:: text

   PASS insertion_clk_link 376.4 ps, limit 380 (late arrival with derate 406.6 ps)
   PASS skew_clk_link 23.6 ps over 18166 nominal sinks, limit 60
   PASS offsets_clk_link_SS 3604 scheduled sinks at SS, largest error 11.3 ps
   PASS offsets_clk_link_FF 3604 scheduled sinks at FF, largest error 9.8 ps

The late arrival is 8% over the midway figure, not 5%. The timer gives both arrivals, and the cause
of the difference was not taken apart. Release 1.3's routed layout read 366.1 ps midway (run r51), so its late arrival
is about 395 ps, over the limit.

The latest sink is a data register of a receive store slot, behind that slot's clock gate. Its clock
path at SS, late:

.. list-table::
   :header-rows: 1
   :widths: 55 25 20

   * - Pin
     - Cell
     - Arrival (ps)
   * - port buffer input, west edge
     - BUFx16f SLVT
     - 10.9
   * - root mux input, 90 um east
     - AO22x2 RVT
     - 49.1
   * - first tree buffer
     - BUFx16f SLVT
     - 100.4
   * - nine more tree levels, to the slot's clock gate
     - BUFx4f to BUFx16f SLVT, ICGx1 RVT
     -
   * - first buffer behind the gate
     - BUFx16f SLVT
     - 350.7
   * - leaf buffer
     - BUFx12f SLVT
     - 380.8
   * - register clock pin
     - SDFHx1
     - 406.6

The root mux alone takes 51 ps. The tree builder balances every branch against the slowest, and the
slowest are the gated branches, whose ICGx1 in RVT drives a large buffer. Both cells come from the RTL
(``llr_clock_mux``, ``llr_clock_gate``) in RVT, while the tree is built of SLVT buffers.

r62: the clock cells and the tree's options
-------------------------------------------

Each variant rebuilt the clock-tree stage from r61's placed database at 3 threads, through a hook that
swapped the masters before the tree and passed the options, and the check read the result:

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 10 20

   * - Variant
     - Late (ps)
     - Midway (ps)
     - Skew (ps)
     - Largest offset error SS / FF (ps)
   * - r61, as release 1.3
     - 406.6
     - 376.4
     - 23.6
     - 11.3 / 9.8, met
   * - A: root muxes AO22x2 and gates ICGx1 in SLVT
     - 344.6
     - 321.4
     - 25.7
     - 12.2 / 15.5, missed
   * - B: as A with the gates at ICGx2
     - 328.1
     - 304.7
     - 28.5
     - 17.1 / 12.9, FF missed
   * - C: as B with ``-max_slew 50``
     - 334.8
     - 309.0
     - 28.7
     - 11.4 / 13.2, missed
   * - D: as B with sink clusters of 40 and 30 um
     - 377.1
     - 351.7
     - 22.6
     - 14.6 / 12.1, missed

The cells set the insertion: A takes 62 ps off the late figure and B 78 ps. Looser slews (C) and larger
clusters (D) add levels' worth of delay, and were not taken. A first attempt of the same variants left
the tree builder's option that builds the port registers' latencies as skew out of the hook, so their
offsets were not built. Its variant C finished at 312.1 ps late with the offsets 83 ps off, which puts
the cost of the offsets at about 23 ps of insertion.

The misses at FF are the PHY receive registers, which B built at -37 to -38 ps against -27 ps. The
offset is built from the delay of the levels that an early pin skips, and the new cells change the
ratio between the corners. The flow took B (``clock_cell_swaps`` in ``flow/settings.tcl``, applied in
the clock-tree stage), and the check now judges the late arrival. Run r63 is the layout.
