r12: the layout with the new grid, per-corner offsets and leaf-order scan
=========================================================================

The full flow from synthesis to GDS and views, on 8 threads, at commit b883c16, from the RTL with the
reset bypass cell (77,305 synthesized cells) and the frozen outline. It brings together the power
grid of run r10, the clock-tree stage of run r11 (offsets per corner, scan chains reordered along the
leaves) and the ECO's marker rounds. The whole flow took 944 s of stage time; the largest stage
(global route) peaked at 5.2 GB.

.. list-table::
   :header-rows: 1

   * - Stage
     - Time (s)
     - Setup SS (ps)
     - Hold SS / FF (ps, worst of both modes)
     - Skew (ps)
     - Hold buffers
   * - clock tree
     - 316
     - +3.3
     - +19.0 / +6.4
     - 29.1
     - 5,380
   * - global route
     - 133
     - +39.4
     - +18.8 / +4.7
     - 46.3
     - 6,833
   * - detailed route
     - 287
     - +35.2
     - -6.0 / -3.4
     - 35.2
     - 6,833
   * - ECO
     - 104
     - +35.2
     - +19.8 / +6.4
     - 35.2
     - 7,516

Global route overflowed 20 tracks on 20 gcells after repair (r04: 34). Detailed routing left one
marker (V5 cut spacing over link 3's SRAM, net ``_077029_``); the ECO routed that net again with the
86 nets of its hold repair, and left none.

Outline: die 180.576 x 198.720 um, core 176.256 x 194.400 um as frozen, 62.2% estimated utilization
at the floorplan. Cell area 15,991.5 um2; SLVT 14.7% of cells.

Project checks
--------------

``make checks`` on the final layout with its SPEF: all pass.

.. code-block:: text

   PASS hold_buffers 4.04% of cell area, limit under 7% (7516 cells named hold<number>, 646.8 of 15994.6 um2)
   PASS slvt 14.66% of cells, limit 28% (14219 of 96998; 13.19% of cell area)
   PASS insertion_clk_link 313.6 ps, limit 380 (late arrival with derate 340.8 ps)
   PASS skew_clk_link 35.2 ps over 21760 nominal sinks, limit 60
   PASS offsets_clk_link_SS 10 scheduled sinks at SS, largest error 5.9 ps
   PASS offsets_clk_link_FF 10 scheduled sinks at FF, largest error 4.0 ps

The reset four-state check and the scan shift through all 22 chains pass as well; the latency check
passes on the bench logs of the whole sign-off, run r13.

Hold buffers by class
---------------------

``make hold-classes``, r04 against r12:

.. list-table::
   :header-rows: 1

   * - Class
     - r04 buffers
     - r04 um2
     - r12 buffers
     - r12 um2
   * - scan shift
     - 4,386
     - 337.3
     - 1,404
     - 108.0
   * - SRAM inputs
     - 88
     - 6.4
     - 0
     - 0.0
   * - trace bus
     - 1,925
     - 170.2
     - 1,822
     - 165.5
   * - port paths
     - 3,787
     - 319.7
     - 3,941
     - 343.9
   * - functional
     - 342
     - 28.1
     - 349
     - 29.5
   * - total
     - 10,528 (5.35%)
     - 861.8
     - 7,516 (4.04%)
     - 646.8

The scan-shift class fell by two thirds with the leaf-order chains (50,452 um of scan wire against
45,042 um in location order, 108 repeaters fewer), and the SRAM inputs need none with the offsets held
at FF. The port paths are now over half: their inputs carry a minimum delay of 0 ps against the
registers' mean clock arrival, which the specification's budgets set, so every input register whose
clock comes later than the mean pays its skew in hold buffers. That class stands.

SRAM clock offsets
------------------

``make sram-offsets`` (one corner a session), from each SRAM's own registers:

.. list-table::
   :header-rows: 1

   * - Figure
     - r04 (scheduled -50 ps)
     - r12 (scheduled -60 ps SS, -42 ps FF)
   * - offsets at SS
     - -29.5 to -43.6 ps
     - see the skew schedule note, within 5.9 ps of -60
   * - offsets at FF
     - -21.7 to -30.9 ps
     - within 4.0 ps of -42
   * - hold buffers on SRAM inputs
     - 89
     - 0

Views and read-back
-------------------

``make views`` and ``make readback``: the model met the 12 ps tolerance at both corners.

.. code-block:: text

   model SS: 3774 ports compared, 2 exempt, 20 untimed on both sides, worst setup difference +5.90 ps (fab_tx_valid[8]), worst hold difference +2.35 ps (scan_in[20]), tolerance 12.0 ps, PASS
   model FF: 3774 ports compared, 2 exempt, 20 untimed on both sides, worst setup difference +4.05 ps (fab_tx_valid[9]), worst hold difference +2.25 ps (scan_in[20]), tolerance 12.0 ps, PASS
   outline 180.576 by 198.720 um in both
   pins 3800 in the LEF with 3831 shapes, 3800 in the GDS, 0 faults
   PASS LEF and GDS agree on pins and outline

The exempt ports are the two resets (see the integration note); the 20 untimed ports are
``clk_test``, ``scan_en``, ``test_mode``, ``ahb_htrans[0]`` and ``ahb_hwdata[16]`` to ``[31]``, which
no timed path reads in ``func`` in either netlist.
