r58: CI on a clean clone of release 1.3.1
=========================================

``bash .ci/run`` on a clean clone of commit a661fd3, beside the release run r57, which shared the
machine's cores. It passed 18 of 18 steps in 1,115 s (18.6 minutes), against an aim of 30 minutes.

.. code-block:: text

   PASS synth (12 s)
   PASS equiv-fault (96 s)
   PASS place (52 s)
   PASS check-flow-place (2 s)
   PASS check-flow-bad (4 s)
   PASS check-floorplan (2 s)
   PASS check-floorplan-bad (3 s)
   PASS route (759 s)
   PASS early (759 s)
   PASS check-flow-route (6 s)
   PASS equiv-routed (28 s)
   PASS readback (92 s)
   PASS function
   PASS bench-bad
   PASS mutant-proof (16 s)
   PASS mutant-proof-bad (2 s)
   PASS checks (20 s)
   PASS checks-bad (21 s)
   18 passed, 0 failed

The function step is sign-off's lock, design, coverage, bench and mutants checks. The bench ran its
twelve runs, ``replay_timeout`` among them. Coverage is 100% of lines (593 of 593) and 99.6% of
branches (278 of 279, the else branch at ``llr_retry_ctrl.v`` line 115 not taken), and the mutants
check caught 29 of 30 and 20 of 20 in control logic, as in release 1.2. ``make bench-bad`` failed each
of the four deliberate bugs in its run:

.. code-block:: text

   PASS bench_bad: run nak_positions failed on tests/cases/bench_bad/nak_bit_stays.patch
   PASS bench_bad: run reset_link failed on tests/cases/bench_bad/rx_valid_past_reset.patch
   PASS bench_bad: run reset_link failed on tests/cases/bench_bad/ready_after_reset.patch
   PASS bench_bad: run replay_timeout failed on tests/cases/bench_bad/timer_during_replay.patch

The read-back step built the views with their port margins and ran the bad case, which failed on each
broken view, the port made 5 ps optimistic among them. The placed-design gate passed through the row
``flow-8_place-setup-slack`` of ``tb/pending``. The final DEF, netlist, GDS and SPEF and the LEF have
the SHA-256 prefixes d9d26fb9281da705, 04c482311746e0dd, adab727bf47df4db, ffc62e0486f3f513 and
860d36d6766aa868, the same as run r50's.
