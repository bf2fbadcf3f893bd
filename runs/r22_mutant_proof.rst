r22: proof of the surviving mutant
==================================

``make mutant-proof`` and ``make mutant-proof-bad`` at commit a95b1ab, on 4 threads, 25 s and 10 s of
wall time. Each synthesizes the receive store (``llr_rx_store`` with its clock gates) twice, as the
RTL's reference netlist and as the mutant's gate netlist (1,900 and 1,898 cells, 1,056 of them
registers), and compares them in mode ``reset`` with registers free, after one clock of ``reset``.

The mutant that survives sign-off's mutants check, ``store_accept`` stuck at 1 in the head update:

.. code-block:: text

   Verdict: EQUIVALENT (exit 0): the Lean checker accepted the certificate of mode reset, with
   registers free (not paired one to one), assuming the run starts from a reset, 1 ticks of clk:
   reset=1; control_rule: off (glitches on clocks and resets are not looked for)

A mutant of the same line that sets ``head`` to the other buffer when a frame arrives in an empty
store:

.. code-block:: text

   diagnosis: suspect: fab_rx_data[20] (pin) net fab_rx_data[20], may have to be the golden's fab_rx_data[20]
   Verdict: NOT-EQUIVALENT (exit 1)

The claim covers operation from a reset; a state loaded through the scan chains in test is outside
it.
