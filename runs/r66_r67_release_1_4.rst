r66 and r67: release 1.4's release run and CI
=============================================

Run r66 was ``make signoff SIGNOFF_FLAGS=--record`` on a clean clone of commit 3ec925c, at 4 threads for
the flow and 8 jobs for sign-off, in 67 minutes. Run r67 was CI (``bash .ci/run``) on another clean
clone of 3ec925c beside it, in 17 minutes.

r66
---

The rebuilt layout is run r63's byte for byte: the final DEF, netlist, GDS and SPEF have the SHA-256
prefixes d5a1d3fa5e6015f1, 3105e336c8b2b4e8, 594d6aceacbd5d7e and 322a0b7e943b134e, and the views' LEF
860d36d6766aa868, release 1.3's. Sign-off's verdict:

.. code-block:: text

   PASS  gatesim      24 of 24 items passed, 1184 s
   PASS  mutants      2 of 2 items passed, 1345 s
   PASS  clocks       13 of 13 items passed, 3149 s
   PASS  goals        12 of 12 items passed, 0 s
   SIGNOFF PASS sorella_llr: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Its figures are those that sign-off's checks read on run r63's layout. ``runs/signoff.csv`` now holds
them:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - 1.4 (r66)
     - 1.3 (r51)
   * - worst setup, worst hold (ns)
     - 0.007113, 0.001638
     - 0.004838, 0.000777
   * - power on the workload (mW)
     - 130.498
     - 131.425
   * - synthesized cells (sign-off's count)
     - 78,800
     - 76,846
   * - cell area (um2)
     - 15,600.7
     - 15,569.2
   * - wire length (um)
     - 922,417
     - 897,054
   * - timed endpoints
     - 93,310
     - 92,990

IR drop is 1.54% on VDD and 1.61% on VSS, and port skew 24.9 ps. The project's checks beside it passed
with run r63's figures: reset and scan, the clock tree (344.9 ps late, skew 32.0 ps, largest offset
error 15.0 ps at SS and 10.9 ps at FF), and the cells (hold buffers 0.77%, SLVT 3.47%). The read-back
passed at SS, TT and FF, and the latency check read 7 cycles from a NAK to the replay and 6 from the
last ACK to the release. Sign-off's bench, gate-level bench and mutants ran the testbench of commit
f8969b2, with the accesses taken at the first edge after the AHB reset.

r67
---

CI passed 19 of 19 steps. Coverage is 100% of lines and 99.65% of branches (286 of 287, the replay
timer's saturation left), and mutants 29 of 30 and 20 of 20 in control. The control mutant that run
r65 left alive is caught, and the one left over all modules is the store's head update that ``make
mutant-proof`` proves equivalent. The eight deliberate bugs each failed their run, and ``timeout_zero``
passed.
