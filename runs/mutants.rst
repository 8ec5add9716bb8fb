Mutant runs
===========

The sign-off command draws 30 mutants over all modules, of which 26 must be caught, and 20
more in control logic, of which 14 must be caught. Runs ``mut12`` and ``mut13`` brought the
default draw from 22 to 26 caught. Run ``mut14``, on the RTL and bench of commit 7561cc9,
caught 26 of 30 and 15 of 20, and left the nine survivors below. Each was worked through the
RTL and the interface specification. Two are shown at the ports by a new part of
``periodic_in``. The other seven change no port in legal use, and each stands with an
assertion of the invariant that the reasoning rests on. Run ``mut15`` caught 26 of 30 and 17 of
20.

.. list-table::
   :header-rows: 1
   :widths: 16 16 16 26 26

   * - run
     - all modules
     - control logic
     - bench, wall time of the twelve runs
     - ``periodic_in``, length in the model
   * - ``mut14``
     - 26 of 30
     - 15 of 20
     - 74 s
     - 5,597 us
   * - ``mut15``
     - 26 of 30
     - 17 of 20
     - 69 s
     - 5,683 us

The new part adds 86 us to ``periodic_in``, about 0.4 s of wall time. The wall times move with
the load on the machine by more than that (a bench run alone on the tree of ``mut15`` took 72 s),
and both runs are over the 40 s that the sign-off command asks for.

Survivors
---------

.. list-table::
   :header-rows: 1
   :widths: 8 30 62

   * - mutant
     - change
     - outcome
   * - 10, all
     - ``utmi_rx.receiving`` never reset
     - Survives in ``mut15``. The flop loads ``taking && rx_active`` in every cycle, also in
       reset, and ``taking`` needs ``core_up``, which the same reset clears at once, so the flop
       is 0 from the first edge. Its other reader, ``rx_idle``, is used by ``utmi_tx`` only
       once that unit has left its flush, two edges after ``core_up``. Assertion
       ``a_receiving_core_up`` in ``utmi_rx``.
   * - 19, all
     - ``both_rst_n`` stuck at 1, so the FIFO pointers are never cleared
     - Survives in ``mut15``. Each side drains the FIFO through the pointers it keeps, and
       nothing is written while either side is seen in reset, so only the pointers' absolute
       position differs. Assertions ``a_rx_fifo_quiet``, ``a_tx_fifo_quiet``,
       ``a_rx_fifo_drain`` and ``a_tx_fifo_drain`` in ``takahe_mtt``.
   * - 24, all
     - ``seg_count_q`` never reset (periodic table, port 4)
     - Survives in ``mut15``. It loads in every cycle, also in reset, and is read only with
       ``seg_close_q`` or ``done_q``, which are reset. Assertion ``a_seg_count_fresh`` in
       ``periodic_table``.
   * - 30, all
     - bit 34 of ``buffers_next`` stuck at 0 in the arm of a clear that meets a RUNNING
       buffer (port 2)
     - Survives in ``mut15``. The bit is buffer 0's ``discard``, and it can only be 1 there if
       buffer 0 is marked while a new clear arrives. A mark stands only on a buffer that the
       clear in progress waits for, and no clear is accepted while one is in progress. Assertion
       ``a_discard_cleared`` in ``np_buffers``, beside the existing ``a_clear_serial``.
   * - 99, control
     - ``seg_started`` of periodic entry 0 stuck at 1 (port 2)
     - Caught in ``mut15`` by the new part of ``periodic_in``. Entry 0 runs behind an older
       entry of the same microframe, so its data start inside the slot. The mutant never
       records that start and answers from the slot's first word, which holds the older
       entry's data.
   * - 103, control
     - ``window[1]`` inverted in ``np_buffers`` (port 1)
     - Survives in ``mut15``. After a clear of a PENDING buffer the mutant's window reads 6, 7,
       4, 1 where the design's reads 4, 3, 2, 1, so it is non-zero in the same cycles and
       expires in the same cycle. A closed window reads 2 and then 3, which matters only if the
       lane starts a buffer of the clear while it is closed. Assertions ``a_start_lane_free``
       and ``a_closed_window`` in ``np_buffers``.
   * - 104, control
     - ``start_q`` never reset in ``np_buffers`` (port 4)
     - Survives in ``mut15``. ``np_start`` is a register of the lane with the same reset, so
       ``start_q`` loads 0 at the first edge of a reset, and every register that it feeds is
       held in reset until then. Assertion ``a_start_low_in_reset`` in ``np_buffers``.
   * - 107, control
     - ``is_iso`` loads in every state of ``classic_xact``, not only in ``S_IDLE`` (port 3)
     - Survives in ``mut15``. The scheduler gives a command only after the lane has been idle
       for seven cycles and restarts that count with each command, so no command reaches a lane
       outside ``S_IDLE``. Assertion ``a_command_idle`` in ``classic_xact``.
   * - 109, control
     - ``serve.valid`` stuck at 1 for periodic entry 5 (port 1)
     - Caught in ``mut15`` by the new part of ``periodic_in``. The last complete-split's pick
       stays on the serve lines until the next complete-split. Six entries fill port 1, the
       sixth retires on its final answer, and a new start-split takes entry 5. The mutant
       serves the new entry at once with the old final answer, retires it when its transaction
       ends, and the complete-split gets ERR.

Both checks are in the last part of ``periodic_in``, and each fails on its mutant in the
mutant's own run (``mutants/runs/NUMBER.log.cmd`` of ``mut15``)::

   99:  [5673315413] mismatch (case line 299): answer DATA1[9] 4b 0e 51 79 4b 29 8b 35 bb , expected DATA1[9] 4b eb f1 61 18 c7 3d 99 30
   109: [5671948719] mismatch (case line 297): answer ERR[1] 3c , expected DATA1[8] 4b 56 26 aa 18 7c b3 7a

Assertions seen to fail
-----------------------

Each assertion was run once on a copy of the RTL that breaks its invariant. The patches are in
``tests/cases/mutants`` and are applied to a copy of the project, never to the tree::

   rsync -a --exclude /build --exclude /.git ./ build/patch/NAME/
   patch -d build/patch/NAME -p1 < tests/cases/mutants/NAME.patch
   cd build/patch/NAME && signoff run signoff/takahe_mtt.toml --only design,bench -j 2 --out build/bench

The table gives the first run that failed in each copy, with its first failing line.

.. list-table::
   :header-rows: 1
   :widths: 24 22 54

   * - patch
     - assertion
     - run and failing line
   * - ``receiving_across_reset``
     - ``a_receiving_core_up``
     - ``reset_core``: ``[35994000] %Error: utmi_rx.sv:64: Assertion failed in
       takahe_mtt_tb.dut.u_utmi_rx.a_receiving_core_up``
   * - ``rx_fifo_written_in_reset``
     - ``a_rx_fifo_quiet``
     - ``reset_core``: ``[35977000] %Error: takahe_mtt.sv:193: Assertion failed in
       takahe_mtt_tb.dut.a_rx_fifo_quiet``
   * - ``tx_fifo_written_in_reset``
     - ``a_tx_fifo_quiet``
     - ``reset_utmi``: ``[37366000] %Error: takahe_mtt.sv:194: Assertion failed in
       takahe_mtt_tb.dut.a_tx_fifo_quiet``
   * - ``rx_fifo_not_drained``
     - ``a_rx_fifo_drain``
     - ``reset_core``: ``[35933000] %Error: takahe_mtt.sv:195: Assertion failed in
       takahe_mtt_tb.dut.a_rx_fifo_drain``
   * - ``tx_fifo_not_drained``
     - ``a_tx_fifo_drain``
     - ``reset_core``: ``[29944000] %Error: takahe_mtt.sv:196: Assertion failed in
       takahe_mtt_tb.dut.a_tx_fifo_drain``
   * - ``seg_count_stale``
     - ``a_seg_count_fresh``
     - ``bulk_control``: ``[314038000] %Error: periodic_table.sv:781: Assertion failed in
       takahe_mtt_tb.dut.g_port[3].u_tt_port.u_periodic.a_seg_count_fresh``
   * - ``discard_left_set``
     - ``a_discard_cleared``
     - ``port_sweep``: ``[528113000] %Error: np_buffers.sv:363: Assertion failed in
       takahe_mtt_tb.dut.g_port[0].u_tt_port.u_buffers.g_check[1].a_discard_cleared``
   * - ``start_on_retry``
     - ``a_start_lane_free``
     - ``bulk_control``: ``[568045000] %Error: np_buffers.sv:370: Assertion failed in
       takahe_mtt_tb.dut.g_port[3].u_tt_port.u_buffers.a_start_lane_free``
   * - ``clearing_left_set``
     - ``a_closed_window``
     - ``port_sweep``: ``[528113000] %Error: np_buffers.sv:372: Assertion failed in
       takahe_mtt_tb.dut.g_port[0].u_tt_port.u_buffers.a_closed_window``
   * - ``start_high_in_reset``
     - ``a_start_low_in_reset``
     - ``bulk_control``: ``[9000] %Error: np_buffers.sv:377: Assertion failed in
       takahe_mtt_tb.dut.g_port[0].u_tt_port.u_buffers.a_start_low_in_reset``
   * - ``command_while_busy``
     - ``a_command_idle``
     - ``bulk_control``: ``[5892000] %Error: classic_xact.sv:806: Assertion failed in
       takahe_mtt_tb.dut.g_port[0].u_tt_port.u_xact.a_command_idle``. The patch was
       brought to the scheduler of release 1.4 and fails again, in ``workload``:
       ``[24450000] %Error: classic_xact.sv:1471: Assertion failed``

Limits
------

- The seven survivors are written down by reasoning, with their assertions checked on the
  design in every bench run. None was proved equivalent by the sign-off command, and the
  mutants are simulated without assertions, so the assertions do not catch them.
- The reasoning for mutant 19 also needs both clocks to run while the resets are held. The
  interface specification does not state this, and no run stops a clock.
- No run starts a buffer inside a clear's window, or clears a control key that holds a RUNNING
  and a PENDING buffer: lines 159 and 237 of ``np_buffers`` are in the coverage report's
  unreached list for ``mut15``. The argument for mutant 103 covers the start inside the window
  by reasoning alone, and ``a_start_lane_free`` and ``a_closed_window`` are exercised only by
  clears that meet a running attempt.
- The bench's twelve runs took 74 s before this change and 69 s after it, both over 40 s.


Release 1.2
-----------

The clock gates of release 1.2 moved registers into blocks of their own and added the
gates' enables, and the draw comes from each expression's text, so the draw changed.
The record run ``signoff_r21`` caught 26 of 30 and 18 of 20, with 4 of the default draw
and 1 of the control draw proved equivalent and redrawn, and 2 of the control draw set
aside by rule (a change that shows only in scan mode or at a RAM's idle pins). The
testbench is locked for this release, so no test was added. The survivors below are
answered by reasoning only, and the new ones need a bench change in the lock.

.. list-table::
   :header-rows: 1
   :widths: 8 30 62

   * - mutant
     - change
     - outcome
   * - 9, all
     - ``utmi_rx.receiving`` never reset
     - The same change as mutant 10 of ``mut15`` above, with its assertion.
   * - 19, all
     - ``both_rst_n`` stuck at 1
     - The same change as in ``mut15`` above, with its assertions.
   * - 23, all
     - ``periodic_table.seg_count_q`` never reset
     - New. The register stages the lane's segment count and loads it in every cycle,
       also in reset, so it holds its reset value from the first edge. By reading
       only; no assertion.
   * - 33, all
     - ``np_buffers``: a Clear_TT_Buffer that meets a RUNNING buffer does not mark it
       to be discarded
     - New. The buffer's result is then stored when the transaction ends, and the
       buffer is left DONE instead of FREE. No bench run shows a difference at the
       ports, and the cause was not traced. This is a gap of the locked bench, which
       a later bench change must answer with a clear during a running transaction
       followed by a request that needs the buffer.
   * - 103, control
     - ``np_buffers.start_q`` never reset
     - The same change as in ``mut15`` above, with its assertions.
   * - 106, control
     - bit 1 of ``FRAME_BITS`` inverted where ``port_scheduler`` loads the frame
       budget
     - New. The budget starts at 12,002 bit times for 12,000, which moves the
       end-of-frame cut-off by two full-speed bit times. A transaction shows it only
       when it starts within those two bit times of the cut-off, and no bench run
       showed a difference. By reading only.

Release 1.3
-----------

The record run ``signoff_r24`` on release 1.3's RTL and testbench drew the same
survivors as release 1.2: 9, 19, 23 and 33 of the default draw (26 of 30 caught, 4
proved equivalent) and 103 and 106 of the control draw (18 of 20 caught, 1 proved
equivalent, 107 and 108 set aside by rule and drawn again). Their lines and the
reasoning above still hold, since none of the six mends touches them. Mutant 33 is
no longer held back by a locked testbench, but no run was added for it in release 1.3.
The mutants took 2,429 s of the run on 11 cores.

Release 1.4
-----------

Release 1.4's RTL moved the draw. The record run ``signoff_r27`` (testbench of commit
7881ea8) caught 27 of 30 in the default draw (4 proved equivalent, 2 set aside by rule
and drawn again) and 18 of 20 in the control draw (1 proved equivalent, 2 set aside). The survivors were 19 (``both_rst_n`` stuck at 1), 23
(``seg_count_q`` never reset) and 25 of the default draw, and 104 (``start_q`` of
``np_buffers`` never reset) and 107 (bit 1 of ``FRAME_BITS``) of the control draw.
Mutants 19, 23, 104 and 107 are of the kinds that survived in earlier releases, and
the reasoning above holds for them.

Mutant 25 (``classic_xact.sv:453``, the token state's step-0 match stuck at 0 in the
logic of ``result``, port 4) keeps the last transaction's result when the lane drops a
start that meets the early tick in its token state, so the dropped entry's final
answer is stale. The new rounds of ``protocol_cases`` ran only on port 1. The same
rounds were added on port 4 (commit 2b4f887), and mutant 25's own run of
``signoff_r27``, with the new images, fails::

  [7639965178] mismatch (case line 317): answer DATA0[3] c3 00 00 , expected ERR[1] 3c , because port 4's transaction did not begin before its tick into a+3

The release run ``signoff_r28`` on that testbench caught 28 of 30 and 18 of 20, with
19, 23, 104 and 107 surviving. Release 1.3's mutant 33 was not drawn this time, and
the gap it showed is still open.

Release 1.5
-----------

Release 1.5's RTL moved the draw again, twice, since its mend took two commits. The
record run ``signoff_r29`` (RTL of 1e0152d, testbench of commit b321e0f) caught 27 of
30 in the default draw and 18 of 20 in the control draw (109 and 110 set aside by rule
and drawn again). The survivors were 19 (``both_rst_n`` stuck at 1), 23
(``seg_count_q`` never reset) and 32 of the default draw, and 105 (``start_q`` of
``np_buffers`` never reset) and 108 (bit 1 of ``FRAME_BITS``) of the control draw.

Mutant 32 (``serial_engine.sv:466``, the data state's arm never taken in the logic of
``rx_bad``, port 4) misses a bit-stuffing violation in a device packet. Since release
1.5 a violation whose seven ones hold the line at J ends the receive by the idle-line
rule, so ``rx_bad`` decides only a violation at K, and no answer of the bench put one
there with a good CRC16. The device answer ``stuffone:N:k`` does (commits daf85a0,
e68fee7 and 2c705c7): ``errors`` runs it in a bulk, a control and an interrupt IN on
ports 1 to 4 at full speed and in a control IN behind PRE on port 4, and ``low_speed``
in an interrupt IN on a low-speed port. With the marking removed in a copy of the RTL,
for every port and for port 4 alone, ``errors`` fails where the lane ACKs the damaged
packet::

  [1738698116] mismatch (case line 276): port 4: unexpected full [1] d2 ; expected | lane full [3] 69 bf c0 ...

The record run ``signoff_r31`` (RTL of fd7a636, testbench of ccaf0d0, with those
answers) caught 27 of 30 and 18 of 20. The survivors were 9 (``receiving`` of
``utmi_rx`` never reset), 19 and 23 of the default draw, and 105 and 108 of the control
draw, all of the kinds that survived in earlier releases, and the reasoning above holds
for them. The same mutation of ``rx_bad`` was drawn again as mutant 32
(``serial_engine.sv:469``) and was caught by ``errors``.

The release run ``signoff_r32`` on the same RTL and testbench counted 28 of 30 and 18
of 20: mutant 9, a survivor of ``signoff_r31``, was proved equivalent there, and 19, 23,
105 and 108 survived.

Release 1.6
-----------

Release 1.6's RTL moved the draw again. The record run ``signoff_r35`` (RTL of
931eb37, testbench of b4135c8 with the new parts of ``errors``, ``low_speed`` and
``periodic_out``) caught 27 of 30 in the default draw, 5 others proved equivalent, and
18 of 20 in the control draw, 1 proved equivalent and 109 and 110 set aside by rule and
drawn again. The survivors were 9 (``receiving`` of ``utmi_rx`` never reset), 19
(``both_rst_n`` stuck at 1) and 23 (``seg_count_q`` never reset) of the default draw,
and 105 (``start_q`` of ``np_buffers`` never reset) and 108 (bit 1 of ``FRAME_BITS``)
of the control draw, all of the kinds that survived in earlier releases, and the
reasoning above holds for them. The release run ``signoff_r36`` on the same RTL and
testbench drew the same mutants with the same verdicts.

Since release 1.6 a bit-stuffing violation at J also marks ``rx_bad`` and the receive
goes on to the EOP, so ``rx_bad`` decides violations at both levels. Its data-state arm
was drawn again as mutant 32 (``serial_engine.sv:473``) and ``errors`` caught it. No
mutant of either draw falls on a line that the mend changed. The mend's two changes
undone together are release 1.5's RTL, on which ``errors``, ``low_speed`` and
``periodic_out`` fail (``runs/rtl_changes.rst``, Release 1.6).

After release 1.5: a cut left by a bad token
---------------------------------------------

A change to ``csplit_matcher.sv`` line 584, at ``PERIODIC_ENTRIES`` = 6, passed every bench
run of commit 300285b::

   old: cutting <= (bytes_left != 8'd0) && !(take && (bytes_left == 8'd1));
   new: cutting <= (bytes_left != 8'd0) || !(take && (bytes_left == 8'd1));

The matcher chooses a complete-split answer before the token packet has ended. When the
token then proves bad (``utmi_rx_error`` after its last byte, or a fourth byte), the
matcher marks a cut: one more byte marked last, so that the composer ends the data packet
that the transmitter drops. It marks it only while data bytes of the answer are still to
go and its last byte is not taken in that cycle. The change marks a cut after every bad
token. The composer takes a cut only in its data state, so the mark stays until the next
data answer, which then goes out at the UTMI+ port with one data byte. Every bad token of
the bench fell on an answer whose data bytes were all still waiting, where the change
marks what the design marks.

A new last part of ``errors`` (commit 67bf4d0) sends both token errors on answers with no
data bytes, NAK, ERR, STALL, ACK and NYET, and a bulk and a periodic DATA packet without
bytes, and on periodic answers of 2 and 3 bytes with ``utmi_rx_active`` held 1 to 6 clk_utmi
cycles after the token, so that their bytes have gone to the composer when the token ends.
Each bad token is followed by a 12-byte answer, which must come whole, and the answers
left unserved are asked for at the end. A probe of the token's end in a copy of the RTL
(a ``$display`` at ``token_bad``, not committed) counted, in this part, 32 bad tokens met
with no byte left (16 on answers without data bytes, 16 after every byte was taken), 2
met in the cycle in which the last byte is taken (the 3-byte answer at a gap of 3 cycles
with ``utmi_rx_error`` and at a gap of 2 cycles with a fourth byte), and 6 met before the
first byte was taken.

Two patches in ``tests/cases/mutants`` apply the change to a copy of the project, as above:
``cut_after_bad_token`` is the change as filed, and ``cut_at_last_byte`` drops the line's
``take`` term, which differs from the design only in that second case. Each patch also
leaves out the assertion ``a_cut_composing``, which fails on both at once, because the
sign-off command simulates its mutants without assertions. With the bench of commit
300285b both copies pass all twelve runs. With the new part, ``errors`` fails on each
(``signoff run signoff/takahe_mtt.toml --only design,bench -j 3``)::

   cut_after_bad_token: [2236463552] mismatch (case line 320): answer DATA0[4] c3 3b 01 6c , expected DATA0[15] c3 3b cd c8 b9 46 f5 62 74 ac c3 96 ...
   cut_at_last_byte:    [2272564274] mismatch (case line 346): answer DATA0[4] c3 3b 01 6c , expected DATA0[15] c3 3b cd c8 b9 46 f5 62 74 ac c3 96 ...

Line 320 is the answer after the first bad token, on a NAK; line 346 the answer after the
3-byte answer cut at a gap of 3 cycles. On the RTL as it stands all twelve runs pass.

Limits:

- The cycle in which the last byte is taken is met twice, at one gap each. It rests on
  the run's PHY settings and on the slip of the free-running clk_utmi, so a change of
  either can move it off, and the bench itself does not count the case; only the probe
  did.
- The change was not drawn by the sign-off command, so no sign-off run counts it. The
  copies above are the only runs of it.
