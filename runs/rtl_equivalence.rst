Equivalence of the RTL with release 1.1
=======================================

Release 1.2 puts clock gates (``clock_gate``, the kit's ``sg13g2_slgcp_1``) in
front of register groups that hold. Each gated register keeps its own load
condition, and its gate is enabled by the same condition. ``make
rtl-equivalence`` proves the working tree's RTL equal to the RTL of commit
``ebddcda`` (release 1.1, ``REFERENCE_COMMIT``), which is taken from the history
into the build folder.

The equivalence checker did not take RTL as the candidate, so the RTL is
synthesized as the flow does it, with every register kept at its own polarity and
the instantiated clock gates kept. The netlist is then proved equal to its own RTL
and to release 1.1's RTL. Each proof is one-way: every start of the netlist after
reset must behave as some start of the RTL. The chain through the one netlist
therefore shows that one implementation serves both RTLs.

Both proofs use the job of ``make equivalence``:

- ``scan_en`` is held at 0, and ``scan_out`` is taken off both sides.
- ``rst_core_n`` and ``rst_utmi_n`` are asserted together for 8 clocks.
- Both clocks are listed, and glitches on clocks and resets are not looked for.
- An x of the RTL may take any value. Both RTLs have one x, a constant in
  ``takahe_mtt``.
- The eight SRAMs are compared at their pins.

The proof against release 1.1 also reads each clock gate as the enable of its
flops, so that a gated register can match a register that holds by its enable.

Runs ``rtl_eq_r1`` and ``rtl_eq_r2`` of ``make rtl-equivalence`` on the working
tree, which is release 1.1's RTL with an unused ``scan_en`` input on ten modules,
passed both proofs in 51 s and 53 s, synthesis included. The second ran the
target in its final form. Its netlist has 37,240 logic cells, 8,352
flops and the 78 clock gates of release 1.1.

Release 1.2
-----------

Run ``rtl_eq_r3`` of ``make rtl-equivalence`` on the RTL of release 1.2 (commit
b45553b, 171 gates more than release 1.1) passed both proofs in 17 min 33 s on 4
threads, synthesis included. Both ended as equivalent with exit 0, the second with the
clock gates read as enables and the eight SRAMs compared at their pins. The tools'
own verdict lines are in ``tools/README.rst``.

Its netlist has 37,387 logic cells, 8,352 flops and 249 clock gates. The proof
against its own RTL took about a minute and the proof against release 1.1 about
16 minutes. Every new gate's enable therefore covers every load of its registers
that can be reached from reset, within the limits below. ``make ci`` runs the
target.

Test gating
-----------

The gating RTL of release 1.2 was not ready, so a test gate was added in a copy.
The frame number of ``uframe_timer`` was moved into a block of its own behind a
clock gate, loaded by ``frame_load``: the SOF's frame when a SOF starts a new
frame, and the frame plus one when a lost SOF rolls the microframe over from 7.
The address and data registers of ``sram_2p`` were not used, because they load on
every cycle and have no load condition to gate.

``make rtl-equivalence-bad`` takes release 1.1's timer, applies the patch in
``tests/cases/rtl_equivalence_bad``, and runs the same target on the working tree
with that timer. The gate's enable in the patch is only the rollover half of the
load, so the frame misses its load at each SOF that starts a new frame. The
target passes only if the netlist is equal to its own RTL and not equal to release
1.1's. The passing control uses the same patch with ``frame_load`` as the gate's
enable.

====================  =====================================  ===========================================
Run                   Candidate and job                      Result
====================  =====================================  ===========================================
``rtl_eq_t1``         RTL reference of the working tree      refused: parameters on an instance
``rtl_eq_t2``         elaborated working tree                refused: a reg that is not read
``rtl_eq_t3``         synthesized working tree, gates as     equivalent, 15 s
                      cells
``rtl_eq_t4``         synthesized working tree, gates as     equivalent, 15 s
                      enables
``rtl_eq_r1``         ``make rtl-equivalence``               both equivalent, 51 s
``rtl_eq_r2``         ``make rtl-equivalence``, final form   both equivalent, 53 s
``rtl_eq_ctl``        control gate, through                  both equivalent, 122 s
                      ``make rtl-equivalence``
``rtl_eq_t5``         control gate, gates as cells           equivalent, 54 s
``rtl_eq_bad_r1``     ``make rtl-equivalence-bad``           own RTL equivalent, release 1.1 not
                                                             equivalent, 605 s
``rtl_eq_bad_r2``     ``make rtl-equivalence-bad``, final    the same, 625 s
                      form
``rtl_eq_t6``         gate that misses only the rollover     no answer after 1,315 s
                      load, gates as enables
``rtl_eq_t7``         bad case, gates as cells               not equivalent, 555 s
``rtl_eq_bad_ctl``    ``make rtl-equivalence-bad`` with      target fails: both equivalent, 98 s
                      the control gate in the patch
====================  =====================================  ===========================================

The runs ``rtl_eq_t1`` to ``rtl_eq_t7`` were started by hand with the same
script, synthesis and job as the target. Read as cells, the gates gave the same
verdicts as read as enables on the control and on the bad case. In
``rtl_eq_bad_r1`` and ``rtl_eq_bad_r2`` the designs part at ``ds_tx_dm[2]``, and the diagnosis names
the frame gate (``u_uframe_timer.u_frame_gate``) as the suspect. The target
ended with:

::

  rtl equivalence fails on the gate that misses a load, as it must

Release 1.3: the gates against open gates
-----------------------------------------

Release 1.3 changes function, so its RTL no longer equals release 1.1's, and ``make
rtl-equivalence`` now proves the clock gates against the working tree's own RTL. The
reference is that RTL with each ``clock_gate`` replaced by one that passes every edge
(``checks/clock_gates_open.sv``), so that every register loads on its own condition
alone. The netlist, with each gate read as the enable of its flops, must equal that
reference, which holds only if each gate is enabled whenever one of its registers
loads. The gates whose registers have no load condition of their own load by the gate
alone (the FIFO words and pointers, the periodic tables' banks and keys, the TT state
registers of ``hub_sideband`` and ``tt_request``): ``RTL_GATES_KEPT`` keeps these 78 as
cells in the reference, so they are the same on both sides. The proof against the
netlist's own RTL is unchanged.

.. list-table::
   :header-rows: 1
   :widths: 16 42 42

   * - run
     - candidate and job
     - result
   * - ``rtl_eq_r4``
     - ``make rtl-equivalence``, RTL of release 1.2 (commit 1cc6c50)
     - both equivalent, 45 s with synthesis
   * - ``rtl_eq_r5``
     - ``make rtl-equivalence``, RTL of release 1.3 (commit ac38a75)
     - both equivalent, 66 s with synthesis
   * - ``rtl_eq_r6``
     - ``make rtl-equivalence``, RTL of release 1.4 (commit 855b9fd, 250 gates)
     - both equivalent, 63 s with synthesis
   * - ``rtl_eq_r7``
     - ``make rtl-equivalence``, RTL of release 1.5 (commit 1e0152d, 254 gates)
     - both equivalent, 32 s with synthesis
   * - ``rtl_eq_r8``
     - ``make rtl-equivalence``, RTL of release 1.6 (commit 931eb37, 254 gates)
     - both equivalent, 30 s with synthesis
   * - ``rtl_eq_bad_r3``
     - ``make rtl-equivalence-bad``: the microframe timer's count gate misses every SOF after the first
     - own RTL equivalent; against open gates no answer, the search for a relation out of its share at 2,395 s
   * - ``rtl_eq_t8``
     - ``tx_composer``'s gate misses the answer PID
     - own RTL equivalent; against open gates stopped with no answer after 1,600 s
   * - ``rtl_eq_t9``
     - ``packet_rx``'s gate misses the PID of half the packets
     - own RTL equivalent; against open gates stopped with no answer after 1,380 s
   * - ``rtl_eq_t10``
     - ``tt_request``'s latch gate misses the end of a setup
     - own RTL equivalent; against open gates no answer, out of its share at 2,333 s
   * - ``rtl_eq_t11``
     - ``split_handler``'s gate misses the SPLIT token's bytes
     - own RTL equivalent; against open gates stopped with no answer after 1,140 s

Each candidate of ``rtl_eq_t8`` to ``rtl_eq_t11`` was run through the same target
with one file patched, as ``make rtl-equivalence-bad`` does. None ended with a
difference. The target fails on each, because only a proof passes, but
``make rtl-equivalence-bad`` requires a difference, and it fails on ``rtl_eq_bad_r3``.
Every observable effect of these misses needs at least two host packets through the
receive FIFO, and since release 1.3 the lanes start nothing before a second SOF with a
new frame number. Release 1.2's bad case, whose difference needed one SOF, was found
in 605 s.

Release 1.4 adds one gate, in front of the SOF frame number that the microframe timer
holds while the SOF's tick is delayed. The register loads with a good SOF, its own
condition, so it is not among the kept gates. The patch of ``make
rtl-equivalence-bad`` was brought to the delayed events of the release 1.4 timer, with
the same missed load. The target was not run again on release 1.4.

Release 1.5 adds one gate in each serial engine, in front of the receive age, which
counts on its own condition (a receive under way). ``make rtl-equivalence-bad`` was not
run again on release 1.5.

What is not covered
-------------------

A gate that misses a load only deep in the state space is not shown to differ.
In ``rtl_eq_t6`` the missed load needs a lost SOF at microframe 7, and the timer
declares a SOF lost 15,059 cycles after the last tick. The search used up its
share of the wall budget at 1,311 s of 1,800 s with no relation and no trace,
and named the gate as the suspect. The target fails on such a run, because only
a proof passes, but only after the search has spent its budget (3,600 s in the
target).

The proof says nothing about the scan mode (``scan_en`` = 1), the gates'
latches and the enable's timing into them, glitches on clocks and resets, or
the crossings between the clocks. The RTL may power up in whatever state
serves, and an x of the RTL may take any value, so a difference that only an
unreset register or an x could show is not seen. The SRAMs' contents are
outside the proof, which stops at their pins.
