r23: CI on a clean clone, with the mutant proof
===============================================

``.ci/run`` on a fresh clone of commit 1bd1209 with an empty ``build/``, standing beside the locked
copies, while run r20 was in the release's sign-off beside it. It took 33 minutes (14:17 to 14:50) and
passed: 23 passed, 0 failed. Both layouts are byte for byte those that r20 and r21 built (DEF, GDS,
netlist and SPEF of each, by SHA-256).

.. code-block:: text

   PASS eco-src (0 s)
   PASS synth (22 s)
   PASS equiv-fault (153 s)
   PASS place (99 s)
   PASS check-flow-place (6 s)
   PASS check-flow-bad (7 s)
   PASS check-floorplan (4 s)
   PASS check-floorplan-bad (6 s)
   PASS route (1036 s)
   PASS early (1036 s)
   PASS check-flow-route (10 s)
   PASS equiv-routed (45 s)
   PASS readback (101 s)
   PASS eco-synth (22 s)
   PASS eco-layout (286 s)
   PASS check-flow-eco (9 s)
   PASS equiv-eco (44 s)
   PASS function
   PASS eco_function
   PASS mutant-proof (24 s)
   PASS mutant-proof-bad (2 s)
   PASS checks (37 s)
   PASS checks-bad (43 s)
   23 passed, 0 failed

``lock`` passed in both function steps. The two new steps are the mutant proof of run r22 and its
failing case.
