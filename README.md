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

**Status: signed off.** `make signoff` at commit aff4e3d rebuilt every
level from a clean build folder to GDS, and the sign-off command gave
SIGNOFF PASS on `lpc_part` and on `lpc_top`, with its figures within 2% of
`runs/signoff.csv`; every own check and simulation passed in the same run
(`runs/signoff_first.rst`).

## Targets and results

Figures come from the `make signoff` run at commit aff4e3d (the sign-off
command on each level and the project's own checks on the same layouts),
which equal those of the first sign-off runs at 26b10e6 and 4c0d201. The
records are in `runs/signoff_first.rst`.

| Target | Specification | `lpc_part` | `lpc_top` | Source |
| --- | --- | --- | --- | --- |
| Main clock, setup at slow 1.08 V 125 C, 5% OCV, 260 ps | 8.68 ns, slack >= 0 | +1.275 ns | +1.180 ns | sign-off `slack` |
| Hold, fast corner, 50 ps | slack >= 0 | +0.043 ns | +0.051 ns | sign-off `slack` |
| Scan shift, 25 MHz, setup / hold | slack >= 0 | +30.6 / +0.043 ns | +6.96 / +0.065 ns | sign-off `slack` |
| Flat timing across the hierarchy, both modes, slow and fast | slack >= 0 | setup +0.974 ns, hold +0.031 ns (whole die) | | `make check-flat-timing` |
| APB clock | 50 MHz, asynchronous | | met (in slack) | sign-off `slack`, `crossings` |
| Port budgets (samples, probe 3.5 ns; AXI 4.3 ns; APB 9 ns) | as written | 4.5 ns each side (plan) | as specified | sign-off `sdc` |
| Placed cells | about 82,000 | 16,888 each | 16,668 own | 84,220 in all, sign-off `placement` |
| SRAM macros | 17 | 3 each | 5 | layouts |
| Partition utilization (plan's definition) | 52% +- 2 | 52.1% | | `make check-utilization` |
| Plain channels between partitions | <= 25 um | | 20.16 um | `make check-channels` |
| Static IR drop | 3% per rail (2.0% + 1.0%) | 0.032% | 0.051% (0.083% together) | sign-off `ir`, `make check-ir-share` |
| Hold buffers | < 10% of cell area | 0.78% | 2.25% | `make check-hold-area` |
| Instances outside the approved list | 0 | 0 (40 masters) | 0 (47 masters) | `make check-approved-cells` |
| TopMetal2 wide-line spacing | 5 um beside lines over 5 um wide | | no line over 5 um wide (4 um straps) | `make check-topmetal2` |
| Span records of one integration, 64 repeaters | 63 | 63 | 63 | bench `workload` |
| Coverage, lines / branches | 90% / 90% | 98.4% / 97.2% | 99.2% / 98.4% | sign-off `coverage` |
| Mutants, all / control | 85% / 70% | 100% / 95% | 100% / 95% | sign-off `mutants`, with the scan-mode benches |
| DRC, LVS | no marker | clean | clean | sign-off `drc`, `lvs` |
| Power on the workload | | 24.6 mW | 114.2 mW (own) | sign-off `power` |

## Closed and open

RTL freeze is declared at commit 96e4591, the last change to `rtl/`. Any
later RTL change needs a reason from a report, a review or a failing test,
recorded in `runs/`. The die outlines at freeze are 1036.32 x 975.24 um for
`lpc_part` (52.1% utilization by the plan's definition) and 5675.52 x
1135.10 um for `lpc_top` (5:1, the top's own rows 20.5% full, because the
outline follows from the partitions, the SRAM column and the ratio).

Closed:

- Specification, reference model, RTL and self-checking testbench; every
  case of the review table has its run (`doc/design_review.rst`).
- Approved cell list, constraints by mode, synthesis, scan (four chains per
  partition and four at the top), clock trees, routing, GDS and the
  partition's views.
- Sign-off of both levels, and the project's own checks: flat timing, hold
  buffers, channels, TopMetal2 spacing, IR share, approved cells,
  utilization, the four-state run after reset and the scan shift through all
  20 chains.

Open and known weaknesses:

- Two mutants survive because no legal input can show them (a block start
  while the partition is busy, and a fetch register loaded on an idle cycle);
  the reasoning is in `runs/mutants.rst`.
- The history, table and lag-store enables under `scan_mode` are tested only
  by the scan shift simulation, not by a functional bench.
- The stricter antenna deck that the kit's notes describe for the diodes
  beside the partitions was not run; sign-off's `antenna` check passes.
- The sign-off command feeds the IR analysis at the block's own supply pins,
  so the drop figures leave out the chip's grid above the block.
- The handed-over SPEF (`make handoff`) is the router's nominal extraction;
  sign-off extracts its own at each corner.
- `signoff/pending` is empty.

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
| `make signoff` | a clean rebuild of every level, the sign-off command on each, and the own checks |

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
- [runs/](runs/): the table of runs (`runs/runs.csv`) and a record of each run
  that decided something.
- [model/](model/README.rst): the bit-exact reference model.
