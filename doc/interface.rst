Sorella-LLR interface
=====================

This note specifies what is seen at the ports and registers of ``sorella_llr``. It is written to be
verified from: the testbench and its reference model follow it, and the RTL is held to it.

Conventions
-----------

- Cycle numbers count rising edges of ``clk_link``. A register loaded at the edge that starts cycle
  *k* drives its output in cycle *k*. A transfer on a valid/ready pair happens in cycle *k* when both
  are 1 in cycle *k*, and is taken at the edge that ends it.
- ``LINKS`` is the number of links (10 to 18). Buses indexed per link pack link *n* in bits
  ``[64*n+63 : 64*n]`` (data) or bit ``n`` (valid, ready).
- Data outputs are unspecified while their valid is 0. Inputs that are not qualified by a valid are
  sampled every cycle.
- Every flop outside the reset synchronizers has a synchronous reset or none. Outputs are driven from
  registers unless the port table says otherwise.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 24 6 14 8 10 38

   * - Port
     - Dir
     - Width
     - Edge
     - Clock
     - Function
   * - ``clk_link``
     - in
     - 1
     - west
     -
     - 1.40 GHz link clock (period 714.2 ps)
   * - ``clk_ahb``
     - in
     - 1
     - south
     -
     - register bus clock up to 500 MHz, asynchronous to ``clk_link``, free to stop between accesses
   * - ``clk_test``
     - in
     - 1
     - south
     -
     - 200 MHz scan shift clock
   * - ``rst_link_n``
     - in
     - 1
     - south
     - async
     - link domain reset, active low
   * - ``rst_ahb_n``
     - in
     - 1
     - south
     - async
     - register bus reset, active low
   * - ``test_mode``
     - in
     - 1
     - south
     - static
     - 1 selects ``clk_test`` on both trees and bypasses the reset synchronizers
   * - ``scan_en``
     - in
     - 1
     - south
     - ``clk_test``
     - scan shift enable, also the test enable of every clock gate
   * - ``scan_in``
     - in
     - ``SCAN_CHAINS``
     - south
     - ``clk_test``
     - chain inputs
   * - ``scan_out``
     - out
     - ``SCAN_CHAINS``
     - south
     - ``clk_test``
     - chain outputs (0 in the RTL, the last flop of each chain once stitched, unspecified in ``func``)
   * - ``phy_tx_valid``
     - out
     - ``LINKS``
     - west
     - ``clk_link``
     - flit valid toward the PHY
   * - ``phy_tx_data``
     - out
     - ``64*LINKS``
     - west
     - ``clk_link``
     - flit toward the PHY
   * - ``phy_rx_valid``
     - in
     - ``LINKS``
     - west
     - ``clk_link``
     - flit valid from the PHY
   * - ``phy_rx_data``
     - in
     - ``64*LINKS``
     - west
     - ``clk_link``
     - flit from the PHY
   * - ``fab_tx_valid``
     - in
     - ``LINKS``
     - east
     - ``clk_link``
     - fabric flit to send is valid
   * - ``fab_tx_data``
     - in
     - ``64*LINKS``
     - east
     - ``clk_link``
     - fabric flit to send
   * - ``fab_tx_ready``
     - out
     - ``LINKS``
     - east
     - ``clk_link``
     - the link takes ``fab_tx_data`` in this cycle if valid
   * - ``fab_rx_valid``
     - out
     - ``LINKS``
     - east
     - ``clk_link``
     - delivered flit is valid
   * - ``fab_rx_data``
     - out
     - ``64*LINKS``
     - east
     - ``clk_link``
     - delivered flit
   * - ``fab_rx_ready``
     - in
     - ``LINKS``
     - east
     - ``clk_link``
     - the fabric takes the delivered flit in this cycle
   * - ``trace_in_valid``
     - in
     - 1
     - north
     - ``clk_link``
     - trace word valid
   * - ``trace_in_data``
     - in
     - 512
     - north
     - ``clk_link``
     - trace word
   * - ``trace_out_valid``
     - out
     - 1
     - south
     - ``clk_link``
     - ``trace_in_valid`` two cycles later
   * - ``trace_out_data``
     - out
     - 512
     - south
     - ``clk_link``
     - ``trace_in_data`` two cycles later
   * - ``bar_close``
     - in
     - 1
     - south
     - ``clk_link``
     - closes the current emulation cycle, taken only while ``bar_ready`` is 1
   * - ``bar_ready``
     - out
     - 1
     - south
     - ``clk_link``
     - 1 when the barrier is out of reset and samples ``bar_close``
   * - ``bar_release``
     - out
     - 1
     - south
     - ``clk_link``
     - one-cycle pulse: every link of the mask is done
   * - ``bar_cycle``
     - out
     - 12
     - south
     - ``clk_link``
     - number of the open emulation cycle
   * - ``ahb_hsel``, ``ahb_haddr[11:0]``, ``ahb_htrans[1:0]``, ``ahb_hwrite``, ``ahb_hsize[2:0]``, ``ahb_hwdata[31:0]``, ``ahb_hready``
     - in
     -
     - south
     - ``clk_ahb``
     - AHB-Lite slave inputs
   * - ``ahb_hrdata[31:0]``, ``ahb_hreadyout``, ``ahb_hresp``
     - out
     -
     - south
     - ``clk_ahb``
     - AHB-Lite slave outputs

``SCAN_CHAINS`` is ``2*LINKS+2``. The last chain holds the ``clk_ahb`` flops and the others hold the
``clk_link`` flops.

Modes
-----

In mode ``func`` the inputs ``test_mode`` and ``scan_en`` are 0. In mode ``shift`` both are 1 and only
``clk_test`` runs. With ``test_mode`` at 1 the root muxes feed ``clk_test`` to both clock trees and the
reset synchronizers pass ``rst_link_n`` and ``rst_ahb_n`` straight through.

Resets
------

Both resets are asserted asynchronously at the pins and synchronized inside, for assertion and for
release. They are independent. Each reset must stay asserted across at least two rising edges of its
own clock, because the synchronizers sample the pins with plain flops and a shorter pulse can be missed.

Link domain reset
~~~~~~~~~~~~~~~~~

- ``rst_link_n`` passes a two-flop synchronizer on ``clk_link``. From the fourth ``clk_link`` edge after
  ``rst_link_n`` falls (one later when the fall meets the synchronizer's setup window) ``bar_ready``,
  ``bar_release`` and ``trace_out_valid`` are 0, and ``bar_cycle`` may show the number of a release that
  the reset cut. From the fifth, ``fab_tx_ready``, ``phy_tx_valid`` and ``fab_rx_valid`` are 0 and
  ``bar_cycle`` is 0. The barrier and the trace bus take the synchronized reset directly, while each
  link registers it once more. All of these outputs come from registers, so each changes only at a
  clock edge.
- Until those edges every ``clk_link`` output follows the state of the logic as in normal operation.
  After power-up that state is undefined, and so are the outputs up to those edges, which may show a
  flit, a release or a ready.
- The logic behind those ports is reset one cycle after the port registers. A transfer completed before
  that cycle is taken and then lost with the reset.
- The reset clears every link, the barrier, the register file and the link half of the register
  crossing. The replay buffer SRAMs are not cleared.
- ``bar_ready`` is 0 while the barrier is in reset and 1 otherwise.
- After the release every link keeps a quiet period of ``QUIET_CYCLES`` (256) cycles. During it the link
  sends nothing on ``phy_tx``, discards every flit on ``phy_rx``, and holds ``fab_tx_ready`` at 0. A
  frame with any flit received during the quiet period is dropped whole, without a NAK or a count. This
  removes frames that were in flight on the board when the partners were reset. The period covers the
  longest one-way flight (80 ns, 112 cycles at 714.2 ps), both PHYs' latency and the skew between the
  partners' resets.
- Counting the first ``clk_link`` edge after ``rst_link_n`` rises as edge 1 (the second, when the rise
  meets the synchronizer's setup window), a frame is received only if its first flit is on ``phy_rx``
  in cycle 260 or later, and ``fab_tx_ready`` and ``phy_tx_valid`` are 0 up to cycle 261.
- After the release ``trace_out_valid`` stays 0 until a valid word has passed both stages.

Register bus reset
~~~~~~~~~~~~~~~~~~

- ``rst_ahb_n`` is the bus's HRESETn: the bus master is reset with it and abandons a transfer in flight.
- ``rst_ahb_n`` passes a two-flop synchronizer on ``clk_ahb``. From the third ``clk_ahb`` edge after
  ``rst_ahb_n`` falls (one later when the fall meets the synchronizer's setup window) until the first
  edge after the synchronizer releases the reset, ``ahb_hresp`` is 0 and ``ahb_hreadyout`` is 1, except
  in the data phase of a transfer taken in reset (below). Until the third edge the AHB outputs follow the
  state of the port, which is undefined after power-up.
- A transfer in flight when the port's reset acts is dropped, since the bus master takes the same
  reset.
- The port keeps taking address phases in reset. A transfer whose address phase it takes in reset,
  after ``rst_ahb_n`` has risen while the synchronizer still holds the reset, waits with
  ``ahb_hreadyout`` at 0 and is served after the reset.
- Either reset clears both halves of the register crossing, each half through a synchronizer on its own
  clock. A half starts no request and takes no acknowledge until it sees the other half out of reset and
  idle, so an acknowledge that belongs to an access cut by a reset is never taken for a new access.
- A reset of ``clk_ahb`` alone leaves link traffic running. A register write caught in flight is either
  done whole or not at all.

Link traffic
------------

Frame format
~~~~~~~~~~~~

A frame is eight flits on ``phy_tx`` in eight consecutive cycles with ``phy_tx_valid`` at 1. Flits 0 to
6 carry payload, and flit 7 is the trailer.

.. list-table:: Trailer (flit 7)
   :header-rows: 1
   :widths: 12 88

   * - Bits
     - Field
   * - 63:32
     - CRC-32 over flits 0 to 6 and trailer bits 31:0
   * - 31:29
     - count: payload flits 1 to 7 in a data frame, 0 in a control frame
   * - 28:21
     - seq: sequence number of a data frame (the transmitter's next sequence number in a control frame)
   * - 20:9
     - tag: emulation cycle of the payload (``bar_cycle`` when the flits were taken)
   * - 8
     - nak
   * - 7:0
     - ack: the sequence number that the sender's receiver expects next

- Payload flits at and above count are 0. A control frame's flits 0 to 6 are 0.
- The CRC uses the IEEE 802.3 polynomial 0x04C11DB7, not reflected. The register starts at 0xFFFFFFFF and
  takes flit 0 bit 63 first down to flit 6 bit 0, then trailer bit 31 down to bit 0. Each bit *d* shifts
  the register left by one and XORs the polynomial in when ``d`` XOR the old bit 31 is 1. Bits 63:32 of
  the trailer hold the final register inverted.
- A cycle with ``phy_tx_valid`` at 0 inside a frame aborts it. The receiver then drops the partial frame,
  without a NAK or a count, and counts flits again from the next valid flit.

Transmitter
~~~~~~~~~~~

- The framer starts a data frame when a fabric flit is available and the window has room. It takes one
  flit a cycle and closes the frame after seven flits, or padded with zeros at the first cycle with no
  flit available. So a sustained fabric stream fills every frame.
- A data frame takes the sequence number ``next_seq`` when its first flit is written to the replay
  buffer, and ``next_seq`` then counts up modulo 256. The window holds 32 frames: a new frame starts only
  while ``next_seq - acked`` (modulo 256) is below 32. Frame *s* is stored in replay slot ``s[4:0]``.
- A control frame carries the current ACK and NAK. It is sent when the ACK or NAK to report has changed
  since the last trailer sent and no data frame is on the wire or ready to start, and only then. A
  duplicate received frame counts as such a change.
- The ACK field of every trailer is the receiver's expected sequence number. A trailer on ``phy_tx`` in
  cycle *k* acknowledges every accepted frame whose trailer was on ``phy_rx`` in cycle *k*-4 or earlier,
  and none later.
- The NAK bit is 1 in exactly one trailer for each NAK that the receiver raises. A NAK raised by the
  trailer on ``phy_rx`` in cycle *c* goes in the first trailer on ``phy_tx`` in cycle *c*\ +4 or later.
- ``acked`` is the oldest unacknowledged sequence number. A received ACK value *a* moves ``acked`` to *a*
  when ``(a - acked) mod 256`` is at most ``(next_seq - acked) mod 256``. Other values are ignored and
  counted in ``ACK_WINDOW``. An ACK equal to ``acked`` changes nothing.
- An ACK or NAK whose trailer is on ``phy_rx`` in cycle 0 is judged against ``next_seq`` counting every
  new data frame whose first flit is on ``phy_tx`` by cycle 4.
- A NAK with a value *a* inside the window acknowledges up to *a* as above and starts a replay from *a*,
  unless *a* equals ``next_seq``. A NAK outside the window is ignored and counted.
- The replay timer counts ``clk_link`` cycles while any frame is outstanding, and restarts when ``acked``
  moves and when a replay starts. It expires when the count reaches ``TIMEOUT`` or more, and a replay
  then starts from ``acked``. Every value expires, and a ``TIMEOUT`` written at or below the count
  starts a replay at once.

Replay
~~~~~~

- A replay aborts the frame on the wire, leaves at least one cycle with ``phy_tx_valid`` at 0, and then
  sends the outstanding frames from ``acked`` to ``next_seq - 1`` back to back. New data frames follow
  the last replayed frame.
- When an ACK passes the replay pointer during a replay, the replay goes on from ``acked`` after the
  frame being sent, and it still ends after ``next_seq - 1``. Each frame after the first is chosen as
  the trailer of the frame before it is issued, so a replayed frame whose first flit is on ``phy_tx`` in
  cycle *q* follows every ACK whose trailer was on ``phy_rx`` by cycle *q*-7, and no later one.
- A new data frame cut by the replay is closed at the payload flits already written to the replay buffer.
  That count is never 0, and it may include flits that were not yet on the wire. Flits taken from the
  fabric but not yet written stay in the framer for the next new frame. The cut frame is replayed with
  the others.
- A replayed frame has its original payload flits, count, seq and tag, and the current ACK, NAK and a
  fresh CRC.
- Latency: when the trailer that carries the NAK is on ``phy_rx`` in cycle 0, the first replayed flit is
  on ``phy_tx`` in cycle 7. The same schedule is used whether or not a frame was cut. The specification's
  limit is 9 cycles.
- Timeout latency: the first flit of a timeout replay is on ``phy_tx`` ``TIMEOUT`` + 9 cycles after the
  trailer that last moved ``acked`` was on ``phy_rx``, ``TIMEOUT`` + 2 cycles after the first flit of the
  last replay, or ``TIMEOUT`` + 4 cycles after the first flit of a frame started with nothing outstanding,
  whichever of the three comes last.

Requests that meet
~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Case
     - Outcome
   * - NAK during a replay
     - The replay in progress is aborted with a gap and a new one starts from the NAK's value, on the same
       7-cycle schedule from the new NAK.
   * - NAK and timeout in the same cycle
     - One replay, from the NAK's value. ``NAKS_RECEIVED`` counts and ``TIMEOUTS`` does not.
   * - NAK for the frame being cut
     - The frame is closed at the flits written and replayed first, with that count.
   * - Timeout during a replay
     - The replay in progress is aborted with a gap and a new one starts from ``acked``, with the timeout
       latency above, and ``TIMEOUTS`` counts it. This happens when no ACK moves ``acked`` during a
       replay of ``TIMEOUT`` + 2 cycles or more. A replay of the whole window lasts 256 cycles, and the
       smallest useful ``TIMEOUT`` is 251 at 714.2 ps (the block specification, Replay timeout), so a lost first
       frame in such a replay is enough.
   * - ACK and NAK in one trailer
     - The ACK is the NAK's value, so the two agree.
   * - Two trailers in consecutive frames carry NAKs
     - The second starts a new replay and aborts the first, as a NAK during a replay.

Receiver
~~~~~~~~

- The checker tracks the expected sequence number, ``expected``, which starts at 0.
- A frame with a good CRC, count above 0 and seq equal to ``expected`` whose payload was stored whole is
  accepted: its first count flits go to ``fab_rx`` in order and ``expected`` counts up.
- A frame with a good CRC and count 0 is a control frame. Only its ACK and NAK are used.
- A frame with a good CRC and an older seq (``(expected - seq) mod 256`` from 1 to 128) is a duplicate.
  It is dropped, counted in ``SEQ_DROPS``, and acknowledged again.
- A frame with a bad CRC, or a good CRC with a newer seq, raises a NAK for ``expected`` unless one is
  already outstanding. The NAK stays outstanding until a frame with seq ``expected`` is accepted. A bad
  CRC counts in ``CRC_ERRORS`` and a newer seq in ``SEQ_DROPS``.
- A frame with the expected seq that did not fit in the store is dropped and counted in
  ``STORE_DROPS``. It is neither acknowledged nor NAKed, so the transmitter's timeout or a later NAK
  resends it.
- Which frames fit while ``fab_rx_ready`` is 0 is free, but a frame always fits when ``fab_rx_ready``
  was 1 from 32 cycles before its first flit was on ``phy_rx`` until its trailer was.
- The ACK and NAK fields of every frame with a good CRC are used, whatever its seq.
- ``fab_rx`` follows the usual stream rule: once ``fab_rx_valid`` is 1 the flit stays unchanged until it
  is taken.

Link enable
~~~~~~~~~~~

A link whose bit in ``LINK_ENABLE`` is 0 is held in its reset state: its pointers and store are
cleared, ``phy_tx_valid``, ``fab_tx_ready`` and ``fab_rx_valid`` are 0, and received flits are
discarded. Its ``TIMEOUT`` and counters keep their values and can be written. ``STATUS`` reads 0 but for
its quiet bit, which is 1, and ``RX_TAG`` reads 0. When the bit is set the link starts with the quiet
period, as after a reset. Partners must be enabled together. A disabled link reports done to the
barrier.

Barrier
-------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Event
     - Timing
   * - ``bar_close`` at 1 in cycle C, with ``bar_ready`` at 1 and no close pending
     - ``fab_tx_ready`` of every link is 0 from cycle C+2
   * - flits taken in cycles up to C+1
     - belong to cycle ``bar_cycle`` and carry it as their tag
   * - release condition met
     - ``bar_release`` is 1 for one cycle R, and ``bar_cycle`` shows the new cycle number from cycle R
   * - after ``bar_release`` in cycle R
     - ``fab_tx_ready`` may be 1 again from cycle R+2
   * - ``bar_close`` at 1 in any of cycles C+1 to R
     - ignored, and each such cycle counted in ``BAR_EARLY``

- At the close each link frames the flits it has taken, pads its open frame and records ``next_seq``.
  Its done flag is cleared in cycle C+2 and set once the recorded value is valid and ``acked`` equals it.
  A link with no traffic is done as soon as it has recorded.
- The mask is ``LINK_ENABLE`` as it stood in cycle C. A link enabled later joins at the next close. A
  link of the mask that is disabled before the release reports done.
- The release uses only done flags set after the close. When the trailer that carries the last needed
  ACK is on ``phy_rx`` in cycle 0, ``bar_release`` is 1 in cycle 6 at the latest. The specification's
  limit is 6 cycles.
- When no link of the mask has a frame outstanding at the close or a flit to frame, counting the flits
  taken up to cycle C+1, ``bar_release`` is 1 in cycle C+7 at the latest.
- ``bar_cycle`` is 0 after reset and counts modulo 4096.

Trace bus
---------

A word on ``trace_in`` in cycle *k* (``trace_in_valid`` at 1) appears on ``trace_out`` in cycle *k+2*,
exactly once. ``trace_out_valid`` is 0 in every cycle that follows no valid input word.

Registers
---------

The AHB-Lite slave takes 32-bit word accesses at 12-bit byte addresses. Every register lives on
``clk_link``, so each access crosses to the link domain and back and takes wait states.

- An access is taken when ``ahb_hsel``, ``ahb_htrans[1]`` and ``ahb_hready`` are 1.
- ``ahb_hsize`` other than word, ``ahb_haddr[1:0]`` other than 0, or an unmapped address ends with an
  ERROR response (two cycles with ``ahb_hresp`` at 1, ``ahb_hreadyout`` 0 then 1). So does any access
  while the link domain is in reset. An access whose address phase ends before the third ``clk_ahb``
  edge after the sixth ``clk_link`` edge after ``rst_link_n`` rises may still end with ERROR.
- A write to a read-only register is ignored and ends with OKAY.
- Bits outside a register's fields read as 0, and writes to them have no effect.
- Counters are 16 bits, saturate at 0xFFFF, and clear on any write. When a write meets an event in the
  same cycle the write wins and the event is not counted.

.. list-table:: Block registers
   :header-rows: 1
   :widths: 10 18 8 64

   * - Address
     - Name
     - Access
     - Content
   * - 0x000
     - ``LLR_ID``
     - RO
     - [31:16] 0x4C52, [15:8] version 2, [7:0] ``LINKS``
   * - 0x004
     - ``LINK_ENABLE``
     - RW
     - one bit a link, reset all ones
   * - 0x008
     - ``BAR_STATUS``
     - RO
     - [11:0] ``bar_cycle``, [16] close pending
   * - 0x00C
     - ``BAR_EARLY``
     - counter
     - cycles from C+1 to R with ``bar_close`` at 1
   * - 0x010
     - ``BAR_MASK``
     - RO
     - mask latched at the last close

Link *n* has its registers at 0x100 + 0x40 *n*.

.. list-table:: Link registers (offset)
   :header-rows: 1
   :widths: 10 18 8 64

   * - Offset
     - Name
     - Access
     - Content
   * - 0x00
     - ``TIMEOUT``
     - RW
     - [15:0] replay timeout in ``clk_link`` cycles, reset 320, 0 counts as 65,535
   * - 0x04
     - ``STATUS``
     - RO
     - [7:0] ``next_seq``, [15:8] ``acked``, [23:16] ``expected``, [24] replay active, [25] quiet period
   * - 0x08
     - ``RX_TAG``
     - RO
     - [11:0] tag of the last accepted data frame
   * - 0x0C
     - ``CRC_ERRORS``
     - counter
     - frames with a bad CRC
   * - 0x10
     - ``SEQ_DROPS``
     - counter
     - good frames dropped for their seq
   * - 0x14
     - ``STORE_DROPS``
     - counter
     - good frames dropped for want of store room
   * - 0x18
     - ``NAKS_SENT``
     - counter
     - NAKs raised by the receiver
   * - 0x1C
     - ``NAKS_RECEIVED``
     - counter
     - NAKs inside the window that started a replay
   * - 0x20
     - ``TIMEOUTS``
     - counter
     - replays started by the timer
   * - 0x24
     - ``ACK_WINDOW``
     - counter
     - ACK or NAK values outside the window

This note describes release 1.4, which runs ``clk_link`` at 1.40 GHz (714.2 ps) as release 1.3 did.
Releases 1.0 to 1.2 ran it at 1.35 GHz (740.7 ps). Up to release 1.3 a replay went on through frames
that an ACK had acknowledged during it, ``TIMEOUT`` at 0 stopped the timer, and ``ahb_hreadyout`` was 0
while the AHB port was in reset. Release 1.0 also reset ``TIMEOUT`` to 512 and read version 1 in
``LLR_ID``. The ports and registers are otherwise the same in every release, and ``LLR_ID`` reads
version 2 from release 1.1 on.
