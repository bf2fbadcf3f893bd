r25: whole sign-off of the baseline, recorded
=============================================

``signoff run signoff/sorella_llr.toml -j 8 --record --out build/signoff/full`` on the layout of run
r24 (the folded RTL through release 1.1's flow), in both modes at SS, TT and FF with extracted
parasitics. It took 5,662 s (94 minutes).

.. code-block:: text

   PASS  slack        36 of 36 items passed, 819 s
   PASS  routing      6 of 6 items passed, 2251 s
   PASS  power        4 of 4 items passed, 2274 s
   FAIL  gatesim      11 of 22 items passed, 2797 s
           fail final/test=workload: fails from seed1: BENCH FAIL: 1 errors in run workload, after: ERROR
           workload cycle 3: link 4 delivered 08bd6ad62f042c10, which no source sent or which was delivered before
           (and the same in the ten other runs of the final netlist from random start 1)
   PASS  ir           2 of 2 items passed, 2819 s
   FAIL  drc          3 of 4 items passed, 3011 s
           fail rule/V0.M1.AUX.3: 2 of 'V0 must exactly be the same width as M1 along the direction
           perpendicular to the M1 length' at (13.15, 149.71) in sorella_llr, (165.46, 105.70) in
           sorella_llr; stock blocks have none
           note: the deck ran on 76 of the die's 380 windows; --seed draws others
   PASS  clocks       13 of 13 items passed, 5652 s
   PASS  sdc          22 of 22 items passed, 5662 s
   SIGNOFF FAIL sorella_llr (not signed off): 26 passed; failed: gatesim, drc; not applicable: frozen,
   antenna, rebuilt, levels, faults, record

The baseline is therefore not signed off, and the unchanged flow no longer closes on the folded
netlist. Every other check passed, and these figures are the "before" of release 1.2:

.. list-table::
   :header-rows: 1

   * - Figure
     - r25
     - r13 (release 1.0)
   * - setup slack, ``func`` SS / TT / FF (ps)
     - +29.6 / +126.8 / +170.0
     - +40.3 / +128.8 / +171.4
   * - hold slack, SS / TT / FF, both modes (ps)
     - +21.2 / +12.3 / +6.8
     - +19.3 / +11.8 / +6.4
   * - clock latency / skew / port skew (ps)
     - 301.0 / 38.7 / 23.2
     - 309 / 38.6 / 26.1
   * - power on the workload (mW)
     - 128.78
     - 130.6
   * - of which clock / sequential / combinational / SRAM (mW)
     - 10.18 / 27.33 / 23.50 / 67.78
     - 10.59 / 27.78 / 24.44 / 67.78
   * - IR drop (worst rail)
     - 1.58%
     - 1.59%
   * - cell area (um2)
     - 15,750
     - 15,995

Both failures and their causes:

- **drc.** The two markers lie on the M1 pins of ``remap19359`` (AO22x1) and ``_128342_`` (OR2x2),
  where the router reached one pin at two access points 36 nm apart and joined them with a short M1
  segment across the cell's V0. The router counts no violation there, and stock blocks route no signal
  wire on M1. The flow now routes signals on M2 to M7 only and reaches M1 pins through vias. The
  deck judged 76 of the 380 windows, so the others were not checked in this run.
- **gatesim.** From random start 1 the final netlist shows ``fab_rx_valid`` and a flit on link 4 in
  clk_link cycle 3, before the power-up reset acts: the interface note clears the port outputs from
  the fifth clock edge after ``rst_link_n`` falls, and the reset is low from time 0. The bench's sink
  judges every cycle, while its trace monitor skips the cycles before the fifth edge. Starts 2 and 3,
  the all-ones start and the synthesized netlist from every start pass. The bench is locked, so the
  item can only be listed as a miss, not mended; the random start values follow the netlist, and a
  later netlist may pass or fail by chance.

The hold buffers' power by class (``scripts/hold_power.py`` on this run's power table and run r24's
classes) gives the saving that release 1.2 aims at:

.. code-block:: text

   class         buffers  internal_uW switching_uW   leakage_uW     total_uW
   functional        302          9.9          3.3          0.1         13.3
   port             3516        728.9        214.4          0.4        943.7
   scan_shift       1199         42.0         12.5          0.1         54.6
   trace_bus        1906        994.1        270.6          0.2       1264.9
   total            6923       1774.9        500.8          0.8       2276.5
