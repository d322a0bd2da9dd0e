# ALAMOSA-LPC

ALAMOSA-LPC is the repeater-loopback phase-sensing correlator of a submarine
cable terminal's line-monitoring chip. One block serves one fiber pair. It
sends a PRBS-31 probe to the modulator driver, correlates every received
sample against the probe history at each repeater's programmed round-trip
delay over 32 lags, and after each integration of 64 blocks of 256 samples
sends the unwrapped phase difference of every span between adjacent
repeaters to the host on a 32-bit AXI4-Stream. It is built in
SystemVerilog for IHP SG13G2 on the foundry's approved cell list, from one
hardened partition (`lpc_part`, 16 repeaters, three SRAMs) and a top. Two
products share that partition:

- `lpc_top`, the main product: four partitions, 64 repeaters, about
  4,200 km of cable, a 131,072-chip history, 17 SRAM macros;
- `lpc_top_r32`, the derivative for regional cables: two partitions,
  32 repeaters, about 2,000 km, a 65,536-chip history, 11 SRAM macros.

One layout of each serves two speed grades: 115.2 MHz for a 5.76 MS/s
front-end and 128 MHz for a 6.4 MS/s front-end.

![Routed 64-repeater top of release 2.1: four partitions, the hub with the history SRAMs and repeater table, and the spine along the south edge](runs/img/lpc_top_route.png)

**Status: release 3.1, both products signed off at both grades.**
Release 3.1 is commit afb3553. It adds the current density of every level
and the supply figures that chip integration needs, on the layouts of
release 3.0, which it rebuilds byte for byte: no function, pin, outline,
limit or mask changed. A clean checkout of afb3553 was rebuilt from an
empty build folder with `SIGNOFF_FLAGS=--release make signoff` (run
`release-3.1`, 130 minutes). The sign-off command gave SIGNOFF PASS
with the release bars on all six configurations (`lpc_part`,
`lpc_part_g128`, `lpc_top`, `lpc_top_g128`, `lpc_top_r32`,
`lpc_top_r32_g128`), and every own check passed, `make check-em` on every
level at both grades among them. The worst current density is 0.75 of the
kit's DC limit derated to 25 years at 125 C, an estimate that rests on an
assumed derating (`runs/em_3.1.rst`). In steady traffic the 64-repeater
block draws 97.8 mA at the fast corner and 128 MHz, the derivative
50.6 mA (`runs/power_3.1.rst`).

## Products and speed grades

Both products run at 20 clock cycles a sample, with the same function,
register map, port names, budgets and cycles; `ID` tells them apart
(interface document, section *32-repeater derivative*). Reach is set by
the delay register's cap, which each product derives from its history.

| | `lpc_top` | `lpc_top_r32` |
| --- | --- | --- |
| Repeaters, partitions | 1 to 64, four | 1 to 32, two |
| Probe history | 131,072 chips, four 512x64 SRAMs | 65,536 chips, four 256x64 SRAMs |
| `ID`, `NREP` reset | 0x4C504302, 64 | 0x4C504312, 32 |
| Delay cap | 261,500 samples | 130,400 samples |
| Reach at 115.2 / 128 MHz | about 4,630 / 4,170 km | about 2,310 / 2,080 km |
| Span records per integration at full count | 63 | 31 |
| Scan chains | 20 | 12 |
| Outline | 5,675.52 x 1,135.10 um | 3,300.00 x 1,135.10 um |
| Sign-off configurations, 115.2 / 128 MHz | `lpc_top`, `lpc_top_g128` | `lpc_top_r32`, `lpc_top_r32_g128` |
| Functional constraints | `constraints/lpc_top_func.sdc`, `_func_g128.sdc` | `constraints/lpc_top_r32_func.sdc`, `_func_g128.sdc` |

| | 115.2 MHz grade | 128 MHz grade |
| --- | --- | --- |
| Clock period | 8.68 ns | 7.8125 ns |
| Front-end sample rate, probe chip rate | 5.76 MS/s, 2.88 Mchip/s | 6.4 MS/s, 3.2 Mchip/s |
| Integration of 64 blocks | 2.84 ms | 2.56 ms |

Each grade's functional file sets the period and reads one common file,
which the derivative's files read too, so neither the grades nor the
products can drift apart. Synthesis, placement, the tree, repair and
routing work against 128 MHz, and the 115.2 MHz sign-off reads the same
layout with its own constraints.

## Targets and results

Figures come from run `release-3.1` at commit afb3553: the sign-off command
on each level at each grade, and the project's own checks on the same
layouts. `lpc_part` and `lpc_top` are release 2.1's layouts and
`lpc_top_r32` release 3.0's, rebuilt byte for byte, so their layout
figures are those releases'. The supply figures come from `make
power-supply` and `make power-supply-partitions` on the layouts of run
`release-3.0`, the same DEFs, at commit f3e829c, and the idle power from
`make power-idle` on that build in release 3.0. Where a figure is the
same at both grades (the layout's own), it is given once.

| Target | Specification | `lpc_part` | `lpc_top` | `lpc_top_r32` | Source |
| --- | --- | --- | --- | --- | --- |
| Whole-block power on the workload, typical corner, 115.2 MHz | <= 100.0 mW (`lpc_top`), <= 50.0 mW (`lpc_top_r32`) | 20.64 mW | 89.35 mW, 6.78 mW of it the top's own | 46.99 mW, 5.70 mW of it the top's own | sign-off `power`, `goals` |
| As above, 128 MHz | <= 111.0 mW, <= 55.5 mW | 22.90 mW | 99.11 mW, 7.50 mW own | 52.11 mW, 6.31 mW own | sign-off `power`, `goals` (each top reads its grade's partition run; the top's own is the whole block less its partitions, its SRAMs included) |
| Idle power (clocks only), 115.2 / 128 MHz | project's own figure | 1.49 / 1.65 mW | 12.21 / 13.54 mW | 8.34 / 9.24 mW | `make power-idle` |
| Clock gates against the specification's table | every gate's pulses as specified | 11 gates | 65 instances | 39 instances | `make check-gating` |
| Setup, slow 1.08 V 125 C, 5% OCV, 260 ps, at 8.68 ns | slack >= 0 | +1.754 ns | +1.267 ns | +1.470 ns | sign-off `slack` |
| Setup, as above, at 7.8125 ns | slack >= 0 | +0.886 ns | +0.399 ns | +0.602 ns | sign-off `slack` (`_g128`) |
| Hold, fast corner, 50 ps, both grades | slack >= 0 | +0.043 ns | +0.058 ns | +0.083 ns | sign-off `slack` |
| Scan shift, 25 MHz, setup / hold | slack >= 0 | +30.71 / +0.087 ns | +6.33 / +0.105 ns | +5.95 / +0.084 ns | sign-off `slack` |
| Flat timing across the hierarchy, setup at 8.68 / 7.8125 ns, hold | slack >= 0 | | +1.267 / +0.400 ns, +0.043 ns; shift +6.331 / +0.089 ns | +1.651 / +0.784 ns, +0.043 ns; shift +5.948 / +0.065 ns | `make check-flat-timing` |
| Port budgets (samples, probe 3.5 ns; AXI 4.3 ns; APB 9 ns), APB at 50 MHz asynchronous | as written, both grades | 4.0 ns each side (plan) | as specified | as specified | sign-off `sdc`, `slack`, `crossings` |
| Outline (goal) | <= 1,011,000 / 6,443,000 / 3,746,000 um2 | 1,010,661 um2 | 6,442,283 um2 | 3,745,830 um2 (3,300.00 x 1,135.10 um) | sign-off `goals` |
| Placed cells of the level's own, spares among them | about 82,000 in the 64-repeater block | 17,677 each (340 spare) | 17,477 (731 spare) | 13,921 (646 spare), under the ceiling of 28,000 | layouts, sign-off `placement` |
| SRAM macros | 17 / 11 | 3 each | 5 | 5 | layouts |
| Partition utilization (plan's definition) | 52% +- 2 | 52.6% | | | `make check-utilization` |
| Spare cells against the plan | plan, section *Spare cells* | 20 groups, 159.2 um from every row | 43 groups, 245.0 um from every row, 118.5 um from the register logic (figure 120 um) | 38 groups, 236.4 um from every row, 114.0 um from the register logic | `make check-spares` |
| Plain channels between partitions | <= 25 um | | 20.16 um | none: the hub separates the partitions | `make check-channels` |
| Static IR drop at 115.2 MHz, VDD | 3% (2.0% + 1.0%) | 0.029% | 0.085% (0.115% together) | 0.027% (0.057% together) | sign-off `ir`, `make check-ir-share` |
| Static IR drop at 128 MHz, VDD | 3% (2.0% + 1.0%) | 0.033% | 0.095% (0.127% together) | 0.030% (0.063% together) | sign-off `ir`, `make check-ir-share` |
| Hold buffers | < 10% of cell area | 0.87% | 2.95% | 2.92% | `make check-hold-area` |
| Instances outside the approved list, complete routed netlist | 0 | 0 of 46,526 | 0 of 104,018 | 0 of 79,404 | `make check-approved-cells` |
| TopMetal2 wide-line spacing | 5 um beside lines over 5 um wide | | no line over 5 um wide (4 um straps) | the same | `make check-topmetal2` |
| Antenna, kit's deck made stricter at diodes | no marker | | none in 31 rules | none in 31 rules | `make check-antenna-strict`, `-r32` |
| Span records of one integration at full count | 63 / exactly 31 | 63 | 63 | 31 | bench `workload`, sign-off `goals` |
| Coverage, lines / branches | 90% / 90% | 100% / 100% | 99.4% / 99.0% | 99.4% / 98.6% | sign-off `coverage` (main bench) |
| Mutants at the release draw, all / control | 85% / 70% | 96.7% / 95% at both grades | 100% / 85% at both grades | 96.7% / 85% at both grades | sign-off `mutants` (main bench only) |
| DRC, LVS, router | no marker | clean | clean | clean | sign-off `drc`, `lvs`, `routing` |
| Current density, worst ratio of the fast-corner current to the DC limit derated to 25 years at 125 C, at 115.2 / 128 MHz (project's own figure, an estimate) | <= 1 on every wire piece, via and strap | 0.47 / 0.53 | 0.68 / 0.75 | 0.57 / 0.64 | `make check-em` |
| As above, clock trees and the 500 busiest nets | <= 1 | 0.33 / 0.37 | 0.51 / 0.57 | 0.44 / 0.49 | `make check-em` |
| Supply current at the fast corner, 1.32 V, whole block, 115.2 / 128 MHz (project's own figure) | for the chip's supply plan | 19.2 / 21.3 mA (one partition) | 82.9 / 92.0 mA; 88.1 / 97.8 mA in steady traffic | 43.6 / 48.4 mA; 45.5 / 50.6 mA in steady traffic | `make power-supply`, `make power-supply-partitions` |

## Release 3.1

Release 3.1 measures what a chip team needs before it takes a block for
25 years of service in a terminal that cannot be repaired: current density
and the worst-case supply current (implementation plan, section *Current
density and supply*; review rows E1 to E3).

- **Current density.** `make check-em` solves the supply grid of every
  level at both grades at the fast corner (1.32 V) with the workload's
  power, and judges every wire piece and via against the kit's DC limits
  derated to 25 years at 125 C with Black's equation (n = 2, Ea = 0.9 eV,
  which the kit does not give). It also judges the SRAMs' supply vias, the
  TopVia2 vias into every partition, each pin and strap as if fed at one
  point, every clock net and the 500 nets of most switched charge. Nothing
  is over its limit: the worst is a Metal1 piece at 0.75, the busiest clock
  net 0.57, the busiest strap 0.22. The check's first strap bound failed
  `lpc_top_g128` at 1.03, because the solver drew each partition's
  current at the middles of its pins; drawn along the pins, as in silicon,
  the strap is at 0.22 (`runs/em_3.1.rst`). No layout changed, so no DEF
  got new digests.
- **Supply figures.** Every level and whole block at the typical corner
  (sign-off's), the fast corner and as hot leakage, and each partition
  instance from its own nets in netlist runs of both tops' workload. The
  instances of a top agree within 0.1%. They draw 6% (derivative 4.5%)
  more than sign-off's one-partition figure, because sign-off's activity
  spans the whole workload, most of it the disabled integration 0. The
  whole blocks then draw 94.7 / 105.2 mW and 49.0 / 54.4 mW in steady
  traffic, under their goals of 100.0 / 111.0 and 50.0 / 55.5 mW
  (`runs/power_3.1.rst`, integration notes, *Release 3.1*).
- **Release 3.0's open items.** The main bench drives its inputs at the
  falling edge of `clk` in one process per cycle, which takes one
  simulator time step out of every cycle: `lpc_top`'s eleven runs took
  31.0 s of processor time in place of 38.1 s side by side on one loaded
  machine, every run printing what it printed before. The derivative's
  survivor `u_part0.res_last` without its reset is now proved invisible
  at the peak search's outputs (`make check-proofs`), with a sign-off
  fault that the proof must fail.
- **Base checks.** `make check-base-defs` and `make eco-base` hold the
  64-repeater block to release 2.1, and the new `make eco-base-r32` holds
  the derivative's routed DEF and GDS to release 3.0's digests
  (`eco/base_r32_3.0.tsv`). All three passed in run `release-3.1`.

Run `release-3.1` took 130 minutes (`runs/release_3.1.rst`). CI (`.ci/run`,
in a fresh clone with an empty `HOME`) passed on 176f31a, before the
release commit, in 15 minutes and on e00a446, the release records, in 13
minutes: 23 passed, 0 failed each time. Commits after afb3553 change only
documents, run records and the tools README.

## Release 3.0

Release 3.0 is commit 5c404ac, signed off in run `release-3.0` with the
release bars on all six configurations. It adds the 32-repeater derivative `lpc_top_r32` beside the
64-repeater block, which stays release 2.1's (implementation plan,
section *32-repeater derivative*; review findings D1 to D3).

- **The 64-repeater block does not change.** Its masks are release 2.1's,
  and a later metal-only change needs main to rebuild the same base. The
  shared top units took parameters (partition count, repeater count,
  history address width, `NREP`'s reset and bound, `ID`, delay cap) only
  where `lpc_top`'s synthesized netlist stayed byte-identical to release
  2.1's. The history packer and its SRAM wrapper could not, since choosing
  the macro in a generate block renamed `lpc_top`'s SRAM instances, so the
  derivative has its own `probe_hist_r32` and `lpc_sram_hist_r32`. `make
  check-base-defs` holds both routed DEFs to run `release-2.1`'s digests
  (`eco/defs_2.1.tsv`), and `make eco-base` holds the top to the metal-only
  base (`eco/base_2.1.tsv`). Both passed in run `release-3.0`.
- **The derivative.** Two partitions, `u_part0` mirrored west and
  `u_part1` east of a 1,208 um hub, in a 3,300.00 x 1,135.10 um die. The
  four 256x64 history SRAMs stand as two facing pairs across 81.6 um read
  channels, the table upright at the hub's west edge, with passages of
  218.8 and 120.3 um from the north pins to the spine, which runs the full
  length. Both partitions' clock pins are 1 ps apart at the slow corner
  (`runs/place_lpc_top_r32.rst`, `runs/route_lpc_top_r32.rst`, and
  `runs/img/lpc_top_r32_route.png`). The first synthesis gave 10,033 cells
  against `lpc_top`'s 12,761, and the layout 13,921 placed cells of its
  own with 646 spares, which agrees with the plan's estimate of 14,000
  (`runs/r32_first.rst`).
- **One testbench for both tops.** The main bench left the lock in this
  release. The define `LPC_R32` (in `designs/lpc_top_r32.json`) chooses
  the top, the repeater range, the reset values, the chain count and the
  clear length, and every 64-repeater run keeps its checks. The
  derivative's runs show 31 span records, counts 33 and 64 refused,
  `NREP` resetting to 32 with `STATUS` at 0x00402000, repeaters 32 to 63
  refused, and the cap of 130,400 accepted with 130,401 refused.
- **Release 2.1's open tests.** Six runs now start from a random register
  state with the main reset held from time 0, which catches `~reset_done`
  stuck at 0 (fault `bench_gate_force_reset`). A new scan run holds
  `scan_mode` high in three windows of an integration and follows every
  held-off SRAM access, which catches the scan-mode enable class in the
  main bench. Unwrap's `SUM` case match mutant is proved equal at the
  ports (`make check-proofs`, SBY with abc pdr). The partition's sign-off
  bench now runs all eleven runs of the main bench, so its release draw
  has a margin.

| Run | Whole block 115.2 / 128 MHz | Top's own cells | Goal |
| --- | --- | --- | --- |
| `release-3.0`, `lpc_top` | 89.35 / 99.15 mW | 6.78 / 7.50 mW | 100.0 / 111.0 mW |
| `release-3.0`, `lpc_top_r32` | 46.99 / 52.14 mW | 5.65 / 6.25 mW | 50.0 / 55.5 mW |

Run `release-3.0` took 146 minutes. The derivative's routed DEF is the one
on which its figures were recorded in `runs/signoff.csv` (run `dev-3.0`).
CI (`.ci/run`, in a fresh clone with an empty `HOME`) passed on 5c404ac in 18 minutes and on de0b464, the release records, in 15 minutes: 23 passed, 0 failed each time. Commits after 5c404ac change only documents, run records, the text of `make help` and the derivative's base digests (`eco/base_r32_3.0.tsv`).

## Release 2.1, the 64-repeater block as it stands

Release 2.1 is commit 38fe08c, signed off in run `release-2.1` with the
release bars on its four configurations, and the 64-repeater block of
release 3.0 is its layout, byte for byte. Release 2.1 answers the chip's
power plan, which gives each block 100.0 mW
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

Run `release-2.1` took 75 minutes (`runs/release_2.1.rst`). At 38fe08c the
sign-off command's `lock` check would now fail, because that commit has no
copy of the derivative's locked limits (read from the lock's rule, not
run); the same layouts are signed off again in run `release-3.0`.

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

RTL freeze of release 3.0 is declared at commit 28443f9, the last change
of the RTL; the testbench, the proofs and the sign-off configurations
changed after it, the RTL did not, and release 3.1 changed no RTL. The die outlines are held by the
specification's limits as goals: 1036.32 x 975.24 um for `lpc_part`,
5675.52 x 1135.10 um for `lpc_top` (5:1) and at most 3,300 x 1,135.10 um
for `lpc_top_r32`, whose layout uses exactly that.

Closed:

- Specification of both products with both speed grades, reference model
  with the history depth and repeater count as parameters, RTL and one
  self-checking testbench for both tops; every case of the review table
  has its run (`doc/design_review.rst`, rows D1 to D3 for release 3.0 and
  E1 to E3 for release 3.1).
- Approved cell list, constraints by mode and grade, synthesis, scan (four
  chains per partition, four at `lpc_top` and four at `lpc_top_r32`),
  clock trees, routing, GDS, views of every level with per-corner
  parasitics, and the hand-off.
- Sign-off of all six configurations with the release bars, the power,
  outline and span-record goals among them, and the project's own checks
  on every level: flat timing at both grades, hold buffers, channels (none
  between the derivative's partitions, which the check says), TopMetal2
  spacing, IR share at both grades, approved cells on the complete
  netlists, utilization, spare cells with the register-logic figure, the
  clock gates against their table for both tops, the equivalence proof of
  a mutant, the stricter antenna deck, the hand-off constraints of both
  grades, the four-state run after reset and the scan shift through every
  chain (20 and 12).
- The 64-repeater block rebuilt byte-identical to release 2.1 and its top
  still the base of a metal-only change; the derivative rebuilt
  byte-identical to release 3.0.
- Current density of every level at both grades (`make check-em`), and
  the supply current of every level and block at three corners, with each
  partition instance measured from its own activity.

Open and known weaknesses:

- Mutant survivors at the release draw of run `release-3.0` (main bench
  only), each with its reason:
  - `lpc_part` (29 of 30, 19 of 20): `u_smp.sample_pos` without its
    reset, which shows at the partition's own pins only if the first block
    after reset is not marked first, which the top never sends, and at the
    top's ports only in integration 0, which is always disabled; no proof
    was made, since it needs the whole top with its SRAMs. A block start
    while the partition is busy (`~running` stuck at 1), which breaks the
    partition's input protocol, so no legal input shows it.
  - `lpc_top` (30 of 30, 17 of 20): unwrap's `SUM` case match, proved equal
    at the ports by our own proof (`make check-proofs`), which the sign-off
    command does not read; bit 1 of the CORDIC's round-robin pointer, which
    changes only the order in which peaks are rotated; the segment reader's
    table-read spacing of 12 cycles in place of 10, whose segments still
    arrive in time.
  - `lpc_top_r32` (29 of 30, 17 of 20): `u_part0.res_last` without its
    reset, which our own proof shows invisible at the outputs of the peak
    search that reads it (`make check-proofs`; the step from there to the
    ports is argued); and the same three as `lpc_top`.
- The random-start runs see the start state only where the simulator
  keeps it into the held reset, about half of the seeds in a given build,
  so the bench runs six seeds. The scan run's windows rest on a processing
  start that the simulation shows (4 cycles after sample 255's strobe) and
  the specification does not state.
- The `SUM` proof shows that the mutant's valid bit equals the original's
  in every write cycle. That the ports are then equal rests on the table
  ignoring write data on a read, which is argued, not proved.
- `lpc_top`'s eleven bench runs took 43.6 s of processor time inside a
  loaded sign-off of release 3.0, over the 40 s that the sign-off command
  asks of all runs together. The bench now takes 18% less (31.0 s against
  38.1 s side by side under one load), which puts that case near 36 s,
  a thin margin. Most of the cycles are integration 0, which the
  specification requires after every reset.
- The gate check's CORDIC and unwrap rows are bounds, which catch a gate
  held open but not a few extra cycles. The workload has no cut walk.
- The power figures leave out glitches, as the sign-off's activity comes
  from a simulation without cell delays. Sign-off's activity spans the
  whole workload, most of it the disabled integration 0, so its power
  goals are judged about 6% below steady traffic. In steady traffic the
  derivative's margin at 128 MHz is 2.0% (54.37 against 55.5 mW). The
  partition's typical session leaves 320 of its 63,425 pins without
  activity (SRAM read data and scan data pins) for a reason not found,
  though its figure is within 0.15% of sign-off's. No fast, hot corner
  exists in the platform's Liberty.
- Current density rests on an assumed derating (n = 2, Ea = 0.9 eV): with
  n = 1 the Metal1 pieces of every level and the largest clock nets would
  be over their limits. The kit gives no RMS or peak limits. At the tops
  the partition's current is drawn evenly along its pins, not at its own
  TopVia1 drops, whose busiest pin draws 1.24 times the mean. Signal nets
  beyond the clock trees and the 500 busiest per level are not judged, nor
  scan shift.
- The register-logic spare figure (120 um) has 1.5 um of margin on
  `lpc_top` and 6 um on `lpc_top_r32`. `lpc_top`'s spares are 4.4% of its
  cells and draw 0.43 mW.
- 668 of `lpc_top`'s registers on `clk` are still clocked every cycle,
  about 3.3 mW with their tree. No goal needed them.
- Hold margins are thin: +0.043 ns in the partition, +0.058 ns at
  `lpc_top` and +0.083 ns at `lpc_top_r32` at the fast corner.
- The reach of `lpc_top`'s 128 MHz grade is about 4,170 km, short of the
  4,200 km that the requirements give; the derivative's is about 2,080 km
  against its plan's 2,000 km.
- No metal-only change has been made on release 2.1's base, nor on the
  derivative's (`eco/base_r32_3.0.tsv`).
- The sign-off command refuses `--release` with `--only`, so the mutants
  of the development runs ran without the release bars.
- The sign-off command feeds the IR analysis at each level's own supply
  pins, so the drop figures leave out the chip's grid above the block.
- The hand-off constraints reproduce sign-off at each corner only with that
  corner's file; pulse width, slew and capacitance are not compared.
- Integration 0 after reset runs on the reset values (64 blocks,
  disabled), so every bench run spends about 330,000 cycles before its
  first configured integration.
- `tb/pending` is empty, and no locked limit was found to misstate the
  requirements.

## Building and testing

The test command, which CI runs (`.ci/run`), is

    make ci

It runs the sign-off command's function group (lock, design, bench,
mutants and coverage) on `lpc_part`, `lpc_top` and `lpc_top_r32` side by
side, once each, since the two grades share one RTL and bench; the
approved cell list and its failure cases; the reference model's tests and
the cross-check of the RTL against the model; the full-scale partition
run; the four-state run after reset of both tops; the clock gate check of
both tops; the equivalence proof of a mutant; synthesis of every level;
the partition through global placement with its checks and the
equivalence of that netlist with the RTL; the floorplan check; the bad
cases of every own check, the hand-off and the metal-only change's tools;
and early sign-off of every level at both grades. It ends with a line
`N passed, N failed`.

Other targets (`make help` lists them all):

| Target | What it does |
| --- | --- |
| `make synth-part`, `make synth-top`, `make synth-r32` | synthesis of each level (`build/LEVEL/synth.v`) |
| `make place-part`, `make place-top`, `make place-r32` | floorplan and placement |
| `make layout` | every level to GDS, with the partition's views |
| `make views-r32` | the derivative's parasitics and timing views (`make handoff` builds every level's) |
| `make check-base-defs`, `make eco-base` | both 64-repeater routed DEFs against release 2.1's, and the top against the metal-only base |
| `make eco-base-r32` | the derivative's routed DEF and GDS against release 3.0's digests |
| `make check-em` | current density of the grid, the clock trees and the busiest nets of every level at both grades (`build/checks/final/em/`) |
| `make power-supply`, `make power-supply-partitions` | supply current and power of every level at three corners, and each partition instance from netlist runs of both tops' workload (`build/checks/power/`) |
| `make own-checks` | the project's own checks of the targets that sign-off does not measure, on every level, at both grades where they depend on one |
| `make sim-fourstate`, `make sim-scan-part`, `make sim-scan-top` | four-state run after reset, scan shift through every chain (`-r32` for the derivative) |
| `make signoff` | a clean rebuild of every level, the base checks of both products, the sign-off command on `lpc_part`, `lpc_part_g128`, `lpc_top`, `lpc_top_g128`, `lpc_top_r32` and `lpc_top_r32_g128` in that order, and every own check and simulation (`SIGNOFF_FLAGS=--release` for the release bars) |
| `make handoff` | the hand-off views of a routed build with their manifest (`build/handoff/`) |
| `make check-handoff-sdc` | the standalone hand-off constraints of each grade and mode timed against that grade's sign-off |
| `make check-antenna-strict`, `make check-antenna-strict-r32` | the kit's antenna deck, made stricter at diodes, on each routed top |
| `make check-gating` | the workload of each top on the RTL with every clock gate's pulses counted against the specification's table |
| `make check-proofs` | the proofs that a surviving mutant changes nothing at the ports (`tests/proofs/`) |
| `make power-breakdown` | power of each sign-off run by group, unit and clock gate (`build/checks/power/`) |
| `make power-idle` | idle power of every level at both grades, from power-only sign-off runs of an idle testbench |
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
  clock gating, power, current density and supply, and the 32-repeater
  derivative.
- [doc/interface.rst](doc/interface.rst): ports, registers, records and
  ordering rules, fully enough to verify from.
- [doc/design_review.rst](doc/design_review.rst): the review table.
- [doc/integration.rst](doc/integration.rst): the hand-off views and what
  chip integration needs to know at each grade.
- [runs/](runs/): the table of runs (`runs/runs.csv`) and a record of each run
  that decided something; release 3.1 is in `runs/release_3.1.rst`, with
  `runs/em_3.1.rst` and `runs/power_3.1.rst`; release 3.0 is in
  `runs/release_3.0.rst`, the
  derivative's first synthesis, placement and routing in
  `runs/r32_first.rst`, `runs/place_lpc_top_r32.rst` and
  `runs/route_lpc_top_r32.rst`, and release 2.1's power work in
  `runs/power_2.1.rst`.
- [model/](model/README.rst): the bit-exact reference model.
