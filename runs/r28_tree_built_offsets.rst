r28: port register offsets built by the tree, and hold before routing
=====================================================================

The port register offsets are set as pin latencies on their clock pins and built by the tree builder
as skew (``tools/cts_hook.tcl``), while the SRAMs keep their taps. A first try on the frozen-pin
placement built 43 of 50 ps for the PHY registers at SS and 41 of 50 for the trace first stage, so the
stage now builds the tree again with each group's latency corrected by what it missed; the second tree
stood within 5 ps of every SS offset (PHY -48.8, fabric -22.9, trace -48.3 and -29.9 ps for -50, -25,
-50 and -25). Each tree took about 50 s. At the clock-tree stage:

.. list-table::
   :header-rows: 1

   * - Figure
     - r24 (no port offsets)
     - r28
   * - setup SS func (ps)
     - +11.9
     - -12.0
   * - hold FF func / shift (ps)
     - +6.3 / +5.4
     - +5.8 / +5.5
   * - insertion / nominal skew at SS (ps)
     - 311.3 / 32.2
     - 334.3 / 28.9
   * - hold buffers
     - 5,200 (2.86%)
     - 2,153 (1.07%)
   * - of which scan shift / SRAM / trace / port / functional
     - not counted
     - 868 / 0 / 142 / 918 / 225

The setup miss at this stage is the placement estimate's, and repair on global routes meets it
(+25.0 ps there).

Hold on global routes
---------------------

On global routes the clock tree's skew reads 52.7 ps, where the routed tree has 33.2 to 35.4 ps and
the clock-tree stage 28.9 ps, so hold repair on global routes pads paths for skew that routing does
not give. Three ways of repairing hold before routing, each from the same clock-tree database through
detailed routing and the routed stage:

.. list-table::
   :header-rows: 1

   * - Hold repair on global routes
     - Buffers after global route
     - Hold FF after detailed route (func / shift, ps)
     - Buffers added after routing
     - Hold buffers, final
     - Setup SS, final (ps)
   * - on global-route parasitics, 8 ps margin (run r26's fix)
     - 5,223
     - +3.5 / +2.7
     - 503
     - 5,726 (2.85%)
     - +17.1
   * - on placement parasitics, 8 ps margin
     - 3,109
     - -2.6 / -4.0
     - 1,444
     - 4,553 (2.21%)
     - +18.0
   * - none
     - 2,650
     - -2.0 / -3.3
     - 1,610
     - 4,260 (2.08%)
     - +16.9

The flow takes the third: the routed stage repairs hold on extracted wires, which have the tree's real
skew. Its 1,610 buffers miss the aim of fewer than 100 after routing, which run r26's fix met on the
baseline's tree, whose estimate was 9 ps off in skew rather than 18. The cause is the global routes of
the clock nets, and is not fixed.

Hold buffers by class on the final layout of each way:

.. list-table::
   :header-rows: 1

   * - Class
     - r24
     - 8 ps on global routes
     - none (the flow)
   * - scan shift
     - 1,199
     - 1,890
     - 1,691
   * - SRAM inputs
     - 0
     - 3
     - 0
   * - trace bus
     - 1,906
     - 1,021
     - 575
   * - port paths
     - 3,516
     - 1,676
     - 1,405
   * - functional
     - 302
     - 1,136
     - 589
   * - total
     - 6,923 (3.84%)
     - 5,726 (2.85%)
     - 4,260 (2.08%)

The trace class fell to 30% of the baseline's and the port class to 40%, against an aim of 25% for
each; the scan-shift class rose by 492, on the chain links out of early groups (design review C7),
and the functional class by 287, on the paths that the early registers launch (C1, C4).
