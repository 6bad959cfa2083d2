# Gardiner-RSF

Gardiner-RSF is one region-tracked snoop filter slice of the server
processor's I/O die. It sees every coherent request of the eight compute
dies to the memory behind its two DDR5 channels and sends each one straight
to the memory controller, to the one die that holds its 4 KB region, or to
the home agent. Each of its eight banks tracks 2,048 regions in four
256x128 SRAMs and one 256x32 SRAM, 40 SRAMs in all. It is built flat as
`gardiner_rsf` in ASAP7 at 1.1 GHz. This is the base revision; the final
revision, with a victim buffer, comes later on the same outline.

<img src="runs/images/base-trial-placement.png" width="240" alt="Trial placement of the base revision">

## Targets and results

Measured on the base revision at eight banks. Placement figures are from
the trial placement (commit 00ea259, `runs/2026-12-23-trial-placement.rst`),
bench figures from the testbench's workload and latency runs in the sign-off
command's bench check (commit cdbd95f). Slack rests
on the SRAMs' typical-only timing and is an estimate.

| Target | Specification | Measured | Run |
| --- | --- | --- | --- |
| Core clock at SS 0.63 V 100 C, setup | 0.909 ns, slack >= 0 | +50 ps at placement, +4 ps on global-route parasitics | trial placement |
| Hold at FF | slack >= 0 | not yet timed (no clock tree) | |
| Sustained throughput | 2.0 requests a cycle | 2.00 (on the bar; mix mc 42%, ofw 8%, ha 50%) | bench run workload |
| Ingress to memory controller, no contention | at most 8 cycles | 7 cycles (four at once to four banks: 7, 8, 9, 10) | bench run latency |
| SLVT share of cells | at most 32% | 12.6% placed, 12.2% synthesized | trial placement |
| Utilization (cells over core less SRAMs) | 54% base | 53.95% scan-inserted at the floorplan, 57.5% placed | trial placement |
| Outline | about 1:1.2, frozen at RTL freeze | 257.094 x 308.610 um core (trial) | trial placement |
| Cells | about 80,000 | 103,425 synthesized, 118,733 placed | first synthesis |
| Static IR drop | 3% per rail | not yet run | |
| Global-route overflow | 0 before detailed routing | 587 tracks (pending) | trial placement |

## What is closed and what is open

Closed: the specification, interface and review table (`doc/`), both
protocol models (`make model`), the RTL at full size, constraints for the
`func` and `shift` modes, and the flow through timing-driven placement with
scan, a trial global route, the floorplan and scan check, the equivalence
proof of the placed netlist, the reset check and the scan flush.

Open: clock trees, detailed routing, GDS and the full sign-off run, which
has not been made, so the design is **not signed off**. The trial global
route overflows, the mutant score is 18 of 30 against a bar of 26, and the
ECC run, the reset runs, most eviction directed tests and the protocol
models' counterexamples are not yet in the testbench (see the review table in
`doc/design_review.rst`). The items that are known to miss stand in
`signoff/pending`.

Misses seen in testbench work that has not landed yet, each still to be
settled as a fault of the RTL or of the test:

- With `ha_` credits held and the partner's buffer of 15 full, the bench
  returned 8 more credits; the slice then sent three flits on `ha_` beyond
  the 15 that the partner had room for (first at cycle 5041), while the
  interface says that a credit taking the count past 15 is ignored.
- A back-invalidate acknowledgement at `binv_cpl_` in the same cycle as a
  read of the pending region at `reqN_` is not seen by that read, while the
  interface says that a completion in cycle t is seen by every request from
  cycle t on. Offsets of -3 to -1 and 1 to 10 cycles agree with the
  interface.
- With an uncorrectable flip in a replacement word while an eviction waits,
  `STATUS.EVICTING` stayed 1 after every acknowledgement, and
  `ECC_UNCORRECTED` counted one more operation than the reference model.

## Using it

The test command, which CI runs on every landing:

    make test

It runs the sign-off command's lock, design and bench checks, the reset
check, synthesis and the flow through placement at full size, the gate on
the placed design (unconstrained endpoints, macros, supplies, slack,
overflow, each miss allowed only when `signoff/pending` lists it), the
floorplan and scan check and its bad input, the sign-off command's early
run on the placed DEF, the equivalence proof and the scan flush. Other
targets: `make synth`, `make place`, `make groute`, `make images`,
`make model` (protocol models, outside CI).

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
