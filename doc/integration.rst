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
       without the driving cells, so that no corner's delays leak into another's view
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
Liberty, with the ports driven and loaded as in the chip SDC, is timed at SS and at FF against the flat
routed netlist with its SPEF, port by port, and KLayout reads the LEF and the GDS into one layout and
compares their pins and outline. The model's port slacks must stay within 12 ps of the flat ones.
Two limits of the model stand:

- The reset inputs are bounded with ``set_max_delay -ignore_clock_latency``, which a timing model
  cannot carry, since it folds the clock latency into its recovery arcs; the top reads their slack
  larger by the synchronizers' clock latency. Time ``rst_link_n`` and ``rst_ahb_n`` to the block's
  pins from the chip's own reset tree, and do not read their slack from the model.
- Where a port's worst path runs through a full adder's internal CON to SN arc, the model leaves that
  arc out and reads up to 11 ps optimistic (``fab_tx_valid[0]`` and ``fab_tx_valid[3]`` setup at SS in
  the read-back of run r04). The tolerance covers it; the chip should not spend the last 12 ps of those
  budgets.

The model's delay arcs take the 5% derates from the chip SDC, as the block's own sign-off does, so read
the chip SDC whole.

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
  each link is quiet for 256 cycles. That covers a one-way flight of up to 108 cycles plus the partners'
  PHY latency and reset skew; longer board links need a longer quiet period.
- ``bar_close`` is taken only in a cycle with ``bar_ready`` at 1. A barrier controller that pulses
  ``bar_close`` right after a reset must hold it until ``bar_ready`` rises.
- A register write caught by a reset of ``clk_ahb`` is done whole or not at all, provided the bus
  master keeps its write data through the reset, as a master's data register does.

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
     - 1.2 (run r38) SS / TT / FF
     - 1.0 and 1.1 (run r12) SS / TT / FF
   * - ``clk_link``
     - 306.7 / 232.6 / 192.5
     - 290.3 / 219.3 / 180.8
   * - ``clk_ahb``
     - 125.0 / 91.2 / 73.7
     - 146.0 / 107.5 / 87.4
   * - ``clk_test`` (``shift``)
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
workload at 1.35 GHz the block draws 130.6 mW at TT (run r13): 67.8 mW in the SRAMs with the added
3 mW each, 10.6 mW in the clock network and 1.5 mW of leakage; the static drop at the bumps is 1.52%
on VDD and 1.59% on VSS.
