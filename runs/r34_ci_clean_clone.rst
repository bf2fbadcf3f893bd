r34: CI on a clean clone of release 1.2
=======================================

``bash .ci/run`` with ``CI=true`` on a clean clone of commit aa0b6f4 in a folder beside the locked
copies, with an empty ``build/``, while the release run (run r33) built the same layout on the same
machine. It took 18 minutes 52 seconds (20:18:21 to 20:37:13), against an aim of 30 minutes.

.. code-block:: text

   PASS synth (19 s)
   PASS equiv-fault (133 s)
   PASS place (63 s)
   PASS check-flow-place (3 s)
   PASS check-flow-bad (5 s)
   PASS check-floorplan (4 s)
   PASS check-floorplan-bad (5 s)
   PASS route (615 s)
   PASS early (615 s)
   PASS check-flow-route (9 s)
   PASS equiv-routed (44 s)
   PASS readback (127 s)
   PASS function
   PASS mutant-proof (29 s)
   PASS mutant-proof-bad (3 s)
   PASS checks (37 s)
   PASS checks-bad (36 s)
   17 passed, 0 failed

The final DEF is byte for byte run r33's (SHA-256 prefix d5d36b43f489a4ae). The route step runs from
the clock tree, which builds two trees, to GDS.
