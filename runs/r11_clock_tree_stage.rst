r11: clock-tree stage, early taps and scan order
================================================

Experiments at the clock-tree stage on run r04's placement (the same ``8_place.odb``, by checksum),
each stage run with 2 or 4 threads in a folder of its own, to judge two changes before the next
layout: the SRAM clock offsets held per corner to a tolerance, and the scan chains reordered along the
tree's leaves. Figures use the flow's placement estimate unless a row says otherwise.

SRAM clock offsets
------------------

Offsets count from the mean latency of the registers that each SRAM talks to (its address, data,
enable and merge registers), one corner a session. "Before" is r04's routed layout with its SPEF,
scheduled at -50 ps. "After" is the clock-tree stage with the new tap tuning (-65 ps at SS, -45 ps at
FF, 10 ps tolerance), then global and detailed route without ECO, measured with extracted parasitics.

.. list-table::
   :header-rows: 1

   * - Link
     - r04 SS (ps)
     - r04 FF (ps)
     - r04 hold buffers on the SRAM's inputs
     - after SS (ps)
     - after FF (ps)
     - after, hold buffers
   * - 0
     - -41.6
     - -30.0
     - 1
     - -67.3
     - -45.1
     - 0
   * - 1
     - -40.0
     - -24.5
     - 24
     - -62.2
     - -37.2
     - 0
   * - 2
     - -43.6
     - -30.9
     - 0
     - -63.3
     - -42.1
     - 0
   * - 3
     - -29.9
     - -22.3
     - 8
     - -64.8
     - -44.0
     - 0
   * - 4
     - -29.5
     - -21.7
     - 23
     - -61.2
     - -38.9
     - 0
   * - 5
     - -35.1
     - -25.4
     - 6
     - -59.6
     - -40.6
     - 0
   * - 6
     - -35.7
     - -24.8
     - 11
     - -67.3
     - -42.7
     - 0
   * - 7
     - -36.5
     - -26.4
     - 14
     - -68.0
     - -44.4
     - 0
   * - 8
     - -37.1
     - -27.2
     - 0
     - -62.4
     - -42.8
     - 0
   * - 9
     - -42.0
     - -28.7
     - 2
     - -64.0
     - -44.4
     - 0

Causes of r04's shortfall, in order: the offset is built from cell delays and shrinks at FF (0.61 to
0.75 of its SS value), while the SRAM's 50 ps hold holds at every corner; the taps aimed at the middle
of the whole tree, up to 11 ps from the SRAM's own registers; a tap could only move to another tree net,
and none in reach arrived at the right time; the ECO re-fed link 3's tap from -67 to -33 ps. Routing
drift from the tree stage to the final layout was 3 ps or less, and legalisation moved taps by 0.9 um
at most.

Offset and no offset
--------------------

The same clock-tree stage run once with the schedule's row disabled (offset 0) and once as scheduled,
worst slack over the ten links in ps, setup / hold, after hold repair:

.. list-table::
   :header-rows: 1

   * - Paths
     - offset 0, SS
     - -65 ps, SS
     - offset 0, FF
     - -45 ps, FF
   * - into the SRAM inputs
     - 292.0 / 75.4
     - 245.6 / 105.0
     - 481.8 / 11.8
     - 451.2 / 23.6
   * - SRAM read data to the merge register
     - 330.0 / 174.1
     - 386.3 / 122.8
     - 403.1 / 165.0
     - 437.4 / 136.0
   * - replay pointer loop to the replay address register
     - 43.4 / 91.5
     - 45.0 / 91.4
     - 338.6 / 43.8
     - 327.3 / 45.3

.. list-table::
   :header-rows: 1

   * - Whole design
     - offset 0
     - -65 / -45 ps
   * - hold buffers on SRAM inputs
     - 488
     - 0
   * - all hold buffers
     - 6,905
     - 7,044
   * - skew
     - 28.6 ps
     - 41.2 ps
   * - worst setup at SS
     - 15.0 ps
     - 27.2 ps
   * - worst hold, SS / FF
     - 15.7 / 5.7 ps
     - 15.3 / 5.4 ps

With no offset the tree builder clocked the SRAMs 2 to 8 ps early of its own accord, and hold repair
spent 488 buffers on their inputs. The -65 ps taps hang on level-4 tree nets, whose added load slowed
the registers under one of them by 10.3 ps at SS: removing the taps in the same session took the skew
from 41.2 back to 30.9 ps, and about 140 more hold buffers went elsewhere. The final tap tuning counts
that load (``tap_load_cost``). The pointer loop does not move with the offset; its figures differ only
by repair.

Scan order along the leaves
---------------------------

``make hold-classes`` on r04's final layout: 10,528 hold buffers, 861.8 um2 (5.35% of cell area).

.. list-table::
   :header-rows: 1

   * - Class
     - Buffers
     - Area (um2)
     - Share of hold area
   * - scan shift, QN to SI
     - 4,386
     - 337.3
     - 39.1%
   * - port paths
     - 3,787
     - 319.7
     - 37.1%
   * - trace bus
     - 1,925
     - 170.2
     - 19.8%
   * - functional
     - 342
     - 28.1
     - 3.3%
   * - SRAM inputs
     - 88
     - 6.4
     - 0.7%

Every scan-shift buffer sat on a link between flops of different clock leaves (12,762 of 21,863 links
crossed leaves). The same clock-tree stage on the r04 placement, without and with the chains reordered
leaf by leaf before repair:

.. list-table::
   :header-rows: 1

   * - Figure
     - location order
     - leaf order
   * - hold buffers
     - 6,932 (3.59%)
     - 5,333 (2.83%)
   * - on scan shift
     - 2,382
     - 688
   * - links between leaves
     - 12,762
     - 3,996
   * - scan wire, flop to flop centres
     - 44,894 um
     - 50,831 um (+13.2%)
   * - stage run time, 4 threads
     - 353 s
     - 277 s

The run without the reorder gave r04's own count (6,932) exactly. The scan shift check passed on the
reordered stage: 22 chains, 21,885 flops, the longest 1,037. At the same stage the worst setup at SS
fell from 24.3 to 14.1 ps and the SRAM-input hold buffers rose from 25 to 100 (the schedule of that
experiment was r04's); the port paths and the trace bus, which the reorder does not touch, are then
85% of the hold area.
