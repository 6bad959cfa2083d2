# Gardiner-RSF

Gardiner-RSF is one region-tracked snoop filter slice of the server
processor's I/O die. It sees every coherent request of the eight compute
dies to the memory behind its two DDR5 channels and sends each one straight
to the memory controller, to the one die that holds its 4 KB region, or to
the home agent. Each of its eight banks tracks 2,048 regions in four
256x128 SRAMs and one 256x32 SRAM, 40 SRAMs in all. It is built flat as
`gardiner_rsf` in ASAP7 at 1.1 GHz, in two revisions on one outline, pin
placement and SRAM placement: `base`, and `final`, which adds a victim
buffer of four slots to each bank.

<img src="runs/images/base-routed-layout.png" width="200" alt="Routed base revision"> <img src="runs/images/final-routed-layout.png" width="200" alt="Routed final revision">

The pictures show the routed base (left) and final (right) without their
wiring: placed cells, SRAM outlines, the reserved M7 bands and the pins.

## Targets and results

Both columns come from one run of `make signoff RELEASE=1` in a clean
checkout of commit 2385d5b (record `runs/2026-12-24-release-run.rst`),
which rebuilt both revisions to the same layouts as the base's sign-off
(flow of 68978e6, record `runs/2026-12-23-routed-eco.rst`) and the final's
first build (5f3a31b, record `runs/2026-12-24-final-first.rst`). Slack
rests on the SRAMs' typical-only timing, and IR drop and power on their
typical-only power, so those figures are estimates.

| Target | Specification | Base | Final |
| --- | --- | --- | --- |
| Core clock at SS 0.63 V 100 C, setup | 0.909 ns, slack >= 0 | +19.1 ps | +10.4 ps |
| Hold at FF (and SS) | slack >= 0 | +6.2 ps (+21.6 ps) | +2.7 ps (+5.3 ps) |
| Sustained throughput | 2.0 requests a cycle | 2.00 | 2.00 |
| Ingress to memory controller, no contention | at most 8 cycles | 7 cycles | 7 cycles |
| SLVT share of cells | at most 32% | 22.4% | 19.4% |
| Utilization (cells over core less SRAMs, scan-inserted) | 54% base, 58% final | 53.90% | 57.78% |
| Outline | about 1:1.2, frozen at RTL freeze, at most 80,004.1 um2 | die 258.336 x 309.690 um (80,004.1 um2) | identical (DEF comparison) |
| Pins and SRAM placement | final equal to base | frozen | identical: 1,201 pins, 40 SRAMs |
| Cells | about 80,000 base, 86,000 final | 100,753 synthesized, 121,541 routed | 107,750 synthesized, 131,744 routed |
| Static IR drop | 3% per rail | 1.62% | 1.61% (11.3 mV) |
| Power at TT, workload activity | none | 239 mW (211 mW SRAM) | 242 mW (211 mW SRAM) |
| DRC | no class beyond a stock block's | none (three window draws) | none (three window draws) |
| LVS, equivalence | clean | pass | pass |
| Router violations | 0 | 0 | 0 |
| Global-route overflow | 0 before detailed routing | 60 (route stage), pending | 23 (route stage), pending after three attempts |
| Port-register skew | within 30 ps of the mean | +8.3 / -10.6 ps | +13.0 / -14.1 ps |
| Bench runs | all pass | 12 of 12 | 12 of 12 at 79663a2 (11 of 12 in the release run) |
| Mutants | 26 of 30, 14 of 20 control | 29 of 30, 20 of 20 | 29 of 30, 20 of 20 at 79663a2 |
| Coverage | 90% lines and branches | 99.68%, 99.59% | 99.70%, 99.58% at 79663a2 |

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
live in `rtl/final/` (commit ba4f286) and are selected by
`design-final.json`; every other file is shared. `make REVISION=final`
builds the final. Its floorplan takes the base's pins from
`flow/frozen_pins.tcl`, and `make def-compare` compares the two revisions'
die area, pins and SRAM placement.

## What is closed and what is open

The base revision is **signed off**: its whole sign-off run gave SIGNOFF
PASS (flow of 68978e6). In the release run it passed 28 checks and failed
only the record check, on a bench figure that was new and not yet recorded
(recorded since, commit ca0b182). The final revision is **not signed off**.
In the release run its layout, timing in both modes at every corner, IR
drop, power, DRC, LVS, equivalence, clocks, routing and grid checks all
passed, and it failed bench, coverage, mutants, gatesim and record, all
behind one testbench run: the random run's reference model kept too few
bank states. The bench of commit 79663a2 fixes that, and its bench,
coverage and mutant checks of the final pass (run alone, not yet in a whole
run). That random run with other seeds, however, fails on the final in 6 of
10 seeds, where the base passes them: after a free operation the victim that
the RTL picks follows a replacement word from before three later hits, which
points to a stale pseudo-LRU word in the final's RTL. It is not yet
diagnosed in the RTL, and it alone keeps the final from sign-off. The DEF
comparison of the two revisions passes, and both revisions' hand-off views
build and read alone. **Release 1.0 has not been made.**

Closed: the specification, interface and review tables of both revisions,
with a second review of the final (`doc/`); the protocol models of both
revisions (`make model`); the final's RTL within the 58% budget; both
revisions' flows from synthesis to the GDS and the hand-off views; the
final on the frozen outline, pins and SRAM placement; the final's review
and model cases in the bench; the DRC check of both revisions on two more
window draws; one `make signoff` of both revisions from a clean checkout.

Open:

- The final's suspected pseudo-LRU fault: `+test=random +seed=6
  +verilator+seed+6 +verilator+rand+reset+2` fails on the final (bank 1,
  set 133: the RTL evicts way 2 where the specification's pseudo-LRU gives
  way 6). The signed-off bench runs seed 5 only, which passes.
- A whole sign-off run of the final with the new bench (its bench,
  coverage, mutant and gate-level checks pass alone: gatesim 24 of 24 on
  the release run's netlists).
- Global-route overflow against the adjusted capacity (60 tracks in the
  base's route stage, 23 in the final's, none over the track capacity),
  after three attempts at its hot spots
  (`runs/2026-12-24-overflow-attempts.rst`); the detailed router closes
  both with no violation.
- The release.

## Known weaknesses

- One base mutant survives: a constant of the replacement-word decoder's
  table of unused syndromes, which needs three or more flipped bits that no
  write through the ports or `ECC_INJECT` can store.
- The victim buffers' registers are placed by the placer's wire length,
  not held beside their bank's tracker: in banks 0, 1 and 5 they lie 60 to
  90 um from it. Timing closes with them there. Fencing them into the room
  that the base kept in the bands made the global route overflow by
  thousands of tracks (`runs/2026-12-24-victim-buffer-placement.rst`).
- The final's hold slack at FF is +2.7 ps, the thinnest margin of either
  revision, on a path that the flow's last hold repair judged above its
  margin.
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
and the reset check and scan flush), each also shown rejecting a bad
input. It then compares the two revisions' DEFs (`make def-compare`).

Other targets, each for `REVISION=base` (default) or `REVISION=final`:
`make gds`, `make handoff` (GDS and the hand-off views: abstract LEF,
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
KLayout, `jq`, and the team's synthesis, layout, simulation and
equivalence tools. Which tool runs each step, their versions and all their
commands are in `tools/README.rst`.

## Layout of the repository

| Folder | Contents |
| --- | --- |
| `rtl/`, `rtl/final/` | SystemVerilog of the slice; the final revision's own bank files |
| `tb/`, `tests/` | testbench and reference model; own checks and their cases |
| `model/` | Murphi protocol models of both revisions |
| `constraints/` | one SDC for each mode |
| `flow/`, `scripts/` | one layout script a stage; own checks of the flow |
| `signoff/` | sign-off configuration, locked limits, pending list |
| `doc/` | specification, interface, review tables, integration notes, protocol models |
| `runs/` | run table and records |
| `tools/` | everything that names the team's tools |
