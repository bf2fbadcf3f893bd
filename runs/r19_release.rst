r19: release 1.1, make signoff on a clean clone
===============================================

``make signoff`` on a fresh clone of commit 15af10b (a commit of an earlier history that was not kept;
this history holds the files as they stood at that history's end), standing beside the locked copies so
that ``lock`` is judged, with an empty ``build/``. It rebuilt release 1.0 and the ECO, and both layouts
are byte for byte those of the working tree (DEF, GDS, netlist and SPEF of each, by checksum); the ECO's
LEF is 1.0's.

The two whole sign-offs were started together with 7 jobs each. Ten minutes in, the pair reached 48 GB
and the machine's memory killed the release's run after its ``equiv`` check; it printed no verdict, and
make ended with ``failed steps: signoff-release`` after 1 hour 54 minutes. The ECO's run went on:

.. code-block:: text

   SIGNOFF PASS sorella_llr_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

with ``lock`` and ``record`` among the passed checks. The project's checks on both databases (reset
four-state on RTL and netlist, scan shift through all 22 chains, clock tree and offsets, hold buffers
and Vt, latencies) and the read-back of both sets of views passed in the same run:

.. code-block:: text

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

The release's sign-off was run again in the same clone, on the same files, with 6 jobs, starting 40
minutes after the ECO's run, when that run was past its largest checks; the machine then peaked at
43 GB. It took 81 minutes, with ``lock`` and ``record`` among the passed checks:

.. code-block:: text

   SIGNOFF PASS sorella_llr: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

A later change made ``make signoff`` start the ECO's run 35 minutes after the release's. It was not
run end to end, and the peak of 43 GB above left too little of the machine's 47 GB, so ``make signoff``
now runs the two sign-offs one after the other (run r20).
