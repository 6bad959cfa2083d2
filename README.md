# Gardiner-RSF

Gardiner-RSF is one region-tracked snoop filter slice of the server
processor's I/O die. It sees every coherent request of the eight compute
dies to the memory behind its two DDR5 channels and sends each one straight
to the memory controller, to the one die that holds its 4 KB region, or to
the home agent. Each of its eight banks tracks 2,048 regions in four
256x128 SRAMs and one 256x32 SRAM, 40 SRAMs in all. It is built flat as
`gardiner_rsf` in ASAP7 at 1.1 GHz, in two revisions on one outline, pin
placement and SRAM placement: `base`, and `final`, which adds a victim
buffer of four slots to each bank, gates each SRAM's clock with its bank's
SRAM request, carries spare cells for changes in the metal layers, and has
the register bit `CTRL.RESTORE_DIS`, which turns the victim buffer's
restores off.

<img src="runs/images/base-routed-layout.png" width="200" alt="Routed base revision"> <img src="runs/images/final-routed-layout.png" width="200" alt="Routed final revision">

The pictures show the routed base (left) and final (right) without their
wiring: placed cells, SRAM outlines, the reserved M7 bands and the pins.

## Targets and results

`make signoff RELEASE=1` in a clean checkout of commit ca300cc (release
1.4) rebuilt both revisions from their RTL on the frozen outline, pins and
SRAM placement, with an empty build folder, and the sign-off command gave
**SIGNOFF PASS** for the base and for the final with its release bars
(run record "Release 1.4 from a clean checkout"). Every own check of both
routed designs passed in that run, and so did the DEF comparison. The
columns give the sign-off command's figures of that run, and the flow's own
figures where marked. Slack rests on the SRAMs' typical-only timing, and IR
drop and power on their typical-only power, so those figures are estimates.

| Target | Specification | Base | Final |
| --- | --- | --- | --- |
| Core clock at SS 0.63 V 100 C, setup | 0.909 ns, slack >= 0 | +13.2 ps | +17.4 ps |
| Hold at FF (and SS) | slack >= 0 | +7.6 ps (+22.2 ps) | +3.4 ps (+17.9 ps) |
| Sustained throughput, random regions, at most half to one destination | 2.0 requests a cycle | 2.385 (workload run, 40-cycle memory model, mc_ 41%); half on mc_: mc_ busy in every window cycle on seed 1, idle in up to 9 of 4,000 on other seeds, pending; half each on mc_ and ha_: 1.98000 on seed 1, 1.96875 at the lowest of 128 seeds, pending | 2.385; half on mc_: as the base; half each on mc_ and ha_: 1.98000 on seed 1, 1.96875 at the lowest, pending |
| Ingress to memory controller, no contention | at most 8 cycles | 7 cycles | 7 cycles |
| SLVT share of cells | at most 32% | 23.7% (flow) | 19.7% (flow) |
| Utilization (cells over core less SRAMs, scan-inserted) | 54% base, 58% final | 54.31% | 57.99%; 58.90% with the spare cells |
| Outline | about 1:1.2, frozen at RTL freeze, at most 80,004.1 um2 | die 258.336 x 309.690 um (80,004.1 um2) | identical (DEF comparison) |
| Pins and SRAM placement | final equal to base | frozen | identical: 1,199 signal pins, 40 SRAMs |
| Cells | about 80,000 base, 86,000 final | 101,856 synthesized (flow), 128,477 routed | 108,712 synthesized (flow), 136,819 routed (2,288 of them spares) |
| Spare cells (final) | every logic cell within 12 um of each kind, 60 um in the SRAM channels; 1 to 2% of cell area | none | 208 clusters, 2,288 cells, 282.0 um2 (1.36% of the cell area); farthest cells 11.7 and 53.5 um |
| Static IR drop | 3% per rail | 1.64% (11.5 mV, VDD); 1.63% VSS | 0.97% (6.8 mV, VSS); 0.94% VDD |
| Power at TT, workload activity | none; final at most 200 mW (goal of release 1.1) | 246.5 mW, 212.0 mW of it in the SRAMs | 168.0 mW, 136.9 mW of it in the SRAMs |
| DRC | no class beyond a stock block's | pass (0 judged violations) | pass (0 judged violations) |
| LVS, equivalence | clean | LVS and equivalence pass; equivalence of the routed netlist proved (own) | LVS and equivalence pass; equivalence of the routed netlist proved (own) |
| Router violations | 0 | 0 | 0 |
| Global-route overflow | 0 before detailed routing | 128 in the route stage (76 at the trial), pending | 205 in the route stage (48 at the trial), pending |
| Port-register skew of `clk` | sign-off's limit, 5% of the period (45.5 ps) from the mean; final at most 25 ps at SS (goal of release 1.2) | 16.5 ps at SS | 20.3 ps at SS, within the 25 ps goal |
| Bench runs | all pass | 16 of 16 items; gate-level 24 of 24 | 16 of 16 items; gate-level 24 of 24 |
| Mutants | 26 of 30, 14 of 20 control | 28 of 30, 20 of 20 | 28 of 30, 19 of 20 |
| Coverage | 90% lines and branches | 99.69% lines, 99.60% branches | 99.71% lines, 99.60% branches |

The cell limit of 160,000 in the sign-off configuration is a ceiling at
twice the first estimate, not a target. The throughput goal of 2.0 requests
a cycle is the specification's `NUM_BANKS`/4 at the eight banks that the
design keeps. The sign-off figure `requests_per_cycle` comes from the
workload run's part with the specification's 40-cycle memory model, where
full trackers send about 18% of the direct requests to home and `mc_`
takes about 41% of the requests; the part with exactly half on `mc_`
checks that `mc_` carries a flit in every cycle, and the part with half on
each of `mc_` and `ha_` falls short (below). The SRAM powers of 2.5 and
0.8 mW are added by sign-off to each SRAM's Liberty power rather than
standing for it, so the IR figures are pessimistic. Power rests on the
workload run's activity, which holds random traffic at 2.0 and 2.4
requests a cycle.

## Revisions and RTL freeze

The outline was computed at RTL freeze (commit bdecf2b) from the base's
scan-inserted cell area (16,724.8 um2) by the specification's rule: core
256.176 x 307.530 um, die 258.336 x 309.690 um. It, the pins and the SRAM
placement are frozen. The base's RTL has changed since for the AXI4-Lite
port at a core reset and the egress arbitration, which moves its
scan-inserted area to 16,851.2 um2 (54.31%). The final revision's own files
(bank, decision, tracker, victim buffer, and the top level and register
files with `CTRL.RESTORE_DIS`) live in `rtl/final/` and are selected by
`design-final.json`; every other file is shared. `make REVISION=final`
builds the final. Its floorplan takes the base's pins from
`flow/frozen_pins.tcl`, and `make def-compare` compares the two revisions'
die area, pins and SRAM placement.

## What is closed and what is open

Release 1.4 is not signed off, because the targets of `throughput_half`
and `groute_overflow` are missed and stay listed in `signoff/pending`
(below, under Open). The SIGNOFF PASS of its release run stands, since the
sign-off command measures neither figure against its target.
Release 1.3 was commit e88bce2 (the base, the final's layout A0 and layout
A1), release 1.2 commit d25e18c, 1.1 commit f9e659b and 1.0 commit 540df2d;
each stays buildable from its commit, since the repository carries no tags.

Closed: the specification, interface and review tables of both revisions
(`doc/`); the protocol models of both revisions (`make model`); the
AXI4-Lite port, which takes no transfer while the core logic is in reset
(review finding R1); the egress arbiters, which serve stalled banks first;
the final's victim buffer, SRAM clock gates, spare clusters and
`CTRL.RESTORE_DIS` in its RTL; both revisions' flows from synthesis to the
GDS and the hand-off views; the final on the frozen outline, pins and SRAM
placement.

Open:

- Global-route overflow against the adjusted capacity (128 tracks in the
  base's route stage, 205 in the final's, none over the track capacity),
  after three attempts at its hot spots (run record "Global-route
  overflow: three attempts at its hot spots"); the detailed router closes
  both with no violation. It is listed in `signoff/pending` with those
  figures, and the overflow check fails above them.
- Throughput with half of the requests to each of two destinations: every
  bank's output queue is one FIFO in decision order, so `mc_` idles whenever
  no bank's head is for it. With requests taken in turns over the four
  channels, half to home and half direct, the output ports carry 1.96875
  requests a cycle at the lowest of 128 seeds (1.98000 on the workload run's
  seed 1) against 2.0 (review finding T1), and with half on `mc_` alone
  `mc_` idles in up to 9 of 4,000 cycles (T2). A queue for each destination
  in every bank would mend it, and the final's 58% budget has no room for
  its multiplexers. Both figures are listed in `signoff/pending` as
  `throughput_half`, and the workload run fails beyond them.

## Known weaknesses

- Survivors of the sign-off command's mutants: a constant of the
  replacement-word decoder's table of unused syndromes, which needs three
  or more flipped bits that no write through the ports or `ECC_INJECT` can
  store; the second flop of the core reset synchronizer taken out of the
  port's pending flag, which changes the port only for a `rst_n` pulse of
  one cycle, shorter than the 8 cycles that the interface requires; and, in
  the final's control draw, a steering arbiter whose priority returns to
  channel 0 after an idle cycle, which changes only the order of requests
  that reach one bank from two channels at once, which the interface leaves
  free.
- The bench changes `rst_n` at a `clk` edge in some reset tasks, which
  Verilator runs as if blocking, so the slice sees those resets one edge
  earlier than the bench counts; reset_core_axi_port changes `rst_n`
  between edges and counts exactly.
- A write committed just before a core reset but answered after it still
  updates the bench's copy of `CTRL`, which the reset then clears; no case
  reads `CTRL` before the next write.
- The own mutants, of `CTRL.RESTORE_DIS` and of the AXI4-Lite port's
  capture, are simulated with Verilator, the simulator of sign-off's bench
  check, not with the team's simulator. The port's mutants mutate the
  final's register file only; the base's copy of the same lines was mutated
  by hand (run record "The AXI4-Lite port's capture at the handshake").
- The final's power saving rests on the `fakeram` Liberty, which puts all
  of an SRAM's energy on its clock pin with no chip-enable condition, so
  the SRAM saving that sign-off computes is an upper bound for a real
  macro.
- A use of SRAM read data later than the cycle after its read edge could
  not show in any run of the final, because a stopped SRAM keeps its read
  output. The specification states the rule, and it was checked by
  reading only.
- The flow swaps each SRAM's own clock gate from the RTL's ICGx2 LVT cell
  to the SLVT x5 cell. Equivalence of the routed netlist with the RTL
  covers the swap.
- The bench's random run keeps one seed (5), and the workload run seed 1;
  the throughput figures of other seeds come from runs outside sign-off.
- The reference model accepts a little more than the specification: each
  collected slot gets a free operation of its own in the model, where the
  specification frees every slot collected when the operation was armed.
- The victim buffers' registers are placed by the placer's wire length,
  not held beside their bank's tracker. Timing closes with them there.
- The final's spare clusters stay out of the SRAM channels and their
  mouths, so the channel cells are up to 53.5 um from a spare. At the 12 um
  reach a cut through two spares costs about 40 ps at SS (release 1.3's
  cuts cost 31 to 110 ps), more than the worst path's margin, so a change
  must cut where the layout has slack.
- The spare flops are clocked by `clk` from the start, because sign-off
  wants a clock at every register clock pin, and so draw clock power.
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
on the routed design in both modes, the route stage's overflow against its
listed figure, the floorplan and scan check, the clock report, the utilization and threshold check, the M7 band check, the
sign-off command's early run, the equivalence proof of the routed netlist,
and the reset check and scan flush, and for the final the spare spread
check, and the own mutants of `CTRL.RESTORE_DIS` and of the AXI4-Lite
port's capture of address and data), each also shown rejecting a bad input
(the port's mutants are judged by the same script as those of
`CTRL.RESTORE_DIS`, whose bad case runs). The final's finish stage also writes the digest of
its base layers. It then compares the two revisions' DEFs (`make
def-compare`).

Other targets, each for `REVISION=base` (default) or `REVISION=final`:
`make gds`, `make spare-picture` (final), `make handoff` (GDS and the hand-off views: abstract LEF,
Liberty at the slow and fast corners, gate-level netlist, SPEF and an SDC
for each mode, each read alone by `make views-check`), `make picture`,
`make power-sources`, `make frozen-pins`, and `make model` (protocol models,
outside CI). `make signoff` builds both revisions, one after the other,
to the GDS and the views, runs the own checks of each routed design and
each revision's whole sign-off run, then compares the two DEFs. It needs
the machine's memory to itself, because beside other work the
out-of-memory killer can end it; `make signoff-final` (or `signoff-base`)
does one revision, and `RELEASE=1` adds the sign-off command's release
bars. Layout A1's metal-only stage (`REVISION=final-a1`), which made
release 1.3, is no longer built; its scripts stay in the tree and run at
commit 88c3a05 (`tools/README.rst`, "Layout A1").

Needed tools: the sign-off command `signoff`, which is the project's
sign-off (only SIGNOFF PASS signs a design off), OpenROAD, Verilator,
KLayout, `jq`, `tclsh`, Python with numpy (the spare spread check), and the team's synthesis, layout, simulation and
equivalence tools. Which tool runs each step, their versions and all their
commands are in `tools/README.rst`.

## Layout of the repository

| Folder | Contents |
| --- | --- |
| `rtl/`, `rtl/final/` | SystemVerilog of the slice; the final revision's own files |
| `tb/`, `tests/` | testbench and reference model; own checks and their cases |
| `model/` | Murphi protocol models of both revisions |
| `constraints/` | one SDC for each mode |
| `flow/`, `scripts/` | one layout script a stage; own checks of the flow |
| `signoff/` | sign-off configuration, locked limits, pending list |
| `doc/` | specification, interface, review tables, integration notes, protocol models |
| `runs/` | run table and records |
| `tools/` | everything that names the team's tools |
