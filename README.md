# ALAMOSA-LPC

ALAMOSA-LPC is the repeater-loopback phase-sensing correlator of a submarine
cable terminal's line-monitoring chip. One block serves one fiber pair and up
to 64 repeaters (about 4,200 km of cable). It sends a PRBS-31 probe to the
modulator driver, correlates every received sample against a 131,072-chip
probe history at each repeater's programmed round-trip delay over 32 lags,
and after each integration of 64 blocks of 256 samples (2.84 ms) sends the
unwrapped phase difference of every span between adjacent repeaters to the
host on a 32-bit AXI4-Stream. It is built in SystemVerilog for IHP SG13G2 at
115.2 MHz on the foundry's approved cell list, as four identical hardened
partitions (`lpc_part`) and a top (`lpc_top`) with 17 SRAM macros.

![Routed top level: four partitions, the hub with the history SRAMs and repeater table, and the spine along the south edge](runs/img/lpc_top_route.png)

**Status: release 1.0, signed off.** Release 1.0 is commit 47a99a1. A
clean checkout of that commit was rebuilt from an empty build folder with
`SIGNOFF_FLAGS=--release make signoff` (run `release-1`), and the sign-off
command gave SIGNOFF PASS with the release bars on `lpc_part` (31 passed)
and on `lpc_top` (32 passed), with the outline goals and the figures of
`runs/signoff.csv`. Every own check and simulation passed in the same run,
and `make handoff` on that build wrote every view with its manifest
(`runs/release_1.0.rst`).

## Targets and results

Figures come from run `release-1` at commit 47a99a1: the sign-off command
on each level and the project's own checks on the same layouts.

| Target | Specification | `lpc_part` | `lpc_top` | Source |
| --- | --- | --- | --- | --- |
| Main clock, setup at slow 1.08 V 125 C, 5% OCV, 260 ps | 8.68 ns, slack >= 0 | +1.378 ns | +1.515 ns | sign-off `slack` |
| Hold, fast corner, 50 ps | slack >= 0 | +0.030 ns | +0.027 ns | sign-off `slack` |
| Scan shift, 25 MHz, setup / hold | slack >= 0 | +30.75 / +0.039 ns | +7.36 / +0.100 ns | sign-off `slack` |
| Flat timing across the hierarchy, both modes, slow and fast | slack >= 0 | setup +1.378 ns, hold +0.027 ns (whole die) | | `make check-flat-timing` |
| APB clock | 50 MHz, asynchronous | | met (in slack) | sign-off `slack`, `crossings` |
| Port budgets (samples, probe 3.5 ns; AXI 4.3 ns; APB 9 ns) | as written | 4.5 ns each side (plan) | as specified | sign-off `sdc` |
| Outline (goal at RTL freeze) | <= 1,011,000 / 6,443,000 um2 | 1,010,661 um2 | 6,442,283 um2 | sign-off `goals` |
| Placed cells | about 82,000 | 16,975 each | 16,419 own | 84,319 in all, sign-off `placement` |
| SRAM macros | 17 | 3 each | 5 | layouts |
| Partition utilization (plan's definition) | 52% +- 2 | 52.3% | | `make check-utilization` |
| Plain channels between partitions | <= 25 um | | 20.16 um | `make check-channels` |
| Static IR drop | 3% per rail (2.0% + 1.0%) | 0.030% | 0.040% (0.069% together) | sign-off `ir`, `make check-ir-share` |
| Hold buffers | < 10% of cell area | 0.79% | 1.21% | `make check-hold-area` |
| Instances outside the approved list, complete routed netlist | 0 | 0 of 45,677 (45 masters) | 0 of 103,859 (52 masters) | `make check-approved-cells` |
| TopMetal2 wide-line spacing | 5 um beside lines over 5 um wide | | no line over 5 um wide (4 um straps) | `make check-topmetal2` |
| Antenna, kit's deck made stricter at diodes | no marker | | none in 31 rules | `make check-antenna-strict` |
| Span records of one integration, 64 repeaters | 63 | 63 | 63 | bench `workload` |
| Coverage, lines / branches | 90% / 90% | 98.4% / 97.2% | 99.2% / 98.2% | sign-off `coverage` |
| Mutants at the release draw, all / control | 85% / 70% | 90% / 85% | 100% / 90% | sign-off `mutants` (main bench only) |
| DRC, LVS | no marker | clean | clean | sign-off `drc`, `lvs` |
| Power on the workload | | 24.9 mW | 115.1 mW (own) | sign-off `power` |

## Release 1.0

Release 1.0 is commit 47a99a1. It hands `lpc_top` with its four `lpc_part`
partitions to chip integration. `make handoff` collects, for each level, the
GDS, the abstract, timing views and parasitics for the slow, typical and
fast corners, the complete routed netlist with and without supply pins, the
logical netlist, standalone constraints for each mode and corner and the
pin order, with the approved cell list and its script. `MANIFEST.tsv` lists
every file with its size, SHA-256, commit and run. The integration notes
([doc/integration.rst](doc/integration.rst)) say what each view serves.

Closed in this release: every target of the table above at both levels,
the outline goals, complete routed netlists for the cell count, flat timing
and scan simulation, per-corner parasitics and views, the stricter antenna
deck, and hand-off constraints that reproduce sign-off's worst slack within
1 ps at every level, mode and corner (`make check-handoff-sdc`, 112 rows).
Open items are listed below; none is a failing check. The commits after
47a99a1 change documents and run records only, apart from a bench change
that was taken out again (21d0406, reverted in 7ae1a09). CI (`.ci/run`)
passed on ba8ab01: 15 passed, 0 failed, in 10 minutes.

## Closed and open

RTL freeze is declared at commit 96e4591, the last change to `rtl/`. Any
later RTL change needs a reason from a report, a review or a failing test,
recorded in `runs/`. The die outlines at freeze are 1036.32 x 975.24 um for
`lpc_part` and 5675.52 x 1135.10 um for `lpc_top` (5:1, the top's own rows
about a fifth full, because the outline follows from the partitions, the
SRAM column and the ratio). The specification's limits hold them as goals.

Closed:

- Specification, reference model, RTL and self-checking testbench; every
  case of the review table has its run (`doc/design_review.rst`).
- Approved cell list, constraints by mode, synthesis, scan (four chains per
  partition and four at the top), clock trees, routing, GDS, views of both
  levels with per-corner parasitics, and the hand-off.
- Sign-off of both levels with the release bars, and the project's own
  checks: flat timing, hold buffers, channels, TopMetal2 spacing, IR share,
  approved cells on the complete netlists, utilization, the stricter antenna
  deck, the hand-off constraints, the four-state run after reset and the
  scan shift through all 20 chains.

Open and known weaknesses:

- At the release draw the sign-off command counts the main bench only, and
  six mutants survive there that the scan-mode extra benches catch outside
  a release: the SRAM enables under `scan_mode` and enables forced on in
  the partition's lag store (`lpc_part` 90% / 85%), and the sample buffer's
  write enable under `scan_mode` (`lpc_top`, control draw). A scan run with
  an SRAM enable watch in the main bench caught them, but the watch is
  bound into the SRAM macros, which the command's `design` check forbids,
  so it was taken out again (`runs/release_1.0.rst`). A port-only test
  needs a reference for an integration whose SRAM accesses a scan window
  held off. Two more survivors no legal input can show (a block start while
  the partition is busy, and a fetch register loaded on an idle cycle),
  reasoning in `runs/mutants.rst`.
- Hold margins are thin: +0.027 ns at the top (the repeater table's write
  data at the fast corner) and +0.030 ns in the partition. With the kit's
  later revision of the cell Liberty (0.1.4 against the layout platform's
  0.1.3) the flat run gives setup +1.051 ns and hold +0.015 ns.
- The strict antenna deck passed with no marker, but the highest ratio read
  with a lowered limit was 199.2 against 200 on a gate of the top's own
  logic (on the layout before per-corner views).
- The sign-off command feeds the IR analysis at each level's own supply
  pins, so the drop figures leave out the chip's grid above the block.
- The hand-off constraints reproduce sign-off at each corner only with that
  corner's file; one file per mode cannot, because the tree latency changes
  with the corner. Pulse width, slew and capacitance are not compared.
- Integration 0 after reset runs on the reset values (64 blocks, disabled),
  so every bench run spends about 330,000 cycles before its first
  configured integration.
- `signoff/pending` is empty, and no limit was found to misstate the
  requirements.

## Building and testing

The test command, which CI runs (`.ci/run`), is

    make ci

It runs the sign-off command's function group (lock, design, bench and
mutants) on both levels, the approved cell list and its failure cases, the
reference model's tests, the cross-check of the RTL against the model, the
full-scale partition run, synthesis of both levels, the partition through
global placement with its checks, equivalence of that netlist with the RTL,
the floorplan check, and early sign-off of both levels. It ends with a line
`N passed, N failed`.

Other targets (`make help` lists them all):

| Target | What it does |
| --- | --- |
| `make synth-part`, `make synth-top` | synthesis of each level (`build/LEVEL/synth.v`) |
| `make place-part`, `make place-top` | floorplan and placement |
| `make layout` | every level to GDS, with the partition's views |
| `make own-checks` | the project's own checks of the targets that sign-off does not measure |
| `make sim-fourstate`, `make sim-scan-part`, `make sim-scan-top` | four-state run after reset, scan shift through every chain |
| `make signoff` | a clean rebuild of every level, the sign-off command on each, and the own checks (`SIGNOFF_FLAGS=--release` for the release bars) |
| `make handoff` | the hand-off views of a routed build with their manifest (`build/handoff/`) |
| `make check-handoff-sdc` | the standalone hand-off constraints timed against the sign-off figures |
| `make check-antenna-strict` | the kit's antenna deck, made stricter at diodes, on the routed top |

`build/` is where everything is made. Nothing in it is committed.

## Tools

The project needs these installed tools:

- the sign-off command `signoff`, which judges each level (configurations in
  `signoff/`, with the specification's locked limits in `signoff/*.limits.toml`);
- the team's synthesis, layout, simulation and equivalence tools, whose
  versions, commands and the steps they run are in [tools/](tools/README.rst);
- OpenROAD-flow-scripts with OpenROAD, KLayout, Verilator, Yosys and Python 3
  with pytest;
- the IHP SG13G2 process kit with its standard cells and SRAM macros.

## Documents

- [doc/plan.rst](doc/plan.rst): the plan, with the partition protocol,
  budgets, clocking and floorplan.
- [doc/interface.rst](doc/interface.rst): ports, registers, records and
  ordering rules, fully enough to verify from.
- [doc/design_review.rst](doc/design_review.rst): the review table.
- [doc/integration.rst](doc/integration.rst): the hand-off views and what
  chip integration needs to know.
- [runs/](runs/): the table of runs (`runs/runs.csv`) and a record of each run
  that decided something.
- [model/](model/README.rst): the bit-exact reference model.
