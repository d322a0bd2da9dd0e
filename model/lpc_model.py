#!/usr/bin/env python3
"""Bit-exact reference model of the ALAMOSA-LPC interface at sample, integration and packet level."""

import argparse
import json
import math
import random
import sys
from dataclasses import dataclass, field, replace
from pathlib import Path

import numpy as np

LAGS = 32
BLOCK_SAMPLES = 256
WORD_CHIPS = 64
REPEATERS = 64
HISTORY_WORDS = 2048
DELAY_MIN = 512
DELAY_MAX = 261_500
SAMPLE_MIN = -2047
FULL_SCALE = (-2048, 2047)
ACC_BITS = 26
CORDIC_STEPS = 16
CORDIC_BITS = 28
ANGLE_BITS = 20
PHASE_BITS = 16
UNWRAP_BITS = 24
SEQ_BITS = 14
OVERRUN_MAX = 0xFFFF
BOUNDARY_SAMPLES = 216
ID_VALUE = 0x4C504304
ID_REVISION = ID_VALUE & 0xF

ATAN_TABLE = tuple(
    round(2**ANGLE_BITS * math.atan(2.0**-step) / (2 * math.pi)) for step in range(CORDIC_STEPS)
)

REG_ID = 0x000
REG_CTRL = 0x004
REG_NREP = 0x008
REG_INTBLK = 0x00C
REG_STATUS = 0x010
REG_INTSEQ = 0x014
REG_OVERRUN = 0x018
REG_DELAY = 0x400
REG_PHASE = 0x800


@dataclass(frozen=True)
class Level:
    """What sets one top apart: repeaters served, history depth in words, delay cap and ID."""

    name: str
    repeaters: int = REPEATERS
    history_words: int = HISTORY_WORDS
    delay_max: int = DELAY_MAX
    id_value: int = ID_VALUE

    @property
    def history_chips(self):
        return self.history_words * WORD_CHIPS

    @property
    def id_product(self):
        return (self.id_value >> 4) & 0xF


LPC_TOP = Level("lpc_top")
LPC_TOP_R32 = Level("lpc_top_r32", repeaters=32, history_words=1024, delay_max=130_400, id_value=0x4C504314)
LEVELS = {level.name: level for level in (LPC_TOP, LPC_TOP_R32)}


# Register access

def access_fails(address, write, data=0, main_ready=True, level=LPC_TOP):
    """True when a transfer completes with apb_pslverr = 1 and has no effect.

    main_ready is False while rst_n or the table clear after it holds the
    main domain off; only ID answers then. The per-repeater registers
    beyond the level's repeaters are unmapped.
    """
    if address % 4:
        return True
    if REG_DELAY <= address < REG_DELAY + 4 * level.repeaters:
        refused = write and not DELAY_MIN <= data & 0x3FFFF <= level.delay_max
    elif REG_PHASE <= address < REG_PHASE + 4 * level.repeaters:
        refused = write
    elif address in (REG_ID, REG_STATUS, REG_INTSEQ):
        refused = write
    elif address == REG_NREP:
        refused = write and not 1 <= data & 0x7F <= level.repeaters
    elif address == REG_INTBLK:
        refused = write and not 1 <= data & 0x7F <= 64
    elif address in (REG_CTRL, REG_OVERRUN):
        refused = False
    else:
        return True
    return refused or (address != REG_ID and not main_ready)


@dataclass
class OverrunCount:
    """OVERRUN as the main domain keeps it, one clk cycle per step."""

    value: int = 0

    def step(self, cut=False, clear=False):
        # A cut in the cycle of a clear is counted after it
        if clear:
            self.value = int(cut)
        elif cut:
            self.value = min(self.value + 1, OVERRUN_MAX)
        return self.value


def to_signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def clip_flag(rx_i, rx_q, first_block, blocks):
    """Clip flag of an integration: an input of its blocks at -2048 or +2047, on I or Q, before clip_samples."""
    span = slice(first_block * BLOCK_SAMPLES, (first_block + blocks) * BLOCK_SAMPLES)
    return bool(np.isin(rx_i[span], FULL_SCALE).any() or np.isin(rx_q[span], FULL_SCALE).any())


def clip_samples(values):
    values = np.asarray(values, dtype=np.int64)
    if values.size and (values.min() < -2048 or values.max() > 2047):
        raise ValueError("sample outside 12-bit two's complement")
    return np.where(values == -2048, SAMPLE_MIN, values)


# Probe

def probe_chips(count):
    """Chips 0 to count - 1 of the XNOR-form PRBS-31 that starts from state 0."""
    # chip j = 1 ^ chip(j - 31) ^ chip(j - 28), chips before 0 taken as 0.
    # No chip depends on any of the 27 before it, so 28 are formed at a time.
    chips = np.zeros(count + 31, dtype=np.uint8)
    for start in range(31, count + 31, 28):
        stop = min(start + 28, count + 31)
        width = stop - start
        chips[start:stop] = 1 ^ chips[start - 31:start - 31 + width] ^ chips[start - 28:start - 28 + width]
    return chips[31:]


# Correlation

def segment_invalid(t0, delay, lags=LAGS):
    return delay < DELAY_MIN or t0 - delay - (lags - 1) < 0


def correlate(rx_i, rx_q, chips, first_block, blocks, delay, lags=LAGS):
    """Lag sums of one repeater over one integration, and its invalid mark."""
    acc_i = np.zeros(lags, dtype=np.int64)
    acc_q = np.zeros(lags, dtype=np.int64)
    invalid = False
    offsets = np.arange(BLOCK_SAMPLES)[None, :] - np.arange(lags)[:, None]

    for block in range(first_block, first_block + blocks):
        t0 = block * BLOCK_SAMPLES
        block_i = rx_i[t0:t0 + BLOCK_SAMPLES]
        block_q = rx_q[t0:t0 + BLOCK_SAMPLES]
        if len(block_i) != BLOCK_SAMPLES:
            raise ValueError(f"block {block} lies beyond the samples given")

        if segment_invalid(t0, delay, lags):
            invalid = True
            acc_i += block_i.sum()
            acc_q += block_q.sum()
            continue

        positions = t0 - delay + offsets
        signs = 1 - 2 * chips[positions >> 1].astype(np.int64)
        acc_i += signs @ block_i
        acc_q += signs @ block_q

    limit = 1 << (ACC_BITS - 1)
    if np.abs(acc_i).max() >= limit or np.abs(acc_q).max() >= limit:
        raise OverflowError("lag sum outside 26 bits")
    return acc_i, acc_q, invalid


def peak_search(acc_i, acc_q):
    best_lag = 0
    best_norm = -1
    for lag, (value_i, value_q) in enumerate(zip(acc_i, acc_q)):
        big = max(abs(int(value_i)), abs(int(value_q)))
        small = min(abs(int(value_i)), abs(int(value_q)))
        norm = big + (small >> 1)
        if norm > best_norm:
            best_norm = norm
            best_lag = lag
    return best_lag, int(acc_i[best_lag]), int(acc_q[best_lag])


def cordic_phase(value_i, value_q):
    """Phase of (I, Q) in units of 2^-16 turn, as an unsigned 16-bit code."""
    if value_i < 0:
        x, y, z = -value_i, -value_q, 1 << (ANGLE_BITS - 1)
    else:
        x, y, z = value_i, value_q, 0
    x = to_signed(x, CORDIC_BITS)
    y = to_signed(y, CORDIC_BITS)

    for step in range(CORDIC_STEPS):
        if y >= 0:
            x, y, z = x + (y >> step), y - (x >> step), z + ATAN_TABLE[step]
        else:
            x, y, z = x - (y >> step), y + (x >> step), z - ATAN_TABLE[step]
        x = to_signed(x, CORDIC_BITS)
        y = to_signed(y, CORDIC_BITS)
        z &= (1 << ANGLE_BITS) - 1

    return ((z + 8) >> 4) & ((1 << PHASE_BITS) - 1)


# Unwrap

@dataclass(frozen=True)
class Entry:
    phase: int = 0
    valid: bool = False


def unwrap(entry, phase, in_use, result_invalid):
    """New table entry of one repeater; in_use is enable and r < N."""
    if not in_use:
        return Entry(entry.phase, False)
    if result_invalid or not entry.valid:
        return Entry(to_signed(phase, PHASE_BITS) & 0xFFFFFF, not result_invalid)
    delta = to_signed(phase - (entry.phase & 0xFFFF), PHASE_BITS)
    return Entry((entry.phase + delta) & 0xFFFFFF, True)


# Records

def header_beat(seq, overrun, nrep, clip=False):
    overrun_bits = (min(overrun, OVERRUN_MAX) & 0xFF) << 8
    return (0b10 << 30) | ((seq & 0x3FFF) << 16) | overrun_bits | (int(clip) << 7) | (nrep & 0x7F)


def span_beat(far, flagged, difference):
    return (int(flagged) << 30) | ((far & 0x3F) << 24) | (0 if flagged else difference & 0xFFFFFF)


def abort_beat(seq):
    return (0b11 << 30) | ((seq & 0x3FFF) << 16)


def packet_beats(seq, overrun, nrep, table, clip=False):
    """Beats of a whole packet as (tdata, tlast) pairs."""
    beats = [(header_beat(seq, overrun, nrep, clip), nrep == 1)]
    for far in range(1, nrep):
        flagged = not (table[far].valid and table[far - 1].valid)
        difference = (table[far].phase - table[far - 1].phase) & 0xFFFFFF
        beats.append((span_beat(far, flagged, difference), far == nrep - 1))
    return beats


def describe_beat(tdata):
    kind = tdata >> 30
    if kind == 0b10:
        text = f"header seq {(tdata >> 16) & 0x3FFF} overrun {(tdata >> 8) & 0xFF} N {tdata & 0x7F}"
        if tdata & 0x80:
            text += " clipped"
        return text
    if kind == 0b11:
        text = f"abort seq {(tdata >> 16) & 0x3FFF}"
        if tdata & 0xFFFF:
            text += f" (low bits {tdata & 0xFFFF:04x})"
        return text
    far = (tdata >> 24) & 0x3F
    if tdata & (1 << 30):
        text = f"span r {far} flagged"
        if tdata & 0xFFFFFF:
            text += f" (value {tdata & 0xFFFFFF:06x})"
        return text
    return f"span r {far} diff {to_signed(tdata, 24)}"


@dataclass(frozen=True)
class Beat:
    integration: int
    index: int
    tdata: int
    tlast: bool

    def line(self):
        return f"{self.integration} {self.index} {self.tdata:08x} {int(self.tlast)}"


def check_beats(expected, seen, limit=20):
    """Mismatches between two beat lists, as readable lines; an empty list passes."""
    problems = []
    for number, (want, got) in enumerate(zip(expected, seen)):
        if (want.tdata, want.tlast) == (got.tdata, got.tlast):
            continue
        problems.append(
            f"beat {number} (integration {want.integration} beat {want.index}): "
            f"expected {want.tdata:08x} last {int(want.tlast)} [{describe_beat(want.tdata)}], "
            f"seen {got.tdata:08x} last {int(got.tlast)} [{describe_beat(got.tdata)}]"
        )
        if len(problems) == limit:
            problems.append("further mismatches not listed")
            break
    if len(seen) < len(expected):
        want = expected[len(seen)]
        problems.append(
            f"{len(expected) - len(seen)} beats missing, first expected "
            f"integration {want.integration} beat {want.index} [{describe_beat(want.tdata)}]"
        )
    elif len(seen) > len(expected):
        got = seen[len(expected)]
        problems.append(f"{len(seen) - len(expected)} extra beats, first {got.tdata:08x} [{describe_beat(got.tdata)}]")
    return problems


def read_beats(path):
    """Beats from a text file of 'integration index tdata tlast' lines, '#' comments allowed."""
    beats = []
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        text = line.split("#", 1)[0].split()
        if not text:
            continue
        if len(text) != 4:
            raise ValueError(f"{path}:{number}: cannot parse '{line}'")
        beats.append(Beat(int(text[0]), int(text[1]), int(text[2], 16), text[3] == "1"))
    return beats


# Settings and staging

@dataclass(frozen=True)
class Settings:
    enable: bool = False
    nrep: int = REPEATERS
    intblk: int = 64
    delays: tuple = (0,) * REPEATERS
    level: Level = LPC_TOP

    @classmethod
    def after_reset(cls, level=LPC_TOP):
        """Reset values of a level: disabled, N at its full count, 64 blocks, no delays."""
        return cls(nrep=level.repeaters, delays=(0,) * level.repeaters, level=level)

    def changed(self, change):
        level = self.level
        delays = list(self.delays)
        for repeater, delay in change.get("delays", {}).items():
            repeater = int(repeater)
            if not 0 <= repeater < level.repeaters or not DELAY_MIN <= delay <= level.delay_max:
                raise ValueError(f"delay {delay} for repeater {repeater} cannot be programmed")
            delays[repeater] = delay
        nrep = change.get("nrep", self.nrep)
        intblk = change.get("intblk", self.intblk)
        if not 1 <= nrep <= level.repeaters or not 1 <= intblk <= 64:
            raise ValueError(f"N must lie in 1 to {level.repeaters} and INT_BLOCKS in 1 to 64")
        return Settings(bool(change.get("enable", self.enable)), nrep, intblk, tuple(delays), level)

    def status(self):
        return int(self.enable) | (self.nrep << 8) | (self.intblk << 16)


def staged_settings(changes, count, level=LPC_TOP):
    """Settings in force for integrations 0 to count - 1; changes maps an integration to its writes."""
    settings = []
    current = Settings.after_reset(level)
    for integration in range(count):
        current = current.changed(changes.get(integration, {}))
        settings.append(current)
    return settings


def start_blocks(settings):
    starts = [0]
    for entry in settings:
        starts.append(starts[-1] + entry.intblk)
    return starts


# Whole run

@dataclass
class Result:
    repeater: int
    lag: int
    value_i: int
    value_q: int
    phase: int
    invalid: bool


@dataclass
class Integration:
    number: int
    settings: Settings
    first_block: int
    clip: bool = False
    results: list = field(default_factory=list)
    table: list = field(default_factory=list)
    beats: list = field(default_factory=list)
    walk: str = "none"


@dataclass
class Run:
    integrations: list
    overrun: int

    def beats(self):
        return [beat for integration in self.integrations for beat in integration.beats]


# Where a write to OVERRUN lands against an integration's walk: before its
# header is formed, after the header is formed (the walk or its header still
# under way), in the clk cycle of the walk's cut, or after the walk has ended.
CLEAR_PLACES = ("before", "walk", "cut", "after")


def run_model(rx_i, rx_q, settings, host=None, lags=LAGS, clears=None):
    """Integrations in settings order; host maps an integration to the beats offered before its cut,
    and clears maps an integration to the place of a clear of OVERRUN in its walk."""
    host = host or {}
    clears = clears or {}
    for number, place in clears.items():
        if place not in CLEAR_PLACES:
            raise ValueError(f"integration {number}: unknown place '{place}' of a clear")
        if place in ("walk", "cut") and not (number < len(settings) and settings[number].enable):
            raise ValueError(f"integration {number} has no walk for a clear to meet")
        if place == "cut" and host.get(number) is None:
            raise ValueError(f"integration {number}: a walk that is not cut has no cut for a clear to meet")
    raw_i = np.asarray(rx_i, dtype=np.int64)
    raw_q = np.asarray(rx_q, dtype=np.int64)
    rx_i = clip_samples(raw_i)
    rx_q = clip_samples(raw_q)
    chips = probe_chips(len(rx_i) // 2 + 1)
    starts = start_blocks(settings)
    level = settings[0].level if settings else LPC_TOP
    table = [Entry()] * level.repeaters
    overrun = OverrunCount()
    integrations = []

    for number, in_force in enumerate(settings):
        clip = clip_flag(raw_i, raw_q, starts[number], in_force.intblk)
        record = Integration(number, in_force, starts[number], clip)

        for repeater in range(level.repeaters):
            acc_i, acc_q, invalid = correlate(
                rx_i, rx_q, chips, starts[number], in_force.intblk, in_force.delays[repeater], lags
            )
            lag, value_i, value_q = peak_search(acc_i, acc_q)
            phase = cordic_phase(value_i, value_q)
            record.results.append(Result(repeater, lag, value_i, value_q, phase, invalid))
            in_use = in_force.enable and repeater < in_force.nrep
            table[repeater] = unwrap(table[repeater], phase, in_use, invalid)
        record.table = list(table)

        place = clears.get(number)
        if place == "before":
            overrun.step(clear=True)
        if in_force.enable:
            whole = packet_beats(number, overrun.value, in_force.nrep, table, clip)
            if place == "walk":
                overrun.step(clear=True)
            offered = host.get(number)
            if offered is None:
                sent = whole
                record.walk = "complete"
            else:
                if not 0 <= offered < len(whole):
                    raise ValueError(f"integration {number}: a walk of {len(whole)} beats cannot be cut after {offered}")
                sent = whole[:offered] + ([(abort_beat(number), True)] if offered else [])
                record.walk = f"cut after {offered}" if offered else "skipped"
                overrun.step(cut=True, clear=place == "cut")
            record.beats = [Beat(number, index, tdata, tlast) for index, (tdata, tlast) in enumerate(sent)]
        if place == "after":
            overrun.step(clear=True)

        integrations.append(record)

    return Run(integrations, overrun.value)


# Scenarios

class Draw:
    """Seeded draws built on random() alone, whose sequence Python keeps across versions."""

    def __init__(self, seed):
        self.source = random.Random(seed)

    def uniform(self, low, high):
        return low + (high - low) * self.source.random()

    def integer(self, low, high):
        return low + int(self.source.random() * (high - low + 1))

    def normal(self, count):
        first = np.array([self.source.random() for _ in range(count)])
        second = np.array([self.source.random() for _ in range(count)])
        return np.sqrt(-2 * np.log(1 - first)) * np.cos(2 * np.pi * second)


@dataclass
class Scenario:
    settings: list
    host: dict
    rx_i: np.ndarray
    rx_q: np.ndarray
    programmed: list
    true_delays: list
    changes: dict
    tail_samples: int
    clears: dict = field(default_factory=dict)
    level: Level = LPC_TOP


def expand_scenario(spec):
    """Settings, host outcomes and samples of a scenario description."""
    draw = Draw(spec.get("seed", 1))
    level = LEVELS[spec.get("level", LPC_TOP.name)]
    layout = spec.get("repeaters", {})
    delay_min = layout.get("delay_min", DELAY_MIN)
    delay_max = layout.get("delay_max", 1500)
    programmed = []
    true_delays = []
    amplitudes = []
    phases = []
    rates = []

    for repeater in range(level.repeaters):
        # Alternate the parity so both sample phases of the segment are exercised.
        delay = delay_min + 2 * draw.integer(0, (delay_max - delay_min - 1) // 2) + repeater % 2
        programmed.append(delay)
        true_delays.append(delay + draw.integer(0, layout.get("offset_max", LAGS - 1)))
        amplitudes.append(draw.uniform(layout.get("amplitude_min", 24), layout.get("amplitude_max", 40)))
        phases.append(draw.uniform(0, 1))
        rates.append(draw.uniform(-1, 1) * layout.get("rate_max", 0.0))

    changes = {}
    for change in spec.get("config", []):
        entry = {key: value for key, value in change.items() if key != "integration"}
        if entry.get("delays") == "programmed":
            entry["delays"] = dict(enumerate(programmed))
        else:
            entry["delays"] = {int(key): value for key, value in entry.get("delays", {}).items()}
        changes[change["integration"]] = entry

    count = spec["integrations"]
    settings = staged_settings(changes, count + 1, level)
    starts = start_blocks(settings)
    tail = spec.get("tail_samples", BLOCK_SAMPLES + BLOCK_SAMPLES // 2)
    total = starts[count] * BLOCK_SAMPLES + tail

    if "samples" in spec:
        values = np.array(spec["samples"], dtype=np.int64)
        rx_i = values[:total, 0]
        rx_q = values[:total, 1]
    else:
        rx_i, rx_q = loopback_samples(draw, total, true_delays, amplitudes, phases, rates, spec.get("noise", 0.0))
        for index, value_i, value_q in spec.get("raw_samples", []):
            rx_i[index] = value_i
            rx_q[index] = value_q

    host = {int(key): value for key, value in spec.get("host", {}).items()}
    clears = {int(key): value for key, value in spec.get("clears", {}).items()}
    return Scenario(settings[:count], host, rx_i, rx_q, programmed, true_delays, changes, tail, clears, level)


def loopback_samples(draw, total, true_delays, amplitudes, phases, rates, noise):
    chips = probe_chips(total // 2 + 1)
    times = np.arange(total)
    field_i = noise * draw.normal(total)
    field_q = noise * draw.normal(total)

    for delay, amplitude, phase, rate in zip(true_delays, amplitudes, phases, rates):
        positions = times - delay
        present = positions >= 0
        signs = np.where(present, 1 - 2 * chips[np.maximum(positions, 0) >> 1].astype(np.float64), 0.0)
        angle = 2 * np.pi * (phase + rate * times)
        field_i += amplitude * signs * np.cos(angle)
        field_q += amplitude * signs * np.sin(angle)

    rx_i = np.clip(np.rint(field_i), -2048, 2047).astype(np.int64)
    rx_q = np.clip(np.rint(field_q), -2048, 2047).astype(np.int64)
    return rx_i, rx_q


def run_scenario(spec):
    scenario = expand_scenario(spec)
    run = run_model(scenario.rx_i, scenario.rx_q, scenario.settings, scenario.host, clears=scenario.clears)
    return scenario, run


# Stimulus for a testbench

def register_writes(change):
    writes = [(REG_DELAY + 4 * repeater, delay) for repeater, delay in sorted(change.get("delays", {}).items())]
    if "nrep" in change:
        writes.append((REG_NREP, change["nrep"]))
    if "intblk" in change:
        writes.append((REG_INTBLK, change["intblk"]))
    if "enable" in change:
        writes.append((REG_CTRL, int(change["enable"])))
    return writes


def stimulus(scenario, run, write_offset=300):
    """Register accesses with the sample index each waits for, and the reads' expected data."""
    # A clear is placed against a walk, which is RTL timing that no sample
    # count can give
    if scenario.clears:
        raise ValueError("clears of OVERRUN cannot be written as stimulus")
    settings = scenario.settings
    level = scenario.level
    tail_settings = staged_settings(scenario.changes, len(settings) + 1, level)[-1]
    starts = start_blocks(settings + [tail_settings])
    accesses = []

    # A change for integration k is written after the boundary into k - 1
    # and must have finished before the boundary into k.
    for integration, change in sorted(scenario.changes.items()):
        if integration == 0:
            raise ValueError("integration 0 starts at reset, so its settings cannot be written")
        begin = starts[integration - 1] * BLOCK_SAMPLES + write_offset
        deadline = starts[integration] * BLOCK_SAMPLES + BOUNDARY_SAMPLES - 16
        for address, data in register_writes(change):
            accesses.append({"write": True, "address": address, "data": data, "sample": begin, "deadline": deadline})

    if tail_settings.intblk < 2:
        raise ValueError("the integration after the last one needs 2 or more blocks, or its results reach the table")
    if scenario.tail_samples < BLOCK_SAMPLES + 64:
        raise ValueError("the tail must hold the block whose slot 0 carries the last results")

    final = run.integrations[-1].table
    begin = starts[len(settings)] * BLOCK_SAMPLES + write_offset
    reads = [
        (REG_ID, level.id_value),
        (REG_STATUS, tail_settings.status()),
        (REG_INTSEQ, len(settings) & 0x3FFF),
        (REG_OVERRUN, run.overrun),
    ]
    reads += [(REG_PHASE + 4 * repeater, (int(entry.valid) << 31) | entry.phase) for repeater, entry in enumerate(final)]
    reads += [(REG_DELAY + 4 * repeater, tail_settings.delays[repeater]) for repeater in range(level.repeaters)]
    for address, data in reads:
        accesses.append({"write": False, "address": address, "data": data, "sample": begin, "deadline": None})
    return accesses


def write_stimulus(spec, directory):
    scenario, run = run_scenario(spec)
    accesses = stimulus(scenario, run)
    directory = Path(directory)
    directory.mkdir(parents=True, exist_ok=True)

    header = "// Generated by model/lpc_model.py stimulus, do not edit\n"
    with open(directory / "samples.hex", "w") as out:
        out.write(header)
        for value_i, value_q in zip(scenario.rx_i, scenario.rx_q):
            out.write(f"{(int(value_i) & 0xFFF) << 12 | (int(value_q) & 0xFFF):06x}\n")
    with open(directory / "apb.hex", "w") as out:
        out.write(header)
        for access in accesses:
            data = access["data"] if access["write"] else 0
            word = (int(access["write"]) << 76) | (access["address"] << 64) | (data << 32) | access["sample"]
            out.write(f"{word:020x}\n")
    write_expectations(directory, scenario, run, accesses, "")

    # The stalled host holds m_axis_tready low between two sample counts
    # given relative to integration starts, with the walks' fate as given.
    if "stall" in spec:
        stall = spec["stall"]
        stalled = run_model(scenario.rx_i, scenario.rx_q, scenario.settings, {int(key): value for key, value in stall["host"].items()})
        first_samples = [item.first_block * BLOCK_SAMPLES for item in run.integrations]
        window = [first_samples[integration] + offset for integration, offset in (stall["from"], stall["to"])]
        write_expectations(
            directory / "stall", scenario, stalled, stimulus(scenario, stalled), f"+stall_from={window[0]} +stall_to={window[1]}"
        )
    return scenario, run, accesses


def write_expectations(directory, scenario, run, accesses, plusargs):
    directory.mkdir(parents=True, exist_ok=True)
    with open(directory / "plusargs", "w") as out:
        out.write(f"+samples={len(scenario.rx_i)} +accesses={len(accesses)} {plusargs}\n")
    with open(directory / "expected.txt", "w") as out:
        out.write("# Generated by model/lpc_model.py stimulus, do not edit\n")
        write_expected(out, run)

    chip_count = (len(scenario.rx_i) + 1) // 2
    summary = {
        "samples": len(scenario.rx_i),
        "chips": probe_chips(chip_count).tolist(),
        "accesses": accesses,
        "integrations": [
            {"number": item.number, "first_sample": item.first_block * BLOCK_SAMPLES, "walk": item.walk}
            for item in run.integrations
        ],
    }
    (directory / "expected.json").write_text(json.dumps(summary))


def write_expected(out, run):
    for integration in run.integrations:
        out.write(
            f"# integration {integration.number}: enable {int(integration.settings.enable)} "
            f"N {integration.settings.nrep} INT_BLOCKS {integration.settings.intblk} "
            f"first block {integration.first_block}, clip {int(integration.clip)}, walk {integration.walk}\n"
        )
        for beat in integration.beats:
            out.write(f"{beat.line()}  # {describe_beat(beat.tdata)}\n")


def main(argv=None):
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    expect = commands.add_parser("expect", help="print the packets that a scenario gives")
    expect.add_argument("scenario")
    expect.add_argument("--results", action="store_true", help="also print each repeater's peak and phase")
    generate = commands.add_parser("stimulus", help="write samples, register accesses and expected beats")
    generate.add_argument("scenario")
    generate.add_argument("directory")
    arguments = parser.parse_args(argv)

    spec = json.loads(Path(arguments.scenario).read_text())
    if arguments.command == "stimulus":
        _, run, accesses = write_stimulus(spec, arguments.directory)
        print(f"{len(run.beats())} beats, {len(accesses)} register accesses written to {arguments.directory}")
        return 0

    _, run = run_scenario(spec)
    if arguments.results:
        for integration in run.integrations:
            for item in integration.results:
                entry = integration.table[item.repeater]
                print(
                    f"# integration {integration.number} r {item.repeater}: lag {item.lag} "
                    f"I {item.value_i} Q {item.value_q} phase {to_signed(item.phase, 16)} "
                    f"{'invalid ' if item.invalid else ''}P {to_signed(entry.phase, 24)} valid {int(entry.valid)}"
                )
    write_expected(sys.stdout, run)
    return 0


if __name__ == "__main__":
    sys.exit(main())
