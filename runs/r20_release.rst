r20: release 1.1, make signoff on a clean clone
===============================================

``make signoff`` on a fresh clone of commit 69fa362, standing beside the locked copies so that
``lock`` is judged, with an empty ``build/``. It started at 13:02 and ended at 16:34 (3 hours 32
minutes) with exit 0 and no failed step. It rebuilt release 1.0 and the ECO on the routed 1.0
database (about 27 minutes, with run r21 building beside it), then ran the two whole sign-offs one
after the other with 8 jobs each: the release's from 13:29 to 15:00 (90 minutes), the ECO's from 15:00
to 16:33 (93 minutes), with the release's project checks and read-back beside the ECO's run. The
machine kept at least 20 GB of its 47 free throughout (sampled every 20 s, run r23's CI included).

Verdict lines:

.. code-block:: text

   SIGNOFF PASS sorella_llr: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS sorella_llr_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

``lock`` and ``record`` passed in both. The layouts, by the first 16 hex digits of their SHA-256,
are the same in r21 and r23, which built them from clean clones of their own:

.. code-block:: text

   release 1.0  final.def  8a112bf24e35a767   final.gds  b7df88b4e6ecf634
                final.v    9d503c937d47fb52   final.spef 88320834cb04db2d
   ECO (1.1)    final.def  2a5e2ad55b9921a1   final.gds  feb4bd656c2416a0
                final.v    4f3a98c2a68607d9   final.spef f33c2afc6aabec1c

The ECO's LEF is byte for byte the release's.

Sign-off figures
----------------

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - release 1.0
     - ECO (1.1)
   * - ``synth_cells``
     - 77295
     - 76692
   * - ``cell_area_um2``
     - 15995
     - 15995
   * - ``wire_length_um``
     - 9.2276e+05
     - 9.2313e+05
   * - ``power_mw``
     - 130.6
     - 130.6
   * - ``setup_slack_ns``
     - 0.040308
     - 0.037831
   * - ``hold_slack_ns``
     - 0.006429
     - 0.006429
   * - ``timed_endpoints``
     - 92990
     - 92990
   * - ``bench_frames_per_kcycle``
     - 125
     - 125
   * - ``bench_nak_to_replay_cycles``
     - 7
     - 7
   * - ``bench_ack_to_release_cycles``
     - 6
     - 6

The ECO's frozen check: ports, pins, pin order, outline, placement, clock tree and the layers M8, M9,
V7 and V8 unchanged; 38 cells added (goal at most 70), 41 removed (at most 41, the listed ones), 0
resized, 0 moved, 5,495 nets rerouted. IR drop 1.52% on VDD and 1.59% on VSS. These are the figures
of run r17.

Project checks and read-back
----------------------------

On both databases, in the same run. The lines are the ECO's; the release's are the same but where
noted. The reset check ran on the patched RTL and on the netlist:

.. code-block:: text

   PASS reset: every control output known after reset
   PASS reset: every control output known after reset
   PASS scan: every chain shifts in 1037 cycles or fewer
   PASS insertion_clk_link 313.6 ps, limit 380
   PASS skew_clk_link 35.2 ps over 21760 nominal sinks, limit 60
   PASS offsets_clk_link_SS 10 scheduled sinks at SS, largest error 5.9 ps
   PASS offsets_clk_link_FF 10 scheduled sinks at FF, largest error 4.0 ps
   PASS hold_buffers 4.04% of cell area, limit under 7%
   PASS slvt 14.66% of cells, limit 28%
   PASS nak_to_replay_cycles: 7 cycles at most, limit 9
   PASS ack_to_release_cycles: 6 cycles at most, limit 6
   model SS: 3774 ports compared, worst setup difference +5.90 ps (fab_tx_valid[8]), tolerance 12.0 ps, PASS
   model FF: 3774 ports compared, worst setup difference +4.01 ps (fab_tx_valid[9]), tolerance 12.0 ps, PASS
   PASS LEF and GDS agree on pins and outline

The release's read-back gave +4.05 ps at FF (``fab_tx_valid[9]``) where the ECO's gave +4.01 ps, and
its cell count for the SLVT share is 96,998 against the ECO's 96,995. The views are written one corner
a session, from constraints without driving cells, and each corner's model is compared with flat
timing at that corner.
