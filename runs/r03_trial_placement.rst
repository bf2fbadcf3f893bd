r03: trial netlist placed at full size
======================================

The netlist of r02 (``LINKS`` = 10, 76,887 cells) went through floorplan, pins, power grid, taps, scan
swap, global placement, scan stitch and placement with repair, then a global route for the band check.
The whole chain took about 1.5 minutes on 8 threads.

Floorplan
---------

- Die 180.576 x 198.720 um, core 176.256 x 194.400 um, height over width 1.10.
- Utilization 62.07% at the floorplan (cells after the scan swap, estimated taps and SRAMs over the
  core), 63.6% after placement and repair.
- 21,885 flops swapped to SDFH and stitched into 22 chains (21 of 1,036 or 1,037 on ``clk_link``, 127 on
  ``clk_ahb``).

Timing at SS
------------

Ideal clocks, 5% OCV, 22 ps setup uncertainty and 10% on the SRAM's view, from ``constraints/func.sdc``.
Setup WNS is +39.2 ps and TNS 0. The worst endpoints are the checker's CRC compare:

.. code-block:: text

   g_link[8].u_link.u_checker.ack_seen$_DFF_P_/D   (SDFHx1_ASAP7_75t_SL)  693.58  654.42   39.16 (MET)
   g_link[1].u_link.u_checker.crc_error$_DFF_P_/D  (SDFHx1_ASAP7_75t_R)   676.51  635.41   41.11 (MET)
   g_link[1].u_link.u_replay_ram.data_q[27]$_DFF_P_/D                       665.64  612.58   53.06 (MET)

A first placement of an earlier netlist from the same afternoon missed by 105 ps on the checker's and
the merge's CRC paths. Its reports were not kept. The CRC step was rewritten in that time so that each
output bit is one balanced XOR over the inputs that feed it, which is the netlist placed here. Hold (-10.2 ps) is left to the
stage after the clock tree. Repair moved 6.6% of the cells to SLVT.

Band congestion (finding R9)
----------------------------

Global route with a 0.25 layer reduction. Horizontal demand over capacity across each SRAM, summed over
the band's height, is 0.87 to 0.93. M6 over an SRAM is 0.74 to 0.91 used, the fullest over the east-most
SRAM of a band (links 3 and 7).

.. code-block:: text

   band      gcells overflowed     excess
   0          14454          0          0
   1          14652          8          8
   2           7252          1          1
   all       109968         15         15

The overflow is 15 gcells of one track each, so the bands route, and the finding is closed for this
floorplan.

Fabric registers
----------------

Holding the fabric registers along the east edge pulled the receive store's read mux with them, and
global route overflowed that edge by 2,600 to 2,900 tracks. The fabric registers are left to the placer
and stand up to 69 um from their pins, while the PHY registers are held along the west edge.
