Corduroy-ROB interface
======================

The block is seen by the chip as ``rob_top``. It contains eight instances of the port partition ``rob_port``
(``u_port0`` to ``u_port7``), one per die-to-die link. Both levels are hardened, and the ports of both are
given here.

Parameters
----------

``rob_top`` has no parameters. ``rob_port`` has one, and the top instantiates the hardened partition without
overriding it, so the block is built at the default.

.. list-table::
   :header-rows: 1
   :widths: 15 15 70

   * - name
     - default
     - meaning
   * - ``EB_DEPTH``
     - 16
     - Entries of each lane's elastic buffer in ``rob_port``. Supported values are 4, 8 and 16, because the write
       pointer crosses as a Gray code and needs a power of two. Any other value stops elaboration. The depth sets
       the lane skew the block tolerates (see the plan, section Lane receive), not its throughput.

Ports of rob_top
----------------

Port ``P`` stands for 0 to 7 and lane ``L`` for 0 to 7. Lane ``L`` of port ``P`` uses bits ``32L+31:32L`` of
``pP_rx_data`` and bits ``4L+3:4L`` of ``pP_rx_marker``, and is clocked by ``pP_rx_clk[L]``. Every input is
sampled on the rising edge of its clock. Inputs marked static hold one value for a whole mode.

.. list-table::
   :header-rows: 1
   :widths: 22 8 8 14 48

   * - name
     - width
     - dir
     - clock
     - description
   * - ``core_clk``
     - 1
     - in
     -
     - Core clock, 1.475 GHz.
   * - ``core_rst_n``
     - 1
     - in
     - async
     - Core reset, active low.
   * - ``ing_tvalid``
     - 1
     - in
     - ``core_clk``
     - Ingress beat valid.
   * - ``ing_tready``
     - 1
     - out
     - ``core_clk``
     - Ingress ready. Driven by a flop, high while the ingress slice has room. Low during core reset.
   * - ``ing_tdata``
     - 512
     - in
     - ``core_clk``
     - Flit to send, in the flit layout below.
   * - ``ing_tdest``
     - 8
     - in
     - ``core_clk``
     - Replica map. Bit ``p`` sends the beat to port ``p``.
   * - ``ing_tuser``
     - 1
     - in
     - ``core_clk``
     - Resend beat when 1.
   * - ``ing_tlast``
     - 1
     - in
     - ``core_clk``
     - Accepted and not used. The last flit of a chunk is marked by flit bit 28.
   * - ``egr0_tvalid``, ``egr1_tvalid``
     - 1
     - out
     - ``core_clk``
     - Egress flit valid, from a flop. Low during core reset.
   * - ``egr0_tready``, ``egr1_tready``
     - 1
     - in
     - ``core_clk``
     - Egress ready.
   * - ``egr0_tdata``, ``egr1_tdata``
     - 512
     - out
     - ``core_clk``
     - Received flit, all 512 bits as they arrived.
   * - ``egr0_tid``, ``egr1_tid``
     - 11
     - out
     - ``core_clk``
     - ``{stream[7:0], port[2:0]}``. The stream is flit bits 23:16, the port is the link it arrived on. From
       flops that the core reset clears, so it is never unknown while ``tvalid`` is low.
   * - ``egr0_tlast``, ``egr1_tlast``
     - 1
     - out
     - ``core_clk``
     - Flit bit 28. From a flop that the core reset clears.
   * - ``fab_clk``
     - 1
     - in
     -
     - Fabric clock, 500 MHz.
   * - ``fab_rst_n``
     - 1
     - in
     - async
     - Fabric reset, active low. Resets the bus side of the register block only.
   * - ``ahb_hsel``
     - 1
     - in
     - ``fab_clk``
     - Slave select.
   * - ``ahb_haddr``
     - 12
     - in
     - ``fab_clk``
     - Byte address.
   * - ``ahb_htrans``
     - 2
     - in
     - ``fab_clk``
     - Transfer type. NONSEQ and SEQ start a transfer, IDLE and BUSY do not.
   * - ``ahb_hwrite``
     - 1
     - in
     - ``fab_clk``
     - Write when 1.
   * - ``ahb_hsize``
     - 3
     - in
     - ``fab_clk``
     - Transfer size. Only 2 (word) is accepted.
   * - ``ahb_hwdata``
     - 32
     - in
     - ``fab_clk``
     - Write data, in the data phase.
   * - ``ahb_hready``
     - 1
     - in
     - ``fab_clk``
     - Previous transfer on the bus has ended.
   * - ``ahb_hrdata``
     - 32
     - out
     - ``fab_clk``
     - Read data, valid in the last cycle of an OKAY read.
   * - ``ahb_hreadyout``
     - 1
     - out
     - ``fab_clk``
     - Low while the block extends the data phase.
   * - ``ahb_hresp``
     - 1
     - out
     - ``fab_clk``
     - 0 OKAY, 1 ERROR.
   * - ``ahb_irq``
     - 1
     - out
     - ``fab_clk``
     - Interrupt, active high level.
   * - ``pP_rx_clk``
     - 8
     - in
     -
     - Recovered receive clock of each lane, 700 MHz ±300 ppm. The eight lane clocks of one port recover one
       transmitter and share its frequency. The buffers absorb only their phase and skew.
   * - ``pP_rx_rst_n``
     - 8
     - in
     - async
     - Lane reset from the PHY, active low, one per lane.
   * - ``pP_rx_data``
     - 256
     - in
     - ``pP_rx_clk[L]``
     - Received word, 32 bits per lane.
   * - ``pP_rx_marker``
     - 32
     - in
     - ``pP_rx_clk[L]``
     - Received marker code, 4 bits per lane.
   * - ``pP_tx_data``
     - 256
     - out
     - ``core_clk``
     - Transmit word, from a flop.
   * - ``pP_tx_marker``
     - 32
     - out
     - ``core_clk``
     - Transmit marker code, 4 bits per lane, from a flop.
   * - ``pP_tx_valid``
     - 1
     - out
     - ``core_clk``
     - High whenever the port is out of core reset, from a flop.
   * - ``pP_tx_ready``
     - 1
     - in
     - ``core_clk``
     - The PHY takes the word in this cycle.
   * - ``test_clk``
     - 1
     - in
     -
     - Test clock, 250 MHz, used in shift mode only.
   * - ``test_mode``
     - 1
     - in
     - static
     - Selects ``test_clk`` at every clock root when 1. Tied to 0 in functional operation.
   * - ``scan_en``
     - 1
     - in
     - static
     - Scan shift enable. Tied to 0 in functional operation.
   * - ``scan_in``
     - 24
     - in
     - ``test_clk``
     - Scan chain inputs.
   * - ``scan_out``
     - 24
     - out
     - ``test_clk``
     - Scan chain outputs.

Chains ``2P`` and ``2P+1`` of the top run through partition ``P``. Top chain ``2P`` enters ``u_portP.scan_in[0]``
and passes the partition's chains 0 to 5 in turn (``scan_out[c]`` to ``scan_in[c+1]``), leaving from
``u_portP.scan_out[5]``. Top chain ``2P+1`` does the same through partition chains 6 to 11. Top chains 16 to 23
hold the top's own flops. The chains are stitched in layout, so ``scan_out`` of both levels is tied low in the
RTL.

Ports of rob_port
-----------------

The partition's PHY ports are the top's ``pP_*`` ports without the prefix. Its other ports meet top logic only.
Every core-side output leaves a flop and every core-side input enters a flop.

.. list-table::
   :header-rows: 1
   :widths: 22 8 8 14 48

   * - name
     - width
     - dir
     - clock
     - description
   * - ``core_clk``
     - 1
     - in
     -
     - Core clock from the top's tree. The partition has no clock mux on this pin.
   * - ``core_rst``
     - 1
     - in
     - ``core_clk``
     - Core reset, active high, synchronous, from a top flop. Registered once more inside.
   * - ``test_clk``
     - 1
     - in
     -
     - Test clock for the lane clock muxes.
   * - ``test_mode``
     - 1
     - in
     - static
     - Selects ``test_clk`` at the lane clock roots.
   * - ``scan_en``
     - 1
     - in
     - static
     - Scan shift enable.
   * - ``scan_in``
     - 12
     - in
     - ``test_clk``
     - Scan chain inputs.
   * - ``scan_out``
     - 12
     - out
     - ``test_clk``
     - Scan chain outputs, tied low in the RTL.
   * - ``rx_clk``
     - 8
     - in
     -
     - Lane receive clocks.
   * - ``rx_rst_n``
     - 8
     - in
     - async
     - Lane resets, active low.
   * - ``rx_data``
     - 256
     - in
     - ``rx_clk[L]``
     - Received word.
   * - ``rx_marker``
     - 32
     - in
     - ``rx_clk[L]``
     - Received marker codes.
   * - ``tx_data``
     - 256
     - out
     - ``core_clk``
     - Transmit word.
   * - ``tx_marker``
     - 32
     - out
     - ``core_clk``
     - Transmit marker codes.
   * - ``tx_valid``
     - 1
     - out
     - ``core_clk``
     - Low while ``core_rst`` is high. Rises on the second core edge after ``core_rst`` falls and then stays
       high.
   * - ``tx_ready``
     - 1
     - in
     - ``core_clk``
     - The PHY takes the word in this cycle.
   * - ``txf_valid``
     - 1
     - in
     - ``core_clk``
     - A flit from the replicator.
   * - ``txf_data``
     - 512
     - in
     - ``core_clk``
     - The flit.
   * - ``txf_resend``
     - 1
     - in
     - ``core_clk``
     - The flit goes to the resend slot instead of the transmit queue.
   * - ``txf_credit``
     - 1
     - out
     - ``core_clk``
     - One-cycle pulse for each transmit queue entry freed (sent or discarded), timed as below.
   * - ``txf_resend_credit``
     - 1
     - out
     - ``core_clk``
     - One-cycle pulse when the resend slot is freed (sent or discarded), timed as below.
   * - ``wr_valid``
     - 1
     - out
     - ``core_clk``
     - One-cycle pulse announcing a new write queue entry. Entries are announced once each, in order.
   * - ``wr_seq``
     - 16
     - out
     - ``core_clk``
     - Sequence number of the announced entry, valid with ``wr_valid``.
   * - ``wr_data``
     - 512
     - out
     - ``core_clk``
     - Head entry of the write queue, from flops.
   * - ``wr_pop``
     - 1
     - in
     - ``core_clk``
     - One-cycle pulse removing the head entry (written or dropped by the top).
   * - ``rx_next_seq``
     - 16
     - in
     - ``core_clk``
     - This port's next expected sequence, sent in the window field of alignment markers.
   * - ``cfg_enable``
     - 1
     - in
     - ``core_clk``
     - Port enable (``PORT_ENABLE`` bit).
   * - ``cfg_align_interval``
     - 8
     - in
     - ``core_clk``
     - ``ALIGN_INTERVAL`` register value.
   * - ``cfg_tx_seq_load``
     - 1
     - in
     - ``core_clk``
     - One-cycle pulse loading ``cfg_tx_seq`` into the next transmit sequence.
   * - ``cfg_tx_seq``
     - 16
     - in
     - ``core_clk``
     - Value to load.
   * - ``sts_aligned``
     - 1
     - out
     - ``core_clk``
     - The port's lanes are aligned.
   * - ``sts_lane_up``
     - 8
     - out
     - ``core_clk``
     - Both sides of lane ``L``'s buffer are out of reset.
   * - ``sts_crc_err``
     - 1
     - out
     - ``core_clk``
     - One-cycle pulse per flit dropped for a bad CRC.
   * - ``sts_frame_err``
     - 1
     - out
     - ``core_clk``
     - One-cycle pulse per framing error.
   * - ``sts_overflow``
     - 1
     - out
     - ``core_clk``
     - One-cycle pulse per elastic buffer overflow.
   * - ``sts_resend_stale``
     - 1
     - out
     - ``core_clk``
     - One-cycle pulse per stale resend discarded.
   * - ``sts_peer_window``
     - 16
     - out
     - ``core_clk``
     - Window last reported by the peer.
   * - ``sts_peer_window_valid``
     - 1
     - out
     - ``core_clk``
     - ``sts_peer_window`` is valid.
   * - ``sts_tx_seq``
     - 16
     - out
     - ``core_clk``
     - Next transmit sequence.

The top returns ``wr_pop`` from its second command stage, two edges after the write or drop command issues. The
partition registers it and shifts the write queue on the edge where the registered pop is high, four edges after
the command issued. The bank's SRAMs sample ``wr_data`` on that same edge, so they take the head entry before the
shift. A new flit may enter the write queue on an edge where the head leaves, and write commands of one port may
issue in consecutive cycles.

A flit that the partition samples from ``txf_*`` on edge 0 is stored on edge 1 and has its body CRC on edge 2.
It can be on ``tx_data`` as word 0 from edge 3 at the earliest. The framer computes each word one step ahead
into a skid register, so its choice never waits for ``tx_ready``. A queue entry is freed on the edge where the
framer takes word 1 of its flit into the word or skid register, which can be before the PHY takes word 1, and
``txf_credit`` is high in the cycle after that edge. The resend slot returns ``txf_resend_credit`` the same way
when its flit is taken or discarded as stale. Entries discarded while the port is disabled are freed one per
cycle, each with its pulse.

Link format
-----------

Flit
~~~~

A flit is 512 bits, sent on the link as two 256-bit words. Word 0 holds bits 255:0 and is sent first, word 1 holds
bits 511:256 and follows in the next word slot. The same layout is used on the ingress stream, in the reorder
storage and on the egress streams.

.. list-table::
   :header-rows: 1
   :widths: 15 20 65

   * - bits
     - field
     - use
   * - 15:0
     - sequence
     - Per link, set by the transmitting port (kept from the data for a resend).
   * - 23:16
     - stream
     - Set by the source, returned in ``egrN_tid``.
   * - 27:24
     - replica
     - Sending replica, set by the source, selects the completion counter.
   * - 28
     - last
     - Last flit of a chunk, set by the source, returned as ``egrN_tlast``.
   * - 31:29
     - reserved
     - Must be zero at the source. Carried unchanged and not checked.
   * - 479:32
     - payload
     - 56 bytes, carried unchanged.
   * - 511:480
     - CRC
     - Computed by the transmitting port, checked by the receiving port.

The CRC is the standard CRC-32 of IEEE 802.3 (reflected, initial value ``0xFFFFFFFF``, final XOR ``0xFFFFFFFF``, the
same as zlib's ``crc32``). It covers 60 bytes, byte ``k`` being flit bits ``8k+7:8k``, taken in the order ``k`` = 0
to 59. CRC bit 0 is stored at flit bit 480. The transmitting port computes it over bits 479:0 of the flit as sent,
sequence included. Three values for checking a model:

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - flit bits 479:0
     - bits 511:480
   * - all zero
     - ``0x04128908``
   * - ``0x13020001`` in bits 31:0 (sequence 1, stream 2, replica 3, last), payload zero
     - ``0x236C4E0C``
   * - as above, with payload byte ``j`` (flit bits ``8j+39:8j+32``) equal to ``j`` for ``j`` = 0 to 55
     - ``0x1B58F8D0``

Lanes and marker codes
~~~~~~~~~~~~~~~~~~~~~~

Lane ``i`` carries bits ``32i+31:32i`` of each word and marker bits ``4i+3:4i``. Every lane of one word carries the
same marker code. The codes are defined in ``rob_pkg``.

.. list-table::
   :header-rows: 1
   :widths: 20 15 65

   * - name
     - code
     - word
   * - ``MK_IDLE``
     - ``4'h0``
     - Idle. Data is zero when sent and ignored when received.
   * - ``MK_START``
     - ``4'h1``
     - Word 0 of a flit.
   * - ``MK_DATA``
     - ``4'h2``
     - Word 1 of a flit.
   * - ``MK_ALIGN``
     - ``4'h3``
     - Alignment marker.

An alignment marker carries ``{window[15:0], 8'hA5, lane[7:0]}`` on every lane ``i``. Bits 7:0 hold the lane
number ``i``, bits 15:8 hold ``8'hA5`` and bits 31:16 hold the sender's receive window, which is its next expected
sequence on this link. For example, lane 3 of a marker with window ``0x1234`` carries ``0x1234A503``. The
receiver takes the window from lane 0.

A marker is sent only between flits. The transmitting port sends one as its first word after core reset. After
that a marker is due every ``ALIGN_INTERVAL`` words, counting the marker itself. When a marker falls due between
the two words of a flit it is sent right after word 1, so between two markers there are at least
``ALIGN_INTERVAL - 1`` and at most ``ALIGN_INTERVAL`` other words. Values of ``ALIGN_INTERVAL`` below 16 act as
16.

Framing errors
~~~~~~~~~~~~~~

While the port is aligned, each of these is one framing error:

* a marker code of ``4'h4`` to ``4'hF`` on any lane
* marker codes that differ between the lanes of one word
* an alignment marker whose lane field or ``8'hA5`` field is wrong on any lane
* an ``MK_DATA`` word that does not follow an ``MK_START`` word
* an ``MK_START`` word that is not followed at once by an ``MK_DATA`` word

A framing error drops the flit in progress, counts once, and takes the port out of alignment. The word that
reveals it is discarded, and the word after it may be too. The hunt starts with the first word that is not
discarded.

Transmit rules
--------------

Normal operation
~~~~~~~~~~~~~~~~

``tx_valid`` is high in every cycle the port is out of core reset, because the port always has a word to offer: a
flit word, a marker or an idle word. During the reset ``tx_data`` and ``tx_marker`` hold an idle word (all zeros
with ``MK_IDLE`` on every lane). Its first word after the reset is an alignment marker. A word is transferred
in each cycle with ``tx_valid`` and ``tx_ready`` high, and ``tx_data`` and ``tx_marker`` hold until then. The two
words of a flit are transferred in consecutive transfers, with no other word between them.

New flits wait in a four-entry transmit queue and are sent in order. The head flit gets the port's next transmit
sequence (``TX_NEXT_SEQ``) when its word 0 is sent, and ``TX_NEXT_SEQ`` then advances by one modulo 2^16. The
framer writes the sequence into bits 15:0 and the CRC into bits 511:480, and passes the other bits as received on
``txf_data``.

The framer sends a new flit with sequence ``s`` only while the peer window ``W`` is valid and
``(s - W) mod 2^16 < 256``. Otherwise the flit is held, and the flits behind it wait. The peer window becomes valid
when an alignment marker is received while the port is enabled, and follows every marker received after that. It
becomes invalid when the port is disabled or in core reset.

At a flit boundary the framer chooses in this order: a marker that is due, the resend slot if it can be sent, the
head of the transmit queue if it is within the window, and an idle word.

Resend slot
~~~~~~~~~~~

Each port has a one-flit resend slot beside its transmit queue, filled from ``txf_data`` when ``txf_resend`` is
high. A resend keeps the sequence in its bits 15:0 and does not change ``TX_NEXT_SEQ``. At each flit boundary the
framer compares the slot's sequence ``s`` with the peer window as a signed 16-bit difference ``d = s - W``:

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - ``d``
     - outcome
   * - below 0
     - Stale. The flit is discarded, ``sts_resend_stale`` pulses and the resend credit is returned.
   * - 0 to 255
     - Sent ahead of every queued flit.
   * - 256 or more
     - Held in the slot. Queued flits within the window pass it.

While the peer window is invalid the slot is held.

Disabled port
~~~~~~~~~~~~~

While the port's ``PORT_ENABLE`` bit is 0:

* queued flits, flits arriving on ``txf_*`` and the resend slot are discarded, each with its credit returned
* no flit is sent, but idle words and markers are
* the peer window is invalid
* received flits are checked and counted as usual, then dropped and not announced

When the port is disabled between the two words of a flit, word 1 is still sent. ``TX_NEXT_SEQ`` can be loaded
only while the port is disabled.

Receive rules
-------------

Each lane writes the word on its pins into its elastic buffer on every rising edge of its clock, while both sides
of the buffer are out of reset. There is no valid signal on the lanes, and words are ignored while either side is
in reset.

After a lane reset, a core reset, an overflow or a framing error the port is out of alignment and hunts. Each lane
reads its buffer until a word with the ``MK_ALIGN`` code is at its head, and stops there. When all eight lanes hold
one, the eight are taken together and their lane and ``8'hA5`` fields are checked in the next cycle. If they are
right, ``sts_aligned`` rises one core cycle after the joint pop and the marker is processed like any other. If not,
a framing error is counted and the hunt starts again. Other words read during the hunt are discarded without
counting. An overflow during the hunt is counted. A lane gives up its marker and hunts again after holding it for
``2 * EB_DEPTH - 4`` core cycles (28 at depth 16), the tolerated skew of ``EB_DEPTH - 4`` lane words, or as soon as
its buffer shows ``EB_DEPTH - 1`` words to the core side, whichever comes first. A marker lost on one lane thus
delays alignment to the next marker and no further, and a lane that reaches its marker with words already behind it
lets the marker go before its buffer fills, so no overflow is counted.

Once aligned, one word is taken in each core cycle in which all eight buffers hold a word. Each word is handled by its code:

* ``MK_IDLE`` is ignored
* ``MK_ALIGN`` updates the peer window (when the port is enabled)
* ``MK_START`` and the ``MK_DATA`` word after it form a flit

A flit with a bad CRC is dropped and counted (``sts_crc_err``), and the port stays aligned. A buffer overflows
when the core side sees it holding ``EB_DEPTH`` entries. The overflow is counted once (``sts_overflow``, not as a
framing error) and takes the port out of alignment. A good flit on an enabled port enters the write queue and is
announced on ``wr_valid`` and ``wr_seq``.

The top handles each announcement of port ``p`` with sequence ``s`` against the port's next expected sequence
``E``. It checks in this order, with the window and the resident bits as they stand in the cycle the command
issues, including bits set by earlier write commands and cleared by earlier reads:

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - condition
     - outcome
   * - port disabled
     - Dropped, not counted.
   * - slot ``s mod 256`` resident
     - Dropped, counted as duplicate.
   * - ``(s - E) mod 2^16`` is 256 or more
     - Dropped, counted as out of window.
   * - otherwise
     - Written to slot ``s mod 256``, which becomes resident.

Each announcement gets exactly one write or drop command, and every command pops the write queue. A disabled port
has its waiting announcements dropped one per cycle. A grant of the port for a read defers the command by one
cycle, whatever its outcome would be (see Concurrent requests).

Each port's flits leave in sequence order starting from ``E``, each flit exactly once. A sequence is passed over
only by an accepted skip or by a write of ``RX_NEXT_SEQ``.

Ingress stream
--------------

``ing_*`` is an AXI4-Stream slave. Each beat is one flit in the layout above. For a normal beat the sequence and
CRC fields are overwritten by each port that sends it, and the source fills the stream, replica and last fields.

Each beat is routed by its ``ing_tdest``, so chunks to different maps can be interleaved beat by beat. A beat
enters a two-entry register slice. The beat at the head of the slice leaves when every port in its map has a
credit, and all of those ports receive it in the same cycle. Each port has four queue credits and one resend
credit. Beats to one port are sent on that port in the order they were accepted.

* A beat with an empty map is consumed without waiting and counted in ``EMPTY_MAP``.
* A beat with ``ing_tuser[0]`` set is a resend. Its map must name exactly one port, and it waits for that port's
  resend credit instead of a queue credit. A resend beat with any other map is dropped and counted in
  ``EMPTY_MAP``.
* A beat to a disabled port is taken and discarded by that port, so it does not block the slice.

Egress streams
--------------

``egr0_*`` and ``egr1_*`` are AXI4-Stream masters. Every port delivers to one egress, chosen by its bit of
``EGRESS_MAP``. Each egress delivers up to one flit per cycle, and a single port at most one flit per cycle. The
egress arbiter is round robin over the ports mapped to it that have their next expected flit resident, so the
order between ports is free.

``egrN_tid`` is ``{stream, port}``. A consumer reassembles chunks by ``tid``, and ``egrN_tlast`` closes the chunk
of that ``tid``. Chunks of one port that are open at the same time must therefore use different streams. This is
a rule for the sources that fill the stream field.

Completion counters
-------------------

Each of the 16 replicas has a 32-bit counter, ``COMPLETION[r]``, which wraps. Every flit that leaves an egress
(``tvalid`` and ``tready`` high) adds one to the counter of its replica field, so two flits of one replica in one
cycle add two. While ``THRESHOLD[r]`` is not zero and ``COMPLETION[r]`` is at least ``THRESHOLD[r]``, status bit
``r`` of ``INT_STATUS`` is set. The comparison is registered, so the bit is set on the second core edge after the
edge that brings the counter to its threshold. The bit stays set after the condition ends, until it is cleared.

Register block
--------------

Bus behaviour
~~~~~~~~~~~~~

The register block is an AHB-Lite slave on ``fab_clk`` with a 12-bit byte address and 32-bit data. A transfer
starts in an address phase with ``ahb_hsel``, ``ahb_hready`` and ``ahb_htrans[1]`` high. IDLE and BUSY get a
zero-wait OKAY. Bursts are handled beat by beat as single transfers.

The registers are core-domain flops. Every accepted access crosses to the core domain by a four-phase request and
acknowledge handshake, synchronized both ways, and ``ahb_hreadyout`` is low while the bridge waits. A read raises
its request in its address phase, and a write one cycle later with its data. A new request is raised only after
the acknowledge of the previous one has dropped.

The core domain loads the access words in the first cycle in which it sees the synchronized request, and takes
the access in the next cycle. The acknowledge rises two core cycles after the synchronized request for a write,
and four for a read. The number of wait states therefore depends on the phase of the two clocks and on the access
before, within these ranges at the nominal clock periods (checked by ``make test-bus-timing``):

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - access
     - wait states
   * - read, previous handshake closed
     - 4 or 5
   * - write, previous handshake closed
     - 5 or 6
   * - read whose address phase is the cycle after the last cycle of the previous access
     - 6 or 7
   * - write whose address phase is the cycle after the last cycle of the previous access
     - 6 or 7
   * - read or write whose address phase is the last cycle of the previous access
     - 7 or 8
   * - first access after a fabric reset, sampled on the ``k``-th ``fab_clk`` edge after ``fab_rst_n`` rises
       (``k`` = 3 to 7), whether or not the reset abandoned an access
     - ``12 - k`` or ``13 - k`` (9 or 10 at ``k`` = 3)
   * - ERROR answered at once
     - 1, followed by the second ERROR cycle

An access gets the two-cycle ERROR response, and has no effect, when:

* ``ahb_hsize`` is not 2, or ``ahb_haddr[1:0]`` is not zero (answered at once, without crossing)
* the core domain is in reset as seen from the fabric domain (answered at once, without waiting)
* it writes ``RX_NEXT_SEQ[p]`` or ``TX_NEXT_SEQ[p]`` while port ``p`` is enabled (answered after the crossing)
* it starts while the bus side is still held by the fabric reset synchronizer (answered at once)

The fabric domain sees the core reset of the register block through a two-flop synchronizer, so an access gets
ERROR until the second fabric edge after that reset ends. The first access after that works normally.

Unmapped addresses read zero and ignore writes, read-only registers ignore writes, and unused bits read zero. All
of these answer OKAY.

``ahb_irq`` is ``|(INT_STATUS & INT_ENABLE)``, formed in the core domain and passed through a separate two-flop
synchronizer. It rises without any bus traffic.

Register map
~~~~~~~~~~~~

Offsets are in bytes. All registers are 32 bits wide, and every one is reset by the core reset only.

.. list-table::
   :header-rows: 1
   :widths: 22 22 16 40

   * - offset
     - name
     - access
     - content
   * - ``0x000``
     - ``ID``
     - RO
     - Block identifier
   * - ``0x004``
     - ``PORT_ENABLE``
     - RW
     - Port enables
   * - ``0x008``
     - ``EGRESS_MAP``
     - RW
     - Egress of each port
   * - ``0x00C``
     - ``ALIGN_INTERVAL``
     - RW
     - Marker interval
   * - ``0x010``
     - ``INT_STATUS``
     - RW1C, RO
     - Completion and gap status
   * - ``0x014``
     - ``INT_ENABLE``
     - RW
     - Interrupt enables
   * - ``0x018``
     - ``SKIP``
     - W, RO
     - Skip command and its result
   * - ``0x01C``
     - ``GAP_TIME``
     - RW
     - Gap status delay
   * - ``0x020``
     - ``ALIGN_STATUS``
     - RO
     - Alignment and peer window valid
   * - ``0x024``
     - ``EMPTY_MAP``
     - RO, write clears
     - Beats dropped for their map
   * - ``0x028``
     - ``RESEND_CTRL``
     - W, RO
     - Register resend command
   * - ``0x030``, ``0x034``
     - ``LANE_UP_0``, ``LANE_UP_1``
     - RO
     - Lane status
   * - ``0x040 + 4i``, i = 0..15
     - ``RESEND_DATA[i]``
     - RW
     - Resend flit
   * - ``0x080 + 4p``, p = 0..7
     - ``RX_NEXT_SEQ[p]``
     - RW
     - Next expected sequence
   * - ``0x0A0 + 4p``
     - ``TX_NEXT_SEQ[p]``
     - RW
     - Next transmit sequence
   * - ``0x0C0 + 4p``
     - ``PEER_WINDOW[p]``
     - RO
     - Peer window
   * - ``0x100 + 0x20p + 4k``, k = 0..5
     - error counters
     - RO, write clears
     - Per port and kind
   * - ``0x200 + 4r``, r = 0..15
     - ``COMPLETION[r]``
     - RW
     - Completion counter
   * - ``0x240 + 4r``
     - ``THRESHOLD[r]``
     - RW
     - Completion threshold

Every other offset is unmapped, including ``0x02C``, ``0x038`` to ``0x03C``, ``0x0E0`` to ``0x0FC``, ``k`` = 6 and 7
of each error counter block, and ``0x280`` upward.

Registers
~~~~~~~~~

``ID`` (``0x000``)

.. list-table::
   :header-rows: 1
   :widths: 12 18 12 18 40

   * - bits
     - field
     - access
     - reset
     - description
   * - 31:0
     - id
     - RO
     - ``0x524F4201``
     - Block identifier.

``PORT_ENABLE`` (``0x004``)

.. list-table::
   :header-rows: 1
   :widths: 12 18 12 18 40

   * - bits
     - field
     - access
     - reset
     - description
   * - 7:0
     - enable
     - RW
     - ``0x00``
     - Bit ``p`` enables port ``p``.

``EGRESS_MAP`` (``0x008``)

.. list-table::
   :header-rows: 1
   :widths: 12 18 12 18 40

   * - bits
     - field
     - access
     - reset
     - description
   * - 7:0
     - egress
     - RW
     - ``0xAA``
     - Bit ``p`` selects the egress of port ``p``: 0 for ``egr0``, 1 for ``egr1``. Even ports go to egress 0
       after reset.

``ALIGN_INTERVAL`` (``0x00C``)

.. list-table::
   :header-rows: 1
   :widths: 12 18 12 18 40

   * - bits
     - field
     - access
     - reset
     - description
   * - 7:0
     - interval
     - RW
     - ``0x80`` (128)
     - Words between alignment markers. Values below 16 act as 16 and read back as written.

``INT_STATUS`` (``0x010``)

.. list-table::
   :header-rows: 1
   :widths: 12 18 12 18 40

   * - bits
     - field
     - access
     - reset
     - description
   * - 15:0
     - complete
     - RW1C
     - 0
     - Bit ``r`` set while replica ``r`` has reached its threshold (see Completion counters), and kept until
       a 1 is written to it. A write of 1 while the condition still holds leaves the bit set.
   * - 23:16
     - gap
     - RO
     - 0
     - Bit ``16+p`` rises when port ``p``'s next expected slot has been empty, while some other slot of the port
       is resident, for more than ``GAP_TIME`` core cycles. It drops when the condition ends. A skip that leaves
       the new next expected slot empty keeps the bit set.

``INT_ENABLE`` (``0x014``)

.. list-table::
   :header-rows: 1
   :widths: 12 18 12 18 40

   * - bits
     - field
     - access
     - reset
     - description
   * - 23:0
     - enable
     - RW
     - 0
     - Bit ``n`` lets ``INT_STATUS`` bit ``n`` drive ``ahb_irq``.

``SKIP`` (``0x018``)

.. list-table::
   :header-rows: 1
   :widths: 12 18 12 18 40

   * - bits
     - field
     - access
     - reset
     - description
   * - 15:0
     - seq
     - W
     -
     - Sequence to skip. Reads 0.
   * - 18:16
     - port
     - W
     -
     - Port to skip on. Reads 0.
   * - 29
     - accepted
     - RO
     - 0
     - The last skip was accepted.
   * - 30
     - refused
     - RO
     - 0
     - The last skip was refused.
   * - 31
     - busy
     - RO
     - 0
     - A skip is in progress.

A write starts a skip, sets busy and clears accepted and refused. The top applies the skip in a single cycle. It is
accepted, and the port's next expected sequence advances by one, only if ``seq`` equals the next expected sequence,
its slot is not resident, and no write command for the port issues in that cycle. A drop command in that cycle does
not refuse it. Otherwise it is refused. Busy drops when accepted or refused is set. The port's enable does not matter.
A write while busy is ignored.

``GAP_TIME`` (``0x01C``)

.. list-table::
   :header-rows: 1
   :widths: 12 18 12 18 40

   * - bits
     - field
     - access
     - reset
     - description
   * - 15:0
     - time
     - RW
     - ``0x0400`` (1024)
     - Core cycles before a gap is reported.

``ALIGN_STATUS`` (``0x020``)

.. list-table::
   :header-rows: 1
   :widths: 12 18 12 18 40

   * - bits
     - field
     - access
     - reset
     - description
   * - 7:0
     - aligned
     - RO
     - 0
     - Bit ``p`` is port ``p``'s ``sts_aligned``.
   * - 15:8
     - window_valid
     - RO
     - 0
     - Bit ``8+p`` is port ``p``'s ``sts_peer_window_valid``.

``EMPTY_MAP`` (``0x024``)

.. list-table::
   :header-rows: 1
   :widths: 12 18 12 18 40

   * - bits
     - field
     - access
     - reset
     - description
   * - 31:0
     - count
     - RO, write clears
     - 0
     - Beats consumed with an empty map, and resend beats dropped for a map that does not name exactly one port.
       Saturates at ``0xFFFFFFFF``. Any write clears it.

``RESEND_CTRL`` (``0x028``)

.. list-table::
   :header-rows: 1
   :widths: 12 18 12 18 40

   * - bits
     - field
     - access
     - reset
     - description
   * - 2:0
     - port
     - W, RO
     - 0
     - Port to resend on. Reads the port of the last request.
   * - 31
     - go / busy
     - W, RO
     - 0
     - Write 1 to send ``RESEND_DATA`` to the port's resend slot. Reads 1 until the flit has left the replicator.

A write with go at 0, or a write while busy, is ignored. The request waits for the port's resend credit and then
takes the spine ahead of the ingress slice.

``LANE_UP_0`` and ``LANE_UP_1`` (``0x030``, ``0x034``)

.. list-table::
   :header-rows: 1
   :widths: 12 18 12 18 40

   * - bits
     - field
     - access
     - reset
     - description
   * - ``8j+7:8j``, j = 0..3
     - lane_up
     - RO
     - 0
     - ``sts_lane_up`` of port ``4k+j``, for ``LANE_UP_k``.

``RESEND_DATA[i]`` (``0x040 + 4i``, i = 0..15)

.. list-table::
   :header-rows: 1
   :widths: 12 18 12 18 40

   * - bits
     - field
     - access
     - reset
     - description
   * - 31:0
     - data
     - RW
     - 0
     - Flit bits ``32i+31:32i``. Word 0 carries the sequence that is kept. The framer overwrites word 15 with
       the CRC. Writes are ignored while ``RESEND_CTRL`` is busy.

``RX_NEXT_SEQ[p]`` (``0x080 + 4p``)

.. list-table::
   :header-rows: 1
   :widths: 12 18 12 18 40

   * - bits
     - field
     - access
     - reset
     - description
   * - 15:0
     - seq
     - RW
     - 0
     - Reads port ``p``'s next expected sequence as the scheduler holds it, a few core cycles late. A write,
       allowed only while the port is disabled, sets it and clears every resident bit of the port. It reaches the
       peer in the window field of alignment markers.

``TX_NEXT_SEQ[p]`` (``0x0A0 + 4p``)

.. list-table::
   :header-rows: 1
   :widths: 12 18 12 18 40

   * - bits
     - field
     - access
     - reset
     - description
   * - 15:0
     - seq
     - RW
     - 0
     - Reads port ``p``'s ``sts_tx_seq``. A write, allowed only while the port is disabled, loads the next
       transmit sequence.

``PEER_WINDOW[p]`` (``0x0C0 + 4p``)

.. list-table::
   :header-rows: 1
   :widths: 12 18 12 18 40

   * - bits
     - field
     - access
     - reset
     - description
   * - 15:0
     - window
     - RO
     - 0
     - Last window received from the peer. While the port is disabled or in core reset, window and valid
       read 0.
   * - 16
     - valid
     - RO
     - 0
     - The window is valid.

Error counters (``0x100 + 0x20p + 4k``)

.. list-table::
   :header-rows: 1
   :widths: 12 18 12 18 40

   * - bits
     - field
     - access
     - reset
     - description
   * - 15:0
     - count
     - RO, write clears
     - 0
     - Events of kind ``k`` on port ``p``, saturating at ``0xFFFF``. Any write clears it.

.. list-table::
   :header-rows: 1
   :widths: 10 30 60

   * - ``k``
     - kind
     - counted when
   * - 0
     - CRC
     - A flit is dropped for a bad CRC.
   * - 1
     - framing
     - A framing error is found.
   * - 2
     - overflow
     - A lane buffer overflows.
   * - 3
     - duplicate
     - A flit is dropped because its slot is resident.
   * - 4
     - out of window
     - A flit is dropped because it is outside the window.
   * - 5
     - stale resend
     - A stale resend is discarded.

``COMPLETION[r]`` (``0x200 + 4r``) and ``THRESHOLD[r]`` (``0x240 + 4r``)

.. list-table::
   :header-rows: 1
   :widths: 12 18 12 18 40

   * - bits
     - field
     - access
     - reset
     - description
   * - 31:0
     - count
     - RW
     - 0
     - ``COMPLETION[r]`` reads replica ``r``'s counter. A write loads it.
   * - 31:0
     - threshold
     - RW
     - 0
     - ``THRESHOLD[r]``. Zero stops status bit ``r`` from being set. A bit already set stays until it is
       cleared.

Resets
------

Each clock domain has its own reset. No port accepts a transfer while the logic behind it is in reset.

.. list-table::
   :header-rows: 1
   :widths: 18 41 41

   * - reset
     - while asserted
     - after release
   * - core (``core_rst_n``)
     - ``ing_tready``, ``egrN_tvalid`` and ``pP_tx_valid`` are low. AHB accesses get ERROR. Every lane buffer is
       held in reset on both sides, so lane words are ignored. All registers, the resident bits, the queues, the
       credits and the counters return to their reset values, and ``ahb_irq`` falls.
     - Every core flop of both levels leaves reset on the same core edge. Every port is disabled with both
       sequences at 0, sends an alignment marker as its first word and hunts for alignment. The link restart in
       the integration notes is needed before traffic resumes.
   * - lane (``pP_rx_rst_n[L]``)
     - Both sides of that lane's buffer are reset, ``sts_lane_up[L]`` is low and the lane's words are ignored.
       The port leaves alignment and drops the flit in progress without counting it. Its transmit side, the other
       lanes and the other ports go on. The peer window keeps its value.
     - The buffer restarts once both of its sides are out of reset. Words on the lane's first three edges after
       ``pP_rx_rst_n[L]`` rises may be ignored, the third only when the first edge follows the rise by less than
       0.61 ns. From the fourth edge every word is written (``make test-lane-release``). The port aligns at the
       next complete alignment marker. Flits the peer sent in the meantime are lost and show as a gap.
   * - fabric (``fab_rst_n``)
     - Only the bus side of the register block is reset. It drives ``ahb_hreadyout`` high, and answers any
       transfer that starts while it is held with the two-cycle ERROR. An access in flight is abandoned without a
       response. The core side completes its half of the handshake, so a write already seen by the core takes
       effect. Registers keep their values and traffic goes on.
     - The bus side leaves reset on the second ``fab_clk`` edge after ``fab_rst_n`` rises, so an access that
       starts in the first cycle after ``fab_rst_n`` rises gets ERROR. The next access works normally, after the
       bridge has waited out the acknowledge of an abandoned access (see Bus behaviour for its wait states).

Concurrent requests
-------------------

Where two requests can meet on one address or resource, the outcome is as follows.

.. list-table::
   :header-rows: 1
   :widths: 38 62

   * - case
     - outcome
   * - A read and a write for the same bank in one cycle
     - Never happens. When the egress arbiter picks a port in the cycle its write or drop command would issue,
       the read goes and the command issues in the next cycle. A command is deferred at most once, and a port
       with a deferred command is not eligible for a read.
   * - In-phase writes on all ports of one egress
     - Only the port picked for the read has its write deferred, by one cycle. No write waits longer, no write
       queue overflows, and the egress keeps delivering one flit per cycle.
   * - A write and a read of one slot
     - A slot can be read no earlier than the cycle after its write command issues. A grant clears the resident
       bit in its own cycle, so a write to the same slot (sequence ``s + 256``) can issue in the next cycle and
       reaches the bank one edge after the read.
   * - Two flits of one replica leave in one cycle
     - The counter adds two.
   * - A ``COMPLETION[r]`` write in a cycle when flits of replica ``r`` leave
     - The written value is loaded and those flits are added to it.
   * - An error counter or ``EMPTY_MAP`` is cleared in a cycle with an event
     - The event is kept, and the counter reads 1.
   * - A duplicate announced while its original's write is in flight
     - The original's write command sets the resident bit as it issues, so the duplicate's later command sees it
       and is dropped as a duplicate. If the original has already been read, the duplicate is behind the next
       expected sequence and is dropped as out of window.
   * - A write of ``RX_NEXT_SEQ[p]`` while slots of port ``p`` are resident
     - Allowed only with the port disabled (else ERROR, no effect). The port's row is cleared, so none of those
       flits is delivered. Writes still in the command stages reach the bank, but their slots are never read.
       Flits granted before the write still leave their egress.
   * - A skip while its slot is being written
     - Refused, because the slot is resident or a write command for the port issues in that cycle. The flit is
       delivered normally.
   * - A skip racing a resend of the same sequence
     - The first to reach the scheduler wins. If the resend's write issues in or before the skip's cycle, the
       skip is refused and the flit is delivered. If the skip is accepted first, the resend arrives behind the
       next expected sequence and is dropped as out of window. In neither case does the flit leave after a later one.
   * - A skip and a read of the same port in one cycle
     - Never both. A read needs the next expected slot resident, and a skip needs it not resident.
   * - An AHB access during core reset
     - ERROR, no effect.
   * - An AHB access in the first cycle after the core reset ends (as seen from the fabric domain)
     - Works normally.
   * - An AHB access in flight when the core reset asserts
     - Ends with ERROR, or OKAY if the core domain acknowledged it before its reset reached the fabric domain. A
       write may have taken effect before the reset, which then restores the reset value.
   * - A register write while traffic flows
     - The write takes effect on one core edge. A port disabled between the two words of a flit still sends word
       1. After an ``EGRESS_MAP`` change, granted flits leave by the egress that granted them and new grants
       follow the new map, so the order of one port's flits across the two egresses is free. ``ALIGN_INTERVAL``,
       ``GAP_TIME`` and ``THRESHOLD`` are compared each cycle with their current values.
   * - ``RESEND_DATA`` or ``RESEND_CTRL`` written while ``RESEND_CTRL`` is busy
     - Ignored. The pending resend carries the data it had when go was written.
   * - A resend behind a held flit
     - The resend is sent at the next flit boundary, ahead of the held flit, when it is within the window.
   * - A resend held in the slot (256 or more ahead)
     - Queued flits within the window pass it.
   * - A stale resend
     - Discarded and counted, and the resend credit is returned.
   * - A register resend and the ingress slice head in one cycle
     - The register resend takes the spine when its port has the resend credit, and the head waits a cycle.
   * - A register resend and an ingress resend beat for one port
     - The register resend takes the resend credit first, and the beat waits for it to return.
   * - A marker due, a sendable resend and a sendable queued flit at one boundary
     - Marker first, then the resend, then the queued flit.
   * - ``wr_pop`` shifts the write queue as a new flit enters
     - Both happen, and the new flit is placed behind the remaining entries.
   * - ``PORT_ENABLE`` changes as a write command for the port issues
     - The command uses the enable as it stands in its issue cycle.
