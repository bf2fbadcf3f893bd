r64 and r65: the first release run of 1.4, stopped, and its CI
==============================================================

Run r64 was ``make signoff SIGNOFF_FLAGS=--record`` on a clean clone of commit c32a6a4, and run r65 CI
(``bash .ci/run``) on another clean clone of the same commit beside it. Both rebuilt run r63's layout
byte for byte: the final DEF, netlist, GDS and SPEF have the SHA-256 prefixes d5a1d3fa5e6015f1,
3105e336c8b2b4e8, 594d6aceacbd5d7e and 322a0b7e943b134e in r63, r64 and r65 alike.

r65: CI, and a mutant that survived
-----------------------------------

CI passed 19 of 19 steps in 25 minutes, bench-bad's seven bugs and bench-long among them. Coverage read
100% of lines and 99.65% of branches (286 of 287; the one left is the replay timer's saturation, which
no sign-off run reaches). The mutants check passed its limits but left a control mutant alive, where
release 1.3 had caught 20 of 20:

.. code-block:: text

   mutants all pass 96.667 % (at least 85), 29 of 30 caught (0 others proved equivalent)
   mutants control pass 95 % (at least 70), 19 of 20 caught (0 others proved equivalent)
   93,control,survived,,"rtl/llr_ahb_port.v:73: 'active_q & ~started_q & (accept_q[1] | accept_q[2])'
      stuck at 0 in 'accept | (active_q & ~started_q & (accept_q[1] | accept_q[2]))', in the logic of
      u_ahb_port.keep"

The mutant drops a transfer that the AHB port takes in reset at the next reset cycle. The bench's
master starts an address phase after a clock edge, so its access after the AHB reset was sampled at
the second ``clk_ahb`` edge after the rise, and the port leaves reset at the third, when the kept term
is no longer needed. The mutant is visible at the ports: a transfer whose address phase is on the bus
before the first edge ends with stale read data and OKAY. Commit f8969b2 adds eight such accesses to
``reset_ahb`` and the mutant as a deliberate bug, which fails them (16 errors: HREADYOUT 1 after edge 2,
the stale ``LLR_ID`` word 4c52020a for each read, lost writes).

r64: stopped
------------

The release run was stopped 46 minutes in, because its testbench lacked the new accesses and the
release commit had to carry them. By then 20 of sign-off's checks had passed (lock, size, placement,
structure, design, grid, bench, macros, coverage, crossings, lvs, parasitics, electrical, slack,
corners, equiv, rtl, routing, gatesim, drc), and so had the project's checks and the read-back beside
it, with run r63's figures. Mutants, power, IR, clocks and the checks after them had not finished, and
no verdict was printed. The release run of 1.4 is run r66.
