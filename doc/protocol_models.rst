Protocol models
===============

The split-transaction rules of the translator are model-checked in two Murphi
models in ``model/murphi``. ``tt_messages.m`` holds the messages between the
host, one translator port and a classic device. ``tt_pipeline.m`` holds the
complete-split matcher, the scheduler, aging and the TT request unit of one
port on its tables, one clk_core cycle at a time. Both are checked with
Debian's rumur. The decisions that the models forced are listed under
`Findings and decisions`_ and belong to the specification.

Message model
-------------

The model holds one port with two non-periodic buffers, two periodic entries
of up to two segments each and one lane. The host, the translator and the
device exchange packets, and a packet that the receiver's state does not
expect is an error.

The host follows the split-transaction rules of the USB 2.0 specification
(sections 11.17 to 11.21) and the host behaviour of the Enhanced Host
Controller Interface specification (section 4.12):

* A bulk or control transaction starts with a start-split. A lost answer
  makes the host repeat the same start-split. NAK makes it try again later.
* After ACK the host sends complete-splits until it gets a final answer. A
  lost answer makes it repeat the complete-split.
* A periodic transaction is one start-split in microframe a and one
  complete-split in every microframe of its schedule, a+2 to a+4 at model
  size. A lost answer is repeated only in the same microframe. Otherwise the
  host abandons the transaction. The next start-split of the same key comes
  three microframes later at the earliest. This stands for the frame period
  of a full-speed endpoint at the scaled window.
* Clear_TT_Buffer is sent only after an error on its key, and no split of
  that key follows until the request is done. Reset_TT may come at any time,
  and no split follows until it is done.

The device answers a token with ACK, NAK, STALL, data or silence, and a data
packet may end with a bad CRC. Microframe ticks may fall between any two
events, but a classic transaction spans two microframes at most. Lost
answers, silences and bad packets are limited to two a run, and Reset_TT to
one. Without these limits a fault or a reset could always end a transaction
that would otherwise never end, and the liveness check would prove nothing.

.. list-table:: Message model checks
   :header-rows: 1

   * - Property
     - Check
   * - Ownership
     - A key holds one buffer at most. The lane runs only a RUNNING buffer or
       entry, and only one.
   * - Data
     - The host receives bulk IN data in the device's order, none lost or
       repeated (a data toggle of one bit). The device receives bulk OUT
       data once, except after a Clear_TT_Buffer, a Reset_TT or a result
       taken by another key, where it drops a repeat by its toggle. Every
       periodic segment that the host receives belongs to its own
       transaction and comes in segment order, once. A repeated complete-split
       gets NAK only when its result was taken by another key.
   * - Order
     - Periodic tokens go out in start-split order, and only in microframe
       a+1 or a+2 of the host's own count.
   * - Schedule
     - Every periodic transaction gets its final answer within the host's
       complete-split schedule.
   * - Deadlock
     - Rumur's deadlock check, and a liveness property: from every state all
       transactions can end, answered, aged or cleared.

Scenario covers (for example a lost STALL, a second attempt, a late entry, a
retry in the same microframe) must each be reached, so that no check passes
for want of traffic.

Pipeline model
--------------

One rule firing is one clk_core cycle. In a cycle any two of these inputs can
arrive together: a microframe tick, a start-split, the partial-match byte of
a complete-split, a lane action (start, data word, data end, handshake or
error) and the accept of a TT request. Every decision reads the tables as
they were at the start of the cycle. Writes of one cycle take effect in the
order lookup and start-split, lane, tick, TT request, and the later write
wins.

The model holds two periodic entries (state, key, age rank, arrival age, two
segments with age, offset and word count, the last answer), two buffers, the
results SRAM as four slots of two words and one word a buffer, the lane's
slot fill pointer, the matcher and the request unit. The matcher reads ahead
on the partial match, looks up one cycle later on the last byte and then
reads the rest of the data one word a cycle. Sizes are scaled down. The last
byte follows the partial match by one cycle (two in the design), and the
lane writes one word every second cycle at most, never in the cycle after a
tick (a full-speed byte takes 80 cycles).

.. list-table:: Pipeline model checks
   :header-rows: 1

   * - Property
     - Check
   * - No aged or overwritten data
     - The lane never writes a word that a response has still to read, nor
       the data of a possible retry in the same microframe. The word read
       ahead is the first word of the data answered.
   * - No entry served after retiring
     - A retired entry or freed buffer keeps no state, and the lane runs only
       what is RUNNING.
   * - SRAM ports
     - The lane's write and the matcher's read never address one word in one
       cycle.
   * - No request deadlock
     - A TT request that has nothing left to wait for completes in that
       cycle, and rumur's deadlock check holds.
   * - Never late
     - No periodic token, or PRE in front of it, starts in the cycle of the tick
       into a+3.

Running the models
------------------

``make model`` runs ``model/murphi/run.sh``. It writes each configuration of
the two models into ``build/murphi``, translates it with rumur, compiles it
with ``gcc -O2 -mcx16 -pthread`` and runs it on two threads with a limit of
300 s a run (``MODEL_TIME_LIMIT``). A run passes only when the verifier exits
with status 0, reports no error and has reached every cover. Each decision
below is also switched off in turn, and that run must stop on its
counterexample, so that every check is seen to fail. A missing tool, a failed
build, a time-out or any other outcome makes the script exit non-zero. The
models are not run in CI.

The configurations divide the traffic, because the product of all of it does
not finish in five minutes.

.. list-table:: Results of model/murphi/run.sh (build/murphi/summary.txt)
   :header-rows: 1

   * - Model
     - Run
     - Traffic
     - States
     - Check time (s)
   * - tt_messages
     - messages_bulk
     - two bulk keys (IN, OUT) on two buffers
     - 624,288
     - 10
   * - tt_messages
     - messages_collide
     - two bulk keys on one buffer
     - 32,716
     - 0
   * - tt_messages
     - messages_periodic
     - interrupt and isochronous keys, IN or OUT, on two entries
     - 3,807,240
     - 77
   * - tt_pipeline
     - pipeline_periodic
     - two periodic keys of one address and ENDP[0]
     - 1,700,300
     - 66
   * - tt_pipeline
     - pipeline_bulk
     - two bulk keys of one address and ENDP[0], Clear_TT_Buffer, Reset_TT
     - 31,960
     - 3
   * - tt_pipeline
     - pipeline_mixed
     - one periodic entry and one buffer, Clear_TT_Buffer, Reset_TT
     - 142,928
     - 12

All six runs report no error and reach every cover. The nine runs with a
decision switched off stop on their counterexamples within 5 s each. Each of
the 15 runs needs 8 to 13 s to translate and build. The whole script takes
5.5 minutes, 3.0 of them for the message model and 2.5 for the pipeline
model.

Findings and decisions
----------------------

.. list-table::
   :header-rows: 1
   :widths: 8 36 36 20

   * - Case
     - Counterexample
     - Decision
     - Specification section
   * - TB-1
     - The ACK of a bulk start-split is lost. The host repeats it and gets
       NAK while the buffer is PENDING, RUNNING or DONE, and never reaches
       its complete-split. The buffer stays DONE for ever.
     - A start-split whose key matches a PENDING, RUNNING or DONE buffer is
       the host's repeat. It is answered ACK, and its data are dropped.
     - Start-splits
   * - TB-2
     - A STALL answer is lost, and the repeated complete-split finds no
       buffer and gets NAK.
     - A STALL result leaves the buffer SERVED, like ACK and data, so that a
       repeat gets STALL again. A NAK result still frees the buffer.
     - Complete-splits
   * - TB-3
     - A new start-split of a key takes a FREE buffer while the key's SERVED
       buffer remains. Its complete-split is answered from the old result.
     - A start-split takes the SERVED buffer of its own key first, then a
       FREE buffer, then the oldest SERVED buffer. A key never holds two
       buffers.
     - Start-splits
   * - TB-4
     - Reset_TT clears the lane at the end of its OUT data packet. The
       device's handshake then meets the lane's next token on the bus.
     - After the packet in flight the lane waits until the device's answer
       has ended or 18 bit times have passed without one. It ignores the
       answer, and only then are the tables cleared.
     - TT requests, Lanes
   * - TB-5
     - The host abandons a periodic IN after a lost answer. Its next
       transaction of the same key is answered with the old transaction's
       segment, which has not yet aged.
     - An entry retires at the tick into a+10 at the latest. The next
       start-split of a full-speed endpoint comes at a+8 at the earliest and
       its first complete-split at a+10, and the longest isochronous IN has
       its last complete-split in a+9.
     - Complete-splits
   * - TB-6
     - The scheduler starts an entry in the cycle of the tick into a+3, so
       its token goes out late, and the tick's late marking overwrites the
       start.
     - No transaction starts in the cycle of a microframe tick.
     - Lanes
   * - TB-7
     - Clear_TT_Buffer frees a PENDING buffer in the cycle in which the lane
       starts it, and the lane runs a FREE buffer.
     - The lane starts no transaction while a TT request is accepted or
       pending.
     - TT requests, Lanes
   * - TB-8
     - Clear_TT_Buffer marks a RUNNING buffer in the cycle in which its
       transaction ends. Nothing frees the buffer any more, and
       hc_ttreq_done never comes.
     - Clear_TT_Buffer frees its buffer in the first cycle that starts with
       the buffer not RUNNING. The running transaction ends its current
       attempt and makes no further one.
     - TT requests
   * - TB-9
     - The word read ahead on the partial match is not the first word of the
       data that the last byte selects. This happens when the lane finishes
       (form a) or a tick retires an entry (form b) between the two bytes,
       and when two endpoints share the address and ENDP[0] (form c).
     - At the last byte the matcher reads the first word of the selected data
       at once and keeps the read-ahead only when its entry is the oldest hit
       and still answers from the same words. The read-ahead takes the oldest
       live candidate, the data of its last answer when a retry in the same
       microframe is due, or else its next servable segment.
     - Complete-splits

The models also required these rules, which do not come from a
counterexample:

* A bulk result that the host has not confirmed may be taken by another key
  when no buffer is FREE, and a later repeat of that key's complete-split
  then gets NAK. For an IN this loses the packet, and for an OUT the device
  drops the repeated data by its toggle. This is a limit of the split
  protocol with four buffers, and the model accepts it only in that case.
* Table writes of one cycle take effect in the order lookup and start-split,
  lane, tick, TT request. A Clear_TT_Buffer or Reset_TT overrides a
  start-split's allocation and a lookup's SERVED write in the same cycle.
  The answer of that lookup is still sent.
* An entry's arrival is the microframe sequence at the start of the cycle in
  which its start-split is taken, also when a tick falls in that cycle.
* A served segment is released at once. A repeat in the same microframe
  sends the data recorded with the last answer (first word and word count),
  so that the entry keeps that record until the next tick. An entry that
  ends in error or with a handshake drops its segments.
* A segment opens with the first data word of a transaction and at every
  tick during reception, and it may stay empty. A transaction that ends
  without data bytes leaves one empty segment, answered with a zero-length
  DATA0.
* A finished IN entry whose unserved segments have all aged answers ERR.
* The hub controller completes the status stage of a TT request only after
  hc_ttreq_done, so that the host sends no split that the request affects
  while it is carried out.

Counterexamples on the bench
----------------------------

TB-6 and the three forms of TB-9 turn on the cycle in which two events meet,
and the models show them only at their scaled sizes and latencies. They are
also run on the bench against the RTL, where a SOF or a complete-split can be
placed against the lane's events.

.. list-table::
   :header-rows: 1
   :widths: 12 20 34 34

   * - Case
     - Bench run and part
     - RTL of commit 1af88d6
     - RTL described here
   * - TB-6
     - ``protocol_cases``, periodic_late part
     - passes
     - passes
   * - TB-9a
     - ``protocol_cases``, csplit_race part
     - fails: a periodic IN is answered MDATA with all its data between the end
       of the device's packet and the lane's completion
     - passes
   * - TB-9b
     - ``protocol_cases``, csplit_race part
     - passes (the run fails on TB-9a)
     - passes
   * - TB-9c
     - ``response_phase``, csplit_reread part
     - passes, figure 15 against the limit of 16 (clk_utmi 1 ps long)
     - passes, figure 14 (a response of 7U, clk_utmi of exactly two clk_core periods)

TB-9a found a fault that neither model had shown. The final segment of a
periodic IN was closed at a tick after the end of the device's packet, so a
complete-split before the lane's completion got MDATA with all the data. The
final segment stays open until the lane reports the result,
as given under Complete-splits in the Interface chapter (DR-15 in the Design
review chapter). The runs on the RTL described here are bench runs outside a
sign-off run.

What the models leave out
-------------------------

The message model runs two bulk keys on one or two buffers and no bulk
traffic in the periodic configuration. Bulk transactions make two attempts
instead of three, control transfers appear only as bulk keys, and periodic
transactions have at most two segments. Stop_TT, Get_TT_State, port enable
and suspend, the start-split ring, long isochronous OUT chunks, SOF and
keep-alive, and the frame budget guards are not modelled. A corrupted host
packet is not modelled, because the translator then ignores it and the host
repeats it, which the lost answer already covers. A handshake lost on the
classic bus is not modelled.

The pipeline model has one port, periodic IN only, two words a slot and one
data word a buffer. The periodic configuration carries no bulk traffic and
the bulk configuration no periodic traffic, and the mixed configuration has
one entry and one buffer. It takes one start-split a microframe, sends
complete-splits only for keys that the tables hold, and lets no second tick
fall within one lookup. The entry lifetime rule is left out, because no entry
of this model lives that long. The scheduler's bus time, the transmit FIFO,
the composer and the response time are not modelled.

These weaknesses were found by reasoning and are not checked by either
model:

* The design relies on the matcher reading a segment in ascending order,
  faster than the lane fills a slot, and on the lane's first word in a
  reused slot coming two full-speed bytes after the tick. The model at its
  size cannot reach a case where this ordering matters.
* A complete-split that arrives after the host's SOF but before the
  translator's tick is taken as a retry and gets the previous answer again.
  The delay from the SOF's last byte to the tick at the tables must
  therefore stay shorter than the shortest time from an SOF to the last
  byte of a following complete-split token. After a lost SOF the timer ticks
  up to 60 cycles late, and a complete-split in that window gets a repeated
  answer. This is open.
* The models write the serve of a complete-split in the cycle of its
  lookup. The design holds it until the token's good end and drops it after
  a bad end, and the events that can fall in between are given under Where
  requests meet in the Interface chapter. The csplit_drop part of the bench run ``errors`` sends
  dropped answers and their repeats, but no model checks the orders of those
  events.
* Neither model has the two-byte hold, so neither can show a byte that
  leaves the hold after a tick while the packet's end is evaluated before or
  after it. The segment_tick part of the bench run ``periodic_in`` places ticks
  against the last bytes of periodic INs.
* Neither model ages a segment while a later one of the same entry remains. A
  finished entry in that state answers ERR, which the bench run
  segment_aged part of ``periodic_in`` checks.
