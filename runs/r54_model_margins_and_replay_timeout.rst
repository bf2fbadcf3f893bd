r54 to r56: the timing models' port margins and a timeout inside a replay
=========================================================================

These runs complete release 1.3 without touching its layout. Run r54 rebuilt the layout and measured
the timing models, run r55 re-timed that layout with sign-off's own checks, and run r56 took the new
testbench run through sign-off's bench.

r54: the layout rebuilt and the timing models measured
------------------------------------------------------

``make views`` from commit 0293a8b at 8 threads rebuilt release 1.3's layout from synthesis. The
final DEF, netlist, GDS and SPEF have the SHA-256 prefixes d9d26fb9281da705, 04c482311746e0dd,
adab727bf47df4db and ffc62e0486f3f513, and the LEF 860d36d6766aa868, all equal to run r50's.

The read-back of these views, written by the timer alone, failed the new limit of 2 ps optimistic
at both corners, on the same ports that it had passed at 12 ps in run r51:

.. code-block:: text

   FAIL fab_tx_valid[9] setup: model 46.59 ps, flat 34.59 ps, difference +12.00 ps optimistic
   FAIL fab_tx_valid[0] setup: model 43.12 ps, flat 39.49 ps, difference +3.63 ps optimistic
   FAIL scan_in[19] hold: model 65.83 ps, flat 62.59 ps, difference +3.24 ps optimistic
   FAIL scan_in[20] hold: model 65.42 ps, flat 62.61 ps, difference +2.81 ps optimistic
   FAIL fab_tx_data[280] hold: model 121.95 ps, flat 119.94 ps, difference +2.01 ps optimistic
   model FF: ... worst setup optimistic +5.97 ps (fab_tx_valid[9]), ... FAIL

The worst path of ``fab_tx_valid[9]`` in the flat netlist runs through a full adder from CON to SN.
The timer's model leaves that arc out, which ``make model-probe`` shows on one adder whose CON output
is loaded by three inverters:

.. code-block:: text

   flat a b ci setup slack ps: 459.10 456.95 460.34
   flat without CON to SN: 479.92 477.77 481.16
   model a b ci setup slack ps: 477.17 475.02 478.49

The model reads input ``a`` 18.1 ps fast, within 2.8 ps of the flat timing without the arc. The hold
differences on ``scan_in`` and ``fab_tx_data`` have another cause: their paths are a long wire from
the pin and one buffer, and the model stands for the wire with a capacitance. Three ways were tried:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Attempt
     - Result
   * - the model as the timer writes it
     - 12.00 ps optimistic at SS, 5.97 ps at FF; the cause is the left-out arc (probe above)
   * - the adder's direct arcs given the delay through CON in the session that writes the model
       (``set_assigned_delay``), on the probe
     - the timer honours it, but the probe's model then reads 6.6 ps pessimistic; each adder would need
       its own delay in context, and the wire cause stays, so it was not taken
   * - each port's measured difference carried on its arcs (``flow/model_margins.py``)
     - taken; every port within +0.47 ps optimistic

``make views`` now reads each corner's timer model back against the flat netlist and writes the view
with the difference of every port read more than 0.5 ps fast, listed at the head of the Liberty: 20
port checks at SS (largest 12.00 ps, ``fab_tx_valid[9]`` setup), 20 at TT (7.93 ps) and 21 at FF
(5.97 ps). The read-back then passed at all three corners:

.. code-block:: text

   model SS: 3774 ports compared, 2 exempt, 20 untimed on both sides, worst setup optimistic +0.19 ps (bar_close), setup pessimistic -3.09 ps (scan_in[19]), hold optimistic +0.47 ps (fab_tx_data[279]), hold pessimistic -0.71 ps (fab_rx_data[355]), limits 2.0 ps optimistic and 12.0 ps either way, PASS
   model TT: ... setup optimistic +0.18 ps (bar_close), ... hold optimistic +0.47 ps (fab_tx_data[279]), ... PASS
   model FF: ... setup optimistic +0.18 ps (bar_close), ... hold optimistic +0.36 ps (fab_tx_data[279]), ... PASS
   PASS LEF and GDS agree on pins and outline

The bad case failed on each broken view, the new one among them:

.. code-block:: text

   FAIL fab_tx_data[100] setup: model 118.28 ps, flat 113.21 ps, difference +5.07 ps optimistic
   FAIL phy_rx_valid[3] setup: model none ps, flat 251.41 ps
   FAIL pin fab_rx_data[5]: LEF 40 (180.492 189.408 180.576 189.432), GDS 40 (180.492 187.680 180.576 187.704)
   the read-back failed on every broken view

The margins are measured in the chip SDC's port environment and are exact there by construction; the
read-back after them checks that they were carried, not that the model is right elsewhere. On the same
layout ``make check-clock-tree`` passed with r51's figures (insertion 366.1 ps, skew 22.4 ps, largest
offset errors 11.3 ps at SS and 8.7 ps at FF), and ``make hold-classes`` counted 3,660 hold buffers:
scan shift 1,749, port 1,455, functional 367, trace 81 and SRAM 8.

r55: sign-off's timing, power and IR on the rebuilt layout
----------------------------------------------------------

``signoff run --only slack,electrical`` and ``--only power,ir`` on r54's layout repeat r51's figures:

.. code-block:: text

   PASS  slack        36 of 36 items passed, 483 s
   figures: period_ns=0.7142 setup_slack_ns=0.004838 hold_slack_ns=0.000777
   PASS  ir           2 of 2 items passed, 733 s
   figures: power_mw=131.42

Power splits into 69.12 mW in the SRAMs with the added 3 mW each, 27.87 mW in the registers, 21.31 mW
in the other logic and 13.12 mW in the clock network; leakage is 1.40 mW of the total. The drop is
1.53% on VDD and 1.61% on VSS. Sign-off's timer drops the adder's CON to SN arc as it reads the
library, and no path in its reports passes through CON. The flow's timer keeps the arc and reads
+4.2 ps of setup at ``func`` SS where sign-off reads +4.8 ps.

r56: a timeout inside a replay
------------------------------

The new run ``replay_timeout`` loops every link back at full rate and loses three new frames in a row,
so that the NAK comes back with the whole window outstanding. In its first part ``TIMEOUT`` is 251,
the smallest useful value at the 112-cycle flight, and the first replayed frame loses its trailer. In
the second part ``TIMEOUT`` is 252, the first value at which a trailer of the link's own replay can
meet the expiry, and a NAK reaches ``phy_rx`` in the cycle that the timer expires inside a replay.
From sign-off's bench at seed 1 (link 0, every link alike):

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Cycle or figure
     - First part (``TIMEOUT`` 251)
     - Second part (``TIMEOUT`` 252)
   * - NAK on ``phy_rx``
     - 985, frame 54
     - 6471, NAK for frame 131
   * - first replayed flit
     - 992, 32 frames outstanding
     - 6224, 32 frames from frame 130
   * - timer due
     - 1245 = 992 + 2 + 251
     - 6478
   * - second replay
     - timeout replay from frame 54, the oldest unacknowledged, first flit 1245
     - NAK replay from frame 131, first flit 6478 = 6471 + 7
   * - first replay's last flit
     - would have been 1247
     - would have been 6479
   * - frame cut
     - replayed frame 85 after 4 flits, gap in 1244, not delivered
     - replayed frame 161, gap in 6477, not delivered
   * - counters over AHB
     - NAKS_SENT 1, NAKS_RECEIVED 1, TIMEOUTS 1, CRC_ERRORS 0, SEQ_DROPS 59
     - NAKS_SENT 3, NAKS_RECEIVED 3, TIMEOUTS 1, CRC_ERRORS 1, SEQ_DROPS 116 (cumulative)
   * - slowest link over the next 2000 cycles
     - 125.0 frames per 1000 cycles
     - 125.0 frames per 1000 cycles

The scoreboard found no frame lost or delivered twice. Seeds 1, 2, 3, 7, 42, 1234 and 99999 passed.
Sign-off's bench alone passed its twelve runs, the most that its design check takes:

.. code-block:: text

   PASS  design       14 of 14 items passed, 31 s
   PASS  bench        17 of 17 items passed, 67 s
   figures: bench_frames_per_kcycle=125 bench_cycles=7184 bench_nak_to_replay_cycles=7 bench_oneway_frames_per_kcycle=125 bench_ack_to_release_cycles=6

A copy of the RTL whose timer ignores its expiry while a replay is active
(``tests/cases/bench_bad/timer_during_replay.patch``) fails the run, and ``make bench-bad`` passed
with its three older bugs:

.. code-block:: text

   ERROR replay_timeout cycle 1258: link 0 timeout replay of frame 54 began in cycle 1251, due in cycle 1245 with TIMEOUT 251
   PASS bench_bad: run replay_timeout failed on tests/cases/bench_bad/timer_during_replay.patch

In the second part the NAK also moves ``acked``, and an ACK that moves ``acked`` cancels the timer by
itself, so the run shows the required outcome (one replay from the NAK's frame, no timeout counted) but
does not tell the NAK's priority from that rule. A NAK equal to ``acked`` cannot come from the
receiver here. At a flight of 114 cycles the run stops on purpose, since the smallest useful
``TIMEOUT`` is then 255 and its replay no longer falls inside the first. Coverage, mutants and the
gate-level bench were not run here; the release run runs them.
