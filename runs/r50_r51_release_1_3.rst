r50 and r51: release 1.3, its layout and release run
====================================================

Run r50 built release 1.3's layout with the grade's flow as it stands in commit 8b4e76c. Its clock-tree
stage measures every register of each scheduled group, its routed stage repairs in two rounds and
routes every net that repair left without wires, and recovery keeps floors of 5 ps setup and 1 ps hold
(record r47 to r49). Run r51 is the release run, ``make signoff SIGNOFF_FLAGS=--record`` on a clean
clone of 8b4e76c. It took 59 minutes, rebuilt r50's layout byte for byte, and signed it off at
``clk_link`` 714.2 ps.

Where the figures come from
---------------------------

Run r51's report folder no longer exists. These figures were read from r51's own reports at the time:

- the sign-off line and the 12 goal items;
- the figures that r51 recorded in ``runs/signoff.csv`` (the ``sorella_llr`` rows), among them the
  worst setup and hold over all modes and corners, power, cell area and the bench;
- the IR drop, the SLVT share, the read-back of the views and the mean clock arrivals in the views;
- the project's clock-tree check (insertion, skew, largest offset errors) and hold-buffer share;
- the layout's checksums.

The rest was read again on a rebuild of the same layout, byte for byte r51's. Run r55 ran sign-off's
slack and electrical checks alone, on the final DEF with r51's SHA-256 prefix d9d26fb9281da705, and
gives the timing by mode and corner and the worst paths. Run r54 gives the flow's summary, the realized
offsets of each scheduled group, the port registers, the hold buffers by class and the read-back of
release 1.3.1's views. Where both runs have a figure they agree: r55's worst setup and hold are
0.004838 ns and 0.000777 ns, the figures that r51 recorded, and r54's clock-tree check repeats r51's
insertion, skew and largest errors.

Run r50: the layout
-------------------

The clock-tree stage built the same tree as run r47 (record r47 to r49). Global route closed setup at
+16.3 ps (``func`` SS) with 40 overflowed gcells, each over its adjusted capacity by one track: 21 on
the west PHY edge, 8 on the south trace strip, 9 in the core and 2 on the north strip. Detailed routing
left no DRC markers. The routed stage's first round (``flow/eco.tcl``) found 28 signal nets without
wires where it had changed 8, and the second round (``flow/eco_2.tcl``) routed them. The two rounds
added 4 hold buffers, against the aim of fewer than 100. Recovery took 11,335 cells to RVT and 1,200
to LVT.

The flow's final summary of the rebuilt layout (run r54), whose slack figures are r50's in the runs
table:

.. code-block:: text

   setup_wns_func_SS_ps 4.2
   hold_wns_func_SS_ps 8.7
   setup_wns_func_FF_ps 134.3
   hold_wns_func_FF_ps 4.1
   setup_wns_shift_SS_ps 3180.2
   hold_wns_shift_SS_ps 6.7
   setup_wns_shift_FF_ps 3589.1
   hold_wns_shift_FF_ps 4.1
   max_slew_violations 0
   max_capacitance_violations 0
   clock_clk_link_sinks 18166 tree_buffers 2126
   clock_clk_link_insertion_ps 366.1
   clock_clk_link_skew_ps 22.4
   clock_clk_ahb_sinks 129 tree_buffers 14
   clock_clk_ahb_insertion_ps 156.0
   clock_clk_ahb_skew_ps 4.3
   cells_Rvt 84833 share 0.901
   cells_Lvt 5155 share 0.055
   cells_SLvt 4130 share 0.044
   cell_area_um2 15566.1
   hold_buffers 3660 area_um2 285.3 share 0.0183

The summary's TNS lines, left out here, are all 0.0, and its offset lines are those of the
clock-tree check below.

Run r51: the release run
------------------------

.. code-block:: text

   SIGNOFF PASS sorella_llr: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

r51's report folder and console log were not kept, so its per-check lines and times are not given here.

``tb/pending`` was empty at 8b4e76c. The project's checks passed, among them the clock tree and its
offsets at SS and FF and hold buffers at 1.83% of cell area (goal 2.0%), and so did the read-back of
the views and the latency check. The layout is byte for byte r50's: final DEF, netlist, GDS and SPEF
with SHA-256 prefixes d9d26fb9281da705, 04c482311746e0dd, adab727bf47df4db and ffc62e0486f3f513, and
the LEF 860d36d6766aa868, which is release 1.2's and 1.1's. The recorded figures:

.. code-block:: text

   sorella_llr,bench_ack_to_release_cycles,6
   sorella_llr,bench_cycles,7184
   sorella_llr,bench_frames_per_kcycle,125
   sorella_llr,bench_nak_to_replay_cycles,7
   sorella_llr,bench_oneway_frames_per_kcycle,125
   sorella_llr,cell_area_um2,15569.2
   sorella_llr,core_area_um2,34264.2
   sorella_llr,die_area_um2,35884.1
   sorella_llr,excepted_endpoints,142
   sorella_llr,exceptions,12
   sorella_llr,hold_slack_ns,0.000777
   sorella_llr,max_delays_ns,2.7142
   sorella_llr,period_ns,0.7142
   sorella_llr,power_mw,131.425
   sorella_llr,setup_slack_ns,0.004838
   sorella_llr,synth_cells,76846
   sorella_llr,timed_endpoints,92990
   sorella_llr,wire_length_um,897054

The bench ran the workload at the 112-cycle flight (80 ns at 714.2 ps): 125 frames per 1000 cycles both
ways and one way, NAK to first replayed flit 7 cycles, last ACK to ``bar_release`` 6 cycles.

The goals
---------

.. list-table::
   :header-rows: 1

   * - Goal (sign-off's figure)
     - Limit
     - r51
   * - ``setup_slack_func_SS_ns`` / ``_FF_ns``
     - >= 0 / 0
     - 0.004838 / 0.133204 (r55)
   * - ``setup_slack_shift_SS_ns`` / ``_FF_ns``
     - >= 0 / 0
     - 3.187068 / 3.591255 (r55)
   * - ``hold_slack_func_SS_ns`` / ``_FF_ns``
     - >= 0 / 0
     - 0.007473 (r55) / 0.000777
   * - ``hold_slack_shift_SS_ns`` / ``_FF_ns``
     - >= 0 / 0
     - 0.005259 (r55) / 0.000777
   * - ``power_mw``
     - <= 133.3
     - 131.425
   * - ``bench_frames_per_kcycle``
     - >= 124
     - 125
   * - ``die_area_um2``
     - 35,880 to 35,890
     - 35,884.1

Run r51 met every goal item. The figures marked r55 are the same goals read again on the rebuilt layout.
The hold buffers' goal, 2.0% of cell area, is measured by the project's cell check (1.83%), and the aim
of fewer than 100 buffers from the routed stage by the flow (4, run r50).

Timing by mode and corner
-------------------------

Run r55, with extracted parasitics and 5% OCV, in ps:

.. list-table::
   :header-rows: 1

   * - Mode and corner
     - setup
     - hold
     - output setup
     - output hold
   * - ``func`` SS
     - +4.8
     - +7.5
     - +27.3
     - +103.4
   * - ``func`` TT
     - +89.5
     - +7.7
     - +117.1
     - +62.1
   * - ``func`` FF
     - +133.2
     - +0.8
     - +162.9
     - +38.1
   * - ``shift`` SS
     - +3,187.1
     - +5.3
     - +3,661.7
     - +103.4
   * - ``shift`` TT
     - +3,446.0
     - +6.7
     - +3,767.1
     - +61.8
   * - ``shift`` FF
     - +3,591.3
     - +0.8
     - +3,815.2
     - +38.2

The worst path of each check (run r55's worst-path list):

.. list-table::
   :header-rows: 1
   :widths: 14 8 12 66

   * - Mode and corner
     - Check
     - Slack (ps)
     - Path
   * - ``func`` SS, TT, FF
     - setup
     - +4.8, +89.5, +133.2
     - ``fab_rx_ready[4]`` to ``g_link[4].u_link.u_store.fab_rx_valid``
   * - ``func`` SS, TT
     - hold
     - +7.5, +7.7
     - ``trace_in_data[198]`` to ``u_trace_pipe.g_group[3].first_word[6]``
   * - ``func`` FF
     - hold
     - +0.8
     - ``g_link[5].u_link.u_merge.merge_data[63]`` QN to ``merge_data[51]`` SI
   * - ``shift`` SS, TT, FF
     - setup
     - +3,187.1, +3,446.0, +3,591.3
     - ``rst_ahb_n`` to ``u_reg_crossing.ahb_wdata[5]``
   * - ``shift`` SS, TT
     - hold
     - +5.3, +6.7
     - ``trace_in_data[198]`` to ``u_trace_pipe.g_group[3].first_word[6]``
   * - ``shift`` FF
     - hold
     - +0.8
     - ``g_link[5].u_link.u_merge.merge_data[63]`` QN to ``merge_data[51]`` SI

Setup in ``func`` is bounded at every corner by the fabric input ``fab_rx_ready[4]`` into link 4's
receive store, the input and store at which the placed design misses setup by 41.0 ps with ideal
clocks (run r52). At SS the next are ``fab_tx_valid[8]`` to link 8's framer (+5.5 ps) and link 6's
merge register to its CRC (+5.6 ps). Hold at SS and TT is the trace inputs into the first stage of
trace group 3. In ``shift`` setup is bounded by ``rst_ahb_n`` into the register crossing, with more
than 3 ns to spare.

Hold at FF in both modes is a scan link in link 5's merge register, with no cell between QN and SI. The
capture clock arrives 42.0 ps after the launch clock. From the ``shift`` FF hold report:

.. code-block:: text

   Startpoint: g_link[5].u_link.u_merge.merge_data[63]$_DFF_P_
               (rising edge-triggered flip-flop clocked by clk_test)
   Endpoint: g_link[5].u_link.u_merge.merge_data[51]$_DFF_P_
             (rising edge-triggered flip-flop clocked by clk_test)
   ...
                       0.0177    0.0039    0.2212 ^ g_link[5].u_link.u_merge.merge_data[63]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
        2    3.8485    0.0279    0.0369    0.2581 v g_link[5].u_link.u_merge.merge_data[63]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
                       0.0281    0.0010    0.2591 v g_link[5].u_link.u_merge.merge_data[51]$_DFF_P_/SI (SDFHx1_ASAP7_75t_R)
   ...
                       0.0171    0.0023    0.2632 ^ g_link[5].u_link.u_merge.merge_data[51]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
                                 0.0080    0.2712   clock uncertainty
                                -0.0178    0.2534   clock reconvergence pessimism
                                 0.0049    0.2583   library hold time
   ...
                                           0.0008   slack (MET)

The next hold paths at FF are ``phy_rx_data[527]`` into link 8's ``rx_data[15]`` (+3.5 ps in ``shift``,
+4.5 ps in ``func``) and link 3's ``ack_value[3]`` to ``ack_value[5]`` (+4.2 ps in ``func``). The heads
of the ``func`` reports begin with the register crossing's max-delay paths (+483.9 ps at SS, +605.3 ps
at FF) and the ``clk_ahb`` group's hold (+49.9 ps at SS, +12.7 ps at FF), not with the worst paths,
which come from the worst-path list.

Sign-off's electrical check (run r55) found no pin over its slew or capacitance limit in any mode or
corner. The worst slew is 282.6 ps against 320 ps (SS) and the worst load 11.35 fF against 23.04 fF
(FF), and no port meets logic without a buffer between.

Clock tree and offsets
----------------------

The project's clock-tree check, in r51 and again in r54:

.. list-table::
   :header-rows: 1

   * - Clock
     - Insertion SS / FF (ps)
     - Nominal skew SS / FF (ps)
     - Sinks
     - Buffers and inverters
   * - ``clk_link``
     - 366.1 / 239.9 (limit 380)
     - 22.4 / 23.8 (limit 60)
     - 18,166 nominal
     - 2,127
   * - ``clk_ahb``
     - 156.0 / 93.9
     - 4.3 / 3.5
     - 129
     - 15

The flow's summary counts 2,126 and 14 tree buffers on the two trees. Every one of the 3,604 scheduled
sinks stands within its group's tolerance, with the largest error 11.3 ps at SS and 8.7 ps at FF. The
realized offsets by group, counted from the mean latency of ``clk_link``'s registers and for the SRAMs
from their own registers (run r54):

.. list-table::
   :header-rows: 1

   * - Group
     - Pins
     - Scheduled SS / FF (ps)
     - Tolerance (ps)
     - Realized SS (ps)
     - Realized FF (ps)
   * - SRAM clocks
     - 10
     - -60 / -42
     - 10
     - -64.1 to -55.8
     - -47.3 to -38.2
   * - PHY ``rx_data``
     - 640
     - -50 / -27
     - 10
     - -53.7 to -46.0
     - -32.8 to -25.6
   * - PHY ``rx_valid``
     - 10
     - -50 / -27
     - 10
     - -51.6 to -47.5
     - -31.9 to -27.5
   * - framer entries
     - 1,920
     - -25 / -12
     - 18
     - -26.6 to -14.1
     - -15.9 to -5.5
   * - first trace stage
     - 512
     - -50 / -33
     - 18
     - -55.2 to -44.0
     - -41.4 to -33.7
   * - second trace stage
     - 512
     - -25 / -22
     - 12
     - -24.1 to -13.7
     - -18.5 to -13.3

From the tree's middle the SRAM clocks stand 53.6 to 66.3 ps early at SS, the farthest of any group and
within the 80 ps limit. The port registers against the mean clock arrival (``make port-registers``,
run r54, no hold failure in any group):

.. list-table::
   :header-rows: 1

   * - Inputs
     - Registers
     - Offset SS (ps)
     - Hold min SS (ps)
     - Setup min SS (ps)
     - Offset FF (ps)
     - Hold min FF (ps)
   * - PHY
     - 649
     - -53.7 to -46.0
     - 30.8
     - 209.3
     - -32.8 to -25.6
     - 4.8
   * - fabric
     - 2,800
     - -26.6 to 14.4
     - 39.1
     - 5.5
     - -15.9 to 12.3
     - 8.9
   * - trace
     - 521
     - -139.1 to 15.0
     - 9.6
     - 47.8
     - -86.4 to 12.7
     - 6.3
   * - scan
     - 22
     - -47.9 to 9.4
     - 20.2
     - 18.4
     - -26.6 to 7.7
     - 5.0
   * - barrier
     - 12
     - 0.9 to 3.3
     - 59.3
     - 7.3
     - 3.7 to 6.0
     - 13.4
   * - AHB
     - 37
     - -1.1 to -0.3
     - 90.7
     - 648.2
     - -1.0 to -0.2
     - 34.9

The mean clock arrival over the block's registers (r51's views), which the port budgets count from:

.. list-table::
   :header-rows: 1

   * - Clock
     - 1.2 (r38) SS / TT / FF (ps)
     - 1.3 (r51) SS / TT / FF (ps)
   * - ``clk_link``
     - 306.7 / 232.6 / 192.5
     - 348.5 / 266.7 / 222.6
   * - ``clk_ahb``
     - 125.0 / 91.2 / 73.7
     - 152.8 / 112.6 / 91.5
   * - ``clk_test`` (``shift``)
     - 323.2 / 244.7 / 202.8
     - 368.4 / 277.1 / 229.2

Hold buffers by class
---------------------

``make hold-classes`` on the final database (run r54):

.. code-block:: text

   class        path                                  buffers   area_um2   % hold  % cells
   scan_shift   scan shift, chain flop QN to SI          1749      136.8     48.0     0.88
   sram_input   SRAM inputs                                 8        0.6      0.2     0.00
   trace_bus    trace bus                                  81        5.9      2.1     0.04
   port         port paths                               1455      111.6     39.1     0.72
   functional   functional register to register           367       30.3     10.6     0.19
   unresolved   no driver or no sink                        0        0.0      0.0     0.00
   total                                                 3660      285.3    100.0     1.83
   2 buffers delay sinks of more than one class and count in the first class listed

Against release 1.2 (run r37, r38's layout) the trace class fell from 366 to 81, scan shift rose from
1,042 to 1,749, and the port class rose from 1,058 to 1,455, against 879 for release 1.2's goal of a
quarter of its baseline. The tree builds the PHY offset at FF to about half its SS value, so at FF the
offset stops short of the PHY inputs' hold need and hold repair meets the rest (the skew schedule
note, Port registers). The rise from 1.2 was not traced to its paths.

Power and IR drop
-----------------

Power on the workload at TT is 131.425 mW (r51), against the goal of 133.3 mW and release 1.2's
127.29 mW. Sign-off's split on the same layout (run r55, ``signoff run --only power,ir``) gives 13.12 mW in
the clock network, 27.87 mW in the registers, 21.31 mW in the other logic and 69.12 mW in the SRAMs with
the added 3 mW each; leakage is 1.40 mW of the total. The static IR drop at the bumps, with 3 mW for each
SRAM, is 1.53% on VDD and 1.61% on VSS (r51), against 3% a rail.

Read-back of the views
----------------------

Run r51 read back views written with the timer's model alone. The worst difference was +12.00 ps at SS,
on ``fab_tx_valid[9]`` setup, exactly the 12 ps tolerance, and +5.97 ps at FF. LEF and GDS agree on pins
and outline. Run r54 read the same views back again with release 1.3.1's read-back, which also checks TT
and fails a port read more than 2 ps fast, and they fail it:

.. code-block:: text

   model SS: 3774 ports compared, 2 exempt, 20 untimed on both sides, worst setup optimistic +12.00 ps (fab_tx_valid[9]), setup pessimistic -3.09 ps (scan_in[19]), hold optimistic +3.24 ps (scan_in[19]), hold pessimistic -0.71 ps (fab_rx_data[355]), limits 2.0 ps optimistic and 12.0 ps either way, FAIL
   model FF: 3774 ports compared, 2 exempt, 20 untimed on both sides, worst setup optimistic +5.97 ps (fab_tx_valid[9]), setup pessimistic -3.12 ps (scan_in[19]), hold optimistic +2.86 ps (scan_in[19]), hold pessimistic -0.28 ps (fab_rx_ready[2]), limits 2.0 ps optimistic and 12.0 ps either way, FAIL

Release 1.3.1's views of the same layout carry the measured difference on 20 ports at SS and TT and 21
at FF (largest 12.00, 7.93 and 5.97 ps), and its read-back passes (run r54):

.. list-table::
   :header-rows: 1

   * - Corner
     - Setup optimistic / pessimistic (ps)
     - Hold optimistic / pessimistic (ps)
   * - SS
     - +0.19 (``bar_close``) / -3.09 (``scan_in[19]``)
     - +0.47 (``fab_tx_data[279]``) / -0.71 (``fab_rx_data[355]``)
   * - TT
     - +0.18 / -3.16
     - +0.47 / -0.26
   * - FF
     - +0.18 / -3.12
     - +0.36 / -0.28

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.2 (r38)
     - 1.3 (r51, or as named)
   * - ``clk_link`` period (ps)
     - 740.7
     - 714.2
   * - setup slack, ``func`` SS / TT / FF (ps)
     - +24.6 / +120.9 / +168.8
     - +4.8 / +89.5 / +133.2 (r55)
   * - setup slack, ``shift`` SS / TT / FF (ps)
     - +3,147.0 / +3,421.9 / +3,574.3
     - +3,187.1 / +3,446.0 / +3,591.3 (r55)
   * - hold slack, ``func`` SS / TT / FF (ps)
     - +16.6 / +7.6 / +3.6
     - +7.5 / +7.7 / +0.8 (r55)
   * - hold slack, ``shift`` SS / TT / FF (ps)
     - +16.6 / +7.6 / +2.8
     - +5.3 / +6.7 / +0.8 (r55)
   * - hold buffers (project's check)
     - 2,858 (1.41% of cell area)
     - 3,660 (1.83%)
   * - of which scan shift / SRAM / trace / port / functional (r37, r54)
     - 1,042 / 0 / 366 / 1,058 / 392
     - 1,749 / 8 / 81 / 1,455 / 367
   * - hold buffers added by the routed stage
     - 208
     - 4 (r50)
   * - insertion / nominal skew at SS (project's check, ps)
     - 331.9 / 35.1
     - 366.1 / 22.4
   * - clock latency / port skew (ps)
     - 323.9 / 20.5
     - 351.4 / 15.0 (r57, the same layout)
   * - power on the workload (mW)
     - 127.29
     - 131.42
   * - of which clock / sequential / combinational / SRAM (mW)
     - 10.97 / 27.47 / 21.09 / 67.77
     - 13.12 / 27.87 / 21.31 / 69.12 (r55)
   * - IR drop, worst rail
     - 1.57%
     - 1.61% (VSS)
   * - SLVT share of cells
     - 3.5%
     - 4.38%
   * - cell area (um2)
     - 15,557
     - 15,569.2 (sign-off), 15,566.1 (flow, r54)
   * - read-back, worst difference SS / FF (ps)
     - +9.6 / +5.4
     - +12.00 / +5.97
   * - LEF
     - 860d36d6766aa868
     - 860d36d6766aa868

What was not checked
--------------------

- This record has no per-check lines of r51, and its coverage and mutant figures are not given. The RTL
  is release 1.2's (100% of lines, 99.6% of branches, mutants 29 of 30 and 20 of 20), and r51's
  coverage and mutants checks passed.
- The flow's own timer reads hold at FF as +4.1 ps (run r54's summary) where sign-off reads +0.8 ps on
  a scan link. The difference was not traced.
- Power by group was read again by run r55, and the port registers' latency and skew by the release
  run of 1.3.1 (run r57), both on the same layout.
