r39: CI on a clean clone of release 1.2 with power recovery
===========================================================

``bash .ci/run`` on a clean clone of commit 0fc4dda in a folder beside the locked copies, with an
empty ``build/``, while the release run (run r38) built the same layout on the same machine. It took
19 minutes 38 seconds (1,178 s), against an aim of 30 minutes; run r34, before the recovery stage,
took 18 minutes 52 seconds.

.. code-block:: text

   PASS synth (12 s)
   PASS equiv-fault (83 s)
   PASS place (44 s)
   PASS check-flow-place (3 s)
   PASS check-flow-bad (3 s)
   PASS check-floorplan (2 s)
   PASS check-floorplan-bad (2 s)
   PASS route (850 s)
   PASS early (850 s)
   PASS check-flow-route (6 s)
   PASS equiv-routed (27 s)
   PASS readback (80 s)
   PASS function
   PASS mutant-proof (17 s)
   PASS mutant-proof-bad (2 s)
   PASS checks (24 s)
   PASS checks-bad (23 s)
   17 passed, 0 failed

The route step runs from the clock tree to GDS and now holds the recovery stage (306 s in run r37).
Its final DEF, netlist, GDS and SPEF are byte for byte those of runs r37 and r38 (SHA-256 prefixes
69ed41ad3f107497, e8cc5ab2f8b75c55, f855d70eeb542a53 and 753de20773f66569).
