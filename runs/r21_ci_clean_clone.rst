r21: CI on a clean clone
========================

``.ci/run`` on a fresh clone of commit 69fa362 with an empty ``build/``, standing beside the locked
copies, while run r20 (``make signoff`` on another clone) built its layouts beside it. It took 33
minutes (13:02 to 13:35) and passed: 21 passed, 0 failed. Both layouts are byte for byte those that r20
built (DEF, GDS, netlist and SPEF of each, by SHA-256; the first 16 hex digits are in r20).

.. code-block:: text

   PASS eco-src (0 s)
   PASS synth (23 s)
   PASS equiv-fault (154 s)
   PASS place (114 s)
   PASS check-flow-place (5 s)
   PASS check-flow-bad (6 s)
   PASS check-floorplan (5 s)
   PASS check-floorplan-bad (6 s)
   PASS route (1083 s)
   PASS early (1084 s)
   PASS check-flow-route (10 s)
   PASS equiv-routed (47 s)
   PASS readback (113 s)
   PASS eco-synth (22 s)
   PASS eco-layout (276 s)
   PASS check-flow-eco (10 s)
   PASS equiv-eco (50 s)
   PASS function
   PASS eco_function
   PASS checks (39 s)
   PASS checks-bad (40 s)
   21 passed, 0 failed

``lock`` passed in both function steps (3 of 3 and 2 of 2 items). The ECO's flow gates:

.. code-block:: text

   PASS flow-setup-slack: SS 35.3 ps
   PASS flow-hold-slack: SS 19.8 ps FF 6.4 ps
   PASS flow-unrouted: 0 nets
   PASS flow-router-drc: 0 markers
   PASS flow-router-drc: 0 markers

The mutant proof (run r22) was added to CI after this run; run r23 runs it.
