r29: the first layout of release 1.2's flow
===========================================

The flow at commit 0e39bb0, from synthesis to GDS and views: the folded RTL (76,702 cells), every
signal pin from release 1.1's pin table, estimates with layer resistance fitted to extraction (run
r26), signal wires on M2 to M7, the port register offsets built by the tree (run r28) and hold repaired
at the clock-tree stage and after routing only. It was built in the project's folder and again by the
first release run (run r30) on a clean clone; the stage times are the first build's, on 8 threads
beside other runs. Run r32 then changed the routed stage's hold margin, which removed 1,609 of its hold
buffers, and release 1.2 is that layout (run r33).

.. list-table::
   :header-rows: 1

   * - Stage
     - Time (s)
     - Setup SS func (ps)
     - Hold FF func / shift (ps)
     - Insertion / skew SS (ps)
     - Hold buffers
   * - clock tree (two trees)
     - 379
     - -12.0
     - +5.8 / +5.5
     - 334.3 / 28.9
     - 2,153
   * - global route
     - 141
     - +25.0
     - -0.1 / -0.8
     - 380.6 / 52.7 (estimate)
     - 2,650
   * - detailed route
     - 19
     - +16.8
     - -2.0 / -3.3
     - 331.9 / 35.0
     - 2,650
   * - routed stage
     - 50
     - +16.9
     - +5.2 / +5.2
     - 332.2 / 35.4
     - 4,260 (2.08%)

Global route overflowed 14 tracks on 14 gcells after repair, with no gcell short of tracks, and the
detailed route and the routed stage left no router marker. Cell area 15,660 um2, SLVT 13.9% of cells.

Hold buffers by class against the baseline
------------------------------------------

``make hold-classes`` on the final database:

.. list-table::
   :header-rows: 1

   * - Class
     - r24 (baseline)
     - r29
     - r29 um2
     - r29 against r24
   * - scan shift
     - 1,199
     - 1,691
     - 130.2
     - +41%
   * - SRAM inputs
     - 0
     - 0
     - 0.0
     - 
   * - trace bus
     - 1,906
     - 575
     - 42.1
     - 30%
   * - port paths
     - 3,516
     - 1,405
     - 106.8
     - 40%
   * - functional
     - 302
     - 589
     - 46.2
     - +95%
   * - total
     - 6,923 (3.84%)
     - 4,260 (2.08%)
     - 325.3
     - 62%

Clock tree and offsets
----------------------

``make check-clock-tree`` on the routed database with its SPEF passes: insertion 332.2 ps at SS (late
arrival with derate 358.4 ps), skew 35.4 ps over 18,166 nominal sinks, every scheduled pin within its
tolerance at SS (largest error 17.4 ps, a fabric entry against 18) and at FF (11.6 ps), and within
80 ps of the mean and of the tree's middle. The realized offsets by group are in the skew schedule
note. The SRAMs stand -64.7 to -56.0 ps at SS and -47.2 to -35.1 ps at FF from their own registers.

Views
-----

``make views``: the LEF is byte for byte release 1.1's (SHA-256 prefix 860d36d6766aa868), and the
chip SDCs differ from 1.1's only in the comment that states the mean clock arrival (``clk_link``
306.8, 232.7 and 192.6 ps at SS, TT and FF against 290.3, 219.3 and 180.8).
