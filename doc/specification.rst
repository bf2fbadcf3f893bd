Sorella-LLR block specification
===============================

Sorella-LLR is the link-level retry layer for the board links of an emulator interconnect chip, and
the chip's emulation-cycle barrier. Each link moves one 64-bit flit per ``clk_link`` cycle in each
direction (89.6 Gb/s at 1.40 GHz). The block frames fabric flits, keeps the last 32 frames of each
link in a 256x64 single-port SRAM, checks and acknowledges received frames, and replays from the
oldest unacknowledged frame after a NAK or a timeout (go-back-N). A 512-bit trace bus passes through
in two register stages, and an AHB-Lite port on its own clock reaches the registers.

The block is one flat level, ``sorella_llr``, on ASAP7 at 1.40 GHz (714.2 ps) from release 1.3.
Release 1.3 is a speed grade of release 1.2's RTL, with the same outline, pins, LEF, ports and function.
Release 1.2 and the releases before it ran ``clk_link`` at 1.35 GHz (740.7 ps). The ports, registers,
frame format and protocol rules are specified in the Sorella-LLR interface note. This note gives the
structure, the pipeline, the clocking and the floorplan, and derives the main sizes and margins.

Units
-----

.. list-table::
   :header-rows: 1
   :widths: 22 10 68

   * - Unit
     - Per
     - Job
   * - ``llr_link``
     - link
     - link slice: local reset registers, quiet period, unit wiring
   * - ``llr_tx_framer``
     - link
     - fabric intake and skid, frame assembly, seq and tag, replay buffer writes, barrier close
   * - ``llr_replay_ram``
     - link
     - wrapper of ``fakeram_256x64`` with its address and write data registers
   * - ``llr_retry_ctrl``
     - link
     - ``next_seq``, ``acked``, replay timer, NAK handling, replay pointer and buffer address
   * - ``llr_tx_merge``
     - link
     - merge register in the SRAM pin channel, trailer fields, CRC and PHY output register at the west edge
   * - ``llr_rx_checker``
     - link
     - PHY input register, framing, CRC, seq check, ACK and NAK state
   * - ``llr_rx_store``
     - link
     - 14 clock-gated 64-bit slots (two frames), in-order delivery, flag for a frame that did not fit
   * - ``llr_link_regs``
     - link
     - replay timeout, error counters, last received tag
   * - ``llr_crc32``
     - function
     - parallel CRC-32 step, 64-bit and 32-bit
   * - ``llr_trace_pipe``
     - block
     - two 513-bit register stages
   * - ``llr_barrier``
     - block
     - close register, mask, band and block AND of done flags, release and cycle count
   * - ``llr_ahb_port``
     - block
     - AHB-Lite slave on ``clk_ahb``
   * - ``llr_reg_crossing``
     - block
     - request and acknowledge crossing with two-flop synchronizers both ways
   * - ``llr_regfile``
     - block
     - decode, block registers and a registered read tree over the links
   * - ``llr_sync_2ff``, ``llr_reset_sync``, ``llr_clock_gate``, ``llr_clock_mux``
     - wrappers
     - synchronizer, reset synchronizer, ICG with test enable, test clock mux

The register crossing follows the register-bus crossing of the Hazard3 JTAG-DTM sources
(``hazard3_jtag_dtm_core`` and its asynchronous bus bridge): a request and an acknowledge, each through
a two-flop synchronizer, with the address, data and response held stable while they cross.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1
   :widths: 14 18 14 54

   * - Clock
     - Source
     - Period
     - Use
   * - ``clk_link``
     - PHY transmit PLL
     - 714.2 ps (1.40 GHz)
     - links, fabric, barrier, trace bus and the registers
   * - ``clk_ahb``
     - control fabric
     - 2 ns
     - AHB slave and the AHB half of the register crossing, asynchronous to ``clk_link``
   * - ``clk_test``
     - test pin
     - 5 ns
     - scan shift, through the root mux of each tree

Mode ``func`` runs ``clk_link`` and ``clk_ahb`` with ``test_mode`` and ``scan_en`` at 0. Mode ``shift``
runs ``clk_test`` alone with both at 1. Only the register crossing and the reset synchronizers join the
two functional clocks.

- ``clk_link`` enters on the west edge at mid-height. The test clock mux stands at the root and one tree
  reaches every register and SRAM clock pin. Insertion delay at SS must be 380 ps or less, counted as
  the latest arrival with the late derate of the 5% OCV, and the skew among sinks at nominal latency
  60 ps or less. The root muxes and clock gates take the tree's SLVT flavour before it is built, because
  the tree builder balances every branch against the slowest one.
- Scheduled offsets stay within 80 ps of nominal and are listed in the skew schedule with the path and
  reason. The SRAM clock pins run early, because the fakeram inputs need 50 ps of hold at every corner
  and the read data path gains the same time. From release 1.2 the registers that capture the PHY,
  fabric and trace inputs run early as well, for the hold of their input paths, whose failing paths
  run r24 lists (see Port-path hold). Any other offset needs a failing path in a run record. The skew
  schedule note gives each offset, its tolerance and what it costs its neighbours.
- An offset is built from the delay of the tree levels that the early pin skips, so it shrinks with
  the cells at FF (to 0.6 to 0.75 of its SS value in run r04). The schedule therefore states it at SS
  and at FF, and a tolerance for both: -60 ps at SS and -42 ps at FF, within 10 ps, counted from the
  mean latency of the registers that the SRAM talks to. The tolerance covers the spread of the FF to
  SS ratio across pins (about 5 ps), the tap's delay steps (a few ps) and the drift from the tree stage
  to the routed layout (3 ps or less in r04); 10 ps short at FF costs less than one hold buffer an
  input. The 80 ps limit holds counted from the SRAM's registers and from the middle of the whole
  tree: a first layout at -65 ps put two pins 80.0 and 81.4 ps before the middle, because their
  links' registers stood up to 16 ps before it.
- Clock gates (``llr_clock_gate``, an ICG with its test enable on ``scan_en``) gate each 64-bit slot of
  the receive store and each 64-bit group of the trace data stages. The trace valid bits stay on the free
  clock with their reset, so the trace bus resets cleanly and presents each word once.

Resets
------

Both resets are synchronized for assertion and for release by two plain flops on their own clock, and
in test mode the pin passes straight through. A synchronized reset clears the handshake port registers
first (``ports_off``) and the logic behind them one cycle later (``reset``). Each link registers both
once more locally, which keeps that order. So no port output changes between clock edges, and no port
takes a transfer while the logic behind it is in reset.

- A reset of ``clk_link`` alone clears every link, the barrier, the register file and the link half of
  the crossing. The SRAM contents are kept, since a replay reads only slots written since the reset.
- After the reset, and after a link is enabled, the link keeps a quiet period of 256 cycles. It sends
  nothing and discards every received flit, so frames still in flight on the board are not taken as new
  data. The longest one-way flight, 80 ns, is 112 cycles at 714.2 ps, which leaves 144 cycles
  (102.8 ns) for both PHYs' latency and the skew between the partners' resets. The quiet period is fixed
  in cycles, so it lasts 182.8 ns at 1.40 GHz, against 189.6 ns at release 1.2's 1.35 GHz.
- A reset of ``clk_ahb`` alone clears the AHB slave and, through a synchronizer on each clock, both halves
  of the crossing. Link traffic goes on. A half starts no request until it sees the other half out of
  reset and idle, so an acknowledge from an access cut by the reset is never taken for a new one.
- ``rst_ahb_n`` also resets the bus master, so a transfer in flight when the AHB reset acts is dropped.
  ``ahb_hreadyout`` is 1 while the AHB side is in reset, and the address phase is still captured. A
  transfer whose address phase is taken in reset, after ``rst_ahb_n`` has risen, waits with
  ``ahb_hreadyout`` at 0 and is served after the reset. ``bar_ready`` qualifies ``bar_close``.

Transmit and receive
--------------------

The framer starts a frame when a fabric flit is available and the window has room, and closes it after
seven flits or at the first cycle with no flit, padded with zeros. Each payload flit is written to the
replay buffer as it is sent, and the trailer entry (seq, count, tag) goes to word 7 of the slot. The
count of each slot is also kept in flops, because a replay needs it before word 7 is read.

The intake holds three flits, so ``fab_tx_ready`` is a register that does not depend on the replay
decision of the same cycle. It falls only when the intake fills, during the quiet period, a replay, a
barrier close or a reset. A full window stops the framer but not ``fab_tx_ready``; dropping ready on a
full window closed the frame that filled it short and cost about a fifth of the throughput.

The receiver stores every payload position of a frame in one of two 7-flit buffers, taking them in
turn. A frame is stored whole when each of its seven positions found a free slot, padding included, so
a buffer never holds two accepted frames. The checker accepts only frames stored whole. A frame dropped
for want of room is neither acknowledged nor NAKed, so the transmitter resends it.

The checker's accept decision needs the store's fit flag from the east end of the stripe, so it is
registered in cycle 3, one cycle after ``ack_seen``. The acknowledgment path to the transmitter uses
``ack_seen`` in cycle 2 and is not delayed by it.

Pipeline and latency budgets
----------------------------

Cycle 0 is the cycle in which the trailer holding the NAK or ACK is on ``phy_rx``. A register loaded at
the edge that starts cycle *k* drives its output in cycle *k*.

.. list-table::
   :header-rows: 1
   :widths: 8 50 42

   * - Cycle
     - NAK to first replayed flit (limit 9)
     - Last ACK to ``bar_release`` (limit 6)
   * - 1
     - PHY input register
     - PHY input register
   * - 2
     - CRC final and seq check, ``ack_seen`` and ``nak_seen`` registers
     - CRC final, ACK decoded
   * - 3
     - pointer loop loads the buffer address (the cut frame's word 7, or idle); the framer stops
     - ``acked`` and the link's done flag
   * - 4
     - buffer writes the cut frame's trailer entry; address moves to the first replay word
     - band AND of done flags
   * - 5
     - buffer read
     - block AND
   * - 6
     - merge register at the macro pins
     - ``bar_release`` output register
   * - 7
     - trailer, CRC and PHY output register at the west edge: first replayed flit on ``phy_tx``
     -

The schedule is the same whether or not a frame was cut, so both latencies are fixed: 7 cycles and 6
cycles. The spare stage that the budget allowed for the run west is not used. A new flit goes from the
intake to the buffer's write data register, to the merge register a cycle later and to ``phy_tx`` a cycle
after that. A replayed word reaches the merge register one cycle later than a new flit would, so the
framer leaves one idle buffer cycle after the last replay read and the wire shows no gap there.

The latencies are fixed in cycles, so in time they follow the period. The trace bus's two register
stages are included for comparison.

.. list-table::
   :header-rows: 1
   :widths: 34 16 25 25

   * - Latency
     - Cycles (limit)
     - At 714.2 ps
     - At 740.7 ps (release 1.2)
   * - NAK to first replayed flit
     - 7 (9)
     - 5.00 ns (limit 6.43 ns)
     - 5.18 ns (limit 6.67 ns)
   * - last ACK to ``bar_release``
     - 6 (6)
     - 4.29 ns
     - 4.44 ns
   * - ``trace_in`` to ``trace_out``
     - 2 (fixed)
     - 1.43 ns
     - 1.48 ns

The pointer loop chooses between a NAK, a timeout and the next replay word and loads the SRAM address
register in one cycle, with every select input registered.

Sizes and margins
-----------------

Window
~~~~~~

The 32-frame window lasts 256 cycles at one frame every 8 cycles. The longest board link's flight of
80 ns each way is 112 cycles at 714.2 ps. A frame's first flit is written to the buffer 9 cycles before
its trailer leaves ``phy_tx``. Its trailer reaches the partner 112 cycles later, the partner's
``expected`` moves in cycle 3, and the next trailer that the partner sends carries it, after at most 8
cycles of waiting and one of pipeline. That trailer takes another 112 cycles, and the local ``acked``
moves in its cycle 3. So the slot is free 248 cycles after its first write (9 + 112 + 3 + 9 + 112 + 3),
and frame S+32 needs it 256 cycles after frame S at full rate. That leaves 8 cycles, of which the
framer's window decision takes one, so 7 cycles remain. Release 1.2, with 108 cycles each way at
740.7 ps, had the slot free after 240 cycles and 15 cycles left.

A partner with no data to send carries the ACK in a control frame, whose trailer leaves 11 cycles after
``expected`` moves (see Replay timeout), two cycles later than above. With traffic in one direction
only, the slot is therefore free after 250 cycles and 5 cycles remain.

Each cycle of flight added in each direction costs two of these cycles. By this count full rate holds
up to 115 cycles each way with a saturated partner and up to 114 with an idle one, so the window's
limit is 114 cycles each way. Earlier releases stated 113 cycles, a bound that holds but not the limit.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - One-way flight
     - At 714.2 ps
     - At 740.7 ps (release 1.2)
   * - limit of 114 cycles
     - 81.4 ns
     - 84.4 ns
   * - longest board link, 80 ns
     - 112 cycles
     - 108 cycles
   * - margin of the 80 ns link to the limit
     - 1.4 ns
     - 4.4 ns

The board's flight is fixed in nanoseconds and the window in cycles, so the faster clock shrinks the
board's margin for full rate from 4.4 ns to 1.4 ns. The chip must keep every link's one-way flight, from
``phy_tx`` to the partner's ``phy_rx`` and PHY latency included, within 114 cycles, which is 81.4 ns at
714.2 ps. A longer flight still works up to the 146 cycles that the reset value of ``TIMEOUT`` covers,
at a rate that the window limits.

Replay timeout
~~~~~~~~~~~~~~

The replay timer reads 0 in the cycle in which ``acked`` takes a new value, in the cycle in which the
buffer address register takes a replay's first address (cycle 3 of the latency table), and while nothing
is outstanding. It reads ``TIMEOUT`` that many cycles later, and in the next cycle the pointer loop
starts a replay unless an ACK that moves ``acked`` is decoded in that same cycle. ``TIMEOUT`` at 0 counts
as 65,535, so every value expires and a frame that no NAK covers is always sent again. At the reset value
of 320 the ACK must move ``acked`` by the timer's cycle 322 at the latest. Counting from the timer's
cycle 0, in a loss-free exchange with 112 cycles of flight each way:

- A frame started with nothing outstanding has its first flit written in cycle 0. As in the window
  count, its trailer leaves ``phy_tx`` in cycle 9, reaches the partner in cycle 121, and the partner's
  ``expected`` moves in cycle 124.
- A saturated partner has a trailer in its merge register every 8 cycles, so the first one that carries
  the new ACK leaves by cycle 132. An idle partner raises a control frame in cycle 125, and its trailer
  leaves in cycle 135, which is the later case.
- That trailer reaches us in cycle 247, and ``acked`` moves in its cycle 3, cycle 250.
- When ``acked`` moves, the oldest frame still outstanding was started before that cycle, so its ACK
  comes no later than for a frame started with nothing outstanding.
- After a replay start the first replayed flit leaves in cycle 4 (cycle 7 of the latency table), and its
  trailer in cycle 11, two cycles later than a new frame's. If the partner already holds the frame
  because its first ACK was lost, the duplicate's report is registered once more before the control
  frame starts, which costs one more cycle.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Timer restarted by
     - Trailer leaves ``phy_tx``
     - ``acked`` moves
     - Margin at 320
   * - a frame started with nothing outstanding
     - 9
     - 250
     - 72
   * - ``acked`` moving
     - 9 or earlier
     - 250 or earlier
     - 72 or more
   * - a replay start, frame accepted
     - 11
     - 252
     - 70
   * - a replay start, frame a duplicate
     - 11
     - 253
     - 69

The smallest ``TIMEOUT`` that never replays in a loss-free exchange is therefore 251, and the reset value
of 320 leaves 69 cycles over the worst case. Each cycle of flight added in each direction costs two of
them, so 320 covers a one-way flight of up to 146 cycles, which is 104.3 ns at 714.2 ps (108.1 ns at
740.7 ps). With release 1.2's 108 cycles each way the same count gave 243 and 77 cycles. Release 1.0
reset ``TIMEOUT`` to 512. The interface note gives the cycle of a timeout replay at the ports, and the
testbench's ``errors`` and ``reset_link`` runs check it exactly after a lost NAK and a lost last ACK.

Throughput
~~~~~~~~~~

Seven payload flits in eight cycles give 125 frames per 1000 cycles on a saturated link. Control frames
are sent only when no data frame is ready, so under saturation every trailer carries the ACK and the
wire carries no control frames. The window leaves 7 cycles at 112 cycles each way (see Window), so the
224-cycle round trip does not lower the rate. The testbench's workload run measures the figure at the
receive side. In run r43 it read 125.0 frames per 1000 cycles on the RTL at 714.2 ps with the 224-cycle
round trip, and the same at 740.7 ps with release 1.2's 216 cycles.

.. list-table:: Bandwidth per direction
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - At 1.40 GHz
     - At 1.35 GHz (release 1.2)
   * - raw, one link (64 bits a cycle)
     - 89.6 Gb/s
     - 86.4 Gb/s
   * - payload, one link (7 of 8 flits)
     - 78.4 Gb/s
     - 75.6 Gb/s
   * - raw, ten links
     - 896 Gb/s
     - 864 Gb/s
   * - payload, ten links
     - 784 Gb/s
     - 756 Gb/s

Port budgets
~~~~~~~~~~~~

The port budgets are absolute and are the same as in release 1.2. Because they do not scale with the
period, each takes a larger share of it at 1.40 GHz, and the time left inside the block (the period
less the budget and the 22 ps setup uncertainty) shrinks by the whole 26.5 ps between 740.7 and
714.2 ps.

.. list-table:: Port budgets on ``clk_link`` (ps)
   :header-rows: 1
   :widths: 30 10 15 15 15 15

   * - Ports
     - Budget
     - Share at 714.2
     - Share at 740.7
     - Left at 714.2
     - Left at 740.7
   * - PHY inputs
     - 270
     - 37.8%
     - 36.5%
     - 422.2
     - 448.7
   * - PHY outputs
     - 260
     - 36.4%
     - 35.1%
     - 432.2
     - 458.7
   * - fabric inputs
     - 340
     - 47.6%
     - 45.9%
     - 352.2
     - 378.7
   * - fabric outputs
     - 360
     - 50.4%
     - 48.6%
     - 332.2
     - 358.7
   * - trace bus inputs and outputs
     - 300
     - 42.0%
     - 40.5%
     - 392.2
     - 418.7
   * - barrier inputs and outputs
     - 400
     - 56.0%
     - 54.0%
     - 292.2
     - 318.7
   * - scan inputs and outputs of the ``clk_link`` chains
     - 400
     - 56.0%
     - 54.0%
     - 292.2
     - 318.7

The AHB ports keep 900 ps of the 2 ns ``clk_ahb`` period (45.0%, 1,078 ps left), and the scan ports of
the ``clk_ahb`` chain 400 ps of it, at both grades. The barrier and scan ports keep the least time
inside the block. The worst setup path of the trial at 714.2 ps was a fabric input, with its hold
buffers and fan-out (+22.7 ps at global route, run r43).

Port-path hold
~~~~~~~~~~~~~~

Every input carries a minimum delay of 0 ps against the mean clock latency of its clock's registers,
as the port budgets count it. A capturing register then needs hold delay for its own lateness against
that mean, for the derates on its clock path, its hold time and the 8 ps uncertainty, less the input
buffer and its wire. Releases 1.0 and 1.1 met this with hold buffers (3,941 on port paths and 1,822 on
the trace bus in r12). From release 1.2 the registers that need most of it run early instead.

The needs below come from the baseline layout's clock-tree stage with its hold buffers taken out
(run r24, ``scripts/port_registers.tcl``, placement parasitics). "Launched" is the worst hold slack
of the paths that the registers start, which an offset spends.

.. list-table:: Input registers short of hold without buffers (ps, median / worst)
   :header-rows: 1
   :widths: 26 10 10 14 14 14 12

   * - Registers
     - Count
     - Short
     - Need at SS
     - Need at FF
     - Launched at FF
     - Setup at SS
   * - ``u_checker.rx_data``, ``rx_valid`` (PHY)
     - 650
     - 650
     - 33 / 40
     - 33 / 38
     - 23 / 0
     - 284
   * - ``u_framer.entry_0`` to ``entry_2`` (fabric)
     - 1,920
     - 1,320
     - none / 4
     - 6 / 16
     - 22 / -4
     - 101
   * - ``u_trace_pipe`` ``first_word`` (trace)
     - 512
     - 512
     - 40 / 56
     - 28 / 35
     - 30 / 6
     - 294
   * - other ``clk_link`` inputs, barrier, AHB, scan
     - 107
     - 3
     - 
     - 
     - 
     - 

No output register is short: the worst output hold at FF is 26 ps (``trace_out``). An offset of X on a
group runs its registers X early. It removes up to X of the input need, spends X of input setup (the
fabric entries keep 76 ps at SS after theirs, the others more than 200 ps), and takes X, plus the
mean's move below, from the hold slack of each path that the group launches into a register at nominal
latency. We choose X so that what stays on the inputs and what moves to the launched paths are
smallest together at FF, where both are short, with SS covered. An offset built from tree cells
shrinks at FF, by a share that the tree decides (below).

.. list-table:: Offsets (ps, from the mean latency of ``clk_link``'s registers)
   :header-rows: 1
   :widths: 30 10 10 10 40

   * - Registers
     - SS
     - FF
     - Tolerance
     - Hold need left at FF at the nominal offsets, before the mean moves (sum over the group, r24)
   * - PHY ``rx_data``, ``rx_valid``
     - -50
     - -27
     - 10
     - 3,000 ps on the inputs and 3,700 ps on the launched paths (3,000 ps at SS), against 19,800 ps
   * - fabric ``entry_0`` to ``entry_2``
     - -25
     - -12
     - 18
     - 210 ps on the inputs and 90 ps on the launched paths, against 10,500 ps
   * - trace ``first_word``
     - -50
     - -33
     - 18
     - 40 ps on the inputs (310 ps at SS) and 5 ps on the link to the second stage, against 14,400 ps
   * - trace ``second_word``
     - -25
     - -22
     - 12
     - the link from the first stage loses 11 ps at FF against its 30 ps median (6 ps worst), and
       ``trace_out`` keeps 4 ps of hold at FF at the nominal offset

The trace data registers sit behind the eight first-stage and eight second-stage clock gates, and the
tree builds each gate's branch early. Running the second stage early as well takes about 11 ps at FF
from the link between the stages instead of 33. The tolerances of the two stages can add, and the
output hold at the early end of the second stage's is short, so hold repair meets what the two
tolerances leave.

The SRAM offsets are built by taps as before. The port register offsets are asked of the tree builder
as pin latencies, which it builds as skew in the tree, so the early registers hang on ordinary tree
branches and load no tree net with taps. Two attempts with taps came first (run r27): with one tap
for each cluster of 16, then 64, registers, 74 to 219 taps hung on tree nets loaded them enough to
push the nominal skew from 29 to 56 ps and beyond 60 ps after routing, and the tuning could not reach
the offsets at both corners. The tree builder builds a group's latency at SS short by a share that
differs from group to group (it built 43 of 50 ps for the PHY registers and 41 of 50 for the trace
stage), so the stage builds the tree again with each group's latency corrected by what it missed, up
to three times, until every group's mean stands within 5 ps of its SS offset. The FF value follows
from the cells that build it, at about half the SS value for the PHY and fabric registers and two
thirds for the trace stages, and the schedule states what the routed layout gives.

The offsets move the mean. The scheduled registers are 3,594 of 21,770 on ``clk_link``, and the mean
includes them, so at these offsets it settles 6.5 ps earlier at SS and 3.8 ps at FF than the mean of
the others. The other port registers of ``clk_link`` count their budgets from the moved mean, so their
input hold loses that much and their output setup too, while ``clk_ahb``'s mean does not move. A scan
shift link from an early register into a nominal one loses the offset in shift mode, and so does a
``scan_out`` driven by an early last flop. The chains are ordered along the clock tree's leaves after
the tree is built, so most shift links stay within a leaf, and hold repair meets the links out of the
early ones; the run records count them. Sign-off's port-register rule (within 5% of the period or
30 ps of the mean) exempts these registers only because the sign-off configuration lists each group
as a timing offset with its reason.

Replay read path
~~~~~~~~~~~~~~~~

The fakeram read takes 218 ps typical, and sign-off derates its typical-only view by 10%, to 240 ps. The
merge register stands in the SRAM's pin channel, so the read data crosses only the channel and a 2:1
select. A cycle of 714.2 ps leaves 692.2 ps after the 22 ps uncertainty, and the 240 ps read leaves
about 450 ps of that for the select, the wire and the flop's setup (about 480 ps at release 1.2's
740.7 ps). The address register also sits in the channel, driven by the pointer loop.

Link count and outline
~~~~~~~~~~~~~~~~~~~~~~

The trial synthesis at ``LINKS`` = 12 gave 92,078 cells, about 7,300 a link and 4,300 shared, against the
plan's estimate of 6,300 a link. Most of the difference is the receive store (2,000 cells) and the two
CRC steps of the merge. ``LINKS`` = 10 gives 76,887 cells, the count nearest 77,000, so the block has
10 links in three bands: two of four links and one of two. The last band shares its height between its
two links.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Item
     - Value at ``LINKS`` = 10
   * - synthesized cells
     - 76,887
   * - flops (scan flops after the swap)
     - 21,885, plus 4 reset synchronizer flops
   * - SRAMs
     - 10, 16.72 x 42 um each
   * - die
     - 180.576 x 198.720 um (height over width 1.10)
   * - core
     - 176.256 x 194.400 um at 62% utilization after scan, taps and macros
   * - scan chains
     - 21 on ``clk_link`` of 1,036 or 1,037 flops, one on ``clk_ahb`` of 127
   * - SRAM power in the IR run
     - 30 mW (3 mW each)

Floorplan
---------

The floorplan scripts take ``LINKS`` from the netlist and find every object by query. The die is sized
for 62% utilization (standard cells after the scan swap, taps and SRAMs over the core) with height over
width 1.10.

- The links stand in bands of four from north to south, ``ceil(LINKS/4)`` bands of equal height. Link
  *n* is in band *n*/4, and each link is a west-to-east stripe of its band. A band with fewer than four
  links shares its height among the links it has, so the last band at ``LINKS`` = 10 has two stripes.
- A band's SRAMs stand upright in one row across the middle of the band, link *n* in column *n* mod 4
  from the west, in orientation R0 only. Their M4 pins then face west, toward the PHY, on track. Each
  SRAM has a 10.8 um pin channel on its west side that holds its link's address, write data and merge
  registers, at a placement density of 55% to leave room for hold buffers. Rows are cut 1.08 um from
  every SRAM edge.
- PHY pins are on the west edge and fabric pins on the east edge, each at its link's stripe height, so
  each bus runs straight across. The PHY registers are held along the west edge in their stripe. The
  fabric registers are left to the placer (run record r03).
- ``clk_link`` enters on the west edge at mid-height. The AHB port, barrier, ``clk_ahb``, ``clk_test``,
  resets, ``test_mode``, ``scan_en`` and the scan ports are on the south edge.
- The trace bus enters on the north edge and leaves on the south edge in one x range at the middle of
  the die, one bit every 0.096 um on M5, so each bit runs straight. Stage 1 is held in a strip along the
  north edge and stage 2 in a strip along the south edge, and the hop between them is buffered in the
  rows it crosses. Because the stages are far apart, the stage-to-stage path is not hold-critical.
- Signal wires use M2 to M7, and reach the cells' M1 pins through vias only. Over an SRAM only M5 to M7
  pass, so east-west wiring across a SRAM row uses M6 and the rows beside the macros. The band's crossing
  demand is checked at global route in run r03.

Power grid
----------

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Layer
     - Use
   * - M1, M2
     - standard cell rails, 0.018 um wide
   * - M5
     - straps of 0.12 um, a VDD and VSS pair every 2.7 um, also over each SRAM to reach its M4 supply pins
   * - M6
     - straps of 0.288 um, a pair every 5.4 um
   * - M7
     - straps of 0.544 um, a pair every 21.6 um, joining M6 to M8
   * - M8
     - straps of 1.6 um, a pair in each of the core's 18 periods of 10.8 um
   * - M9
     - straps of 1.6 um, a pair every 10.8 um, VSS centres at 2.76 um and VDD at 5.96 um from the west
       edge; the block's supply pins

The via arrays between M6 and M9 use cut pitches that keep them inside the deck's V6 to V8 spacing.

**Current.** The workload draws 130.5 mW at 1.35 GHz in run r06, with 3 mW added to each SRAM's model
as the specification's allowance: 186 mA on each rail at 0.7 V. The logic draws 3.3 uA/um2 on average,
the north trace strip 4.4 uA/um2 (5.6 mW on its 1,850 um2), each SRAM 9.7 mA into its M4 pins. The SRAM
figure rests on the typical-only SRAM model plus the allowance and is an estimate. The single largest
loads are clock buffers of 30 to 43 uW, 40 to 60 uA each.

**Drop allotted to each layer group.** The aim is 2.8% (19.6 mV) on each rail, under the
specification's 3%, so that the ECO, fill and the next derivative have room. It is allotted so:
bump to M8 4 mV, M7 2 mV, M6 4 mV (the SRAMs' current crosses it), M5 1 mV, the via stack from M2 to
M5 2 mV, the rails 3 mV, and 3.6 mV left over.

**Pitch and width that follow.**

- Rails: M1 and M2 in parallel are 28 ohm/um. A 60 uA clock buffer midway between two via stacks
  2.7 um apart drops 60 uA x 1.35 um x 28 ohm/um / 2 = 1.1 mV; at the 5.4 um pitch of run r04 it was
  2.3 mV, and at a rail end 4 um past the last stack, beside an SRAM's halo, 6.8 mV (8 mV solved in run
  r10). Hence M5 every 2.7 um.
- Via stack M2 to M5: one cut each of V2, V3 and V4, 46 ohm; such a buffer shares four stacks, about
  0.7 mV.
- M6: 1.32 ohm/um. A strap serves a 5.4 um band and runs at most 10.8 um to M7; 385 uA on 21.6 um
  drops 1.4 mV at the logic's mean density. Over an SRAM the strap also carries the SRAM's current to
  M7; the solve gives up to 4.4 mV there.
- M7: 0.74 ohm/um. With M8 every 10.8 um, M7 runs at most 5.4 um, carrying about 1 mA of a
  21.6 x 10.8 um tile: about 2 mV. In run r04 the last M8 strap stood 14 um short of the north trace
  strip, and M7 lost up to 10.5 mV there.
- M8 and M9: 0.25 ohm/um at 1.6 um. Each bump feeds 9.3 mA (186 mA over 20 bumps a net) into two
  straps of its net; 4.7 mA along 10.8 um of strap each way drops about 3 mV.

**Result.** On the r04 placement the new grid solves to 10.8 mV (1.55%) on VDD and 10.5 mV (1.49%)
on VSS (run r10, against 27.7 and 25.2 mV for the r04 grid); the solved share of each layer group is
within its allotment but M6 over the SRAMs (4.4 mV). The figure that signs the grid off is sign-off's
IR check on the final layout: 10.6 mV (1.52%) on VDD and 11.1 mV (1.59%) on VSS on the r12 layout
(run r13), within the 2.8% aim. These runs were at 1.35 GHz. At 1.40 GHz the switching current rises by
at most the ratio of the periods, 740.7 / 714.2 = 1.037, which would take those figures to at most
11.0 mV (1.57%) on VDD and 11.5 mV (1.64%) on VSS, still within the aim.

Scan
----

Every flop except the four reset synchronizer flops is swapped for an SDFH scan flop after the
floorplan, and the chains are stitched by location after the first global placement. A chain stays
inside one clock tree, holds at most 1,200 flops and never ends on a synchronizer's first stage. Each
chain goes up the west half of its strip and back down the east half, so that it starts and ends near
the south-edge scan pins.

Once the clock tree is built, and before any repair, each chain is ordered again leaf by leaf
(``flow/scan_restitch.tcl``): it keeps its flops, domain, ports and length, follows the location order
from leaf group to leaf group, and prefers a next leaf that is clocked no later than the last. A shift
link between two flops of one leaf needs no hold buffer; in run r04 every one of the 4,386 scan-shift
hold buffers sat on a link between two leaves, and 12,762 of the 21,863 links crossed leaves. On the
r04 placement the clock-tree stage then inserted 5,333 hold buffers instead of 6,932 (688 on scan
shift instead of 2,382), for 13% more scan wire.

Protocol models
---------------

The frame and replay rules were model-checked in Murphi before the framer, merge, checker and retry
controller were written. ``make model`` runs them outside CI, each run under five minutes on four
threads.

.. list-table::
   :header-rows: 1
   :widths: 18 52 15 15

   * - Run
     - Scope
     - States
     - Result
   * - ``link_pair``
     - two ends, window 2, seq modulo 8, a lossy FIFO channel of depth 2 that corrupts, loses and cuts
       frames, a two-frame store with back-pressure, one reset with the quiet rule
     - 4,049,930
     - pass
   * - ``link_both``
     - data both ways (window 1 at end B), seq modulo 4, channel depth 1, no back-pressure, no reset
     - 6,709,760
     - pass
   * - ``link_barrier``
     - three abstract links (next and acked pointers only), enable mask, close and release, one reset
     - 6,177,280
     - pass
   * - ``pipe``
     - one transmitter cycle by cycle: framer, replay buffer port schedule, per-slot counts, pointer
       loop and merge, with NAKs and timeouts at every flit position
     - 1,336,178
     - pass
   * - ``link_no_quiet``
     - ``link_pair`` without the quiet rule
     - 27
     - counterexample, as required
   * - ``pipe_no_cut_trailer``
     - ``pipe`` without the cut frame's trailer entry
     - small
     - counterexample, as required

The models check that a replay slot is never reused while its frame is unacknowledged, that every
delivered payload is the one sent with its seq, in order and once, and that from every state a point
with everything acknowledged and the barrier open can still be reached. A message that a state does not
expect is an error. Each run also requires a set of scenarios to be reached, among them a seq wrap, a
cut at each flit position, a NAK and a timeout during a replay, a duplicate acknowledged again, a full
store, an old frame arriving while quiet and an enable changed between close and release.

What the models leave out:

- The window is 2 and seq counts modulo 4 or 8, in place of 32 and 256. CRC, tags and trailer contents
  are not modelled.
- Frames are whole messages in the message model, so a frame cut by a gap counts as lost.
- ``link_both`` has a window of 1 at end B, because window 2 at both ends passed 36 million states in
  five minutes without finishing.
- The barrier runs on abstract links. The barrier reads only each link's pointers, and an abstract link
  can make every move that a real one can, so this covers the pair's case, but the two are not in one run.
- Liveness assumes no fairness, so a fabric saturated forever that never lets a control frame out is not
  covered. The bench's one-way run covers it.
- The pipeline model has no receive side, no CRC and no fabric handshake, and its trailers arrive at
  least 3 cycles apart, where the real link has 8.

Decisions that the models forced, now part of the rules:

- The NAK bit goes in exactly one trailer. If that trailer is lost, the timeout recovers. A raised NAK
  goes in the next trailer that leaves, even when the expected frame has arrived since, and that trailer
  carries the new ACK.
- A NAK whose value equals ``next_seq`` acknowledges only, with no replay.
- A NAK or timeout during a replay aborts the frame on the wire and restarts from the new oldest
  unacknowledged frame. If an ACK passes the replay pointer, the pointer moves to ``acked``.
- The need for a control frame is raised by a move of ``expected``, a new NAK or a duplicate, and
  cleared by any trailer that leaves. An aborted control frame does not clear it.
- The per-slot count is written when a payload word's address is loaded, so a cut in cycle 3 sees every
  word issued up to cycle 2. Written a stage later, the cut frame's trailer entry came out one word short.
- The words of a cut frame already in the pipe are sent, so the words written are the words sent. The
  gap falls in cycle 6 and the replay starts in cycle 7.
- The replay timeout must exceed the round trip plus the wait for a trailer, about 256 cycles, or every
  replay restarts before its ACK returns and the link livelocks. The reset value is 320, derived under
  Replay timeout.

The counterexamples found on broken rules became testbench checks: old frames after a reset
(``reset_link`` and ``quiet_edge``), a cut at every flit position (``nak_positions``), a lost control
frame that makes a duplicate (``errors``), and stale done flags and the latched mask (``barrier``). The
window off by one has no bench check of its own.

RTL freeze
----------

The RTL is frozen at commit 26c4913, the first full-size RTL with ``LINKS`` = 10, with the outline that
its trial netlist set: die 180.576 x 198.720 um, core 176.256 x 194.400 um, height over width 1.10, at
62% utilization. The trial placement, the routed layout and the sign-off runs in ``runs/`` all use that
RTL. After the freeze an RTL change
needs a reason from a report, a review or a failing test, and a run record.

One change followed, at commit 59ad04b. Sign-off's crossing report (run r06) listed ``rst_link_n`` to
``ports_off_q`` as a crossing of its own, because synthesis had merged the reset synchronizer's test
bypass into the gate in front of ``ports_off_q``, where case analysis on ``test_mode`` no longer cut
the timer's arc. ``llr_reset_sync`` now builds the bypass from one INVx1 and one AO22x2 instantiated
as in ``llr_clock_mux``, which synthesis keeps. The new netlist (77,305 cells) is equivalent to the
frozen RTL with ``test_mode`` and ``scan_en`` at 0; the bench and the reset four-state check on RTL
and netlist pass; the timer then finds no path from ``rst_link_n`` to ``ports_off_q``, and both resets
are the plain reset scheme. The outline stays as frozen.

Release 1.4 changes two files for the faults of review rows H1 to H3: the retry controller's replay
sequencer and replay timer (``llr_retry_ctrl``) and the AHB port's reset branch (``llr_ahb_port``). Each
fault has a bench test that fails on release 1.3's RTL and passes on 1.4's. Synthesis gives 78,810 cells
and the outline stays as frozen.

Verification
------------

The testbench (``tb/``) is self-checking at the top level and was written from the interface note by
an engineer who did not write the RTL. Its reference model of the link pair and the barrier is the
scoreboard. The PHY side loops each link back through a channel model with CRC corruption and lost
flits, or cross-connects link pairs. The longest board link's flight of 80 ns each way is rounded to the
nearest cycle of the bench's clock (112 cycles at 714.2 ps, and 108 cycles at release 1.2's 740.7 ps).
The channel keeps its contents across a link reset. Registers start at random in gate-level runs, so
after power-up the bench judges no output of a clock domain before that domain's reset has acted (the
fifth ``clk_link`` edge and the third ``clk_ahb`` edge after the fall). From that edge until the release
every output must hold its reset value, and after a later reset in mid-traffic every output is judged in
every cycle.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Run
     - What it checks
   * - ``workload``
     - every fabric source saturated with the 224-cycle round trip at 714.2 ps (216 cycles at 740.7 ps);
       prints ``frames_per_kcycle``
   * - ``errors``
     - random CRC corruption and lost flits, a lost acknowledgment that makes a duplicate, counters; in
       release 1.1 also a lost NAK trailer and a lost last ACK, each replayed in exactly the cycle that
       a written ``TIMEOUT`` gives
   * - ``nak_positions``
     - a NAK at every flit position of a new frame, also within 32 frames of reset; cut frames' counts
       and payload; prints ``nak_to_replay_cycles``
   * - ``crossconnect``
     - one side saturated and its partner idle, so control frames carry the ACKs; a barrier
   * - ``backpressure``
     - random and long ``fab_rx_ready`` stalls, store drops, exact delivery
   * - ``barrier``
     - ``fab_tx_ready`` in the cycles around close and release, tags, early closes, enable changes between
       close and release, stale done flags; prints ``ack_to_release_cycles``
   * - ``registers``
     - reset values (``TIMEOUT`` 320 and ``LLR_ID`` version 2 in release 1.1), access rules, counters,
       ERROR responses, a write that meets a counted event
   * - ``reset_link``
     - the link reset alone at a random phase in mid-traffic, outputs only at clock edges, old frames in
       the channel, a fabric transfer and a ``bar_close`` in the first cycle after the reset; in release
       1.1 also ``TIMEOUT`` back at 320 after the link reset alone, and two lost last ACKs and a lost NAK
       replayed in exactly the cycle that the reset value gives
   * - ``reset_ahb``
     - the AHB reset alone with the bus idle at 400 and 500 MHz, ``ahb_hreadyout`` at 1 after every
       edge; accesses whose address phase the port takes at the first edge after ``rst_ahb_n`` rises,
       held with ``ahb_hreadyout`` at 0 and then served; the reset during accesses and traffic, an
       access in the first cycle after it, part at 250 MHz; in release 1.1 also ``TIMEOUT`` and ``LLR_ID`` after the AHB reset alone and after both
       resets
   * - ``trace``
     - each trace word exactly once, two cycles later, and after reset
   * - ``quiet_edge``
     - frames across the end of each receiver's quiet period
   * - ``replay_timeout``
     - an ACK that passes the replay pointer 8 to 17 cycles after a NAK, with frame 17 after frame 0 on
       link 0; a replay timeout inside a replay: a full window outstanding, a NAK, and the first replayed
       frame lost, with ``TIMEOUT`` at its smallest useful value (251 at 714.2 ps), so that the timer
       cuts the replay and replays again from ``acked``; then a timeout that meets a NAK inside a replay
       in the same cycle; delivery, counters and full rate after each

Every run ends with ``BENCH PASS`` or ``BENCH FAIL`` and has a watchdog. The twelve runs, as many as
sign-off takes, need about 3 s of CPU together. A thirteenth run, ``timeout_zero``, lasts about 68,000
cycles, too long for sign-off's bench, and ``make bench-long`` runs it in CI: with ``TIMEOUT`` at 0 on
both ends it loses the tail of a burst, a NAK trailer and a frame that the full store drops, and checks
each replay at the last ACK plus 65,544 cycles and the delivery. The model checks on every replayed
frame of every run that no ACK had passed it 7 or more cycles before its first flit. Sign-off's coverage check reads 100% of lines and 99.3% of branches, and its mutants
check catches 29 of 30 mutants over all modules and 20 of 20 in control logic (run r05; in run r13, with
the reset bypass cell, 100% of lines, 99.6% of branches and the same mutants). The survivor stuck
``store_accept`` at 1 in the store's head update. It changes ``head`` only while no slot is full, when
nothing reads it, and the next frame that arrives in the empty store sets ``head`` in both designs
alike. ``make mutant-proof`` proves the mutant equivalent to the store's RTL at the store's own ports,
and so at the RTL's ports, where the store starts from its reset: the equivalence checker compares the
RTL's reference netlist with the mutant's synthesized netlist, registers free, over every input sequence
that starts with one clock of reset, and its proof checker accepted the certificate (run r22). ``make
mutant-proof-bad`` runs the same proof on a mutant of the same line that the fabric port shows (a frame
arriving in an empty store takes the other buffer as its head), and it ends not equivalent. No test can
tell the survivor from the design, so the mutants check's figure stays at 29 of 30.

Eight deliberate bugs on a copy of the RTL must each make the bench fail (``make bench-bad``, in CI):
the NAK bit left set in every trailer, ``fab_rx_valid`` cleared one cycle after the edge at which the
link reset acts, ``fab_tx_ready`` at 1 in the first cycle after the port registers leave the reset, a
replay timer that ignores its expiry while a replay is active (``replay_timeout``), and release 1.3's
three faults put back: a replay that goes on through frames an ACK has passed (``replay_timeout``), a
timer stopped at ``TIMEOUT`` 0 (``timeout_zero``) and ``ahb_hreadyout`` at 0 in reset (``reset_ahb``),
and an AHB port that drops a transfer taken in reset at the next reset cycle (``reset_ahb``), the
mutant that sign-off's mutants check left alive in the mended reset branch (run r65).

Sign-off
--------

``signoff/sorella_llr.toml`` configures the sign-off command for the block, with the specification's
limits in ``signoff/sorella_llr.limits.toml``. The block is one flat level, so sign-off times the flat
layout directly and flat timing across a hierarchy does not apply. The IR-drop run feeds the grid at
bump positions on M9 rather than over every strap, so that the drop is that of a real supply.
The open items stand in ``tb/pending``. Sign-off reads one list only, so ``signoff/pending`` is gone.
The locked copies are the RTL and the limits, and the testbench is the project's own.

Release 1.4 is signed off at 714.2 ps. Its release run (run r66, ``make signoff`` with ``--record`` on
a clean clone of commit 3ec925c, 67 minutes) printed SIGNOFF PASS with 28 checks passed, met all 12
goals of the configuration, and passed the project's checks, the read-back of the views and the
latency check, with setup at +7.1 ps and hold at +1.6 ps at the worst. The frozen, antenna, rebuilt,
levels, faults and record checks do not apply to it.

Release 1.3 was signed off at 714.2 ps. Its release run (run r51, ``make signoff`` with ``--record`` on
a clean clone of commit 8b4e76c, 59 minutes) printed SIGNOFF PASS with 28 checks passed, met all 12
goals of the configuration, and passed the project's checks, the read-back of the views and the
latency check. The frozen, antenna, rebuilt, levels, faults and record checks do not apply to it.

The pending list is empty. Up to release 1.3.1 it held ``flow-8_place-setup-slack``, the placed
design's setup at SS with ideal clocks on placement estimates (-41.0 ps, run r52), which the later
stages closed. Release 1.4's placed design meets it (+32.7 ps, run r63).

Release 1.2's first release run (run r38) left the list empty, with every check passed and every goal
met, and release 1.2 was signed off again with the corrected testbench (run r44).

Release 1.3.1 keeps release 1.3's layout. It adds a testbench run that puts a timeout inside a replay,
and timing models that carry a measured margin on each port that the timer's model reads more than
0.5 ps fast. With them the read-back of the views checks SS, TT and FF, and fails a port that the model
reads more than 2 ps optimistic or more than 12 ps off either way (the integration note, Hand-off
views). Up to release 1.3 it held 12 ps either way at SS and FF only, and release 1.3's own models
read ``fab_tx_valid[9]`` 12.00 ps optimistic at SS (run r51). On release 1.3's layout the models with
their margins read no port more than 0.47 ps optimistic (run r54). The README's Status section names
the release run of 1.3.1.

Release 1.1 ECO
---------------

Release 1.1 resets every link's ``TIMEOUT`` to 320 and reads version 2 in ``LLR_ID``. It was made as
an ECO on the routed database of release 1.0, whose RTL, testbench and scripts stayed as they were, so
that ``make`` still rebuilt 1.0 byte for byte. The RTL and testbench changes were ``eco/rtl.patch`` and
``eco/tb.patch``, which make applied to a copy of ``rtl/`` and ``tb/`` in ``build/eco/src``. Release
1.2 folds both patches into ``rtl/`` and ``tb/`` and builds the function from its RTL, so the ECO's
files, configuration and stages left the sources; they stand at commit 69fa362, which rebuilds 1.1,
and this section records how it was made.

The patched RTL is synthesized with the release's script, libraries and constraints into 76,702 cells
by synthesis's own count (76,692 as sign-off's ``synth_cells``, which leaves out the ten SRAMs). That
netlist is ``files.synth`` of the ECO's configuration, ``signoff/sorella_llr_eco.toml``, which includes
the same locked limits. A small change of constants moves synthesis everywhere (603 cells fewer than
1.0's 77,305), so the ECO does not take that netlist's layout but only the logic of the registers that
changed.

- ``eco/cone_patch.py`` simulates the routed 1.0 netlist and the new one with 4,096 random patterns on
  every input port, flop output and SRAM output, named alike in both, and compares the D input of every
  flop, the inputs of every clock gate and SRAM, and every output but the scan outputs. Exactly 32
  points differ: bits 6, 8 and 9 of ``TIMEOUT`` in each of the ten links, and bits 8 and 9 of the block
  read register ``block_rdata_q``.
- Each changed register's fan-in cone is copied from the new netlist, gate by gate, back to the first
  net whose simulated values equal those of a net of the routed database, and takes that net, from the
  driver nearest to the changed register where several nets carry the same values. This copies 38 cells (20 AO221x1, 11 AO32x1, 3 INVx1 and 4 others) and
  leaves 41 cells of the old cones, two of them repair buffers, without a load. A missed difference
  would show in the equivalence proof of the final netlist, which sign-off's ``equiv`` check and
  ``make equiv-eco`` both ran.
- ``eco/1_patch.tcl`` connects the copies, removes the dead cells, and places each new cell at the mean
  of the routed pins on its nets, legalized with every routed cell LOCKED. The paths through the patch
  are judged with placement estimates and again on incremental global routes, and the 111 nets whose
  pins changed lose their wires and are routed again.
- ``eco/2_repair.tcl`` repairs slew, setup and hold only where a path through the patch misses 10 ps of
  setup or 5 ps of hold, with every other cell and net under dont_touch, and routes what it changes. The
  finish and GDS steps are the release's own scripts, run in ``build/eco/flow``.

The ECO configuration's ``[frozen]`` table starts from the routed 1.0 DEF and keeps the ports, pins,
pin order, outline, placement and clock tree, and the layers M8, M9, V7 and V8, which carry only the
supply mesh. The 41 removed cells are its only exception. Its goals were set from the patch before the
run: at most 70 cells added (the 38 copies and one repair buffer for each changed register), at most 41
removed, none moved, and setup and hold slack no more than 5 ps below release 1.0's (0.035308 ns and
0.001429 ns).

The router takes up the rerouted nets on M1 to M7, so those layers change. It also cleans metal patches
and moves wires on neighbouring nets that it was not asked to route, which sign-off counts as rerouted
nets. Two ways to hold those nets were tried and failed: dont_touch on every other net left the
router's result unchanged, and giving every other net its 1.0 wiring back after the route left 142
router violations, 25 of them shorts, because the new routes lean on the moved wires. So the ECO keeps
the router's result as it is.
