r42: the bench judges no output before its domain's reset has acted
====================================================================

Gate-level runs start every register at random. After power-up the link reset acts at the fifth
``clk_link`` edge after ``rst_link_n`` falls, and the AHB reset at the third ``clk_ahb`` edge, so the
outputs are undefined until then (interface note, Resets). The bench armed its checks in cycle 3, and
its fabric sink took any ``fab_rx_valid`` with ``fab_rx_ready`` at 1 as a delivery. From one random start
in three a correct final netlist showed a flit there and failed every run (run r25 from start 1, run r33
from start 2). Release 1.2's netlist passed from every start by chance of its start values (run r38).

Commit 5c40f1e changes the bench in ``tb/``, with the interface and integration notes:

- The cycle loop, the sink and scoreboard with it, the PHY and trace monitors, the barrier checks and the
  check that outputs move only at clock edges wait until the link reset has acted once after power-up.
  The AHB edge check waits for the AHB reset in the same way, and the AHB reset check already started
  at its acting edge. The trace monitor's own power-up guard went, since the common one covers it.
- From the acting edge to the release every output must still hold its reset value, and after a later
  reset in mid-traffic every output is judged in every cycle, as before.
- The workload, errors, crossconnect and reset_link runs take the longest link's flight as 80 ns at the
  bench's clock, rounded to the nearest cycle (108 cycles at 740.7 ps, 112 at 714.2 ps). A flight that
  does not fit the channel model fails the run. Runs with other flights keep them.

The reference model's expectations, the runs, their seeds and the reset values did not change.

The netlist that failed
-----------------------

Run r24's layout was rebuilt from commit e6352a5 (``make finish`` on a clean clone, the flow's own
thread counts). Sign-off's gate-level check on it, ``signoff run --only gatesim``, failed with the bench
of that commit exactly as run r25 did, which shows that the rebuild gave r25's netlist:

.. code-block:: text

   FAIL  gatesim      11 of 22 items passed, 372 s
           fail final/test=workload: fails from seed1: BENCH FAIL: 1 errors in run workload, after: ERROR
           workload cycle 3: link 4 delivered 08bd6ad62f042c10, which no source sent or which was delivered before
           (the same in the ten other runs of the final netlist from seed 1)

With the corrected bench copied into that clone, the same check passed:

.. code-block:: text

   PASS  gatesim      22 of 22 items passed, 444 s

The ``.cmd`` beside the log of the workload run from start 1 repeated it, with each bench's build:

.. code-block:: text

   corrected bench:  longest flight 108 cycles ... FIGURE cycles 7069, BENCH PASS (exit 0)
   bench of e6352a5: ERROR workload cycle 3: link 4 delivered 08bd6ad62f042c10 ...,
                     BENCH FAIL: 1 errors in run workload (exit 1)

Deliberate bugs
---------------

``make bench-bad`` applies each patch of ``tests/cases/bench_bad`` to a copy of the RTL and runs the
RTL bench. Each ended in BENCH FAIL:

.. code-block:: text

   rx_valid_past_reset.patch (fab_rx_valid cleared by the logic reset, one cycle late), run reset_link:
     ERROR reset_link cycle 1616: fab_rx_valid 3ff during link reset, edge 5 after rst_link_n fell
   ready_after_reset.patch (fab_tx_ready at 1 in the first cycle after the port registers leave reset):
     ERROR reset_link cycle 23: fab_tx_ready 3ff in the quiet period, 5 cycles after rst_link_n rose
     ERROR reset_link cycle 383: fab_tx_ready 3ff in the quiet period, 5 cycles after rst_link_n rose
   nak_bit_stays.patch, run nak_positions:
     ERROR nak_positions cycle 355: link 0 sent a NAK trailer for a NAK that its receiver never raised

The first fails at the edge at which the reset acts, so the reset check did not lose a cycle. The second
fails after the power-up reset (cycle 23) and again after the next one. CI now runs all three.

Release 1.2's netlist from ten starts
-------------------------------------

Release 1.2's final netlist (run r38, sign-off's export of it, SHA-256 prefix 9abd6e97e0ebabbd) was
built with the corrected bench exactly as sign-off's gate-level check builds it, in a scratch folder,
and all eleven runs ran from random starts 1 to 10 (``+verilator+rand+reset+2``, seeds 1 to 10): 110 of
110 ended in BENCH PASS, about 12 s each. The release run of the corrected bench repeats this with
sign-off's own build (run r44).

Function checks
---------------

``signoff run --only lock,design,bench,coverage,mutants`` on the corrected bench: bench 16 of 16,
coverage 100% of lines (593 of 593) and 99.6% of branches (278 of 279), mutants 29 of 30 over all
modules and 20 of 20 in control logic, the same survivor as before. These are release 1.2's figures.
