r13: whole sign-off of the r12 layout, recorded
===============================================

``signoff run signoff/sorella_llr.toml -j 8 --record --out build/signoff/full`` at commit b883c16, on
the layout of run r12, in both modes at SS, TT and FF with extracted parasitics and the IR drop fed at
the chip's bumps. It took 5,477 s (91 minutes); memory peaked at about 23 GB, sampled every 20 s. The
last lines of its output, and the failures in full:

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 0 s
   N/A   antenna      the kit has no antenna rules
   PASS  size         2 of 2 items passed, 80 s
   PASS  structure    7 of 7 items passed, 103 s
   PASS  placement    4 of 4 items passed, 112 s
   PASS  design       14 of 14 items passed, 126 s
   PASS  grid         7 of 7 items passed, 195 s
   PASS  bench        16 of 16 items passed, 196 s
   PASS  coverage     3 of 3 items passed, 233 s
   PASS  crossings    7 of 7 items passed, 321 s
   PASS  macros       7 of 7 items passed, 382 s
   PASS  equiv        6 of 6 items passed, 382 s
   PASS  lvs          7 of 7 items passed, 681 s
   PASS  parasitics   3 of 3 items passed, 692 s
   PASS  electrical   13 of 13 items passed, 692 s
   PASS  slack        36 of 36 items passed, 701 s
   PASS  corners      11 of 11 items passed, 701 s
   PASS  rtl          7 of 7 items passed, 1573 s
   PASS  power        4 of 4 items passed, 1890 s
   PASS  routing      6 of 6 items passed, 2223 s
   FAIL  ir           2 of 3 items passed, 2294 s
           fail pending/*: nothing fails under the pending row sorella_llr:ir: remove the row
   PASS  gatesim      22 of 22 items passed, 2470 s
   PASS  drc          3 of 3 items passed, 2472 s
   PASS  mutants      2 of 2 items passed, 2567 s
   PASS  exceptions   3 of 3 items passed, 5446 s
   PASS  clocks       13 of 13 items passed, 5448 s
   PASS  constrained  19 of 19 items passed, 5449 s
   PASS  sdc          22 of 22 items passed, 5456 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        3 of 3 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   FAIL  record       0 of 1 items passed, 0 s
           fail pending/*: nothing fails under the pending row sorella_llr:record: remove the row

   figures: bench_frames_per_kcycle=125 bench_cycles=7069 bench_nak_to_replay_cycles=7 bench_oneway_frames_per_kcycle=125 bench_ack_to_release_cycles=6 synth_cells=77295 die_area_um2=35884 core_area_um2=34264 cell_area_um2=15995 wire_length_um=9.2276e+05 power_mw=130.6 period_ns=0.7407 setup_slack_ns=0.040308 hold_slack_ns=0.006429 timed_endpoints=92990 exceptions=12 excepted_endpoints=142 max_delays_ns=2.74
   SIGNOFF FAIL sorella_llr (not signed off): 27 passed; failed: ir, record; not applicable: frozen, antenna, rebuilt, levels, faults

Both failures are the pending rows: the ir check passed its two drop items (1.52% on VDD, 1.59% on VSS,
against 3%) and the record check wrote ``runs/signoff.csv``, so nothing failed under either row any
more. Commit d022cbd removes the rows and commits the recorded figures; the release run r15 repeats
the whole sign-off on a clean clone against them.

Main figures from ``report.json``:

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - setup slack, ``func`` SS / TT / FF
     - +40.3 / +128.8 / +171.4 ps
   * - hold slack, SS / TT / FF (``func`` and ``shift`` alike)
     - +19.3 / +11.8 / +6.4 ps
   * - clock latency, skew, port skew, clock slew
     - 309 ps, 38.6 ps, 26.1 ps, 31.6 ps
   * - power on the workload
     - 130.6 mW (SRAMs 67.8 mW with 3 mW each added, clock 10.6 mW, leakage 1.5 mW)
   * - IR drop at the bumps
     - 1.52% VDD, 1.59% VSS (11.1 mV)
   * - cells placed, cell area, utilization
     - 96,998, 15,994.6 um2, 67.7% with taps and macros
   * - wire length, vias, router markers, DRC violations
     - 922,757 um, 987,615, 0, 0
   * - coverage, mutants
     - 100% lines, 99.6% branches; 29 of 30, 20 of 20 in control
   * - bench
     - 125 frames per 1000 cycles, NAK to replay 7 cycles, ACK to release 6 cycles

The crossings check passed with both resets on the plain reset scheme: the ``other`` entry for
``rst_link_n`` to ``ports_off_q`` is gone with the reset bypass cell. The latency check on this run's
bench logs passes (``make checks`` in the release run uses them the same way).
