# ALAMOSA-LPC

ALAMOSA-LPC is the repeater-loopback phase-sensing correlator of a submarine
cable terminal's line-monitoring chip, one block per fiber pair. It sends a
PRBS-31 probe to the modulator driver, correlates every received sample
against the probe history at each repeater's round-trip delay over 32 lags,
and after each integration of 64 blocks of 256 samples sends the unwrapped
phase difference of every span to the host on a 32-bit AXI4-Stream. It is
written in SystemVerilog for IHP SG13G2 on the foundry's approved cell
list. Two products share one hardened partition (`lpc_part`, 16
repeaters, three SRAMs):

- `lpc_top`: four partitions, 64 repeaters, about 4,200 km, 17 SRAMs;
- `lpc_top_r32`: two partitions, 32 repeaters, about 2,000 km, 11 SRAMs.

One layout of each serves two speed grades, 115.2 MHz (8.68 ns) and
128 MHz (7.8125 ns).

![Routed 64-repeater top of release 2.1: four partitions, the hub with the history SRAMs and repeater table, and the spine along the south edge](runs/img/lpc_top_route.png)

## Release 3.2

Release 3.2 is commit 74cf372. It adds the clip flag in header bit [7] and
makes `ID` revision 3 (0x4C504303 and 0x4C504313) as a metal-only change
on both products' base masks: `lpc_top` keeps release 2.1's base layers
and `lpc_top_r32` release 3.0's, with the same pins, pin order, outline
and LEF. Each top took 46 spare cells, three of them flip-flops, and
changes Metal2 to Metal5 and Via1 to Via4. `lpc_part` is unchanged.

In run `release-3.2` a clean checkout was rebuilt from an empty build
folder with `SIGNOFF_FLAGS=--release make signoff` in 210 minutes, and
every own check passed on both changed tops. Both bases came out
byte for byte (`check-base-defs`, `make eco-base`, `make eco-base-r32`),
the change was made on each, and the run gave SIGNOFF PASS with the
release bars on `lpc_part`, `lpc_part_g128` and the four changed tops
(`lpc_top_eco`, `lpc_top_eco_g128`, `lpc_top_r32_eco`,
`lpc_top_r32_eco_g128`), each with its frozen check. The unchanged base
tops were not signed off again: they stand on run `release-3.1` and on
their digests, which the run checked.

CI (`.ci/run`, which now also runs the patched bench on both changed
tops) passed on f0c4bbf with 26 passed, 0 failed, in 25 minutes beside
the release run, over its 20-minute aim; it was not timed alone. Commits
after 74cf372 change only documents, run records, the supply targets of
the changed tops and make help.

| Changed top | Setup 8.68 / 7.8125 ns | Hold | Power 115.2 / 128 MHz | Coverage, lines / branches | Mutants, all / control |
| --- | --- | --- | --- | --- | --- |
| `lpc_top_eco` | +1.265 / +0.397 ns | +0.059 ns | 89.41 / 99.18 mW | 99.4% / 99.0% | 100% / 85% |
| `lpc_top_r32_eco` | +1.392 / +0.524 ns | +0.083 ns | 47.04 / 52.16 mW | 99.4% / 98.6% | 96.7% / 85% |

| Own check, changed top | `lpc_top_eco` | `lpc_top_r32_eco` |
| --- | --- | --- |
| Flat timing, setup 8.68 / 7.8125 ns, hold; shift | +1.265 / +0.398, +0.043; +6.330 / +0.089 ns | +1.574 / +0.706, +0.043; +5.947 / +0.065 ns |
| IR drop with the partition, VDD, 115.2 / 128 MHz (3%) | 0.115% / 0.127% | 0.057% / 0.063% |
| Current density, worst, 115.2 / 128 MHz (estimate, <= 1) | 0.68 / 0.75 | 0.58 / 0.64 |
| Hold buffers, approved cells, spares, strict antenna | 2.95%, 0 outside, 0 faults, no marker | 2.92%, 0 outside, 0 faults, no marker |
| Steady traffic at 128 MHz, typical (goal 111.0 / 55.5 mW) | 105.24 mW | 54.42 mW (1.95% margin) |

## Release 3.1

Release 3.1 is commit afb3553. It added the current density of every
level and the supply figures, on release 3.0's layouts. Run
`release-3.1` gave SIGNOFF PASS with the release bars on all six base
configurations in 130 minutes, and the base tops' sign-off stands on it.

## Targets and results

Figures come from run `release-3.1` at afb3553 and are those of the
base tops, whose base layers release 3.2 keeps. The changed tops'
figures from run `release-3.2` are in the tables of release 3.2 above. The supply figures were
taken at f3e829c on the layouts of run `release-3.0`, the same DEFs, and
the idle power in release 3.0. Each top reads its own grade's partition
run, and the top's own power is the whole block less its partitions. A
source without `make` is a check of the sign-off command.

| Target | Specification | `lpc_part` | `lpc_top` | `lpc_top_r32` | Source |
| --- | --- | --- | --- | --- | --- |
| Power on the workload, typical, 115.2 MHz | <= 100.0 / 50.0 mW | 20.64 mW | 89.35 mW (6.78 own) | 46.99 mW (5.70 own) | `power`, `goals` |
| As above, 128 MHz | <= 111.0 / 55.5 mW | 22.90 mW | 99.11 mW (7.50 own) | 52.11 mW (6.31 own) | the same |
| Idle power, 115.2 / 128 MHz | own figure | 1.49 / 1.65 mW | 12.21 / 13.54 mW | 8.34 / 9.24 mW | `make power-idle` |
| Clock gates | pulses as specified | 11 | 65 | 39 | `make check-gating` |
| Setup, slow 1.08 V 125 C, 5% OCV, 260 ps, 8.68 ns | >= 0 | +1.754 ns | +1.267 ns | +1.470 ns | `slack` |
| Setup, as above, 7.8125 ns | >= 0 | +0.886 ns | +0.399 ns | +0.602 ns | `slack` |
| Hold, fast corner, both grades | >= 0 | +0.043 ns | +0.058 ns | +0.083 ns | `slack` |
| Scan shift, 25 MHz, setup / hold | >= 0 | +30.71 / +0.087 ns | +6.33 / +0.105 ns | +5.95 / +0.084 ns | `slack` |
| Flat timing, setup 8.68 / 7.8125 ns, hold; shift | >= 0 | | +1.267 / +0.400, +0.043; +6.331 / +0.089 ns | +1.651 / +0.784, +0.043; +5.948 / +0.065 ns | `make check-flat-timing` |
| Port budgets: samples, probe 3.5 ns, AXI 4.3 ns, APB 9 ns at 50 MHz, asynchronous | as written | 4.0 ns each side (plan) | as specified | as specified | `sdc`, `slack`, `crossings` |
| Outline (goal) | <= 1,011,000 / 6,443,000 / 3,746,000 um2 | 1,010,661 um2 (1,036.32 x 975.24 um) | 6,442,283 um2 (5,675.52 x 1,135.10 um) | 3,745,830 um2 (3,300.00 x 1,135.10 um) | `goals` |
| Placed own cells (spares) | about 82,000 in `lpc_top` | 17,677 (340) | 17,477 (731) | 13,921 (646), ceiling 28,000 | layouts, `placement` |
| SRAM macros | 17 / 11 | 3 | 5 | 5 | layouts |
| Partition utilization | 52% +- 2 | 52.6% | | | `make check-utilization` |
| Spares, farthest from a row; from register logic (120 um) | plan, *Spare cells* | 20 groups, 159.2 um | 43 groups, 245.0 um; 118.5 um | 38 groups, 236.4 um; 114.0 um | `make check-spares` |
| Plain channels between partitions | <= 25 um | | 20.16 um | none | `make check-channels` |
| Static IR drop, VDD, 115.2 MHz (together) | 3% (2.0% + 1.0%) | 0.029% | 0.085% (0.115%) | 0.027% (0.057%) | `ir`, `make check-ir-share` |
| As above, 128 MHz | 3% (2.0% + 1.0%) | 0.033% | 0.095% (0.127%) | 0.030% (0.063%) | the same |
| Hold buffers | < 10% of cell area | 0.87% | 2.95% | 2.92% | `make check-hold-area` |
| Cells outside the approved list | 0 | 0 of 46,526 | 0 of 104,018 | 0 of 79,404 | `make check-approved-cells` |
| TopMetal2 wide-line spacing | 5 um | | no line over 5 um (4 um straps) | the same | `make check-topmetal2` |
| Antenna, stricter at diodes | no marker | | none in 31 rules | none in 31 rules | `make check-antenna-strict`, `-r32` |
| Span records of one integration | 63 / exactly 31 | 63 | 63 | 31 | bench `workload`, `goals` |
| Coverage, lines / branches | 90% / 90% | 100% / 100% | 99.4% / 99.0% | 99.4% / 98.6% | `coverage` |
| Mutants at the release draw, all / control, both grades | 85% / 70% | 96.7% / 95% | 100% / 85% | 96.7% / 85% | `mutants` (main bench) |
| DRC, LVS, router | no marker | clean | clean | clean | `drc`, `lvs`, `routing` |
| Current density, fast corner, to the DC limit derated to 25 years at 125 C, 115.2 / 128 MHz (estimate) | <= 1 | 0.47 / 0.53 | 0.68 / 0.75 | 0.57 / 0.64 | `make check-em` |
| As above, clock trees and 500 busiest nets | <= 1 | 0.33 / 0.37 | 0.51 / 0.57 | 0.44 / 0.49 | `make check-em` |
| Supply current, whole block, fast 1.32 V, 115.2 / 128 MHz; steady | own figure | 19.2 / 21.3 mA | 82.9 / 92.0; 88.1 / 97.8 mA | 43.6 / 48.4; 45.5 / 50.6 mA | `make power-supply`, `-partitions` |

## Closed and open

RTL freeze is at 28443f9 (release 3.0), and release 3.2 changes the RTL
only through `eco/clip_flag.patch`. Closed are the specification, model,
RTL and testbench with a run for every review row, every level to GDS and
views, sign-off of the partition and both changed tops at both grades
with every own check, the base checks, the base tops' sign-off in release
3.1, and the current density and supply figures.

Open and known weaknesses:

- Mutant survivors at the release draw (main bench only):
  - `lpc_part` (29 of 30, 19 of 20): `u_smp.sample_pos` without its reset,
    which shows only after a first block not marked first (never sent by
    the top) or in integration 0 (always disabled), not proved since that
    needs the whole top; `~running` stuck at 1, a block start while busy,
    which no legal input shows.
  - `lpc_top` (30 of 30, 17 of 20): unwrap's `SUM` case match, proved equal
    at the ports by `make check-proofs`, which sign-off does not read; bit
    1 of the CORDIC's round-robin pointer, which only reorders rotations;
    a table-read spacing of 12 cycles in place of 10, whose segments still
    arrive in time.
  - `lpc_top_r32` (29 of 30, 17 of 20): `u_part0.res_last` without its
    reset, proved invisible at the peak search's outputs with the step to
    the ports argued, and the three of `lpc_top`.
- The simulator keeps a random start state into the held reset in about
  half of the seeds, so six run. The scan run's windows rest on a
  processing start seen in simulation (4 cycles after sample 255's
  strobe), not specified.
- The `SUM` proof covers the valid bit in every write cycle. Equal ports
  then rest on the table ignoring write data on a read, which is argued.
- `lpc_top`'s bench took 43.6 s in the loaded release 3.0 sign-off, over
  the 40 s allowed. It is now 18% faster (about 36 s there), a thin
  margin.
- The gate check's CORDIC and unwrap rows are bounds, blind to a few
  extra cycles. The workload has no cut walk.
- Power leaves out glitches. Sign-off's activity includes the disabled
  integration 0 and lies about 6% below steady traffic, where the
  derivative's margin at 128 MHz is 2.0% (54.37 against 55.5 mW). The
  partition's typical session leaves 320 of 63,425 pins without activity
  for a reason not found. The platform has no fast, hot corner.
- Current density rests on an assumed derating (n = 2, Ea = 0.9 eV),
  and with n = 1 Metal1 pieces and the largest clock nets would be over.
  The kit gives no RMS or peak limits. A partition's current is drawn
  evenly along its pins, though its busiest TopVia1 pin draws 1.24 times
  the mean. Other signal nets and scan shift are not judged.
- The register-logic spare figure (120 um) has 1.5 um of margin on
  `lpc_top` and 6 um on `lpc_top_r32`. `lpc_top`'s spares are 4.4% of its
  cells and draw 0.43 mW.
- 668 of `lpc_top`'s registers on `clk` are clocked every cycle (about
  3.3 mW with their tree), since no goal needed them gated.
- Hold margins are thin (+0.043 ns in `lpc_part`).
- `lpc_top`'s reach at 128 MHz is about 4,170 km, short of the
  4,200 km required. The derivative's is about 2,080 km against 2,000.
- Release 3.2's change:
  - The derivative's setup margin fell by 0.078 ns at both grades, on
    `m_axis_tready` through record_out's start OR, which the change loads
    once more. Taking the start from its buffered copy was not tried.
  - The frozen check's list of rewired nets was read off the released
    layouts. A new route of the change that moves other neighbours needs
    the list again.
  - The flags of two integrations are kept by sequence parity, which rests
    on a header being formed or dropped about 4,770 cycles before the
    flag two integrations later is complete. The bench covers the case
    with one-block integrations; it is not proved.
  - Each top has 46 fewer free spares for a later change.
- The sign-off command refuses `--release` with `--only`, so development
  runs drew mutants without the release bars.
- IR drop is fed at each level's own pins, without the chip's grid.
- The hand-off constraints match sign-off only with each corner's own
  file. Pulse width, slew and capacitance are not compared.
- Every bench run spends about 330,000 cycles in integration 0, which
  the specification requires after reset.
- `tb/pending` is empty, and no locked limit was found to misstate the
  requirements.

## Building and testing

The test command, which CI runs (`.ci/run`), is

    make ci

It runs the sign-off command's function group on all three levels, the
bench on both changed tops with the patched sources, the cell list, the model against the RTL, the
four-state and gate checks, synthesis of every level, the partition
through global placement with its equivalence proof, the bad cases of
every own check, and early sign-off of every level at both grades. It
ends with `N passed, N failed`.

| Target | What it does |
| --- | --- |
| `make synth-part`, `synth-top`, `synth-r32` | synthesis of each level |
| `make layout` | every level to GDS, with the partition's views |
| `make check-base-defs`, `make eco-base`, `make eco-base-r32` | every routed DEF against its release's digests |
| `make own-checks` | the targets that sign-off does not measure |
| `make power-supply`, `power-idle` | supply current and idle power |
| `make sim-fourstate`, `sim-scan-part`, `sim-scan-top` | four-state run and scan shift (`-r32` for the derivative) |
| `make signoff` | clean rebuild, both bases checked, the change made on each, sign-off of the partition and the four changed tops (`SIGNOFF_FLAGS=--release` for the release bars) |
| `make handoff` | hand-off views with their manifest (`build/handoff/`) |
| `make eco ECO=NAME` | a metal-only change on a routed base top (`ECO_PRODUCT=lpc_top_r32` for the derivative) |
| `make handoff TOP_BUILD=lpc_top_eco ECO=NAME` | a changed top's views, the masks that differ from its base and the change list (`lpc_top_r32_eco` for the derivative) |

`make help` lists the rest. Nothing in `build/` is committed.

## Tools

- The sign-off command `signoff`, configured in `signoff/`, with the
  locked limits in `signoff/*.limits.toml`. Only its SIGNOFF PASS counts
  as signed off.
- The team's synthesis, layout, simulation and equivalence tools, whose
  versions and steps are in [tools/](tools/README.rst).
- OpenROAD-flow-scripts with OpenROAD, KLayout, Verilator, Yosys and
  Python 3 with pytest, and the IHP SG13G2 kit with its SRAM macros.

## Documents

- [doc/plan.rst](doc/plan.rst): the implementation plan (grades,
  budgets, floorplan, spares, metal-only changes, power, the derivative).
- [doc/interface.rst](doc/interface.rst): ports, registers and records,
  fully enough to verify from.
- [doc/design_review.rst](doc/design_review.rst): the review table.
- [doc/integration.rst](doc/integration.rst): hand-off views and what chip
  integration needs at each grade.
- [doc/release_notes.rst](doc/release_notes.rst): releases 1.0 to 3.2,
  with commits, runs, figures and how each is built today.
- [eco/](eco/): the change `clip_flag` of release 3.2, its patch, the
  logic and spare lists of each product, and the bases' digests.
- [runs/](runs/): the table of runs (`runs/runs.csv`) and a record of each
  run that decided something, `runs/release_X.Y.rst` for each release.
- [model/](model/README.rst): the bit-exact reference model.
