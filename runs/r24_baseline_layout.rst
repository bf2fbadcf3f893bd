r24: baseline layout of the folded RTL
======================================

Release 1.1's function folded into the sources (commit 7e13af5: the replay timeout reset value 320 and
``LLR_ID`` version 2 in ``rtl/``, the bench's timeout checks in ``tb/``), through the flow exactly as
release 1.0 and 1.1 built it, on 8 threads, from synthesis to GDS and views. It is the "before" of
release 1.2. Synthesis gave 76,702 cells (21,889 flops); the flow's stages took 664 s.

.. list-table::
   :header-rows: 1

   * - Stage
     - Time (s)
     - Setup SS func (ps)
     - Hold FF func / shift (ps)
     - Skew SS (ps)
     - Hold buffers
   * - clock tree
     - 274
     - +11.9
     - +6.3 / +5.4
     - 32.2
     - 5,200
   * - global route
     - 121
     - +26.9
     - +6.6 / +6.6
     - 47.0 (estimate)
     - 6,475
   * - detailed route
     - 61
     - +15.8
     - +2.9 / +1.7
     - 38.3
     - 6,475
   * - routed stage
     - 103
     - +15.7
     - +7.0 / +7.0
     - 38.3
     - 6,923

Global route overflowed 62 tracks on 55 gcells after repair (r12: 20 on 20), with no gcell short of
tracks, and detailed routing left no marker. Setup at SS stands 19.5 ps below r12's flow figure on the
new netlist. Hold fell by up to 17.6 ps (SS, shift mode) from global to detailed route, and the routed
stage added 448 buffers; run r26 finds the cause.

Findings
--------

- **Pins moved.** The pin placer places the PHY, fabric and south-edge pins within their regions from
  the netlist, so the new netlist moved pins: the abstract differs from release 1.1's in 11,804 lines.
  Release 1.1 kept 1.0's pins only because its ECO froze them. From release 1.2 on, the pin stage places
  every signal pin from ``flow/pins.tsv``, which ``scripts/freeze_pins.py`` writes from release 1.1's
  routed DEF (run r20), and this layout is not the one that 1.2 ships.
- **Two DRC markers.** Sign-off found two V0.M1.AUX.3 markers (run r25), on router M1 jogs between
  two access points of one pin. The fix is in run r27.
- **Random-start simulation.** The final netlist from random start 1 shows a flit on ``fab_rx`` of
  link 4 in cycle 3, before the power-up reset acts (run r25).

Hold buffers by class
---------------------

``make hold-classes`` on the final database (r12 for comparison):

.. list-table::
   :header-rows: 1

   * - Class
     - r12 buffers
     - r24 buffers
     - r24 um2
     - r24 % of cell area
   * - scan shift
     - 1,404
     - 1,199
     - 93.4
     - 0.59
   * - SRAM inputs
     - 0
     - 0
     - 0.0
     - 0.00
   * - trace bus
     - 1,822
     - 1,906
     - 179.6
     - 1.14
   * - port paths
     - 3,941
     - 3,516
     - 306.6
     - 1.95
   * - functional
     - 349
     - 302
     - 24.8
     - 0.16
   * - total
     - 7,516 (4.04%)
     - 6,923
     - 604.4
     - 3.84

Port registers
--------------

``scripts/port_registers.tcl`` on the clock-tree database with its hold buffers removed, one corner a
session, placement parasitics: the registers that capture from each interface's inputs, their clock
latency against the mean latency of their clock's registers (183.9 ps at FF and 292.8 ps at SS on
``clk_link``), the hold slack of their input paths without buffers, and the worst hold slack of the
paths that they launch. The specification's section on port-path hold takes its figures from here.

.. list-table:: Input registers at FF (ps)
   :header-rows: 1

   * - Interface
     - Registers
     - Latency against the mean
     - Short of hold
     - Worst input hold
     - Sum of the shortfalls
     - Worst launched hold
   * - PHY
     - 649
     - -4.7 to +10.9
     - 649
     - -37.8
     - 19,801
     - -0.4
   * - fabric
     - 2,800
     - -12.5 to +11.8
     - 1,334
     - -16.1
     - 10,457
     - -7.5
   * - trace
     - 521
     - -40.6 to +7.9
     - 512
     - -34.9
     - 14,365
     - +6.3
   * - barrier
     - 12
     - -0.7 to +0.8
     - 0
     - +2.5
     - 0
     - +22.6
   * - AHB (``clk_ahb``)
     - 37
     - -1.2 to -0.5
     - 0
     - +2.1
     - 0
     - +18.5
   * - scan
     - 22
     - -15.7 to +2.6
     - 3
     - -26.7
     - 54
     - +0.7

At SS the PHY registers need as much (worst -39.5 ps, sum 20,802 ps), the trace registers more (worst
-56.4 ps, sum 21,045 ps) and the fabric registers almost nothing (sum 161 ps). No output register is
short at either corner: the worst output hold is +26.2 ps at FF (``trace_out``). The trace rows include
the eight first-stage clock gates, whose own clock pins stand 34 to 41 ps before the mean.

On the final layout with its hold buffers and extracted parasitics every port register meets hold at
both corners (worst +13.9 ps at FF on the fabric inputs), and their latency stands within -13.4 to
+11.6 ps of the mean at FF (178.1 ps) and -12.9 to +10.1 ps at SS (286.4 ps), the trace gates aside.

Project checks
--------------

Reset four-state simulation on the RTL and the final netlist, scan shift through all 22 chains, the
clock-tree check (insertion 311.0 ps, skew 38.3 ps, SRAM offsets within 9.4 ps at SS and 6.0 ps at FF)
and the cell check (hold buffers 3.84%, SLVT 10.64% of cells) pass. The views read back within
-10.35 ps at SS and -6.58 ps at FF of the flat timing (``fab_tx_data[345]``, tolerance 12 ps), and the
LEF and GDS agree on 3,800 pins and the outline.
