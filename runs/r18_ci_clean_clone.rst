r18: CI with the ECO on a clean clone
=====================================

``.ci/run`` on a fresh clone of commit 092743f (a commit of an earlier history that was not kept; this
history holds the files as they stood at that history's end) with an empty ``build/``, while run r17 was
in its checks beside it on the same machine. It took 2,348 s (39 minutes) and passed: 21 passed, 0
failed. The release's layout and the ECO's are byte for byte those of the working tree (DEF by
checksum).

.. code-block:: text

   PASS eco-src (0 s)
   PASS synth (33 s)
   PASS equiv-fault (215 s)
   PASS place (121 s)
   PASS check-flow-place (6 s)
   PASS check-flow-bad (6 s)
   PASS check-floorplan (3 s)
   PASS check-floorplan-bad (6 s)
   PASS route (1251 s)
   PASS early (1251 s)
   PASS check-flow-route (8 s)
   PASS equiv-routed (54 s)
   PASS readback (144 s)
   PASS eco-synth (23 s)
   PASS eco-layout (330 s)
   PASS check-flow-eco (13 s)
   PASS equiv-eco (51 s)
   PASS function
   PASS eco_function
   PASS checks (39 s)
   PASS checks-bad (44 s)
   21 passed, 0 failed

The early sign-off now runs beside the route, which took 1,251 s here against 1,015 s in run r14 with
the other run's load. The ECO adds about 7 minutes (synthesis, the layout stages, the flow gates on
the ECO's database and the equivalence of its netlist with the patched RTL), so CI ends a few minutes
past the 35 it aims at. The ECO's flow gates:

.. code-block:: text

   PASS flow-setup-slack: SS 35.3 ps
   PASS flow-hold-slack: SS 19.8 ps FF 6.4 ps
   PASS flow-unrouted: 0 nets
   PASS flow-router-drc: 0 markers

``lock`` is not applicable in either function step, since the clone stands outside the project's
folder and the locked copies are not found there.
