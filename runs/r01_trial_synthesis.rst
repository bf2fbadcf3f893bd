r01: trial synthesis and the link count
=======================================

The first full-size synthesis took the RTL with ``LINKS`` = 12 at SS (LVT and RVT, flops kept in their
own polarity) and gave 92,078 cells, 23,104 um2 and 25,967 flops. The plan had estimated 6,300 cells a
link and 2,450 shared, and the trial came to about 7,300 a link and 4,300 shared.

.. code-block:: text

   cells 91998  flops 25967  clock_gates 184  macros 12  inverters 18629  logic 47070
   area_um2 23104.1  worst_slack_ps -66.0

Most of the excess is the receive store (about 2,000 cells a link, with its 14 clock-gated slots), the
merge's two CRC steps, and one inverter behind most flops: ``DFFHQNx1`` has only QN, and the flops keep
their polarity so that the register-by-register checks can pair them.

Decision: ``LINKS`` = 10, the count nearest 77,000 cells. The synthesis at 10 links gave 76,887 cells
(run r02), so the block has three bands, the last with two links. The plan's outline of 185 x 205 um
for 12 links became 180.576 x 198.720 um for 10.

.. list-table::
   :header-rows: 1

   * - LINKS
     - cells
     - flops
     - area (um2)
     - ideal-clock WNS (ps)
   * - 12
     - 92,078
     - 25,967
     - 23,104
     - -66
   * - 10
     - 76,887
     - 21,889
     - 19,324
     - -97
