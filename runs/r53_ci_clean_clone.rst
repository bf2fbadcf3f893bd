r53: CI on a clean clone with the flow gates reading tb/pending
===============================================================

``bash .ci/run`` on a clean clone of commit 0781a17, alone on the machine. It passed 18 of 18 steps in
13 minutes, against an aim of 30 minutes.

Only the summary line of the run was kept, so its step lines and times are not given here.

Run r52, the same CI on a clean clone of 8b4e76c (release 1.3), had passed 17 of 18 and failed only
``check-flow-place``. At 714.2 ps the placed design misses setup at SS by 41.0 ps, from the fabric input
``fab_rx_ready[4]`` to its receive store. The gate then read ``signoff/pending``, which the project
removed when sign-off came to read ``tb/pending`` alone, so no row could list the miss.

Commit 0781a17 makes the flow gates read ``tb/pending``, the project's one pending list, under keys
of the form ``flow-STAGE-ITEM``, so that a row for the placed design does not cover the routed one. It
lists ``flow-8_place-setup-slack`` with its figure, and the placement gate in r53 passed through that
row.

The miss is not a real one. The placed design is timed with ideal clocks and placement estimates,
before the clock tree builds the port registers' offsets and before any repair. The clock-tree and
global-route stages close it (+16.3 ps at global route, run r50), and sign-off's worst setup, +4.8 ps,
starts at the same input (run r51). The routed gate has no row and passed.

The commit changes no layout input. The route step's figures in the runs table are those of run r50:
setup +4.2 ps at ``func`` SS, hold +4.1 ps at FF, and no router DRC marker.
The final DEF, netlist, GDS and SPEF of r53 were not compared with r50's.
