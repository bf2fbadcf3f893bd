r35: slack goals at the routed stage
====================================

Release 1.2's run r33 missed four of its slack goals: hold at SS in both modes (+6.8 and +6.0 ps
against +16.2 ps), hold at FF in ``shift`` (+1.5 against +1.8 ps) and setup at SS in ``func`` (+24.3
against +24.6 ps). This run took r33's layout through its flow again, unchanged up to routing, with two
changes to the routed stage, and judged it with ``signoff run --only power,slack,goals``.

Cause
-----

Sign-off's per-endpoint slacks of r33 (``timing/*/sta.tsv``) give the ends under the goals:

.. list-table::
   :header-rows: 1

   * - Scene
     - Ends under the goal
     - Of which also under 5 ps at FF
     - What they are
   * - ``func`` SS (< 17.5 ps)
     - 109
     - 22
     - trace inputs to first-stage registers late in their group (54), scan links, PHY data into the
       store
   * - ``shift`` SS (< 17.5 ps)
     - 172
     - 94
     - the same, and scan links from early registers into nominal ones
   * - ``shift`` FF (< 1.81 ps)
     - 3
     - 3
     - trace inputs ``trace_in_data[76]``, ``[140]`` and ``[144]``

The worst, ``trace_in_data[105]`` to ``g_group[1].first_word[41]``, shows the cause: the input's
minimum delay counts from the reference register's early arrival (283.6 ps with the 5% early derate),
and the first-stage register, behind its group's clock gate, is clocked at 287.0 ps late-derated, 34 ps
before the mean where its group is scheduled at -50 ps within 18. Its hold at SS is +10.4 ps after the
8 ps uncertainty and a 12.1 ps hold time. The routed stage repaired only ends that fail (margin just
under 0, run r32), so these stayed where the clock-tree stage left them. A uniform margin would have
padded far more ends: 1,316 ends stand under 10 ps at FF in ``shift``.

The setup goal misses on one port path, ``fab_rx_ready[2]`` to ``g_group[2].u_store.head``, which the
flow reads 2.6 ps under sign-off.

Changes
-------

- The routed stage times each mode a second time at SS alone, with the hold uncertainty raised by
  ``eco_hold_target_ss`` (18 ps: the goal, 16.2 ps, and 1.8 ps for the flow's difference from
  sign-off), so that its repair pads the ends under that target at SS and only those
  (``flow/eco.tcl``).
- The routed stage repairs setup where it misses 23 ps (``eco_setup_margin``, 0 before): the goal less
  the 2.6 ps by which the flow read the worst port path under sign-off, plus 1 ps.

Placement estimates were compared with extraction on r33's routed database as well (``make
parasitics-compare COMPARE_ESTIMATE=placement``), to see whether the clock-tree stage, which repaired
setup from -12.0 ps on placement estimates while global routes read +25.0 ps, works from figures that
are too slow. The placement estimate's capacitance was 7% under the extraction's on signal nets, and its
resistance 20 to 30% over it on nets above 40 um and under it on short nets: about 13 to 20% too slow
on the wire part of long nets, a few ps a path. It is not the cause of the gap, most of which the
global-route stage's own setup repair closes, and the estimate settings stay.

Results
-------

Sign-off (``--only power,slack,goals``) on the layout, against r33's whole sign-off:

.. list-table::
   :header-rows: 1

   * - Figure
     - Goal
     - r33
     - r35
   * - setup, ``func`` SS / FF (ps)
     - >= +24.6 / +165.0
     - +24.3 / +169.4
     - +25.8 / +168.2
   * - setup, ``shift`` SS / FF (ps)
     - >= +3,138.2 / +3,567.4
     - +3,147.4 / +3,574.0
     - +3,147.9 / +3,573.2
   * - hold, ``func`` SS / FF (ps)
     - >= +16.2 / +1.8
     - +6.8 / +3.3
     - +17.4 / +2.6
   * - hold, ``shift`` SS / FF (ps)
     - >= +16.2 / +1.8
     - +6.0 / +1.5
     - +17.4 / +2.0
   * - power (mW)
     - <= 127.95
     - 128.82
     - 128.92: clock 10.99, registers 28.03, logic 22.13, SRAMs 67.77

The routed stage repaired setup at 2 ends (11 cells resized) and hold at 176 (174 buffers inserted, 71
cells resized), and routed 150 nets again with no router marker. Every slack goal is met; power rose by
0.10 mW with the buffers. Hold buffers by class (``make hold-classes``):

.. list-table::
   :header-rows: 1

   * - Class
     - r33
     - r35
   * - scan shift
     - 1,032
     - 1,042
   * - trace bus
     - 178
     - 331
   * - port paths
     - 1,056
     - 1,058
   * - functional
     - 385
     - 393
   * - total (share of cell area)
     - 2,651 (1.31%)
     - 2,824 (1.39%)

Both changes stay in the flow. Power is the goal left open, which runs r36 and r37 take on.
