Skew schedule
=============

This note is for the chip's integrator and for closure work on the block. It explains each clock
offset that ``flow/skew_schedule.tsv`` schedules. That file stays the one source that the clock-tree
stage, the routed stage and the clock-tree check read, and it has not changed since release 1.2, so
release 1.3 runs the same offsets at 714.2 ps. Release 1.3's figures come from run r54 (``make
check-clock-tree`` and ``make port-registers`` on the final database with its extracted SPEF, one
corner a session), on a rebuild of release 1.3's layout that is byte for byte that of run r51. The
figures of earlier releases stay as history under their own headings: release 1.2's port registers
from run r38 (``make check-clock-tree``), release 1.0's SRAM offsets from run r12 (``make
sram-offsets``), and the comparison with no offset from run r11.

The schedule
------------

.. list-table::
   :header-rows: 1
   :widths: 20 10 10 10 50

   * - Pins
     - SS (ps)
     - FF (ps)
     - Tolerance (ps)
     - Path served
   * - ``*u_replay_ram.u_sram/clk`` (the ten SRAMs)
     - -60
     - -42
     - 10
     - the SRAM's inputs from the ``u_replay_ram`` address, data and enable registers, and its read
       data to the ``u_merge`` register

An offset counts from the mean clock latency of the registers that the SRAM talks to (138 for each
link: those that launch into its inputs and those that capture its read data). The specification's
limit of 80 ps from nominal is checked both from those registers and from the middle of the whole
tree.

**Reason.** The SRAM model asks 50 ps of hold on every input at every corner, since it has only a
typical view. A register beside the SRAM delivers its data about 35 ps after its clock at FF, so
without an offset each input needs hold buffers: with the offset at 0, hold repair spent 488 buffers
on the SRAM inputs (run r11). Clocking the SRAM early gives that hold instead, and the read data path,
which starts at the SRAM's clock, gains the same time.

**Why two values.** The offset is the delay of the tree levels that the early pin skips plus the
tap buffer's own, all cell delay, so it shrinks with the cells at FF: to 0.6 to 0.75 of its SS value
in run r04, where a -50 ps schedule met only -22 to -31 ps at FF and the SRAM inputs took 89 hold
buffers. Hold is short only at FF, so the FF value is the one that the SRAM needs; the SS value
follows from the taps that give it, and stays within the 80 ps limit. A first layout at -65 ps (SS)
put two pins 80.0 and 81.4 ps before the tree's middle, because their links' registers stood up to
16 ps before it; -60 ps keeps the margin.

**Tolerance.** 10 ps at each corner: the FF to SS ratio spreads by about 5 ps across pins, a tap's
delay moves in steps of a few ps, and routing moved the offsets by 3 ps or less from the tree stage in
r04 (one tap by 8 ps in a later layout, which the ECO's tap step now mends with a threshold swap).
A pin 10 ps short at FF loses 10 ps of the SRAM inputs' hold, less than one hold buffer an input.

**How it is built.** Each SRAM's clock pin hangs on its own tap buffer, fed from a tree net within
30 um. The clock-tree stage tries 18 buffer masters (three thresholds, six sizes) on every tree net in
reach and keeps the one that meets both corners best, counting 0.3 ps for each micron of new wire
and again for the load that the tap adds to the net it hangs on. The rounds run before and after
setup repair. On the routed database the ECO may change a tap's feed or its threshold flavour, never
its size. The clock-tree check (``make check-clock-tree``) holds every scheduled pin to its offset and
tolerance at SS and at FF.

On release 1.0's layout
-----------------------

The registers' nominal latency spans 278.4 to 313.6 ps at SS (middle 296.0 ps) and 170.3 to 195.0 ps
at FF (middle 182.6 ps), run r12.

.. list-table:: Realized offsets on release 1.0's layout (ps, from the SRAM's registers; from the tree's middle in brackets; run r12)
   :header-rows: 1

   * - Link
     - SS, scheduled -60
     - FF, scheduled -42
     - hold buffers on the SRAM's inputs
   * - 0
     - -59.8 (-63.4)
     - -40.5 (-41.3)
     - 0
   * - 1
     - -61.4 (-65.8)
     - -41.4 (-41.1)
     - 0
   * - 2
     - -63.5 (-66.9)
     - -43.1 (-42.2)
     - 0
   * - 3
     - -63.3 (-66.9)
     - -44.9 (-43.2)
     - 0
   * - 4
     - -58.0 (-59.4)
     - -39.6 (-37.8)
     - 0
   * - 5
     - -65.4 (-69.2)
     - -44.6 (-42.9)
     - 0
   * - 6
     - -63.4 (-67.9)
     - -44.6 (-45.3)
     - 0
   * - 7
     - -58.9 (-68.6)
     - -41.9 (-44.9)
     - 0
   * - 8
     - -55.4 (-58.1)
     - -41.5 (-39.7)
     - 0
   * - 9
     - -65.9 (-71.9)
     - -46.0 (-46.6)
     - 0

.. list-table:: Worst slack over the ten links on release 1.0's layout (ps, setup / hold, run r12)
   :header-rows: 1

   * - Paths
     - SS
     - FF
   * - into the SRAM inputs (address, data, enables)
     - 309.7 / 98.9
     - 479.9 / 29.1
   * - SRAM read data to the merge register
     - 397.1 / 121.3
     - 453.1 / 137.2
   * - replay pointer loop to the replay address register
     - 87.9 / 81.6
     - 368.3 / 44.6

Every pin stands within its tolerance at both corners (largest error 5.9 ps at SS and 4.0 ps at FF,
``make check-clock-tree``), and no SRAM input has a hold buffer.

Release 1.1 moved no scheduled offset. Its ECO leaves the clock tree as it was (sign-off's frozen
check found no change to the tree's cells, places or sinks in run r17), and ``make sram-offsets`` on the
ECO's database (run r16) gives every offset in the table above, from the SRAM's registers and from the
tree's middle, at SS and at FF, to the same 0.1 ps, with no hold buffer on an SRAM input. The worst
slacks below are also the same on both layouts.

Paths served and paths moved
----------------------------

With the offset at 0 and at its scheduled value, from the same placement at the clock-tree stage
(run r11, placement estimate, worst over the ten links, setup / hold in ps):

.. list-table::
   :header-rows: 1

   * - Paths
     - offset 0, SS
     - scheduled, SS
     - offset 0, FF
     - scheduled, FF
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

That run scheduled -65 ps at SS and -45 ps at FF; the final schedule is 5 and 3 ps less.

- **Served.** The SRAM inputs' hold at FF rises from 11.8 ps, after 488 hold buffers, to 23.6 ps with
  none; on release 1.0's layout it is 29.1 ps with none. The read path's setup gains 35 to 56 ps.
- **Moved: the read path's hold.** The early SRAM clock launches read data earlier, so the merge
  register's hold falls from 174.1 to 122.8 ps at SS and from 165.0 to 136.0 ps at FF; 121.3 and
  137.2 ps on release 1.0's layout. This is the specification's hazard, skew borrowed on one path
  becoming hold on its neighbour, and it has over 120 ps to spare.
- **Moved: the tree around the taps.** In run r11 the -65 ps taps hung on level-4 tree nets, whose added
  load slowed the registers below them by up to 10.3 ps at SS; that took the skew from 30.9 to
  41.2 ps and cost about 140 hold buffers elsewhere. The taps now pay for the
  load they add, and release 1.0's skew is 35.2 ps (limit 60; r04: 35.6 ps).
- **The replay pointer loop carries no offset.** The loop from NAK, timeout and increment into the
  replay address register meets setup by 87.9 ps at SS on release 1.0's layout, and the offset does not
  move it (43.4 against 45.0 ps at the tree stage). The specification allows an offset beyond the SRAM
  pins only for a path that fails in a run record, and no run has one.
- **The SRAM read path to the merge register carries the SRAM's own offset and nothing more**: with
  397.1 ps of setup slack at SS on release 1.0's layout it needs no later merge clock.

Port registers
--------------

From release 1.2 the registers that capture the PHY, fabric and trace inputs run early, so that their
input hold comes from the clock instead of hold buffers (specification, Port-path hold). Their offsets
count from the mean latency of ``clk_link``'s registers, midway between early and late arrival, from
which the port budgets count too, and not from the tree's middle.

.. list-table::
   :header-rows: 1
   :widths: 24 8 8 10 50

   * - Pins
     - SS (ps)
     - FF (ps)
     - Tolerance (ps)
     - Paths served
   * - ``*.u_checker.rx_data*/CLK``, ``*.u_checker.rx_valid*/CLK`` (650)
     - -50
     - -33 (-27 to release 1.3)
     - 10
     - ``phy_rx`` inputs to the receive registers
   * - ``*.u_framer.entry_*/CLK`` (1,920)
     - -25
     - -12
     - 18
     - ``fab_tx`` inputs to the framer's entry registers
   * - ``*u_trace_pipe.g_group*.first_word*/CLK`` (512)
     - -50
     - -33
     - 18
     - ``trace_in`` to the first trace stage
   * - ``*u_trace_pipe.g_group*.second_word*/CLK`` (512)
     - -25
     - -22
     - 12
     - the first trace stage to the second, and the second to ``trace_out``

**Reason.** Every input carries a minimum delay of 0 ps against the mean arrival, so a capturing
register clocked at the mean needs its own lateness, the derates on its clock, its hold time and the
8 ps uncertainty in hold delay. Without buffers the PHY registers need 33 ps at both corners, the trace
registers 40 ps at SS and 28 ps at FF, and the fabric entries up to 16 ps at FF (medians, run r24);
release 1.1 paid for it with 3,941 hold buffers on port paths and 1,822 on the trace bus.

**How it is built.** The clock-tree stage sets each group's SS offset as a latency on its clock pins,
and the tree builder builds it as skew in the tree (``tools/cts_hook.tcl``). The builder falls short of
a group's latency by a share of its own, so the stage builds the tree again with each latency
corrected by what it missed, until every group's mean stands within 5 ps of its SS offset (two trees
in run r38). From release 1.3 the stage also measures every register of each group after each tree,
passes a tree only when each register stands within its group's tolerance, and builds the best tree
again when the last one is not the best (run r50). The FF value is what the tree's cells give at
FF, about half the SS value for the PHY and fabric registers and two thirds for the trace stages. The
trace registers sit behind their clock gates, and the builder runs each gate's branch early.

**Tolerance.** A group's registers spread around its mean. The PHY registers lie along the west edge
of each link's stripe and stood within 7 ps of each other on release 1.2's layout. The fabric entries
fill each link's stripe and spread over 32 ps at SS there, and each trace gate's branch stands at its
own offset, so the trace stages spread over 23 and 19 ps (run r38). The tolerances cover those
spreads. Release 1.3's tree spreads the groups less (next section).

Release 1.4
-----------

Release 1.4 builds the tree with the root muxes and clock gates in SLVT, the gates at drive 2 (run r62),
which shortens it at SS from 366.1 to 320.7 ps midway between early and late arrival (runs r51 and r63).
The offsets are asked as before, and the tree builds them at FF to a larger share of their SS value, so
the PHY receive registers are scheduled at -33 ps at FF instead of -27 ps. The paths that ``rx_data``
launches keep 9.2 ps of hold slack at FF at the worst and 29.9 ps at the median (run r63).

.. list-table:: Realized offsets on release 1.4's layout (ps, from the mean, the SRAMs from their own registers; from the tree's middle in brackets; run r63)
   :header-rows: 1
   :widths: 20 12 9 22 22 15

   * - Pins
     - Scheduled SS / FF
     - Tolerance
     - SS
     - FF
     - Largest error SS / FF
   * - SRAMs (10)
     - -60 / -42
     - 10
     - -67.0 to -50.7 (-68.0 to -56.2)
     - -48.7 to -35.1 (-47.4 to -34.7)
     - 9.3 / 6.9
   * - PHY ``rx_data`` (640)
     - -50 / -33
     - 10
     - -57.3 to -46.7 (-69.7 to -59.1)
     - -39.4 to -29.6 (-43.5 to -33.8)
     - 7.3 / 6.4
   * - PHY ``rx_valid`` (10)
     - -50 / -33
     - 10
     - -55.8 to -48.0 (-68.2 to -60.4)
     - -38.1 to -30.8 (-42.3 to -35.0)
     - 5.8 / 5.1
   * - fabric entries (1,920)
     - -25 / -12
     - 18
     - -36.0 to -10.0 (-48.4 to -22.4)
     - -22.9 to -6.6 (-27.1 to -10.8)
     - 15.0 / 10.9
   * - trace first stage (512)
     - -50 / -33
     - 18
     - -44.5 to -38.5 (-57.0 to -51.0)
     - -34.0 to -24.1 (-38.2 to -28.3)
     - 11.5 / 8.9
   * - trace second stage (512)
     - -25 / -22
     - 12
     - -35.8 to -24.2 (-48.3 to -36.6)
     - -22.8 to -12.6 (-27.0 to -16.8)
     - 10.8 / 9.4

Release 1.3 at 714.2 ps
-----------------------

Release 1.3 runs the schedule above unchanged at 714.2 ps. The offsets count from the mean latency of
``clk_link``'s registers, 348.5 ps at SS and 222.6 ps at FF on release 1.3's layout, and the SRAM's
from its own 138 registers (run r54). That mean stands about 6.5 ps before the middle of the nominal
registers at SS and 5.4 ps at FF, and the nominal registers span 22.4 and 23.8 ps.

.. list-table:: Realized offsets on release 1.3's layout (ps, from the mean, the SRAMs from their own registers; from the tree's middle in brackets; run r54)
   :header-rows: 1
   :widths: 20 12 9 22 22 15

   * - Pins
     - Scheduled SS / FF
     - Tolerance
     - SS
     - FF
     - Largest error SS / FF
   * - SRAMs (10)
     - -60 / -42
     - 10
     - -64.1 to -55.8 (-66.3 to -53.6)
     - -47.3 to -38.2 (-52.6 to -31.4)
     - 4.2 / 5.3
   * - PHY ``rx_data`` (640)
     - -50 / -27
     - 10
     - -53.7 to -46.0 (-60.2 to -52.5)
     - -32.8 to -25.6 (-38.2 to -31.0)
     - 4.0 / 5.8
   * - PHY ``rx_valid`` (10)
     - -50 / -27
     - 10
     - -51.6 to -47.5 (-58.0 to -53.9)
     - -31.9 to -27.5 (-37.3 to -32.9)
     - 2.5 / 4.9
   * - fabric entries (1,920)
     - -25 / -12
     - 18
     - -26.6 to -14.1 (-33.1 to -20.5)
     - -15.9 to -5.5 (-21.3 to -10.9)
     - 10.9 / 6.5
   * - trace first stage (512)
     - -50 / -33
     - 18
     - -55.2 to -44.0 (-61.6 to -50.5)
     - -41.4 to -33.7 (-46.8 to -39.1)
     - 6.0 / 8.4
   * - trace second stage (512)
     - -25 / -22
     - 12
     - -24.1 to -13.7 (-30.5 to -20.1)
     - -18.5 to -13.3 (-23.9 to -18.7)
     - 11.3 / 8.7

Every one of the 3,604 scheduled pins stands within its tolerance at both corners. The largest errors,
11.3 ps at SS and 8.7 ps at FF, are both at the late end of the trace second stage, against its 12 ps.
No pin stands more than 66.3 ps before the tree's middle or 64.1 ps before its own reference (SRAMs at
SS in both cases), within the 80 ps limit. The groups spread less than on release 1.2's layout: at SS the PHY
registers over 7.7 ps, the fabric entries over 12.5 ps and the trace stages over 11.2 and 10.4 ps.

.. list-table:: SRAM offsets by link on release 1.3's layout (ps, from the SRAM's registers; from the tree's middle in brackets; run r54)
   :header-rows: 1

   * - Link
     - SS, scheduled -60
     - FF, scheduled -42
   * - 0
     - -58.9 (-65.3)
     - -39.9 (-43.0)
   * - 1
     - -57.1 (-61.4)
     - -47.3 (-52.6)
   * - 2
     - -58.9 (-53.6)
     - -38.2 (-31.4)
   * - 3
     - -58.1 (-55.4)
     - -38.4 (-33.1)
   * - 4
     - -55.8 (-58.6)
     - -42.8 (-44.4)
   * - 5
     - -58.1 (-54.8)
     - -38.4 (-35.0)
   * - 6
     - -60.9 (-66.3)
     - -47.3 (-50.0)
   * - 7
     - -58.3 (-62.0)
     - -42.9 (-41.0)
   * - 8
     - -64.1 (-64.5)
     - -44.1 (-43.6)
   * - 9
     - -56.5 (-57.1)
     - -38.9 (-38.9)

Why each offset stands at 714.2 ps
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each offset serves a hold need that the period does not change. An input may change 0 ps after the
mean arrival at any period, and the SRAM asks 50 ps of hold at every corner. What the period changes
is the setup that an offset spends. An input's budget counts from the mean arrival, so the time that
it leaves inside the block is the period less the budget and the 22 ps setup uncertainty (the block
specification, Port budgets), and a capturing register that runs early loses its offset from that
time.

.. list-table:: Time inside the block on the scheduled paths at SS (ps, from the budgets at each period)
   :header-rows: 1
   :widths: 28 10 20 14 28

   * - Paths
     - Budget
     - Left at 714.2 (740.7)
     - Offset at SS
     - Left with the offset at 714.2 (740.7)
   * - ``phy_rx`` to the PHY receive registers
     - 270
     - 422.2 (448.7)
     - -50
     - 372.2 (398.7)
   * - ``fab_tx`` to the fabric entries
     - 340
     - 352.2 (378.7)
     - -25
     - 327.2 (353.7)
   * - ``trace_in`` to the trace first stage
     - 300
     - 392.2 (418.7)
     - -50
     - 342.2 (368.7)
   * - trace second stage to ``trace_out``
     - 300
     - 392.2 (418.7)
     - -25, at the launch
     - 417.2 (443.7)

- **SRAMs, -60 ps at SS and -42 ps at FF.** No port budget reaches the SRAM. Its inputs need the same
  50 ps of hold at 714.2 ps as before, and the offset still meets it with 8 hold buffers on the SRAM
  inputs (run r54), against none on the layouts of releases 1.0 to 1.2. The read path has 692.2 ps
  after the uncertainty, of which the derated 240 ps read leaves about 450 ps for the select, the wire
  and the merge register (the block specification, Replay read path), and the early SRAM clock adds
  to that.
- **PHY receive registers, -50 ps and -27 ps.** Their need, 33 ps at both corners (median, run r24),
  does not move with the period. The 270 ps budget leaves 372.2 ps to the early register, and on
  release 1.3's layout the PHY inputs keep at least 209.3 ps of setup at SS and 4.8 ps of hold at FF
  (run r54). A larger offset is held back by the 80 ps limit and the shift setup that it cost in
  release 1.2 (run r40), and the PHY pins already stand up to 60.2 ps before the tree's middle at SS
  (run r54).
- **Fabric entries, -25 ps and -12 ps.** Their need, up to 16 ps at FF and little at SS (run r24),
  does not move with the period either. The fabric inputs have the tightest budget of the scheduled
  groups, and 327.2 ps remain to the early entries. The block's worst setup path at SS
  is a fabric input, ``fab_rx_ready[4]`` into its receive store (+4.8 ps, run r51), and the next is
  ``fab_tx_valid[8]`` into the framer's ``fill[0]`` (+5.5 ps, run r55). Both end at registers at
  nominal latency, and no entry register is among the three worst setup endpoints at SS (run r55). A
  smaller offset would therefore give setup only to paths that do not need it, and the entries would
  need hold buffers at FF. With the offset the fabric inputs keep at least 8.9 ps of hold at FF (run
  r54).
- **Trace first stage, -50 ps and -33 ps.** Its need, 40 ps at SS and 28 ps at FF (median, run r24),
  does not move with the period. The 300 ps budget leaves 342.2 ps to the early registers, and the
  trace inputs keep at least 47.8 ps of setup at SS (run r54). Their hold at SS is still the smallest
  in the block, +7.5 ps in ``func`` from ``trace_in_data[198]`` into ``first_word[6]`` (run r51), so a
  smaller offset would cost hold buffers at SS.
- **Trace second stage, -25 ps and -22 ps.** It follows the first stage, so the link between them
  gains 25 ps of setup at SS and loses the difference of the two offsets in hold, about 11 ps at FF.
  It launches ``trace_out`` early, which gives the outputs 417.2 ps inside the block at 714.2 ps and
  takes hold from them. On release 1.3's layout the trace outputs keep at least 122.9 ps of setup at
  SS and 22.5 ps of hold at FF (run r54).

**Paths moved.** Hold repair meets the paths that the early groups launch and the scan shift links out
of them, as in release 1.2. The hold buffers by class (``make hold-classes``):

.. list-table:: Hold buffers by class (releases 1.3 and 1.2)
   :header-rows: 1

   * - Class
     - 1.3 (run r54)
     - 1.2 (run r38)
   * - scan shift
     - 1,749
     - 1,042
   * - port paths
     - 1,455
     - 1,058
   * - functional
     - 367
     - 392
   * - trace bus
     - 81
     - 366
   * - SRAM inputs
     - 8
     - 0
   * - all, share of cell area
     - 3,660, 1.83%
     - 2,858, 1.41%

The trace class fell from 1.2's and the scan-shift and port classes rose. Neither change was traced
to its paths. The other port registers count their budgets from the same mean, and sign-off's clocks
check passed (run r51).

Release 1.2's layout
--------------------

Release 1.2 ran the same schedule at 740.7 ps.

.. list-table:: Realized offsets on release 1.2's layout (ps, from the mean; from the tree's middle in brackets; run r38)
   :header-rows: 1

   * - Pins
     - SS
     - FF
   * - PHY receive registers
     - -50.8 to -43.6 (-58.4 to -51.2)
     - -30.8 to -25.2 (-35.0 to -29.4)
   * - fabric entries
     - -39.2 to -7.6 (-46.8 to -15.3)
     - -23.2 to -0.4 (-27.5 to -4.7)
   * - trace first stage
     - -57.0 to -34.2 (-64.7 to -41.8)
     - -40.5 to -25.9 (-44.8 to -30.2)
   * - trace second stage
     - -33.8 to -15.7 (-41.5 to -23.3)
     - -27.0 to -16.7 (-31.3 to -21.0)
   * - SRAMs (from their own registers)
     - -64.6 to -55.9 (-67.4 to -55.0)
     - -47.1 to -35.0 (-48.7 to -34.8)

On release 1.2's layout the mean was 7.6 ps earlier at SS than the middle of the nominal registers,
which spanned 35.1 ps. Every pin stood within its tolerance and within 80 ps of both references
(largest error 17.4 ps at SS and 11.6 ps at FF, ``make check-clock-tree``, run r38).

**Paths moved.** An early register launches early into the registers at nominal latency beside it,
so the paths that the groups launch lose hold, and scan shift links out of an early group lose it in
shift mode. Hold repair meets both: on release 1.2's layout (run r38) the functional class of hold
buffers rose from 302 to 392, while the scan-shift class fell from 1,199 to 1,042, the port class from
3,516 to 1,058 and the trace class from 1,906 to 366 (run r24 for the baseline). The input setup that the offsets spend is
more than 70 ps at SS on every group. The other port registers count their budgets from a mean that
moved 5 to 8 ps earlier; no unscheduled port register stands more than 30 ps from it (sign-off's
clocks check, run r38).

