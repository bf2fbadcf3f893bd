Integration notes
=================

These notes are for placing ``sorella_llr`` in the chip. The ports and their behaviour are specified
in the Sorella-LLR interface note, and the structure in the Sorella-LLR block specification.

Hand-off views
--------------

``make views`` writes the views of the finished layout to ``build/flow/views/``. Each is built from the
routed database ``build/flow/final.odb`` (or copied from the files beside it) and listed in
``views.sum`` with its checksum.

.. list-table::
   :header-rows: 1
   :widths: 24 30 46

   * - View
     - File
     - Content
   * - GDS
     - ``sorella_llr.gds``
     - the routed block with the kit's cells; the ten ``fakeram_256x64`` stay empty cells, to be
       replaced by the memory's own layout
   * - LEF
     - ``sorella_llr.lef``
     - abstract with pins on their edges and obstructions on M1 to M7; supply pins on M9
   * - Liberty
     - ``sorella_llr_SS.lib``, ``_TT.lib``, ``_FF.lib``
     - timing models, each written in a session with only its corner loaded and from constraints
       without the driving cells, so that no corner's delays leak into another's view. From release
       1.3.1 each carries a margin on the ports that the timer's model reads fast (Timing model).
   * - netlist
     - ``sorella_llr.v``
     - the routed netlist with the scan chains
   * - SPEF
     - ``sorella_llr.spef``
     - parasitics extracted from the routed layout
   * - SDC
     - ``sorella_llr_func.sdc``, ``sorella_llr_shift.sdc``
     - one a mode, standing alone: no sourced file, every budget a plain ``set_input_delay`` or
       ``set_output_delay`` against the block's clocks, and the clock arrival it assumes in a comment
       beside the budgets
   * - skew schedule
     - ``flow/skew_schedule.tsv``
     - each scheduled clock offset at SS and FF with its tolerance, path and reason; the skew schedule
       note explains each

``make readback`` reads the views back as the chip would: a one-instance top on the LEF and each
Liberty, with the ports driven and loaded as in the chip SDC, is timed at SS, TT and FF against the
flat routed netlist with its SPEF, port by port, and KLayout reads the LEF and the GDS into one layout
and compares their pins and outline. A port fails when the model reads its slack more than 2.0 ps above
the flat one (optimistic), or more than 12 ps off either way, and the worst optimistic and pessimistic
differences are reported apart. Up to release 1.3 the read-back ran at SS and FF and held only the
12 ps either way.

Timing model
~~~~~~~~~~~~

The timer writes the block's model without the kit's full-adder arc from CON to SN (the SN output of
``FAx1`` has an arc from the cell's own output CON), so a port whose worst path runs through that arc
reads fast. A one-cell probe (``make model-probe``, one ``FAx1`` with its CON loaded by three inverters
and feeding a flop) reads its input 18.1 ps optimistic through the model, within 2.8 ps of the flat
netlist with that arc disabled, so the arc is lost where the model is written (run r54). Short hold
paths through a long wire from the pin read fast as well, because the model stands for the resistive
wire with a pin capacitance. Eleven scan inputs (``scan_in[2]`` to ``[5]`` and ``[14]`` to ``[20]``) read
up to 3.24 ps fast in hold at SS, and six of ``fab_tx_data[268]`` to ``[286]`` up to 2.02 ps (run r54).
Giving the adder's direct arcs the delay through CON in the session that writes the model was honoured
on the probe, but the model came out 6.6 ps pessimistic, each adder would need its own delay in
context, and the wire cause would stay, so it was not taken.

Sign-off's timer reads the kit's full adder the same way: it drops the CON to SN arc as it reads the
library, and no path in its reports passes through CON. The flow's timer keeps the arc, and on release
1.3's routed layout it gives +4.2 ps of setup at ``func`` SS against sign-off's +4.8 ps (runs r54 and
r55), so the block meets setup with the arc counted. The routed-design gate in CI times the layout with
the flow's timer.

From release 1.3.1 ``make views`` first reads each corner's model from the timer back against the flat
netlist, as the read-back does, and then writes the view with the measured difference of every port that
the model reads more than 0.5 ps fast, carried on that port's arcs. An input's setup or hold constraint
rises by it. An output's late clock-to-output delay rises by it for setup, and its early one falls by it
for hold. A comment at the head of each Liberty lists these ports with the check and the margin in ps.
On release 1.3's layout the margins are these:

.. list-table:: Port margins in the models (ps, run r54)
   :header-rows: 1
   :widths: 10 14 42 34

   * - Corner
     - Port checks
     - Setup
     - Hold
   * - SS
     - 20
     - ``fab_tx_valid[9]`` 12.00, ``[0]`` 3.63, ``[4]`` 1.42
     - 0.74 to 3.24 on the eleven ``scan_in`` and six ``fab_tx_data`` ports
   * - TT
     - 20
     - ``fab_tx_valid[9]`` 7.93, ``[0]`` 4.57, ``[4]`` 1.81
     - 0.72 to 3.14 on the same ports
   * - FF
     - 21
     - ``fab_tx_valid[9]`` 5.97, ``[0]`` 3.80, ``[3]`` 3.29, ``[4]`` 2.47
     - 0.54 to 2.86 on the same ports

With the margins the read-back passes at every corner. It compares 3,774 ports at each corner and
exempts the two resets (below).

.. list-table:: Worst differences, model less flat, with the margins (ps, run r54)
   :header-rows: 1

   * - Corner
     - Setup, optimistic
     - Setup, pessimistic
     - Hold, optimistic
     - Hold, pessimistic
   * - SS
     - +0.19 (``bar_close``)
     - -3.09 (``scan_in[19]``)
     - +0.47 (``fab_tx_data[279]``)
     - -0.71 (``fab_rx_data[355]``)
   * - TT
     - +0.18 (``bar_close``)
     - -3.16 (``scan_in[19]``)
     - +0.47 (``fab_tx_data[279]``)
     - -0.26 (``fab_rx_data[355]``)
   * - FF
     - +0.18 (``bar_close``)
     - -3.12 (``scan_in[19]``)
     - +0.36 (``fab_tx_data[279]``)
     - -0.28 (``fab_rx_ready[2]``)

Without the margins the same read-back fails at SS and FF, with ``fab_tx_valid[9]`` setup 12.00 and
5.97 ps optimistic (run r54), which are release 1.3's own figures (run r51). With the margins the
model reads no port more than 0.47 ps fast, and the read-back holds it within 2 ps, so the chip can
spend each budget to within 2 ps of its end. The largest pessimistic difference, 3.1 ps on
``scan_in[19]`` setup, falls on a scan port, which carries no traffic in ``func``.

Two limits of the model stand:

- The margins are measured with the chip SDC's port environment, each input driven by
  ``BUFx4_ASAP7_75t_R`` and 4 fF on each output, and they hold for it. A chip that drives or loads these
  ports otherwise should read the views with that environment, or expect differences of its own.
- The reset inputs are bounded with ``set_max_delay -ignore_clock_latency``, which a timing model
  cannot carry, since it folds the clock latency into its recovery arcs; the top reads their slack
  larger by the synchronizers' clock latency. Time ``rst_link_n`` and ``rst_ahb_n`` to the block's
  pins from the chip's own reset tree, and do not read their slack from the model.

The model's delay arcs take the 5% derates from the chip SDC, as the block's own sign-off does, so read
the chip SDC whole.

Release 1.4
-----------

Release 1.4 mends three faults of release 1.3's RTL and builds the clock tree with SLVT root muxes and
clock gates. Its layout was built again from synthesis (run r63) and signed off by run r66, which
rebuilt that layout byte for byte. For the chip:

- A replay now goes on from ``acked`` once an ACK passes its pointer, ``TIMEOUT`` at 0 counts as
  65,535, and ``ahb_hreadyout`` is 1 while the AHB port is in reset except in the data phase of a
  transfer taken in reset (the interface note). Software that wrote 0 to stop the timer now gets the
  longest timeout. ``LLR_ID`` still reads version 2, since the register file is unchanged.
- Ports, pins and outline are 1.3's, and the LEF is byte for byte 1.3's (860d36d6766aa868). The scan
  chains keep their ports and lengths. The supply mesh, its M9 pins and the bumps do not change.
- The GDS, netlist, SPEF, timing models and chip SDCs change. Synthesis gives 78,810 cells (run r63),
  and the scan chain order is taken from ``build/flow/scan_chains.txt`` again.
- The clock tree is shorter: insertion delay 344.9 ps late with the derate at SS against about 395 ps
  at release 1.3, so the mean clock arrival that the port budgets count from moved earlier on
  ``clk_link`` by 56.2, 41.3 and 32.5 ps at SS, TT and FF (runs r63 and r51). The chip balances its
  registers on these paths to the new figures (table under Port timing). The budgets keep their values.
- The PHY receive registers' offset at FF is now stated as -33 ps (-39.4 to -29.6 ps realized), so the
  input hold arcs of ``phy_rx_*`` move by that much at FF. Every scheduled pin stands within its
  tolerance at SS and FF (largest error 15.0 and 10.9 ps, run r63).
- The layout has 1,556 hold buffers, 0.77% of cell area, of which 544 on port paths (run r63).

Release 1.3
-----------

Release 1.3 is the 1.40 GHz grade of release 1.2. It keeps 1.2's RTL, function, outline and pins, and
runs ``clk_link`` at 714.2 ps instead of 740.7 ps. Its layout was built again from synthesis at the new
period (run r50) and signed off at commit 8b4e76c by run r51, which rebuilt that layout byte for byte.
For the chip:

- Ports, pins and outline are 1.2's, and the LEF is byte for byte 1.2's and 1.1's (its sha256 begins
  860d36d6766aa868, run r51). The scan chains keep their ports and lengths. The supply mesh, its M9 pins
  and the bumps under Power do not change.
- The GDS, netlist, SPEF, timing models and chip SDCs change. The netlist is synthesized at the new
  period (76,856 cells by synthesis's count, run r51). The chains are ordered along the new tree's
  leaves, so a pattern generator takes the order from ``build/flow/scan_chains.txt`` again.
- The port budgets keep their values in ps (table under Port timing), so the chip's paths to and from
  the block get the same time as before, and the block's side gives up the whole 26.5 ps of the
  period. Each budget is now a larger share of the period, from 36.4% (PHY outputs) to 56.0% (barrier
  and scan ports), against 35.1% to 54.0% at 740.7 ps (the block specification, Port budgets). The
  ``clk_ahb`` to ``clk_link`` crossing and the ``rst_link_n`` wire are bounded by one ``clk_link``
  period, now 714.2 ps in the chip SDC.
- The mean clock arrival that the budgets count from moved later with the new tree, on ``clk_link`` by
  41.8, 34.1 and 30.1 ps at SS, TT and FF (runs r51 and r38). The chip balances its registers on these
  paths to the new figures (table under Port timing).
- The skew schedule is 1.2's, so the input setup and hold arcs of ``phy_rx_*``, ``fab_tx_*`` and
  ``trace_in_*``, and the clock-to-output arcs of ``trace_out``, move by their registers' offsets as in
  1.2. Every scheduled pin stands within its tolerance at SS and FF, with the largest error 11.3 ps at
  SS and 8.7 ps at FF, and the PHY receive registers run 46.0 to 53.7 ps early at SS (run r54, on run
  r51's layout). The skew schedule note gives every group.
- The layout has 3,660 hold buffers, 1.83% of cell area, against 2,858 and 1.41% in 1.2 (runs r54 and
  r38). The port-path class holds 1,455 of them (1,058 in 1.2) and the trace class 81 (366). The routed
  stage added 4 (run r50).
- After routing, cells whose paths keep time to spare go to RVT or LVT in place, 11,335 and 1,200
  cells (run r50). Footprints, pins and wires stay. The layout ends with 90.1% RVT, 5.5% LVT and 4.38%
  SLVT cells (runs r51 and r54).
- Release 1.3's timing models are the timer's own. Their read-back met the 12 ps tolerance with nothing
  to spare, ``fab_tx_valid[9]`` setup 12.00 ps optimistic at SS, and 5.97 ps at FF (run r51).
- The latencies keep their cycles, 7 from a NAK to the first replayed flit and 6 from the last ACK to
  ``bar_release`` (run r51), so in time they shrink with the period. The window carries a board link
  at full rate up to 114 cycles of flight each way, 81.4 ns at 714.2 ps against 84.4 ns before, which
  leaves the 80 ns link 1.4 ns (the block specification, Window). The workload keeps 125 frames per
  1000 cycles at the 112-cycle flight (run r51).

Release 1.3.1
~~~~~~~~~~~~~

Release 1.3.1 keeps release 1.3's layout. Among the views only the three Liberty models change. Each
carries the measured margin of the ports that the timer's model reads fast, listed in a comment at its
head (Timing model, above). The GDS, LEF, netlist, SPEF and chip SDCs are 1.3's, and so are the
figures above. The release also adds a testbench run that puts a timeout inside a replay, and these
notes.

Release 1.2
-----------

Release 1.2 has release 1.1's function (``TIMEOUT`` resets to 320, ``LLR_ID`` reads version 2), rebuilt
from its RTL rather than patched, and meets the hold of its input paths with early clocks on the
registers that capture them instead of hold buffers (the skew schedule note). For the chip:

- Ports, pins and outline are 1.1's: the pin stage places every signal pin from release 1.1's table,
  and the LEF is byte for byte 1.1's (run r38).
- The GDS, netlist, SPEF and timing models change. The input setup and hold arcs of ``phy_rx_*``,
  ``fab_tx_*`` and ``trace_in_*`` move by their registers' offsets: the setup time that the chip must
  give rises, and the hold time falls, by about 50 ps at SS and 27 ps at FF on ``phy_rx``, 25 and
  12 ps on ``fab_tx``, and 50 and 33 ps on ``trace_in``. The clock-to-output arcs of ``trace_out``
  shrink by about 25 ps at SS and 22 ps at FF. The budgets hold these moves (sign-off, run r38).
- The budgets are unchanged, but the mean clock arrival that they count from moved with the new tree
  (table under Port timing), so the chip balances its registers on these paths to the new figures.
- The scan chains keep their ports and lengths but are ordered along the new tree's leaves;
  ``build/flow/scan_chains.txt`` gives the order for pattern generation.
- After routing, cells whose paths keep time to spare go from LVT or SLVT to RVT, or from SLVT to LVT,
  in place: 16,614 and 1,501 cells (run r37). Footprints, pins and wires stay; SLVT falls from 14.2%
  to 3.5% of cells, and power on the workload at TT from 128.9 to 127.3 mW (runs r35 and r37).

Release 1.1
-----------

Release 1.1 changes two register values: ``TIMEOUT`` resets to 320 and ``LLR_ID`` reads version 2. It
is an ECO on the routed layout of release 1.0, and for the chip only the GDS and the timing models
change. Ports, pins, pin order, outline, placement, clock tree and the M8 and M9 supply mesh are as in
1.0, which sign-off's frozen check holds (run r17).

At commit 69fa362, ``make eco-views`` writes the views of 1.1 to ``build/eco/flow/views/`` from the
ECO's database, the same way as above, and ``make eco-readback`` reads them back against that
database's flat timing (worst difference 5.9 ps at SS and 4.0 ps at FF, LEF and GDS agree, run r16).

- The LEF is byte for byte 1.0's, and so are the chip SDCs but for the comment that names the
  database, with the same clock arrivals.
- The Liberty models change. On 3,795 ports the model's slack moved by 2 ps or less at SS and FF
  except on five: ``bar_cycle[9]`` loses 24.7 ps of setup at SS (74.7 ps left) and gains 25.9 ps of
  hold, ``bar_cycle[8]`` loses 12.4 ps (87.1 ps left), ``bar_ready`` 4.5 ps, and ``fab_rx_data[424]``
  and ``fab_tx_data[526]`` move by 2.3 to 4.3 ps. The registers behind ``bar_cycle[8]`` and
  ``bar_cycle[9]`` also feed the new read gates of ``LLR_ID``, so their nets were routed again; the
  other three moved with wires that the router shifted beside the patch.
- The netlist, SPEF and GDS are the ECO's. The GDS adds 38 cells and removes 41; the SRAMs stay empty
  cells as in 1.0.

Clocks and resets
-----------------

- ``clk_link`` enters on the west edge at mid-height. Its tree starts at the test clock mux beside the
  pin, so the chip-level clock should arrive there with its own balanced latency.
- ``clk_ahb`` is asynchronous to ``clk_link``. Only the register crossing and the reset synchronizers
  join them.
- ``test_mode`` is static. It must only change while both functional clocks are stopped, because it
  selects the root clock muxes.
- Both resets may be asserted at any time. The block synchronizes assertion and release, so the fabric
  sees its handshake outputs fall at a clock edge.
- At power-up the block's outputs are undefined until each reset has acted, at the fifth ``clk_link``
  edge after ``rst_link_n`` falls and the third ``clk_ahb`` edge after ``rst_ahb_n`` falls. The chip
  must assert both resets from power-up with both clocks running and hold them past those edges. Until
  then the PHY, the fabric, the trace collector, the barrier controller and the bus master must not take
  any output of the block as a transfer, a release or a response. A reset asserted later, in
  mid-traffic, leaves the outputs valid up to its edge.
- Link partners must be reset together, or enabled together through ``LINK_ENABLE``. After either,
  each link is quiet for 256 cycles, 182.8 ns at 714.2 ps. That covers the longest board link's one-way
  flight of 80 ns, which is 112 cycles at 714.2 ps (108 at release 1.2's 740.7 ps), and leaves 144
  cycles (102.8 ns) for the partners' PHY latency and reset skew. Longer board links need a longer quiet
  period.
- ``bar_close`` is taken only in a cycle with ``bar_ready`` at 1. A barrier controller that pulses
  ``bar_close`` right after a reset must hold it until ``bar_ready`` rises.
- A register write caught by a reset of ``clk_ahb`` is done whole or not at all. The port can still
  start it in the cycles before its own reset acts, when the bus master is already in reset, so the
  master's write data register must keep its value through the reset.

Port timing
-----------

The port budgets count from the mean clock arrival at the block's registers, so the chip's clock tree
must be balanced to that arrival at the pins. Every input is registered within a short distance of its
pin, and every output comes from a register, apart from the scan chain ends.

The mean arrival after the edge at the block's clock pin, in ps, with the port environment of the
constraints, one corner a session (``make views`` writes it beside the budgets in each chip SDC). The
chip balances its own registers on these paths to the block's clock pin plus this latency.

.. list-table::
   :header-rows: 1

   * - Clock
     - 1.4 (run r63) SS / TT / FF
     - 1.3 (run r51) SS / TT / FF
     - 1.2 (run r38) SS / TT / FF
     - 1.0 and 1.1 (run r12) SS / TT / FF
   * - ``clk_link``
     - 292.3 / 225.4 / 190.1
     - 348.5 / 266.7 / 222.6
     - 306.7 / 232.6 / 192.5
     - 290.3 / 219.3 / 180.8
   * - ``clk_ahb``
     - 121.4 / 92.2 / 76.9
     - 152.8 / 112.6 / 91.5
     - 125.0 / 91.2 / 73.7
     - 146.0 / 107.5 / 87.4
   * - ``clk_test`` (``shift``)
     - 328.2 / 249.6 / 208.7
     - 368.4 / 277.1 / 229.2
     - 323.2 / 244.7 / 202.8
     - 307.6 / 232.1 / 191.7

.. list-table::
   :header-rows: 1
   :widths: 30 20 20 30

   * - Ports
     - Input (ps)
     - Output (ps)
     - Clock
   * - ``phy_*``
     - 270
     - 260
     - ``clk_link``
   * - ``fab_*``
     - 340
     - 360
     - ``clk_link``
   * - ``trace_*``
     - 300
     - 300
     - ``clk_link``
   * - ``bar_*``
     - 400
     - 400
     - ``clk_link``
   * - ``ahb_*``
     - 900
     - 900
     - ``clk_ahb``
   * - ``scan_*`` in ``func``
     - 400
     - 400
     - ``clk_link``, the last chain ``clk_ahb``
   * - every port in ``shift``
     - 1,000
     - 1,000
     - ``clk_test``

The specification sets no budget for the scan ports. We give them the barrier's 400 ps in ``func``,
where they carry no traffic, and a fifth of the ``clk_test`` period in ``shift``.

The budgets are absolute and the same in every release. At release 1.3's 714.2 ps they take a larger
share of the ``clk_link`` period than at 740.7 ps, and the block keeps 26.5 ps less inside it (the
block specification, Port budgets).

Scan
----

Every flop except the four reset synchronizer flops is a scan flop. There are 22 chains: 21 on the
``clk_link`` tree of 1,036 or 1,037 flops and one on the ``clk_ahb`` tree of 127 flops. Chain *i* runs
from ``scan_in[i]`` to ``scan_out[i]``. ``SDFHx1`` has only a QN output, so a chain inverts once for
each flop. The chain lengths and their inversion are printed by ``make check-scan``.

The chains follow the clock tree's leaves, not the location alone, so that shift needs few hold
buffers; the order of each chain's flops is in ``build/flow/scan_chains.txt``, which the flow writes
with the layout, and a pattern generator must take it from there. In ``shift`` (``test_mode`` and
``scan_en`` at 1) ``clk_test`` clocks every flop through the root muxes, and both reset synchronizers
pass their reset pins straight through their bypass cells, so the resets act at once in test.

Power
-----

The block has one supply, ``VDD`` and ``VSS``, on an M8 and M9 mesh of 1.6 um straps, a VDD and VSS
pair every 10.8 um on each layer. The M9 straps run north to south and are the block's supply pins:
VSS centres at x = 2.76 + 10.8k um and VDD centres at x = 5.96 + 10.8k um from the die's west edge.

The IR drop is signed off with the block fed by the chip's bumps, not over every M9 pin. The bumps
are 16 um pads on a lattice of 21.6 x 43.2 um, VDD and VSS alternating along each row, in five rows at
y = 13.0, 56.2, 99.4, 142.6 and 185.8 um. In the first, third and fifth rows the VDD bumps stand at
x = 11.36 + 43.2k um and the VSS bumps at x = 29.76 + 43.2k um; in the second and fourth rows VDD at
x = 32.96 + 43.2k um and VSS at x = 8.16 + 43.2k um. Each bump lands on the two M9 straps of its own
net that lie under it, 5.4 um either side of its centre. These positions and this pitch are those of
run r07 (where, with straps every 21.6 um, each bump met one strap); the chip must provide them, or
an upper grid on M9 that feeds each strap at least as often.
``scripts/bump_sources.py`` prints the feed points that sign-off uses.

The IR-drop run takes the workload's power and 3 mW more for each SRAM, 30 mW in all. On the
workload at 1.35 GHz release 1.0 draws 130.6 mW at TT (run r13): 67.8 mW in the SRAMs with the added
3 mW each, 10.6 mW in the clock network and 1.5 mW of leakage; the static drop at the bumps is 1.52%
on VDD and 1.59% on VSS.

Release 1.4 keeps the grid and the bumps. On the workload it draws 130.50 mW at TT: 69.12 mW in the
SRAMs with the added 3 mW each, 28.41 mW in the registers, 21.61 mW in the other logic and 11.36 mW in
the clock network, of which 1.39 mW is leakage. The static drop at the bumps is 1.54% on VDD and 1.61%
on VSS (sign-off's checks on run r63's layout).

Release 1.3 keeps the grid and the bumps. On the workload at 1.40 GHz it draws 131.42 mW at TT (run
r51), against 127.3 mW for release 1.2 at 1.35 GHz (run r38), and the static drop at the bumps is 1.53%
on VDD and 1.61% on VSS (run r51). Sign-off's power split on the same layout gives 69.1 mW in the
SRAMs with the added 3 mW each, 27.9 mW in the registers, 21.3 mW in the other logic and 13.1 mW in the
clock network, and 1.4 mW of the total is leakage (run r55).
