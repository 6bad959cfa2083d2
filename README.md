# Gardiner-RSF

Gardiner-RSF is one region-tracked snoop filter slice of the server
processor's I/O die. It sees every coherent request of the eight compute
dies to the memory behind its two DDR5 channels and sends each one straight
to the memory controller, to the one die that holds its 4 KB region, or to
the home agent. Each of its eight banks tracks 2,048 regions in four
256x128 SRAMs and one 256x32 SRAM, 40 SRAMs in all. It is built flat as
`gardiner_rsf` in ASAP7 at 1.1 GHz, in two revisions on one outline, pin
placement and SRAM placement: `base`, and `final`, which adds a victim
buffer of four slots to each bank and gates each SRAM's clock with its
bank's SRAM request. Layout A1 of the final (`final-a1`) adds the register
bit `CTRL.RESTORE_DIS` to the final of release 1.2 in the metal and via
layers alone, from the final's spare cells.

<img src="runs/images/base-routed-layout.png" width="200" alt="Routed base revision"> <img src="runs/images/final-routed-layout.png" width="200" alt="Routed final revision">

The pictures show the routed base (left) and final (right) without their
wiring: placed cells, SRAM outlines, the reserved M7 bands and the pins.

## Targets and results

Both columns come from one run of `make signoff RELEASE=1` in a clean
checkout of commit d25e18c, release 1.2 (run record "Release 1.2: spare
clusters and port-register skew"). The base's layout is the one of
releases 1.0 (commit 540df2d) and 1.1 (commit f9e659b). The final gates its
SRAM clocks (run record "Final revision: SRAM clock gates"), and now
carries spare clusters and feeds each SRAM gate through a buffer of its own
(run record "Final revision: spare clusters and the SRAM gates' taps").
**Release 1.3 is commit e88bce2.** One `make signoff RELEASE=1` in a clean
checkout of it gave SIGNOFF PASS for the base, the final's layout A0 and
layout A1, the final with `CTRL.RESTORE_DIS` made in the metal and via
layers alone, with the release bars, and the DEF comparisons passed (run
record "Release 1.3: layout A1 with CTRL.RESTORE_DIS"). Its figures equal
the columns below, which come from release 1.2 for the base and A0, whose
DEFs it rebuilt unchanged, and from A1's own whole sign-off run (run record
"Layout A1: CTRL.RESTORE_DIS in metal"). Slack rests on the SRAMs' typical-only timing, and IR drop and
power on their typical-only power, so those figures are estimates.

| Target | Specification | Base | Final (A0) | Final, layout A1 (release 1.3) |
| --- | --- | --- | --- | --- |
| Core clock at SS 0.63 V 100 C, setup | 0.909 ns, slack >= 0 | +19.1 ps | +19.9 ps (+20.5 ps at release 1.1) | +17.9 ps (the same ingress input paths as A0's worst) |
| Hold at FF (and SS) | slack >= 0 | +6.2 ps (+21.6 ps) | +7.7 ps (+23.3 ps) | +7.7 ps (+23.3 ps) |
| Sustained throughput | 2.0 requests a cycle | 2.00 | 2.00 | 2.00 |
| Ingress to memory controller, no contention | at most 8 cycles | 7 cycles | 7 cycles | 7 cycles |
| SLVT share of cells | at most 32% | 22.4% | 21.5% | 21.5% |
| Utilization (cells over core less SRAMs, scan-inserted) | 54% base, 58% final | 53.90% | 57.84%; 58.75% with the spare cells (floorplan check of the same placement) | as A0: the same cells |
| Outline | about 1:1.2, frozen at RTL freeze, at most 80,004.1 um2 | die 258.336 x 309.690 um (80,004.1 um2) | identical (DEF comparison) | identical (DEF comparison) |
| Pins and SRAM placement | final equal to base | frozen | identical: 1,201 pins, 40 SRAMs | identical |
| Cells | about 80,000 base, 86,000 final | 100,753 synthesized, 121,541 routed | 107,815 synthesized, 137,536 routed (2,288 of them spares) | 108,964 synthesized from the changed RTL; A0's 137,536 cells, 53 of the spares now in use |
| Spare cells (final) | every logic cell within 12 um of each kind, 60 um in the SRAM channels; 1 to 2% of cell area | none | 208 clusters, 2,288 cells, 282.0 um2 (1.4% of the cell area); farthest cells 11.7 and 53.6 um | 53 spares of 22 clusters taken; 2,914 cells now beyond 12 um of a free spare of some kind (pending) |
| Static IR drop | 3% per rail | 1.62% | 0.96% (6.7 mV) | 0.96% (6.7 mV) |
| Power at TT, workload activity | none; final at most 200 mW (goal of release 1.1), no worse than 166.6 mW (release 1.2) | 239.2 mW (211.4 mW SRAM) | 167.0 mW; 166.6 mW at release 1.1, 242.0 mW at release 1.0 | 167.0 mW |
| DRC | no class beyond a stock block's | none (three window draws) | none (the release run's window draw) | none |
| LVS, equivalence | clean | pass | pass | pass (equivalence with the changed RTL) |
| Router violations | 0 | 0 | 0 | 0 (the change's 100 nets) |
| Global-route overflow | 0 before detailed routing | 60 (route stage), pending | 24 (route stage), pending after three attempts | as A0 (only the changed nets routed) |
| Port-register skew of `clk` | sign-off's limit, 5% of the period (45.5 ps) from the mean; final at most 25 ps at SS (goal of release 1.2) | 17.1 ps (sign-off, SS) | 32.7 ps (sign-off, SS; 41.4 ps at release 1.1), over the 25 ps goal | 32.7 ps (sign-off, SS; own clock report 32.7 ps) |
| Bench runs | all pass | 12 of 12 | 12 of 12 | 12 of 12 |
| Mutants | 26 of 30, 14 of 20 control | 29 of 30, 20 of 20 | 29 of 30, 20 of 20 | 29 of 30, 19 of 20; own mutants of the new logic 6 of 6 |
| Coverage | 90% lines and branches | 99.68%, 99.59% | 99.70%, 99.58% | 99.71%, 99.58% |

The cell limit of 160,000 in the sign-off configuration is a ceiling at
twice the first estimate, not a target. The throughput goal of 2.0 requests
a cycle is the specification's `NUM_BANKS`/4 at the eight banks that the
design keeps. The SRAM powers of 2.5 and 0.8 mW are added by sign-off to
each SRAM's Liberty power rather than standing for it, so the IR figures
are pessimistic.

## Revisions and RTL freeze

The base RTL is frozen at commit bdecf2b and is unchanged since. The
outline was computed from the base's scan-inserted cell area (16,724.8
um2) by the specification's rule: core 256.176 x 307.530 um, die 258.336 x
309.690 um. The final revision's bank, decision, tracker and victim buffer
live in `rtl/final/` (commit ba4f286, with the SRAM clock gates of
commit ae36963) and are selected by
`design-final.json`; every other file is shared. `make REVISION=final`
builds the final. Layout A1's changed files live in `rtl/final_a1/` and are
selected by `design-final-a1.json`, beside the released final's, which stay
as they are; `make REVISION=final-a1 finish` builds A1 from the final's
routed database (integration notes, "Metal-only changes"). Its floorplan takes the base's pins from
`flow/frozen_pins.tcl`, and `make def-compare` compares the two revisions'
die area, pins and SRAM placement.

## What is closed and what is open

**Release 1.3 is commit e88bce2**, with the base, the final's layout A0 and
layout A1 **signed off** in one release run from a clean checkout (above).
Before it, **release 1.2 was commit d25e18c**, when both revisions were signed off: one `make signoff RELEASE=1` in a
clean checkout of that commit rebuilt both from synthesis to the GDS and the
hand-off views, passed every own check of each routed design, and gave
SIGNOFF PASS for the base (29 checks) and for the final (29 checks) with the
sign-off command's release bars (`signoff run --release`), and the DEF
comparison of the two revisions passed. The figures above come from that
run. Release 1.2
changes the final alone: it carries 208 spare clusters for changes in the
metal and via layers (specification, "Spare cells (final revision)";
integration notes, "Metal-only changes"), each SRAM clock gate is fed by a
buffer of its own at its tap, which takes the port-register skew at SS from
41.4 ps to 32.7 ps (the goal of 25 ps is missed, see below), and the finish stage writes a digest of the base
layers, which the working build and the release run give alike
(`97fa808a...`). The base is as released at 1.0 and 1.1. Releases 1.0
(commit 540df2d) and 1.1 (commit f9e659b) stay buildable from their
commits; the repository carries no tags.

The final's earlier misses were all in the testbench: its reference model
first kept too few bank states for the random run, and then, with other
random seeds, took requests from two channels in the order of the pins and
so dropped the cancel of a slot that a restore meets in its launch cycle.
Traced in the RTL, the final's victims follow the pseudo-LRU rule; the RTL
did not change (run record "Final random run with other seeds: a
reference-model fault").

Closed: the specification, interface and review tables of both revisions,
with a second review of the final (`doc/`); the protocol models of both
revisions (`make model`); the final's RTL within the 58% budget; both
revisions' flows from synthesis to the GDS and the hand-off views; the
final on the frozen outline, pins and SRAM placement; the final's review
and model cases in the bench; the DRC check of both revisions on two more
window draws; the release runs of both revisions from a clean checkout;
the final's SRAM clock gates with their specification, their review and
the power goal of release 1.1; the final's spare clusters with their plan,
spread check and metal-only procedure, and its port-register skew, in
release 1.2; layout A1, `CTRL.RESTORE_DIS` in the final's metal and via
layers alone, with its specification, review, protocol models, bench cases
and own mutants, its own clock report now agreeing with sign-off, in
release 1.3.

Open:

- Global-route overflow against the adjusted capacity (60 tracks in the
  base's route stage, 24 in the final's, none over the track capacity),
  after three attempts at its hot spots
  (run record "Global-route overflow: three attempts at its hot spots");
  the detailed router closes both with no violation. It is listed in `signoff/pending`.
- The goal of release 1.2 for the final's port-register skew, at most
  25 ps at SS by sign-off, is missed at 32.7 ps (within sign-off's limit of
  45.5 ps), after the tap schemes of run record "Final revision: spare
  clusters and the SRAM gates' taps"; see the known weaknesses below.
- With A1's 53 spares counted as used, 2,914 logic cells outside the SRAM
  channels are farther than 12 um from a free spare of some kind (listed in
  `signoff/pending` as `spare_reach_a1`).
- The design review's second reading of the late change found an older
  fault of the base and the final: the AXI4-Lite port can still accept a
  transfer at the first aclk edges of a core reset, and a write held then
  commits after it. The interface now states the window and a software
  rule, which the bench case reset_core_axi_window checks in all three
  builds; the RTL fix waits for a revision that changes base layers.

## Known weaknesses

- A1's RTL change stands as whole files in `rtl/final_a1/` with a design
  file of their own, not as a patch in `eco/` that make applies to a copy,
  as the requirements describe an ECO; the sign-off command's design
  description then names the changed files, and the released final's files
  stay as they are.
- A1's mapping onto A0 compares the two netlists by random simulation of
  16,384 register states; the proof is the equivalence checks. A1's
  sign-off frozen check counts 12 cells added and 9 removed: the nine spare
  flops renamed after their registers, and three cells that were not
  identified by name (probably the three tie-high cells that A1 connects).
  The base-layer item reports no change.
- A1's ingress input paths read 2.0 ps less setup slack at SS than A0's,
  though their wires are A0's; the cause was not traced.
- The mutants of the new logic are simulated with Verilator, the simulator
  of sign-off's bench check, not with the team's simulator; one mutant
  build takes about 9 minutes.

- The final's power saving rests on the `fakeram` Liberty, which puts all
  of an SRAM's energy on its clock pin with no chip-enable condition, so
  the SRAM saving that sign-off computes is an upper bound for a real
  macro, whose idle-cycle energy is lower but not zero. The drop of the
  other logic's power (SEC-DED decoders) rests on the SRAM simulation
  model too, whose read output goes unknown on a disabled edge and so
  changed in every idle cycle of the ungated workload run. Only the gates'
  own power and the changes of the clock tree and the registers (together
  a rise of about 1 mW) do not rest on the model.
- A use of SRAM read data later than the cycle after its read edge could
  not show in any run of the final, because a stopped SRAM keeps its read
  output. The specification states the rule, and it was checked by
  reading only.
- The flow swaps each SRAM's own clock gate from the RTL's ICGx2 LVT cell
  to the SLVT x5 cell. Equivalence of the routed netlist with the RTL
  covers the swap.

- One base mutant survives: a constant of the replacement-word decoder's
  table of unused syndromes, which needs three or more flipped bits that no
  write through the ports or `ECC_INJECT` can store.
- The bench's random run keeps one seed (5). Seeds 1 to 10 of the final's
  random run were run by hand at 540df2d and pass
  (run record "Final random run with other seeds: a reference-model
  fault"); they are not in CI.
- The reference model accepts a little more than the specification: each
  collected slot gets a free operation of its own in the model, where the
  specification frees every slot collected when the operation was armed.
- The victim buffers' registers are placed by the placer's wire length,
  not held beside their bank's tracker: in banks 0, 1 and 5 they lie 60 to
  90 um from it. Timing closes with them there. Fencing them into the room
  that the base kept in the bands made the global route overflow by
  thousands of tracks (run record "Victim-buffer placement").
- The final's port-register skew at SS is 32.7 ps by sign-off (41.4 ps at
  release 1.1), within the limit of 45.5 ps but over release 1.2's goal of
  25 ps. The worst register, `u_egress.u_mc.port_flit[123]`, is clocked
  through the memory-controller port's own clock gate, below which a BUFx4
  stage takes 60 ps, not below an SRAM gate's tap. The tap schemes were
  judged by the own clock report, which then read +8.9 ps on release 1.2's
  database because it timed a routed stage on placement estimates; it now
  extracts a routed stage as sign-off does and agrees with sign-off within
  0.1 ps on the base, A0 and A1. The tap schemes were not judged again.
- The final's spare clusters stay out of the SRAM channels and their
  mouths, so the channel cells (SRAM interface registers, SEC-DED logic,
  and the egress arbiters' priority registers that the placer puts in the
  replacement tile's channel) are up to 53.6 um from a spare. A metal-only
  change there needs about 111 ps of slack at SS for the longer wires. At
  the 12 um reach a cut through two spares costs about 40 ps at SS, more
  than the worst path's margin, so a change must cut where A0 has slack
  (A1's cuts cost 31 to 110 ps).
- The spare flops are clocked by `clk` from the start, because sign-off
  wants a clock at every register clock pin, and so draw clock power. A
  first layout left their clock pins open and failed sign-off's structure
  and constraint checks (run record "Final revision: spare clusters and the
  SRAM gates' taps").
- The final's pipeline model takes 264 s of its 300 s limit on a loaded
  machine.
- No reset lands in each cycle of an ingress or egress transfer; the reset
  sweeps walk the AXI transfers, which are the transfers between clocks.
- The ECC counters' saturation at 0xFFFF is not reached by any run.

## Using it

The test command, which CI runs on every landing:

    make test

It runs four streams side by side: for each revision, the sign-off
command's lock, design, bench, mutants and coverage checks, and the flow at
full size from synthesis through placement, clock trees, detailed routing,
the hold ECO and fillers, with its own checks (the gate after placement and
on the routed design in both modes, the floorplan and scan check, the clock
report, the utilization and threshold check, the M7 band check, the
sign-off command's early run, the equivalence proof of the routed netlist,
and the reset check and scan flush, and for the final the spare spread
check), each also shown rejecting a bad input. The final's finish stage
also writes the digest of its base layers. It then compares the two revisions' DEFs (`make def-compare`).

Other targets, each for `REVISION=base` (default) or `REVISION=final`:
`make gds`, `make spare-picture` (final), `make handoff` (GDS and the hand-off views: abstract LEF,
Liberty at the slow and fast corners, gate-level netlist, SPEF and an SDC
for each mode, each read alone by `make views-check`), `make picture`,
`make power-sources`, `make frozen-pins`, and `make model` (protocol models,
outside CI). `make signoff` builds both revisions, one after the other,
to the GDS and the views, runs the own checks of each routed design and
each revision's whole sign-off run, then compares the two DEFs. It takes
about three hours at twelve cores; `make signoff-final` (or `signoff-base`)
does one revision, and `RELEASE=1` adds the sign-off command's release
bars.

Needed tools: the sign-off command `signoff`, which is the project's
sign-off (only SIGNOFF PASS signs a design off), OpenROAD, Verilator,
KLayout, `jq`, Python with numpy (the spare spread check), and the team's synthesis, layout, simulation and
equivalence tools. Which tool runs each step, their versions and all their
commands are in `tools/README.rst`.

## Layout of the repository

| Folder | Contents |
| --- | --- |
| `rtl/`, `rtl/final/`, `rtl/final_a1/` | SystemVerilog of the slice; the final revision's own bank files; layout A1's changed files |
| `tb/`, `tests/` | testbench and reference model; own checks and their cases |
| `model/` | Murphi protocol models of both revisions |
| `constraints/` | one SDC for each mode |
| `flow/`, `scripts/` | one layout script a stage; own checks of the flow |
| `signoff/` | sign-off configuration, locked limits, pending list |
| `doc/` | specification, interface, review tables, integration notes, protocol models |
| `runs/` | run table and records |
| `tools/` | everything that names the team's tools |
