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

The routed block of layout `flow_r26`. Flops, clock gates and SRAMs are coloured by
unit: ports 0 to 3 green, yellow, cyan and magenta, the four serial engines red
above their pins on the south edge, the complete-split matcher purple, the FIFOs and
UTMI+ units dark green, and the other units blue. Logic cells and wires are left
out. The grey lines are the TopMetal1 VDD straps, and the pin marks show the hub
controller, reset and scan pins on the west edge and the UTMI+ pins and clocks on the
notch's west edge.

## Release 1.0

Release 1.0 is tag `v1.0`. The release run `signoff_r18` (`make signoff RELEASE=1`
in a clean clone of commit b0b3ba6 placed beside the locked limits) built layout
`flow_r26` and gave SIGNOFF PASS under the release bars: nothing pending, the lock
and the outline goal compared, and every main figure within 2% of the record that
run `signoff_r17` (`make signoff RECORD=1`, commit a0c6ad4) wrote beforehand. Both
runs built the same layout (`flow_r25` and `flow_r26` have the same DEF), and the
project's own checks and the hand-off read-back passed in both. IHP's extra DRC
rules ran clean to the end on that layout (`runs/drc_extra.rst`). The commits after
b0b3ba6 add only run records and documents.

## Targets and results

Figures are from the release run `signoff_r18` on layout `flow_r26` (record
`runs/signoff_r18.rst`), unless a row names another run.

| target | limit | measured | run |
|---|---|---|---|
| upstream intake with all four classic buses busy | 100% | 100% | bench `workload` |
| complete-split response, token in to first response byte out | at most 16 clk_core cycles | 13 in the workload; 16 at most over every run, with rx_active held 7 cycles | bench |
| clk_core 120 MHz, clk_utmi 60 MHz: setup at the slow corner | met | +1.027 ns `func`, +2.238 ns `shift` | `signoff_r18` |
| hold at the fast corner | met | +0.082 ns `func`, +0.049 ns `shift` | `signoff_r18` |
| port budgets: UTMI+ 6.7 ns, transceivers 4.2 and 4.6 ns, sideband 3.75 ns | met | met in both modes at both corners | `signoff_r18` |
| cells (logic, no buffers or ties) | about 30,000 | 37,240 at PERIODIC_ENTRIES = 6 | `flow_r26` synthesis |
| starting utilization over the L | 52% | 52.2% (cells with scan flops, and macros) | `flow_r26` synthesis count |
| outline, bounding box | at most 3,870,000 um² | 3,869,985 um² | `signoff_r18` goals |
| static IR drop | 3% per rail | 0.07% (0.79 mV) at the chip's TopMetal2 feed crossings | `signoff_r18` |
| layer RC at global route: mean of nets over 100 um | within 10% | -1.0% | `flow_r26` |
| layer RC at global route: nets within 20% | 95% | 96.6% | `flow_r26` |
| routed, extracted setup slack, before the ECO, against the global-route prediction less its margin | no worse | +1.025 ns against at least +0.751 ns; the ECO changed nothing | `flow_r26` |
| stage margins (synthesis, placement, clock tree, global route) | recorded | every stage within its margin, the margins derived from the record | `runs/stage_margins.csv` |
| DRC and LVS | clean | clean: IHP's main rules and LVS in `signoff_r18`, the extra rules on the same layout | `runs/drc_extra.rst` |
| mutants caught | 26 of 30, 14 of 20 in control | 26 of 30, 17 of 20 | `signoff_r18` |
| coverage of lines and branches | 90% | 97.8%, 96.4% | `signoff_r18` |
| scan shift through all nine chains | every bit | no mismatch | `make scan-shift` in `signoff_r18` |
| no unknown control output after reset | none | none, RTL and netlist | `make four-state` in `signoff_r18` |
| hand-off views read back | within 2% of the period | worst slacks within 6 ps of sign-off's, model port slacks within 43 ps of the flat ones | `runs/handoff.rst` |

The block is flat, so there is no separate flat-timing script: sign-off's timing is
already the flat timing.

## Hand-off views

`make handoff` builds the views from the routed block into `build/handoff/`, and
`make handoff-readback` reads them back in OpenROAD and OpenSTA against a sign-off
report (`runs/handoff.rst`). `make signoff` does both on its own layout.

| view | files |
|---|---|
| layout | `takahe_mtt.gds` |
| abstract of the L | `takahe_mtt.lef` |
| timing models | `takahe_mtt_func_slow.lib`, `_func_typ.lib`, `_func_fast.lib`, `_shift_slow.lib`, `_shift_fast.lib` |
| netlist | `takahe_mtt.v`, and `takahe_mtt_pg.v` with supplies |
| parasitics | `takahe_mtt_slow.spef` (max RC), `_typ.spef`, `_fast.spef` (min RC) |
| constraints | `takahe_mtt_func.sdc`, `takahe_mtt_shift.sdc` |

The integration notes give the outline, pins, budgets, keep-outs, supply feed rule,
clocks, resets and scan chains, and what the models leave out.

## Status

Closed: the specification, the protocol models and both design reviews (DR-1 to
DR-15 in `doc/design_review.rst`); the RTL of every unit at full size; the testbench,
its reference model and the reset-domain check; the constraints for `func` and
`shift`; the flow from synthesis to GDS on the L floorplan, with the serial engines
bound under their pins, every SRAM 10 um inside the outline, the usage-band
capacitance estimate and the two-pass detailed route; the stage margins derived from
the record; the chip's supply feed rule; the hand-off views; release 1.0. Nothing is
pending (`signoff/pending` does not exist), and no locked limit was found to
misstate the requirements.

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
- The cell count, 37,240, is above the plan's "about 30,000"; the sign-off size check
  allows up to 1.5 times the planned count.
- Only the serial engines and the hub sideband are bound to regions. Binding the
  upstream units beside their pins, or whole lanes, overflowed the global route
  (`runs/flow_r16.rst`); the plan says where the free units land.
- The bench's twelve runs take about 70 s, over the 40 s that the sign-off command
  suggests for its repeated runs.
- The hand-off SPEFs come from the flow's extraction, which reads 2 to 4% more wire
  capacitance than sign-off's. The `shift` and typical views were loaded but not
  timed back, and the supply netlist and the LEF's antenna figures were not read
  back (`runs/handoff.rst`).
- Density rules were not run by any DRC run.
- Flow stages are redone when their inputs' dates change, not when a hook script
  changes; after editing a hook, clear from its stage (`make clean-<stage>`).

RTL freeze was declared at commit 9f32fdb. The changes after it, each called for by
a case of the second review, a failing test or a mutant survivor, are listed in
`runs/rtl_changes.rst`.

## Using it

The project needs the `signoff` command (the sign-off checks), OpenROAD-flow-scripts,
OpenSTA, Verilator, rumur, Python 3 and the IHP SG13G2 kit as installed on the build
machine. The tools that run each step, and their versions, are in `tools/README.rst`.

| command | what it does |
|---|---|
| `make ci` | the test command: lint, bench, coverage and mutants, flow through placement, floorplan check, equivalence, early sign-off, scan shift, four-state and reset-domain checks, documents |
| `make bench` | the testbench runs, as the sign-off command runs them |
| `make place` / `make finish` | the layout through placement, or to GDS, in `build/flow` |
| `make signoff` | layout to GDS, the whole sign-off run, the project's own checks and the hand-off views, outside CI; `RECORD=1` writes the figures to `runs/signoff.csv`, `RELEASE=1` applies the release bars |
| `make drc-extra` | IHP's extra DRC rules on a layout (`DRC_EXTRA_FLOW`), about an hour |
| `make handoff` / `make handoff-readback` | the hand-off views and their read-back |
| `make rc-correlation RUN=...` / `make rc-classes RUN=...` / `make margin-check RUN=...` | the correlation targets, the nets outside the band by class, and the stage margins |
| `make hold-report` | the worst fast hold path and where hold repair put its delay cells |
| `make setup` / `make setup-check` | the technology set-up from the kit and the committed fits |
| `make pin-table RUN=...` | the pin and chain tables of the integration notes, from a layout |
| `make model` | the protocol models, outside CI |

`.ci/run` installs what it uses and calls `make ci`.
