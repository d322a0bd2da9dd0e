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

![Routed top level of release 1.2: four partitions, the hub with the history SRAMs and repeater table, and the spine along the south edge](runs/img/lpc_top_eco_route.png)

**Status: release 1.2, signed off.** Release 1.2 is commit b671c20. It
makes the block's first metal-only change: a write to `OVERRUN` now clears
the overrun count, and `ID` reads revision 2 (0x4C504302). The change is
laid on release 1.1's routed top with 37 spare cells and new wiring in
Metal2 to Metal5 and Via1 to Via4; no cell was added, moved, resized or
removed, and the partition is release 1.1's. A clean checkout of that
commit was rebuilt from an empty build folder with `SIGNOFF_FLAGS=--release
make signoff` (run `release-1.2`): it rebuilt release 1.1's base, checked
it against 1.1's digests, made the change, and the sign-off command gave
SIGNOFF PASS with the release bars on `lpc_part` (31 passed) and on the
changed top `lpc_top_eco` (33 passed), whose frozen check holds the base
layers, clock tree, ports, pins, pin order and outline of 1.1. Every own
check and simulation passed in the same run, on the changed top, and `make
handoff TOP_BUILD=lpc_top_eco` wrote its views with the changed masks and
the change list (`runs/release_1.2.rst`). Release 1.1 (272d349) is the last
release before the change, and release 1.0 (47a99a1) the last without
spares.

## Targets and results

Figures come from run `release-1.2` at commit b671c20: the sign-off command
on each level and the project's own checks on the same layouts, with the
changed top as `lpc_top`. Release 1.1's figures are in
`runs/release_1.1.rst` and release 1.0's in `runs/release_1.0.rst`.

| Target | Specification | `lpc_part` | `lpc_top` (changed) | Source |
| --- | --- | --- | --- | --- |
| Main clock, setup at slow 1.08 V 125 C, 5% OCV, 260 ps | 8.68 ns, slack >= 0 | +1.378 ns | +1.253 ns | sign-off `slack` |
| Hold, fast corner, 50 ps | slack >= 0 | +0.060 ns | +0.021 ns | sign-off `slack` |
| Scan shift, 25 MHz, setup / hold | slack >= 0 | +30.41 / +0.062 ns | +7.18 / +0.094 ns | sign-off `slack` |
| Flat timing across the hierarchy, both modes, slow and fast | slack >= 0 | setup +1.276 ns, hold +0.021 ns (whole die) | | `make check-flat-timing` |
| Paths through the metal-only change, both modes, slow and fast | slack >= 0 | | setup +2.483 ns, hold +0.315 ns (37 nets) | `make eco-paths` |
| Metal-only change against release 1.1 | cells added, removed, resized, moved: 0 | | 0, 0, 0, 0; 86 nets rerouted | sign-off `frozen`, `goals` |
| APB clock | 50 MHz, asynchronous | | met (in slack) | sign-off `slack`, `crossings` |
| Port budgets (samples, probe 3.5 ns; AXI 4.3 ns; APB 9 ns) | as written | 4.5 ns each side (plan) | as specified | sign-off `sdc` |
| Outline (goal at RTL freeze) | <= 1,011,000 / 6,443,000 um2 | 1,010,661 um2 | 6,442,283 um2 | sign-off `goals` |
| Placed cells, spares among them | about 82,000 | 17,076 each (340 spare) | 17,580 own (391 spare, 37 of them in use) | 85,884 in all; sign-off `placement` |
| SRAM macros | 17 | 3 each | 5 | layouts |
| Partition utilization (plan's definition) | 52% +- 2 | 52.9% (52.0% without spares) | | `make check-utilization` |
| Spare cells against the plan and the change list | plan, section Spare cells | 20 groups, within 159.2 um of every row | 23 groups, within 245.0 um; 37 in use as listed | `make check-spares` |
| Plain channels between partitions | <= 25 um | | 20.16 um | `make check-channels` |
| Static IR drop | 3% per rail (2.0% + 1.0%) | 0.038% | 0.065% (0.103% together) | sign-off `ir`, `make check-ir-share` |
| Hold buffers | < 10% of cell area | 0.89% | 2.68% | `make check-hold-area` |
| Instances outside the approved list, complete routed netlist | 0 | 0 of 45,592 | 0 of 104,310 | `make check-approved-cells` |
| TopMetal2 wide-line spacing | 5 um beside lines over 5 um wide | | no line over 5 um wide (4 um straps) | `make check-topmetal2` |
| Antenna, kit's deck made stricter at diodes | no marker | | none in 31 rules | `make check-antenna-strict-eco` |
| Span records of one integration, 64 repeaters | 63 | 63 | 63 | bench `workload` |
| Coverage, lines / branches | 90% / 90% | 98.4% / 97.2% | 99.2% / 98.4% | sign-off `coverage` (main bench) |
| Mutants at the release draw, all / control | 85% / 70% | 90% / 85% | 100% / 90% | sign-off `mutants` (main bench only) |
| DRC, LVS | no marker | clean | clean | sign-off `drc`, `lvs` |
| Power on the workload | | 24.4 mW | 114.0 mW whole block, of which 16.4 mW is the top's own logic | sign-off `power` |

## Release 1.2

Release 1.2 is commit b671c20. It answers review finding R7: `OVERRUN`
counted cut walks up to 0xFFFF and only `rst_n` cleared it, which also
restarts the probe, the history and the table. Now a write to `OVERRUN`
completes without error and sets the count to 0; a cut in the clear's own
cycle is counted after it, a header keeps the count it was formed with,
and a write while the main domain is held in reset fails as before
(interface document, *Overrun count*). `ID` reads 0x4C504302, whose low
byte is the revision, so software can tell whether the count can be
cleared. This is the only RTL change since freeze (`runs/rtl_1.2.rst`).

The change is a metal-only ECO on release 1.1's base (implementation plan,
section *Metal-only change of release 1.2*):

- The committed RTL, bench, model and flow stay release 1.1's, so `make
  route-top` still builds 1.1's top. The RTL and test change is
  `eco/overrun_clear.patch`, which `make eco-source` applies to a copy.
- `make eco-base` checks the rebuilt top against release 1.1's DEF and GDS
  digests (`eco/base_1.1.tsv`) before anything changes.
- The logic is written in 1.1's nets (`eco/overrun_clear.logic`), and
  `scripts/eco/allocate.py` maps it onto the nearest free spares
  (`eco/overrun_clear.tsv`, 37 cells in five groups, 20 moved pins).
  `flow/common/eco.tcl` reconnects them on the routed database and routes
  the touched nets again; antennas were fixed by layer jumpers.
- `signoff/lpc_top_eco.toml` holds the changed top to the same limits, with
  a frozen check against 1.1's DEF and goals of no cell added, removed,
  resized or moved. Its equivalence check compares the layout with the
  changed RTL, resynthesized.
- `make check-spares` takes the change list: spares on it may leave their
  ties, and a spare off its ties but not on the list fails (a CI case).
- `make handoff TOP_BUILD=lpc_top_eco` writes the changed top's views, the
  masks that changed against 1.1 (`lpc_top_masks.tsv`: Metal2 to Metal5 and
  Via1 to Via4; Metal1 and every base layer unchanged) and the change list
  with the frozen check's figures. The top's LEF and pin order are those of
  release 1.1.
- The top's hold margin moved from +0.02155 to +0.02148 ns, on the same
  path, because new wires beside three clock nets add 0.1 fF
  (`runs/eco_1.2.rst`).

Commits after b671c20 change documents, run records and the hand-off's
change list, which now writes the base top's LEF before it compares it,
and `make help`.
CI (`.ci/run`, in a fresh clone with an empty `HOME`) passed on 2b33afb,
which holds every flow, check and test of this release but the two faults
of the change, and on aed2ab7, the release records: 21 passed, 0 failed,
in 13 and 10 minutes.

## Release 1.1

Release 1.1 is commit 272d349, the last release before the metal-only
change. It hands over the same block as release 1.0,
with spare cells on the base layers of both levels, so that a logic fix
found after the base masks are fixed can be made in Metal1 to Metal5 and
their vias alone. Each group holds two inverters, a buffer, 2-input NAND,
NOR, AND, OR and XOR gates, a 2:1 mux, an AOI, an OAI and two scan
flip-flops with reset, with its own tie cells (17 cells). Each partition has
20 groups and the top 23, on grids over the standard-cell rows
(implementation plan, section Spare cells). The spare flip-flops are on
`clk` and in the scan chains, with their reset pins held inactive. Outline,
pins and pin order are those of release 1.0.

What changed from 1.0:

- The flow places the groups, fixed, once the rows are cut and before
  global placement; gates and ties are dont_touch (`flow/common/spares.tcl`).
- `make check-spares`, in `make signoff`, holds both routed levels to the
  plan, and its bad cases (a floating input, an input on functional logic,
  a missing group) fail in CI.
- `make handoff` adds `LEVEL_spares.tsv` for each level (instance, master,
  place, orientation and what each pin is joined to), listed in
  `MANIFEST.tsv`.
- The integration notes describe the spares, how a metal-only change uses
  them and the layers it may change, and the new chain lengths.
- The power figures are named as the sign-off report gives them: the
  `lpc_top` figure is the whole block (114.0 mW), of which the top's own
  logic takes 16.4 mW (release 1.0: 115.1 mW and 15.3 mW).
- Every layout figure moved a little (`runs/spares.rst`). The partition's
  hold margin grew from +0.030 to +0.060 ns; the top's fell from +0.027 to
  +0.022 ns and its hold buffers rose from 1.21% to 2.68%, both with their
  causes recorded.

Release 1.0 is commit 47a99a1, the last release without spares
(`runs/release_1.0.rst`). The commits after 272d349 change documents and
run records only. CI (`.ci/run`, in a fresh clone with an empty `HOME`)
passed on b8cf67b, which holds every flow, check and hand-off change of
this release, and on fec4ff8, the release records: 15 passed, 0 failed,
in 10 and 9 minutes.

## Closed and open

RTL freeze is declared at commit 96e4591, the last change to `rtl/`. Any
later RTL change needs a reason from a report, a review or a failing test,
recorded in `runs/`. The one change since, release 1.2's `OVERRUN` clear
(review finding R7, `runs/rtl_1.2.rst`), is kept as a patch,
`eco/overrun_clear.patch`, so `rtl/` is still the frozen RTL and release
1.1's. The die outlines at freeze are 1036.32 x 975.24 um for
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
  approved cells on the complete netlists, utilization, spare cells, the
  stricter antenna deck, the hand-off constraints, the four-state run after
  reset and the scan shift through all 20 chains.
- Spare cells on both levels, with their plan, check and hand-off lists.
- Release 1.2's metal-only change on release 1.1's base: the RTL and test
  patch, the change from spares with its frozen check, paths, masks and
  change list, and sign-off of the changed top with the release bars.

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
- Hold margins are thin: +0.021 ns at the top (history bank 1's write data
  at the fast corner; +0.022 ns in release 1.1 and +0.027 ns in release
  1.0) and +0.060 ns in the partition. The top's margin fell with the
  spares because the rebuilt clock tree feeds that bank's clock pin from a
  later net (`runs/spares.rst`), and by 0.07 ps more with the metal-only
  change, whose wires load three clock nets of that path by 0.1 fF
  (`runs/eco_1.2.rst`); nothing was changed for either. With the kit's
  later revision of the cell Liberty (0.1.4 against the layout platform's
  0.1.3) the flat run gave setup +1.051 ns and hold +0.015 ns on release
  1.0's layouts; that was not run again since.
- The spares' distance figures are 160 um in the partition, against the
  usual 150 um, and 250 um at the top, whose spine runs the whole 5.6 mm of
  the die; 150 um there would take about 40 groups. The top's spare
  flip-flops are all on `clk`: a fix that needs a `pclk` register must move
  a spare's clock pin to a `pclk` leaf net. The spares cost the top 360 more
  hold buffers (2.68% of its cell area) and 0.8 mW of clock power.
- The metal-only change took 37 of the top's 391 spares. The count bits'
  ANDs lie 400 to 740 um from their registers, because the group beside
  `record_out` holds only a few and the next is taken by the `pclk` logic;
  those paths kept +2.48 ns of the 4.2 ns they had. No spare flip-flop was
  used, so a spare flip-flop's use is still untried.
- The frozen check's `layers` lists TopVia1, TopMetal1, TopVia2 and
  TopMetal2: the check holds the layers that it names unchanged, so the
  signal metals, which the change must alter, are left out of it. The
  supply grid's wiring on the lower metals is held by the project's own
  comparison of the special nets (`scripts/eco/same_grid.py`), and the
  mask comparison shows Metal1 and every base layer unchanged.
- The bench shows a clear that lands in the cut's own cycle only through
  the specification's rule that a read and a write of `OVERRUN` meet the
  count at the same point of the handshake; the ports can't show the cycle
  otherwise. A write refused while `rst_n` holds the main domain can't be
  shown to clear nothing, since the count is 0 after that reset. No run
  cuts an `OVERRUN` write with `presetn` (the `sweep` run does that for
  `NREP`). The default mutant draw put no mutant into the clear logic. Two
  faults of it (a clear that loses its cycle's cut, a write that clears
  nothing) fail the bench; they are faults of the changed top's sign-off
  configuration, and the release run found both caught
  (`runs/rtl_1.2.rst`).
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

It runs the sign-off command's function group (lock, design, bench,
mutants and coverage) on both levels and on the changed top of release 1.2
(its patched copy of the RTL and bench), the changed model's tests and its
cross-check with the changed RTL, the ECO's bad cases, the approved cell list and its failure cases, the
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
| `make eco` | release 1.2's metal-only change on the routed top: base check, spare allocation check, reconnection and routing, views, grid check, and the changed RTL resynthesized (`build/lpc_top_eco/`) |
| `make eco-paths` | every path through the change, worst setup and hold per net, both modes, slow and fast |
| `make signoff` | a clean rebuild of every level and of the change, the sign-off command on the partition and the changed top, and the own checks on the changed top (`SIGNOFF_FLAGS=--release` for the release bars) |
| `make handoff` | the hand-off views of a routed build with their manifest (`build/handoff/`); with `TOP_BUILD=lpc_top_eco` those of release 1.2, with the changed masks and the change list (`build/handoff_lpc_top_eco/`) |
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
