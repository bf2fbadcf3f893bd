r17: whole sign-off of the ECO with --record
============================================

``signoff run signoff/sorella_llr_eco.toml -j 8 --record`` on the r16 layout at commit 092743f (a commit
of an earlier history that was not kept; this history holds the files as they stood at that history's
end), while run r18 (CI on a clean clone) ran beside it for its first 40 minutes. It took 97 minutes and
passed:

.. code-block:: text

   SIGNOFF PASS sorella_llr_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

``record`` is not applicable in a run that writes the figures; it wrote the configuration's 18 rows
into ``runs/signoff.csv``, beside release 1.0's. A first start of this run was stopped after 14
minutes, because a make target rebuilt the ECO's layout under it.

Frozen check and goals
----------------------

.. code-block:: text

   pass ports, pins, pin_order, outline, placement, clock_tree: 0 changes
   pass layer/M8, layer/M9, layer/V7, layer/V8: 0 changes
   pass listed: 0 frozen.except names that match no change
   note: placement: frozen.except allows 41 changes
   figures: cells_added=38 cells_removed=41 cells_resized=0 cells_moved=0 nets_rerouted=5495
   cells_added 38 (at most 70), cells_removed 41 (at most 41), cells_moved 0 (at most 0)
   setup_slack_ns 0.037831 (at least 0.035308), hold_slack_ns 0.006429 (at least 0.001429)

Release 1.0 against 1.1
-----------------------

.. list-table:: Sign-off figures, r13 (1.0) and r17 (1.1)
   :header-rows: 1

   * - Figure
     - 1.0
     - 1.1
   * - setup ``func`` SS / TT / FF (ps)
     - +40.3 / +128.8 / +171.4
     - +37.8 / +128.4 / +170.9
   * - hold ``func`` SS / TT / FF (ps)
     - +19.3 / +11.8 / +6.4
     - +19.3 / +11.8 / +6.4
   * - setup ``shift`` SS (ps)
     - +3,008.3
     - +3,007.7
   * - clock latency, skew, port skew, clock slew (ps)
     - 309.2, 38.6, 26.1, 31.6
     - 309.2, 38.6, 26.1, 31.6
   * - synthesized cells (sign-off's ``synth_cells``)
     - 77,295
     - 76,692
   * - cell area, wire length
     - 15,994.6 um2, 922,757 um
     - 15,994.7 um2, 923,134 um
   * - power on the workload (TT)
     - 130.6 mW
     - 130.6 mW
   * - IR drop VDD / VSS
     - 1.52% / 1.59%
     - 1.52% / 1.59%
   * - coverage, lines / branches
     - 100% / 99.6%
     - 100% / 99.6% (278 of 279)
   * - mutants
     - 29 of 30, 20 of 20
     - 29 of 30, 20 of 20
   * - DRC violations, router violations
     - 0, 0
     - 0, 0

The worst setup path is the same in both, ``fab_rx_ready[6]`` to ``g_link[6].u_link.u_store.head`` at
SS, and lost 2.5 ps to wires that the router moved beside the patch; the goal allows 5. Hold is
unchanged at every corner. The surviving mutant is 1.0's (``store_accept`` stuck at 1), and the one
uncovered branch is the replay timer's saturation.

The bench on the ECO's netlist (``gatesim``, 22 of 22) and the equivalence of that netlist with the
patched RTL's synthesis (``equiv``) and with the patched RTL (``rtl``) all pass.

Testbench patch
---------------

``eco/tb.patch`` adds the checks of the change and changes three expectations that follow from the old
reset value or version, and nothing else:

.. list-table::
   :header-rows: 1

   * - File
     - Where
     - 1.0
     - 1.1
   * - ``llr_ref_pkg.sv``
     - ``TIMEOUT_RESET``: the model's reset value, every ``TIMEOUT`` read after a reset, the timeout
       bounds, the ``registers`` reset-value read, the access cut by the link reset in ``reset_link``
     - 512
     - 320
   * - ``llr_tests.svh``
     - ``registers``: ``LLR_ID`` and ``LLR_ID`` after a write
     - version ``8'h01``
     - ``8'h02``
   * - ``llr_tests.svh``
     - ``reset_link``: the access in the first cycle after the reset
     - version ``8'h01``
     - ``8'h02``

The new checks were seen to fail on the 1.0 RTL with the patched bench (``--only design,bench``: bench
FAIL, 7 of 16 items), for example:

.. code-block:: text

   LLR_ID at 000 reads 4c52010a, 4c52020a expected
   link 0 TIMEOUT after the link reset at 100 reads 00000200, 00000140 expected
   link 1: frame 9 outstanding for 361 cycles with no replay, TIMEOUT is 320

and the exact replay cycle was seen to fail on scratch copies of the RTL with the timer one cycle late
(``timeout replay of frame 63 began in cycle 10388, due in cycle 10387``) and with the reset value at
321. Those runs were made on scratch copies outside the repository and are not repeated by make.
