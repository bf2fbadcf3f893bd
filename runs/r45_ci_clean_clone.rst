r45: CI on a clean clone with the corrected bench
=================================================

``bash .ci/run`` on a clean clone of commit 2265008 (the corrected bench, its deliberate bugs in CI and
the record of run r43) in a folder beside the locked copies, with an empty ``build/``, while the release
run (run r44) built the same layout on the same machine. It took 25 minutes 2 seconds (1,502 s), against
an aim of 30 minutes; run r41, alone on the machine, took 19 minutes.

.. code-block:: text

   PASS synth (16 s)
   PASS equiv-fault (126 s)
   PASS place (78 s)
   PASS check-flow-place (4 s)
   PASS check-flow-bad (6 s)
   PASS check-floorplan (3 s)
   PASS check-floorplan-bad (3 s)
   PASS route (1101 s)
   PASS early (1101 s)
   PASS check-flow-route (7 s)
   PASS equiv-routed (32 s)
   PASS readback (68 s)
   PASS function
   PASS bench-bad
   PASS mutant-proof (16 s)
   PASS mutant-proof-bad (2 s)
   PASS checks (19 s)
   PASS checks-bad (21 s)
   18 passed, 0 failed

The new step, ``bench-bad``, ran beside the flow and each of its three deliberate bugs failed its run:

.. code-block:: text

   PASS bench_bad: run nak_positions failed on tests/cases/bench_bad/nak_bit_stays.patch
   PASS bench_bad: run reset_link failed on tests/cases/bench_bad/rx_valid_past_reset.patch
   PASS bench_bad: run reset_link failed on tests/cases/bench_bad/ready_after_reset.patch

The function checks read bench 16 of 16, coverage 100% of lines and 99.6% of branches, and mutants
29 of 30 and 20 of 20. The route step took 1,101 s against 850 s in run r39, because the release run's
sign-off shared the cores. The layout is byte for byte that of runs r38 and r44 (final DEF, netlist, GDS
and SPEF with SHA-256 prefixes 69ed41ad3f107497, e8cc5ab2f8b75c55, f855d70eeb542a53 and
753de20773f66569).
