r10: IR drop split by layer, and the grid that follows
=====================================================

Run r07 fed the r04 grid at the chip's bump positions and missed the specification's 3% (3.99% on VDD,
3.53% on VSS). This run finds where that drop arises. ``make ir-split`` (scripts/ir_split.tcl) solves
each net with OpenROAD's static solver (``analyze_power_grid``), fed at the bumps of
``scripts/bump_sources.py`` and loaded with the instance power of the r06 power run plus 3 mW for
each SRAM, as sign-off's IR check does. It solves once as drawn and six more times with the layers
made ideal from the top down; the share of a layer group is the fall in the worst drop of a region
when that group is made ideal. The regions are the trace register strips (instances of
``u_trace_pipe``), the SRAM channels (the SRAMs and each link's replay and merge registers) and the
rest of the core. Because the worst point of a region can move between solves, a share is that of the
region's worst, not of one node. As drawn, the solve gave 3.96% on VDD and 3.59% on VSS, against
sign-off's 3.99% and 3.53% in r07.

r04 grid at the r07 bumps (drop in mV)
--------------------------------------

.. list-table:: r04 grid
   :header-rows: 1

   * - Layer group
     - VDD, trace strips
     - VDD, SRAM channels
     - VDD, rest of core
     - VSS, trace strips
     - VSS, SRAM channels
     - VSS, rest of core
   * - bump to M8 (M9, V8, M8)
     - 10.2
     - 10.3
     - 10.4
     - 8.4
     - 8.9
     - 7.5
   * - M7 and V7
     - 6.6
     - 4.2
     - 3.5
     - 10.5
     - 7.8
     - 5.6
   * - M6 and V6
     - 3.1
     - 2.3
     - 1.5
     - 3.0
     - 2.3
     - 1.2
   * - M5 and V5
     - 1.6
     - 0.8
     - 1.1
     - 1.4
     - 0.7
     - 0.5
   * - via stack M2 to M5
     - 0.6
     - 1.1
     - 2.8
     - 0.9
     - 1.4
     - 2.8
   * - M2 rails and V1
     - 0.7
     - 1.8
     - 7.5
     - 0.9
     - 1.8
     - 6.7
   * - M1 rails
     - 0.1
     - 0.1
     - 0.8
     - 0.1
     - 0.3
     - 0.9
   * - worst drop
     - 22.8
     - 20.6
     - 27.7
     - 25.2
     - 23.1
     - 25.2

The trace strips lose most between the bump and M8 and in M7: the last M8 strap stood at y = 182 um,
14 um short of the north strip, so M7 carried the strip's current that far. The worst point of the
rest of the core is a rail effect: beside each SRAM's halo a cell rail ends 4 um past the last M5
strap, and the early clock tap and repair buffers there drop 8 mV along it (VDD 9.0 mV at the strap,
17.0 mV at the rail's end, at y = 185.49 um, in the solve of the next grid with the old M5 pitch).

New grid on the same placement (drop in mV)
-------------------------------------------

The next grid puts an M8 pair in each of the core's 18 periods of 10.8 um, M9 pairs every 10.8 um so
that each 16 um bump lands on two straps of its own net, and M5 every 2.7 um. It was built by pdngen
on the r04 layout with the signal wiring left in place (the solve ignores signals), so that only the
grid differs.

.. list-table:: new grid
   :header-rows: 1

   * - Layer group
     - VDD, trace strips
     - VDD, SRAM channels
     - VDD, rest of core
     - VSS, trace strips
     - VSS, SRAM channels
     - VSS, rest of core
   * - bump to M8 (M9, V8, M8)
     - 2.0
     - 2.4
     - 2.1
     - 2.0
     - 2.7
     - 2.1
   * - M7 and V7
     - 1.5
     - 1.6
     - 1.4
     - 0.9
     - 0.9
     - 0.8
   * - M6 and V6
     - 2.7
     - 4.4
     - 2.2
     - 2.9
     - 3.6
     - 1.6
   * - M5 and V5
     - 0.9
     - 0.4
     - 0.6
     - 0.6
     - 0.3
     - 0.4
   * - via stack M2 to M5
     - 0.3
     - 0.9
     - 1.8
     - 0.6
     - 1.0
     - 1.9
   * - M2 rails and V1
     - 0.1
     - 0.4
     - 1.9
     - 0.3
     - 0.9
     - 2.7
   * - M1 rails
     - 0.1
     - 0.1
     - 0.8
     - 0.1
     - 0.3
     - 0.9
   * - worst drop
     - 7.7
     - 10.1
     - 10.8
     - 7.4
     - 9.7
     - 10.5

Worst drop: 10.8 mV (1.55%) on VDD and 10.5 mV (1.49%) on VSS. With M8 and M9 alone and the M5 pitch
of r04, the same solve gave 2.47% and 2.21%, the worst at the dead-end rails beside the SRAMs; the M5
pitch of 2.7 um removes those.

Cost in routing, judged at global route on the r04 netlist (flow from the power stage with 4 threads):
the first routes overflowed 14,318 tracks against 15,841, and the final global route 21 tracks on 20
gcells against 15 on 15, one or two tracks each and all horizontal, none vertical (M5 is vertical). Setup at
global route: +41.8 ps against +39.2 ps.

On the final layout
-------------------

The r12 layout carries this grid. ``make ir-split`` on it, with the instance power of the whole
sign-off run r13, solves the worst drop to 10.2 mV on VDD (at link 5's SRAM) and 9.7 mV on VSS (at
link 1's SRAM), the largest shares being M6 over the SRAMs (4.1 mV) and bump to M8 (2.5 to 2.7 mV).
Sign-off's own IR check in run r13 gives 10.6 mV (1.52%) on VDD and 11.1 mV (1.59%) on VSS against the
specification's 3%.
