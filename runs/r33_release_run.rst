r33: release run of 1.2
=======================

``make signoff SIGNOFF_FLAGS=--record`` on a clean clone of commit aa0b6f4 beside the locked copies,
with an empty ``build/``, from 20:18 to 21:55 (1 hour 37 minutes; CI ran beside it for its first
19 minutes, run r34). It built the layout from synthesis (flow stages 603 s) and the views, ran the
whole sign-off with the project's checks and the read-back beside it, and the latency check last.

.. code-block:: text

   PASS  slack        36 of 36 items passed, 808 s
   PASS  power        4 of 4 items passed, 1684 s
   FAIL  gatesim      11 of 22 items passed, 2077 s
           fail final/test=workload: fails from seed2: BENCH FAIL: 3 errors in run workload, after: ERROR
           workload cycle 3: link 0 delivered 53e2a63e0187dde9, which no source sent or which was delivered before
           (and the same in the ten other runs of the final netlist from random start 2)
   PASS  ir           2 of 2 items passed, 2166 s
   PASS  drc          3 of 3 items passed, 2265 s
   PASS  clocks       13 of 13 items passed, 5014 s
   PASS  sdc          22 of 22 items passed, 5021 s
   FAIL  goals        7 of 12 items passed, 0 s
           fail setup_slack_func_SS_ns: 0.024286 (at least 0.02458)
           fail hold_slack_func_SS_ns: 0.00682 (at least 0.01622)
           fail hold_slack_shift_SS_ns: 0.00596 (at least 0.01622)
           fail hold_slack_shift_FF_ns: 0.001472 (at least 0.00181)
           fail power_mw: 128.82 (at most 127.95)
   SIGNOFF FAIL sorella_llr (not signed off): 26 passed; failed: gatesim, goals; not applicable: frozen,
   antenna, rebuilt, levels, faults, record

The project's checks (reset four-state on the RTL and the netlist, scan shift through 22 chains, clock
tree and offsets, hold buffers and SLVT, latencies) and the read-back of the views passed; the make
target failed on the sign-off step alone. The layout is byte for byte CI's (run r34): final DEF, GDS,
netlist and SPEF with SHA-256 prefixes d5d36b43f489a4ae, 46f1f4ca6acff94e, edc9f1b6c320f907 and
266622cbdec53b8d, LEF 860d36d6766aa868 (release 1.1's). Its figures are in ``runs/signoff.csv``.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - r25 (baseline)
     - r33
   * - setup slack, ``func`` SS / TT / FF (ps)
     - +29.6 / +126.8 / +170.0
     - +24.3 / +124.4 / +169.4
   * - hold slack, ``func`` SS / TT / FF (ps)
     - +21.2 / +12.3 / +6.8
     - +6.8 / +4.7 / +3.3
   * - hold slack, ``shift`` SS / TT / FF (ps)
     - +21.2 / +12.3 / +6.8
     - +6.0 / +3.3 / +1.5
   * - hold buffers (project's check; r24 and r33)
     - 6,923 (3.84% of cell area)
     - 2,651 (1.31%)
   * - of which scan shift / SRAM / trace / port / functional
     - 1,199 / 0 / 1,906 / 3,516 / 302
     - 1,032 / 0 / 178 / 1,056 / 385
   * - clock latency / port skew (ps)
     - 301.0 / 23.2
     - 323.9 / 20.5
   * - insertion / nominal skew at SS (project's check, ps)
     - 311.0 / 38.3
     - 331.9 / 35.0
   * - clock slew (ps)
     - 34.3
     - 37.2
   * - power on the workload (mW)
     - 128.78
     - 128.82
   * - of which clock / sequential / combinational / SRAM (mW)
     - 10.18 / 27.33 / 23.50 / 67.78
     - 10.99 / 28.03 / 22.03 / 67.77
   * - IR drop, worst rail
     - 1.58%
     - 1.58%
   * - SLVT share of cells
     - 10.6%
     - 14.2%
   * - cell area (um2)
     - 15,750
     - 15,541

The offsets realized per pin and the clock arrivals are in the skew schedule and integration notes.

Both failures
-------------

- **gatesim.** The same as on the baseline in run r25, from another random start: the locked bench's
  sink judges ``fab_rx`` in cycle 3, before the power-up reset acts at the fifth edge. The item is
  listed in ``tb/pending`` as a miss of the locked bench.
- **goals.** The hold buffers now draw 0.42 mW instead of 2.28 mW, but by this run's power table the
  clock tree's cells draw 10.86 mW instead of 10.05 mW (1,386 cells against 1,194: the tree builds the
  offsets with more levels in the early branches), and the registers 28.03 mW instead of 27.33 mW, which
  is their clock pins' power under the tree's slower edges (clock slew 37.2 against 34.3 ps). Power
  therefore stays at the baseline's. The baseline's hold slack at SS and the FF hold in ``shift``
  came from its hold buffers, which padded every end to about 7 ps; with only failing ends repaired,
  hold meets sign-off with less slack, and the goal of no more than 5 ps below the baseline cannot
  hold together with the buffer goal. Setup at SS misses its goal by 0.3 ps. Each missed goal is
  listed in ``tb/pending``.
