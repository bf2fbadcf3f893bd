r44: release 1.2 signed off with the corrected bench
====================================================

``make signoff SIGNOFF_FLAGS=--record`` on a clean clone of commit 3bf3593 beside the locked copies,
with an empty ``build/``, from 04:16 to 05:28 (1 hour 12 minutes, exit 0). Commit 3bf3593 is release
1.2's sources and flow with the corrected bench of run r42 and the bench's two new deliberate bugs; no
file that builds the layout changed since 0fc4dda. CI ran beside it for its first 25 minutes (run r45),
and the scratch builds of runs r42 and r43 shared the machine at the start.

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   N/A   antenna      the kit has no antenna rules
   PASS  size         2 of 2 items passed, 60 s
   PASS  design       14 of 14 items passed, 65 s
   PASS  placement    4 of 4 items passed, 77 s
   PASS  structure    7 of 7 items passed, 85 s
   PASS  grid         7 of 7 items passed, 114 s
   PASS  equiv        6 of 6 items passed, 195 s
   PASS  crossings    7 of 7 items passed, 306 s
   PASS  coverage     3 of 3 items passed, 309 s
   PASS  bench        16 of 16 items passed, 438 s
   PASS  parasitics   3 of 3 items passed, 502 s
   PASS  electrical   13 of 13 items passed, 504 s
   PASS  slack        36 of 36 items passed, 515 s
   PASS  corners      11 of 11 items passed, 516 s
   PASS  lvs          7 of 7 items passed, 521 s
   PASS  macros       7 of 7 items passed, 539 s
   PASS  power        4 of 4 items passed, 1205 s
   PASS  rtl          7 of 7 items passed, 1235 s
   PASS  routing      6 of 6 items passed, 1350 s
   PASS  ir           2 of 2 items passed, 1468 s
   PASS  gatesim      22 of 22 items passed, 1628 s
   PASS  drc          3 of 3 items passed, 1746 s
   PASS  mutants      2 of 2 items passed, 1823 s
   PASS  exceptions   3 of 3 items passed, 3324 s
   PASS  clocks       13 of 13 items passed, 3326 s
   PASS  constrained  19 of 19 items passed, 3326 s
   PASS  sdc          22 of 22 items passed, 3337 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        12 of 12 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       18 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS sorella_llr: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The flow's stages took 806 s, the recovery stage 379 s of it. The layout is byte for byte that of run
r38 (release 1.2 as first signed off) and of CI in run r45: final DEF, netlist, GDS and SPEF with
SHA-256 prefixes 69ed41ad3f107497, e8cc5ab2f8b75c55, f855d70eeb542a53 and 753de20773f66569, and the
LEF 860d36d6766aa868. The recorded figures equal r38's, so ``runs/signoff.csv`` did not change. The 12
goals read as in r38:

.. code-block:: text

   setup_slack_func_SS_ns 0.024598 (at least 0.02458)     setup_slack_func_FF_ns 0.16885 (at least 0.16504)
   setup_slack_shift_SS_ns 3.147 (at least 3.1382)        setup_slack_shift_FF_ns 3.5743 (at least 3.5674)
   hold_slack_func_SS_ns 0.016578 (at least 0.01622)      hold_slack_func_FF_ns 0.003624 (at least 0.00181)
   hold_slack_shift_SS_ns 0.016578 (at least 0.01622)     hold_slack_shift_FF_ns 0.002841 (at least 0.00181)
   power_mw 127.29 (at most 127.95)                       bench_frames_per_kcycle 125 (at least 124)

The project's checks passed as in r38: reset four-state on RTL and netlist, scan shift through 22
chains in 1,037 cycles or fewer, the clock tree (insertion 331.9 ps, skew 35.1 ps over 18,166 nominal
sinks, offsets within tolerance, largest error 17.4 ps at SS and 11.6 ps at FF), hold buffers 1.41% of
cell area, SLVT 3.46% of cells, and the latencies (NAK to replay 7 cycles, last acknowledgment to release
6). The read-back compared 3,774 ports at each corner, worst +9.59 ps at SS and +5.39 ps at FF, both on
``fab_tx_valid[9]``, against 12 ps.

Gate-level bench from ten random starts
---------------------------------------

Sign-off's gate-level check ran every run on the synthesized and the final netlist from random starts
1 to 3 and from all ones (22 of 22). Its ``.cmd`` for the workload from start 1, with the seed and the
run changed, repeated all eleven runs on the final netlist from starts 4 to 10 with sign-off's own
build of the corrected bench:

.. code-block:: text

   seed 4: 11 of 11 BENCH PASS   seed 5: 11 of 11   seed 6: 11 of 11   seed 7: 11 of 11
   seed 8: 11 of 11              seed 9: 11 of 11   seed 10: 11 of 11

With sign-off's three, release 1.2's final netlist passes from ten random starts in every run. Run
r42 gives the same result from starts 1 to 10 on a build of the same netlist outside sign-off.

What did not run
----------------

The whole sign-off ran once. Starts beyond 10 were not tried, and the synthesized netlist was run from
sign-off's four starts only.
