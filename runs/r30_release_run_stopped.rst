r30: first release run of 1.2, stopped
======================================

``make signoff SIGNOFF_FLAGS=--record`` on a clean clone of commit 0e39bb0 beside the locked copies.
It rebuilt run r29's layout byte for byte (final DEF, GDS, netlist and SPEF with SHA-256 prefixes
72676e59bcac33a0, 4b0110b774674d95, cf1ce580f7e9d24a and 60cfcd9fa8c02c49; LEF 860d36d6766aa868, release
1.1's) and started the whole sign-off at 20:02. Its first checks passed:

.. code-block:: text

   PASS  bench        16 of 16 items passed, 250 s
   PASS  coverage     3 of 3 items passed, 297 s
   PASS  crossings    7 of 7 items passed, 334 s
   PASS  equiv        6 of 6 items passed, 473 s
   PASS  slack        36 of 36 items passed, 691 s
   PASS  corners      11 of 11 items passed, 691 s
   PASS  macros       7 of 7 items passed, 773 s

Run r32 then showed that the routed stage's hold margin had cost 1,610 of the layout's 4,260 hold
buffers, so the run was stopped at 20:17, before its goals, DRC, gate-level bench and timing audit,
and the release run was made again on the layout with that fix (run r33). None of its figures is
recorded.
