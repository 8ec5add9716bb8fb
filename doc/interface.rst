Interface
=========

Takahe-MTT is seen through five groups of ports: the PHY's UTMI+ Level 3 interface,
four downstream transceivers, the hub controller's sideband, scan, and clocks and
resets. Port index p (0 to 3) is USB port number p+1, both in SPLIT tokens and in the
wIndex of hub class requests. Every output is driven by a register, and ``scan_out``
is tied low until the chains are stitched.

Budgets are for the ``func`` mode. In ``shift`` every port has 40% of the 40 ns test
clock. Every input is assumed driven by ``sg13g2_buf_2`` and every output loaded with
20 fF.


Ports
-----

.. list-table:: Clocks and resets
   :header-rows: 1
   :widths: 18 6 6 14 20 36

   * - port
     - dir
     - width
     - clock
     - budget
     - meaning
   * - ``clk_core``
     - in
     - 1
     -
     - 8.333 ns period
     - core clock, 120 MHz
   * - ``clk_utmi``
     - in
     - 1
     -
     - 16.667 ns period
     - UTMI+ clock from the PHY, 60 MHz, asynchronous to ``clk_core``
   * - ``rst_core_n``
     - in
     - 1
     - asynchronous
     - maximum delay 8.333 ns
     - core domain reset, active low
   * - ``rst_utmi_n``
     - in
     - 1
     - asynchronous
     - maximum delay 8.333 ns
     - UTMI domain reset, active low

.. list-table:: UTMI+ (timed against the ``clk_utmi`` pin)
   :header-rows: 1
   :widths: 18 6 6 14 20 36

   * - port
     - dir
     - width
     - clock
     - budget
     - meaning
   * - ``utmi_data_in``
     - in
     - 8
     - ``clk_utmi``
     - 6.7 ns
     - received byte
   * - ``utmi_rx_valid``
     - in
     - 1
     - ``clk_utmi``
     - 6.7 ns
     - ``utmi_data_in`` holds a byte
   * - ``utmi_rx_active``
     - in
     - 1
     - ``clk_utmi``
     - 6.7 ns
     - a packet is being received
   * - ``utmi_rx_error``
     - in
     - 1
     - ``clk_utmi``
     - 6.7 ns
     - receive error in the current packet
   * - ``utmi_tx_ready``
     - in
     - 1
     - ``clk_utmi``
     - 6.7 ns
     - the PHY takes ``utmi_data_out`` at this edge
   * - ``utmi_data_out``
     - out
     - 8
     - ``clk_utmi``
     - 6.7 ns
     - transmitted byte
   * - ``utmi_tx_valid``
     - out
     - 1
     - ``clk_utmi``
     - 6.7 ns
     - the block is sending a packet

.. list-table:: Downstream transceivers, bit p for port p
   :header-rows: 1
   :widths: 18 6 6 14 20 36

   * - port
     - dir
     - width
     - clock
     - budget
     - meaning
   * - ``ds_rx_rcv``
     - in
     - 4
     - ``clk_core``
     - 4.2 ns
     - differential receiver, 1 when D+ is above D-
   * - ``ds_rx_dp``
     - in
     - 4
     - ``clk_core``
     - 4.2 ns
     - D+ single-ended receiver
   * - ``ds_rx_dm``
     - in
     - 4
     - ``clk_core``
     - 4.2 ns
     - D- single-ended receiver
   * - ``ds_tx_dp``
     - out
     - 4
     - ``clk_core``
     - 4.6 ns
     - level driven on D+ while ``ds_tx_oe`` is 1
   * - ``ds_tx_dm``
     - out
     - 4
     - ``clk_core``
     - 4.6 ns
     - level driven on D- while ``ds_tx_oe`` is 1
   * - ``ds_tx_oe``
     - out
     - 4
     - ``clk_core``
     - 4.6 ns
     - driver enable
   * - ``ds_lowspeed``
     - out
     - 4
     - ``clk_core``
     - 4.6 ns
     - 1 while the lane drives low-speed edges, which is always on a low-speed
       port and, on a full-speed port, from the end of each PRE to the end of
       the low-speed packet after it; after ``rst_core_n`` rises it is 0 up to
       the fourth clk_core edge and equals ``hc_port_lowspeed`` from the fifth

.. list-table:: Hub controller sideband
   :header-rows: 1
   :widths: 18 6 6 14 20 36

   * - port
     - dir
     - width
     - clock
     - budget
     - meaning
   * - ``hc_hub_addr``
     - in
     - 7
     - ``clk_core``
     - 3.75 ns
     - the hub's USB address
   * - ``hc_port_enabled``
     - in
     - 4
     - ``clk_core``
     - 3.75 ns
     - downstream port enabled
   * - ``hc_port_lowspeed``
     - in
     - 4
     - ``clk_core``
     - 3.75 ns
     - the device on the port is low speed
   * - ``hc_port_suspended``
     - in
     - 4
     - ``clk_core``
     - 3.75 ns
     - port suspended
   * - ``hc_ttreq_accept``
     - in
     - 1
     - ``clk_core``
     - 3.75 ns
     - one-cycle pulse: the hub controller has accepted a SETUP that carries a TT
       request
   * - ``hc_tt_busy``
     - out
     - 4
     - ``clk_core``
     - 3.75 ns
     - a buffer is pending, running or done, a periodic entry is live, or a classic
       transaction is running
   * - ``hc_tt_stopped``
     - out
     - 4
     - ``clk_core``
     - 3.75 ns
     - stopped by Stop_TT, until Reset_TT or core reset
   * - ``hc_port_error``
     - out
     - 4
     - ``clk_core``
     - 3.75 ns
     - sticky: the translator dropped a start-split (see Status outputs)
   * - ``hc_ttreq_done``
     - out
     - 1
     - ``clk_core``
     - 3.75 ns
     - one-cycle pulse: the accepted request has been carried out
   * - ``hc_tt_state``
     - out
     - 32
     - ``clk_core``
     - 3.75 ns
     - state returned by Get_TT_State

.. list-table:: Scan
   :header-rows: 1
   :widths: 18 6 6 14 20 36

   * - port
     - dir
     - width
     - clock
     - budget
     - meaning
   * - ``scan_en``
     - in
     - 1
     - both
     - 40% of either clock
     - shift enable and the clock gates' test enable, 0 in ``func``
   * - ``scan_mode``
     - in
     - 1
     - both
     - 40% of either clock
     - test mode, bypasses the reset synchronizers, 0 in ``func`` and 1 in ``shift``
   * - ``scan_in``
     - in
     - 9
     - bits 7:0 ``clk_core``, bit 8 ``clk_utmi``
     - 40% of the chain's clock
     - chain inputs
   * - ``scan_out``
     - out
     - 9
     - bits 7:0 ``clk_core``, bit 8 ``clk_utmi``
     - 40% of the chain's clock
     - chain outputs


Resets
------

Each domain's logic is reset by its own raw reset, asserted asynchronously and
released through a synchronizer on its own clock. The FIFO pointers are cleared only
while both raw resets are low. A reset of one domain alone reaches the other domain
only through a synchronizer, as ``utmi_up`` (the core's view of the UTMI side) and
``core_up`` (the UTMI side's view of the core, taken back from ``utmi_up``), and the
FIFOs are then emptied by draining.

.. list-table:: Registers and their resets
   :header-rows: 1
   :widths: 46 24 30

   * - registers
     - cleared while
     - released on
   * - core logic: ``packet_rx``, ``split_handler``, ``csplit_matcher``,
       ``tx_composer``, ``tt_request``, ``uframe_timer``, ``hub_sideband``, every
       ``tt_port`` with its tables, buffers, ring and lane, the enables of the SRAM
       wrappers and their stages, and ``u_utmi_up_sync``
     - ``rst_core_n`` is low
     - ``clk_core`` (``u_reset_core``)
   * - UTMI logic: ``utmi_rx``, ``utmi_tx`` and ``u_core_up_sync``
     - ``rst_utmi_n`` is low
     - ``clk_utmi`` (``u_reset_utmi``)
   * - receive FIFO write pointer, transmit FIFO read pointer, and the synchronizers
       of the other pointers on ``clk_utmi``
     - both raw resets are low
     - ``clk_utmi`` (``u_reset_fifo_utmi``)
   * - receive FIFO read pointer, transmit FIFO write pointer, and the synchronizers
       of the other pointers on ``clk_core``
     - both raw resets are low
     - ``clk_core`` (``u_reset_fifo_core``)
   * - FIFO storage words, the address and data stages in front of the SRAMs and
       at their pins, the SRAM read-data registers, and the ``utmi_rx_active``
       sample register in ``utmi_rx``
     - never
     -

Assertion is asynchronous, so the outputs of the logic in reset take their reset
values at once. ``utmi_tx_valid`` goes to 0 when ``rst_utmi_n`` falls, and
``ds_tx_oe`` and every ``hc_`` output go to 0 when ``rst_core_n`` falls. Release is counted in edges of the
domain's own clock after its raw reset has risen. The logic leaves reset at the
second edge and first acts at the third. In ``shift`` the synchronizers are
bypassed.

While the core is in reset, or sees the UTMI side in reset, ``packet_rx`` pops and
drops every word of the receive FIFO. ``tx_composer`` writes nothing while it sees
the UTMI side in reset, and drops the answer that it was composing. After either
reset the core takes a packet only from a start word. While the core is seen in reset, ``utmi_rx``
writes nothing, and after that it takes a packet only at the next rise of
``utmi_rx_active``. While the core is seen in reset, ``utmi_tx`` ends a packet at a
clock edge and pops every word. After either reset it starts again only once the
transmit FIFO is empty and two clk_utmi edges after it sees the core out of reset,
so nothing written into the transmit FIFO before a reset is sent after it.

.. list-table:: Timing of a reset at the ports (clk_utmi edges counted from the raw reset's edge)
   :header-rows: 1
   :widths: 30 70

   * - event
     - at the ports
   * - ``rst_utmi_n`` falls
     - ``utmi_tx_valid`` falls at once.
   * - ``rst_core_n`` falls
     - A packet can still start up to the 3rd clk_utmi edge, and every packet being
       sent has ended by the 4th. ``utmi_tx_valid`` changes only at clk_utmi edges.
   * - a host packet after a release, ``utmi_rx_active`` sampled low at edge n-1
       and high at edge n
     - Taken for n = 7 or later. Ignored to its end for n up to 4 after a release
       of ``rst_utmi_n``, and for n up to 3 after a release of ``rst_core_n``.
       Either, for the edges in between.
   * - ``hc_ttreq_accept`` after a release of ``rst_core_n``
     - Taken if it is sampled at the 3rd clk_core edge or later.
   * - the first answer after a release
     - Sent only from a start word written into the transmit FIFO after the
       release.

The first packet taken waits for ``core_up``. After a release of ``rst_utmi_n`` the
UTMI logic leaves reset at the 2nd clk_utmi edge, and ``core_up`` follows through
``u_utmi_up_sync`` and ``u_core_up_sync``. After a release of ``rst_core_n``,
``utmi_up`` rises at the 4th clk_core edge, which can come before the 2nd clk_utmi
edge. The edge at which a packet is first taken then depends on the phase of the
two clocks and on how the synchronizers resolve, within the limits of the table.

.. list-table:: A reset of one domain alone, in mid-traffic
   :header-rows: 1
   :widths: 28 36 36

   * - at the time of the reset
     - ``rst_core_n`` alone
     - ``rst_utmi_n`` alone
   * - packet being received
     - dropped, nothing stored, no answer
     - dropped, nothing stored, no answer (but see the limits below)
   * - answer being sent
     - cut at a clk_utmi edge, by the 4th edge after the fall
     - cut, ``utmi_tx_valid`` falls at once, the entry or buffer counts as served
   * - answer being composed
     - lost
     - dropped. The entry or buffer counts as served if the core took the token's
       good end before it saw the reset, and is left as it was otherwise.
   * - answer waiting in the transmit FIFO
     - can start up to the 3rd clk_utmi edge and is cut by the 4th, otherwise
       dropped, never sent after the release
     - dropped, never sent after the release
   * - receive and transmit FIFOs
     - drained
     - drained
   * - tables, buffers, ring, segments
     - cleared
     - kept
   * - classic transaction
     - cut, ``ds_tx_oe`` falls at once
     - continues and completes
   * - TT request being carried out
     - lost, no ``hc_ttreq_done``
     - continues, ``hc_ttreq_done`` as usual
   * - latched TT request
     - cleared
     - kept
   * - microframe timer
     - unsynchronized until the next good SOF
     - keeps its numbers and makes lost-SOF ticks until the next good SOF
   * - ``hc_`` outputs
     - 0, ``hc_tt_state`` included
     - unchanged

A served entry or buffer gives the same answer to a retry, as in Complete-splits.
While the core is in reset the block takes no host packet, starts no answer after
the first three clk_utmi edges, ignores ``hc_ttreq_accept`` and does not sample the
downstream receivers. While the UTMI side is in reset it takes no host packet and
``utmi_tx_valid`` stays 0.

Limits of a reset in mid-traffic
   A packet cut by a reset can reach its receiver damaged. The first packet after
   the release is correct.

   - A receive FIFO word being written at the instant ``rst_utmi_n`` falls can be
     damaged, and the core can read it one cycle before it sees the reset. If the
     damaged word reads as an end word without an error flag, the packet ends there
     and is judged on its length, PID and CRC like any other.
   - ``rst_core_n`` can cut a word being written into the transmit FIFO. That word
     and any answer already in the FIFO can start up to the 3rd clk_utmi edge after
     the fall and are cut by the 4th, so the host can receive an answer cut short,
     or one with a damaged byte.
   - The UTMI side can go on receiving for up to three clk_utmi edges after
     ``rst_core_n`` falls. The core drains those bytes, or aborts the packet that
     they begin.
   - When ``rst_utmi_n`` falls after the core has taken a token's good end, the
     serve is recorded but the answer is dropped, so the entry or buffer counts as
     served, as the table above gives.
   - A packet whose ``rx_active`` low is sampled at the last clk_utmi edge before
     ``rst_utmi_n`` falls can be lost.


Packets the block owns
----------------------

Packet formats, PIDs and CRCs are those of the USB 2.0 specification, chapter 8,
with the SPLIT token in section 8.4.2. A split transaction belongs to the block when
all of these hold:

- The SPLIT token has a good PID check and CRC5, its HubAddr equals
  ``hc_hub_addr`` and its Port is 1 to 4.
- The next packet is an OUT, IN or SETUP token with a good PID check and CRC5.
- For a start-split of OUT or SETUP, the packet after that is DATA0 or DATA1.

Everything else is ignored and never answered. A periodic start-split of OUT whose
data packet is missing is dropped instead, as under Periodic. The block never answers
a packet addressed to the hub itself. It reads only SOFs and the SETUP transactions to the
hub's endpoint 0 (see TT requests) outside split transactions.

.. list-table:: Packet lengths taken, PID and CRC included
   :header-rows: 1

   * - packet
     - bytes
   * - token (OUT, IN, SETUP, SOF) and PING
     - 3
   * - SPLIT
     - 4
   * - handshake
     - 1
   * - data (DATA0, DATA1, DATA2, MDATA)
     - 3 to 1,027

A packet of another length, or with PID 0, is dropped. A packet is also dropped when
one of its bytes is received with ``utmi_rx_error``, or when the next packet starts
before it has ended.

The key of a transaction is (port, device address, endpoint, direction, ET), with
direction 1 for an IN token and 0 for OUT and SETUP. ET 00 (control) and 10 (bulk)
use the non-periodic buffers, ET 01 (isochronous) and 11 (interrupt) the periodic
entries.

Every answer to a start-split begins, with ``utmi_tx_valid`` high, within 40
clk_utmi cycles of the clk_utmi edge that samples the last byte of the host's last
packet (the IN token, or the data packet of an OUT or SETUP). Every answer to a
complete-split begins within 16 clk_core cycles (133.3 ns) of the clk_utmi edge that
samples the token's last byte, provided that ``utmi_rx_active`` is sampled low by
the 7th clk_utmi edge after it. No answer begins before the clk_utmi edge that
follows the one at which ``utmi_rx_active`` is first sampled low at the end of the
host's packet. Once ``utmi_tx_valid`` is high, a byte is ready at every edge at which
``utmi_tx_ready`` is high, and ``utmi_tx_valid`` falls only after the last byte has
been taken, unless a reset cuts the packet.


Start-splits
------------

Bulk and control
~~~~~~~~~~~~~~~~

Each port has four buffers, numbered 0 to 3, in one of the states FREE, PENDING,
RUNNING, DONE or SERVED. At most one buffer that is not FREE holds a given key. The
rules are checked in this order (USB 2.0 specification, section 11.17).

.. list-table:: Start-split for ET 00 or 10
   :header-rows: 1
   :widths: 46 12 42

   * - condition
     - answer
     - effect
   * - data packet has a bad CRC16 or ``utmi_rx_error``, more than 64 data bytes,
       or is missing (OUT and SETUP)
     - none
     - nothing stored, and more than 64 bytes also sets ``hc_port_error``
   * - port disabled (``hc_port_enabled`` = 0), suspended
       (``hc_port_suspended`` = 1) or stopped
     - NAK
     - nothing stored
   * - a buffer with the key is PENDING, RUNNING or DONE
     - ACK
     - the data are discarded, nothing changes (a repeat after a lost ACK)
   * - a buffer with the key is SERVED
     - ACK
     - that buffer takes the new transaction and becomes PENDING
   * - a buffer is FREE
     - ACK
     - the lowest-numbered FREE buffer becomes PENDING
   * - a buffer is SERVED
     - ACK
     - the buffer that has been SERVED longest becomes PENDING
   * - otherwise
     - NAK
     - nothing stored

OUT and SETUP data are stored in buffer b of the start-split SRAM at words
384+32*b, byte 2k in bits 7:0 of word k. An IN start-split has no data and is
answered after its token.

Taking the oldest SERVED buffer of another key can drop a result whose answer the
host has not received. A later repeat of that key's complete-split then gets NAK.
This is a known limit of four buffers per port, and it arises only while no buffer
is FREE.

Periodic
~~~~~~~~

Periodic start-splits are never answered (USB 2.0 specification, section 11.18).
Each creates an entry in the port's table of ``PERIODIC_ENTRIES`` entries, in state
QUEUED, with its key, the S bit, the data PID of an OUT, the arrival microframe
sequence a (``uframe_seq``, see Microframe timer) and, for an OUT, its start word
in the ring and its byte count.

.. list-table:: Periodic start-splits that are dropped (no entry, ``hc_port_error`` set)
   :header-rows: 1

   * - condition
   * - the table is full (``PERIODIC_ENTRIES`` live entries)
   * - the ring lacks space for the whole chunk
   * - the microframe timer is not synchronized
   * - the port is disabled, suspended or stopped
   * - OUT data packet with a bad CRC16 or ``utmi_rx_error``, or missing (the next
       packet is not DATA0 or DATA1; the drop is made when that packet begins)
   * - OUT data of more than 188 bytes (interrupt: 64)
   * - an isochronous begin or middle chunk with an odd byte count

Start-split ring
   The data of periodic OUTs are appended to the ring in words 0 to 383 of the
   start-split SRAM, each chunk starting on a word boundary and wrapping from word
   383 to word 0. A chunk of n bytes needs ceil(n/2) words, and it is taken only if
   that many words are free. The free space is (read - write - 1) mod 384 words,
   with the lane's read pointer and the write pointer of the start-split path, so
   at most 383 words are in use. The read pointer advances as the lane reads words,
   so a long isochronous OUT can stream more data than the ring holds. When an
   entry ends or is dropped, the pointer also passes its unread words, in
   start-split order.

Long isochronous OUT
   A start-split with S/E = begin creates an entry marked open. Middle and end
   start-splits of the same key append their data directly after the entry's data
   and add to its length, and an end clears the open mark. S/E = all is a single
   chunk. A middle or end chunk is dropped, with ``hc_port_error`` set, when the key
   has no open entry, when that entry's data are not the last in the ring, or when
   the ring lacks space. In the last two cases the open entry ends in error. Every
   chunk except the last carries 188 bytes in the host's schedule (reference
   presentation "USB 2.0 Hub Additions", slide 30), but any even count is taken.

Two periodic start-splits for one key that are not a continuation make two entries.


Complete-splits
---------------

The SPLIT token's port selects the port's buffers (ET 00 or 10) or periodic entries
(ET 01 or 11). The answer is chosen from the tables before the token packet has
ended. It is sent, and the buffer or entry changes as the tables below give (the
serve), only if the token packet ends with exactly 3 bytes and without
``utmi_rx_error``. Otherwise the whole answer is dropped and every table is left as
if the token had not come, so a repeat of the complete-split gets the same answer.
The serve is written in the cycle after the token's good end. How a lookup meets
other events, in its own cycle or before its serve, is given under Where requests
meet.

.. list-table:: Complete-split for ET 00 or 10 (USB 2.0 specification, section 11.17)
   :header-rows: 1
   :widths: 50 50

   * - buffer with the key
     - answer, and the buffer's next state
   * - PENDING or RUNNING
     - NYET
   * - DONE, OUT or SETUP, device answered ACK
     - ACK, SERVED
   * - DONE, IN, device sent data
     - DATA0 or DATA1 as the device sent it, with the data, SERVED
   * - DONE, device answered STALL
     - STALL, SERVED
   * - DONE, device answered NAK
     - NAK, FREE
   * - DONE with error (three attempts failed)
     - none, the buffer stays DONE with its error until Clear_TT_Buffer or Reset_TT
   * - SERVED
     - the same answer again, SERVED
   * - none
     - NAK

Results of periodic IN entries are kept in segments. A data byte belongs to the
microframe in which it leaves the two-byte hold, that is, when the second byte after
it arrives on the classic bus. An entry has a segment for every microframe in which
a byte of its data left the hold. A good IN packet always leaves a final segment in
the microframe in which its end is evaluated, of zero length when no byte was
written in that microframe. A transaction that ends without data bytes therefore
leaves one empty segment, answered with a zero-length DATA0 or DATA1.

A segment other than the final one is servable once its microframe has ended. The
final segment is servable once the lane has completed the transaction, which for an
interrupt IN is at the end of its ACK on the classic bus (about 1.9 us after the end
of the device's packet at full speed and 15 us at low speed). Until then a
complete-split gets MDATA with the oldest earlier segment not yet served, or NYET
when there is none, also between the end of the device's packet and the lane's
completion. After the completion it gets DATA0 or DATA1 with the final segment,
possibly of zero length. The lookup takes the oldest live entry with the key.

.. list-table:: Complete-split for ET 01 or 11 (USB 2.0 specification, sections 11.20 and 11.21), first row that applies
   :header-rows: 1
   :widths: 50 50

   * - entry with the key
     - answer
   * - a complete-split again in the microframe of the last answer
     - the same answer again
   * - QUEUED before the tick into a+3, or RUNNING, with no servable segment left
       to serve
     - NYET
   * - QUEUED from the tick into a+3 on (late, whether or not the lane has dropped
       it yet)
     - ERR
   * - IN finished with data, and a segment not yet served has aged
     - ERR
   * - IN with a servable segment not yet served, which is not the last or whose
       transaction is still running
     - MDATA with the oldest such segment's data
   * - IN, the last segment of a finished transaction
     - DATA0 for isochronous, the device's DATA0 or DATA1 for interrupt, with its
       data (zero length allowed)
   * - interrupt IN, device answered NAK or STALL
     - NAK or STALL
   * - interrupt OUT, device answered ACK, NAK or STALL
     - ACK, NAK or STALL
   * - finished in error (timeout, CRC, bit stuffing, babble, underrun, late)
     - ERR
   * - none
     - ERR

Retirement and aging
   An entry retires at the microframe tick after its final answer, or when its last
   segment has been served or has aged. An isochronous OUT entry retires when its
   classic transaction ends, because it has no complete-split, or when the lane drops
   it as late, at or after the tick into a+3. ``hc_tt_busy`` and the Get_TT_State
   count follow its retirement. An entry of arrival
   sequence a retires at the tick into a+10 at the latest, so that the next
   transaction of its key, whose first complete-split comes at a+10 at the
   earliest, is never answered from it. A segment, or a handshake result, ages out
   at the end of the third microframe after the one in which it arrived, so a
   result of sequence s is gone at the tick into s+4. Slot s mod 4 of the results
   SRAM is written again from that tick on.


TT requests
-----------

The hub controller owns the hub's default pipe and answers every packet on it. The
block reads the same stream and decodes the hub class requests for the translator
(USB 2.0 specification, section 11.24.2, and reference presentation, slide 10) from
every SETUP to (``hc_hub_addr``, endpoint 0) that does not directly follow a good
SPLIT token, followed by a DATA0 of exactly 8 bytes with a good CRC16.

.. list-table:: TT requests
   :header-rows: 1

   * - bmRequestType
     - bRequest
     - request
     - wValue
     - wIndex
   * - 0x23
     - 8
     - Clear_TT_Buffer
     - bits 3:0 endpoint, 10:4 device address, 12:11 ET, 15 direction (1 = IN)
     - port 1 to 4
   * - 0x23
     - 9
     - Reset_TT
     - 0
     - port
   * - 0xA3
     - 10
     - Get_TT_State
     - TT flags, not used
     - port
   * - 0x23
     - 11
     - Stop_TT
     - 0
     - port

Latch and accept
   Each such SETUP to the hub sets the latch to its request if it is one of the
   table, and clears it otherwise. A SETUP whose DATA0 is bad or missing leaves the
   latch unchanged. A pulse on ``hc_ttreq_accept`` has the latched request carried
   out, and the latch is empty from then on. The pulse must come at least 16
   clk_core cycles after the clk_utmi edge that samples ``utmi_rx_active`` low at
   the end of the DATA0.

Done
   When the request has been carried out, ``hc_ttreq_done`` pulses once. An accept
   with an empty latch, or for a request whose wIndex is not 1 to 4 (high byte 0),
   is answered by ``hc_ttreq_done`` without any action. An accept that arrives
   before the done of the previous one is ignored and gets no done. Without an
   accept nothing happens.

.. list-table:: Effect of an accepted request on its port
   :header-rows: 1
   :widths: 18 54 28

   * - request
     - effect
     - ``hc_ttreq_done``
   * - Clear_TT_Buffer
     - The buffer with the key becomes FREE. For ET 00 the direction is ignored and
       every buffer of that address and endpoint is freed. ET 01 and 11 match no
       buffer. The buffer is freed in the first cycle that begins with it not
       RUNNING. If its classic transaction is running, the attempt on the bus
       completes, no further attempt is made and its result is discarded.
     - within 64 cycles of the accept, or of the end of the running attempt and,
       when it failed, of the lane's 2 bit times of rest after it
   * - Reset_TT
     - From the accept, start-splits to the port are refused as for a stopped port.
       The packet in flight on the classic bus is completed. The lane then waits
       until the device's answer has ended (its EOP, J bit included), or 18 bit
       times have passed without one, and ignores that answer. Then every entry, buffer, segment, the ring
       and the lane are cleared, and ``hc_tt_stopped`` and ``hc_port_error`` are
       cleared.
     - within 64 cycles of the accept, or of the end of that wait
   * - Stop_TT
     - From the accept, start-splits to the port are refused. The lane completes
       its current transaction and starts no other, and ``hc_tt_stopped`` rises.
       Complete-splits are still answered from the results held.
     - within 64 cycles of the accept, or of the end of that transaction
   * - Get_TT_State
     - ``hc_tt_state`` takes the port's state and holds it until the next
       Get_TT_State or a core reset.
     - within 64 cycles of the accept, in the same cycle as the new
       ``hc_tt_state``

.. list-table:: hc_tt_state
   :header-rows: 1

   * - bits
     - content
   * - 7:0
     - live periodic entries, as a count
   * - 11:8
     - buffers that are not FREE, bit b for buffer b
   * - 12
     - stopped
   * - 13
     - classic transaction running
   * - 14
     - ``hc_port_error``
   * - 15
     - 0
   * - 18:16
     - microframe
   * - 29:19
     - frame number
   * - 31:30
     - 0

Status outputs
   ``hc_port_error[p]`` is set when a start-split to port p is dropped by the
   translator itself: a bulk or control start-split of more than 64 bytes, and every
   periodic start-split or chunk dropped under Periodic. Errors on the classic bus do
   not set it, because they reach the host as ERR or as a missing answer. It is
   cleared by Reset_TT of port p and by a core reset. ``hc_tt_stopped[p]`` is set
   by Stop_TT of port p and cleared by its Reset_TT or a core reset. The status
   outputs follow the port's state within 4 clk_core cycles.


Microframe timer
----------------

A good high-speed SOF gives the frame number. The first one after a core reset
synchronizes the timer and sets microframe 0, and the timer stays synchronized until
the next core reset. Every SOF starts a microframe. A new frame number sets
microframe 0, and the same number as before increments it, saturating at 7. When no
SOF has arrived 15,060 clk_core cycles (15,000 for one microframe and a margin of
60) after the previous tick, a lost-SOF tick is made in that cycle, advancing the
microframe, and the frame number after microframe 7. The next good SOF aligns the
timer again.

Each tick increments ``uframe_seq`` (4 bits, modulo 16). All four lanes see a tick
in the same clk_core cycle.

A periodic entry with arrival sequence a may start in microframes a+1 and a+2. An
entry whose token, or the PRE in front of it, has not begun on the classic bus by
the tick into a+3 finishes as late (ERR). The translator must not run a transaction
too early or too late (reference presentation, slide 31). The SOF that synchronizes the timer can fall
anywhere in the host's frame, so it is not a frame start for the lanes. Their first
microframe-0 tick is that of the first SOF whose frame number differs from the
synchronizing SOF's, and until it the lanes start nothing, neither SOF nor
transaction. Start-splits are taken in the meantime. A periodic entry ages from the
synchronizing SOF on, so one whose tick into a+3 comes before the lanes' first
microframe-0 tick finishes as late.


Classic bus
-----------

The lanes behave as a full- and low-speed host towards their ports (USB 2.0
specification, sections 11.14 and 11.17 to 11.21).

.. list-table:: Classic bus figures
   :header-rows: 1

   * - figure
     - value
   * - full-speed bit
     - 10 clk_core cycles
   * - low-speed bit
     - 80 clk_core cycles
   * - frame counter
     - full-speed bit times left in the frame, loaded with 12,000 at every
       microframe-0 tick and counted down
   * - non-periodic start
     - only while at least 700 full-speed bit times remain (1,500 for a low-speed
       transaction)
   * - periodic start
     - only while more than 1,200 full-speed bit times remain (the last 10% of the
       frame)
   * - token to OUT data
     - 2 bit times of idle after the J bit of the token's EOP, so the data packet's
       SYNC begins 34 clk_core cycles (full speed) or 244 (low speed) after the
       EOP's SE0-to-J transition
   * - between transactions
     - at least 2 bit times after the SE0-to-J transition of the last EOP on the
       line, the lane's or the device's. The next SYNC begins 43 to 45 clk_core
       cycles (full speed) or 253 to 255 (low speed) after the SE0-to-J transition
       of the lane's own EOP, and 44 to 45 (full speed) or 216 to 220 (low speed)
       after that of a device's EOP on the line, ahead of the two receive flops of
       the port's wrapper
   * - response timeout
     - 18 bit times of idle after the lane's EOP
   * - handshake after received data
     - the ACK's SYNC begins 53 to 54 clk_core cycles (full speed) or 368 to 369
       (low speed) after the SE0-to-J transition of the device's EOP on the line,
       ahead of the two receive flops, as the device's clock phase falls
   * - after PRE
     - 4 full-speed bit times of J, with ``ds_lowspeed`` raised, before the
       low-speed packet
   * - receive sampling
     - 5 clk_core cycles after each edge at full speed, 40 at low speed, never in
       the cycle of an edge, and no sampling while the lane transmits
   * - babble limit
     - 64 bytes for bulk, control and interrupt, 1,023 bytes for isochronous, and
       the 96 words of a results slot
   * - receive left on an idle line
     - ends as an error once the line has stayed at J for 16 bit times, longer than
       the 14 of a packet with one wrong bit, which is received to its EOP. An SE0
       that follows is an EOP on the line, which the rest between transactions
       counts from
   * - SE0 of 9 bit times or more
     - a reset or a detach, not an EOP: it ends a receive as an error, and the lane
       takes the line as idle until the next J
   * - receive that never ends
     - abandoned as an error 2\ :sup:`17` clk_core cycles after it began, whatever the
       lane is doing
   * - attempts for bulk and control
     - 3 in all, then DONE with error
   * - attempts for periodic
     - 1

Frame start
   At every microframe-0 tick each enabled, unsuspended port gets a full-speed SOF
   with the frame number, or on a low-speed port a keep-alive (low-speed EOP). A
   stopped TT still sends them. A device that still holds the bus at a microframe-0
   tick (babble) leaves the lane free in two respects until a microframe-0 tick finds
   the bus idle: whether and when the SOF of a tick that found the bus held goes out,
   and what the lane drives while the device goes on after its receive has been
   abandoned.

Order
   SOF or keep-alive first, then the oldest QUEUED periodic entry if it is eligible,
   then the buffer whose last attempt failed, then the PENDING buffers in round
   robin. A failed bulk or control attempt is therefore retried before any other
   buffer starts, until its attempts are used up or a Stop_TT, or a Clear_TT_Buffer
   with its key, ends the retries. The host budgets periodic transactions
   (reference presentation, slides 26 to 29), so periodic starts have no guard but
   the 10% cut-off and the tick into a+3, and an entry held back by either may become
   late. Each lane learns of a tick 3 clk_core cycles before it, and from then on it
   starts no entry that the tick makes late, also one already chosen that still
   waits for the idle line. Such an entry finishes as late. A token, or the PRE in
   front of it, that does begin does so at least 2 cycles before the tick.

   Nothing starts on the classic bus in the clk_core cycle of a microframe tick.
   From the accept of a TT request to its ``hc_ttreq_done`` the lane of the
   request's port starts no transaction. Nothing starts on a disabled or suspended port or a stopped TT. A
   port that becomes disabled or suspended completes the transaction in progress
   and starts no other.

Speed
   On a low-speed port (``hc_port_lowspeed`` = 1) every transaction runs at low speed
   without PRE, whatever the S bit. On a full-speed port a transaction with S = 1 is
   low speed, and every packet the lane sends at low speed gets its own full-speed
   PRE (SYNC and PRE PID).

Transaction
   OUT and SETUP send the token, then the data packet (DATA0 or DATA1 as the host
   sent it, always DATA0 for isochronous), then wait for the handshake unless
   isochronous. IN sends the token, waits for data or a handshake and answers good
   data with ACK unless isochronous. Errors are a timeout, a bad CRC, a bit-stuffing
   error (seven ones), a bad PID check and babble (data beyond a babble limit). A
   device NAK is a result, not an error. The bytes of a device packet with a bad PID
   check are handled as those of a packet with a bad CRC16: they fill segments as they
   arrive, a tick during the packet closes a segment that a complete-split can get as
   MDATA, and the transaction finishes in error.

IN data
   Bulk and control IN data go into buffer b of the results SRAM at words 384+32*b.
   Periodic IN data go into slot s = (``uframe_seq`` mod 4) at words 96*s onwards,
   from the slot's write offset, which restarts at the tick that starts the slot's
   microframe. A byte is written into the slot of the microframe in which it leaves
   the two-byte hold. Each segment starts on a word boundary. At a tick during
   reception the open segment is closed, and the next byte to leave the hold opens
   a new one in the next slot. Once the packet's end has been evaluated, the final
   segment stays open across a tick until the lane reports the result.

OUT data
   Bulk and control OUT data are read from the buffer, periodic data from the ring.
   A long isochronous OUT streams while its entry is open. If its data run out
   before the next chunk has arrived, the packet is ended with a bit-stuffing error
   (an underrun) and the entry ends in error.


Where requests meet
-------------------

Every decision in a clk_core cycle reads the tables as they were at the start of
that cycle. A complete-split is answered from the tables as they were at the start
of the cycle in which its token's last byte is presented (cycle F), and its serve is
written in the cycle after the token's good end. The writes of one cycle take effect
in the order serve and start-split, lane, microframe tick, TT request, and the later
write wins. A serve and a lane write change different fields of an entry or buffer,
so their order does not change the result.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - meeting
     - outcome
   * - SRAM port A write and port B read on one address in one cycle
     - Never, by ownership (see the Memories section of the specification). The
       ``sram_2p`` wrapper asserts it at the macro pins.
   * - complete-split lookup and a completion of the same buffer or entry in one
       cycle
     - The lookup sees the state before the completion (NYET), and the next
       complete-split sees the result.
   * - a lane write to the same buffer or entry between an answer and its serve
     - The lane write takes effect in its own cycle, and the serve is written as
       chosen.
   * - complete-split lookup in the cycle of the tick that ages its segment
     - The segment is served and its data are sent whole.
   * - a microframe tick from cycle F up to the serve
     - The serve counts as given in the earlier microframe. The segment and final
       marks are set, the answer is not kept for a repeat in the new microframe,
       and an entry whose final answer it was retires when the serve is written. A
       tick in cycle F-1 is seen by the lookup and does not count here.
   * - Clear_TT_Buffer or Reset_TT on the same buffer or entry, from cycle F up to
       the serve
     - The answer comes from the state before the request and is sent whole. The
       request takes effect in its own cycle, and a later serve to a freed buffer
       or a cleared entry is ignored.
   * - a new lookup or allocation between an answer and its serve
     - Cannot occur, because the next packet is taken only after the token has
       ended. The matcher asserts it.
   * - ``hc_tt_busy`` and Get_TT_State after a complete-split that serves a buffer
     - They see the buffer change state only once the serve is written, after the
       token's good end.
   * - Clear_TT_Buffer and a start-split that allocates the same key in one cycle
     - The clear matches the buffers as they were at the start of the cycle. When
       the allocation takes the buffer that the clear matches, the clear is written
       last and the buffer is FREE.
   * - Clear_TT_Buffer on a buffer whose classic transaction is running
     - The attempt completes, its result is discarded, the buffer is freed at its
       end and then ``hc_ttreq_done`` pulses.
   * - two bulk or control start-splits for one key
     - The second is answered ACK and its data are discarded while the first is
       PENDING, RUNNING or DONE.
   * - two periodic start-splits for one key
     - Two entries. A complete-split is served from the oldest live one.
   * - periodic table full
     - The start-split is dropped and ``hc_port_error`` is set.
   * - all four buffers in use (none FREE or SERVED)
     - NAK.
   * - start-split ring full
     - The start-split is dropped and ``hc_port_error`` is set.
   * - a second ``hc_ttreq_accept`` before ``hc_ttreq_done``
     - Ignored, no second done.
   * - a microframe tick while a periodic IN is receiving
     - The open segment is closed, and the next byte to leave the two-byte hold
       opens a new segment in the next slot. Once the packet's end has been
       evaluated, the final segment stays open across the tick until the lane
       reports the result.
   * - the tick into a+3 and the start of entry a
     - The entry runs if its token, or the PRE in front of it, began on the bus
       before the tick, and is late otherwise.
