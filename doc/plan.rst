Takahe-MTT specification
========================

Takahe-MTT (level ``takahe_mtt``) is the transaction translator of a four-port USB 2.0
hub. It receives the hub's high-speed traffic from the PHY's UTMI+ Level 3 interface,
holds start-split data, runs the full- and low-speed transactions on four classic
buses and answers complete-splits from their results. It is one flat, L-shaped hard
block on IHP SG13G2 with a 120 MHz core clock, about 37,000 logic cells and eight
two-port 512x16 SRAMs.

The block has one translator per downstream port, which the USB 2.0 specification
allows (section 11.14) and the reference presentation "USB 2.0 Hub Additions" names
on slide 36 ("TT per hub or TT per port"). Each translator has four bulk and control
buffers and a periodic pipeline of ``PERIODIC_ENTRIES`` descriptors. The behaviour
at the ports, including every answer to a split transaction, is specified in the
Interface chapter. The hub controller, the transmit multiplexer and the chip's side
of every pin are described in the Integration chapter, and the models that check
the split-transaction rules in the Protocol models chapter.

The block is not partitioned. At its size a partition boundary would add abstracts,
budgets and a second share of the IR-drop limit without saving much run time.


Data flow
---------

Four paths run through the block.

Start-split path
   ``utmi_rx`` writes each received byte into the receive FIFO. ``packet_rx`` checks
   PIDs and CRCs and hands bytes to ``split_handler``, which decodes the SPLIT token
   and the token after it, allocates a buffer or a periodic entry, writes the data
   into the port's start-split SRAM and, for bulk and control, answers through
   ``tx_composer``, the transmit FIFO and ``utmi_tx``.

Classic path
   Each port's ``port_scheduler`` picks the next transaction against the frame
   budget. ``classic_xact`` reads its data from the start-split SRAM, and
   ``serial_engine`` drives and samples the classic bus. IN data and handshakes go
   into the results SRAM and the port's tables.

Complete-split path
   ``csplit_matcher`` looks up the port's tables while the token is still arriving,
   reads results from the results SRAM and starts the answer in ``tx_composer``.
   The answer is sent, and the tables are updated, only if the token packet ends
   well.

Requests and timing
   ``tt_request`` decodes hub class requests for the translator from the SETUP
   stream and carries them out when the hub controller accepts them.
   ``uframe_timer`` follows the SOFs and sends the microframe tick to all four lanes.

.. list-table:: Units
   :header-rows: 1
   :widths: 18 8 22 52

   * - unit (module)
     - clock
     - placed at
     - function
   * - ``utmi_rx``
     - utmi
     - by connections, between the UTMI+ pins and the tables
     - writes each received byte, with its start, end and error flags, into the
       receive FIFO at the edge that samples it, the error flag set from the
       packet's first ``utmi_rx_error`` to its end, and keeps the verdict of the
       last packet for ``utmi_tx``
   * - ``utmi_tx``
     - utmi
     - by connections, between the UTMI+ pins and the tables
     - reads the transmit FIFO and drives ``utmi_tx_valid`` and ``utmi_data_out``
       under ``utmi_tx_ready``, starting a packet on its start word once the
       receiver is idle
   * - ``async_fifo``
     - both
     - by connections, between the UTMI+ pins and the tables
     - Gray-pointer FIFO with two-flop synchronizers, 8 x 11 bits for receive and
       16 x 11 bits for transmit
   * - ``packet_rx``
     - core
     - by connections, between the UTMI+ pins and the tables
     - PID check, CRC5 and CRC16, packet lengths, token fields, SOF frame number,
       and the drop of a damaged or unfinished packet
   * - ``split_handler``
     - core
     - by connections, between the UTMI+ pins and the tables
     - decodes start-splits, allocates buffers and entries, writes start-split data,
       answers bulk and control start-splits
   * - ``csplit_matcher``
     - core
     - by connections, between the UTMI+ pins and the tables
     - looks up complete-splits, chooses the answer, serves retries, streams results,
       and writes the serve once the token has ended well
   * - ``tx_composer``
     - core
     - by connections, between the UTMI+ pins and the tables
     - builds answer packets with their CRC16 into the transmit FIFO
   * - ``tt_request``
     - core
     - by connections, between the UTMI+ pins and the tables
     - decodes Clear_TT_Buffer, Reset_TT, Get_TT_State and Stop_TT and carries them
       out on the hub controller's accept
   * - ``uframe_timer``
     - core
     - by connections, between the UTMI+ pins and the tables
     - frame and microframe numbers, lost-SOF recovery, microframe tick
   * - ``hub_sideband``
     - core
     - west edge, in a region
     - registers the hub controller's port status and accept, returns the
       translator status and the TT state
   * - ``periodic_table`` (x4)
     - core
     - beside the matcher, on its port's side
     - the port's periodic descriptors with their state, segments and age
   * - ``np_buffers`` (x4)
     - core
     - beside the matcher, on its port's side
     - the port's four bulk and control descriptors
   * - ``port_scheduler`` (x4)
     - core
     - by connections, between its tables and engine
     - frame counter, budget guards, periodic before non-periodic, classic SOF and
       keep-alive
   * - ``classic_xact`` (x4)
     - core
     - by connections, between its tables and engine
     - one classic transaction at a time, with its timeouts and retries
   * - ``serial_engine`` (x4)
     - core
     - south edge, in a region under the port's pins
     - 10x oversampled receive with edge tracking, NRZI, bit stuffing, SYNC, EOP,
       PRE, full and low speed
   * - ``sram_2p`` (x8)
     - core
     - SRAM rows of the arms
     - wrapper of ``RM_IHPSG13_2P_512x16_c2_bm_bist`` with the address stage and the
       read-data register at the macro
   * - ``clock_gate``, ``sync_2ff``, ``reset_sync``
     - any
     - beside their loads
     - wrappers of ``sg13g2_slgcp_1``, of synchronizer flops and of reset-release
       flops

A translator instance ``tt_port`` contains ``periodic_table``, ``np_buffers``,
``port_scheduler``, ``classic_xact``, ``serial_engine`` and its two SRAM wrappers. Its
parts are placed apart, the tables near the matcher and the serial engine near its
transceiver pins, and every path between them is registered at both ends. The microframe
tick and the frame number reach all four lanes through the same number of register
stages, so every port starts a microframe in the same core cycle. The timer holds each
SOF or lost-SOF event for 3 cycles before it counts, and sends the undelayed event to
the lanes as an early tick, so that a lane can leave alone a periodic start whose token
would reach the bus only after the tick that makes its entry late.


Clocks, resets and modes
------------------------

.. list-table:: Clocks
   :header-rows: 1
   :widths: 14 18 14 54

   * - clock
     - period (func)
     - period (shift)
     - contents
   * - ``clk_core``
     - 8.333 ns (120 MHz)
     - 40 ns
     - everything but the UTMI byte layer, including both SRAM ports
   * - ``clk_utmi``
     - 16.667 ns (60 MHz)
     - 40 ns
     - ``utmi_rx``, ``utmi_tx`` and the UTMI halves of both FIFOs

The two clocks are asynchronous in both modes, and every crossing goes through a
Gray pointer or a flag into a two-flop synchronizer. Both clocks enter at the notch
corner, next to the PHY and its PLL.

Each domain has an active-low reset. The logic of each domain is reset by its own
raw reset only, asserted asynchronously and released through a ``reset_sync`` on its
own clock (``u_reset_core``, ``u_reset_utmi``). A reset of one domain therefore
changes nothing in the other domain at once, and no flop leaves reset at an edge of
the other clock. Each side learns of the other's reset through a two-flop
synchronizer. The core sees the UTMI side's released reset as ``utmi_up``, and the
UTMI side sees ``utmi_up`` again, synchronized to ``clk_utmi``, as ``core_up``. The
UTMI side takes this returned view rather than ``rst_core_n`` itself, because a core
reset shorter than a clk_utmi period could otherwise be missed, and because
``utmi_tx`` must know that the core has stopped writing after a UTMI reset.

The FIFO pointers and their synchronizers are cleared only while both raw resets are
asserted, when neither side runs. Each half is released on its own clock
(``u_reset_fifo_utmi``, ``u_reset_fifo_core``). A reset of one domain alone leaves
the pointers in place, and the FIFOs are emptied by draining. Each reader pops and
drops every word while it sees the writer's domain in reset, and during its own
reset. Each pointer is held only as a Gray code, behind its own clock gate whose
data input is the next code whatever the enable, so a write or read cut by a reset
leaves the old or the next position.

The registers that each reset clears, the timing of each reset at the ports and the
behaviour of each reset alone in mid-traffic are specified under Resets in the
Interface chapter.

.. list-table:: Modes
   :header-rows: 1
   :widths: 12 22 22 44

   * - mode
     - ``scan_mode``
     - ``scan_en``
     - clocks
   * - ``func``
     - held at 0
     - held at 0
     - 120 MHz and 60 MHz
   * - ``shift``
     - held at 1 (reset synchronizers bypassed)
     - free, input budget 40% of the test clock
     - 25 MHz test clocks on both clock ports

Because ``scan_en`` is free in ``shift``, that mode times shift, capture, the clock
gates' test enables and the ``scan_en`` tree at 25 MHz. The crossings keep their
maximum-delay bounds in both modes. Chains never cross a clock domain, so no lockup
latch is needed.


Memories
--------

Each port has a start-split SRAM (``u_ss_ram``) and a results SRAM (``u_res_ram``).
Both ports of every macro run on ``clk_core``. Port A only writes and port B only
reads.

.. list-table:: SRAM ownership
   :header-rows: 1

   * - SRAM
     - port A writes
     - port B reads
   * - start-split
     - ``split_handler``: start-split data
     - ``classic_xact``: data for OUT and SETUP
   * - results
     - ``classic_xact``: IN data
     - ``csplit_matcher``: complete-split data

The wrapper registers address, data and enables at the macro, the macro reads at the
next edge, and a register at the macro's pin edge takes the read data. Read data are
valid three cycles after the cycle in which ``b_en`` is presented. The BIST pins are
held inactive, ``A_DLY`` and ``B_DLY`` are tied to 1 and the bit masks are all ones.

Read data appear 6.4 ns after the clock at the slow corner. That leaves
8.333 - 6.4 - 0.25 = 1.68 ns of the cycle for the wire, the register's setup and the
skew between the macro's clock and the register's, so the read-data register stands
against the pin edge and nothing else takes the macro's outputs. The address and
data inputs need about 0.8 ns of hold at the slow corner, which the clock tree alone
does not give, so hold repair into the macros is planned from the start.

Bytes are packed little-endian: byte 2k of a region is in bits 7:0 of its word k.

.. list-table:: Address map (both SRAMs of a port)
   :header-rows: 1
   :widths: 16 30 54

   * - words
     - start-split SRAM
     - results SRAM
   * - 0 to 383
     - periodic ring, 768 bytes
     - periodic slots 0 to 3, 96 words (192 bytes) each, slot s at 96*s
   * - 384 + 32*b
     - bulk/control buffer b (b = 0 to 3), 64 bytes, OUT and SETUP data
     - bulk/control buffer b, 64 bytes, IN data

Only data bytes are written. The last two bytes of every packet stay in registers
until the end of the packet shows that they are its CRC16, and a write that would
pass a buffer's last word is stopped there and reported as babble. Without the
holding registers a 64-byte packet would fill 33 words and overwrite the next
buffer, or slot 0 after buffer 3.

Periodic start-split ring
   ``split_handler`` appends each periodic start-split's data at the ring's write
   pointer, starting on a word boundary and wrapping from word 383 to word 0, and
   the entry keeps its start word and byte count. A start-split is taken only if
   the whole chunk fits. The lane frees space behind its read pointer, as given in
   the Start-splits section of the Interface chapter. The start-split data of one
   microframe are not bounded by 188 bytes (a 188-byte isochronous begin and a
   64-byte interrupt OUT can arrive in one microframe, 252 bytes in all), which is
   why the area is a ring and not one slot per microframe. Its 384 words hold four
   188-byte chunks (376 words) at once.

Results slots and segments
   IN data are written into slot s = (microframe sequence mod 4). A data byte
   belongs to the microframe in which it leaves the two-byte hold, that is, when the
   second byte after it arrives and shows that it is not part of the CRC16. A byte
   that leaves the hold in the cycle of a microframe tick, or later, belongs to the
   new microframe. Bytes leave the hold at the rate at which they arrive, and a
   full-speed bus carries at most 187.5 bytes in a microframe (reference
   presentation, slide 26), so a slot of 192 bytes cannot overflow. Each entry keeps
   one segment (slot, word offset, byte count) for every microframe in which a byte
   of its data left the hold, each segment starting on a word boundary. A good packet
   always leaves a final segment in the microframe in which its end is evaluated, of
   zero length when no byte was written in that microframe. The final segment stays
   open until the lane reports the transaction's result, so its data are never
   answered as MDATA. A 564-byte isochronous IN therefore leaves a segment in each
   microframe that it spans, as in slides 32 to 34 of the reference presentation.

Aging and reuse
   A segment, or a handshake result, ages out at the end of the third microframe
   after its arrival, so it is gone at the tick into sequence s+4. The same tick
   reopens slot s for writing at offset 0. An entry retires when its last segment
   has been served or has aged.

The macro has no conflict handling. A write on port A and a read on port B never
meet on one address in one cycle, and the ``sram_2p`` wrapper asserts this at the
macro pins. The invariant follows from ownership:

- Start-split data are written only into free ring space or into a buffer that is
  being allocated. The lane reads only the ring words and buffers of entries that
  are queued or running.
- The lane writes results only into the segment it has open and into the buffer it
  runs. The matcher reads only closed segments and finished buffers.
- A bulk or control start-split whose key matches a buffer that is pending, running
  or done writes nothing.

One meeting is excluded by rate rather than by state. A lookup in the cycle of the
tick into s+4 still sees a segment of slot s, while the lane may resume writing
slot s from offset 0 after that tick. The matcher reads word k of the segment within
about 30 + 4k clk_core cycles of the lookup, because the transmit FIFO first fills
and then drains a byte every two cycles. A full-speed lane writes word k of the new
segment no earlier than 80 + 160k cycles after the tick (a byte every 80 cycles), and
a low-speed lane eight times later. The read of every word therefore comes first.


Complete-split response
-----------------------

The limit is 16 clk_core cycles (133.3 ns), counted from the clk_utmi edge that
samples the token's last byte to the clk_utmi edge at which ``utmi_tx_valid`` is
first high. It is the specification's limit, locked as the goal
``bench_max_csplit_response_cycles``. The PHY may drop ``utmi_rx_active`` in the
cycle after the last byte, so the lookup cannot wait for the end of the packet.

The lookup is split over the token. The SPLIT token selects the port's tables. The
address and ENDP[0] in the token's second byte are compared when that byte arrives,
which also starts a read-ahead of the candidate's next data. Only ENDP[3:1] and the
CRC5 verdict are left for the last byte. The response time is a walk of the two
clocks at the worst phase, not a sum of stage maxima.

Guarded answers
~~~~~~~~~~~~~~~

A complete-split answer is chosen before its token packet has ended, and it must
not be sent when that packet proves bad. ``tx_composer`` marks the start word of an
answer as guarded when the answer is chosen before the core has seen the good end
of the last packet. Start-split answers always follow a good end, so they are never
guarded.

.. list-table:: Transmit FIFO word
   :header-rows: 1
   :widths: 15 85

   * - bits
     - content
   * - 7:0
     - byte to send
   * - 8
     - first byte of a packet (start word)
   * - 9
     - last byte of a packet (end word)
   * - 10
     - guarded start word

``utmi_rx`` keeps a verdict on the last packet received, good when the packet had
exactly 3 bytes and no ``utmi_rx_error``, from the packet's end until the next rise
of ``utmi_rx_active``. ``utmi_tx`` starts a packet only while ``utmi_rx_active`` is
low and ``utmi_rx`` is idle. It sends a guarded answer only on a good verdict, and
otherwise drops the whole packet up to its end word. The core gives an answer only
when the token's PID check and CRC5 were good at its last byte, so the verdict of
the UTMI side and the core's own check at the end of the packet agree. The host
sends nothing after a token until it has the answer or its response timeout has
passed, so no other packet can replace the token as the last packet received before
a guarded answer starts.

The matcher holds the serve, which is an entry's segment and final marks or a
buffer's next state, and writes it only if the token packet ends with exactly 3
bytes, a good PID check and CRC5 and no ``utmi_rx_error``. The write reaches
``periodic_table`` or ``np_buffers`` in the cycle after that end. When the packet
is aborted or ends otherwise, the serve is dropped and no table changes, so a
repeat of the complete-split gets the same answer. A data answer whose token proves
bad is ended by the matcher with one more byte marked last, so that ``tx_composer``
is not left busy, and ``utmi_tx`` drops the whole packet. The events that can fall
between an answer and its serve are given under Where requests meet in the
Interface chapter.

Phase walk
~~~~~~~~~~

Edge 0 is the clk_utmi edge that samples the token's last byte, c1 is the first
clk_core edge after it and cN the N-th. With T = 8.333 ns and the UTMI period
U = 2T, c1 lies within T of edge 0, so cN lies between (N-1)T and NT after it.

.. list-table:: Core side of the walk
   :header-rows: 1
   :widths: 75 25

   * - step
     - clk_core edge
   * - last byte written into the receive FIFO at the edge that samples it
     - edge 0
   * - write pointer through two clk_core flops
     - c1, c2
   * - byte read and presented by ``packet_rx``, answer chosen in the cycle that
       follows from the tables as they were at its start
     - c3
   * - answer registered, ``resp_valid``
     - c4
   * - handshake or zero-length data, PID word written into the transmit FIFO
     - c5
   * - data with the read-ahead kept, PID word written with the first byte ready
     - c7, at the latest c8
   * - data with the first word read again, PID word written
     - c9

The write pointer then passes two clk_utmi flops, and ``utmi_tx_valid`` is set at
the third clk_utmi edge after the clk_core edge that wrote the start word. No
register stage lies in the walk other than those listed.

.. list-table:: Edge at which utmi_tx_valid is first high, worst phase
   :header-rows: 1
   :widths: 40 18 18 24

   * - answer
     - start word
     - ``utmi_tx_valid``
     - clk_core cycles
   * - handshake, zero-length data
     - c5
     - 5U
     - 10
   * - data, read-ahead kept
     - c7 (c8)
     - 6U (7U)
     - 12 (14)
   * - data, first word read again
     - c9
     - 7U
     - 14 (116.7 ns)

The walk holds for data answers because ``utmi_tx`` raises ``utmi_tx_valid`` on the
start word, without waiting for further words. To avoid a gap inside a packet,
``tx_composer`` writes the PID of a data packet only when its first data byte is
ready, and then one byte every clk_core cycle, twice the drain rate. The first data
byte is therefore in the transmit FIFO by the edge at which ``utmi_tx_valid`` rises,
and no delay of ``utmi_tx_ready`` is relied on. A complete-split answer takes the
response bus ahead of a start-split handshake, which waits in one register and
follows it.

Read-ahead and re-read
~~~~~~~~~~~~~~~~~~~~~~

Data for DATA0, DATA1 and MDATA come from a read-ahead, which the partial match
starts for the oldest live candidate. At the last byte the matcher reads word 0 of
the selected answer at once, in place of the next read-ahead word, and every read
carries a one-bit stream tag (read-ahead or final). In the next cycle one stream is
chosen. The read-ahead is kept when its entry is the oldest hit and still answers
from the same words, and the final stream is taken otherwise. Words that return for
the other stream are never written into the word buffer. The read-ahead differs from
the selected data when two endpoints share the address and ENDP[0], or when the lane
or a tick changed the entry between the two bytes. The assertion ``a_kept_entry``
checks that a kept read-ahead belongs to the selected entry and starts at the
answer's address. ``resp_valid`` is never delayed, because ``tx_composer`` holds the
PID of a data packet until its first byte, so the re-read costs only the SRAM
latency and its start word is written at c9.

End of the token packet
~~~~~~~~~~~~~~~~~~~~~~~

Let g be the clk_utmi edge, counted from edge 0, at which ``utmi_rx_active`` is first
sampled low (g = 1 when the PHY drops it right after the last byte). ``utmi_rx`` is
idle from edge g on, so ``utmi_tx_valid`` can rise at edge g+1 at the earliest, and
the answer starts at the later of that edge and the edge given by the walk. Up to
g = 6 the walk's worst case of 7U stands. At g = 7 the answer starts at 8U, exactly
at the limit. From g = 8 on the PHY's delay in dropping ``utmi_rx_active`` sets the
answer time, (g+1)U, and the limit cannot be met, because the answer must wait for
the verdict on its token. The Integration chapter states the resulting requirement
on the PHY.

Bench figures
~~~~~~~~~~~~~

The bench reports ``FIGURE csplit_response_cycles``, the longest response of a run,
in whole clk_core periods rounded up. The runs that sweep the clock phase use a
clk_utmi period of exactly two clk_core periods, so the worst phase of the walk is
reached and a response of k UTMI periods reads 2k cycles. The workload keeps a
clk_utmi period 1 ps longer, and there a response of k UTMI periods reads 2k+1.

.. list-table:: Complete-split response on the bench
   :header-rows: 1
   :widths: 30 40 12 18

   * - bench run, part
     - conditions
     - figure
     - response
   * - ``workload``
     - all four classic buses busy, g = 1
     - 13
     - 6U
   * - ``response_phase``
     - 20 phases of clk_utmi against clk_core, g = 1
     - 12
     - 6U
   * - ``response_phase``, csplit_reread part
     - interrupt, bulk and isochronous pairs of endpoints sharing the address and
       ENDP[0], read-ahead on the other endpoint, 20 phases, g = 1
     - 14
     - 7U
   * - ``errors``, csplit_gap part
     - g = 1 and 5 to 7 at five phases each, limit 16
     - 16 (at g = 7)
     - 8U, at the limit
   * - ``errors``, csplit_gap part
     - g = 8 to 10, reported as ``csplit_long_rxgap_cycles``
     - 22 (at g = 10)
     - (g+1)U, over the limit

The figures come from the bench on the RTL that this specification describes (bench
of commit c05eee8). The sign-off command records the workload's figure as
``bench_csplit_response_cycles``.


Upstream throughput
-------------------

UTMI+ has no receive flow control, so the receive path takes one byte in every
clk_utmi cycle (60 Mbyte/s) and never pushes back. The core drains the receive FIFO
at up to one byte per clk_core cycle, twice the arrival rate, so the FIFO holds no
more than the synchronizer latency of about three bytes, and 8 entries leave room.
Start-split data are packed into 16-bit words, one SRAM write every two bytes (every
four clk_core cycles), on the start-split SRAM's own write port, so the classic side
never stalls them.

The sustained bench run offers one byte in every clk_utmi cycle while all four
classic buses run at 12 Mb/s, and reports ``FIGURE upstream_accept_pct``, the bytes
taken as a percentage of those offered. The locked goal
``bench_min_upstream_accept_pct`` is 100.


Port budgets
------------

Every input is modelled as driven by ``sg13g2_buf_2`` and every output as loaded
with 20 fF. The table gives the outside share of each cycle in ``func`` and what
remains inside after the setup uncertainty. In ``shift`` every port has 40% of the
40 ns test clock outside, which leaves 40 - 16 - 0.25 = 23.75 ns inside for
``clk_core`` and 23.5 ns for ``clk_utmi``.

.. list-table:: Port budgets in func
   :header-rows: 1
   :widths: 26 14 16 16 28

   * - interface
     - clock
     - outside
     - inside
     - reference
   * - UTMI+ inputs and outputs
     - ``clk_utmi``
     - 6.7 ns
     - 16.667 - 6.7 - 0.5 = 9.47 ns
     - the clock pin
   * - downstream inputs
     - ``clk_core``
     - 4.2 ns
     - 8.333 - 4.2 - 0.25 = 3.88 ns
     - mean clock arrival
   * - downstream outputs
     - ``clk_core``
     - 4.6 ns
     - 8.333 - 4.6 - 0.25 = 3.48 ns
     - mean clock arrival
   * - hub controller sideband
     - ``clk_core``
     - 3.75 ns each way
     - 4.33 ns
     - mean clock arrival
   * - scan chains 0 to 7
     - ``clk_core``
     - 40% (3.33 ns)
     - 4.75 ns
     - mean clock arrival
   * - scan chain 8
     - ``clk_utmi``
     - 40% (6.67 ns)
     - 9.50 ns
     - mean clock arrival
   * - ``rst_core_n``, ``rst_utmi_n``
     - none
     - asynchronous
     - maximum delay 8.333 ns to every reset pin
     - none

``scan_en`` and ``scan_mode`` are constant in ``func``. Every output is driven by a
register. The downstream pins are synchronous because the transceiver's wrapper
registers the line on ``clk_core``.


Floorplan
---------

Outline
~~~~~~~

The bounding box is W x H with W = 2H. The PHY and its PLL sit in a notch at the
north-east corner that takes W/2 x H/2, a quarter of the box. The L is then
1.5 H\ :sup:`2` and consists of three equal quadrants, each H wide and H/2 tall:
the north arm (north-west), the corner (south-west) and the east arm (south-east).
The origin is the bounding box's south-west corner, and the notch's inner corner is
at (H, H/2).

The outline follows from the standard-cell area at a starting utilization of 52%,
with the macros counted as used area::

   L area = (standard-cell area with scan flops + 8 x 88,482 um^2) / 0.52
   H      = sqrt(L area / 1.5)
   W      = 2 H

H is then rounded up to a multiple of 30.24 um, so that the notch corner (H, H/2)
lies on both the site grid (0.48 um) and the row grid (3.78 um). The macro area is
402.61 x 219.77 = 88,482 um\ :sup:`2`, 707,856 um\ :sup:`2` for all eight.

The standard-cell figures come from the synthesis run ``synth_entries`` (run record
"Synthesis size, PERIODIC_ENTRIES and the outline") at ``PERIODIC_ENTRIES`` = 6, and
the placed area from the placement run ``place_e6`` (run record "First placement at
120 MHz"). The first estimate, 0.50 mm\ :sup:`2` of cells, had given H = 1,244.4 um.

.. list-table:: Outline at PERIODIC_ENTRIES = 6
   :header-rows: 1

   * - figure
     - value
     - source
   * - logic cells
     - 35,154
     - ``synth_entries``
   * - standard-cell area with scan flops
     - 772,989 um\ :sup:`2`
     - ``synth_entries``
   * - L area
     - (772,989 + 707,856) / 0.52 = 2,847,773 um\ :sup:`2`
     - derived
   * - H
     - sqrt(2,847,773 / 1.5) = 1,377.9 um, rounded up to 1,391.04 um
     - derived
   * - W
     - 2,782.08 um
     - derived
   * - cells and SRAMs before placement
     - 51.0% of the L
     - derived
   * - cells and SRAMs after placement
     - 1,519,209 um\ :sup:`2`, 52.3% of the L
     - ``place_e6``

SRAM rows
~~~~~~~~~

The SRAMs block Metal1 to Metal4, carry their supply on vertical Metal4 stripes and
have every signal pin on one long edge (the south edge in orientation N). They
stand only in N or FS, so the horizontal Metal5 straps cross their stripes, and
they line the arms with their pins facing the logic that uses them. Macro edges
without pins are 5 um apart, every macro keeps at least 10 um to the outline, and
pin edges keep a 20 um halo.

.. list-table:: Macro rows
   :header-rows: 1
   :widths: 16 32 14 38

   * - row
     - place
     - orientation
     - macros, from the notch outward
   * - east
     - east arm, under the notch's south edge, starting at the notch corner
     - N, pins south
     - res2, res3, ss3
   * - north top
     - north arm, under the north edge, ending at the notch's west edge
     - N, pins south
     - res0, ss0, ss2
   * - north lower
     - north arm, west part, above the corner quadrant
     - FS, pins north
     - res1, ss1

Here ``resP`` and ``ssP`` are the results and start-split SRAMs of port P. The
results SRAMs take the four places nearest the matcher, and res1 takes the lower
row's east place because it is nearer the matcher than the top row's middle place.
Port 2's start-split SRAM stands in the north arm because the east arm holds only
three macros. Its lane reads it through pipeline stages, which costs only latency
at 12 Mb/s.

Both arms must hold their rows:

- a row of three is 3 x 402.61 + 2 x 5 = 1,217.8 um long, and with 10 um at each end
  needs H >= 1,237.8 um;
- the north stack is 2 x 219.77 + 160 = 599.5 um tall, with a channel of at least
  160 um between the two pin edges, and with 10 um to the north edge needs
  H/2 >= 609.5 um, that is H >= 1,219.1 um. Its south edge stands on the line
  y = H/2 of the corner quadrant, which is inside the L and needs no margin.
- the east row's top edge keeps 10 um to the notch's south edge, which is the
  outline and the PHY's boundary, so the east arm needs H/2 >= 229.8 um.

Both rows therefore fit only with H of at least 1.24 mm, that is with at least
0.490 mm\ :sup:`2` of standard cells at 52%. The first synthesis gives
0.773 mm\ :sup:`2` (``synth_entries``) and H = 1,391.04 um, so the rows stand as
planned. The rows of three have 153.2 um to spare, and the north stack's spare
widens the channel to 245.2 um, of which 205.2 um lies outside the two halos
(54 rows of 3.78 um). If a later synthesis gives H under 1.24 mm, the rows are
planned again before placement under the same three rules: every macro fits with
its margins, every pin edge faces logic across its halo, and the results SRAMs take
the places nearest the matcher.

.. list-table:: Macro places at H = 1,391.04 um (lower-left corners)
   :header-rows: 1

   * - macro
     - row, place
     - orientation
     - x (um)
     - y (um)
   * - res0
     - north top, east
     - N
     - 978.4
     - 1,161.3
   * - ss0
     - north top, middle
     - N
     - 570.8
     - 1,161.3
   * - ss2
     - north top, west
     - N
     - 163.2
     - 1,161.3
   * - res1
     - north lower, east
     - FS
     - 417.6
     - 695.5
   * - ss1
     - north lower, west
     - FS
     - 10.0
     - 695.5
   * - res2
     - east, west
     - N
     - 1,401.0
     - 464.9
   * - res3
     - east, middle
     - N
     - 1,808.7
     - 464.9
   * - ss3
     - east, east
     - N
     - 2,216.3
     - 464.9

The rows are anchored as follows: the east row 10 um east of the notch corner and
at least 10 um below the notch's south edge, the north top row 10 um from the
notch's west edge and the north edge, and the north lower row 10 um from the west
edge and directly on the corner quadrant. Places are snapped down to the 0.48 um
site grid and the 3.78 um row grid, which puts the east row 10.8 um below the notch.
The 5 um gaps between macros and the margins to the outline carry hard placement
blockages, because rows that narrow beside a macro get no tap cells. The floorplan
script stops, and the floorplan check fails, when any macro keeps less than 10 um
to the L's outline, the notch's edges included.

::

         y
         H  +-----------------------------------+
            | ss2         ss0         res0      |
            |           (pins south)            |     notch
            | north arm, channel 245.2 um,      |     (PHY, PLL)
            |    FIFOs     (pins north)         |
            | ss1         res1        mouth     |<- UTMI+, clocks
       H/2  |        upstream units, matcher    +-----------------------------------+
            |          tables 0 and 1           | res2        res3        ss3       |
            |                                   |   tables 2, 3  (pins south)       |
            | corner quadrant                   | east arm                          |
            |     engine 0          engine 1    |     engine 2          engine 3    |
         0  +-----------------------------------+-----------------------------------+
            0       W/8              3W/8      W/2     5W/8              7W/8       W


Regions and pins
~~~~~~~~~~~~~~~~

The east row covers the notch's south edge, so the UTMI+ pins and both clock pins
stand on the notch's west edge, grouped next to the corner, between the corner
quadrant and the north top row. Port p's pins are centred at x = (2p+1)W/8, that is
at 347.8, 1,043.3, 1,738.8 and 2,434.3 um, so ports 0 and 1 lie in the corner
quadrant and ports 2 and 3 in the east arm, where the east row leaves
464.9 - 20 = 444.9 um of rows below its halo. The hub controller's sideband, the
resets and scan stand on the west edge.

Two kinds of unit are bound to regions (``flow/regions.tcl``), since their pins fix
their place: each port's serial engine to a region 300 um wide and 150 um deep at the
south edge, centred on its pins, and ``hub_sideband`` to one 250 um wide beside the
hub controller's pins. The netlist is flat, so a region binds the unit's registers
and clock gates, and the placer brings their logic along. Every other unit is placed
by its connections. The tables gather around the matcher, between the SRAM rows and
the engines, and the scheduler and transaction logic of each port between its
tables and its engine. The upstream units sit in the north half of the corner
quadrant and the FIFOs in the north channel, between the UTMI+ pins and the tables.

The upstream units were first bound beside the UTMI+ pins, and each port's scheduler
and transaction logic with its engine. In runs ``flow_r16`` to ``flow_r18`` the global
route then overflowed at the notch corner and in the 10.8 um strip between the east
row and the notch, and with whole lanes bound the wire grew by 46%. With only the
engines and the sideband bound (``flow_r19``) the wire grew by 9% and the route was
clean. The floorplan check holds every engine cell inside its region.

The north channel opens into the corner quadrant east of the lower row, and that
mouth gets a soft placement blockage so that the paths between the channel and the
corner keep their routing room. The farthest results SRAMs are res1, about 1.0 mm
from the matcher, and res3, about 0.85 mm (Manhattan distance from the notch corner
to the middle of their pin edges). Their paths run through the mouth and along the
east row's pin edge, and take Metal5 over the macros where that is shorter. The
scheduler's counters and serial engines of ports 0 and 3 stand about 1.74 mm from
the upstream units.


Power grid
----------

VDD and VSS use the rows' Metal1 rails (0.44 um), horizontal Metal5 straps over the
SRAM rows and vertical TopMetal1 straps. The TopMetal1 straps are the block's supply
pins, and TopMetal2 belongs to the chip. Away from the macros, the Metal1 rails are
fed from the TopMetal1 straps through via stacks, which leaves Metal5 there to the
signals.

Each SRAM has 24 VDD, 16 VDDARRAY and 24 VSS stripes on Metal4. Sixteen of the VDD
stripes run only 47.05 um in from the pin edge, and VDDARRAY starts 53.41 um in, so
each macro gets one VDD and VSS strap pair inside the band next to its pin edge and
the others above 53.4 um. Long signals cross the macros on Metal5 too, so the straps
over a macro may take at most 30% of its Metal5 tracks.

.. list-table:: Straps
   :header-rows: 1

   * - layer
     - width
     - placement
   * - Metal5
     - 4.0 um
     - over every macro, VDD and VSS pairs 2 um apart at an 80 um pitch, the first
       15 um (south rows) or 20 um (north rows, mirrored) from the pin edge, three
       pairs a macro
   * - TopMetal1
     - 3.0 um
     - vertical, VDD and VSS alternating every 30 um (each net at a 60 um pitch)
       over the whole L

A 4 um strap, with 0.24 um spacing on each side to a 0.2 um track, blocks
(4.0 + 0.48 + 0.2) / 0.42 = 11.1, so 12, Metal5 tracks. A macro is 219.77 / 0.42 =
523 tracks tall, so the three pairs take 72 tracks (13.8%) and leave 86% free.

The limit is a static drop of 3% of the supply on each rail (36 mV at 1.2 V), taken
from the chip's feed points on the block's TopMetal1 straps, whose rule is in the
Supply section of the Integration chapter. The chip's own drop down to those points
is the chip's share. A Metal1 rail fed from both ends every P um drops i r
P\ :sup:`2` / 8 at its middle, with r = 0.135 / 0.44 = 0.307 ohm/um and i the
current per um of rail. With P = 60 um and a drop of 1% of the supply (12 mV), i may
reach 87 uA/um, or about 23 A/mm\ :sup:`2` over rows of 3.78 um. Even an assumed
100 mW for the whole block is only 0.036 A/mm\ :sup:`2`, so the grid's pitch is set by
the macro connections and the chip's landing points rather than by the rails. Sign-off
checks the drop with the sustained workload's activity.


Clock tree
----------

``clk_core`` is balanced from its pin at the notch corner to every register and SRAM
clock pin. At every corner the registers on port paths must lie within 300 ps of the
mean arrival, or 500 ps where macros are on the clock. The serial engines at the
south edge span the full width, so the tree is one balanced trunk to the engines,
the arms and the corner rather than a set of local trees.

The notch corner lies at x = W/2, above the middle of the south edge, and the trunk
can run south from the pins and split east and west with equal branches, 348 um to
the engines of ports 1 and 2 and 1,043 um to those of ports 0 and 3. The north arm is
reached through the channel mouth, and the west edge's sideband registers at about
1.39 mm from the pin.

- Tree buffers and inverters are drive 2 or more, and every driver has a fanout of 8
  or less, the sign-off limit on IHP for clock nets too.
- ``sg13g2_slgcp_1`` is the only gating cell and exists only at drive 1. It is used
  as the gate and never as a tree buffer, and it drives exactly one clock buffer of
  drive 2 or more, which is the root of the gated registers' subtree. A drive-1 gate
  loaded with eight scan flops and about 80 um of wire (about 35 fF) would reach
  about 150 ps of slew at the typical corner, which is sign-off's clock-pin limit.
- Clock gates are placed next to their loads.

``clk_utmi`` serves only the notch-corner logic and gets a small local tree under the
same cell rules.


Clock gating
------------

Every register group of ``clk_core`` that holds for most cycles sits behind a clock
gate. In the workload of release 1.1 (sign-off run ``signoff_r20``, run record
``runs/power_r20.rst``) the block drew 35.8 mW. The clock pins of the 5,126 flops on
the free clock took 24.0 mW and the tree buffers 10.7 mW, while the data of all flops
took 0.47 mW and the logic 0.43 mW. The sequential figure is therefore clock-pin power
and not data power. In 409 of the 452 free register groups no bit changed in more than
1% of the cycles. Most of the 78 gates of release 1.1 were closed nearly all the time
(median open share 0.007%), and the FIFO pointer gates, which follow the traffic, were
open up to 79% of their clock's cycles.

Groups and enables
~~~~~~~~~~~~~~~~~~

A group is a set of registers in one leaf module instance, on one clock and one reset,
behind one enable. The enable is every condition under which a register of the group
can change its value, the OR of every branch that assigns it, clears and flushes
included. For a pulse register that is the set condition OR the register itself. Each
register keeps its own load condition in its ``always_ff`` as well, so a gate only
stops the clock in cycles where the register would hold anyway. An enable that adds a
load then costs power and nothing else, and an enable that misses a load changes the
function.

- A group is gated when it holds at least four flops and its enable is open in well
  under a quarter of the workload's cycles. Counters, state registers and registers
  that load a new value in every cycle stay on the free clock.
- Port registers stay on the free clock. These are the registers whose input comes
  straight from an input port or whose output drives an output port, so their clock
  arrival stays at the mean that the port budgets assume.
- Synchronizers and reset synchronizers stay free. The gates of release 1.1 stay as
  they were, with no tighter enable, since most of them were open in well under 0.1%
  of the cycles and the FIFO pointers' gates follow the traffic. Their registers have no load condition of their own, since the FIFO
  pointers and words, the periodic entries and the request and sideband state load
  only through their gate, so an enable that adds a load there changes the function.
  The ``clk_utmi`` halves of the FIFOs are the only gated registers on ``clk_utmi``.
- A gate's enable comes from registers of its own clock, after any synchronizer.
- Gates are used only through the ``clock_gate`` wrapper. Each gate takes ``scan_en``
  at its test enable, so every gate is open while the chains shift. In capture
  (``scan_en`` low, ``scan_mode`` high) the gates work as in ``func``.
- ``sg13g2_slgcp_1``, at drive 1, is the one cell of drive 1 allowed in a clock path.

Equivalence with the RTL of release 1.1, with ``scan_en`` at 0 and the gates taken as
enables, proves that no new enable misses a load. The gates of release 1.1 are the
same on both sides of that proof, and the bench covers them as it did in release 1.1.

Cost of a gate
~~~~~~~~~~~~~~

The energies per cycle of ``clk_core`` come from the typical Liberty at a clock slew
of 0.045 ns, weighed as the power analysis weighs them.

.. list-table::
   :header-rows: 1
   :widths: 50 16 16

   * - item
     - energy per cycle
     - power at 120 MHz
   * - clock pin of a free ``sg13g2_sdfrbpq_1``, mean of the workload
     - 39.2 fJ
     - 4.70 uW
   * - share of a leaf ``sg13g2_buf_4`` for each of its eight sinks, with wire
     - 10.9 fJ
     - 1.31 uW
   * - clock pin of ``sg13g2_slgcp_1``
     - 14.9 fJ
     - 1.79 uW
   * - output of ``sg13g2_slgcp_1`` into its root buffer, per open cycle
     - 19.6 fJ
     - 2.36 uW

A group of N flops whose gate is open in a share a of the cycles saves about
N x 6.0 x (1 - a) - 3.1 - 2.4 x a uW. A single flop pays below a = 0.3 and two flops
below a = 0.6. The limit of four flops is set by the tree and timing rather than the
energy. Each gate adds a subtree root, a branch that the tree builder must balance
against the free branches, and an enable path that must settle before the gate's clock
edge.

Power target
~~~~~~~~~~~~

The release 1.2 RTL gates 171 more groups, 2,252 flops in all, from the transaction
engines, serial engines, non-periodic buffers, periodic tables, split and
complete-split paths, frame budgets, microframe counter, request latches and the
receive and answer registers. The table gives each gate's flops from the synthesized
netlist and its open share in the workload, measured on the trial layout ``flow_r29``,
and the saving from the energies above. The tree builder adds buffers at full rate to
balance the free branches against the gated ones, and the hold repair adds delay
cells, which the target allows for with 5% of release 1.1's figure. The target is
24.9 mW, 30% below release 1.1, and sign-off holds the workload's power to it.

.. include:: gating_groups.inc

The largest groups left on the free clock load a new value in every cycle, so they
have no load condition to gate: the copies of the lane's descriptor in ``tt_port``
(163 flops a port), the SRAM wrappers' input and output registers (52 a wrapper), the
microframe timer's copies for the ports and the periodic table's head registers.

Trees under the gates
~~~~~~~~~~~~~~~~~~~~~

Each gate drives one ``sg13g2_buf_4`` as the root of its subtree, as in the Clock
tree section. A gate is placed at the flop nearest the centre of its flops after
global placement and lies within 50 um of its flops' bounding box in the routed block,
so the drive-1 gate drives a short wire. The tree builder takes back the delay of the
gate, its root buffer and the subtree by starting the gated branches higher in the
tree, and holds ``clk_core`` to its skew bound of 0.2 ns (``-max_skew``). A gate's
enable is timed against the gate's own clock arrival, which is earlier than its
flops' by the subtree's delay, so the enable paths are part of the setup repair after
the tree. Hold between gated and free flops, in both modes and into the SRAMs, is
repaired by the flow and judged by sign-off at the fast corner.

The trial layout ``flow_r29`` built the tree of the gated netlist with the flow of
release 1.1. Against release 1.1 (layout ``flow_r28``, sign-off run ``signoff_r20``)
the gated tree is longer and has more cells, and the hold repair placed 57 more cells.

.. list-table::
   :header-rows: 1
   :widths: 52 18 18

   * - ``clk_core`` tree
     - release 1.1
     - trial ``flow_r29``
   * - clock gates and their root buffers
     - 78
     - 249
   * - tree buffers besides the gates' roots
     - 1,453
     - 1,774
   * - insertion delay at the slow corner, by the tree builder
     - 1.281 to 1.510 ns
     - 1.510 to 1.733 ns
   * - skew, by the tree builder (bound 0.2 ns, which it reports as met)
     - 0.229 ns
     - 0.223 ns
   * - tree wire
     - 245.5 mm
     - 279.0 mm
   * - clock arrival at the slow corner, by sign-off
     - 1.541 ns
     - 1.792 ns
   * - hold cells after routing (``hold*`` instances)
     - 478
     - 535
   * - tree buffers' power in the workload
     - 10.70 mW
     - 8.32 mW

The gated subtrees add about 0.23 ns of insertion delay and 321 buffers, of which the
full-rate part is inside the target's allowance for the tree. A gated flop may sit at
most four buffers below its gate, the root buffer included, and the gate and its
subtree at most one cell level deeper than a free leaf. On ``flow_r30`` the free
``clk_core`` flops sit 9 or 10 buffers below the pin, and the gated flops 1 to 4
buffers below their gate and 9 to 11 cells below the pin with the gate counted.


Test
----

Every flip-flop is a scan flip-flop. There are nine chains, stitched by location after
global placement: chains 0 to 7 on ``clk_core`` and chain 8 on ``clk_utmi``, on
``scan_in[8:0]`` and ``scan_out[8:0]``. The core chains are balanced in length. The
clock gates take ``scan_en`` at their test enable, ``scan_mode`` bypasses the reset
synchronizers, and no chain ends on a synchronizer's first stage. ``scan_en`` is
distributed by a buffer tree and timed in ``shift`` with 23.75 ns inside the
25 MHz cycle. A scan shift simulation loads and unloads a pattern through every
chain.


Size and PERIODIC_ENTRIES
-------------------------

``PERIODIC_ENTRIES`` sets the periodic descriptors per port. Values 6 to 12 are
accepted, and the block is built with 6, the default. It sets how many periodic
transactions each port holds in flight, and most of the area.

.. list-table:: First estimate at PERIODIC_ENTRIES = 8, made before the RTL
   :header-rows: 1

   * - part
     - instances
     - cells each
     - cells
   * - upstream units and sideband
     - 1
     - 5,000
     - 5,000
   * - ``periodic_table``
     - 4
     - 2,400
     - 9,600
   * - ``np_buffers``
     - 4
     - 600
     - 2,400
   * - ``port_scheduler``
     - 4
     - 900
     - 3,600
   * - ``classic_xact``
     - 4
     - 1,100
     - 4,400
   * - ``serial_engine``
     - 4
     - 900
     - 3,600
   * - SRAM wrappers and stages
     - 8
     - 200
     - 1,600
   * - total
     -
     -
     - 30,200

The first estimate put an entry at about 300 cells in each port, or 1,200 cells a
step of the parameter. The synthesis run ``synth_entries`` built the full RTL at
every accepted value. Logic cells are all cells but buffers, tie cells and the
SRAMs, and the cell area counts every flop at the area of its scan replacement. H
is the outline before rounding, derived as under Floorplan.

.. list-table:: Size against PERIODIC_ENTRIES (``synth_entries``)
   :header-rows: 1

   * - entries
     - logic cells
     - flops
     - cell area with scan
     - H
   * - 6
     - 35,154
     - 8,163
     - 772,989 um\ :sup:`2`
     - 1,377.9 um
   * - 7
     - 37,888
     - 8,658
     - 826,193 um\ :sup:`2`
     - 1,402.4 um
   * - 8
     - 40,304
     - 9,157
     - 876,424 um\ :sup:`2`
     - 1,425.2 um
   * - 9
     - 43,424
     - 9,660
     - 931,499 um\ :sup:`2`
     - 1,449.7 um
   * - 10
     - 46,108
     - 10,167
     - 983,298 um\ :sup:`2`
     - 1,472.5 um
   * - 11
     - 48,798
     - 10,678
     - 1,039,222 um\ :sup:`2`
     - 1,496.6 um
   * - 12
     - 51,588
     - 11,193
     - 1,094,245 um\ :sup:`2`
     - 1,520.0 um

A step costs about 2,700 logic cells rather than 1,200, because each entry adds
about 125 flops of state and segments to each of the four periodic tables, with
their compare and select logic. The periodic tables hold 39% of the flops at six
entries (``synth_entries``). Every H is above the 1.24 mm that the SRAM rows need.

The planned size of about 30,000 cells came from the first estimate, which took an
entry at 1,200 cells a step. No accepted value reaches it, and the function is
neither cut to meet it nor padded. The planned size is therefore what the RTL gives
at ``PERIODIC_ENTRIES`` = 6, the lowest accepted value: 37,240 logic cells in the
synthesis of the released RTL (``make synth``, the same count as the synthesis of
layout ``flow_r26``). That is 2,086 cells more than the 35,154 of ``synth_entries``,
which ran on an earlier RTL and synthesis script (run record "RTL changes after the
first synthesis"). The spare cells of the layout are not logic cells and are counted
apart.

The specification's bar on cells is 60,000.


Flow set-up
-----------

A script builds the technology set-up from the installed kit, and it is the baseline
for the next blocks on this kit.

Cell lists
   The delay cells ``sg13g2_dlygate4sd1_1``, ``sg13g2_dlygate4sd2_1`` and
   ``sg13g2_dlygate4sd3_1`` are used only by hold repair. Clock trees use buffers and
   inverters of drive 2 or more, never ``sg13g2_buf_1`` or ``sg13g2_inv_1``.
   ``sg13g2_slgcp_1`` is the only gating cell, so ``sg13g2_lgcp_1`` is not used.

Layer RC tables
   Resistance and capacitance per unit length of Metal1 to Metal5 and their vias,
   for placement and global routing. They are fitted to OpenRCX extraction of this
   block's routed nets longer than 100 um, and start from the kit's values until the
   first routed run.

Stage margins
   A setup margin for each of synthesis, placement, clock tree and global route,
   kept in the set-up. Every run records each stage's predicted worst setup slack,
   so the margins can be set from the differences to the routed, extracted result.

Two correlation targets must hold on the signed-off run:

- at global route, the estimated capacitance of routed nets longer than 100 um lies
  within 10% of OpenRCX on average, and 95% of those nets lie within 20%;
- the routed, extracted worst setup slack is no worse than the global-route
  prediction less the global-route margin.

These targets watch the paths from the matcher to the far results SRAMs most
closely, because those ride Metal5 over the macros and through the channel, where
pre-route estimates are weakest.

The sign-off configuration for level ``takahe_mtt`` includes the locked limits.
Its modes are ``func`` and ``shift`` and its clocks ``clk_core`` and ``clk_utmi``.
