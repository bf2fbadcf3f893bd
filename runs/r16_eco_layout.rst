r16: the release 1.1 ECO on the routed 1.0 database
====================================================

``make eco-layout`` at commit 092743f (a commit of an earlier history that was not kept; this history
holds the files as they stood at that history's end), on 8 threads, from the routed 1.0 database (run
r12's layout, rebuilt byte for byte by every clean build since) and the patched RTL's netlist (76,702
cells). The patch stage took 110 s, the repair stage 32 s and the finish 41 s; the patch stage peaked at
4.4 GB. Two builds into separate folders gave the same database and DEF byte for byte.

The patch
---------

``eco/cone_patch.py`` compared 32 points that differ between the routed netlist and the new one, all
as expected: the D inputs of ``timeout[6]``, ``timeout[8]`` and ``timeout[9]`` in each of the ten
links (512 is 0x200, 320 is 0x140) and of ``block_rdata_q[8]`` and ``block_rdata_q[9]`` (version 1 to
2). No output port, SRAM input or clock-gate enable differs.

.. code-block:: text

   changed_points 32
   cells_copied 38
   cells_dead 41
   copied AO221x1_ASAP7_75t_R 20
   copied AO32x1_ASAP7_75t_R 11
   copied INVx1_ASAP7_75t_R 3
   copied AO21x1_ASAP7_75t_R 1, AO331x1_ASAP7_75t_R 1, AO332x1_ASAP7_75t_R 1, OAI21x1_ASAP7_75t_R 1
   cut_nets 92

Most registers needed one new gate: the copied cone starts at nets of the routed database with the
same function (92 of them), such as each link's write enable and write data. The 41 dead cells are the
old cones' gates (21 AO32x1, 5 AO221x1, 5 AO332x1 and ten others, two of them repair buffers). From
these counts the goals were set before the run: at most 70 cells added (38 copies and one repair
buffer for each of the 32 registers) and at most 41 removed.

Placement, global route, detailed route
---------------------------------------

Legalization moved the new cells 1.2 um at most from the mean of their pins (16.9 um in all), with
every routed cell LOCKED; no routed cell moved. The incremental global route of the 111 nets whose pins
changed left no congestion marker. The paths through the patch, judged before detailed routing:

.. list-table:: Worst slack through the patch, ``func`` (ps)
   :header-rows: 1

   * - Stage
     - Setup SS
     - Hold SS
     - Setup FF
     - Hold FF
   * - placement estimates
     - +124.2
     - +82.2
     - +402.6
     - +39.3
   * - global route estimates
     - +109.1
     - +82.4
     - +393.8
     - +39.4
   * - detailed route, extracted
     - +116.3
     - +82.3
     - +402.2
     - +38.9

The router's first pass came down from 88 violations to 0 in six iterations; its second pass started
at 2,435 and ended at 0. No slew or capacitance limit is
broken, so the repair stage had nothing to do (0 cells, 0 nets).

The repair stage was tried once on a layout that needs none, with the hold margin raised to 45 ps in a
scratch folder: it inserted 35 hold buffers on the patch's nets alone, rerouted 59 nets and left 0
router violations.

Before and after
----------------

.. list-table:: The flow's own reports, release 1.0 (r12) and the ECO (ps)
   :header-rows: 1

   * - Item
     - 1.0
     - 1.1
   * - setup ``func`` SS / FF
     - +35.2 / +170.6
     - +35.3 / +170.6
   * - setup ``shift`` SS / FF
     - +2,990.9 / +3,509.7
     - +2,991.4 / +3,509.8
   * - hold ``func`` SS / FF
     - +19.8 / +6.4
     - +19.8 / +6.4
   * - hold ``shift`` SS / FF
     - +19.8 / +6.4
     - +19.8 / +6.4
   * - clock insertion, skew (``clk_link``, SS)
     - 313.6, 35.2
     - 313.6, 35.2
   * - router markers
     - 0
     - 0
   * - hold buffers
     - 7,516, 4.04% of cell area
     - 7,516, 4.04%
   * - SLVT cells
     - 14,219 (14.7%)
     - 14,219 (14.7%)
   * - cell area
     - 15,991.5 um2
     - 15,991.6 um2

Sign-off's frozen check and the IR drop of this layout are in run r17.

The router's neighbours
-----------------------

A first build of the same patch, routed without constraints loaded, was used for two attempts to hold
the nets that the router was not asked to route. Sign-off's frozen check counted 5,503 nets with
changed wiring there, with 4,617 changes on M1 (mostly metal patches that the router cleans) against 111
nets routed again.

- dont_touch on every net but the 111 before detailed routing: the router's result was the same
  (5,503 nets, 4,615 changes on M1). The router cleans patches and makes way regardless.
- The start's wiring given back to every net that kept its pins, spliced into the routed DEF: the
  router's check of the spliced layout found 142 violations (53 corner spacing, 39 end-of-line spacing,
  22 end-of-line keep-out, 25 shorts and 3 metal spacing), because the new routes lean on the moved
  wires.

Neither is in the flow. Layers M8, M9, V7 and V8 hold only the supply mesh and stay unchanged; M1 to M7
and V1 to V6 change.

Views, read-back and offsets
----------------------------

``make eco-views`` and ``make eco-readback`` on the same database (3 minutes of view jobs):

.. code-block:: text

   model SS: 3774 ports compared, 2 exempt, 20 untimed on both sides, worst setup difference +5.90 ps (fab_tx_valid[8]), worst hold difference +2.34 ps (scan_in[20]), tolerance 12.0 ps, PASS
   model FF: 3774 ports compared, 2 exempt, 20 untimed on both sides, worst setup difference +4.01 ps (fab_tx_valid[9]), worst hold difference +2.25 ps (scan_in[20]), tolerance 12.0 ps, PASS
   pins 3800 in the LEF with 3831 shapes, 3800 in the GDS, 0 faults, 9.6 s
   PASS LEF and GDS agree on pins and outline

The LEF is byte for byte release 1.0's, and the chip SDCs differ only in the comment that names the
database. Against 1.0's views the model's port slacks moved by more than 2 ps on five ports at SS and
two at FF, most on ``bar_cycle[9]`` (setup -24.7 ps at SS, 74.7 ps left): its register now also feeds
the new ``block_rdata_q[9]`` gate, and the net was routed again with the new branch.

``make sram-offsets`` on the ECO's database gives every SRAM clock offset of r12 to 0.1 ps at SS and
FF, no hold buffer on an SRAM input, and the same worst slacks of the paths around the SRAMs.

The judged paths above were the paths through the new cells and into the changed registers. After
this run the judging and the repair also take every path through a net that is routed again, so that
ports such as ``bar_cycle[9]`` count as touched (a later commit of the same history). A build with that change gave the
same DEF byte for byte, with the worst touched path at +70.6 ps of setup at SS and +11.8 ps of hold at
FF, above the repair margins of 10 and 5 ps.
