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

The routed block of layout `flow_r27`, which release 1.1 was built from. Flops, clock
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

Release 1.1 carries its own fill, is held to the kit's density rules, holds spare
cells for changes in metal only, and hands over the parasitics that sign-off timed.
Its release run `signoff_r20` (`make signoff RELEASE=1` in a clean clone placed
beside the locked limits) gave SIGNOFF PASS under the release bars: nothing pending
in the main configuration, the lock and the outline goal compared, and every main
figure within 2% of the record that run `signoff_r19` (`make signoff RECORD=1`)
wrote from the same layout. In the same run the density configuration ran the kit's
main and density rules and LVS on the same filled GDS, and failed only on its rows
in `signoff/pending` (below). IHP's extra DRC rules ran clean on the same layout
(`runs/drc_extra.rst`). Figures below are from `signoff_r20` unless a row names
another run.

## Targets and results

| target | limit | measured | run |
|---|---|---|---|
| upstream intake with all four classic buses busy | 100% | 100% | bench `workload` |
| complete-split response, token in to first response byte out | at most 16 clk_core cycles | 13 in the workload; 16 at most over every run, with rx_active held 7 cycles | bench |
| clk_core 120 MHz, clk_utmi 60 MHz: setup at the slow corner | met | +0.977 ns `func`, +0.955 ns `shift` | `signoff_r20` |
| hold at the fast corner | met | +0.064 ns `func`, +0.057 ns `shift` | `signoff_r20` |
| setup and hold with the fill tied to ground | met | +0.307 ns of setup and +0.038 ns of hold left after the largest loss of any endpoint | `runs/fill_bound.rst` |
| port budgets: UTMI+ 6.7 ns, transceivers 4.2 and 4.6 ns, sideband 3.75 ns | met | met in both modes at both corners | `signoff_r20` |
| cells (logic, no buffers, ties or spares) | 37,240 planned at PERIODIC_ENTRIES = 6 (plan, Size); bar 60,000 | 37,240 | `flow_r28` synthesis |
| starting utilization over the L | 52% | 52.2% (cells with scan flops, and macros) | `flow_r28` synthesis count |
| outline, bounding box | at most 3,870,000 um² | 3,869,985 um² | `signoff_r20` goals |
| static IR drop | 3% per rail | 0.074% (0.88 mV) at the chip's TopMetal2 feed crossings | `signoff_r20` |
| layer RC at global route: mean of nets over 100 um | within 10% | -1.1% | `flow_r28` |
| layer RC at global route: nets within 20% | 95% | 96.4% | `flow_r28` |
| routed, extracted setup slack, before the ECO, against the global-route prediction less its margin | no worse | +0.932 ns against at least +0.560 ns; the ECO found nothing to repair | `flow_r28` |
| stage margins (synthesis, placement, clock tree, global route) | recorded | the clock tree lost 0.109 ns against its margin of 0.100 ns, the other stages stayed within theirs | `runs/stage_margins.csv` |
| DRC and LVS | clean | clean on the filled GDS: IHP's main rules and LVS in `signoff_r20`, the extra rules on the same layout | `runs/drc_extra.rst` |
| density over the L | the kit's rules | every rule but TM2.c, and the six windows over the notch, which the deck counts as empty (below) | `signoff_r20` density run, `make fill-check` |
| spare cells | 1 to 2% of logic cells, every cell within about 150 um | 728 cells, 1.95%, in 77 groups; 139.4 um at most | `make spare-reach` |
| mutants caught | 26 of 30, 14 of 20 in control | 26 of 30, 17 of 20 | `signoff_r20` |
| coverage of lines and branches | 90% | 97.8%, 96.4% | `signoff_r20` |
| scan shift through all nine chains | every bit | no mismatch | `make scan-shift` in `signoff_r20` |
| no unknown control output after reset | none | none, RTL and netlist | `make four-state` in `signoff_r20` |
| hand-off views read back | within 2% of the period | worst slacks within 1.3 ps of sign-off's in both modes at every corner, model port slacks within 44 ps of the flat ones, SPEFs identical to sign-off's, supply netlist and antenna figures matching | `runs/handoff.rst` |

The block is flat, so there is no separate flat-timing script: sign-off's timing is
already the flat timing.

What the spares and the fill cost against release 1.0 (`signoff_r18` against
`signoff_r20`):

| figure | 1.0 | 1.1 |
|---|---|---|
| setup, slow, `func` / `shift` | +1.027 / +2.238 ns | +0.977 / +0.955 ns |
| hold, fast, `func` / `shift` | +0.082 / +0.049 ns | +0.064 / +0.057 ns |
| power of the workload | 35.9 mW | 35.8 mW |
| static IR drop | 0.066% (0.79 mV) | 0.074% (0.88 mV) |
| cell area, utilization of the core | 881,054 um², 41.4% | 891,106 um², 41.7% |

The `shift` setup slack is now set by `rst_core_n`'s one-period bound to port 3's
serial engine at the east end (7.08 ns through its buffer tree). The flow times only
`func`, where the reset enters through its synchronizers, so its repair does not see
this bound. On 1.0 the worst `shift` path held 2.24 ns. The spares and the rows cut
short of the notch moved the placement, and the cause was not isolated further.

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

The block holds 77 spare groups (`spare_` prefix) for changes in metal only: 68 on a
308 um by 231 um lattice over the core rows of both arms, and one at each serial
engine along the south edge, each port scheduler and the complete-split matcher.
They hold 154 `sg13g2_inv_1`, 77 `sg13g2_buf_2`, 28 `sg13g2_buf_4`, 105
`sg13g2_nand2_1`, 105 `sg13g2_nor2_1`, 77 `sg13g2_a21o_1`, 28 `sg13g2_a22oi_1`, 77
`sg13g2_mux2_1` and 77 `sg13g2_dfrbp_1`, with 210 `sg13g2_tielo` holding their
inputs low. The next change of function is to be made on them by an ECO stage in
metal only. The integration notes (Spare cells) give the groups' mix and reach.

## Status

Closed: the specification, the protocol models and the design reviews (DR-1 to DR-15
and R1.1-1 to R1.1-5 in `doc/design_review.rst`); the RTL of every unit at full size;
the testbench, its reference model and the reset-domain check; the constraints for
`func` and `shift`; the flow from synthesis to GDS on the L floorplan, with the
serial engines bound under their pins, every SRAM 10 um inside the outline, spare
groups, metal and front-end fill, the usage-band capacitance estimate and the
two-pass detailed route; the stage margins derived from the record; the chip's
supply feed rule; the hand-off views with sign-off's parasitics; releases 1.0 and 1.1.

Pending (`signoff/pending`), all under the density configuration:

- TM2.c, TopMetal2's global density of 25%: the block draws nothing on the chip's
  layer, and the chip meets it.
- AFil.g2 and M1Fil.h to M5Fil.h, six 800 um windows each (five on Metal5), all over
  the notch: the kit's deck counts a window's part outside the L as empty. The rows
  start with 'tool:'. The fill check's windows rule stands in and passes, with every
  window inside the L at 30.4% or more on each layer. The chip judges these windows
  with the PHY in place.

No locked limit was found to misstate the requirements.

Limited or open, each stated where it applies:

- Four mutants of the default draw (10, 19, 24, 30) and three of the control draw
  (103, 104, 107) survive. By the reasoning in `runs/mutants.rst` no port shows them
  in legal use, and each stands with an RTL assertion of the invariant that the
  reasoning rests on; none was proved equivalent.
- A packet cut by a reset of one domain can be damaged; the next packet is correct
  (Interface chapter, Resets).
- With the PHY holding rx_active for 8 or more clk_utmi cycles after a token, the
  answer waits for it and the 16-cycle limit cannot hold; the integration notes
  state the PHY requirement.
- Only the serial engines and the hub sideband are bound to regions. Binding the
  upstream units beside their pins, or whole lanes, overflowed the global route
  (`runs/flow_r16.rst`); the plan says where the free units land.
- The bench's twelve runs take about 80 s, over the 40 s that the sign-off command
  suggests for its repeated runs.
- Activ reaches 35.6% over the L against the kit's global minimum of 35%; the Activ
  fill goes only where no row stands.
- The flow's extractor counts fill on no net and sign-off's does not. The flow's
  records are taken from the block without fill, and the fill's effect is bounded by
  `make fill-bound`, not extracted in sign-off.
- In `shift`, the slow model of `scan_en` gives 0.58 ns more setup slack than the
  flat block, since a model cannot carry the bound without clock latency; the
  read-back prints that port's slack and does not compare it.
- On `flow_r27` the clock tree lost 0.109 ns of setup slack against its stage margin
  of 0.100 ns. The margins were not derived again for release 1.1, and the routed
  block still met the global route's prediction less its margin.
- The spare reach ignores obstacles: a fix that must route round an SRAM is longer.
- Flow stages are redone when their inputs' dates change, not when a hook script
  changes; after editing a hook, clear from its stage (`make clean-<stage>`).

RTL freeze was declared at commit 9f32fdb. The changes after it, each called for by
a case of the second review, a failing test or a mutant survivor, are listed in
`runs/rtl_changes.rst`. The RTL and the testbench did not change for release 1.1.

## Using it

The project needs the `signoff` command (the sign-off checks), OpenROAD-flow-scripts,
OpenSTA, Verilator, rumur, Python 3 and the IHP SG13G2 kit as installed on the build
machine. The tools that run each step, and their versions, are in `tools/README.rst`.

| command | what it does |
|---|---|
| `make ci` | the test command: lint, bench, coverage and mutants, flow through placement, floorplan check, equivalence, early sign-off, scan shift, four-state and reset-domain checks, documents |
| `make bench` | the testbench runs, as the sign-off command runs them |
| `make place` / `make finish` | the layout through placement, or to GDS, in `build/flow` |
| `make signoff` | layout to GDS, the whole sign-off run with the density configuration beside it, the project's own checks and the hand-off views, outside CI; `RECORD=1` writes the figures to `runs/signoff.csv`, `RELEASE=1` applies the release bars; the verdict printed is each run's SIGNOFF line |
| `make fill-check` / `make fill-bound` / `make spare-reach` | the filled GDS's rules and windowed coverage, the fill's bound on timing, and the reach of the spare groups |
| `make drc-extra` | IHP's extra DRC rules on a layout (`DRC_EXTRA_FLOW`), about an hour |
| `make handoff` / `make handoff-readback` | the hand-off views and their read-back |
| `make rc-correlation RUN=...` / `make rc-classes RUN=...` / `make margin-check RUN=...` | the correlation targets, the nets outside the band by class, and the stage margins |
| `make hold-report` | the worst fast hold path and where hold repair put its delay cells |
| `make setup` / `make setup-check` | the technology set-up from the kit and the committed fits |
| `make pin-table RUN=...` | the pin and chain tables of the integration notes, from a layout |
| `make model` | the protocol models, outside CI |

`.ci/run` installs what it uses and calls `make ci`.
