# ALAMOSA-LPC

ALAMOSA-LPC is the repeater-loopback phase-sensing correlator of a submarine
cable terminal's line-monitoring chip. One block serves one fiber pair and up
to 64 repeaters. It sends a PRBS-31 probe to the modulator driver,
correlates every received sample against a 131,072-chip probe history at
each repeater's programmed round-trip delay over 32 lags, and after each
integration of 64 blocks of 256 samples sends the unwrapped phase
difference of every span between adjacent repeaters to the host on a
32-bit AXI4-Stream. It is built in SystemVerilog for IHP SG13G2 on the
foundry's approved cell list, as four identical hardened partitions
(`lpc_part`) and a top (`lpc_top`) with 17 SRAM macros. One layout serves
two speed grades: 115.2 MHz for a 5.76 MS/s front-end and 128 MHz for a
6.4 MS/s front-end.

![Routed top level of release 2.0: four partitions, the hub with the history SRAMs and repeater table, and the spine along the south edge](runs/img/lpc_top_route.png)

**Status: release 2.0, signed off at both grades.** Release 2.0 is commit 75a4817. It is a new base
layout of both levels, every mask new, built against the 128 MHz
constraints and signed off at both grades on the one layout. The function,
register map and cycles are release 1.2's, with the `OVERRUN` clear now in
the base logic and `ID` at 0x4C504302. A clean
checkout of that commit was rebuilt from an empty build folder with
`SIGNOFF_FLAGS=--release make signoff` (run `release-2.0`), and the
sign-off command gave SIGNOFF PASS with the release bars on `lpc_part`,
`lpc_part_g128`, `lpc_top` and `lpc_top_g128`. Every own check and
simulation passed in the same run, at both grades where they depend on
one, and `make handoff` wrote its 48 views (`runs/release_2.0.rst`).

## Speed grades

The block runs at 20 clock cycles a sample at both grades, with the same
function, register map and cycles (implementation plan, section *Speed
grades*). Reach is the one difference: the delay register's cap of 261,500
samples covers less cable at the faster sample rate.

| | 115.2 MHz grade | 128 MHz grade |
| --- | --- | --- |
| Clock period | 8.68 ns | 7.8125 ns |
| Front-end sample rate, probe chip rate | 5.76 MS/s, 2.88 Mchip/s | 6.4 MS/s, 3.2 Mchip/s |
| Integration of 64 blocks | 2.84 ms | 2.56 ms |
| Delay cap (round trip), reach | 45.40 ms, about 4,630 km | 40.86 ms, about 4,170 km |
| Sign-off configurations | `lpc_part`, `lpc_top` | `lpc_part_g128`, `lpc_top_g128` |
| Functional constraints | `constraints/lpc_X_func.sdc` | `constraints/lpc_X_func_g128.sdc` |

Both functional files set the period and read one common file, so the
grades can't drift apart. Synthesis, placement, the tree, repair and
routing work against 128 MHz, and the 115.2 MHz sign-off reads the same
layout with its own constraints.

## Targets and results

Figures come from run `release-2.0` at commit 75a4817: the sign-off command
on each level at each grade, and the project's own checks on the same
layouts. Where a figure is the same at both grades (the layout's own), it is
given once. Release 1.2's figures are in `runs/release_1.2.rst`.

| Target | Specification | `lpc_part` | `lpc_top` | Source |
| --- | --- | --- | --- | --- |
| Setup, slow 1.08 V 125 C, 5% OCV, 260 ps, at 8.68 ns | slack >= 0 | +1.744 ns | +1.628 ns | sign-off `slack` (`lpc_part`, `lpc_top`) |
| Setup, as above, at 7.8125 ns | slack >= 0 | +0.877 ns | +0.760 ns | sign-off `slack` (`lpc_part_g128`, `lpc_top_g128`) |
| Hold, fast corner, 50 ps, both grades | slack >= 0 | +0.049 ns | +0.020 ns | sign-off `slack` |
| Scan shift, 25 MHz, setup / hold, both grades | slack >= 0 | +31.54 / +0.089 ns | +6.38 / +0.100 ns | sign-off `slack` |
| Flat timing across the hierarchy, slow and fast | slack >= 0 | setup +1.616 ns at 8.68 ns, +0.749 ns at 7.8125 ns; hold +0.020 ns; shift +6.376 / +0.069 ns (whole die) | | `make check-flat-timing` |
| APB clock | 50 MHz, asynchronous | | met (in slack) | sign-off `slack`, `crossings` |
| Port budgets (samples, probe 3.5 ns; AXI 4.3 ns; APB 9 ns) | as written, both grades | 4.0 ns each side (plan) | as specified | sign-off `sdc` |
| Outline (goal at RTL freeze) | <= 1,011,000 / 6,443,000 um2 | 1,010,661 um2 | 6,442,283 um2 | sign-off `goals`, both grades |
| Placed cells, spares among them | about 82,000 | 17,738 each (340 spare) | 17,605 own (578 spare) | 88,557 in all; sign-off `placement` |
| SRAM macros | 17 | 3 each | 5 | layouts |
| Partition utilization (plan's definition) | 52% +- 2 | 52.9% | | `make check-utilization` |
| Spare cells against the plan | plan, section Spare cells | 20 groups, within 159.2 um of every row | 34 groups, within 245.0 um of every row and 110.6 um of the register logic (figure 120 um) | `make check-spares` |
| Plain channels between partitions | <= 25 um | | 20.16 um | `make check-channels` |
| Static IR drop at 115.2 MHz | 3% per rail (2.0% + 1.0%) | 0.033% | 0.040% (0.070% together, VSS) | sign-off `ir`, `make check-ir-share` |
| Static IR drop at 128 MHz | 3% per rail (2.0% + 1.0%) | 0.036% | 0.045% (0.078% together, VSS) | sign-off `ir`, `make check-ir-share` |
| Hold buffers | < 10% of cell area | 0.99% | 2.83% | `make check-hold-area` |
| Instances outside the approved list, complete routed netlist | 0 | 0 of 46,429 | 0 of 103,913 | `make check-approved-cells` |
| TopMetal2 wide-line spacing | 5 um beside lines over 5 um wide | | no line over 5 um wide (4 um straps) | `make check-topmetal2` |
| Antenna, kit's deck made stricter at diodes | no marker | | none in 31 rules | `make check-antenna-strict` |
| Span records of one integration, 64 repeaters | 63 | 63 | 63 | bench `workload` |
| Coverage, lines / branches | 90% / 90% | 98.4% / 97.2% | 99.2% / 98.4% | sign-off `coverage` (main bench) |
| Mutants at the release draw, all / control | 85% / 70% | 90% / 85% at both grades | 100% / 90% at both grades | sign-off `mutants` (main bench only) |
| DRC, LVS, router | no marker | clean | clean | sign-off `drc`, `lvs`, `routing` |
| Power on the workload at 115.2 MHz | | 23.87 mW | 111.9 mW whole block, of which 16.4 mW is the top's own logic | sign-off `power` |
| Power on the workload at 128 MHz | | 26.49 mW | 124.2 mW whole block, of which 18.2 mW is the top's own logic | sign-off `power` (`lpc_top_g128` reads `lpc_part_g128`) |

## Release 2.0

Release 2.0 answers the need for a 128 MHz grade (6.4 MS/s front-end)
while keeping 115.2 MHz, with one hardened block for both receivers.

- **Sources.** Release 1.2's change, kept as a patch on release 1.1's RTL
  until now, is folded into `rtl/`, `tb/`, `model/`, `tests/` and
  `design.json`, with its bench run `overrun` (review finding R8). Its two
  faults (a clear that loses its cycle's cut, a write that clears nothing)
  are in `tests/cases/` and in the `[[fault]]` list of both grades' top
  configurations. The main bench, `tb/lpc_ref_pkg.sv` and `tb/lpc_tb.sv`,
  is the locked copy, and open items live in `tb/pending` (empty at this
  release).
- **Constraints.** Each level's functional SDC comes from one file with the
  period as its parameter. The partition's port budgets are restated for
  7.8125 ns as 4.0 ns each side, at both grades (4.5 ns before).
- **Closure.** The first placement at 7.8125 ns was short only on the far
  partition's chain ends to the north pins (-0.295 ns before repair), and
  the first routed pass met 7.8125 ns with no RTL change, so the grade's RTL
  freeze is declared at cf900ea, the fold (`runs/speed_2.0.rst`, with the
  worst paths of each class).
- **Spares.** The top has 34 spare groups, eleven of them among the
  register file, `record_out` and the sequencer, and `make check-spares`
  holds that logic within 120 um of a spare of each master (110.6 um;
  review finding R9). Release 1.2's change had to reach 400 to 740 um.
- **Sign-off.** `make signoff` signs off `lpc_part`, `lpc_part_g128`,
  `lpc_top` and `lpc_top_g128` in that order; each grade's top takes its
  partition's power and `levels` result from the same grade's partition run
  (review finding G2). The 128 MHz runs take the workload's power at 7.8125
  ns. The own checks judge flat timing, IR share and the hand-off
  constraints at both grades.
- **Specification.** The plan's section *Speed grades* gives every
  clock-derived figure at both grades and the reach of each, computed from
  the delay cap: about 4,630 km at 115.2 MHz and 4,170 km at 128 MHz
  (review finding G1, with a model test at the cap).
- **Release 1.2** is rebuilt at its own commit in `runs/rebuild_1.2.rst`
  (review finding G3). Main no longer builds release 1.1's base or the 1.2
  change; the ECO stage, the allocator, the grid and mask comparisons, the
  change list and `check-spares` with a change list stay for a later
  change on 2.0's base (`make eco ECO=NAME`), with their bad cases in CI.
- **Hand-off.** `make handoff` writes the GDS, LEF, Liberty and parasitics
  per corner, the complete netlists, the standalone SDC of each grade, mode
  and corner, the pin order, the spare lists and the cell list, with
  `MANIFEST.tsv` (integration notes, section *Release 2.0*).

Run `release-2.0` took 141 minutes; its routed DEFs are byte-identical to
the layouts on which `runs/signoff.csv` was recorded. CI (`.ci/run`, in a
fresh clone with an empty `HOME`) passed on 2af6244 (28 minutes, beside
the release run) and on 5d61a58, the release records (12 minutes): 17
passed, 0 failed. Commits after 75a4817 change documents, run records, the
review table, the ECO stage's rule for a changed top's synthesis and the
base digests (`eco/base_2.0.tsv`).

## Earlier releases

- **Release 1.2** is commit b671c20: a metal-only change on release 1.1's
  routed top, in which a write to `OVERRUN` clears the overrun count and
  `ID` reads revision 2, made with 37 spare cells (`runs/eco_1.2.rst`,
  `runs/release_1.2.rst`). Its sign-off stands on run `release-1.2`
  (SIGNOFF PASS with the release bars on `lpc_part` and the changed top).
  `make signoff` at b671c20 now fails the sign-off command's `lock` check,
  because the lock holds release 2.0's bench and limits, so that run can't
  be repeated there. Its layouts and views still build at that commit and
  were shown byte-identical to the release run's, but for stream dates
  (`runs/rebuild_1.2.rst`):

      git checkout b671c20
      make layout
      make eco
      make handoff
      signoff run signoff/lpc_top_eco.toml --only frozen
      make handoff TOP_BUILD=lpc_top_eco

- **Release 1.1** is commit 272d349: spare cells on the base layers of
  both levels, 20 groups per partition and 23 at the top
  (`runs/release_1.1.rst`).
- **Release 1.0** is commit 47a99a1, the first signed-off release, without
  spares (`runs/release_1.0.rst`).

## Closed and open

RTL freeze of the 128 MHz grade is declared at commit cf900ea, the fold of
release 1.2's change; no RTL has changed since. The die outlines are those
of release 1.0's freeze: 1036.32 x 975.24 um for `lpc_part` and 5675.52 x
1135.10 um for `lpc_top` (5:1). The specification's limits hold them as
goals at both grades.

Closed:

- Specification with both speed grades, reference model, RTL and
  self-checking testbench; every case of the review table has its run
  (`doc/design_review.rst`, rows R8, R9 and G1 to G4 for this release).
- Approved cell list, constraints by mode and grade, synthesis, scan (four
  chains per partition and four at the top), clock trees, routing, GDS,
  views of both levels with per-corner parasitics, and the hand-off.
- Sign-off of both levels at both grades with the release bars, and the
  project's own checks: flat timing at both grades, hold buffers, channels,
  TopMetal2 spacing, IR share at both grades, approved cells on the complete
  netlists, utilization, spare cells with the register-logic figure, the
  stricter antenna deck, the hand-off constraints of both grades, the
  four-state run after reset and the scan shift through all 20 chains.

Open and known weaknesses:

- At the release draw the sign-off command counts the main bench only.
  In run `release-2.0`, as in release 1.x, six mutants survive there that
  only the scan-mode extra benches catch: five in the partition (SRAM
  enables under `scan_mode`, lag-store enables forced on) and one at the
  top (the sample buffer's write enable under `scan_mode`). Two more no
  legal input can show: a block start while the partition is busy, and a
  fetch register loaded on an idle cycle (`runs/mutants.rst`). A port-only
  test of the first six needs a reference for an integration whose SRAM
  accesses a scan window held off, which is not written.
- Hold margins are thin: +0.020 ns at the top (history bank 2's write data
  `A_DIN[57]` at the fast corner, the same class as in 1.x) and +0.049 ns
  in the partition. Nothing was changed for them.
- The reach of the 128 MHz grade is about 4,170 km, short of the 4,200 km
  that the requirements give for the block's service. That is the grade's
  one stated loss (implementation plan, section *Speed grades*); a longer
  reach needs a larger history, which is a change of function.
- The register-logic spare figure (120 um) counts the cells that keep their
  unit's name after synthesis, registers and ties; the anonymous gates of
  that logic are not traced. Its margin on this layout is 9.4 um. The top's
  spares are 3.5% of its cells, above the usual 1 to 2%, and its row
  figure stays 250 um, the partition's 160 um.
- The ECO stage has not run on release 2.0's base. A 2.x change must bring
  its own sign-off configuration at both grades, with a [frozen] table
  against 2.0's top; the base digests of 2.0 are in `eco/base_2.0.tsv`.
- The 128 MHz partition configuration and the 115.2 MHz one run the bench,
  coverage and mutants twice in `make signoff`; CI runs them once, since
  the grades share one RTL.
- The sign-off command feeds the IR analysis at each level's own supply
  pins, so the drop figures leave out the chip's grid above the block.
- The hand-off constraints reproduce sign-off at each corner only with that
  corner's file; pulse width, slew and capacitance are not compared.
- Integration 0 after reset runs on the reset values (64 blocks, disabled),
  so every bench run spends about 330,000 cycles before its first
  configured integration.
- `tb/pending` is empty, and no locked limit was found to misstate the
  requirements.

## Building and testing

The test command, which CI runs (`.ci/run`), is

    make ci

It runs the sign-off command's function group (lock, design, bench,
mutants and coverage) on both levels once, since the two grades share one
RTL and bench; the approved cell list and its failure cases; the reference
model's tests and the cross-check of the RTL against the model; the
full-scale partition run; the four-state run after reset; synthesis of
both levels; the partition through global placement with its checks and
the equivalence of that netlist with the RTL; the floorplan check; the bad
cases of every own check, the hand-off and the metal-only change's tools;
and early sign-off of both levels at both grades. It ends with a line
`N passed, N failed`.

Other targets (`make help` lists them all):

| Target | What it does |
| --- | --- |
| `make synth-part`, `make synth-top` | synthesis of each level (`build/LEVEL/synth.v`) |
| `make place-part`, `make place-top` | floorplan and placement |
| `make layout` | every level to GDS, with the partition's views |
| `make own-checks` | the project's own checks of the targets that sign-off does not measure, at both grades where they depend on one |
| `make sim-fourstate`, `make sim-scan-part`, `make sim-scan-top` | four-state run after reset, scan shift through every chain |
| `make signoff` | a clean rebuild of both levels, the sign-off command on `lpc_part`, `lpc_part_g128`, `lpc_top` and `lpc_top_g128` in that order, and every own check and simulation (`SIGNOFF_FLAGS=--release` for the release bars) |
| `make handoff` | the hand-off views of a routed build with their manifest (`build/handoff/`) |
| `make check-handoff-sdc` | the standalone hand-off constraints of each grade and mode timed against that grade's sign-off |
| `make check-antenna-strict` | the kit's antenna deck, made stricter at diodes, on the routed top |
| `make eco ECO=NAME` | a later metal-only change on release 2.0's routed top (implementation plan, section *Metal-only changes*) |

`build/` is where everything is made. Nothing in it is committed.

## Tools

The project needs these installed tools:

- the sign-off command `signoff`, which judges each level at each grade
  (configurations in `signoff/`, with the specification's locked limits in
  `signoff/*.limits.toml`); only its SIGNOFF PASS counts as signed off;
- the team's synthesis, layout, simulation and equivalence tools, whose
  versions, commands and the steps they run are in [tools/](tools/README.rst);
- OpenROAD-flow-scripts with OpenROAD, KLayout, Verilator, Yosys and Python 3
  with pytest;
- the IHP SG13G2 process kit with its standard cells and SRAM macros.

## Documents

- [doc/plan.rst](doc/plan.rst): the plan, with the speed grades, partition
  protocol, budgets, clocking, floorplan, spare cells and metal-only changes.
- [doc/interface.rst](doc/interface.rst): ports, registers, records and
  ordering rules, fully enough to verify from.
- [doc/design_review.rst](doc/design_review.rst): the review table.
- [doc/integration.rst](doc/integration.rst): the hand-off views and what
  chip integration needs to know at each grade.
- [runs/](runs/): the table of runs (`runs/runs.csv`) and a record of each run
  that decided something.
- [model/](model/README.rst): the bit-exact reference model.
