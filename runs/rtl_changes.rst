RTL changes after the first synthesis
=====================================

Each change below was called for by a report, a protocol-model counterexample or a
failing bench run. The RTL was frozen at commit 9f32fdb.

.. list-table::
   :header-rows: 1
   :widths: 10 45 45

   * - commit
     - change
     - reason
   * - 4b2f304
     - No register resets to 1 (CRC registers, line-state flags, frame counter, scheduler pointer).
     - Synthesis report: the kit's set flop is kept out, so a preset register became a clear flop with logic on its reset pin.
   * - 4b2f304
     - The periodic queue head is computed after ``queued`` is complete.
     - Synthesis review: a read before write in one always_comb, so simulation and netlist differ.
   * - 4b2f304
     - The continuation owner is found without indexing past the table.
     - Synthesis review: an out-of-range read.
   * - 4b2f304
     - Reset_TT lets a device packet in flight end first.
     - Bench ``test=tt_requests``: done came 25 us before the device's packet ended.
   * - 503f7e6
     - A repeated bulk start-split is answered ACK and its data dropped.
     - Protocol model (deadlock on a lost ACK) and bench ``test=bulk_control``.
   * - 503f7e6
     - hc_port_error only for dropped start-splits, hc_tt_busy ignores served buffers, a second accept is ignored.
     - Bench runs against the specification.
   * - 503f7e6
     - Done within 16 cycles of a full-speed packet's end, a rest through the response window after a cut transaction, a dropped continuation fails its entry.
     - Bench ``test=port_sweep``: the lane restarted 1 bit time after the device's EOP.
   * - 9f32fdb
     - STALL kept served, control clears ignore direction, the buffer served longest is reused, start-splits refused from the accept of Reset_TT or Stop_TT, retirement by a+10, no start during a TT request or in a tick cycle.
     - Bench ``test=protocol_cases`` and ``test=port_sweep``, from the protocol models' counterexamples TB-2, TB-3 and TB-7 and decisions M2, M3 and M5 to M7.

Before and after, on the bench of commit d64ac02:

===========  ==================  =============
RTL          bench runs passing  response
===========  ==================  =============
93350ee      9 of 10 (earlier    13 cycles
             bench)
4b2f304      14 of 16            13 cycles
9f32fdb      16 of 16            13 cycles
===========  ==================  =============

The 93350ee row was measured with the ten-run bench of that time, not with d64ac02.

Changes after the freeze
------------------------

A second review of the plan gave four cases, and each was first shown by a bench run
or a check on the RTL of commit 1af88d6 (the frozen RTL of 9f32fdb). The review table
names them DR-12 to DR-15.

.. list-table::
   :header-rows: 1
   :widths: 10 45 45

   * - commit
     - change
     - reason
   * - c7e1061
     - Each domain's logic is reset by its own raw reset only, the FIFO pointers only
       while both are asserted, the FIFOs are drained, and each side learns of the
       other's reset through a synchronizer. The pointers are Gray codes behind
       their own clock gates.
     - DR-12. ``make reset-domains`` reports 65 registers that sample what a UTMI
       reset clears asynchronously, and bench the reset_answer part of ``test=reset_utmi`` sees
       ``utmi_tx_valid`` fall 2.35 ns after a clk_utmi edge on a core reset.
   * - c7e1061
     - utmi_tx starts only with rx_active low and the receiver idle, and drops a
       guarded complete-split answer on a bad verdict; the matcher records the
       serve only after the token's good end.
     - DR-13. Bench the csplit_gap part of ``test=errors``: tx_valid rises while rx_active is high from
       a gap of 6 cycles. the csplit_drop part of ``test=errors``: a token with a late rx_error is
       answered and its result served.
   * - c7e1061
     - A re-read after a wrong read-ahead no longer delays the PID; reads carry a
       stream tag.
     - DR-14. Phase walk: up to 16 clk_core cycles with no margin at the worst
       phase (the bench measured 15).
   * - c7e1061
     - A byte belongs to the microframe in which it leaves the hold, and a final
       segment, of zero length if need be, is left in the microframe of the end.
     - DR-15. Bench the segment_tick part of ``test=periodic_in`` (DATA0 with 64 bytes where MDATA and a
       zero-length final are due) and the csplit_race part of ``test=protocol_cases`` (MDATA with all the data
       before the lane's completion).
   * - c7e1061
     - The SRAM wrapper's enables are reset.
     - Its collision assertion fired on an all-ones start before the first load.
   * - f14cf88
     - A finished periodic IN that lost an unserved segment to aging answers ERR.
     - Bench the segment_aged part of ``test=periodic_in``: DATA0 or DATA1 with the remaining data only.
   * - 58941fb
     - Assertions only, in ``utmi_rx``, ``takahe_mtt``, ``periodic_table``,
       ``np_buffers`` and ``classic_xact``: the invariants on which the surviving
       mutants' reasoning rests. No statement that synthesis reads changed, and
       the synthesized netlist is the same file, byte for byte, as that of
       ``flow_r15``.
     - Mutant survivors 10, 19, 24, 30, 103, 104 and 107 (``runs/mutants.rst``).

Release 1.2
-----------

Release 1.2 changes no function. Its one RTL change puts 171 more clock gates in front
of register groups that hold for most of the workload, for the power reason given in
the run record ``power_r20`` and the specification (Clock gating). Every gated register
keeps its own load condition, and each gate's enable is the OR of every condition under
which its group can change. ``scan_en`` reaches each gate's test enable, through a new
input of every unit that holds a new gate. The units of a port count four times, so
the gates below add up to 171.

.. list-table::
   :header-rows: 1
   :widths: 10 26 10 54

   * - commit
     - unit
     - gates an instance
     - groups gated
   * - b45553b
     - ``classic_xact``
     - 19
     - token and transfer fields, data length, read pointer and fetched words, word
       data, ring read pointer, sent and total counts, CRC, received PID and held
       bytes, commit and low bytes, segment count, result word, slot fill, write
       address
   * - b45553b
     - ``serial_engine``
     - 4
     - bit sequencer (moves only at a start or a bit time), byte hold, receive shift
       and receive byte; the line outputs and input samplers stay free
   * - b45553b
     - ``np_buffers``
     - 10
     - each buffer's key and result (from one packed register into one register a
       buffer, as ``periodic_table`` holds its entries), age order, clear window
   * - b45553b
     - ``tt_port``
     - 1
     - the Clear_TT_Buffer key
   * - b45553b
     - ``periodic_table``
     - 2
     - age order, run state
   * - b45553b
     - ``split_handler``
     - 7
     - split and token fields, plan, write address, data path, ring and owners, word
       out
   * - b45553b
     - ``csplit_matcher``
     - 8
     - token, read-ahead, answer and serve, words, read, response, remaining bytes,
       start-split answer
   * - b45553b
     - ``port_scheduler``, ``uframe_timer``, ``tt_request``, ``packet_rx``,
       ``tx_composer``
     - 1, 1, 4, 2, 1
     - frame budget, microframe and frame counter, request latches and fields, PID
       and SOF frame, answer PID and CRC

Release 1.3
-----------

Release 1.3 mends six faults of release 1.2's RTL (commit 53d8bac), found in the lanes
and in the periodic timing, and changes nothing else. Each was shown with the
transceiver wrapper's two receive flops in front of ``ds_rx_*``, which the testbench
now models for every run.

.. list-table::
   :header-rows: 1
   :widths: 10 45 45

   * - commit
     - change
     - fault
   * - 8521c67
     - ``serial_engine`` takes no receive sample in a cycle with a line edge.
     - A device answer whose SYNC began exactly half a bit off the sampling grid (2.5
       bit times after the lane's EOP) was sampled twice in its first K bit, so the
       SYNC ended a bit early and the packet was dropped. The lane timed out and
       sent the IN again, and a periodic IN ended in ERR. One clk_core phase in ten
       was lost this way.
   * - 97d820a
     - Under Reset_TT the lane counts as quiet only when no answer window is open,
       the receiver is idle and half a bit time has passed since its last sample.
     - ``hc_ttreq_done`` came 15 clk_core cycles (full speed) or 85 (low speed)
       after the lane's packet, while the device's answer was still due or on the
       line.
   * - 5f721d5
     - Every start of the lane (token, PRE, SOF, keep-alive, data, handshake)
       waits for 2 bit times of idle line, counted from the receiver's last activity.
     - After a core reset in the middle of a device's packet, the lane's SOF began
       11 clk_core cycles after the SE0-to-J transition of that packet's EOP.
   * - 6f7f8b3
     - ``periodic_table`` answers ERR for an entry still queued from the tick into
       a+3 on, and clocks the entry once more in the cycle after a take.
     - An entry that turned late while the lane was busy answered NYET until the
       lane dropped it, which could be over 1,000 cycles after the tick.
   * - a6dcaa3
     - ``port_scheduler`` issues a due SOF or keep-alive before the drop of a late
       entry.
     - Each late entry dropped at a microframe-0 tick delayed that port's SOF by
       about 32 clk_core cycles (170 for a low-speed entry).
   * - 2506e20
     - ``uframe_timer`` holds one more flop, set by the first SOF whose frame number
       differs from the one held, and the lanes' synchronized flag follows it. The
       scheduler sets its SOF request only with that flag.
     - The SOF that synchronized the timer after power-up or a core reset counted as
       a frame start. Every enabled port sent a classic SOF in the middle of the
       host's frame, and a bulk transaction started there could run over the next
       microframe-0 tick.

Each fault has a check or part in the testbench. Every run below was made in the
simulator with the testbench and images of the merged tree (commit ac38a75), once
with the RTL of 53d8bac, once with each mend alone reverted from the merged RTL, and
once with the merged RTL, on which all twelve runs pass. The reverted runs fail only
on their own fault's checks.

.. list-table::
   :header-rows: 1
   :widths: 8 30 62

   * - fault
     - test
     - first failure with the mend reverted
   * - 1
     - ``low_speed``, part 2: device answers from 2 to 7.5 bit times in steps of
       0.05 bit time at full speed and down to one clk_core cycle at low speed, bulk,
       control and interrupt IN
     - ``port 4: expected lane full [1] d2 , got full [3] 69 a9 db`` (the lane sends
       the IN again instead of its ACK)
   * - 2
     - a check in every run that Reset_TT neither clears the port nor raises
       ``hc_ttreq_done`` before the answer has ended or timed out, and raises it within
       64 cycles of that point; ``reset_core``, part 2
     - ``port 1: hc_ttreq_done of Reset_TT comes 1633.3 ns before the device's answer
       has ended or timed out``; ``tt_requests``, ``port_sweep`` and
       ``protocol_cases`` fail the same check
   * - 3
     - a check in every run that each packet the lane starts comes at least 2 bit
       times after the SE0-to-J transition of the last EOP on the line;
       ``reset_core``, part 3
     - ``port 1: lane starts a packet 11.0 clk_core cycles after the SE0-to-J
       transition of the device's EOP, under 20``
   * - 4
     - ``tt_requests``, part 2: complete-splits of entries that turn late behind a
       372-byte isochronous IN, at full and low speed, IN and OUT
     - ``answer NYET[1] 96 , expected ERR[1] 3c``
   * - 5
     - a check in every run that each enabled port starts its SOF or keep-alive
       within 24 clk_core cycles of the end of the host's SOF; ``tt_requests``,
       part 2, with 2, 4 and 6 late entries at a frame start
     - ``port 1: SOF or keep-alive starts 76 clk_core cycles after the frame start,
       not within 24``
   * - 6
     - a check in every run that no port is driven from a core reset to the first
       frame start; ``reset_core``, part 1, with core resets of 1 to 20 cycles in
       microframes 2 to 5
     - ``ds_tx_oe is 1111 before the first frame start after a core reset``; also
       ``reset_utmi``

With the RTL of 53d8bac, six runs fail: ``low_speed``, ``reset_core``, ``reset_utmi``,
``tt_requests``, ``port_sweep`` and ``protocol_cases``. The existing parts of every run
now give a first SOF that only synchronizes the timer, with the ports disabled, so
they keep their classic traffic.

Found with the mends and not changed, because no fault of release 1.3 calls for it:

- A periodic start decided in the last three cycles before the tick into a+3 puts its
  token on the bus just after that tick. Its entry answers ERR for up to four cycles
  and then NYET or its data. Release 1.4 mends this.
- A Reset_TT whose lane clear falls between a microframe-0 tick and that tick's SOF,
  while the SOF waits for a busy lane, cancels the SOF of that frame on its port.
- A late entry stays in the table until the lane drops it, and counts in
  ``hc_tt_busy`` and Get_TT_State until then.
- After a core reset, the receiver needs a J and then a K sample to see a packet
  already in progress. A device run of up to 7 bits without a transition could let
  the 2 bit times of idle run out first. The lanes start nothing until the first
  frame start, so no case reaches this.


Release 1.4
-----------

Release 1.4 mends one fault of release 1.3's RTL (commit 9a79780) in the periodic
timing, and changes nothing else.

.. list-table::
   :header-rows: 1
   :widths: 10 45 45

   * - commit
     - change
     - fault
   * - 601e1ea
     - ``uframe_timer`` passes each SOF and lost-SOF event through 3 flops before it
       counts, holds the SOF's frame number for that time, and sends the undelayed
       event to the ports as an early tick, 3 cycles before their tick. The lost-SOF
       count still runs from the undelayed event. From the early tick on,
       ``port_scheduler`` does not choose a head that the coming tick makes late.
     - A periodic start chosen in the last cycles before the tick into a+3 began on
       the classic bus 0 to 3 cycles after that tick and ran. Its take reached the
       table after the late answer had turned ERR, so a complete-split in between got
       ERR for an entry that then ran. The device handed over its data, and the host
       never got them.
   * - 04ae77d
     - ``classic_xact`` counts the early ticks from the command. A periodic start that
       meets the tick making its entry late before its token (or PRE) has gone to the
       serial engine ends as a drop does, with ERR to the table and nothing on the bus.
     - A start chosen before the early tick could wait in the token state for the idle
       line (2 bit times, or longer while a device holds the line) and begin after the
       tick.
   * - 855b9fd
     - The held frame number loads only with a good SOF, behind its clock gate.
     - No fault. The register needs a load condition of its own for the proof of the
       clock gates against open gates (``runs/rtl_equivalence.rst``).

In the simulator, on the merged RTL, the early tick reaches a port 3 cycles after the
timer's own tick and the port's tick 6 cycles after it (3 on release 1.3). A
``cmd_periodic`` puts the token's first bit on ``ds_tx`` 3 cycles later. A command up
to 5 cycles before the port's tick runs, and one 4 or 3 cycles before it is dropped at
the early tick, so the latest token begins 2 cycles before the tick. The first
complete-split lookup that sees the tick answers a late entry ERR. The lanes' SOFs now
begin 14 to 21 clk_core cycles after the end of the host's SOF (11 to 18 before),
against the testbench's limit of 24. Synthesis counts 42 flops more (22 in the timer,
5 in each port), one clock gate more and 126 cells more, 62 of them buffers.

The testbench now checks two rules for every periodic transaction of every run:

- an entry whose token (or PRE) begins in or after the cycle of its tick into a+3 must
  not run, the tick being taken from the SOF that times it plus 15,060 cycles for each
  lost SOF;
- an entry answered ERR must not start from the edge that sampled that
  complete-split's last byte on.

The model's tick latency, the one figure these checks take from the RTL, was measured
again on release 1.3 (5.5 clk_core cycles after the clk_utmi edge at which the receive
FIFO takes the SOF's end word, not 6.5) and is 8.5 with the mend. A new part of
``protocol_cases`` builds the failing case: ten rounds on one full-speed port, an
isochronous IN answered with 314 bytes of 0xFF and an interrupt IN behind it, the SOF
of a+3 left out, and the device's clock (-900 to -700 ppm) and turnaround (4.0 to 4.3
bit times) stepped so that the interrupt IN's token start moves about a cycle a round
over the tick. One complete-split is placed just after the tick and one in a+4.

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - RTL, with the testbench and model of the release
     - result
   * - 9a79780 (release 1.3), testbench of 799d6bf
     - ``protocol_cases`` fails with 11 errors, the other eleven runs pass. In the new
       part, rounds 4 to 7 start the interrupt IN 0 to 3 cycles from the tick:
       ``port 1: entry int4 runs, but its token begins in clk_core cycle 0 from the tick
       into a+3`` and ``port 1: entry int5 was answered ERR to the complete-split of case
       line 283, and its token begins 2.6 clk_core cycles after the edge that sampled that
       complete-split's last byte``. Part 3, with a good SOF, fails the same way on port 4
       (``entry y3 runs, but its token begins in clk_core cycle 0``).
   * - merged RTL (32d37ca, and 855b9fd)
     - all twelve runs pass. In the new part, rounds 0 to 4 start the interrupt IN 6 to 2
       cycles before the tick, and rounds 5 to 9 are late and answered ERR.
   * - merged RTL with 04ae77d reverted
     - ``protocol_cases`` fails with 5 errors (``port 1: entry int6 runs, but its token
       begins in clk_core cycle 0``, and port 4's ``y3`` as above); ``tt_requests`` and
       ``periodic_in`` pass.

The scheduler's hold-back was not reverted alone, because the lane's drop needs the
early tick of the same commit. A scratch testbench of the timer and one port (not
committed) swept each kind of periodic start over SOF and lost-SOF ticks at seven
phases: full-speed interrupt and isochronous IN and OUT, a streaming isochronous OUT,
low speed through PRE and on a low-speed port, late heads, starts waiting over one or
two ticks for the idle line, and a lost-SOF tick followed 1 to 3 cycles later by a SOF.
All 4,260 rounds passed, and every token of an entry in a+1 began after the tick into
a+1. A start waiting behind a SOF or a Reset_TT was judged by reasoning only.

Found with the mend and not changed, because no fault of release 1.4 calls for it:

- A K pulse of about 30 clk_core cycles on an idle classic bus leaves the lane's
  receiver active, so the lane waits for a free line and starts nothing more. No SOF
  followed in the 8 microframes of that scratch run, and release 1.3 does the same.

Release 1.5
-----------

Release 1.5 mends one fault of release 1.4's RTL (commit eef8f54) in the lanes' receive
path, and changes nothing else. The mend took two commits.

.. list-table::
   :header-rows: 1
   :widths: 10 45 45

   * - commit
     - change
     - fault
   * - 1e0152d
     - ``serial_engine`` ends a receive as an error once the line has stayed at J for 7
       bit times, and abandons any receive as an error 2\ :sup:`17` clk_core cycles
       after it began, counted by a 17-bit age per port behind its own clock gate.
       ``classic_xact`` loses its own abandon in ``S_RECV`` and the flush it sent, and
       its wait count keeps the 11 bits that it reads.
     - A K of a few bit times on an idle classic bus (a packet begun and abandoned, or
       a K shorter than one bit time) put the receiver into its data state, which only
       an SE0 ended. The 2\ :sup:`17`-cycle abandon ran only while the lane waited for
       an answer, so in every other state the receive held the lane for good: no SOF or
       keep-alive at the next microframe-0 ticks, and no transaction on that port.
   * - fd7a636
     - An SE0 sample after a J, with the receiver idle, enters the EOP state as an EOP
       without its packet, which ends at the J as an error. An SE0 of 8 bit times in the
       EOP state ends the receive as an error, and the receiver needs a J before it
       starts again. The age clears in the cycle after each receive.
     - Without the first rule, a device answer with a bit-stuffing violation at J and
       then its EOP let the lane begin its next packet 5 clk_core cycles after that
       EOP's SE0-to-J transition, where the Interface chapter asks for 2 bit times.

Commit 1e0152d first counted every SE0 on the line as line activity for the EOP that
follows an abandoned packet. With it the bench run ``errors`` passed, but a scratch
probe (below) held an SE0 on a detached port's idle line and found the lane busy for as
long as the SE0 lasted: a Reset_TT and a Stop_TT did not complete within 300,000
cycles, and completed 377 to 447 cycles after the line returned to J. Before that
commit an SE0 on an idle line was not activity at all. Commit fd7a636 puts the EOP
into the receiver's own states, bounded by the SE0 rule and the age. The record run
``signoff_r29`` and the stopped release run ``signoff_r30`` ran on the RTL of 1e0152d.

Synthesis counts 38,319 logic cells (175 more than release 1.4), 8,443 flops and 254
clock gates: the four ages and their clear add 72 flops and four gates, and the wait
counts' unread bits and the flush take 28 flops away.

A new part of the bench run ``low_speed`` (case command ``kpulse``) lets idle devices
drive K for 3.5 bit times on a low-speed and a full-speed port and for 8 clk_core
cycles on another full-speed port, inside a frame. The next frame start must give
every port its keep-alive or SOF within 24 clk_core cycles, which the testbench now
fails at that point, and a control IN on each low-speed port and a bulk IN on each
full-speed port must return their data.

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - RTL, with the testbench and model of the release
     - result
   * - eef8f54 (release 1.4)
     - ``low_speed`` fails, the other eleven runs pass: ``port 1: no SOF or keep-alive
       within 24 clk_core cycles of the frame start`` (ports 2 and 4 too), then ``answer
       NYET[1] 96 , expected DATA0[11] ...`` for the transfers on ports 1, 2 and 4.
       Port 3, which saw no K, completes its transfer.
   * - 1e0152d
     - all twelve runs pass.
   * - fd7a636
     - all twelve runs pass (with the bench of ccaf0d0, which adds the violations at K).

A scratch probe (benches of ``serial_engine`` alone and of one ``tt_port`` in the
simulator with the kit's cell models, not committed) ran on the RTL of fd7a636, with
the RTL of b321e0f for comparison. In clk_core cycles:

.. list-table::
   :header-rows: 1
   :widths: 52 24 24

   * - case
     - full speed
     - low speed
   * - K of 1 to 400 cycles on an idle line at every phase: J to the end of the receive,
       worst
     - 77
     - 602
   * - the same, J at the device to the lane's line free, worst
     - 99
     - 764
   * - held K, toggling or random data without EOP: end of the receive after its start
     - 131,072 exactly
     - 131,072 exactly
   * - SE0 held on an idle line: receive active from, and ended at, after the SE0's start
     - 7 and 87
     - 42 and 682
   * - Reset_TT or Stop_TT on a disabled port with that SE0 held: done after the request
     - 5
     - 5, or 1,422 to 1,596 with an IN waiting out its response window
   * - good packets (305 and 155, 0xFF runs, one of 1,026 bytes): bytes and end
     - unchanged, no error
     - unchanged, no error

A K of 5 cycles or less at full speed (40 at low speed) starts no receive. Nine copies
of the RTL, each breaking one of the new rules, were each caught by a check of the
probe.

Found by the probe and left as they are:

- A device answer whose bit-stuffing violation holds the line at J and whose EOP comes
  3 or more full-speed bit times (2 or more low-speed) after the seventh J can meet the
  lane's next packet, since the lane's rest of 2 bit times counts from the seventh J. At full speed from 4 bit times, and at low speed from 2, the lane's
  packet begins before the device's SE0, which no receiver rule can see. The lane's
  receiver becomes active at the first SE0 sample, so the start of such an EOP, up to
  10 cycles at full speed and 43 at low speed, is not covered.
- A device that goes on toggling without an EOP holds its port as babble does: each
  abandon is followed by a new receive 18 cycles later at full speed, and the lane
  waits until the device stops (Interface chapter, Frame start).
- On a full-speed port, the receiver keeps the low-speed bit timing of the last
  transaction that ran through a PRE, so a full-speed K then holds the lane for up to
  602 cycles, and a full-speed K of 40 cycles or less is not seen at all.
- A packet left on its idle line and followed by an EOP gives two ends, both errors.
  The second meets the lane at rest and costs no attempt.

Not run by the probe: ``classic_xact`` with the serial engine alone, scan mode, the
gate-level netlist, and a receive that never ends meeting the lane in its gap, data or
handshake states.

Release 1.6
-----------

Release 1.6 mends two faults of release 1.5's RTL (commit 65e74b2) in the lanes, both
of which lost or damaged data on the classic bus, and changes nothing else. The mend
took two commits.

.. list-table::
   :header-rows: 1
   :widths: 10 45 45

   * - commit
     - change
     - fault
   * - 7c66248
     - ``serial_engine`` ends a receive on an idle line only once the line has stayed
       at J for 16 bit times, counted by a 4-bit count of ones at J per port. A
       bit-stuffing violation at J marks the packet bad, as one at K does, and the
       receive goes on to its EOP.
     - The receive ended at the seventh one at J, which is also a bit-stuffing
       violation at J. A device packet damaged by one wrong bit that went on to its
       EOP was cut there, and the lane's rest counted from the cut: its retry token
       began inside the device's packet (425 cycles into it at full speed), or 30 to
       41 cycles after the device's EOP where the line changed soon after the
       seventh J.
   * - 7c66248
     - ``periodic_table`` shows every isochronous OUT on its head outputs while it
       runs, and ``classic_xact`` streams and follows every isochronous OUT, both
       choices taken from the entry's key.
     - The lane chose to stream from the open mark of the head view taken before the
       take, and the table chose at the take, two cycles later, from the open mark
       then. An end chunk appended in between cleared the mark, so the lane followed
       the queue head: its packet underran after the bytes that it had, or, with the
       entry in slot 0 and nothing queued, went out with no data bytes and a good
       CRC16.
   * - 931eb37
     - The one at J that ends the receiver's sync counts toward the 16.
     - A K shorter than two bit times on an idle line ended its receive after 17 bit
       times of J.

One wrong bit on the line can hold J for at most 14 bit times inside a packet: two
runs of six ones at J joined by a stuffed zero read at J. A stuffed zero sent as a one
holds it for 13. The bound of 16 leaves two bit times over that. The length and open
mark are the only fields of the head view that a write can change between the lane's
choice and the take. The keys change only at creation, and a dropped continuation
that fails the entry in that window leaves its open mark set, so the lane streams the
entry and underruns, as it does for any failed entry that is already running.

Synthesis counts 38,352 logic cells (33 more than release 1.5), 8,459 flops and 254
clock gates: the four counts of ones at J add 16 flops on the free clock.

Two new bench parts test the faults. The last part of ``errors`` gives eight bulk and
control INs over the four ports whose first answer sends a stuffed zero behind six ones
at J as a one (``stuffone:N:j``), holding J for 7 to 13 ones, with the EOP at each eighth
of a clk_core cycle, and three of them with the line leaving J 1 to 3 bit times after
the seventh one. The last part of ``low_speed`` does the same with 8-byte control INs
on two low-speed ports, 13 and 8 ones at J, one device 1,500 ppm slow. Each retry is
marked ``retry=timed``, so the device model fails the run unless its SYNC begins 44 to 45
clk_core cycles (216 to 220 at low speed) after the SE0-to-J transition of the device's
EOP, and its complete-split must return the data. The last part of ``periodic_out``
places the end chunk of a long isochronous OUT against a packet that the lane sends
(``ss ... align=``), one clk_utmi cycle later in each of 14 rounds: on ports 1 to 3 a
6-byte end against the data packet of a short isochronous OUT that runs first, and on
port 4 a 144-byte end of an entry alone in slot 0 against the lane's SOF. The lane's
packet must carry all 194 or 332 bytes with a good CRC16.

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - RTL, with the testbench and model of commit cc38931
     - result
   * - 65e74b2 (release 1.5)
     - ``errors``, ``low_speed`` and ``periodic_out`` fail, the other nine runs pass.
       ``errors``: ``port 1: lane drives over the device`` (13 ones at J), the same on
       ports 2 to 4, and retries 30.2 to 40.5 cycles after the device's EOP where the
       line leaves J early. ``low_speed``: ``lane drives over the device`` on port 1,
       and a retry at 215.18 cycles on port 3. ``periodic_out``: in round 6 ``port 4:
       expected lane full [335] c3 10 c1 ba ..., got full [3] c3 00 00`` and on ports 1
       to 3 ``bit stuffing violated in the lane's packet: full [195] ...``, the same on
       port 3 in round 7, 21 mismatches in all.
   * - 931eb37
     - all twelve runs pass.

On the mended RTL the timed retries began 44.09 to 44.97 cycles after the device's EOP
at full speed and 219.18 to 219.63 at low speed. In the rounds that fail on release 1.5
the end chunk was appended 1 to 3 clk_core cycles before the table's take, and the
fault showed at only one or two steps per port.

A scratch bench of ``serial_engine`` alone in the simulator (not committed) ran K pulses
of 1 to 400 clk_core cycles on an idle line at four phases, and packets whose line
stays at J for 6 to 18 ones after a transition and then goes on to its EOP, on the
RTL of 931eb37 and of 65e74b2, in clk_core cycles:

.. list-table::
   :header-rows: 1
   :widths: 52 24 24

   * - case
     - 931eb37
     - 65e74b2
   * - K pulse, the line's return to J to the end of the receive, worst, full speed
     - 170
     - 80
   * - the same at low speed
     - 1,325
     - 605
   * - 7 to 15 ones at J, then the EOP
     - one receive, ended at the EOP as an error
     - two ends, the first at the seventh one
   * - 16 to 18 ones at J, then the EOP
     - two ends, the first at the 16th one
     - two ends, the first at the seventh one

Found with the mends and left as they are:

- A device packet that holds J for 16 ones or more and then goes on, which takes two
  wrong bits or more, is cut at the 16th one, and the lane's rest counts from there, so
  its next packet can meet the rest of the device's packet.
- A full-speed K on a full-speed port after a transaction through a PRE keeps the
  low-speed bit timing, so it now holds the lane for up to about 1,325 cycles (the
  low-speed figure above; the PRE case itself was not run).
- The low-speed retry check allows 216 to 220 cycles, the Interface chapter's figure,
  while the mended RTL gave 219.0 to 219.9 in a scratch sweep of the EOP's phase, so a
  fault that moves that retry up to 3 cycles earlier passes it. Retries behind a PRE
  have no figure and are not timed, and the retries of the other runs are not marked.
- One stuffed zero sent as a one holds J for 13 ones at most, so no case reaches 14 or
  15.
- The end-chunk part meets the take within about 3 cycles at one or two steps per port,
  and it relies on the entry of port 4 taking slot 0, the lowest free slot, which the
  bench does not see.
