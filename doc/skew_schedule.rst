Skew schedule
=============

This note is for the chip's integrator and for closure work on the block. It explains each clock
offset that ``flow/skew_schedule.tsv`` schedules; that file stays the one source that the clock-tree
stage, the routed stage and the clock-tree check read. The SRAM figures come from run r12 (``make
sram-offsets`` on ``build/flow/final.odb`` with its extracted SPEF, one corner a session) and the
comparison with no offset from run r11. The port register figures come from release 1.2's layout (run
r38, ``make check-clock-tree`` on the final database with its SPEF).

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

On the final layout
-------------------

The registers' nominal latency spans 278.4 to 313.6 ps at SS (middle 296.0 ps) and 170.3 to 195.0 ps
at FF (middle 182.6 ps), run r12.

.. list-table:: Realized offsets on the final layout (ps, from the SRAM's registers; from the tree's middle in brackets)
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

.. list-table:: Worst slack over the ten links on the final layout (ps, setup / hold)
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
  none; on the final layout it is 29.1 ps with none. The read path's setup gains 35 to 56 ps.
- **Moved: the read path's hold.** The early SRAM clock launches read data earlier, so the merge
  register's hold falls from 174.1 to 122.8 ps at SS and from 165.0 to 136.0 ps at FF; 121.3 and
  137.2 ps on the final layout. This is the specification's hazard, skew borrowed on one path becoming
  hold on its neighbour, and it has over 120 ps to spare.
- **Moved: the tree around the taps.** In run r11 the -65 ps taps hung on level-4 tree nets, whose added
  load slowed the registers below them by up to 10.3 ps at SS; that took the skew from 30.9 to
  41.2 ps and cost about 140 hold buffers elsewhere. The taps now pay for the
  load they add, and the final layout's skew is 35.2 ps (limit 60; r04: 35.6 ps).
- **The replay pointer loop carries no offset.** The loop from NAK, timeout and increment into the
  replay address register meets setup by 87.9 ps at SS on the final layout, and the offset does not
  move it (43.4 against 45.0 ps at the tree stage). The specification allows an offset beyond the SRAM
  pins only for a path that fails in a run record, and no run has one.
- **The SRAM read path to the merge register carries the SRAM's own offset and nothing more**: with
  397.1 ps of setup slack at SS on the final layout it needs no later merge clock.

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
     - -27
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
in run r38). The FF value is what the tree's cells give at FF, about half the SS value for the PHY and
fabric registers and two thirds for the trace stages. The trace registers sit behind their clock
gates, and the builder runs each gate's branch early.

**Tolerance.** A group's registers spread around its mean. The PHY registers lie along the west edge
of each link's stripe and stand within 7 ps of each other. The fabric entries fill each link's stripe
and spread over 32 ps at SS, and each trace gate's branch stands at its own offset, so the trace stages
spread over 23 and 19 ps. The tolerances cover those spreads.

.. list-table:: Realized offsets on the final layout (ps, from the mean; from the tree's middle in brackets)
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

The mean is 7.6 ps earlier at SS than the middle of the nominal registers, which span 35.1 ps. Every
pin stands within its tolerance and within 80 ps of both references (largest error 17.4 ps at SS and
11.6 ps at FF, ``make check-clock-tree``).

**Paths moved.** An early register launches early into the registers at nominal latency beside it,
so the paths that the groups launch lose hold, and scan shift links out of an early group lose it in
shift mode. Hold repair meets both: on release 1.2's layout (run r38) the functional class of hold
buffers rose from 302 to 392, while the scan-shift class fell from 1,199 to 1,042, the port class from
3,516 to 1,058 and the trace class from 1,906 to 366 (run r24 for the baseline). The input setup that the offsets spend is
more than 70 ps at SS on every group. The other port registers count their budgets from a mean that
moved 5 to 8 ps earlier; no unscheduled port register stands more than 30 ps from it (sign-off's
clocks check, run r38).

