# Gardiner-RSF

Gardiner-RSF is one region-tracked snoop filter slice of the server
processor's I/O die. It sees every coherent request of the eight compute
dies to the memory behind its two DDR5 channels and sends each one straight
to the memory controller, to the one die that holds its 4 KB region, or to
the home agent. Each of its eight banks tracks 2,048 regions in four
256x128 SRAMs and one 256x32 SRAM, 40 SRAMs in all. It is built flat as
`gardiner_rsf` in ASAP7 at 1.1 GHz. This is the base revision; the final
revision, with a victim buffer, comes later on the same outline.

<img src="runs/images/base-first-routed.png" width="240" alt="Routed base revision">

## Targets and results

Measured on the routed base revision at eight banks (flow of commit
9f59d9f, `runs/2026-12-23-first-routed.rst`); bench figures from the
sign-off command's bench check on the testbench of commit e3cffc4. Slack
rests on the SRAMs' typical-only timing and is an estimate.

| Target | Specification | Measured | Run |
| --- | --- | --- | --- |
| Core clock at SS 0.63 V 100 C, setup | 0.909 ns, slack >= 0 | +8.7 ps, extracted | first routed base |
| Hold at FF (and SS) | slack >= 0 | +5.9 ps (+14.3 ps), extracted | first routed base |
| Sustained throughput | 2.0 requests a cycle | 2.00 | bench run workload |
| Ingress to memory controller, no contention | at most 8 cycles | 7 cycles | bench run latency |
| SLVT share of cells | at most 32% | 21.8% routed, 13.1% synthesized | first routed base |
| Utilization (cells over core less SRAMs) | 54% base | 53.90% scan-inserted at the floorplan, 60.38% routed | first routed base |
| Outline | about 1:1.2, frozen at RTL freeze | core 256.176 x 307.530 um, die 258.336 x 309.690 um (80,004 um2) | frozen |
| Cells | about 80,000 | 100,753 synthesized, 122,107 routed | first routed base |
| Static IR drop | 3% per rail | VDD 1.77%, VSS 2.06% (sign-off, fed at a 40 um M8 pitch) | first routed base |
| Router violations | 0 | 0 | first routed base |
| Global-route overflow | 0 before detailed routing | 57 tracks (pending) | first routed base |
| Port-register skew | within 30 ps of the mean | +20.0 ps SS, -16.3 ps FF | first routed base |
| Mutants | 26 of 30, 14 of 20 control | 28 of 30, 20 of 20 | bench of e3cffc4 |
| Coverage | 90% lines and branches | 99.68% lines, 99.59% branches | bench of e3cffc4 |

## RTL freeze

The RTL is frozen at commit bdecf2b. The outline was computed from the base
revision's scan-inserted standard-cell area (16,724.8 um2) by the
specification's rule, 54% of the core less the SRAMs at a height of 1.2
times the width, on the row and site grid: core 256.176 x 307.530 um, die
258.336 x 309.690 um (1.08 um margin), die area 80,004.1 um2. From here on
an RTL change needs a reason from a report, a review finding or a failing
test.

## What is closed and what is open

Closed: the specification, interface and review table (`doc/`), both
protocol models (`make model`), the RTL at full size, the testbench with
twelve runs that all pass, every review finding and protocol-model
counterexample as a test, constraints for the `func` and `shift` modes, and
the flow from synthesis through clock trees, detailed routing and the GDS
merge, with the floorplan and scan check, the clock report, the
utilization and threshold check, the routed gate, the equivalence proof of
the routed netlist, the reset check and the scan flush.

Open: the design is **not signed off**. The global route is not free of
overflow, although the detailed router closes the design with no
violation; it stands in `signoff/pending`. A whole sign-off run on the
routed base passed every check that reported before the session ended
(timing in both modes at SS, TT and FF, electrical, IR drop, power, LVS,
equivalence, crossings, structure, grid, routing, bench, gate-level
simulation and coverage), but its DRC, clock and mutant checks had not
reported, so it gave no verdict (record of the first routed base). The reserved M7 bands are
blocked over the core only, so 16 wires cross their ends in the die margin
(`signoff/pending`). The final revision with its victim buffer is not
started.

## Known weaknesses

- Two mutants survive. One drops an owner-forward credit that arrives one
  cycle before a flit while the count is 10 (`rsf_egress_channel.sv`), a
  timing that the bench's traffic never produces; the test that would catch
  it (credits held at 10, one credit swept over the cycles before an
  isolated forwarded flit, flits counted exactly) is not written. The other
  is a constant of the replacement-word decoder's table of unused
  syndromes, which no test reaches from the ports.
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
detailed routing and fillers, with a gate after placement and another on
the routed design in both modes (unconstrained endpoints, macros,
supplies, slack at SS and FF, overflow, router violations, unrouted nets,
each miss allowed only when `signoff/pending` lists it), the floorplan and
scan check, the clock report, the utilization and threshold check, the
sign-off command's early run on the placed DEF, the equivalence proof of
the routed netlist, and the reset check and scan flush of the routed
netlist. Each own check is also run once on a bad input that it must
reject. Other targets: `make gds` (the GDS merge), `make handoff` (the GDS and the
hand-off views: abstract LEF, SPEF, SDC and a timing model for each
corner), `make images`,
`make power-sources` (the sign-off feed points), `make model` (protocol
models, outside CI). The whole sign-off run, `signoff run
signoff/gardiner_rsf.toml`, is made outside CI.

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
