r31: CI on a clean clone of release 1.2
=======================================

``bash .ci/run`` with ``CI=true`` on a clean clone of commit 0e39bb0 in a folder beside the locked
copies, with an empty ``build/``, while the release run (run r30) built the same layout and started
its sign-off on the same machine. It took 23 minutes 25 seconds (19:45:43 to 20:09:08), against an aim
of 30 minutes.

.. code-block:: text

   PASS synth (24 s)
   PASS equiv-fault (165 s)
   PASS place (88 s)
   PASS check-flow-place (6 s)
   PASS check-flow-bad (6 s)
   PASS check-floorplan (5 s)
   PASS check-floorplan-bad (7 s)
   PASS route (796 s)
   PASS early (796 s)
   PASS check-flow-route (14 s)
   PASS equiv-routed (48 s)
   PASS readback (130 s)
   PASS function
   PASS mutant-proof (29 s)
   PASS mutant-proof-bad (4 s)
   PASS checks (39 s)
   PASS checks-bad (43 s)
   17 passed, 0 failed

The ECO's steps left CI with the fold, and the clock-tree stage now builds up to three trees, so the
route step (clock tree to GDS) takes 13 minutes. The final DEF is byte for byte run r29's (SHA-256
prefix 72676e59bcac33a0). The cell check printed ``GOAL hold_buffers 2.08% of cell area, goal at most
2.0%: missed``, which fails nothing, since the specification's 7% is the pass mark.
