r14: CI on a clean clone
========================

``.ci/run`` on a fresh clone of commit a626ac5 with an empty ``build/``, while run r13 was in its
timing audit. It took 2,019 s (34 minutes) and passed: 15 passed, 0 failed. The routed layout it built
is byte for byte r12's (DEF, GDS, netlist and SPEF by checksum, as a first clean-clone build at b883c16
had already shown, with identical views).

.. code-block:: text

   PASS synth (24 s)
   PASS equiv-fault (156 s)
   PASS place (73 s)
   PASS check-flow-place (5 s)
   PASS check-flow-bad (6 s)
   PASS check-floorplan (4 s)
   PASS check-floorplan-bad (5 s)
   PASS early (447 s)
   PASS route (1015 s)
   PASS check-flow-route (12 s)
   PASS equiv-routed (50 s)
   PASS readback (122 s)
   SIGNOFF PARTIAL sorella_llr (not signed off): 4 passed; not applicable: lock; not run: gatesim, size, equiv, rtl, structure, crossings, frozen, placement, macros, grid, routing, antenna, power, ir, drc, lvs, corners, parasitics, slack, clocks, electrical, sdc, constrained, exceptions, rebuilt, levels, goals, faults, record
   PASS function
   PASS checks (45 s)
   PASS checks-bad (55 s)
   15 passed, 0 failed

The function step's ``lock`` is not applicable in a clone that stands outside the project's own
folder, where the locked copies are not found; the whole sign-off runs (r13, r15) check it.
