r40: larger PHY and fabric offsets for the port-path class
==========================================================

Release 1.2 leaves 1,058 hold buffers on port paths (run r38), against a quarter of the baseline's
(879). By the input port that each one delays (a walk upstream through buffers on r38's final
database), 532 sit on ``phy_rx_data``, 481 on ``fab_tx_data`` and ``fab_tx_valid``, 43 on the
AHB, scan, reset and ``fab_rx_ready`` inputs, and two after an inverter that the walk did not trace to
a port. The PHY registers need about 33 ps of hold delay at SS
and at FF, and the tree builds their offset of -50 ps at SS to about -27 ps at FF; the fabric entries
spread over 32 ps at SS, and the late ones need delay at FF.

Two scratch builds of the flow from the sources at commit a08fd58, through the clock-tree and
global-route stages, asked the tree for more: the PHY registers at -62 ps at SS (-34 at FF), and in
the second build the fabric entries at -32 ps (-16) as well. Neither was kept or routed. Figures are
the flow's, on global-route estimates, against the same stages of the release layout (run r38):

.. list-table::
   :header-rows: 1

   * - Figure (global route)
     - r38
     - PHY -62
     - PHY -62, fabric -32
   * - port-path class (``make hold-classes``; at the clock-tree stage)
     - 1,055 (918)
     - 590 (515)
     - 426 (392)
   * - functional class
     - 385
     - 491
     - 526
   * - all hold buffers, share of cell area
     - 2,650, 1.31%
     - 1,979, 1.02%
     - 2,013, 1.03%
   * - PHY registers from the tree's middle (ps)
     - -69.6 to -60.2
     - -96.6 to -75.1
     - -91.3 to -66.9
   * - insertion / skew of ``clk_link`` (ps, estimated)
     - 380.6 / 52.7
     - 395.4 / 49.2
     - 399.1 / 65.6
   * - setup, ``func`` SS / ``shift`` SS (ps)
     - +25.0 / +3,126.2
     - +2.6 / +3,055.4
     - +21.7 / +3,067.3

The port class falls under its goal in both, but the tree builder overshoots: asked for 12 ps more on
the PHY registers, it built 26 ps more, and put them up to 96.6 ps before the tree's middle on these
estimates, where r38's stand 11 ps further out than once routed; that is beyond the specification's
80 ps limit on any reading. Setup in ``shift`` fell by 71 and 59 ps with it, which would leave it
50 to 62 ps under its goal (+3,138.2 ps) if sign-off read it 21 ps above global route as it read
r38's, and the deeper tree added 15 to 19 ps of
insertion. The offsets stay at -50 and -25 ps. A larger PHY offset needs a tree builder that holds a
group's FF latency near its SS latency, or early taps for the PHY registers alone, which run r27 found
to load the tree.
