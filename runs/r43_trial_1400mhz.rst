r43: trial of a 1.40 GHz grade at global route
==============================================

The 32-frame window carries the board link at full rate up to 113 cycles of flight each way
(Specification, Window), so the function allows ``clk_link`` up to 1.41 GHz. Before a 1.40 GHz grade
with the same outline, pins and LEF is planned, we measured what limits it. Two scratch builds ran
release 1.2's flow from the sources at commit 06aad23, from synthesis through the global-route stage
(``make groute`` at the Makefile's thread counts), one after the other. That commit's flow,
constraints and RTL are those of release 1.2 (commit 0fc4dda). Neither build was routed, and no
sign-off ran.

- The trial build changed only ``constraints/func.sdc``. The ``clk_link`` period went from 740.7 to
  714.2 ps. The two ``set_max_delay -ignore_clock_latency 740`` bounds (the ``clk_ahb`` to ``clk_link``
  crossing and the ``rst_link_n`` wire) went to 714, since the constraints derive them as one
  ``clk_link`` period. Port budgets, uncertainty, derates, offsets and the skew schedule stayed as
  they are. No setting of the stages through global route derives from release 1.2's goals (those
  margins and floors belong to the routed and recovery stages), so the stages ran as they stand.
- The comparison build ran the same commit unchanged at 740.7 ps. It gave release 1.2's global-route
  figures of run r40 to the 0.1 ps and the buffer (setup +25.0 ps, insertion 380.6 ps and skew 52.7 ps,
  2,650 hold buffers, port class 1,055), so the flow repeated r38's stages.

Per-class figures come from a short script of ours, kept outside the project, that opens the
global-route database in both modes at SS and FF as the stage does, picks the port budgets' reference
pin on the placement estimate and times on the global routes. It reads func SS setup within 0.2 ps of
the stage's own report (+22.7 against +22.9 ps, and +24.9 against +25.0 ps). For each class it takes
the worst path with ``find_timing_paths``, split by start and end (ports by name, SRAM pins, the
registers of each unit), with scan-in and scan-enable pins left out as endpoints. Paths that touch
the SRAM rest on its typical-only model derated by 10%, so their figures are estimates.

Stage figures
-------------

Figures of run r43 (hold is not repaired at global route):

=================================================== ============================= ============================
Figure (global route unless stated)                 740.7 ps (release 1.2's flow) 714.2 ps (trial)
=================================================== ============================= ============================
synthesized cells, area by synthesis's estimate     76,702, 19,320.5 um2          76,856, 19,343.0 um2
setup WNS ``func`` SS / FF (ps)                     +25.0 / +166.9                +22.9 / +155.7
setup WNS ``shift`` SS / FF (ps)                    +3,126.2 / +3,559.6           +3,173.4 / +3,587.5
setup WNS ``func`` SS, clock-tree stage (ps)        -12.0                         +1.5
hold WNS ``func`` SS / FF, ``shift`` FF (ps)        +8.3 / -0.1, -0.8             +8.6 / +0.8, -0.1
cells RVT / LVT / SLVT                              74.7% / 11.1% / 14.2%         70.2% / 13.8% / 15.9%
SLVT share, clock-tree stage                        6.2%                          9.5%
cell area (um2)                                     15,537.7                      15,538.2
overflow (adjusted capacity), beyond all tracks     14 gcells by 14 tracks, none  30 gcells by 31 tracks, none
``clk_ahb`` to ``clk_link`` bound, worst slack (ps) +522.6 of 740                 +503.7 of 714
=================================================== ============================= ============================

The trial's setup repair closed the shorter period at global route with 2.1 ps less slack than at
740.7 ps. It paid in threshold flavours rather than area, with 1.7 points more SLVT and 2.7 points
more LVT for the same cell area. Ten of the trial's 30 overflowed gcells lie along the south trace
strip (y below 20 um), where the comparison build had none.

Worst setup slack by class
--------------------------

Columns give the worst path of each class in run r43, at SS in ``func``, with its slack at both
periods, and for the trial its logic levels and repeaters (buffers, inverters, hold buffers), the cell
share of its data delay, the clock skew (capture less launch latency, each midway between early and
late, and for a port path the register's latency against the mean arrival that the budget counts
from), and the SLVT share of its cells.

===================================== ====== ====== ====== ==== ====== ==== ====================================
Class                                 740.7  714.2  Levels Cell Skew   SLVT What limits it at 714.2 ps
===================================== ====== ====== ====== ==== ====== ==== ====================================
PHY inputs                            +226.9 +198.9 0+4    0.99 -16.0  0.00 270 ps budget
PHY outputs                           +209.0 +166.3 0+2    0.98 +38.2  0.00 260 ps budget
fabric inputs                         +29.1  +22.7  2+8    0.88 +19.0  0.80 340 ps budget, hold buffers, fan-out
fabric outputs                        +39.1  +45.7  0+3    0.91 +43.9  0.67 360 ps budget, 128 um to the pin
trace inputs (first-stage gates)      +95.6  +40.0  0+1    0.92 -155.4 0.00 300 ps budget, gate clocked early
trace outputs                         +181.4 +165.1 0+3    0.98 -31.1  0.00 300 ps budget
trace stage to stage                  +220.9 +228.7 0+3    0.90 +10.0  0.00 193 um of buffered wire
barrier inputs                        +62.2  +47.4  2+2    0.98 -5.1   0.25 400 ps budget, one hold buffer
barrier outputs                       +70.2  +73.0  0+2    0.97 +3.5   0.50 400 ps budget
AHB inputs (``clk_ahb``)              +592.6 +657.0 5+3    0.99        0.00 not limiting
AHB outputs (``clk_ahb``)             +840.1 +750.4 0+2    0.96        0.00 not limiting
scan inputs (``scan_en`` at 0)        +48.8  +37.6  0+5    0.88 +2.1   0.40 400 ps budget, two hold buffers
SRAM write, estimate                  +277.7 +262.4 0+1    0.95 -74.0  0.00 not limiting
SRAM read, estimate                   +387.7 +374.6 1+0    0.99 +46.2  0.00 240 ps access, not limiting
pointer loop (buffer address)         +84.4  +75.1  13+3   0.97 -8.7   0.94 logic levels
pointer loop select (write data)      +39.0  +48.7  12+3   0.97 +18.9  0.73 logic levels, two hold buffers
retry controller (timer, pointers)    +59.0  +62.3  12+3   0.99 +1.9   0.80 logic levels
CRC and merge                         +39.0  +53.5  7+1    0.99 -2.6   0.00 XOR depth (full-adder sum arcs)
receive checker (CRC to ``ack_seen``) +24.9  +50.9  10+2   0.99 -10.4  0.42 XOR depth and 32-bit compare
receive store                         +73.5  +77.2  7+6    0.93 -32.9  0.77 logic and 151 um of wire
barrier gather (band, block, release) +247.8 +227.9 2+3    0.98 +2.9   0.00 not limiting (75 um)
barrier cycle count, mask, close      +213.0 +149.5 12+1   1.00 +8.8   0.00 logic levels
framer                                +75.8  +42.0  12+6   0.99 +0.1   0.33 logic levels
link registers and register file      +91.6  +104.5 13+1   1.00 +0.3   0.50 counter carry
===================================== ====== ====== ====== ==== ====== ==== ====================================

"Pointer loop select (write data)" is the same ``replay_start`` select driving the buffer's write data
bits 31:9 (the cut frame's trailer entry), write and enable registers instead of its address. The
trial's tree put the worst PHY path's capture register 16 ps before the mean, where the schedule asks
for 50 ps (next section). Every class meets setup with at least 22.7 ps at 714.2 ps.

The 20 worst paths
------------------

The trial's 20 worst endpoints in run r43 at SS in ``func`` (hold buffers counted within the
repeaters, with their delay at SS):

===== ============================================ =================== ====== ==== ====== ============
Slack Start to end                                 Class               Levels Cell Skew   Hold buffers
===== ============================================ =================== ====== ==== ====== ============
+22.7 ``fab_rx_ready[4]`` to link 4 store valid    fabric input        2+8    0.88 +19.0  2, 59.7 ps
+30.5 ``fab_tx_valid[1]`` to link 1 ``fill[0]``    fabric input        3+5    0.96 +21.5  3, 98.9 ps
+37.6 ``scan_in[13]`` to link 9 checker ``crc[3]`` scan input          0+5    0.88 +2.1   2, 77.3 ps
+40.0 ``trace_in_valid`` to group 7 first gate     trace input         0+1    0.92 -155.4 none
+45.7 link 1 store to ``fab_rx_data[71]``          fabric output       0+3    0.91 +43.9  none
+45.8 ``fab_rx_ready[3]`` to link 3 store head     fabric input        4+6    0.90 +26.3  1, 46.3 ps
+47.4 ``bar_close`` to ``hold_q``                  barrier input       2+2    0.98 -5.1   1, 38.3 ps
+47.8 link 6 store to ``fab_rx_valid[6]``          fabric output       0+2    0.96 +9.7   none
+48.7 link 3 ``next_seq`` to ``data_q[31]``        pointer loop select 12+3   0.97 +18.9  2, 87.2 ps
+49.6 ``fab_tx_valid[4]`` to link 4 ``fill[0]``    fabric input        3+2    0.96 +22.6  1, 29.7 ps
+50.0 ``fab_rx_ready[1]`` to link 1 store valid    fabric input        3+4    0.95 +1.1   2, 62.2 ps
+50.9 link 7 checker ``crc`` to ``ack_seen``       receive checker     10+2   0.99 -10.4  none
+51.2 ``scan_in[14]`` to link 9 store slot 5       scan input          0+5    0.89 +3.9   2, 91.8 ps
+51.6 ``fab_rx_ready[8]`` to link 8 store head     fabric input        5+4    0.89 +2.7   none
+53.1 ``bar_close`` to ``mask_q[0]``               barrier input       3+3    0.98 +4.5   1, 31.0 ps
+53.2 ``bar_close`` to ``mask_q[2]``               barrier input       3+3    0.98 +4.5   1, 31.0 ps
+53.2 ``bar_close`` to ``mask_q[4]``               barrier input       3+3    0.98 +4.2   1, 31.0 ps
+53.4 ``bar_close`` to ``mask_q[6]``               barrier input       3+3    0.98 +4.2   1, 31.0 ps
+53.4 ``bar_close`` to ``mask_q[5]``               barrier input       3+3    0.98 +4.6   1, 31.0 ps
+53.5 link 4 ``merge_data[39]`` to ``crc[9]``      CRC and merge       7+1    0.99 -2.6   none
===== ============================================ =================== ====== ==== ====== ============

Wire is a small share everywhere (1% to 12% of the data delay). At 740.7 ps the 20 worst were 9 fabric
inputs, 5 receive checker paths, 3 in the merge (CRC and report state), one each of the pointer select,
fabric outputs and scan inputs, from +24.9 to +49.2 ps. The worst trial path shows where the fabric
input's time goes (four of its five rebuffers left out):

.. code-block:: text

                      340.0  692.4 v input external delay
     1    1.8   17.6    3.6  696.1 v fab_rx_ready[4] (in)
     2   12.8   23.6   24.1  720.2 v input14198/Y (BUFx6f_ASAP7_75t_SL)
     1    1.3   34.9   21.7  741.9 ^ remap14123/Y (OAI21x1_ASAP7_75t_SL)
    17   15.3   44.8   28.3  835.5 v rebuffer18720/Y (INVx3_ASAP7_75t_SL)
     1    0.8   17.7   46.8  916.6 v _130423_/Y (AO32x1_ASAP7_75t_SL)
     1    0.6   10.9   31.1  947.6 v hold27471/Y (BUFx2_ASAP7_75t_R)
     1    0.7   11.0   28.6  976.2 v hold27472/Y (BUFx2_ASAP7_75t_R)
                             976.3   data arrival time
                              22.7   slack (MET)

Hold buffers, thresholds and the clock tree
-------------------------------------------

Hold buffers come from ``make hold-classes`` on each database, by class in the order scan shift,
SRAM, trace, port and functional. The clock figures are those of ``make check-clock-tree`` at the
clock-tree stage (placement estimate, tolerance in brackets), except the stage report's on global
routes.

===================================== ============================= =============================
Figure (run r43)                      740.7 ps                      714.2 ps
===================================== ============================= =============================
hold buffers by class, global route   1,032 / 0 / 178 / 1,055 / 385 780 / 0 / 174 / 1,161 / 337
all, share of cell area               2,650, 1.31%                  2,452, 1.20%
hold buffers by class, tree stage     868 / 0 / 142 / 918 / 225     776 / 0 / 139 / 1,111 / 315
all, share of cell area               2,153, 1.07%                  2,341, 1.15%
insertion / skew at SS (ps)           338.2 / 30.1                  350.7 / 42.5
insertion / skew at FF (ps)           220.0 / 30.2                  228.6 / 36.2
largest offset error at SS (ps)       15.7, trace stage 2 (12)      25.2, PHY -25.8 for -50 (10)
largest offset error at FF (ps)       within tolerance              16.5, SRAM -58.5 for -42 (10)
insertion / skew, global routes (ps)  380.6 / 52.7                  372.3 / 56.4
trees built (group means within 5 ps) 2                             3, the limit
===================================== ============================= =============================

Both builds fail the offset check at this stage, which release 1.2's routed layout passes (run r38).
The trial's tree, grown over a different placement, needed the third build, is 12 ps wider in skew and
leaves some PHY registers half their offset short at SS. The port class rises by 106 buffers and the
scan-shift class falls by 252. Hold buffers stay far under 7% of cell area, and SLVT under 28%.

``make port-registers`` on the global-route databases (placement estimate, one corner a session, with
and without the hold buffers) shows what the port-path hold costs:

=========================================================== ============== ==============
Port registers (placement estimate)                         740.7 ps       714.2 ps
=========================================================== ============== ==============
fabric inputs, setup at SS with / without hold buffers      +12.2 / +46.1  +16.2 / +47.4
fabric inputs unbuffered, worst hold at FF, registers short -19.3, 307     -24.8, 103
PHY inputs unbuffered, worst hold at FF, registers short    -2.9, 64       -11.5, 272
PHY registers from the mean at FF (ps)                      -30.5 to -24.4 -33.8 to -15.2
=========================================================== ============== ==============

The hold buffers take 31 to 34 ps of setup from the fabric inputs at SS in both builds, which is most
of what separates that class from the internal ones. The trial's short PHY offsets at FF leave 272 of
the 649 PHY registers short of hold without buffers, against 64 at 740.7 ps.

Workload
--------

The RTL bench was built with Verilator as ``make bench-bad`` builds it, without its patch, from commit
06aad23's RTL and the testbench of commit 5c40f1e, whose longest flight is round(80 ns / bench period).
That testbench was taken from the working tree before it was committed; its diff against 06aad23 is
byte for byte the one committed in 5c40f1e. The two runs of r43 were ``+test=workload
+verilator+seed+1``, and their logs read:

.. code-block:: text

   +period_ns=0.7142  longest flight 112 cycles  FIGURE frames_per_kcycle 125.0  FIGURE cycles 7184  BENCH PASS
   +period_ns=0.7407  longest flight 108 cycles  FIGURE frames_per_kcycle 125.0  FIGURE cycles 7069  BENCH PASS

Both meet the bench's goal of 124. At 112 cycles each way the window count gives a slot back 248
cycles after its first write, 8 cycles before frame S+32 needs it.

Diagnosis
---------

- Global route on estimates closes every class at 714.2 ps with the flow as it stands (+22.7 ps).
  Threshold swaps made up most of the 26.5 ps taken from the period.
- The worst paths are now port paths, whose internal time is set by the budget (714.2 - 340 - 22 ps
  for a fabric input) and by the hold buffers on their D pins. Fifteen of the trial's 20 worst carry
  one to three (30 to 99 ps at SS), and ten of the comparison build's 20 carry one to five.
- The internal classes are limited by logic depth (7 to 13 levels, wire 1% to 7% of the delay), with
  different room left for swaps: 94% SLVT on the pointer loop's worst path, 73% on its select to the
  write data, 42% on the receive checker's and none on the merge CRC's.
- The SRAM paths (estimates), the trace stages, the barrier's gather and the AHB port keep 150 ps or
  more and do not limit the grade.

Flow or RTL
-----------

.. list-table:: Verdict by class at 714.2 ps (figures of run r43, global route)
   :header-rows: 1
   :widths: 22 40 38

   * - Class
     - Verdict and the figure behind it
     - If more is needed, and its effect on the latency table
   * - fabric, barrier and scan inputs
     - The flow as it stands closes them (+22.7, +47.4 and +37.6 ps). What remains to gain lies in how
       port-path hold is met, since its buffers sit on the D pins that the setup paths use (31 to 34 ps
       of fabric input setup at SS), and in the fan-out of ``fab_rx_ready`` (five repeaters, one of
       them driving 17 loads).
     - A skid register at the ``fab_rx`` port, so that ``fab_rx_ready`` reaches one register before it
       fans out. It adds one cycle from the store to ``fab_rx``, which the latency table does not count.
   * - trace inputs (first-stage gates)
     - Flow (+40.0 ps). The gate's clock pin is 155 ps ahead of the mean, since a clock gate stands
       higher in the tree than the registers behind it.
     - None. The trace bus keeps its fixed two cycles.
   * - pointer loop and its select to the write data
     - Flow (+75.1 and +48.7 ps), the select with two hold buffers (87 ps) on ``data_q[31]``. The loop's
       worst path is 94% SLVT, so swaps have little left for a further step.
     - Keep ``next_seq - acked`` in a register of its own, updated with the pointers, so that the window
       compare ahead of the select loses a subtractor. No cycle changes, and NAK to replay stays 7. A
       stage between the select and the buffer's registers would make it 8 (limit 9).
   * - receive checker
     - Flow (+50.9 ps, 42% SLVT on the path).
     - Register the running CRC's share of the trailer check a cycle ahead, which the linear CRC allows,
       so that only the trailer's own 32 bits and the compare stay in front of ``ack_seen``. No cycle
       changes. A stage after the compare would make NAK to replay 8 and last ACK to release 7, over
       its limit of 6.
   * - CRC and merge
     - Flow (+53.5 ps, no SLVT cell on the path, two full-adder sum arcs of 93 and 109 ps).
     - None.
   * - all outputs, retry controller, framer, store, registers
     - Flow (+42.0 ps and more).
     - None at this period.
   * - SRAM read and write (estimates), trace stages, barrier gather and cycle count, AHB
     - Flow (+149.5 ps and more). No SRAM needs to move.
     - None. Last ACK to release stays 6 cycles.

No class needs an RTL change for 714.2 ps on these estimates. The grade's risks lie in the clock-tree
stage, whose tree left some PHY registers at half their offset, and in the routed and recovery stages,
whose setup and hold margins are set from release 1.2's goals and would need new ones.

Not run or not checked
----------------------

- No detailed route, extraction, routed stage, recovery, views or sign-off ran, so every figure is a
  global-route or placement estimate. Hold is not repaired after the clock-tree stage.
- Only ``func`` at SS was classified path by path. The other scenes have the stage's WNS only.
- The SRAM figures rest on its typical-only model and are estimates.
- The workload ran once at each period with one seed. No other bench run, coverage or latency check ran
  at 0.7142 ns. The latencies in cycles are the specification's and release 1.2's, since the RTL did
  not change.
- The RTL changes above are proposals. None was written, simulated or timed.
