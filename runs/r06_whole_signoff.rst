r06: whole sign-off of the routed layout
========================================

``signoff run signoff/sorella_llr.toml`` on the routed layout of r04 (``build/flow/final.def`` and
``final.gds``), both modes, at SS, TT and FF, with extracted parasitics, on 8 cores. It took 90 minutes,
most of it in the timing audit, which asks the timer about each of the 3,776 ports twice in each mode
and corner.

.. code-block:: text

   PASS  slack        36 of 36 items passed, 704 s
   PASS  electrical   13 of 13 items passed, 696 s
   PASS  clocks       13 of 13 items passed, 5399 s
   PASS  sdc          22 of 22 items passed, 5405 s
   PASS  constrained  19 of 19 items passed, 5400 s
   PASS  exceptions   3 of 3 items passed, 5398 s
   PASS  drc          3 of 3 items passed, 2380 s
   PASS  lvs          7 of 7 items passed, 683 s
   PASS  gatesim      22 of 22 items passed, 1973 s
   PASS  equiv        6 of 6 items passed, 549 s
   PASS  rtl          7 of 7 items passed, 1113 s
   PASS  crossings    8 of 8 items passed, 329 s
   PASS  ir           2 of 2 items passed, 2187 s
   ERROR record       0 of 1 items passed, 0 s
         error run: runs/signoff.csv has no row for sorella_llr: run once with --record, and commit it
   SIGNOFF FAIL sorella_llr (not signed off): 28 passed; failed: record; not applicable: frozen,
   antenna, rebuilt, levels, faults

The other passing checks were lock, size, structure, placement, grid, bench, macros, coverage,
parasitics, corners, routing, power, mutants and goals.

.. list-table:: Main figures
   :header-rows: 1

   * - Figure
     - Value
   * - setup slack, ``func`` SS / TT / FF
     - +36.9 / +141.2 / +178.9 ps
   * - hold slack, ``func`` SS / TT / FF
     - +19.1 / +11.5 / +6.2 ps
   * - hold slack, ``shift`` FF
     - +5.6 ps
   * - clock latency, skew, port skew, clock slew at TT
     - 300 ps, 36 ps, 23 ps, 32.6 ps
   * - power on the workload at TT
     - 130.5 mW (clock 10.7, sequential 27.7, combinational 24.3, SRAMs 67.8)
   * - IR drop, fed over the M9 block pins
     - 2.84% (19.9 mV)
   * - router markers, DRC violations
     - 0, 0
   * - placed cells, cell area
     - 99,919, 16,122 um2
   * - wire length
     - 910,710 um

Diagnosis and next steps:

- ``record`` fails because ``runs/signoff.csv`` did not exist yet. A whole run with ``--record`` takes
  another 90 minutes; run r08 records the figures of the faster checks.
- ``ir`` passed here because this run fed the grid over all its M9 block pins, which spreads the supply
  over every strap. The same grid fed at bump positions misses the limit (run r07), so the pass does
  not stand for a real supply.
- The slack is the smallest on the fabric receive path (``fab_rx_ready`` to the store's
  ``fab_rx_valid`` register, +36.9 ps at SS) and on hold into scan inputs at FF (+5.6 ps). The
  fabric registers stand up to 69 um from their pins (run r03), which is where setup margin would come
  from.

The CI run on a clean clone of the repository (run r09) rebuilt the same layout from the sources and
gave the same flow figures, to the picosecond: setup +21.1 ps at SS, hold +6.2 ps at FF, insertion
308.5 ps, skew 35.6 ps, 5.35% hold buffers, 12.98% SLVT, no router marker. Its steps all passed (the two equivalence steps are shown under their present names):

.. code-block:: text

   PASS synth (27 s)              PASS early (466 s)
   PASS equiv-fault (174 s)       PASS route (582 s)
   PASS place (80 s)              PASS check-flow-route (9 s)
   PASS check-flow-place (6 s)    PASS equiv-routed (47 s)
   PASS check-flow-bad (7 s)      PASS function
   PASS check-floorplan (4 s)     PASS checks (31 s)
   PASS check-floorplan-bad (6 s) PASS checks-bad (36 s)
   14 passed, 0 failed
