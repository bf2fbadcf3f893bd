r07: IR drop fed at bump positions
==================================

Run r06 fed the grid over every M9 block pin, which shows little. We then gave sign-off bump positions
as ``power.sources``: 16 um bumps on a 21.6 x 43.2 um lattice, VDD and VSS alternating, each feeding its
M9 strap at three points under the bump, and ran ``--only power,ir`` on the same layout.

.. code-block:: text

   PASS  power        4 of 4 items passed, 1025 s
   FAIL  ir           0 of 2 items passed, 1340 s
         fail drop/VDD: 3.987 % (at most 3), 27.9 mV at early_tap_1 (70.902, 185.49)
         fail drop/VSS: 3.5319 % (at most 3), 24.7 mV at hold23082 (86.049, 196.02)
   figures: power_mw=130.54

The worst 20 um tiles, from the run's voltage files:

.. list-table::
   :header-rows: 1

   * - Rail
     - Tile (x, y um)
     - Drop (mV)
   * - VDD
     - 60, 180
     - 27.9
   * - VDD
     - 60, 0
     - 24.5
   * - VDD
     - 80, 180
     - 24.1
   * - VSS
     - 80, 180
     - 24.7
   * - VSS
     - 60, 180
     - 24.3

The median drop is 13.2 mV on VDD and 10.6 mV on VSS, so most of the grid is within the limit. The worst
points lie in the trace register strips along the north and south edges, between x = 60 and 120 um,
where 513 flops a stage and their clock gates stand at 45% density and switch with every trace word,
under M5 and M6 straps 5.4 um apart.

Fix for the next layout: halve the M5 and M6 strap pitch over the trace strips and the SRAM pin
channels, and put a bump row closer to the north and south edges. The miss stands in
``signoff/pending``. Nothing was changed in this session, because the grid change moves every later
stage and needs a new whole sign-off.
