r15: release 1.0, make signoff on a clean clone
================================================

Release 1.0 is commit d022cbd. A fresh clone of it, with an empty ``build/`` (a link to an empty
folder), ran ``make signoff``: synthesis, the flow to GDS and the views on 8 threads, the whole
sign-off, then the project's checks and the read-back of the views on the same layout. The layout it
built is byte for byte that of r12 and r14 (DEF, GDS, netlist and SPEF by checksum).

The run started at 02:27:03 UTC at commit d022cbd, and make exited with 0 after 7,140 s (1 hour 59
minutes) at 04:26:03 UTC: about 20 minutes of synthesis, flow and views, 91 minutes of sign-off, and
two minutes of project checks and read-back.

Sign-off:

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   N/A   lock         there is no ../shared/lock, so nothing was compared
   N/A   antenna      the kit has no antenna rules
   PASS  size         2 of 2 items passed, 88 s
   PASS  placement    4 of 4 items passed, 97 s
   PASS  structure    7 of 7 items passed, 121 s
   PASS  design       14 of 14 items passed, 121 s
   PASS  grid         7 of 7 items passed, 157 s
   PASS  bench        16 of 16 items passed, 253 s
   PASS  coverage     3 of 3 items passed, 274 s
   PASS  crossings    7 of 7 items passed, 301 s
   PASS  macros       7 of 7 items passed, 523 s
   PASS  lvs          7 of 7 items passed, 616 s
   PASS  parasitics   3 of 3 items passed, 675 s
   PASS  electrical   13 of 13 items passed, 676 s
   PASS  corners      11 of 11 items passed, 684 s
   PASS  slack        36 of 36 items passed, 684 s
   PASS  equiv        6 of 6 items passed, 1069 s
   PASS  rtl          7 of 7 items passed, 1189 s
   PASS  gatesim      22 of 22 items passed, 2005 s
   PASS  power        4 of 4 items passed, 2131 s
   PASS  routing      6 of 6 items passed, 2285 s
   PASS  drc          3 of 3 items passed, 2614 s
   PASS  ir           2 of 2 items passed, 2643 s
   PASS  mutants      2 of 2 items passed, 2697 s
   PASS  exceptions   3 of 3 items passed, 5584 s
   PASS  clocks       13 of 13 items passed, 5586 s
   PASS  constrained  19 of 19 items passed, 5586 s
   PASS  sdc          22 of 22 items passed, 5591 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        3 of 3 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       20 of 20 items passed, 0 s
   figures: bench_frames_per_kcycle=125 bench_cycles=7069 bench_nak_to_replay_cycles=7 bench_oneway_frames_per_kcycle=125 bench_ack_to_release_cycles=6 synth_cells=77295 die_area_um2=35884 core_area_um2=34264 cell_area_um2=15995 wire_length_um=9.2276e+05 power_mw=130.6 period_ns=0.7407 setup_slack_ns=0.040308 hold_slack_ns=0.006429 timed_endpoints=92990 exceptions=12 excepted_endpoints=142 max_delays_ns=2.74
   SIGNOFF PASS sorella_llr: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

Project checks and read-back:

.. code-block:: text

   PASS reset: every control output known after reset
   PASS reset: every control output known after reset
   FIGURE scan_chains_failed 0 of 22
   PASS scan: every chain shifts in 1037 cycles or fewer
   PASS schedule_match *u_replay_ram.u_sram/clk matches 10 pins
   PASS insertion_clk_link 313.6 ps, limit 380 (late arrival with derate 340.8 ps)
   PASS skew_clk_link 35.2 ps over 21760 nominal sinks, limit 60 (earliest g_link[3].u_link.u_store.g_slot[5].data[5]$_DFF_P_/CLK 278.4, latest g_link[0]
   PASS insertion_clk_ahb 147.7 ps, limit 380 (late arrival with derate 159.6 ps)
   PASS skew_clk_ahb 2.9 ps over 129 nominal sinks, limit 60 (earliest u_ahb_port.hreadyout_q$_SDFFE_PP0P_/CLK 144.9, latest u_reg_crossing.ahb_rdata[23]
   0 failed
   PASS hold_buffers 4.04% of cell area, limit under 7% (7516 cells named hold<number>, 646.8 of 15994.6 um2; 0 other delay cells)
   PASS slvt 14.66% of cells, limit 28% (14219 of 96998; 13.19% of cell area)
   0 failed
   PASS nak_to_replay_cycles: 7 cycles at most, limit 9 (1 runs, largest in run.test=nak_positions.log)
   PASS ack_to_release_cycles: 6 cycles at most, limit 6 (1 runs, largest in run.test=barrier.log)
   model SS: 3774 ports compared, 2 exempt, 20 untimed on both sides, worst setup difference +5.90 ps (fab_tx_valid[8]), worst hold difference +2.35 ps (
   model FF: 3774 ports compared, 2 exempt, 20 untimed on both sides, worst setup difference +4.05 ps (fab_tx_valid[9]), worst hold difference +2.25 ps (
   outline 180.576 by 198.720 um in both
   pins 3800 in the LEF with 3831 shapes, 3800 in the GDS, 0 faults, 10.3 s

The clock-tree check's offset items passed at both corners as in r12 (largest error 5.9 ps at SS,
4.0 ps at FF). Every figure agrees with the README's, which come from r12 and r13 on the same layout;
``record`` compared the run with ``runs/signoff.csv`` of r13 and passed on all 20 figures.

``lock`` is not applicable here because the clone stands outside the project's own folder, where the
locked copies are not found; run r13, in the project's folder, passed it on the same files.
