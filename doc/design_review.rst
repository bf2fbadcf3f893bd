Design review
=============

The plan was reviewed before design work by readers who had only the requirements and the plan. Each
finding below has a failing case worked by hand, the fix taken into the plan, and the test or run that
covers it. Rows D1 to D5 come from a second reading of the plan, and later architecture changes get a row
as well. Test names are testbench runs (``+test=NAME``) unless the row says otherwise.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - NAK while flit *j* of new frame S is being written: the buffer's next cycles went to replay reads,
       so word 7 of slot S was never written and the replay sent the trailer of frame S-32. Closing S at
       the flits sent lost a written flit and gave count 0 for *j* = 0.
     - high
     - A cut frame closes at the payload flits written (never 0). Its word 7 is written in the first
       buffer cycle after the cut, before the first replay read. Per-slot counts in flops let the merge
       send zeros above count, so a replay reads only words written for that frame.
     - pipeline model; ``nak_positions`` (a NAK at every flit position, also within 32 frames of reset);
       four-state reset simulation
   * - R2
     - The trace valid bits behind the trace clock gate never saw the synchronous reset while the bus was
       idle, and a stage clocked only on valid could only load 1.
     - high
     - The two valid flops run on the free clock with a reset. Only the 512 data bits are gated.
     - ``trace`` (each word exactly once, two cycles later); four-state reset simulation
   * - R3
     - ``bar_close`` input delay plus ``fab_tx_ready`` output delay plus uncertainty is 782 ps, over the
       period before any logic.
     - high
     - ``bar_close`` is registered at the south edge and in each framer. ``fab_tx_ready`` falls exactly
       two cycles after the close and rises two cycles after the release.
     - ``barrier`` (cycles of the fall and rise, tags around a close); placed timing of the close paths
   * - R4
     - One-way traffic had no frame to carry the ACKs back, so each window waited for the replay timeout.
     - medium
     - A control frame is sent whenever the ACK or NAK to report has changed since the last trailer and no
       data frame is ready. A duplicate counts as a change.
     - message model; ``crossconnect`` (one side idle, throughput figure, a barrier)
   * - R5
     - Under ``fab_rx_ready`` back-pressure a frame overwrote a store slot still in use and was still
       accepted and acknowledged.
     - high
     - The store flags a frame that did not fit, and the checker accepts only frames stored whole.
     - ``backpressure`` (random and long stalls, exact scoreboard)
   * - R6
     - A link enabled between close and release joined the AND with a stale recorded seq and hung the
       barrier.
     - high
     - The mask is latched at the close and held until the release. The recorded seq resets with the
       pointers.
     - ``barrier`` (enable changes between close and release); message model
   * - R7
     - With synchronously reset flops, ``fab_tx_ready`` stayed high for a cycle after the reset was
       asserted and a flit was taken by logic already in reset.
     - high
     - Superseded by D5: the handshake port registers are cleared one cycle before the logic behind them
       is reset, both from a synchronized reset.
     - ``reset_link`` (reset at a random phase in mid-traffic, access in the first cycle after it)
   * - R8
     - Outline and tree were sized for 16 links while the plan's own count gives about 12.
     - medium
     - ``LINKS`` is set from the trial synthesis count. Floorplan, pins, IR run and tree take ``LINKS``.
     - trial synthesis count and first floorplan (run records)
   * - R9
     - East-west wiring across a band's SRAM row was near the track supply.
     - medium
     - SRAMs in R0 only. The merge register sits in each SRAM's pin channel, so one 64-bit bus per link
       runs west.
     - global route congestion of the first full-size layout (run record)
   * - D1
     - Frames still in flight on the board when both partners are reset arrive after the reset with a good
       CRC and the expected seq 0, and are delivered as new data.
     - high
     - After a reset or enable every link keeps a quiet period of 256 cycles, sending nothing and
       discarding every received flit.
     - ``reset_link`` with a channel that keeps its contents across the reset; ``quiet_edge``; message
       model (the variant without the quiet period fails)
   * - D2
     - A link done at the last close (acked equal to recorded) stays done while it sends a new frame, so
       the barrier can release at once on the old flags.
     - high
     - A link clears its done flag in the cycle after it sees the close and sets it only once the new seq
       is recorded. The barrier ignores the AND until the cleared flags have passed its stages.
     - ``barrier`` (stale flag case); message model
   * - D3
     - After a reset of ``clk_ahb`` alone, the link half of the crossing finishes an old read and its
       acknowledge is taken for a new access.
     - high
     - Either reset clears both halves of the crossing through a synchronizer on each clock. A half starts
       no request until the other half is out of reset and idle.
     - ``reset_ahb``
   * - D4
     - A transfer in the first cycle after ``rst_ahb_n`` rises completed with OKAY while the slave was still
       in reset, and a ``bar_close`` in the first cycle after the link reset was lost.
     - high
     - ``ahb_hreadyout`` is 1 while the internal AHB reset is active, as AHB-Lite asks of a slave, and
       the address phase is still captured. A transfer whose address phase is taken in reset, after
       ``rst_ahb_n`` has risen, waits with ``ahb_hreadyout`` at 0 and is served after the reset. A
       transfer in flight when the reset acts is dropped, since ``rst_ahb_n`` also resets the bus
       master. A ``bar_ready`` output qualifies ``bar_close``.
     - ``reset_ahb``; ``reset_link``
   * - D5
     - Handshake outputs forced low by an asynchronously asserted reset could fall inside the fabric's
       setup window.
     - high
     - Both resets are synchronized for assertion too. The port registers are cleared from a flop, and the
       logic behind them is reset one cycle later.
     - ``reset_link`` (outputs change only at clock edges); structure of the reset synchronizers in the
       crossings check

Release 1.2 clocking
--------------------

Release 1.2 meets port-path hold with early clocks on the port registers instead of hold buffers. The
plan (the specification's port-path hold section and the skew schedule) was reviewed the same way
before the first full run. Rows C1 to C10 are its findings, with the fix taken and the run or check
that covers each.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - C1
     - Trace stage-to-stage link at FF: first stage at -34, second at -19, so the link loses 15 ps, and
       its worst path (6 ps of hold slack at nominal clocks) is left at -9 ps; at opposite ends of the
       two tolerances it loses 39 ps.
     - medium
     - The plan no longer claims that the link keeps its slack. Hold repair meets what is left, and the
       run record counts the buffers on the link.
     - hold at FF in both modes in the whole sign-off; trace class in the hold buffer table of the run
       record
   * - C2
     - ``trace_out`` hold at FF is 26 ps without the offset, so the second stage at the early end of its
       tolerance (-31 ps) leaves it at -5 ps.
     - medium
     - As C1: hold repair meets what the tolerance leaves, and the plan states the nominal figure only.
     - output hold at FF in the whole sign-off
   * - C3
     - The SRAM note said that the registers stood after the tree's middle; they stood 15.0 and 16.4 ps
       before it. At the early end of the SRAM tolerance (-70 ps) the two pins would stand 85.0 and
       86.4 ps before the middle.
     - medium
     - The sign is corrected in the specification, the schedule and the note. The clock-tree check holds
       every scheduled pin to 80 ps from its reference and from the tree's middle, not only the nominal
       offset.
     - ``make check-clock-tree`` (SS and FF), its failing case ``check-clock-tree-bad``
   * - C4
     - The mean includes the early registers, so it moves by the sum of their offsets over the unscheduled
       count (5.6 ps at SS and 3.8 ps at FF at the reviewed offsets, not 5 and 3), and a launched path
       loses the offset plus that move. The group count was 3,594, not 3,604.
     - medium
     - The offsets stay counted from the mean of all registers, from which the port budgets count too;
       the tuning measures that mean live. The figures and the count are corrected.
     - the clock-tree check measures each pin against the mean at SS and FF; hold in the whole sign-off
   * - C5
     - The 80 ps limit was shown only for the SRAM. The trace first stage at its early end stands about
       70 ps before the unscheduled mean.
     - medium
     - Every scheduled pin is checked against 80 ps from its own reference and from the tree's middle.
     - ``make check-clock-tree``
   * - C6
     - A chain whose last flop runs early drives ``scan_out`` early, and the output loses the offset of
       hold in both modes.
     - medium
     - Hold repair meets it; the run record lists ``scan_out`` hold.
     - output hold in the whole sign-off; ``make check-scan``
   * - C7
     - "Only the link out of an early cluster pays" does not hold where a cluster's flops lie in two
       chains or neighbouring clusters stand at opposite ends of their tolerance.
     - medium
     - The claim is dropped. The chains are ordered along the leaves after the tree is built, and the
       scan-shift hold buffers are counted against the baseline (1,199 to 1,042 in release 1.2, run r38).
     - scan-shift class in the hold buffer table of the run record; shift-mode hold in the whole
       sign-off
   * - C8
     - The unscheduled port registers lose the mean's move: up to 7.7 ps of input hold at SS, and a
       register more than 22.3 ps after the old mean would break sign-off's rule of 30 ps from the mean.
     - medium
     - The port register report lists every unscheduled port register against the moved mean.
     - ``make port-registers`` on the final layout; sign-off's clocks check
   * - C9
     - The derivation charged 10% of the latency for the derates where the mean is taken midway between
       early and late arrival; the fabric setup after the offset is 84 ps, not over 100.
     - low
     - The text names the derates without a figure and states the setup after the offset.
     - the specification's port-path hold section
   * - C10
     - The fabric offset covers all 1,920 entry registers though only 1,320 are short, and spends launched
       slack (worst -4 ps at FF) on the rest.
     - low
     - Kept: the short entries lie mixed with the others in each link's stripe, and one offset serves
       them all. Hold repair meets the launched paths that go short.
     - functional class in the hold buffer table of the run record

Release 1.3 (1.40 GHz grade)
----------------------------

The grade changes no architecture. These findings came from working the plan's sizes at 714.2 ps and
from the first layouts at that period (runs r43, r47 and r49).

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - G1
     - The clock-tree stage judged each port register group by the mean of eight sampled registers. The
       trial's stage ended with the PHY registers of links 0 to 3 at -25 ps and those of links 5 to 9
       at -51 to -57 ps, while the sampled mean read -48.5 ps, so half the group missed its -50 ps.
     - medium
     - Every register of a group is measured after each tree, and a tree passes only when each one
       stands within the group's tolerance. If the last tree is not the best, the best one is built again.
     - the clock-tree stage log; ``make check-clock-tree`` on the routed layout (SS and FF); sign-off's
       offsets
   * - G2
     - The routed stage's repair was judged before its new wires were extracted. Run r47 ended with a scan
       link at -1.9 ps of hold at FF in ``shift`` after the one round.
     - medium
     - A second round repairs what the first leaves, on its database and parasitics.
     - the routed stage's two summaries; hold in the whole sign-off
   * - G3
     - A repair that tries a change and takes it back still removes the net's wires. Run r49's second
       round routed nothing, and extraction found 17 open nets.
     - high
     - The routed stage routes every signal net of two or more pins that has no wires.
     - the flow gate for unrouted nets in CI; LVS in the whole sign-off
   * - G4
     - The plan stated full rate up to 113 cycles of flight each way. The count gives 114 with an idle
       partner and 115 with a saturated one, and at 1.40 GHz the 80 ns link leaves 1.4 ns, not 3.7 ns.
     - low
     - The specification's window section gives the limit, 114 cycles (81.4 ns), and what the chip
       must keep within it.
     - ``workload`` at the 112-cycle flight (125 frames per 1000 cycles)
   * - G5
     - The interface note says that a timeout cannot fall in a replay because the smallest useful
       ``TIMEOUT`` exceeds a window of frames. The smallest useful value is 251 cycles at 1.40 GHz (243
       at 1.35 GHz), under the 256 cycles of a 32-frame replay. In a loss-free exchange the first
       replayed frame's ACK restarts the timer first. With that frame lost, a ``TIMEOUT`` shorter than
       the replay lets the timer expire during it. The reset value of 320 is longer than any replay.
     - low
     - The RTL needs no change: the timer keeps counting during a replay, cuts it when it expires, and
       replays from ``acked``. The interface note (Requests that meet) now says so, and gives the
       condition, a replay of ``TIMEOUT`` + 2 cycles or more with no ACK that moves ``acked``.
     - ``replay_timeout``: ``TIMEOUT`` 251, a full window, a NAK and the first replayed frame lost; the
       timer replays from the oldest unacknowledged frame in cycle 1245, two cycles before the first
       replay would have ended, with the cut frame not delivered and NAKS, TIMEOUTS and SEQ_DROPS
       counted; then a NAK that meets the timer's expiry inside a replay (run r56). That NAK also moves
       ``acked``, which cancels the timer by itself, so the second part does not tell the NAK's
       priority from that rule. ``make bench-bad`` with a timer held off during a replay fails the run.
   * - G6
     - The tree builder answers latency requests that differ by less than 1 ps with trees 663 buffers
       apart (runs r47 and r49), and one of them failed setup by 27.6 ps after routing. A tree that
       meets its offsets on the sampled registers may still fail elsewhere.
     - medium
     - The clock-tree stage measures every register of each scheduled group after each tree and builds
       the best tree again when the last one is not the best (row G1). Setup is reported at every later
       stage, and the release goals fail sign-off on any negative slack.
     - the clock-tree stage log; ``make check-clock-tree`` (SS and FF) in CI and in the release run;
       sign-off's slack goals
   * - G7
     - The timing model that the timer writes leaves out a full adder's CON to SN arc and reads a long
       input wire as its capacitance alone, so it read ports up to 12.00 ps fast at SS on release 1.3
       (``fab_tx_valid[9]`` setup, run r51), on the read-back's tolerance.
     - medium
     - Each corner's view carries the measured difference of every port that the timer's model reads
       more than 0.5 ps fast, listed at the head of the Liberty. The read-back checks SS, TT and FF,
       and fails a port read more than 2 ps fast or more than 12 ps off either way (run r54: +0.47 ps
       at most).
     - ``make model-probe`` (the arc, run r54); ``make readback`` and its bad case with a port 5 ps
       optimistic, in CI and in the release run

Release 1.4
-----------

These findings came after release 1.3 was signed off, from cases worked against the interface note and
the specification's targets (runs r61 to r63).

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - H1
     - A NAK for frame 0 with frames 0 to 19 outstanding, then an ACK of 17 eight cycles later: the
       replay sent frames 1 to 19 after frame 0, though ``acked`` had passed frames 1 to 16.
     - medium
     - After each replayed frame the sequencer goes on from the later of the following frame and the
       value that ``acked`` takes, and ends at ``next_seq``.
     - ``replay_timeout`` (ACKs 8 to 17 cycles after the NAK on the ten links) and the model's check on
       every replayed frame in every run; ``make bench-bad`` with the old sequencer fails it
   * - H2
     - With ``TIMEOUT`` at 0 the timer stopped, and a frame that no NAK covers was never sent again: a
       store drop with no later frame, a NAK trailer with a bad CRC, the lost tail of a burst. The window
       filled and ``fab_tx_ready`` stayed 0.
     - high
     - ``TIMEOUT`` at 0 counts as 65,535, so every value expires.
     - ``timeout_zero`` (``make bench-long``, in CI): the three cases replayed at the last ACK plus
       65,544 cycles and delivered; ``make bench-bad`` with the timer stopped at 0 fails it
   * - H3
     - ``ahb_hreadyout`` was 0 from the third ``clk_ahb`` edge after ``rst_ahb_n`` fell to the third edge
       after it rose, with the bus idle. AMBA 3 AHB-Lite has a slave drive HREADYOUT high in reset.
     - medium
     - ``ahb_hreadyout`` is 1 in reset but in the data phase of a transfer whose address phase the port
       takes in reset.
     - ``reset_ahb`` (seven idle resets at 400 and 500 MHz, the fall and rise at 0.05 to 0.95 of a
       period, and eight accesses taken at the first edge after the rise) and the AHB monitor in every
       run; ``make bench-bad`` with the old reset branch, and with a transfer taken in reset dropped,
       fails it
   * - H4
     - The clock-tree check judged insertion delay midway between early and late arrival, where the
       derates cancel. With the 5% OCV of the targets release 1.3's tree read 406.6 ps late at the
       clock-tree stage (run r61), over the 380 ps limit.
     - high
     - The check judges the late arrival. The root muxes and clock gates take the tree's SLVT flavour,
       the gates at drive 2, and release 1.4's routed tree reads 344.9 ps late (runs r62 and r63).
     - ``make check-clock-tree`` and its bad case, in CI and in the release run
