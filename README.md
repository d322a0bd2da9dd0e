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

![Routed top level of release 2.1: four partitions, the hub with the history SRAMs and repeater table, and the spine along the south edge](runs/img/lpc_top_route.png)

**Status: release 2.1, signed off at both grades, power goals met.**
Release 2.1 is commit 38fe08c. It is release 2.0 with clock gating: the
same function, register map, cycles, `ID`, pins, pin order, outline and
supply straps, on a new base layout of both levels with every mask new.
The whole block draws 89.4 mW at 115.2 MHz and 99.2 mW at 128 MHz on the
workload, against the chip's power plan of 100.0 mW and 111.0 mW, which
the locked limits now hold as goals (release 2.0: 111.9 mW and 124.2 mW).
A clean checkout of 38fe08c was rebuilt from an empty build folder with
`SIGNOFF_FLAGS=--release make signoff` (run `release-2.1`), and the
sign-off command gave SIGNOFF PASS with the release bars on `lpc_part`,
`lpc_part_g128`, `lpc_top` and `lpc_top_g128`. Every own check and
simulation passed in the same run, at both grades where they depend on
one, and `make handoff` wrote its 48 views (`runs/release_2.1.rst`).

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

Figures come from run `release-2.1` at commit 38fe08c: the sign-off command
on each level at each grade, and the project's own checks on the same
layouts. Where a figure is the same at both grades (the layout's own), it is
given once. Release 2.0's figures are in `runs/release_2.0.rst`.

| Target | Specification | `lpc_part` | `lpc_top` | Source |
| --- | --- | --- | --- | --- |
| Power of the whole block on the workload, typical corner, 115.2 MHz | <= 100.0 mW | 20.64 mW | 89.35 mW whole block, of which 6.78 mW is the top's own cells | sign-off `power`, `goals` |
| Power of the whole block on the workload, typical corner, 128 MHz | <= 111.0 mW | 22.91 mW | 99.15 mW whole block, of which 7.50 mW is the top's own cells | sign-off `power`, `goals` (`lpc_top_g128` reads `lpc_part_g128`) |
| Idle power (clocks only), 115.2 / 128 MHz | project's own figure | 1.49 / 1.65 mW | 12.21 / 13.54 mW whole block | `make power-idle` |
| Clock gates against the specification's table | every gate's pulses as specified | 11 gates | 21 gates (65 instances in the block) | `make check-gating` |
| Setup, slow 1.08 V 125 C, 5% OCV, 260 ps, at 8.68 ns | slack >= 0 | +1.754 ns | +1.267 ns | sign-off `slack` (`lpc_part`, `lpc_top`) |
| Setup, as above, at 7.8125 ns | slack >= 0 | +0.886 ns | +0.399 ns | sign-off `slack` (`lpc_part_g128`, `lpc_top_g128`) |
| Hold, fast corner, 50 ps, both grades | slack >= 0 | +0.043 ns | +0.058 ns | sign-off `slack` |
| Scan shift, 25 MHz, setup / hold, both grades | slack >= 0 | +30.71 / +0.087 ns | +6.33 / +0.105 ns | sign-off `slack` |
| Flat timing across the hierarchy, slow and fast | slack >= 0 | setup +1.267 ns at 8.68 ns, +0.400 ns at 7.8125 ns; hold +0.043 ns; shift +6.331 / +0.089 ns (whole die) | | `make check-flat-timing` |
| APB clock | 50 MHz, asynchronous | | met (in slack) | sign-off `slack`, `crossings` |
| Port budgets (samples, probe 3.5 ns; AXI 4.3 ns; APB 9 ns) | as written, both grades | 4.0 ns each side (plan) | as specified | sign-off `sdc` |
| Outline (goal at RTL freeze) | <= 1,011,000 / 6,443,000 um2 | 1,010,661 um2 | 6,442,283 um2 | sign-off `goals`, both grades |
| Placed cells, spares among them | about 82,000 | 17,677 each (340 spare) | 17,477 own (731 spare) | 88,185 in all; sign-off `placement` |
| SRAM macros | 17 | 3 each | 5 | layouts |
| Partition utilization (plan's definition) | 52% +- 2 | 52.6% | | `make check-utilization` |
| Spare cells against the plan | plan, section Spare cells | 20 groups, within 159.2 um of every row | 43 groups, within 245.0 um of every row and 118.5 um of the register logic (figure 120 um) | `make check-spares` |
| Plain channels between partitions | <= 25 um | | 20.16 um | `make check-channels` |
| Static IR drop at 115.2 MHz | 3% per rail (2.0% + 1.0%) | 0.029% | 0.085% (0.115% together, VDD) | sign-off `ir`, `make check-ir-share` |
| Static IR drop at 128 MHz | 3% per rail (2.0% + 1.0%) | 0.033% | 0.095% (0.127% together, VDD) | sign-off `ir`, `make check-ir-share` |
| Hold buffers | < 10% of cell area | 0.87% | 2.95% | `make check-hold-area` |
| Instances outside the approved list, complete routed netlist | 0 | 0 of 46,526 | 0 of 104,018 | `make check-approved-cells` |
| TopMetal2 wide-line spacing | 5 um beside lines over 5 um wide | | no line over 5 um wide (4 um straps) | `make check-topmetal2` |
| Antenna, kit's deck made stricter at diodes | no marker | | none in 31 rules | `make check-antenna-strict` |
| Span records of one integration, 64 repeaters | 63 | 63 | 63 | bench `workload` |
| Coverage, lines / branches | 90% / 90% | 100% / 98.8% | 99.3% / 98.6% | sign-off `coverage` (main bench) |
| Mutants at the release draw, all / control | 85% / 70% | 86.7% / 85% at both grades | 96.7% / 85% at both grades | sign-off `mutants` (main bench only) |
| DRC, LVS, router | no marker | clean | clean | sign-off `drc`, `lvs`, `routing` |

## Release 2.1

Release 2.1 answers the chip's power plan, which gives each block 100.0 mW
at 115.2 MHz and 111.0 mW at 128 MHz, since the chip has one block per
fiber pair. It is a drop-in replacement for release 2.0.

- **Breakdown first.** Release 2.0's power was split by group, unit and
  register on its own layouts before any change (`runs/power_2.1.rst`,
  `make power-breakdown`). Register clock pins and clock trees were 85 of
  the 112 mW, and most of those registers held their value: 2,264 of the
  top's 2,294 ungated registers and 630 of the partition's 877 changed on
  fewer than one cycle in ten. The SRAMs' enables and the spine were
  already quiet (review finding P4).
- **Clock gates.** Seven gates in each partition besides the lag bank's
  four, and twenty at the top besides the segment reader's one, each with
  a registered or shallow enable (implementation plan, section *Clock
  gating*, with the table of gates and the cycles in which each clock
  runs). Every gate is open while `scan_en` is high, and while its level
  is in reset and in the cycle after, so that gated registers are reset in
  simulation from any start state as they are in silicon. RTL freeze of
  2.1 is declared at 85470a2, with that reset handling added at e2e95b8.
- **Checking the gates.** `make check-gating` runs the workload on the
  RTL, counts every gate's pulses and compares them with the
  specification's table. One fault per gated group holds that gate's
  enable high and must fail it (23 faults in the sign-off configurations,
  review finding P2). It runs in CI.
- **Clock trees.** The trees' leaves aim at 130 ps of slew at the slow
  corner, inside the 150 ps that sign-off allows at the typical corner,
  in place of the builder's own 84 ps, which took a third of the
  partition's buffers to `buf_8`. The partition's tree fell from 4.52 to
  3.89 mW.
- **Tried and not kept.** Power recovery on cells off the critical paths
  saved 5 uW in the partition, and rebuilt 45 cones of logic to do it.
- **Spares.** The top has 43 groups in place of 34, so that the
  sequencer's registers, which moved along the spine between layouts,
  stay within 120 um of a spare of each master (`make check-spares`).
- **Figures.** Every idea was judged on routed layouts of both levels,
  after the tree, against aims of about 97 mW and 108 mW (review finding
  P1). The sign-off power figure leaves glitches out, which the plan and
  the integration notes say (review finding P3).
- **Release 2.0** stays buildable at 75a4817 and was rebuilt there once,
  with routed DEFs byte-identical to run `release-2.0`'s
  (`runs/rebuild_2.0.rst`).

| Run | `lpc_part` 115.2 / 128 MHz | Top's own cells | Whole block 115.2 / 128 MHz |
| --- | --- | --- | --- |
| `release-2.0` | 23.87 / 26.49 mW | 16.44 / 18.23 mW | 111.9 / 124.2 mW |
| `power-a2`, clock gates | 21.18 / 23.50 mW | 7.89 / 8.74 mW | 92.6 / 102.8 mW |
| `power-a3`, tree leaves at 130 ps | 20.51 / 22.77 mW | 6.92 / 7.66 mW | 89.0 / 98.7 mW |
| `release-2.1` | 20.64 / 22.91 mW | 6.78 / 7.50 mW | 89.4 / 99.2 mW |

Run `release-2.1` took 75 minutes; its routed DEFs are byte-identical to
the layouts on which `runs/signoff.csv` was recorded. CI (`.ci/run`, in a
fresh clone with an empty `HOME`) passed on e1bd24c (16 minutes) and on
cf6de32, the release records (13 minutes): 18 passed, 0 failed. Commits
after 38fe08c change documents, run records and the ECO stage's base
digests (`eco/base_2.1.tsv`).

## Earlier releases

- **Release 2.0** is commit 75a4817: the 128 MHz grade beside 115.2 MHz on
  a new base layout, with release 1.2's change folded into the RTL
  (`runs/speed_2.0.rst`, `runs/release_2.0.rst`). Its sign-off stands on
  run `release-2.0` (SIGNOFF PASS with the release bars on all four
  configurations). `make signoff` at 75a4817 now fails the sign-off
  command's `lock` check, because the locked top limits hold 2.1's power
  goals, which 2.0's 111.9 mW and 124.2 mW would not meet anyway. Its
  layouts and views still build at that commit and were shown
  byte-identical to the release run's, but for stream dates
  (`runs/rebuild_2.0.rst`):

      git checkout 75a4817
      make layout
      make handoff

- **Release 1.2** is commit b671c20: a metal-only change on release 1.1's
  routed top, in which a write to `OVERRUN` clears the overrun count and
  `ID` reads revision 2, made with 37 spare cells (`runs/eco_1.2.rst`,
  `runs/release_1.2.rst`). Its sign-off stands on run `release-1.2`
  (SIGNOFF PASS with the release bars on `lpc_part` and the changed top).
  `make signoff` at b671c20 now fails the sign-off command's `lock` check,
  because the lock holds later bench and limits, so that run can't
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

RTL freeze of release 2.1 is declared at commit 85470a2, the clock gates,
with the gates held open in reset added at e2e95b8 after the sign-off's
netlist runs from random starts showed the need. The die outlines are
those of release 1.0's freeze: 1036.32 x 975.24 um for `lpc_part` and
5675.52 x 1135.10 um for `lpc_top` (5:1). The specification's limits hold
them as goals at both grades, and the top's limits hold the power goals.

Closed:

- Specification with both speed grades and the clock gating, reference
  model, RTL and self-checking testbench; every case of the review table
  has its run (`doc/design_review.rst`, rows P1 to P5 for this release).
- Approved cell list, constraints by mode and grade, synthesis, scan (four
  chains per partition and four at the top), clock trees, routing, GDS,
  views of both levels with per-corner parasitics, and the hand-off.
- Sign-off of both levels at both grades with the release bars, the power
  goals among them, and the project's own checks: flat timing at both
  grades, hold buffers, channels, TopMetal2 spacing, IR share at both
  grades, approved cells on the complete netlists, utilization, spare
  cells with the register-logic figure, the clock gates against their
  table, the stricter antenna deck, the hand-off constraints of both
  grades, the four-state run after reset and the scan shift through all
  20 chains.

Open and known weaknesses:

- At the release draw the sign-off command counts the main bench only.
  In run `release-2.1` the partition's draw leaves seven survivors there:
  five of the scan-mode and lag-store enable class that release 1.x and
  2.0 also had (SRAM enables under `scan_mode`, lag-store enables forced
  on), which only the scan-mode extra bench catches; a block start while
  the partition is busy, which no legal input shows; and, new in 2.1,
  `u_smp.sample_pos` without its reset, which no port shows because the
  operand copies are loaded before the lag bank reads them. The top's draw
  leaves four: the sample buffer's write enable under `scan_mode` (as in
  2.0); bit 1 of the CORDIC's round-robin pointer inverted, which changes
  only the order in which peaks are rotated; unwrap's `SUM` case match
  inverted in the gated result registers, which the bench did not catch;
  and `~reset_done` stuck at 0, which leaves the gates closed in reset and
  shows only in a simulation from an arbitrary start, as the sign-off's
  netlist runs are (`runs/power_2.1.rst`). None of the drawn mutants on a
  gate's enable survived: one was proved equivalent and one set aside.
  Better tests for the new survivors are not written; a port-only test of
  the scan-mode class needs a reference for an integration whose SRAM
  accesses a scan window held off.
- The partition's draw is at the bar: 26 of 30 over all modules, with no
  mutant to spare.
- The gate check's CORDIC and unwrap rows are bounds, which catch a gate
  held open but not a few extra cycles. The workload has no cut walk, so
  the lower ends of the record queue's and the table read's ranges were
  never exercised.
- The power figures leave out glitches, as the sign-off's activity comes
  from a simulation without cell delays; the lag bank's adders glitch.
  Only `u_part0`'s activity stands for the four partitions, and only the
  typical corner is reported.
- The register-logic spare figure (120 um) counts the cells that keep their
  unit's name after synthesis, registers and ties, and its margin on this
  layout is 1.5 um. The sequencer's spine registers moved by up to
  1,000 um between layouts, so a later layout may need the plan's groups
  moved again. The top's spares are 4.4% of its cells and draw 0.43 mW.
- 668 of the top's registers on `clk` are still clocked every cycle (the
  record output's stream and walk registers, the APB bridge, the rest of
  the segment reader and unwrap), about 3.3 mW with their tree. No goal
  needed them.
- Hold margins are thin: +0.058 ns at the top and +0.043 ns in the
  partition at the fast corner.
- The reach of the 128 MHz grade is about 4,170 km, short of the 4,200 km
  that the requirements give for the block's service. That is the grade's
  one stated loss (implementation plan, section *Speed grades*).
- The ECO stage's base check was run on release 2.1's base, but no change
  has been made on it. A 2.x change must bring its own sign-off
  configuration at both grades, with a [frozen] table against 2.1's top.
- The sign-off command refuses `--release` with `--only`, so the mutants
  at the RTL freeze ran without the release bars; the notes of that run
  give the main bench's share, which is what the release bars judge.
- The sign-off command feeds the IR analysis at each level's own supply
  pins, so the drop figures leave out the chip's grid above the block.
- The hand-off constraints reproduce sign-off at each corner only with that
  corner's file; pulse width, slew and capacitance are not compared.
- Integration 0 after reset runs on the reset values (64 blocks, disabled),
  so every bench run spends about 330,000 cycles before its first
  configured integration.
- `tb/pending` is empty, which narrows the locked row `*`, and no locked limit was found to
  misstate the requirements.

## Building and testing

The test command, which CI runs (`.ci/run`), is

    make ci

It runs the sign-off command's function group (lock, design, bench,
mutants and coverage) on both levels once, since the two grades share one
RTL and bench; the approved cell list and its failure cases; the reference
model's tests and the cross-check of the RTL against the model; the
full-scale partition run; the four-state run after reset; the clock gate
check; synthesis of both levels; the partition through global placement with its checks and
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
| `make check-gating` | the workload on the RTL with every clock gate's pulses counted against the specification's table |
| `make power-breakdown` | power of each sign-off run by group, unit and clock gate (`build/checks/power/`) |
| `make power-idle` | idle power of both levels at both grades, from power-only sign-off runs of an idle testbench |
| `make eco ECO=NAME` | a later metal-only change on release 2.1's routed top (implementation plan, section *Metal-only changes*) |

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
  protocol, budgets, clocking, floorplan, spare cells, metal-only changes,
  clock gating and power.
- [doc/interface.rst](doc/interface.rst): ports, registers, records and
  ordering rules, fully enough to verify from.
- [doc/design_review.rst](doc/design_review.rst): the review table.
- [doc/integration.rst](doc/integration.rst): the hand-off views and what
  chip integration needs to know at each grade.
- [runs/](runs/): the table of runs (`runs/runs.csv`) and a record of each run
  that decided something; release 2.1's power work is in
  `runs/power_2.1.rst`.
- [model/](model/README.rst): the bit-exact reference model.
