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

![Routed 64-repeater top of release 4.0: four partitions, the hub with the history SRAMs and repeater table, and the spine along the south edge](runs/img/lpc_top_route.png)

## Release 4.0

Release 4.0 is commit 845a39c, the next base of both products. The clip
flag that release 3.2 made as a metal-only change (header bit [7]) is now
in the RTL, model, main bench and specification, and `ID` is revision 4
(0x4C504304 and 0x4C504314), which adds no function to revision 3. The
RTL freeze of release 4.0 is f9c8c1d, and a later RTL change needs a
reason from a report, a review or a failing test. `make check-fold` proves
each top's RTL equal at its ports to release 3.2's patched RTL with the
`ID` made equal, and the main bench differs from 3.2's patched bench only
in the `ID` values and the power window's FIGURE line (fold and run
records of release 4.0).

Both tops were synthesized from the folded RTL and laid out anew with the
committed scripts, on the bases' outline, pins and pin order. Each LEF
differs from release 3.2's only in its pins' antenna figures (abstract
record of release 4.0). The first layout put `lpc_top`'s sample clock gate
172 um from the nearest spare inverter, so its spare plan gained one
group, the only script change. Both tops carry the full spare set again,
and `lpc_part` is release 2.1's layout byte for byte.

Sign-off power is now taken over steady traffic, from the first block of
integration 1 (`steady_start_ns`, which the workload prints) to the run's
end, and the locked goals judge that figure.

In run `release-4.0` a clean checkout of 845a39c was rebuilt from an empty
build folder with `SIGNOFF_FLAGS=--release make signoff` in 225
minutes. It gave SIGNOFF PASS with the release bars on all six configurations, held the partition to release 2.1's DEF and both tops to the committed 4.0 digests, and passed the fold proofs, every own check on every level, the strict antenna decks, the four-state and scan runs of both products and `make handoff`. CI (`.ci/run`, fresh clone, empty HOME) passed on 42283b1 with 24 passed, 0 failed, and the commits after it to dbd07d1 change only records, documents and make help.

Run `recheck-4.0` repeated the same command on a clean clone of 15bde40,
which adds the mended hand-off constraint proof and documents, on an
idle machine. It signed off in 145 minutes with the same layouts and
figures (run record of the hand-off constraints on the 4.0 layouts).

Against release 3.1 (`lpc_top` +1.267 / +0.399 ns, hold +0.058 ns;
`lpc_top_r32` +1.470 / +0.602 ns, hold +0.083 ns) no margin fell by more
than 0.05 ns. `lpc_top` gained 0.143 ns of setup at both grades and 0.016 ns of hold. The
derivative's worst path is `m_axis_tready` into record_out's beat
register, at +1.435 / +0.568 ns, which is 0.044 ns better than in release 3.2 and 0.034 ns short of release 3.1. Its hold fell by
0.038 ns, close to its partition's. The run record gives every level
and grade against releases 3.1 and 3.2.

## Targets and results

Figures come from run `release-4.0` at 845a39c on the 4.0 layouts, unless a
row names another run. Power is sign-off's figure over steady traffic,
with the whole-run figure of earlier releases in parentheses
(`make power-whole`). Each top reads its own grade's partition run, and
the top's own power is the whole block less its partitions. A source
without `make` is a check of the sign-off command.

| Target | Specification | `lpc_part` | `lpc_top` | `lpc_top_r32` | Source |
| --- | --- | --- | --- | --- | --- |
| Power on steady traffic, typical, 115.2 MHz (whole run) | <= 100.0 / 50.0 mW | 21.75 mW (20.64) | 94.26 mW (89.38), 7.28 own | 49.50 mW (47.13), 6.01 own | `power`, `goals` |
| As above, 128 MHz | <= 111.0 / 55.5 mW | 24.18 mW (22.90) | 104.78 mW (99.14), 8.05 own | 55.02 mW (52.27), 6.65 own | the same |
| Idle power, 115.2 / 128 MHz (run `power-idle-4.0`) | own figure | 1.49 / 1.65 mW | 12.26 / 13.59 mW | 8.45 / 9.36 mW | `make power-idle` |
| Clock gates | pulses as specified | 11 | 65 | 39 | `make check-gating` |
| Setup, slow 1.08 V 125 C, 5% OCV, 260 ps, 8.68 ns | >= 0 | +1.754 ns | +1.410 ns | +1.435 ns | `slack` |
| Setup, as above, 7.8125 ns | >= 0 | +0.886 ns | +0.542 ns | +0.568 ns | `slack` |
| Hold, fast corner, both grades | >= 0 | +0.043 ns | +0.074 ns | +0.045 ns | `slack` |
| Scan shift, 25 MHz, setup / hold | >= 0 | +30.71 / +0.087 ns | +6.34 / +0.092 ns | +6.50 / +0.080 ns | `slack` |
| Flat timing, setup 8.68 / 7.8125 ns, hold; shift | >= 0 | | +1.358 / +0.490, +0.043; +6.345 / +0.089 ns | +1.498 / +0.631, +0.043; +6.503 / +0.047 ns | `make check-flat-timing` |
| Port budgets: samples, probe 3.5 ns, AXI 4.3 ns, APB 9 ns at 50 MHz, asynchronous | as written | 4.0 ns each side (plan) | as specified | as specified | `sdc`, `slack`, `crossings` |
| Outline (goal) | <= 1,011,000 / 6,443,000 / 3,746,000 um2 | 1,010,661 um2 (1,036.32 x 975.24 um) | 6,442,283 um2 (5,675.52 x 1,135.10 um) | 3,745,830 um2 (3,300.00 x 1,135.10 um) | `goals` |
| Placed own cells (spares) | about 82,000 in `lpc_top` | 17,677 (340) | 17,530 (748) | 13,925 (646), ceiling 28,000 | layouts, `placement` |
| SRAM macros | 17 / 11 | 3 | 5 | 5 | layouts |
| Partition utilization | 52% +- 2 | 52.6% | | | `make check-utilization` |
| Spares, farthest from a row; from register logic (120 um) | plan, *Spare cells* | 20 groups, 159.2 um | 44 groups, 245.0 um; 110.3 um | 38 groups, 236.4 um; 117.3 um | `make check-spares` |
| Plain channels between partitions | <= 25 um | | 20.16 um | none | `make check-channels` |
| Static IR drop, VDD, 115.2 MHz (together) | 3% (2.0% + 1.0%) | 0.031% | 0.031% (0.062%) | 0.021% (0.052%) | `ir`, `make check-ir-share` |
| As above, 128 MHz | 3% (2.0% + 1.0%) | 0.034% | 0.035% (0.069%) | 0.024% (0.058%) | the same |
| Hold buffers | < 10% of cell area | 0.87% | 2.88% | 2.02% | `make check-hold-area` |
| Cells outside the approved list | 0 | 0 of 46,526 | 0 of 104,176 | 0 of 79,628 | `make check-approved-cells` |
| TopMetal2 wide-line spacing | 5 um | | no line over 5 um (4 um straps) | the same | `make check-topmetal2` |
| Antenna, stricter at diodes | no marker | | none in 31 rules | none in 31 rules | `make check-antenna-strict`, `-r32` |
| Span records of one integration | 63 / exactly 31 | 63 | 63 | 31 | bench `workload`, `goals` |
| Coverage, lines / branches | 90% / 90% | 100% / 100% | 99.4% / 99.0% | 99.4% / 98.6% | `coverage` |
| Mutants at the release draw, all / control, both grades | 85% / 70% | 96.7% / 95% | 100% / 85% | 96.7% / 85% | `mutants` (main bench) |
| DRC, LVS, router | no marker | clean | clean | clean | `drc`, `lvs`, `routing` |
| Current density, fast corner, to the DC limit derated to 25 years at 125 C, 115.2 / 128 MHz (estimate) | <= 1 | 0.47 / 0.53 | 0.31 / 0.34 | 0.30 / 0.33 | `make check-em` |
| As above, clock trees and 500 busiest nets | <= 1 | 0.33 / 0.37 | 0.42 / 0.47 | 0.24 / 0.27 | `make check-em` |
| Supply current, whole block, fast 1.32 V, steady traffic, 115.2 / 128 MHz (after the run) | own figure | 20.2 / 22.5 mA | 87.5 / 97.3 mA | 45.9 / 51.1 mA | `make power-supply`, `-partitions` |

## Closed and open

RTL freeze is at f9c8c1d (release 4.0). Closed are the specification,
model, RTL and testbench with a run for every review row, every level to
GDS and views, sign-off of all six configurations at both grades with
every own check in run `release-4.0`, the fold proofs, the base digests
of both 4.0 tops for later metal-only changes, the current density
and supply figures of the 4.0 layouts, the hand-off constraint proof at
0.005 ns with its sign rule (run `handoff-sdc-4.0`, commit d4e088f on the
4.0 layouts), and the interface document's timing at reset, at the
boundary, on the stream and for the longest access (run record of the
interface timing of release 4.0).

Open and known weaknesses:

- Mutant survivors at the release draw (main bench only):
  - `lpc_part` (29 of 30, 19 of 20): `u_smp.sample_pos` without its reset,
    which shows only after a first block not marked first (never sent by
    the top) or in integration 0 (always disabled), not proved since that
    needs the whole top; `~running` stuck at 1, a block start while busy,
    which no legal input shows.
  - `lpc_top` (30 of 30, 17 of 20): unwrap's `SUM` case match, proved equal at the
    ports by `make check-proofs`, which sign-off does not read; bit 1 of
    the CORDIC's round-robin pointer, which only reorders rotations; a
    table-read spacing of 12 cycles in place of 10, whose segments still
    arrive in time.
  - `lpc_top_r32` (29 of 30, 17 of 20): `u_part0.res_last` without its reset,
    proved invisible at the peak search's outputs with the step to the
    ports argued, and the three of `lpc_top`.
- The flags of two integrations are kept by sequence parity, which rests
  on a header being formed or dropped about 4,770 cycles before the flag
  two integrations later is complete. The bench covers the case with
  one-block integrations. It is not proved.
- The fold proofs compare synthesized netlists with the partition boxed,
  registers free and no check of glitches or crossings.
- The simulator keeps a random start state into the held reset in about
  half of the seeds, so six run. The scan run's windows rest on a
  processing start seen in simulation, not specified.
- The `SUM` proof covers the valid bit in every write cycle. Equal ports
  then rest on the table ignoring write data on a read, which is argued.
- `lpc_top`'s bench time has a thin margin to the 40 s allowed.
- The gate check's CORDIC and unwrap rows are bounds, blind to a few
  extra cycles. The workload has no cut walk.
- Power leaves out glitches. On steady traffic the derivative keeps about 1% under its goals (0.50 mW at 115.2 MHz, 0.49 mW at 128 MHz). Sign-off counts each of its partitions at `lpc_part`'s own run, which is `u_part0` on `lpc_top`'s workload and about 0.4 mW more than the derivative's own traffic gives (power record of release 4.0). The partition's typical
  session leaves 320 of 63,425 pins without activity for a reason not
  found. The platform has no fast, hot corner.
- Current density rests on an assumed derating (n = 2, Ea = 0.9 eV),
  with no RMS or peak limits from the kit. The tops' grid figures and IR
  drop halved against release 3.1 with the new layouts, not traced.
- The register-logic spare figure (120 um) has 2.7 um of
  margin on `lpc_top_r32`, and 9.7 um on `lpc_top`.
- 668 of `lpc_top`'s registers on `clk` are clocked every cycle (about
  3.3 mW with their tree, release 2.1's power record).
- Hold margins are thin (+0.043 ns in `lpc_part`, +0.045 ns in
  `lpc_top_r32`).
- `lpc_top`'s reach at 128 MHz is about 4,170 km, short of the
  4,200 km required. The derivative's is about 2,080 km against 2,000.
- A later metal-only change without an RTL patch still runs the
  four-state, scan and proof targets on a patched copy that it lacks.
- The sign-off command refuses `--release` with `--only`, so development
  runs drew mutants without the release bars.
- IR drop is fed at each level's own pins, without the chip's grid.
- `make check-handoff-sdc` holds the hand-off constraints within
  0.005 ns of sign-off's worst slacks and to their sign (168 rows at each
  grade, largest difference 0.5 ps, run `handoff-sdc-4.0`). The mode's
  file matches sign-off only at its `-max` and `-min` corners, so only
  each corner's own file matches at every corner, and pulse width, slew
  and capacitance are not compared.
- The interface document's timing at reset, at the boundary, on the
  stream and for the longest access rests on RTL reading and a scratch
  simulation that is not in the repository (run record of the interface
  timing of release 4.0). The bound on a write that `presetn` cuts was
  not simulated.
- `tb/pending` is empty, and no locked limit was found to misstate the
  requirements.

## Building and testing

The test command, which CI runs (`.ci/run`), is

    make ci

It runs the sign-off command's function group on all three levels, the
cell list, the model against the RTL, the four-state and gate checks, the
fold proofs with their bad cases, synthesis of every level, the partition
through global placement with its equivalence proof, the bad cases of
every own check, and early sign-off of every level at both grades. It
ends with `N passed, N failed`. On 9216235 it took 13 minutes alone in a
fresh clone with an empty HOME (24 passed, 0 failed), against the aim
of 20 minutes.

| Target | What it does |
| --- | --- |
| `make synth-part`, `synth-top`, `synth-r32` | synthesis of each level |
| `make layout` | every level to GDS, with the partition's views |
| `make check-base-defs` | the partition's routed DEF against release 2.1's digest |
| `make eco-base`, `make eco-base-r32` | each top's routed DEF and GDS against the 4.0 digests in `eco/` (`make eco-digests` writes them afresh) |
| `make check-fold` | each top's RTL proved equal at its ports to release 3.2's patched RTL, `ID` made equal |
| `make own-checks` | the targets that sign-off does not measure |
| `make power-whole`, `power-supply`, `power-idle` | whole-run power, supply current and idle power |
| `make sim-fourstate`, `sim-scan-part`, `sim-scan-top` | four-state run and scan shift (`-r32` for the derivative) |
| `make signoff` | clean rebuild, the base checks, sign-off of all six configurations, the own checks, fold proofs and hand-off (`SIGNOFF_FLAGS=--release` for the release bars) |
| `make handoff` | hand-off views with their manifest (`build/handoff/`) |
| `make eco ECO=NAME` | a metal-only change on a routed 4.0 top (`ECO_PRODUCT=lpc_top_r32` for the derivative) |
| `make handoff TOP_BUILD=lpc_top_eco ECO=NAME` | a changed top's views, the masks that differ from its base and the change list (`lpc_top_r32_eco` for the derivative) |

`make help` lists the rest. Nothing in `build/` is committed. Each earlier
release is built at its own commit (`doc/release_notes.rst`).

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
- [doc/integration.rst](doc/integration.rst): hand-off views, what chip
  integration needs at each grade, and what changed between releases.
- [doc/release_notes.rst](doc/release_notes.rst): releases 1.0 to 4.0,
  with commits, runs, figures and how each is built today.
- [eco/](eco/): the digests of the bases that a later metal-only change
  starts from (both 4.0 tops, release 2.1's partition).
- [runs/](runs/): the table of runs (`runs/runs.csv`) and a record of each
  run that decided something, `runs/release_X.Y.rst` for each release.
- [model/](model/README.rst): the bit-exact reference model.
