Sorella-LLR block specification
===============================

Sorella-LLR is the link-level retry layer for the board links of an emulator interconnect chip, and
the chip's emulation-cycle barrier. Each link moves one 64-bit flit per ``clk_link`` cycle in each
direction (86.4 Gb/s at 1.35 GHz). The block frames fabric flits, keeps the last 32 frames of each
link in a 256x64 single-port SRAM, checks and acknowledges received frames, and replays from the
oldest unacknowledged frame after a NAK or a timeout (go-back-N). A 512-bit trace bus passes through
in two register stages, and an AHB-Lite port on its own clock reaches the registers.

The block is one flat level, ``sorella_llr``, on ASAP7 at 1.35 GHz. The ports, registers, frame format
and protocol rules are specified in the Sorella-LLR interface note. This note gives the structure,
the pipeline, the clocking and the floorplan, and derives the main sizes and margins.

Units
-----

.. list-table::
   :header-rows: 1
   :widths: 22 10 68

   * - Unit
     - Per
     - Job
   * - ``llr_link``
     - link
     - link slice: local reset registers, quiet period, unit wiring
   * - ``llr_tx_framer``
     - link
     - fabric intake and skid, frame assembly, seq and tag, replay buffer writes, barrier close
   * - ``llr_replay_ram``
     - link
     - wrapper of ``fakeram_256x64`` with its address and write data registers
   * - ``llr_retry_ctrl``
     - link
     - ``next_seq``, ``acked``, replay timer, NAK handling, replay pointer and buffer address
   * - ``llr_tx_merge``
     - link
     - merge register in the SRAM pin channel, trailer fields, CRC and PHY output register at the west edge
   * - ``llr_rx_checker``
     - link
     - PHY input register, framing, CRC, seq check, ACK and NAK state
   * - ``llr_rx_store``
     - link
     - 14 clock-gated 64-bit slots (two frames), in-order delivery, flag for a frame that did not fit
   * - ``llr_link_regs``
     - link
     - replay timeout, error counters, last received tag
   * - ``llr_crc32``
     - function
     - parallel CRC-32 step, 64-bit and 32-bit
   * - ``llr_trace_pipe``
     - block
     - two 513-bit register stages
   * - ``llr_barrier``
     - block
     - close register, mask, band and block AND of done flags, release and cycle count
   * - ``llr_ahb_port``
     - block
     - AHB-Lite slave on ``clk_ahb``
   * - ``llr_reg_crossing``
     - block
     - request and acknowledge crossing with two-flop synchronizers both ways
   * - ``llr_regfile``
     - block
     - decode, block registers and a registered read tree over the links
   * - ``llr_sync_2ff``, ``llr_reset_sync``, ``llr_clock_gate``, ``llr_clock_mux``
     - wrappers
     - synchronizer, reset synchronizer, ICG with test enable, test clock mux

The register crossing follows the register-bus crossing of the Hazard3 JTAG-DTM sources
(``hazard3_jtag_dtm_core`` and its asynchronous bus bridge): a request and an acknowledge, each through
a two-flop synchronizer, with the address, data and response held stable while they cross.
