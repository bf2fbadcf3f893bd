Runs
====

Every run at full size that decided something, in order. Slack is at SS in ``func`` unless a column
says otherwise; hold is the worst of SS and FF. Figures come from the flow's own reports, except the
rows marked sign-off, which come from ``signoff run``.

.. list-table::
   :header-rows: 1
   :widths: 6 18 14 9 9 9 10 8 17

   * - Run
     - What
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow (gcells)
     - DRC
     - Area
   * - r01
     - trial synthesis, ``LINKS`` = 12
     - synthesis
     - -66
     - 
     - 
     - 
     - 
     - 92,078 cells, 23,104 um2
   * - r02
     - synthesis, ``LINKS`` = 10
     - synthesis
     - -97 (ideal clocks, no wires), +1 (synthesis estimate)
     - 
     - 
     - 
     - 
     - 76,887 cells, 19,324 um2
   * - r03
     - trial placement
     - placement, global route
     - +39.2
     - 0
     - -10.2 (before hold repair)
     - 15
     - 
     - 62.07% at the floorplan
   * - r04
     - clock tree and routing
     - GDS
     - +21.1
     - 0
     - +6.2 (FF)
     - 34 at global route
     - 0
     - 16,119 um2 of cells, 5.35% hold buffers
   * - r05
     - function checks (sign-off, ``--only``)
     - RTL
     - 
     - 
     - 
     - 
     - 
     - coverage 100% lines, 99.3% branches; mutants 29/30 and 20/20
   * - r06
     - whole sign-off
     - GDS
     - +36.9 (SS), +141.2 (TT)
     - 0
     - +5.6 (``shift`` FF)
     - 
     - 0
     - 16,122 um2 of cells, 130.5 mW
   * - r07
     - IR drop at bumps (sign-off, ``--only power,ir``)
     - GDS
     - 
     - 
     - 
     - 
     - 
     - drop 3.99% VDD, 3.53% VSS (limit 3%)
   * - r08
     - figures recorded (sign-off, ``--only size,structure,placement,routing,power,slack,bench --record``)
     - GDS
     - +36.9
     - 0
     - +5.6
     - 
     - 0
     - 14 figures in ``runs/signoff.csv``, all 7 checks passed
   * - r09
     - CI on a clean clone (``make ci``, 28 minutes)
     - GDS
     - +21.1
     - 0
     - +6.2 (FF)
     - 
     - 0
     - 5.35% hold buffers, 12.98% SLVT, 14 passed, 0 failed
   * - r10
     - IR drop split by layer (``make ir-split``), r04 layout and the new grid on it
     - GDS
     - 
     - 
     - 
     - 20 (new grid, placement)
     - 
     - solved drop 27.7 / 25.2 mV as drawn, 10.8 / 10.5 mV with the new grid (VDD / VSS)
   * - r11
     - clock-tree stage trials: offsets per corner, offset 0, leaf-order scan
     - clock tree, detailed route
     - +27.2 (tree stage)
     - 0
     - +5.4 (FF)
     - 
     - 
     - 5,333 hold buffers with leaf-order scan against 6,932
   * - r12
     - layout: new grid, frozen outline, reset bypass cell, offsets -60/-42 ps, leaf-order scan
     - GDS, views
     - +35.2
     - 0
     - +6.4 (FF)
     - 20 at global route
     - 0
     - 15,992 um2 of cells, 4.04% hold buffers, 14.7% SLVT

   * - r13
     - whole sign-off of r12 with ``--record`` (91 minutes)
     - GDS
     - +40.3
     - 0
     - +6.4 (FF)
     - 
     - 0
     - 130.6 mW, IR 1.52% / 1.59%; all checks passed but the two stale pending rows
   * - r14
     - CI on a clean clone (``.ci/run``, 34 minutes)
     - GDS, views
     - +35.2
     - 0
     - +6.4 (FF)
     - 20 at global route
     - 0
     - 15 passed, 0 failed; layout identical to r12
   * - r15
     - release 1.0: ``make signoff`` on a clean clone of d022cbd (1 h 59 min)
     - GDS, views
     - +40.3
     - 0
     - +6.4 (FF)
     - 
     - 0
     - SIGNOFF PASS, 28 passed; project checks and read-back pass
   * - r16
     - release 1.1 ECO on the routed 1.0 database: 38 cells copied, 41 removed, 111 nets routed again
     - GDS, views
     - +35.3
     - 0
     - +6.4 (FF)
     - none at incremental global route
     - 0
     - 15,992 um2 of cells, 4.04% hold buffers, 14.7% SLVT
   * - r17
     - whole sign-off of the ECO (r16) with ``--record`` (97 minutes)
     - GDS
     - +37.8
     - 0
     - +6.4 (FF)
     - 
     - 0
     - SIGNOFF PASS, 29 passed; frozen and goals pass; 130.6 mW, IR 1.52% / 1.59%
   * - r18
     - CI with the ECO on a clean clone (``.ci/run``, 39 minutes)
     - GDS, both layouts
     - +35.3 (ECO)
     - 0
     - +6.4 (FF)
     - 
     - 0
     - 21 passed, 0 failed; both layouts identical to the working tree's
   * - r19
     - release 1.1: ``make signoff`` on a clean clone (1 h 54 min; its commit was not kept), the release's sign-off again
     - GDS, views, both layouts
     - +37.8 (ECO)
     - 0
     - +6.4 (FF)
     - 
     - 0
     - ECO SIGNOFF PASS, 30 passed; release's run killed by memory, run again: SIGNOFF PASS, 29 passed; project checks and read-back pass on both
   * - r20
     - release 1.1: ``make signoff`` on a clean clone of 69fa362 (3 h 32 min), both sign-offs in turn
     - GDS, views, both layouts
     - +40.3 (1.0), +37.8 (ECO)
     - 0
     - +6.4 (FF)
     - 
     - 0
     - SIGNOFF PASS for both (29 and 30 passed); project checks and read-back pass on both
   * - r21
     - CI on a clean clone of 69fa362 (``.ci/run``, 33 minutes)
     - GDS, both layouts
     - +35.3 (ECO)
     - 0
     - +6.4 (FF)
     - 
     - 0
     - 21 passed, 0 failed; both layouts identical to r20's
   * - r22
     - proof of the surviving mutant at the receive store's ports
     - 
     - 
     - 
     - 
     - 
     - 
     - equivalent; a visible mutant of the same line is found
   * - r23
     - CI on a clean clone of 1bd1209 with the mutant proof (33 minutes)
     - GDS, both layouts
     - +35.3 (ECO)
     - 0
     - +6.4 (FF)
     - 
     - 0
     - 23 passed, 0 failed; both layouts identical to r20's
   * - r24
     - baseline: the folded RTL through release 1.1's flow
     - GDS, views
     - +15.7
     - 0
     - +7.0 (FF)
     - 55 at global route
     - 0 (router)
     - 15,750 um2 of cells, 3.84% hold buffers; pins moved from 1.1's
   * - r25
     - whole sign-off of r24 with ``--record``
     - sign-off
     - +29.6 (sign-off)
     - 0
     - +6.8 (FF)
     - 
     - 2 (V0.M1.AUX.3)
     - SIGNOFF FAIL: gatesim (bench, random start 1) and drc; 26 passed
   * - r26
     - estimated against extracted parasitics on r24, and reruns from its tree
     - routed stage
     - +27.7 (fitted resistance and 8 ps margin)
     - 0
     - +4.9 (FF, detailed route)
     - 
     - 0
     - routed stage adds 0 hold buffers instead of 448 on r24's tree
   * - r27
     - port register offsets from taps (16, then 64 registers a tap)
     - clock tree, then GDS
     - +17.1
     - 
     - -5.3 (FF)
     - 13 at global route
     - 0 (router)
     - skew 75.2 ps and hold failing after the routed stage's tap moves; 3.14% hold buffers
   * - r28
     - offsets built by the tree; three ways of hold repair before routing
     - GDS
     - +16.9 to +18.0
     - 0
     - +5.2 to +7.8 (FF)
     - 6 at global route
     - 0 (router)
     - 2.85%, 2.21% and 2.08% hold buffers; the flow takes the last
   * - r29
     - first layout of the 1.2 flow (0e39bb0), before run r32
     - GDS, views
     - +16.9
     - 0
     - +5.2 (FF)
     - 6 at global route
     - 0 (router)
     - 15,660 um2 of cells, 2.08% hold buffers; LEF identical to 1.1's
   * - r30
     - first release run of 1.2 on a clean clone of 0e39bb0, stopped
     - GDS, views, sign-off's first checks
     - 
     - 
     - 
     - 
     - 
     - rebuilt r29 byte for byte; stopped after run r32
   * - r31
     - CI on a clean clone of 0e39bb0 (23 minutes, beside run r30)
     - GDS
     - +16.9
     - 0
     - +5.2 (FF)
     - 
     - 0 (router)
     - 17 passed, 0 failed; layout identical to r29's
   * - r32
     - the routed stage's hold margin, from r29's routed database
     - routed stage
     - +16.8
     - 0
     - +2.6 (FF, shift)
     - 
     - 0 (router)
     - 1 hold buffer added instead of 1,610; 1.31% hold buffers
   * - r33
     - release 1.2: ``make signoff`` with ``--record`` on a clean clone of aa0b6f4 (1 h 37 min)
     - GDS, views, sign-off
     - +24.3 (sign-off)
     - 0
     - +1.5 (FF, shift)
     - 14 at global route
     - 0
     - SIGNOFF FAIL: gatesim (bench, random start 2) and goals (power, slack); 26 passed; 1.31% hold buffers
   * - r34
     - CI on a clean clone of aa0b6f4 (19 minutes, beside run r33)
     - GDS
     - +16.8
     - 0
     - +2.6 (FF, shift)
     - 
     - 0 (router)
     - 17 passed, 0 failed; layout identical to r33's
   * - r35
     - the routed stage pads hold to 18 ps at SS and repairs setup under 23 ps, on r33's routed database
     - routed stage, GDS, sign-off's power and slack
     - +25.8 (sign-off)
     - 0
     - +2.0 (FF, shift; sign-off)
     - 
     - 0 (router)
     - every slack goal met; 128.92 mW; 1.39% hold buffers
   * - r36
     - clock-tree stage setup margin 0 instead of 15 ps
     - GDS, sign-off's power and slack
     - +30.6 (sign-off)
     - 0
     - +3.2 (FF, shift; sign-off)
     - 
     - 0 (router)
     - 127.03 mW, but setup at ``func`` FF (+158.9 ps) and ``shift`` SS missed; not taken
   * - r37
     - threshold recovery on the routed layout (449bff3)
     - GDS, sign-off's power, slack and gate-level bench
     - +24.6 (sign-off)
     - 0
     - +2.8 (FF, shift; sign-off)
     - 
     - 0 (router)
     - 127.29 mW; SLVT 3.5% of cells; 1.41% hold buffers; every slack goal met
   * - r38
     - release 1.2: ``make signoff`` with ``--record`` on a clean clone of 0fc4dda (1 h 5 min)
     - GDS, views, sign-off
     - +24.6 (sign-off)
     - 0
     - +2.8 (FF, shift)
     - 
     - 0
     - SIGNOFF PASS: 28 passed; 127.29 mW; 1.41% hold buffers; SLVT 3.5%
   * - r39
     - CI on a clean clone of 0fc4dda (20 minutes, beside run r38)
     - GDS
     - +23.8
     - 0
     - +3.1 (FF, shift)
     - 
     - 0 (router)
     - 17 passed, 0 failed; layout identical to r37's and r38's
   * - r40
     - PHY offset -62 ps, then fabric -32 ps as well (scratch, not kept)
     - global route
     - +2.6 and +21.7
     - 0
     - -0.4 and -0.1 (FF)
     - 
     - 
     - port class 590 and 426 at global route, but PHY pins up to 96.6 ps before the tree's middle and ``shift`` setup 71 and 59 ps lower
   * - r41
     - CI on a clean clone of 93f4567, the records after release 1.2 (19 minutes, alone on the machine)
     - GDS
     - +23.8
     - 0
     - +3.1 (FF, shift)
     - 
     - 0 (router)
     - 17 passed, 0 failed; layout identical to r38's
   * - r42
     - bench judges no output before its domain's reset has acted; run r24's layout rebuilt from e6352a5
     - gate-level bench
     - 
     - 
     - 
     - 
     - 
     - r25's netlist: old bench fails from start 1 as in r25, corrected bench 22 of 22; release 1.2's netlist 110 of 110 from ten starts
   * - r43
     - trial of a 1.40 GHz grade: ``clk_link`` at 714.2 ps, the rest of release 1.2's flow unchanged (scratch, not kept)
     - global route
     - +22.9
     - 0
     - -0.1 (FF, shift); not repaired at this stage
     - 30
     - 
     - 15,538 um2 of cells; SLVT 15.9%; 1.20% hold buffers; every class closes on estimates
   * - r44
     - release 1.2 with the corrected bench: ``make signoff`` with ``--record`` on a clean clone of 3bf3593 (1 h 12 min)
     - GDS, views, sign-off
     - +24.6 (sign-off)
     - 0
     - +2.8 (FF, shift)
     - 
     - 0
     - SIGNOFF PASS: 28 passed; layout identical to r38's; ten random starts pass
   * - r45
     - CI on a clean clone of 2265008 (25 minutes, beside run r44)
     - GDS
     - +23.8
     - 0
     - +3.1 (FF, shift)
     - 
     - 0 (router)
     - 18 passed, 0 failed; layout identical to r38's
   * - r46
     - CI on a clean clone of 4cba2f9, the records and notes after release 1.2's second sign-off (22 minutes, alone on the machine)
     - GDS
     - +23.8
     - 0
     - +3.1 (FF, shift)
     - 
     - 0 (router)
     - 18 passed, 0 failed; layout identical to r38's
   * - r47
     - first layout at 714.2 ps, release 1.2's tree stage, one routed round
     - GDS
     - +4.2
     - 0
     - -1.9 (FF, shift)
     - 40
     - 0 (router)
     - hold missed after the routed round; record r47 to r49
   * - r49
     - tree judged and corrected on every register
     - routed stage
     - -27.6 (routed)
     - -158.9
     - -3.2
     - 44
     - 
     - setup not closed; second round left 17 nets open
   * - r50
     - the grade's flow as released (two routed rounds, unwired nets routed)
     - GDS
     - +4.2
     - 0
     - +4.1 (FF)
     - 40
     - 0 (router)
     - 3,660 hold buffers (1.83%), SLVT 4.38%; record r50 and r51
   * - r51
     - release 1.3: ``make signoff`` with ``--record`` on a clean clone of 8b4e76c (59 min)
     - GDS, views, sign-off
     - +4.8 (sign-off)
     - 0
     - +0.8 (FF, sign-off)
     - 
     - 0
     - SIGNOFF PASS: 28 passed; 131.42 mW; layout identical to r50's; record r50 and r51
   * - r53
     - CI on a clean clone of 0781a17 (13 minutes, alone)
     - GDS
     - +4.2
     - 0
     - +4.1 (FF)
     - 
     - 0 (router)
     - 18 passed, 0 failed; record r53
   * - r54
     - release 1.3's layout rebuilt from 0293a8b; views with port margins, ``make model-probe``,
       clock-tree check and hold classes on it
     - GDS, views
     - +4.2
     - 0
     - +4.1 (FF)
     - 40
     - 0 (router)
     - layout identical to r50's; read-back at most +0.47 ps optimistic; record r54 to r56
   * - r55
     - sign-off's slack, electrical, power and IR checks alone on r54's layout
     - sign-off (part)
     - +4.8 (sign-off)
     - 0
     - +0.8 (FF, sign-off)
     - 
     - 
     - 131.42 mW, IR 1.61%; figures equal to r51's; record r54 to r56
   * - r56
     - the testbench with ``replay_timeout``: sign-off's bench alone, seeds, ``make bench-bad``
     - RTL
     - 
     - 
     - 
     - 
     - 
     - 12 runs passed; the fourth bug fails ``replay_timeout``; record r54 to r56
   * - r57
     - release 1.3.1: ``make signoff`` with ``--record`` on a clean clone of a661fd3 (64 min)
     - GDS, views, sign-off
     - +4.8 (sign-off)
     - 0
     - +0.8 (FF, sign-off)
     - 
     - 0
     - SIGNOFF PASS: 28 passed; layout identical to r50's; read-back at most +0.47 ps; record r57
   * - r58
     - CI on a clean clone of a661fd3 (19 minutes, beside r57)
     - GDS
     - +4.2
     - 0
     - +4.1 (FF)
     - 
     - 0 (router)
     - 18 passed, 0 failed; record r58
   * - r59
     - CI on a clean clone of 7202cc4, started in a folder from which an earlier CI run had just been
       stopped
     - GDS
     - 
     - 
     - 
     - 
     - 
     - not judged: the stopped run's sign-off still wrote into the new sign-off folder, which then
       refused it (function and latency steps); the other 16 steps passed
   * - r60
     - CI on a clean clone of 7202cc4 (13 minutes, alone)
     - GDS
     - +4.2
     - 0
     - +4.1 (FF)
     - 
     - 0 (router)
     - 18 passed, 0 failed
   * - r61
     - release 1.3's RTL and flow (ceb8443) rebuilt through the clock-tree stage; the clock-tree check with
       the late derated arrival
     - clock tree
     -
     -
     -
     -
     -
     - insertion 376.4 ps midway, 406.6 ps late at SS, over 380; record r61 and r62
   * - r62
     - clock-tree variants from r61's placed design: root muxes and clock gates in SLVT, gates at drive 2,
       slew and cluster options
     - clock tree
     -
     -
     -
     -
     -
     - late insertion 328.1 to 377.1 ps; root muxes and gates in SLVT with ICGx2 taken (328.1 ps)
   * - r63
     - release 1.4's layout: the mended RTL, the SLVT clock cells, 4 threads (13 min to GDS)
     - GDS, views
     - +4.8; +7.1 (sign-off)
     - 0
     - +2.3 (FF); +1.6 (FF, sign-off)
     - 32 at global route
     - 0
     - insertion 344.9 ps late; hold buffers 0.77% (1,556), port class 544; record r63
   * - r64
     - first release run of 1.4: ``make signoff`` with ``--record`` on a clean clone of c32a6a4, stopped
       after 46 minutes for a new test
     - GDS, views, part of sign-off
     -
     -
     -
     -
     -
     - stopped: 20 checks passed, no verdict; layout identical to r63's; record r64 and r65
   * - r65
     - CI on a clean clone of c32a6a4 (25 minutes, beside r64)
     - GDS
     - +4.8
     - 0
     - +2.3 (FF)
     -
     - 0 (router)
     - 19 passed, 0 failed; a control mutant of the AHB reset branch survived (19 of 20)
   * - r66
     - release 1.4: ``make signoff`` with ``--record`` on a clean clone of 3ec925c (67 min)
     - GDS, views, sign-off
     - +7.1 (sign-off)
     - 0
     - +1.6 (FF, sign-off)
     -
     - 0
     - SIGNOFF PASS: 28 passed; layout identical to r63's; record r66 and r67
   * - r67
     - CI on a clean clone of 3ec925c (17 minutes, beside r66)
     - GDS
     - +4.8
     - 0
     - +2.3 (FF)
     -
     - 0 (router)
     - 19 passed, 0 failed; mutants 29 of 30 and 20 of 20
   * - r68
     - CI on a clean clone of 456df1a (22 minutes, alone)
     - GDS
     - +4.8
     - 0
     - +2.3 (FF)
     -
     - 0 (router)
     - 19 passed, 0 failed

Run r05 is sign-off's function checks, ``--only lock,design,bench,mutants,coverage``. The picture
``layout.png`` (routed, r63) is drawn by ``flow/picture_readme.py`` and ``placed.png`` (r03) is the
flow's placed picture, both copied by ``make run-pictures``.
