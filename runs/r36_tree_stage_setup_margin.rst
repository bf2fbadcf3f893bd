r36: the clock-tree stage's setup margin
=======================================

After run r35 power was the goal left open: 128.92 mW against 127.95 mW. The clock-tree stage repairs
setup on placement estimates with a margin of 15 ps (``cts_setup_margin``), and the repair aims 1 to
1.5% of the period further for the wires to come. On r33's layout that repair read -12.0 ps at its end,
resized 16,911 cells (4,513 up, 8,737 to another threshold) and added 175 buffers, and the global-route
stage then read +25.0 ps. This run built the layout of r35 again from placement with a margin of 0 at the
clock-tree stage, everything else unchanged, and judged it with ``signoff run --only
power,slack,goals``.

.. list-table::
   :header-rows: 1

   * - Figure
     - Goal
     - r35 (margin 15 ps)
     - r36 (margin 0)
   * - clock-tree stage repair
     - 
     - 16,911 cells resized (4,513 up, 8,737 threshold), 175 buffers
     - 24,834 resized (5,407 up, 14,503 threshold), 914 buffers; -18.1 ps at its end
   * - setup, ``func`` SS / FF (ps)
     - >= +24.6 / +165.0
     - +25.8 / +168.2
     - +30.6 / +158.9 (missed)
   * - setup, ``shift`` SS / FF (ps)
     - >= +3,138.2 / +3,567.4
     - +3,147.9 / +3,573.2
     - +3,138.0 (missed by 0.2 ps) / +3,569.0
   * - hold, ``func`` SS / FF (ps)
     - >= +16.2 / +1.8
     - +17.4 / +2.6
     - +20.6 / +4.5
   * - hold, ``shift`` SS / FF (ps)
     - >= +16.2 / +1.8
     - +17.4 / +2.0
     - +18.2 / +3.2
   * - power (mW)
     - <= 127.95
     - 128.92
     - 127.03: clock 11.04, registers 27.14, logic 21.07, SRAMs 67.78
   * - SLVT share of cells
     - <= 28%
     - 14.2%
     - 7.8%
   * - hold buffers: scan / SRAM / trace / port / functional
     - port <= 879, trace <= 476
     - 1,042 / 0 / 331 / 1,058 / 393 (1.39%)
     - 890 / 87 / 220 / 1,077 / 291 (1.28%)

With no margin the repair took fewer cells to SLVT and the layout drew 1.9 mW less, but setup at FF fell
to +158.9 ps on the port path ``fab_rx_ready[4]`` to the store's ``fab_rx_data`` registers, whose
buffer tree the repair sized otherwise, and shift-mode setup at SS on ``rst_ahb_n`` to
``u_reg_crossing.ahb_wdata`` stood 0.2 ps under its goal. The SRAM inputs also took 87 hold buffers
again, where the scheduled offset had left none. The margin stays at 15 ps, and power is recovered on
the routed layout instead (run r37).
