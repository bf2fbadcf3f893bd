r38: release run of 1.2
=======================

``make signoff SIGNOFF_FLAGS=--record`` on a clean clone of commit 0fc4dda beside the locked copies,
with an empty ``build/``, from 01:25 to 02:30 (1 hour 5 minutes, exit 0; CI ran beside it for its
first 20 minutes, run r39). It built the layout from synthesis (flow stages 807 s, the recovery stage
among them) and the views, ran the whole sign-off with the project's checks and the read-back beside
it, and the latency check last.

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   PASS  size         2 of 2 items passed, 50 s
   PASS  placement    4 of 4 items passed, 65 s
   PASS  structure    7 of 7 items passed, 70 s
   PASS  design       14 of 14 items passed, 79 s
   PASS  grid         7 of 7 items passed, 96 s
   PASS  bench        16 of 16 items passed, 151 s
   PASS  crossings    7 of 7 items passed, 187 s
   PASS  equiv        6 of 6 items passed, 334 s
   PASS  coverage     3 of 3 items passed, 359 s
   PASS  parasitics   3 of 3 items passed, 381 s
   PASS  electrical   13 of 13 items passed, 382 s
   PASS  slack        36 of 36 items passed, 388 s
   PASS  corners      11 of 11 items passed, 388 s
   PASS  lvs          7 of 7 items passed, 390 s
   PASS  rtl          7 of 7 items passed, 647 s
   PASS  macros       7 of 7 items passed, 810 s
   PASS  power        4 of 4 items passed, 1165 s
   PASS  gatesim      22 of 22 items passed, 1281 s
   PASS  routing      6 of 6 items passed, 1354 s
   PASS  drc          3 of 3 items passed, 1481 s
   PASS  ir           2 of 2 items passed, 1556 s
   PASS  mutants      2 of 2 items passed, 1567 s
   PASS  exceptions   3 of 3 items passed, 2937 s
   PASS  clocks       13 of 13 items passed, 2938 s
   PASS  constrained  19 of 19 items passed, 2938 s
   PASS  sdc          22 of 22 items passed, 2945 s
   PASS  goals        12 of 12 items passed, 0 s
   SIGNOFF PASS sorella_llr: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The pending list was empty. The project's checks passed: reset four-state on the RTL and on the
netlist, scan shift through 22 chains in 1,037 cycles or fewer, the clock tree and its offsets at SS
and FF, hold buffers (1.41% of cell area, goal 2.0%: met) and SLVT (3.46% of cells), and the
latencies (NAK to replay 7 cycles, last acknowledgment to release 6). The read-back of the views
passed: 3,774 ports compared at each corner, worst difference +9.6 ps at SS and +5.4 ps at FF, both on
``fab_tx_valid[9]``, against 12 ps; LEF and GDS agree on pins and outline. The layout is byte for byte
that of runs r37 and r39: final DEF, netlist, GDS and SPEF with SHA-256 prefixes 69ed41ad3f107497,
e8cc5ab2f8b75c55, f855d70eeb542a53 and 753de20773f66569, and the LEF 860d36d6766aa868 (release 1.1's).
Its figures are in ``runs/signoff.csv``.

The goals
---------

.. list-table::
   :header-rows: 1

   * - Goal (sign-off's figure)
     - Limit
     - r38
   * - ``setup_slack_func_SS_ns`` / ``_FF_ns``
     - >= 0.02458 / 0.16504
     - 0.024598 / 0.168849
   * - ``setup_slack_shift_SS_ns`` / ``_FF_ns``
     - >= 3.13824 / 3.56736
     - 3.147048 / 3.574322
   * - ``hold_slack_func_SS_ns`` / ``_FF_ns``
     - >= 0.01622 / 0.00181
     - 0.016578 / 0.003624
   * - ``hold_slack_shift_SS_ns`` / ``_FF_ns``
     - >= 0.01622 / 0.00181
     - 0.016578 / 0.002841
   * - ``power_mw``
     - <= 127.95
     - 127.293

Setup at ``func`` SS meets its goal by 0.018 ps; the rebuilt layout is the same byte for byte, so the
figure repeats.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - r25 (baseline)
     - r33
     - r38
   * - setup slack, ``func`` SS / TT / FF (ps)
     - +29.6 / +126.8 / +170.0
     - +24.3 / +124.4 / +169.4
     - +24.6 / +120.9 / +168.8
   * - setup slack, ``shift`` SS / TT / FF (ps)
     - +3,143.2 / - / +3,572.4
     - +3,147.4 / - / +3,574.0
     - +3,147.0 / +3,421.9 / +3,574.3
   * - hold slack, ``func`` SS / TT / FF (ps)
     - +21.2 / +12.3 / +6.8
     - +6.8 / +4.7 / +3.3
     - +16.6 / +7.6 / +3.6
   * - hold slack, ``shift`` SS / TT / FF (ps)
     - +21.2 / +12.3 / +6.8
     - +6.0 / +3.3 / +1.5
     - +16.6 / +7.6 / +2.8
   * - hold buffers (project's check; r24, r33, r38)
     - 6,923 (3.84% of cell area)
     - 2,651 (1.31%)
     - 2,858 (1.41%)
   * - of which scan shift / SRAM / trace / port / functional (``make hold-classes``, r24, r33, r37)
     - 1,199 / 0 / 1,906 / 3,516 / 302
     - 1,032 / 0 / 178 / 1,056 / 385
     - 1,042 / 0 / 366 / 1,058 / 392
   * - hold buffers added by the routed stage
     - 448
     - 1
     - 208
   * - clock latency / port skew (ps)
     - 301.0 / 23.2
     - 323.9 / 20.5
     - 323.9 / 20.5
   * - insertion / nominal skew at SS (project's check, ps)
     - 311.0 / 38.3
     - 331.9 / 35.0
     - 331.9 / 35.1
   * - clock slew (ps)
     - 34.3
     - 37.2
     - 36.8
   * - power on the workload (mW)
     - 128.78
     - 128.82
     - 127.29
   * - of which clock / sequential / combinational / SRAM (mW)
     - 10.18 / 27.33 / 23.50 / 67.78
     - 10.99 / 28.03 / 22.03 / 67.77
     - 10.97 / 27.47 / 21.09 / 67.77
   * - IR drop, worst rail
     - 1.58%
     - 1.58%
     - 1.57%
   * - SLVT share of cells
     - 10.6%
     - 14.2%
     - 3.5%
   * - cell area (um2)
     - 15,750
     - 15,541
     - 15,557

The routed stage's 208 hold buffers pad ends to its 18 ps target at SS, which the slack goals at SS
ask for (run r35); on the same routed database the repair of failing ends alone added one (run r33).
The offsets realized per pin and the clock arrivals are in the skew schedule and integration notes.
