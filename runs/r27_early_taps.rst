r27: port register offsets from taps, two attempts
==================================================

The first attempts at the port register offsets built them as the SRAM offsets are built: the
registers were taken off the clock before the tree, gathered into clusters, and each cluster was hung
on the finished tree through a tap buffer fed from the tree net whose arrival gave its offset, with
tuning rounds that measured every cluster at SS and FF and fed it anew. Both attempts used the
schedule as it stood before the design review's figures were settled (PHY -45/-30 and then
-50/-28 ps, fabric -17/-12 and then -30/-16, trace first stage -50/-34 and then -55/-32, second stage
-28/-19 and then -30/-17, SS/FF), with the trace stages' clock gates fed early instead of taps.

Attempt 1: 219 taps of at most 16 registers
-------------------------------------------

On run r24's placement. The tuning rounds took about 10 s a unit, because each new feed retimed every
path of its registers; the second round found the PHY clusters 45 ps from their offsets that the first
had left within 5 ps of its prediction (``early_tap_10``: SS -0.0 for -45.0, FF +5.8 for -30.0), and
SRAM taps tuned in the first round had moved by up to 29 ps (``early_tap_3``: -89.0 for -60.0). The
taps' input pins and wires had loaded the tree nets that fed them. The run was stopped in the
clock-tree stage.

Attempt 2: 74 taps of at most 64 registers
------------------------------------------

On the frozen-pin placement, with larger tap buffers, a wider search for feeds (60 um) and a cost for
each unit already on a feed, through the whole flow:

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup SS (ps)
     - Hold FF func / shift (ps)
     - Skew SS (ps)
     - Hold buffers
   * - clock tree
     - -13.3
     - +7.1 / +5.0
     - 56.4
     - 3,312 (1.73%)
   * - global route
     - +24.4
     - +8.1 / +8.0
     - 68.2 (estimate)
     - 4,917 (2.61%)
   * - detailed route
     - +19.4
     - +3.5 / +2.7
     - 65.6
     - 4,917
   * - routed stage
     - +17.1
     - -5.3 / -6.1
     - 75.2
     - 5,954 (3.14%)

After eight tuning rounds the units stood 7.6 ps from their offsets on average and 22 of 90 more
than 10 ps off; the feeds came in steps of about 35 ps at SS, and their FF values at about half the SS
value, so no feed met both corners. The routed stage's own tap round then fed units anew with
predicted errors up to 50 ps, which broke hold after its repair. The nominal skew passed the 60 ps
limit. Hold buffers by class at global route: scan shift 1,714, SRAM 10, trace 1,226, port 1,527,
functional 440.

Both attempts failed for one cause: dozens of taps hung on an already balanced tree load the nets
that they hang on and skew the registers below them, and a tap's delay cannot be chosen finely enough
to meet two corners. Run r28 has the tree builder build the offsets instead.
