# Gardiner-RSF

Gardiner-RSF is one region-tracked snoop filter slice of the server
processor's I/O die. It sees every coherent request of the eight compute
dies to the memory behind its two DDR5 channels and sends each one straight
to the memory controller, to the one die that holds its 4 KB region, or to
the home agent. Each of its eight banks tracks 2,048 regions in four
256x128 SRAMs and one 256x32 SRAM, 40 SRAMs in all. It is built flat as
`gardiner_rsf` in ASAP7 at 1.1 GHz. This is the base revision; the final
revision, with a victim buffer, comes later on the same outline.

<img src="runs/images/base-routed-eco.png" width="240" alt="Routed base revision">

## Targets and results

Measured on the routed base revision at eight banks (flow of commit
68978e6, `runs/2026-12-23-routed-eco.rst`), and by the whole sign-off run
on it. Slack rests on the SRAMs' typical-only timing, and IR drop on their
typical-only power, so both are estimates.

| Target | Specification | Measured | Run |
| --- | --- | --- | --- |
| Core clock at SS 0.63 V 100 C, setup | 0.909 ns, slack >= 0 | +19.1 ps (sign-off), +13.4 ps (flow) | routed base with ECO |
| Hold at FF (and SS) | slack >= 0 | +6.2 ps (+21.6 ps) sign-off, +7.4 ps (+22.0 ps) flow | routed base with ECO |
| Sustained throughput | 2.0 requests a cycle | 2.00 | sign-off bench check |
| Ingress to memory controller, no contention | at most 8 cycles | 7 cycles | sign-off bench check |
| SLVT share of cells | at most 32% | 22.4% routed, 13.1% synthesized | routed base with ECO |
| Utilization (cells over core less SRAMs) | 54% base | 53.90% scan-inserted at the floorplan, 59.81% routed | routed base with ECO |
| Outline | about 1:1.2, frozen at RTL freeze | core 256.176 x 307.530 um, die 258.336 x 309.690 um (80,004 um2) | frozen |
| Cells | about 80,000 | 100,753 synthesized, 121,541 routed | routed base with ECO |
| Static IR drop | 3% per rail | 1.62% (sign-off, fed at 192 points a net on a 40 um M8 pitch) | routed base with ECO |
| DRC | no class beyond a stock block's | none (162 of 806 windows, as the check samples) | routed base with ECO |
| Router violations | 0 | 0 | routed base with ECO |
| Global-route overflow | 0 before detailed routing | 60 tracks over the adjusted capacity, none over the track capacity (pending) | routed base with ECO |
| Port-register skew | within 30 ps of the mean | +8.3 ps SS, -10.6 ps FF | routed base with ECO |
| Mutants | 26 of 30, 14 of 20 control | 29 of 30, 20 of 20 | bench of e7e9775 |
| Coverage | 90% lines and branches | 99.68% lines, 99.59% branches | bench of e7e9775 |

## RTL freeze

The RTL is frozen at commit bdecf2b. The outline was computed from the base
revision's scan-inserted standard-cell area (16,724.8 um2) by the
specification's rule, 54% of the core less the SRAMs at a height of 1.2
times the width, on the row and site grid: core 256.176 x 307.530 um, die
258.336 x 309.690 um (1.08 um margin), die area 80,004.1 um2. From here on
an RTL change needs a reason from a report, a review finding or a failing
test.

## What is closed and what is open

The base revision is **signed off**: the whole sign-off run on the routed
base (flow of commit 68978e6) gave SIGNOFF PASS, with 28 checks passed and
none open (record of the routed base with the hold ECO).

Closed: the specification, interface and review table (`doc/`), both
protocol models (`make model`), the RTL at full size, the testbench with
twelve runs that all pass, every review finding and protocol-model
counterexample as a test, constraints for the `func` and `shift` modes, and
the flow from synthesis through clock trees, detailed routing, the hold ECO
and the GDS merge, with the floorplan and scan check, the clock report, the
utilization and threshold check, the M7 band check, the routed gate, the
equivalence proof of the routed netlist, the reset check and the scan flush.

Open: the global route is not free of overflow against its adjusted
capacity (60 gcell edges one track over it, none over its track capacity),
although the detailed router closes the design with no violation. It stands
in `signoff/pending` as an item of the project's own gate, with the tries
that missed. The final revision with its victim buffer is not started.

## Known weaknesses

- One mutant survives: a constant of the replacement-word decoder's table
  of unused syndromes. Each unused syndrome needs three or more flipped
  bits, while every write of the replacement word is a fresh codeword with
  at most the one or two flips of `ECC_INJECT`, and a word found
  uncorrectable is written back re-encoded with poison. No test from the
  ports or registers reaches it, and the bench writes no SRAM by backdoor.
- The interface lets a lookup that waits behind other requests to its bank
  be decided on either side of the eviction engine's final write. The
  directed sweeps accept either side there, and the random run keeps
  acknowledgements out of that window.
- No reset lands in each cycle of an ingress or egress transfer; the reset
  sweeps walk the AXI transfers, which are the transfers between clocks.
- The ECC counters' saturation at 0xFFFF is not reached by any run.
- The IR figures of the early grid work are own estimates at an assumed
  activity; the sign-off figures rest on the workload's activity and on the
  SRAMs' typical-only power.

## Using it

The test command, which CI runs on every landing:

    make test

It runs two streams side by side. One is the sign-off command's lock,
design, bench, mutants and coverage checks. The other is the reset check,
then the flow at full size from synthesis through placement, clock trees,
detailed routing, the hold ECO on the routed database and fillers, with a
gate after placement and another on the routed design in both modes
(unconstrained endpoints, macros, supplies, slack at SS and FF, overflow,
router violations, unrouted nets, each miss allowed only when
`signoff/pending` lists it), the floorplan and scan check, the clock
report, the utilization and threshold check, the check of the reserved M7
bands in the final DEF, the sign-off command's early run on the placed DEF,
the equivalence proof of the routed netlist, and the reset check and scan
flush of the routed netlist. Each own check is also run once on a bad input
that it must reject.

Other targets: `make gds` (the GDS merge), `make handoff` (the GDS and the
hand-off views: abstract LEF, SPEF, SDC and a timing model for each
corner, each corner in a session of its own), `make images`,
`make power-sources` (the sign-off feed points), `make model` (protocol
models, outside CI). `make signoff` builds the layout to the GDS and the
views, runs the own checks of the routed design and then the whole
sign-off run, `signoff run signoff/gardiner_rsf.toml`; it runs outside CI
and takes about an hour and a half at twelve cores, most of it in DRC.
`runs/signoff.csv` holds the figures of the last whole run, written by
`signoff run --record`.

Needed tools: the sign-off command `signoff`, which is the project's
sign-off (only SIGNOFF PASS signs the design off), OpenROAD, Verilator,
`jq`, and the team's synthesis, layout, simulation and equivalence tools.
Which tool runs each step, their versions and all their commands are in
`tools/README.rst`.

## Layout of the repository

| Folder | Contents |
| --- | --- |
| `rtl/` | SystemVerilog of the slice |
| `tb/`, `tests/` | testbench and reference model; own checks and their cases |
| `model/` | Murphi protocol models |
| `constraints/` | one SDC for each mode |
| `flow/`, `scripts/` | one layout script a stage; own checks of the flow |
| `signoff/` | sign-off configuration, locked limits, pending list |
| `doc/` | specification, interface, review table, integration notes, protocol models |
| `runs/` | run table and records |
| `tools/` | everything that names the team's tools |
