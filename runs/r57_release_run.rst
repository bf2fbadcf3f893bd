r57: release 1.3.1
==================

``make signoff SIGNOFF_FLAGS=--record`` on a clean clone of commit a661fd3, beside the CI run r58. It
took 3,815 s (63.6 minutes), rebuilt release 1.3's layout byte for byte and printed

.. code-block:: text

   SIGNOFF PASS sorella_llr: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The final DEF, netlist, GDS and SPEF have the SHA-256 prefixes d9d26fb9281da705, 04c482311746e0dd,
adab727bf47df4db and ffc62e0486f3f513, and the LEF 860d36d6766aa868, those of runs r50 and r51, found
by ``sha256sum`` on the clone's build folder. The 18 figures that the run recorded in
``runs/signoff.csv`` are r51's to the last digit, so the file did not change.

.. code-block:: text

   PASS  bench        17 of 17 items passed, 133 s
   PASS  coverage     3 of 3 items passed, 155 s
   PASS  slack        36 of 36 items passed, 630 s
   PASS  power        4 of 4 items passed, 788 s
   PASS  ir           2 of 2 items passed, 1137 s
   PASS  gatesim      24 of 24 items passed, 1236 s
   PASS  drc          3 of 3 items passed, 1351 s
   PASS  mutants      2 of 2 items passed, 1426 s
   PASS  clocks       13 of 13 items passed, 2893 s
   PASS  sdc          22 of 22 items passed, 2899 s
   PASS  goals        12 of 12 items passed, 0 s

The bench and the gate-level bench ran the twelve runs, ``replay_timeout`` among them, the gate-level
runs on the synthesized and on the routed netlist from sign-off's four starts each. The goals are
those of release 1.3, met with r51's figures: setup +4.838 ps at ``func`` SS and +133.2 ps at FF, hold
+0.777 ps at FF in both modes, power 131.42 mW against 133.3. Sign-off's clocks check gives the port
registers of ``clk_link`` a mean latency of 351.4 ps at SS and a port skew of 15.0 ps (limit 35.7),
which r51's folder no longer had. IR drop is 1.53% on VDD and 1.61% on VSS.

The project's checks passed beside it (clock tree, reset, scan, cells, latency), with the figures of
run r54: insertion 366.1 ps and skew 22.4 ps at SS, largest offset error 11.3 ps at SS and 8.7 ps at
FF, hold buffers 1.83% of cell area, SLVT 4.38% of cells, 22 chains of at most 1,037 flops. The
read-back of the views with their port margins passed at SS, TT and FF, as in run r54:

.. code-block:: text

   model SS: 3774 ports compared, 2 exempt, 20 untimed on both sides, worst setup optimistic +0.19 ps (bar_close), setup pessimistic -3.09 ps (scan_in[19]), hold optimistic +0.47 ps (fab_tx_data[279]), hold pessimistic -0.71 ps (fab_rx_data[355]), limits 2.0 ps optimistic and 12.0 ps either way, PASS
   model FF: 3774 ports compared, 2 exempt, 20 untimed on both sides, worst setup optimistic +0.18 ps (bar_close), setup pessimistic -3.12 ps (scan_in[19]), hold optimistic +0.36 ps (fab_tx_data[279]), hold pessimistic -0.28 ps (fab_rx_ready[2]), limits 2.0 ps optimistic and 12.0 ps either way, PASS
   PASS LEF and GDS agree on pins and outline

The hand-off views of release 1.3.1 are this run's ``build/flow/views/``. They differ from release
1.3's only in the three Liberty models, which carry the port margins.
