r32: the routed stage's hold margin
===================================

In run r29 the routed stage added 1,610 hold buffers to a routed database whose worst hold was
-2.0 ps at FF in ``func`` and -5.7 ps at SS in ``shift``. With a margin above 0 the repair also pads
ends that already meet hold, well past the margin (to about 7 ps at a 2 ps margin, as run r26 saw on
the baseline). The routed stage was
run again from r29's ``12_route.odb`` with two other margins (``eco_hold_margin``), on 2 threads:

.. list-table::
   :header-rows: 1

   * - Margin (ps)
     - Hold buffers added
     - Hold, final (ps): func SS / FF, shift SS / FF
     - Hold buffers, final
     - Setup SS func (ps)
   * - 2 (r29)
     - 1,610
     - +12.5 / +5.2, +10.6 / +5.2
     - 4,260 (2.08%)
     - +16.9
   * - 0.5
     - 1,242
     - +12.6 / +4.7, +9.9 / +4.7
     - 3,892 (1.90%)
     - +16.8
   * - -0.001
     - 1 (and 2 cells resized)
     - +5.7 / +3.9, +3.1 / +2.6
     - 2,651 (1.31%)
     - +16.8

Just under 0 the repair fixes only the ends that fail: one scan link into the trace second stage
(``g_group[6].second_word[56]/SI``, -5.7 ps) and the ends behind it, and leaves the worst hold at
+2.6 ps in ``shift`` at FF. The flow's extraction read hold 0.2 ps above sign-off's in runs r24 and r25,
so the flow now takes that margin, and the routed stage adds fewer than 100 buffers, as the hold work of
run r26 aimed at.

Hold buffers by class with the margin just under 0 (``make hold-classes``):

.. list-table::
   :header-rows: 1

   * - Class
     - r24 (baseline)
     - r32
     - r32 against r24
   * - scan shift
     - 1,199
     - 1,032
     - 86%
   * - SRAM inputs
     - 0
     - 0
     - 
   * - trace bus
     - 1,906
     - 178
     - 9%
   * - port paths
     - 3,516
     - 1,056
     - 30%
   * - functional
     - 302
     - 385
     - 127%
   * - total
     - 6,923 (3.84%)
     - 2,651 (1.31%)
     - 38%

The port class stays above a quarter of the baseline's (879). At the clock-tree stage it already
stood at 918, where hold repair works from placement parasitics with a 5 ps margin. A try with 1 ps
there, from release 1.2's placement (run r33) through the routed stage on 8 threads, placed 1,528
buffers at the clock tree instead of 2,153, but setup repair on global routes brought the count to
2,725, detailed routing left -7.5 ps of hold and -1.7 ps of setup, and the final layout had 2,739 hold
buffers (1.40%: port class 1,222, trace 273) with +5.9 ps of setup at SS. The 5 ps margin stays.
