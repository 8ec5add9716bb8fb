# Takahe-MTT

Takahe-MTT (`takahe_mtt`) is the transaction translator of a four-port USB 2.0 hub on
IHP SG13G2. It takes the hub's high-speed traffic from the PHY's UTMI+ interface,
answers start-splits and complete-splits, and runs the full- and low-speed
transactions on four classic buses, with one translator and two two-port 512x16
SRAMs per downstream port. It is one flat, L-shaped hard block with a 120 MHz core
clock; the PHY and its PLL sit in the notch. The specification is in `doc/`
(`doc/plan.rst` first, then `doc/interface.rst`), the chip's side of the block in
`doc/integration.rst`, and the flow's set-up for the next blocks in
`doc/technology_setup.rst`.

![routed block](doc/layout.png)

The routed block of layout `flow_r47`, which release 1.6 was built from. Flops, clock
gates and SRAMs are coloured by unit: ports 0 to 3 green, yellow, cyan and magenta,
the four serial engines red above their pins on the south edge, the complete-split
matcher purple, the FIFOs and UTMI+ units dark green, and the other units blue. Logic
cells, spares, fill and wires are left out. The grey lines are the TopMetal1 VDD
straps, and the pin marks show the hub controller, reset and scan pins on the west
edge and the UTMI+ pins and clocks on the notch's west edge.

## Releases

| version | commit | release run | layout |
|---|---|---|---|
| 1.0 | dfad58c (built from b0b3ba6; the commits between add records and documents) | `signoff_r18` | `flow_r26` |
| 1.1 | ebddcda (the commits after it add records and documents) | `signoff_r20` | `flow_r28`, the same DEF as `flow_r27` |
| 1.2 | 6577b38 (the commits after it add records and documents, and let `make rtl-equivalence` fetch the history in a shallow clone) | `signoff_r22` | `flow_r31`, the same DEF as `flow_r30` |
| 1.3 | bff7809 (the commits after it add records and documents) | `signoff_r25` | `flow_r36`, the same DEF as `flow_r35` |
| 1.4 | ad90970 (the commits after it add records and documents, and bring the coverage quoted in the density rows of `signoff/pending` to the new layout) | `signoff_r28` | `flow_r39`, the same DEF as `flow_r38` |
| 1.5 | 4d2bbc7 (the commits after it add records and documents, and bring the coverage quoted in the density rows of `signoff/pending` to the new layout) | `signoff_r32` | `flow_r44`, the same DEF as `flow_r43` |
| 1.6 | 859190a (the commits after it add records and documents) | `signoff_r36` | `flow_r48`, the same DEF as `flow_r47` |

Release 1.6 mends two faults of release 1.5's RTL in the lanes, both of which lost or
damaged data on the classic bus, and changes nothing else (`runs/rtl_changes.rst`,
Release 1.6). The serial engine ended a receive once the line had stayed at J for 7
bit times, which is also a bit-stuffing violation at J, so a device packet damaged by
one wrong bit was cut there and the lane drove its retry into the rest of it. A
receive now ends on an idle line only after 16 bit times of J, longer than the 14 that
one wrong bit can give, so such a packet is received to its EOP as an error and the
retry keeps the rest between transactions. And an end chunk of a long isochronous OUT
appended just as the lane took up its entry left the lane following the queue head, so
the packet underran after its bytes, or went out empty with a good CRC16. Every
isochronous OUT is now shown to the lane while it runs, and the lane follows it.
Releases 1.3 to 1.5 mended the faults listed in the same record.

New last parts of the bench runs `errors`, `low_speed` and `periodic_out` fail on
release 1.5's RTL and pass on release 1.6's. In the first two, device answers hold J
for 7 to 13 ones and go on to their EOP (`stuffone:N:j`), and each retry must begin 44
to 45 clk_core cycles (216 to 220 at low speed) after the device's EOP
(`retry=timed`). In `periodic_out`, end chunks are placed one clk_utmi cycle apart
across the lane's take-up of their entry (`ss ... align=`), and each packet must carry
every byte with a good CRC16. The mend adds 16 flops on the free clock, which the
spare groups cannot supply inside the clock tree, so the block was laid out again from
synthesis. No ECO in metal was written for this or any earlier release, so no metal
script or patch is left in the tree. The flow's ECO stage now also repairs hold in
`shift`, since the first layout of the mended RTL (`flow_r46`) failed the fill bound
there (`runs/signoff_r34.rst`).

Its release run `signoff_r36` (`make signoff RELEASE=1` in a clean clone of 859190a
placed beside the locked limits) gave SIGNOFF PASS under the release bars: nothing
pending in the main configuration, and the lock, the goals (the power target among
them) and the record of `signoff_r35` compared. The density configuration ran the
kit's main and density rules and LVS on the same filled GDS and failed only on its rows
in `signoff/pending` (below). All 17 steps of `make signoff` passed, the fill bound
among them. Its layout `flow_r48` has the same DEF as `flow_r47`, on which the record
run `signoff_r35` (`make signoff RECORD=1`) measured the figures in the tables below.

## Targets and results

| target | limit | measured | run |
|---|---|---|---|
| upstream intake with all four classic buses busy | 100% | 100% | bench `workload` |
| complete-split response, token in to first response byte out | at most 16 clk_core cycles | 13 in the workload; 16 at most over every run, with rx_active held 7 cycles | bench |
| workload power, typical corner | at most 24.9 mW, the gating plan's target (Specification, Clock gating), and at least 15% below release 1.1 (30.4 mW) | 23.84 mW, 33.4% below release 1.1 | `signoff_r35` goals |
| clk_core 120 MHz, clk_utmi 60 MHz: setup at the slow corner | met | +0.953 ns `func`, +1.306 ns `shift` | `signoff_r35` |
| hold at the fast corner | met | +0.085 ns `func`, +0.085 ns `shift` | `signoff_r35` |
| setup and hold with the fill tied to ground | met | met: sign-off's worst slack less the largest loss of any endpoint is +0.211 ns of setup (`g_port[3].u_tt_port.u_xact.total_count[3]` loses 0.742 ns) and +0.064 ns of hold | `make fill-bound` in `signoff_r35` |
| port budgets: UTMI+ 6.7 ns, transceivers 4.2 and 4.6 ns, sideband 3.75 ns | met | met in both modes at both corners | `signoff_r35` |
| port registers' clock arrival | within 300 ps of the mean (plan, Clock tree) | 110 ps at most, both clocks at every corner | `signoff_r35` |
| cells (logic, no buffers, ties or spares) | 37,240 planned at PERIODIC_ENTRIES = 6 (plan, Size); bar 60,000 | 38,352, with the gates of release 1.2 and the mends of releases 1.3 to 1.6 | `flow_r47` synthesis |
| starting utilization over the L | 52% | 52.0% (cells with scan flops, and macros) | `flow_r47` synthesis count |
| outline, bounding box | at most 3,870,000 um² | 3,869,985 um² | `signoff_r35` goals |
| static IR drop | 3% per rail | 0.050% (0.60 mV) at the chip's TopMetal2 feed crossings | `signoff_r35` |
| layer RC at global route: mean of nets over 100 um | within 10% | -1.2% | `flow_r47` |
| layer RC at global route: nets within 20% | 95% | 96.3% | `flow_r47` |
| routed, extracted setup slack, before the ECO, against the global-route prediction less its margin | no worse | +0.895 ns against at least +0.765 ns; the ECO, which added hold buffers in `shift`, left the setup slack as it was | `flow_r47` |
| stage margins (synthesis, placement, clock tree, global route) | derived from the record | derived with `flow_r32` in the basis (clock tree 0.350 ns) and judged on layouts outside it: every stage held on `flow_r33`, `flow_r35`, `flow_r38` and `flow_r41`. On `flow_r37`, the first layout of release 1.4's RTL, placement lost 0.229 ns against its 0.100 ns and the clock tree 0.400 ns against its 0.350 ns. On `flow_r43`, the layout of release 1.5, placement lost 0.213 ns against its 0.100 ns. On `flow_r47`, the layout of release 1.6, every stage held, placement with 0.051 ns of its 0.100 ns and the clock tree with 0.228 ns of its 0.350 ns | `runs/stage_margins.csv` |
| `shift` setup in the flow | at least 0.85 ns after the tree, at global route and after the ECO | +1.849, +1.257 and +1.264 ns | `flow_r47` |
| DRC and LVS | clean | clean on the filled GDS: IHP's main rules and LVS in `signoff_r35` and `signoff_r36`, the extra rules on the same layout | `signoff_r35`, `runs/drc_extra.rst` |
| density over the L | the kit's rules | every rule but TM2.c, and the six windows over the notch, which the deck counts as empty (below) | `signoff_r35` density run, `make fill-check` |
| spare cells | 1 to 2% of logic cells, every cell within about 150 um | 760 cells, 1.98%, in 82 groups; 141.1 um at most | `make spare-reach` in `signoff_r35` |
| clock gates beside their flops | within 50 um of the flops' box | 8.2 um at most, 237 of 254 inside the box | `make gate-placement` in `signoff_r35` |
| mutants caught | 26 of 30, 14 of 20 in control | 27 of 30, 18 of 20 in `signoff_r35` and `signoff_r36` | `signoff_r35`, `signoff_r36` |
| coverage of lines and branches | 90% | 97.5%, 90.1% | `signoff_r35` |
| scan shift through all nine chains | every bit | no mismatch | `make scan-shift` in `signoff_r35` |
| no unknown control output after reset | none | none, RTL and netlist | `make four-state` in `signoff_r35` |
| clock gates change no function | proved | proved against the same RTL with every gate open, the gates read as enables | `make rtl-equivalence` (`rtl_eq_r8`) |
| hand-off views read back | within 2% of the period | worst slacks within 1.9 ps of sign-off's in both modes at every corner, model port slacks within 13 ps of the flat ones, SPEFs identical to sign-off's, supply netlist and antenna figures matching | `make handoff-readback` in `signoff_r35` |

The block is flat, so there is no separate flat-timing script: sign-off's timing is
already the flat timing.

## Clock gating

Release 1.1 against release 1.2 (`signoff_r20` against `signoff_r21`; power by kind
from `make power-report` on each run, tree figures from the tree builder's report of
`flow_r28` and `flow_r30`):

| figure | 1.1 | 1.2 |
|---|---|---|
| power of the workload | 35.78 mW | 23.37 mW |
| of which flop clock pins | 24.03 mW | 13.72 mW |
| of which clock tree buffers | 10.70 mW | 8.32 mW |
| of which clock gates | 0.14 mW | 0.47 mW |
| of which flop data, logic, SRAMs and leakage | 0.91 mW | 0.85 mW |
| clock gates | 78 | 249 |
| flops behind a gate, of 8,352 | 3,226 | 5,480 |
| mean share of cycles in which those flops see their clock | 0.44% | 1.28% |
| tree buffers, besides the gates' roots | 1,453 | 1,774 |
| insertion delay at the slow corner, tree builder | 1.281 to 1.510 ns | 1.510 to 1.733 ns |
| skew, tree builder (bound 0.2 ns, reported as met) | 0.229 ns | 0.223 ns |
| clock arrival at the slow corner, sign-off | 1.541 ns | 1.792 ns |
| hold cells after routing | 478 | 535 |
| static IR drop | 0.074% (0.88 mV) | 0.043% (0.52 mV) |
| setup, slow, `func` / `shift` | +0.977 / +0.955 ns | +1.027 / +1.394 ns |
| hold, fast, `func` / `shift` | +0.064 / +0.057 ns | +0.068 / +0.068 ns |
| cell area, utilization of the core | 891,106 um², 41.7% | 906,409 um², 42.1% |

The power target of 24.9 mW was derived group by group from the Liberty energies and
the gates' open shares before the layout was signed off (Specification, Clock gating,
Power target), and sign-off holds the figure to it as a goal. The largest groups left
on the free clock load a new value in every cycle and have no load condition to gate:
the lane's descriptor copies in `tt_port`, the SRAM wrappers' registers, the
microframe timer's copies for the ports and the periodic table's head registers. They
hold 2,899 flops in release 1.6, whose clock pins take 13.6 mW of the 23.8 mW
(`signoff_r35`).

## Hand-off views

`make handoff` builds the views from the routed block and the sign-off run of the
same layout into `build/handoff/`, and `make handoff-readback` reads every one back
in OpenROAD and OpenSTA (`runs/handoff.rst`). `make signoff` does both on its own
layout.

| view | files |
|---|---|
| layout, filled, with the L on 189/0 | `takahe_mtt.gds` |
| abstract of the L | `takahe_mtt.lef` |
| timing models | `takahe_mtt_func_slow.lib`, `_func_typ.lib`, `_func_fast.lib`, `_shift_slow.lib`, `_shift_fast.lib` |
| netlist | `takahe_mtt.v`, and `takahe_mtt_pg.v` with supplies |
| parasitics, sign-off's own | `takahe_mtt_slow.spef` (max RC), `_typ.spef`, `_fast.spef` (min RC) |
| constraints | `takahe_mtt_func.sdc`, `takahe_mtt_shift.sdc` |

The integration notes give the outline, pins, budgets, keep-outs, fill and density
at the seam, supply feed rule, clocks, resets, scan chains and spare cells, and what
the models leave out. The block is filled, so the chip must not fill inside the L,
and the chip meets TopMetal2's global density (TM2.c), since the block draws nothing
on TopMetal2.

## Spare cells

The block holds 82 spare groups (`spare_` prefix) for changes in metal only: 73 on a
308 um by 231 um lattice over the core rows of both arms, round the engines' regions
and along the paths of the ports' nets, and one at each serial engine along the south
edge, each port scheduler and the complete-split matcher. They hold 164 `sg13g2_inv_1`,
82 `sg13g2_buf_2`, 26 `sg13g2_buf_4`, 108 `sg13g2_nand2_1`, 108 `sg13g2_nor2_1`, 82
`sg13g2_a21o_1`, 26 `sg13g2_a22oi_1`, 82 `sg13g2_mux2_1` and 82 `sg13g2_dfrbp_1`, with
216 `sg13g2_tielo` holding their inputs low (layout `flow_r47`). The spare flops stand outside the clock
tree and the scan chains, so a change that adds registers, such as the mends of
releases 1.4 to 1.6, is laid out again from synthesis. A change of logic alone is the
one to be made on them by an ECO stage in metal only. The integration notes (Spare
cells) give the groups' mix and reach.

## Status

Closed: the specification, the protocol models and the design reviews (DR-1 to DR-15,
R1.1-1 to R1.1-5 and R1.2-1 to R1.2-10 in `doc/design_review.rst`); the RTL of every
unit at full size, with the clock gates of release 1.2 and the mends of releases 1.3
to 1.6;
the testbench, its reference model and the reset-domain check; the constraints for
`func` and `shift`; the flow from synthesis to GDS on the L floorplan, with the serial
engines bound under their pins, every SRAM 10 um inside the outline, gates placed
beside their flops, spare groups, metal and front-end fill, the usage-band capacitance
estimate, the two-pass detailed route and the timing of `shift` at every repair stage;
the stage margins derived from the record and judged on layouts outside their basis;
the workload's power report; the chip's supply feed rule; the hand-off views with
sign-off's parasitics; releases 1.0 to 1.6.

Open:

- Three functional cases of release 1.1 read against chapter 11 of the USB 2.0
  specification (F1 to F3 in the review table): the ERR answer to a periodic
  complete-split that matches no entry, the classic frame's start, and six periodic
  entries per port against the host's budget. Releases 1.3 to 1.6 changed function
  only by their mends, none of which touches these cases, and a departure is to be
  changed in metal on the spares.

Pending (`signoff/pending`), all under the density configuration:

- TM2.c, TopMetal2's global density of 25%: the block draws nothing on the chip's
  layer, and the chip meets it.
- AFil.g2 and M1Fil.h to M5Fil.h, six 800 um windows each (five on Metal5), all over
  the notch: the kit's deck counts a window's part outside the L as empty. The rows
  start with 'tool:', and were tried again in `signoff_r35` and `signoff_r36` with the
  same result. The fill check's windows rule stands in and passes, with every window
  inside the L at 31.7% or more on each layer (`flow_r47`). The chip judges these windows with the
  PHY in place.

No locked limit was found to misstate the requirements.

Limited or open, each stated where it applies:

- The mutants are drawn from the RTL's text, so release 1.6's draw differs from
  release 1.5's. In `signoff_r35` and `signoff_r36` mutants 9 (`receiving` of
  `utmi_rx` never reset), 19 (`both_rst_n` stuck at 1) and 23 (`seg_count_q` never
  reset) of the default draw and 105 (`start_q` of the buffers never reset) and 108
  (bit 1 of `FRAME_BITS`) of the control draw survived, the kinds that survived
  before, answered by their assertions or by reasoning (`runs/mutants.rst`). No mutant
  of either draw falls on a line that the mend of release 1.6 changed. Release 1.3's
  mutant 33 (a Clear_TT_Buffer that meets a running transaction no longer discards its
  result) was not drawn this time, and the testbench gap it showed is still open.
- The last part of `errors` sends bad complete-split tokens on answers without data
  bytes and on 2- and 3-byte answers already passed to the transmitter, each followed by
  a data answer. It fails on a change of line 584 of `csplit_matcher.sv` that marks a
  cut after every bad token, so that the next data answer goes out with one byte, and on
  the same line without its `take` term, each applied to a copy of the project
  (`runs/mutants.rst`, After release 1.5); the bench before that part passes both. A
  token that proves bad in the very cycle in which the last byte is taken is met twice
  in that part, at one gap each, and a change of the run's PHY settings can move it off.
  The sign-off command has not drawn the change, so no sign-off run counts it.
- The last parts of `errors` and `low_speed` reach 7 to 13 ones at J, since one stuffed
  zero sent as a one holds J for 13 at most, so a bound of the idle line at 14 or 15
  ones would pass them. Their retry check allows the Interface chapter's 216 to 220
  cycles at low speed, while the RTL gave 219.0 to 219.9 in a scratch sweep of the
  EOP's phase, so a fault that moves that retry up to 3 cycles earlier passes it.
  Retries behind a PRE have no figure and are not timed, and the retries of the other
  runs are not marked for the check.
- The last part of `periodic_out` meets the lane's take of the entry within about 3
  cycles at one or two of its 14 steps on each port, and relies on port 4's entry
  taking table slot 0, the lowest free one, which the bench does not see.
- Branch coverage is 90.1%, just over its bar of 90%, because the gated registers of
  release 1.2 sit in blocks of their own whose branches repeat their conditions.
- The clock-gate proof holds `scan_en` at 0. The 78 gates of release 1.1, whose
  registers load by the gate alone, are cells on both sides, and their enables rest on
  the bench and mutants. `make rtl-equivalence-bad` fails on its own terms: its bad
  case, and four other gates that miss a load, ended or were stopped with no answer
  rather than a difference, because every effect of such a miss needs two host packets
  through the receive FIFO. The proof then fails only by its budget
  (`runs/rtl_equivalence.rst`).
- The flow puts no bound on nets that the fill couples strongly. With the fill
  grounded, sign-off's extraction reads 9.3% more wire capacitance in all, but up to
  84% more on single nets of over 20 fF, and a small cell that drives such a net slows
  by far more than its share. On `flow_r47` the fill bound holds with +0.211 ns of
  setup and +0.064 ns of hold left, while on release 1.4's layout it failed by 0.036 ns
  of setup and on `flow_r46` by 0.0045 ns of `shift` hold (`runs/fill_bound.rst`), so
  its margin depends on the placement of each layout.
- Found with the mends and left as they are, since no fault of releases 1.3 to 1.6
  calls for a change: a Reset_TT whose lane clear meets a SOF still waiting for a busy
  lane cancels that SOF, and a late entry counts in `hc_tt_busy` until the lane drops
  it (`runs/rtl_changes.rst`, Releases 1.3 and 1.4). The receiver does not mark an EOP
  that comes inside a byte, so only the CRC16 refuses such a packet (read in the RTL,
  not run).
- The bench's new part times the lane's return after a K only to within its next
  transfer, not to the bit, and tries K lengths of 8, 35 and 280 clk_core cycles. The
  2^17-cycle abandon, the SE0 bound and every K length from 1 to 400 cycles ran only
  in a scratch probe of one port (`runs/rtl_changes.rst`, Release 1.5).
- Found by that probe and left as they are: a device that goes on toggling without an
  EOP holds its port as babble does, and on a full-speed port the receiver keeps the
  low-speed bit timing of the last transaction through a PRE, so a full-speed K there
  holds the lane until 16 low-speed bit times of J have passed, up to about 1,325
  cycles (the low-speed figure of a scratch bench of the serial engine alone,
  `runs/rtl_changes.rst`, Release 1.6; the PRE case itself was not run again).
- A device packet that holds J for 16 ones or more and then goes on, which takes two
  wrong bits or more, is cut at the 16th one, and the lane's rest counts from there, so
  its next packet can meet the rest of the device's packet (read in the RTL, and the cut
  seen in that scratch bench).
- On `flow_r47` the router warns, at global route and again after the ECO, that
  switching neighbours could move two nets of the raw reset trees by 0.63 and 0.69 of
  the supply (`rst_core_n` and `rst_utmi_n` on their way to the reset synchronizers and
  the OR of both resets). Each is a single wire of about 1.1 to 1.3 mm on Metal2 to
  Metal5 between two slew buffers placed on either side of port 1's SRAMs, which it
  routes round. No sign-off check measures crosstalk, and neither the warning nor a
  cure (a buffer at the SRAM's corner, or wider spacing) was taken further. The
  release 1.5 layout gave no such warning.
- A run whose port hangs waits in its last `sync` beyond the watchdog, so such a run
  ends on the watchdog after its real errors. From the second part of a run, the
  model's tick forecasts leave out the SOFs given with `at=`, which `restart` clears.
- The lanes' SOFs begin 14 to 21 clk_core cycles after the end of the host's SOF, so
  the testbench's limit of 24 leaves 3 cycles.
- A packet cut by a reset of one domain can be damaged, and a packet whose rx_active
  low is sampled at the last clk_utmi edge before rst_utmi_n falls can be lost; the
  next packet is correct (Interface chapter, Resets).
- With the PHY holding rx_active for 8 or more clk_utmi cycles after a token, the
  answer waits for it and the 16-cycle limit cannot hold; the integration notes
  state the PHY requirement.
- Only the serial engines and the hub sideband are bound to regions. Binding the
  upstream units beside their pins, or whole lanes, overflowed the global route
  (`runs/flow_r16.rst`); the plan says where the free units land.
- The bench's twelve runs took 153 s in all in `signoff_r35` and 117 s in
  `signoff_r36`, against 99 s in `signoff_r33` before the new parts of `errors`,
  `low_speed` and `periodic_out` (`periodic_out` 18 s, from 4 to 5 s). `protocol_cases`
  and `periodic_in` are the longest, about or under the 40 s that the sign-off command
  suggests for its repeated runs. `make ci` took 20.9 minutes in a clean clone of commit f8a30f5 (`bash
  .ci/run` with the mutants on 12 cores, 21 of 21 steps passed), of which the bench with
  its mutants took 1,052 s, about the 20 minutes aimed at.
- Activ reaches 35.75% over the L (`flow_r47`) against the kit's global minimum of 35%; the Activ
  fill goes only where no row stands.
- The flow's extractor counts fill on no net and sign-off's does not. The flow's
  records are taken from the block without fill, and the fill's effect is bounded by
  `make fill-bound`, not extracted in sign-off.
- In `shift`, the slow model of `scan_en` gives 0.48 ns more setup slack than the flat
  block, since a model cannot carry the bound without clock latency; the read-back
  prints that port's slack and does not compare it.
- The shift floor of the flow rests on one layout (`flow_r27`). Hold in `shift` is
  repaired only by the ECO stage, with the same 0.05 ns floor as `func`.
- The spare reach ignores obstacles: a fix that must route round an SRAM is longer.
- Flow stages are redone when their inputs' dates change, not when a hook script
  changes; after editing a hook, clear from its stage (`make clean-<stage>`).

RTL freeze was declared at commit 9f32fdb. The changes after it, each called for by
a case of the second review, a failing test, a mutant survivor, the power of release
1.2 or a fault of releases 1.2 to 1.4, are listed in `runs/rtl_changes.rst`. The
testbench changed for release 1.3: it models the receive flops of the transceiver
wrappers and checks the six faults, and each existing run starts with a SOF that only
synchronizes the timer. For release 1.4 it judges every periodic start against its
entry's tick into a+3, and its model takes the tick to reach the lanes 8.5 clk_core
cycles after the clk_utmi edge at which the receive FIFO takes a SOF's end word.
For release 1.5 a frame start that gives a port no SOF or keep-alive within 24 clk_core
cycles fails at that point, and a case can let an idle device drive K (`kpulse`) or
send a bit-stuffing violation at K (`stuffone:N:k`). After release 1.5, `errors` sends
bad complete-split tokens on answers with no data byte left to send. For release 1.6 a
case can send a violation at J (`stuffone:N:j`), time a retry against the rest after
the device's EOP (`retry=timed`), and place a start-split against a packet that a lane
sends (`ss ... align=`).

## Using it

The project needs the `signoff` command (the sign-off checks), OpenROAD-flow-scripts,
OpenSTA, Verilator, rumur, Python 3 and the IHP SG13G2 kit as installed on the build
machine. The tools that run each step, and their versions, are in `tools/README.rst`.

| command | what it does |
|---|---|
| `make ci` | the test command: lint, bench, coverage and mutants, flow through placement, floorplan, spare and gate placement checks, equivalence with the RTL and of the clock gates against open gates, early sign-off, scan shift, four-state and reset-domain checks, the power report's bad cases, documents |
| `make bench` | the testbench runs, as the sign-off command runs them |
| `make place` / `make finish` | the layout through placement, or to GDS, in `build/flow` |
| `make signoff` | layout to GDS, the whole sign-off run with the density configuration beside it, the project's own checks and the hand-off views, outside CI; `RECORD=1` writes the figures to `runs/signoff.csv`, `RELEASE=1` applies the release bars; the verdict printed is each run's SIGNOFF line |
| `make fill-check` / `make fill-bound` / `make spare-reach` | the filled GDS's rules and windowed coverage, the fill's bound on timing, and the reach of the spare groups |
| `make drc-extra` | IHP's extra DRC rules on a layout (`DRC_EXTRA_FLOW`), about an hour |
| `make handoff` / `make handoff-readback` | the hand-off views and their read-back |
| `make rc-correlation RUN=...` / `make rc-classes RUN=...` / `make margin-check RUN=...` | the correlation targets, the nets outside the band by class, and the stage margins |
| `make hold-report` | the worst fast hold path and where hold repair put its delay cells |
| `make power-report` | the workload's power by kind, unit, clock gate and free register group, from a sign-off run |
| `make rtl-equivalence` / `make gate-placement` | the clock gates against the same RTL with every gate open, and the gates' distance from their flops |
| `make setup` / `make setup-check` | the technology set-up from the kit and the committed fits |
| `make pin-table RUN=...` | the pin and chain tables of the integration notes, from a layout |
| `make model` | the protocol models, outside CI |

`.ci/run` installs what it uses and calls `make ci`.
