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

![Placed top level](runs/img/lpc_top_place.png)

**Status: not signed off.** See [Closed and open](#closed-and-open).

## Targets and results

FIGURES_TABLE

## Closed and open

STATUS_LISTS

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
