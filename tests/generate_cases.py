#!/usr/bin/env python3
"""Vectors of the top-level testbench, made by the bit-exact model for one level."""

import argparse
import math
import os
import re
import sys

import numpy as np

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, ROOT)

from model import block, signal                                    # noqa: E402
from model.arith import FRAME_CHIPS, LAG, SLOT_CHIPS                 # noqa: E402
from model.pilots import SYMBOL_CHIPS                                # noqa: E402

CASES = os.path.join(ROOT, "tests", "cases")

# SCRIPT OPERATIONS
OP_INFO = 0x01
OP_WRITE = 0x02
OP_READ = 0x03
OP_SOLVE = 0x04
OP_LANES = 0x05
OP_STREAM = 0x06
OP_MEASURE_START = 0x07
OP_MEASURE_STOP = 0x08
OP_MIN_COUNT = 0x09
OP_RESET = 0x0A
OP_DRAIN = 0x0B
OP_SWEEP = 0x0C
OP_LATENCY = 0x0D
OP_END = 0x0E
OP_SOLVES = 0x0F
OP_CAPTURE_RESET = 0x10

FLAG_NO_DEADLINE = 1
FLAG_IMMEDIATE = 2

RESET_CORE = 1
RESET_CFG = 2
SWEEP_READ = 4

# REGISTER MAP
ADDRESS_ID = block.ADDRESS_ID
ADDRESS_LANES = block.ADDRESS_LANES
ADDRESS_SOLVER_LATENCY = block.ADDRESS_SOLVER_LATENCY
ADDRESS_LAG = block.ADDRESS_LAG
ADDRESS_CELL_SLOT = block.ADDRESS_CELL_SLOT
ADDRESS_STATUS = block.ADDRESS_STATUS
CODE = block.CODE
OFFSET = block.OFFSET
PILOTS = block.PILOTS
CONTROL = block.CONTROL
FLAGS = block.FLAGS
SOLVE_CYCLES = block.SOLVE_CYCLES
LATE_POWER = block.LATE_POWER
WINDOW_POWER = block.WINDOW_POWER

# LEVELS
# Each level's vectors are made for the LANES default of its top.
LEVELS = {
    2: ("tamarack_eq.sv", CASES),
    4: ("tamarack_eq_l4.sv", os.path.join(CASES, "l4")),
}
LANES = 2
RTL_TOP = os.path.join(ROOT, "rtl", LEVELS[LANES][0])

PERIOD_NS = 8.138
CHIP_CYCLES = 32
CHIP_NS = CHIP_CYCLES * PERIOD_NS
MIN_RESET_NS = 81.4                     # 4 clk_cfg and 10 clk_core cycles
ALL_BITS = 0xFFFFFFFF
STREAM_ALL = 0xFFFFFF
PRE = -1

# Register reads that follow an estimate are placed where no estimate of
# that user is between its request and its bounded tap write, with margin
# for a block that is faster or slightly slower than the model's bound.
ESTIMATE_MARGIN_CHIPS = 24

# A SOLVE_CYCLES read comes this many chips after the bound on its solve's
# end, which covers arrival jitter and the chip's own write cycle.
SOLVE_MARGIN_CHIPS = 2

# Lead of the host's cfg_ack capture and of a core reset on the host's
# clk_cfg edge, in the core reset test of a taken acknowledge
CAPTURE_LEAD_PS = 8700
RESET_LEAD_PS = 6600

# FIR-side status bits (BUSY, FIR_ACTIVE, MISSED) change when the FIR
# reaches a slot, which may trail the chip count by a few chips.
FIR_SETTLE_CHIPS = 8

# An access takes most of a chip period, so the last chips of a segment stay
# free and a following reset starts on time.
LAST_FREE_CHIPS = 3

# Simulated time per access with the chip stream paused, and per sweep case
PAUSED_ACCESS_NS = 300.0
SWEEP_CASE_NS = 5000.0

# Cycles from the chip that requests an estimate at Np = 3 to the first
# estimate into the solver, for the estimator as built: four a chip over
# 784 chips and about 70 for scaling and hand-off. Only the tap store
# contention segments use it.
ESTIMATE_CYCLES_NP3 = 3206
RTL_PACKAGE = os.path.join(ROOT, "rtl", "teq_pkg.sv")


def user_address(user, register):
    return block.user_address(user, register)


def check_lane_count():
    """Refuses to write vectors for another lane count than the RTL default."""
    with open(RTL_TOP) as handle:
        found = re.search(r"parameter\s+int\s+LANES\s*=\s*(\d+)", handle.read())
    if found is None:
        raise RuntimeError(f"no LANES parameter in {RTL_TOP}")
    if int(found.group(1)) != LANES:
        raise RuntimeError(f"the RTL default is LANES = {found.group(1)}, the vectors are for {LANES}")


def solver_latency():
    """SOLVER_LATENCY of the RTL, in cycles."""
    with open(RTL_PACKAGE) as handle:
        found = re.search(r"localparam\s+int\s+SOLVER_LATENCY\s*=\s*(\d+)", handle.read())
    if found is None:
        raise RuntimeError(f"no SOLVER_LATENCY in {RTL_PACKAGE}")
    return int(found.group(1))


def setup_writes(user, code, offset, pilots, enable_after=None):
    """Settings before the first chip, and the enable after chip enable_after if given."""
    writes = [(PRE, user_address(user, CODE), code),
              (PRE, user_address(user, OFFSET), offset),
              (PRE, user_address(user, PILOTS), pilots)]
    if enable_after is not None:
        writes.append((enable_after, user_address(user, CONTROL), 1))
    return writes


def line(operation, chip=PRE, address=0, data=0, aux=0, flags=0):
    return (operation, flags, chip, address, data & ALL_BITS, aux & ALL_BITS)


def reset_value(address):
    image = block.Registers([block.UserRegisters() for _ in range(LANES)])
    return block.read_register(image, address, LANES, block.DEFAULT_SOLVER_LATENCY, LAG, 0)


def stable_mask(result, address, chip, settle, count):
    """Bits of a register that keep the value they have after chip for settle chips either side."""
    value = result.read(address, chip)
    changed = 0
    for other in range(max(PRE, chip - settle), min(count - 1, chip + settle) + 1):
        changed |= result.read(address, other) ^ value
    return ALL_BITS & ~changed


class Case:
    """One bench run: its chips, expected outputs and script."""

    def __init__(self, name, seed):
        self.name = name
        self.rng = np.random.default_rng(seed)
        self.words = []
        self.marks = []
        self.chip_count = 0
        self.lines = []
        self.outputs = []
        self.segment = -1
        self.start = 0
        self.result = None
        self.segment_count = 0
        self.accesses = {}
        self.others = []
        self.paused_accesses = 0
        self.sweep_cases = 0
        self.reset_ns = 0.0
        self.notes = []
        self.swapped_users = set()
        self.solve_chips = {}
        self.late_solves = []
        self.drain_chips = 0

    # SEGMENTS
    def begin(self, words, marks, writes, immediate=False, checks_before=()):
        """Starts a model segment from a core reset.

        writes are (after_chip, address, data) with chips counted from the
        segment's first chip.  checks_before are register addresses read
        before the first write (reset values).
        """
        self.segment += 1
        self.start = self.chip_count
        self.solve_chips = {}
        words = np.asarray(words, dtype=np.uint32)
        marks = np.asarray(marks, dtype=bool)
        self.segment_count = len(words)
        self.result = block.run(words, marks, writes, lanes=LANES)
        if self.result.anomalies:
            raise RuntimeError(f"{self.name}: model anomalies {self.result.anomalies}")
        for user in range(LANES):
            if any(record.swap_chip is not None and not record.missed for record in self.result.slots[user]):
                self.swapped_users.add(user)
        self.words.append(words)
        self.marks.append(marks)
        self.chip_count += len(words)
        for user in range(LANES):
            for row in self.result.outputs[user]:
                self.outputs.append((self.segment, user, int(row["slot"]), int(row["i"]), int(row["q"])))

        # Accesses before the first chip run with the stream held
        pre_chip = PRE if self.start == 0 else self.start - 1
        if self.start == 0:
            self.lines += [line(OP_LANES, PRE, data=LANES), line(OP_LATENCY, PRE)]
            self.paused_accesses += 2
        flags = FLAG_IMMEDIATE if immediate else 0
        for address in checks_before:
            self.lines.append(line(OP_READ, pre_chip, address, reset_value(address), ALL_BITS,
                                   flags | FLAG_NO_DEADLINE))
            flags = 0
            self.paused_accesses += 1
        for after_chip, address, data in writes:
            if after_chip < 0:
                self.lines.append(line(OP_WRITE, pre_chip, address, data, 0, flags | FLAG_NO_DEADLINE))
                flags = 0
                self.paused_accesses += 1
        self.lines.append(line(OP_STREAM, data=STREAM_ALL))
        for after_chip, address, data in writes:
            if after_chip >= 0:
                self.place_write(after_chip, address, data)
        return self.result

    def place_write(self, after_chip, address, data):
        chip = self.start + after_chip
        if chip in self.accesses:
            raise RuntimeError(f"{self.name}: two accesses after chip {chip}")
        self.accesses[chip] = line(OP_WRITE, chip, address, data)

    def free_chip(self, chip):
        while self.start + chip in self.accesses:
            chip += 1
        return chip

    def estimate_safe(self, user, chip):
        for record in self.result.slots[user]:
            done = record.write_cycle // CHIP_CYCLES + ESTIMATE_MARGIN_CHIPS
            if record.request_chip - 2 <= chip <= done:
                return False
        return True

    def read(self, chip, address):
        """Register read after chip (segment count); returns the chip used.

        Estimate-driven registers move to the next safe chip. FIR-side bits
        that change nearby are masked.
        """
        user, register = divmod(address - block.USER_BASE, block.USER_STRIDE)
        follows_estimate = address >= block.USER_BASE and register in (SOLVE_CYCLES, LATE_POWER,
                                                                       WINDOW_POWER)
        while True:
            chip = self.free_chip(chip)
            if not follows_estimate or self.estimate_safe(user, chip):
                break
            chip += 1
        if chip >= self.segment_count - LAST_FREE_CHIPS:
            return None
        expected = self.result.read(address, chip)
        if follows_estimate and register == SOLVE_CYCLES and expected:
            # The model's Ls is a parameter; the bench compares the measured figure itself
            index = self.solve_before(user, chip)
            self.accesses[self.start + chip] = self.solve_line(user, index, self.start + chip)
            return chip
        mask = ALL_BITS
        if address >= block.USER_BASE and register in (CONTROL, FLAGS):
            mask = stable_mask(self.result, address, chip, FIR_SETTLE_CHIPS, self.segment_count)
        self.accesses[self.start + chip] = line(OP_READ, self.start + chip, address, expected, mask)
        return chip

    # SOLVES
    def solve_window(self, user, index):
        """First and last chip after which SOLVE_CYCLES shows solve index of the user (last None: open).

        Requests are served in order, each within the estimator's bound, and
        the solve ends Ls cycles after its first estimate. The next solve of
        the user cannot end before that user's next request.
        """
        records = self.result.slots[user]
        ended = records[index].estimate_cycle + solver_latency()
        first = -(-ended // CHIP_CYCLES) + SOLVE_MARGIN_CHIPS
        last = records[index + 1].request_chip - 2 if index + 1 < len(records) else None
        return first, last

    def earliest_end(self, record):
        """Cycle before which the solve of record cannot end: correlation alone takes four cycles a chip."""
        length = SYMBOL_CHIPS * record.estimate.pilots
        return CHIP_CYCLES * record.request_chip + 4 * (length + 16) + solver_latency()

    def solve_before(self, user, chip):
        for index in range(len(self.result.slots[user])):
            first, last = self.solve_window(user, index)
            if first <= chip and (last is None or chip <= last):
                return index
        raise RuntimeError(f"{self.name}: SOLVE_CYCLES of user {user} read after chip {chip} during a solve")

    def solve_line(self, user, index, chip):
        record = self.result.slots[user][index]
        return line(OP_SOLVE, chip, user_address(user, SOLVE_CYCLES), (self.segment << 8) | index, record.slot)

    def solve(self, user, index):
        """SOLVE_CYCLES read after solve index of the user and before the next can end.

        Returns the chip, or None if the segment ends first.
        """
        first, last = self.solve_window(user, index)
        chip = self.free_chip(first)
        if last is not None and chip > last:
            raise RuntimeError(f"{self.name}: no free chip for SOLVE_CYCLES of user {user} between chips "
                               f"{first} and {last}")
        if chip >= self.segment_count - LAST_FREE_CHIPS:
            return None
        self.accesses[self.start + chip] = self.solve_line(user, index, self.start + chip)
        self.solve_chips[(user, index)] = chip
        return chip

    def close_solves(self, run_end):
        """Reads SOLVE_CYCLES after every solve of the closing segment and declares the solves to the bench.

        At the end of the run, reads that the stream no longer reaches
        follow the drain. Before a core reset, a solve that cannot end before
        the reset is not counted.
        """
        reset_cycle = CHIP_CYCLES * self.segment_count
        declared = []
        for user in range(LANES):
            count = 0
            for index, record in enumerate(self.result.slots[user]):
                if (user, index) not in self.solve_chips and self.solve(user, index) is None:
                    if index + 1 < len(self.result.slots[user]):
                        raise RuntimeError(f"{self.name}: solve of user {user} after chip {record.request_chip} "
                                           f"is followed by another before it can be read")
                    if run_end:
                        first, _ = self.solve_window(user, index)
                        self.drain_chips = max(self.drain_chips, first - self.segment_count + 1)
                        self.late_solves.append(self.solve_line(user, index, PRE))
                    elif self.earliest_end(record) > reset_cycle:
                        break
                    else:
                        raise RuntimeError(f"{self.name}: solve of user {user} after chip {record.request_chip} "
                                           f"may end before the core reset but cannot be read before it")
                count += 1
            declared.append(line(OP_SOLVES, PRE, user, self.segment, count))
        return declared

    def after_estimates(self):
        """Reads SOLVE_CYCLES after every solve, the other estimate registers once after every slot's
        tap write, and FLAGS after every swap."""
        for user in range(LANES):
            for index, record in enumerate(self.result.slots[user]):
                chip = self.solve(user, index)
                if chip is None:
                    continue
                for register in (LATE_POWER, WINDOW_POWER):
                    if self.read(chip + 1, user_address(user, register)) is None:
                        break
                if record.swap_chip is not None:
                    self.read(record.swap_chip + FIR_SETTLE_CHIPS + 1, user_address(user, FLAGS))

    def other(self, chip, operation, address=0, data=0):
        self.others.append((self.start + chip, len(self.others), line(operation, self.start + chip, address,
                                                                        data)))

    def cfg_reset(self, chip, length_ns, then_read=None):
        """cfg reset alone after chip, optionally followed by a read in the first cycle after it."""
        chip = self.free_chip(chip)
        span = int(math.ceil((length_ns + 60.0) / CHIP_NS)) + 1
        for extra in range(span + 1):
            if self.start + chip + extra in self.accesses:
                raise RuntimeError(f"{self.name}: cfg reset over an access at chip {chip + extra}")
        self.accesses[self.start + chip] = line(OP_RESET, self.start + chip, RESET_CFG, int(length_ns * 1000))
        for extra in range(1, span):
            self.accesses[self.start + chip + extra] = None
        if then_read is not None:
            expected = self.result.read(then_read, chip + span - 1)
            self.accesses[self.start + chip + span] = line(OP_READ, self.start + chip + span, then_read,
                                                           expected, ALL_BITS,
                                                           FLAG_IMMEDIATE | FLAG_NO_DEADLINE)
        self.reset_ns += length_ns
        return chip + span + 1

    def flush(self):
        timed = [(chip, 1, 0, entry) for chip, entry in self.accesses.items() if entry is not None]
        timed += [(chip, 0, order, entry) for chip, order, entry in self.others]
        timed.sort(key=lambda item: item[:3])
        self.lines.extend(entry for *_, entry in timed)
        self.accesses = {}
        self.others = []

    def core_reset(self, which, length_ns, slack_chips=FIR_SETTLE_CHIPS):
        """Core reset (alone or with the cfg side) after the last chip of the open segment.

        Chips that the stream delivers while the reset is held are noise and
        must be dropped by the block; the next segment starts after them.
        """
        last = self.segment_count - 1
        for user in range(LANES):
            delivered = int(np.sum(self.result.outputs[user]["chip"] <= last - LAG - slack_chips))
            self.other(last, OP_MIN_COUNT, user, delivered)
        declared = self.close_solves(run_end=False)
        self.flush()
        self.lines.extend(declared)

        # Chips at 32 n cycles after the last one, the reset 5 cycles and 1 ns after it
        assert_ns = 5 * PERIOD_NS + 1.0
        release_ns = assert_ns + length_ns
        gap = 0
        while (gap + 1) * CHIP_NS < release_ns - 2 * PERIOD_NS:
            gap += 1
        if gap and gap * CHIP_NS < assert_ns + 2 * PERIOD_NS:
            raise RuntimeError(f"{self.name}: reset edge too close to a chip")
        next_start = self.chip_count + gap
        self.lines.append(line(OP_RESET, self.chip_count - 1, which, int(length_ns * 1000), next_start))
        if gap:
            self.words.append(self.rng.integers(0, 1 << 32, size=gap, dtype=np.uint64).astype(np.uint32))
            self.marks.append(self.rng.integers(0, 2, size=gap).astype(bool))
            self.chip_count += gap
        self.reset_ns += length_ns

    # RUN END
    def finish(self, drain_chips=64, sweeps=(), capture_resets=()):
        """Drain, SOLVE_CYCLES reads that the stream did not reach, the sweeps and the end of the run.

        capture_resets are (capture lead, reset lead) in ps for the core
        reset test of a taken acknowledge.
        """
        declared = self.close_solves(run_end=True)
        self.flush()
        drain_chips = max(drain_chips, self.drain_chips)
        self.lines.append(line(OP_DRAIN, data=drain_chips))
        self.lines.extend(self.late_solves)
        self.paused_accesses += len(self.late_solves)
        self.lines.extend(declared)
        if sweeps or capture_resets:
            self.lines.append(line(OP_RESET, PRE, RESET_CORE | RESET_CFG, int(MIN_RESET_NS * 1000),
                                   self.chip_count))
        for which, first_ps, step_ps, count in sweeps:
            self.lines.append(line(OP_SWEEP, PRE, which, first_ps, (count << 16) | step_ps))
            self.sweep_cases += count
        for capture_ps, lead_ps in capture_resets:
            self.lines.append(line(OP_CAPTURE_RESET, PRE, data=capture_ps, aux=lead_ps))
            self.sweep_cases += 1
        self.lines.append(line(OP_END))

        simulated_ns = ((self.chip_count + drain_chips + 16) * CHIP_NS + self.paused_accesses * PAUSED_ACCESS_NS
                        + self.sweep_cases * SWEEP_CASE_NS + self.reset_ns)
        watchdog_us = int(simulated_ns * 1.5 / 1000) + 50
        self.lines.insert(0, line(OP_INFO, data=watchdog_us))
        self.simulated_us = simulated_ns / 1000

    def write_files(self, directory=CASES):
        os.makedirs(directory, exist_ok=True)
        with open(os.path.join(directory, self.name + "_script.hex"), "w") as handle:
            for operation, flags, chip, address, data, aux in self.lines:
                handle.write("%02x%02x%06x%02x%08x%08x\n" % (operation, flags, chip & 0xFFFFFF, address,
                                                             data, aux))
        with open(os.path.join(directory, self.name + "_expect.hex"), "w") as handle:
            for segment, user, flag, value_i, value_q in self.outputs:
                word = (1 << 27) | ((segment & 7) << 24) | (flag << 23) | (user << 20)
                word |= ((value_i & 0x3FF) << 10) | (value_q & 0x3FF)
                handle.write("%07x\n" % word)
        words = np.concatenate(self.words)
        marks = np.concatenate(self.marks)
        with open(os.path.join(directory, self.name + "_chips.hex"), "w") as handle:
            for word, mark in zip(words, marks):
                handle.write("%09x\n" % ((1 << 33) | (int(mark) << 32) | int(word)))


# SIGNALS
def two_paths(rng, first_delay):
    """First path at first_delay, a weaker one two to five chips later, both antennas."""
    def gain():
        return complex(rng.normal(), rng.normal()) / math.sqrt(2)
    second = first_delay + int(rng.integers(2, 6))
    return [(first_delay, gain(), gain()), (second, 0.5 * gain(), 0.5 * gain())]


def make_signal(users, count, seed, cell_start=0, snr_db=15.0, rms=35.0):
    produced = signal.generate(users, count, snr_db=snr_db, rms=rms, cell_start=cell_start, seed=seed)
    return produced.words, produced.marks


def user_signals(rng, settings, power_db=None):
    """settings: (code, offset, pilots) per user."""
    users = []
    for index, (code, offset, pilots) in enumerate(settings):
        power = 0.0 if power_db is None else power_db[index]
        users.append(signal.UserSignal(code=code, offset=offset, pilots=pilots,
                                       paths=two_paths(rng, int(rng.integers(2, 5))), power_db=power))
    return users


# RUNS
def workload():
    """Every user at full rate through a user frame end, throughput measured.

    At four lanes the users have pilot counts 3, 4, 8 and 6 and one offset,
    so all four swaps fall on one chip and the FIR catches up after four
    swaps in a row inside the measured window. All four users cross their
    frame end on that chip too.
    """
    case = Case("workload", seed=11)
    if LANES == 2:
        settings = [(0x0A5A51, 37, 3), (0x7F00D1, 1201, 8)]
    else:
        settings = [(0x0A5A51, 37, 3), (0x7F00D1, 37, 4), (0x1C3E5F, 37, 8), (0x62A0B7, 37, 6)]
    last_offset = max(offset for _, offset, _ in settings)

    # An enable waits for the user's frame start, so slot 0 of the next frame
    # reaches the FIR a frame and D after the last user's start. Every lane
    # idles until its user's first slot reaches the FIR, which is why the
    # four-lane users share one offset.
    count = last_offset + FRAME_CHIPS + LAG + 400
    users = user_signals(case.rng, settings)
    words, marks = make_signal(users, count, seed=21)
    writes = []
    for user, (code, offset, pilots) in enumerate(settings):
        writes += setup_writes(user, code, offset, pilots, enable_after=user)
    result = case.begin(words, marks, writes)

    for user in range(LANES):
        records = result.slots[user]
        numbers = [record.slot for record in records if record.swap_chip is not None]
        swap_chips = [record.swap_chip for record in records if record.swap_chip is not None]
        crossing = numbers.index(14) if 14 in numbers else len(numbers)
        if crossing + 1 >= len(numbers) or numbers[crossing + 1] != 0:
            raise RuntimeError(f"workload: user {user} does not swap slot 14 then slot 0: {numbers}")
        case.notes.append(f"user {user} swaps slot 14 after chip {swap_chips[crossing]} "
                          f"and slot 0 after chip {swap_chips[crossing + 1]}")
        if any(record.missed for record in records if record.swap_chip is not None):
            raise RuntimeError(f"workload: user {user} missed a swap")
    case.after_estimates()
    measure_from = last_offset + LAG + 64
    measure_to = count - 64
    # The window is timed by the chips that enter, and the FIR works D chips behind them
    for user in range(LANES):
        chips = result.outputs[user]["chip"]
        filtered = np.arange(measure_from - LAG - 16, measure_to - LAG + 16)
        if not np.all(np.isin(filtered, chips)):
            raise RuntimeError(f"workload: user {user} is not active over the whole measured window")
    if LANES > 2:
        swaps = [{record.swap_chip for record in result.slots[user]} for user in range(LANES)]
        together = set.intersection(*swaps)
        if not any(measure_from < chip < measure_to for chip in together):
            raise RuntimeError("workload: no chip with every lane's swap inside the measured window")
        case.notes.append(f"all lanes swap after chips {sorted(together)}")
    case.other(measure_from, OP_MEASURE_START)
    case.other(measure_to, OP_MEASURE_STOP)
    case.finish()
    case.notes.append(f"measured window chips {measure_from} to {measure_to}")
    return case


def frame():
    """User frame starts away from the cell frame, set by OFFSET and CELL_SLOT, pilot counts 3 and 8."""
    case = Case("frame", seed=12)
    cell_slot = 14
    settings = [(0x000101, 36100, 8), (0xABCDEF, 38000, 3)]
    if LANES > 2:
        # User 3's frame starts on the last chip of the cell frame, one chip before it wraps
        settings += [(0x5A0F3C, 37000, 5), (0x00FFFF, FRAME_CHIPS - 1, 7)]
    count = 9500
    users = user_signals(case.rng, settings)

    # The first chip carries chip_slot and loads slot 14, so the users start
    # within 2,200 chips and the cell frame wraps at chip 2,560 under them.
    words, marks = make_signal(users, count, seed=31, cell_start=SLOT_CHIPS * cell_slot)
    writes = [(PRE, ADDRESS_CELL_SLOT, cell_slot)]
    for user, (code, offset, pilots) in enumerate(settings):
        writes += setup_writes(user, code, offset, pilots, enable_after=user)
    writes += [(1500, ADDRESS_CELL_SLOT, 3), (1510, ADDRESS_STATUS, 1)]
    result = case.begin(words, marks, writes)

    for chip in (4, 1502, 1505, 1512, SLOT_CHIPS + 40, 2 * SLOT_CHIPS + 40):
        case.read(chip, ADDRESS_CELL_SLOT if chip != 1505 else ADDRESS_STATUS)
    for user, (_, offset, _) in enumerate(settings):
        first = result.slots[user][0].start
        if (SLOT_CHIPS * cell_slot + first) % FRAME_CHIPS != offset:
            raise RuntimeError(f"frame: user {user} starts at chip {first}, not at its OFFSET")
        case.notes.append(f"user {user} slots (start chip, slot): "
                          f"{[(record.start, record.slot) for record in result.slots[user]]}")
    if result.cell_position[SLOT_CHIPS] != 0:
        raise RuntimeError("frame: the cell frame does not wrap at chip 2,560")
    case.after_estimates()
    case.finish()
    return case


# At four lanes users 2 and 3 repeat the register timelines of users 0 and
# 1, this many chips later and with their offsets moved by as much.
MIRROR_CHIPS = 5


def mirrored(write):
    after_chip, address, data = write
    user, register = divmod(address - block.USER_BASE, block.USER_STRIDE)
    if register == OFFSET:
        data += MIRROR_CHIPS
    elif register == CODE:
        data ^= 0x0F0000
    return (after_chip + MIRROR_CHIPS, user_address(user + 2, register), data)


def registers():
    """Enable, disable, OFFSET and PILOTS writes against slot boundaries, and the write rules."""
    case = Case("registers", seed=13)
    count = 14400
    settings = [(0x111111, 10, 8), (0x222222, 1000, 3)]
    if LANES > 2:
        settings += [(0x333333, 10 + MIRROR_CHIPS, 8), (0x444444, 1000 + MIRROR_CHIPS, 3)]
    users = user_signals(case.rng, settings)
    words, marks = make_signal(users, count, seed=41)

    writes = []
    for user, (code, offset, pilots) in enumerate(settings):
        writes.append((PRE, user_address(user, CODE), code))
        writes.append((PRE, user_address(user, PILOTS), pilots))
        if user % 2 == 0:
            writes.append((PRE, user_address(user, OFFSET), offset))

    # Global rules before the first chip. The CELL_SLOT load stays pending
    # until chip 0, which carries chip_slot, and refuses the enable meanwhile.
    writes += [(PRE, 0x08, 0x1234), (PRE, ADDRESS_STATUS, 0), (PRE, ADDRESS_STATUS, 1),
               (PRE, ADDRESS_CELL_SLOT, 15), (PRE, user_address(LANES, CODE), 0x777777),
               (PRE, ADDRESS_ID, 0), (PRE, ADDRESS_LANES, 7), (PRE, user_address(0, SOLVE_CYCLES), 5),
               (PRE, user_address(1, CONTROL), 0xE), (PRE, user_address(0, OFFSET), FRAME_CHIPS),
               (PRE, user_address(0, PILOTS), 2), (PRE, user_address(0, PILOTS), 9),
               (PRE, ADDRESS_CELL_SLOT, 0), (PRE, user_address(1, CONTROL), 1)]
    if LANES > 2:
        writes += [(PRE, user_address(3, CONTROL), 0xE), (PRE, user_address(2, OFFSET), FRAME_CHIPS),
                   (PRE, user_address(2, PILOTS), 2), (PRE, user_address(2, PILOTS), 9),
                   (PRE, user_address(3, CONTROL), 1)]

    # User 0 runs, is disabled mid-slot, reprogrammed once BUSY clears and
    # disabled again one chip before a boundary. User 1 starts one chip before
    # its frame start, is disabled on a boundary chip, which waits a slot, and
    # is re-enabled on its new frame start chip, which waits a whole frame.
    timed = [
        (0, user_address(0, CONTROL), 1),
        (20, ADDRESS_STATUS, 1),
        (30, user_address(0, FLAGS), 2),
        (31, user_address(1, FLAGS), 2),
        (400, user_address(0, PILOTS), 4),            # enabled: rejected
        (404, user_address(0, FLAGS), 2),
        (500, user_address(0, CONTROL), 0),           # busy until the FIR starts: rejected
        (504, user_address(0, FLAGS), 3),
        (997, user_address(1, OFFSET), 1000),
        (999, user_address(1, CONTROL), 1),           # one chip before the frame start
        (1200, user_address(1, OFFSET), 5),           # enabled: rejected
        (1204, user_address(1, FLAGS), 2),
        (1300, user_address(1, CONTROL), 1),          # no change: nothing happens
        (3740, user_address(0, CONTROL), 0),          # mid-slot disable
        (4500, user_address(0, OFFSET), 77),          # busy: rejected
        (4504, user_address(0, FLAGS), 2),
        (4600, user_address(0, CONTROL), 1),          # busy: rejected
        (4604, user_address(0, FLAGS), 2),
        (4620, ADDRESS_CELL_SLOT, 2),                 # user 1 enabled: rejected
        (4630, ADDRESS_STATUS, 1),
        (6120, user_address(1, CONTROL), 0),          # on the boundary chip
        (7000, ADDRESS_CELL_SLOT, 5),                 # both disabled but busy: rejected
        (7010, ADDRESS_STATUS, 1),
        (8850, user_address(0, CODE), 0x0ABCDE),
        (8851, user_address(0, PILOTS), 3),
        (8852, user_address(0, OFFSET), 8900),
        (8853, user_address(0, FLAGS), 3),
        (8870, ADDRESS_CELL_SLOT, 6),                 # user 1 still busy: rejected
        (8880, ADDRESS_STATUS, 1),
        (8899, user_address(0, CONTROL), 1),          # one chip before the new frame start
        (12400, user_address(1, PILOTS), 8),
        (12401, user_address(1, OFFSET), 12700),
        (12402, user_address(1, CODE), 0x0C0DE5),
        (12403, user_address(1, FLAGS), 3),
        (12700, user_address(1, CONTROL), 1),         # on the frame start chip
        (13000, user_address(1, CONTROL), 0),         # busy: rejected
        (13004, user_address(1, FLAGS), 2),
        (14019, user_address(0, CONTROL), 0),         # one chip before the boundary
    ]
    if LANES > 2:
        timed += [mirrored(write) for write in timed if write[1] >= block.USER_BASE]
    writes += timed

    # Undefined addresses, among them users LANES and up, and read-only
    # registers, one at a time with STATUS read after each
    probes = [(0x08, 1), (user_address(LANES, CODE), 0x123), (user_address(LANES, CONTROL), 1),
              (user_address(LANES + 1, OFFSET), 9), (user_address(7, FLAGS), 3), (0xFF, 0xFFFFFFFF),
              (user_address(0, 0x0F), 1), (user_address(1, 0x08), 1), (0x06, 1),
              (ADDRESS_SOLVER_LATENCY, 0), (ADDRESS_LAG, 0), (user_address(0, LATE_POWER), 1),
              (user_address(1, WINDOW_POWER), 1), (user_address(0, SOLVE_CYCLES), 0)]
    if LANES > 2:
        probes += [(user_address(3, 0x0F), 1), (user_address(2, 0x08), 1), (user_address(3, SOLVE_CYCLES), 0)]
    probe_chips = []
    for number, (address, data) in enumerate(probes):
        chip = 40 + 6 * number
        writes += [(chip, address, data), (chip + 3, ADDRESS_STATUS, 1)]
        probe_chips.append((chip, address))
    result = case.begin(words, marks, writes)

    # Checks before the first chip follow the writes there
    addresses = [ADDRESS_ID, ADDRESS_LANES, ADDRESS_LAG, ADDRESS_STATUS, ADDRESS_CELL_SLOT, 0x06, 0x08,
                 user_address(LANES, CODE), user_address(LANES, CONTROL), user_address(0, OFFSET),
                 user_address(0, PILOTS), user_address(0, SOLVE_CYCLES), user_address(0, FLAGS),
                 user_address(1, FLAGS), user_address(1, CONTROL), user_address(0, 0x0F)]
    if LANES > 2:
        addresses += [user_address(2, OFFSET), user_address(2, PILOTS), user_address(2, FLAGS),
                      user_address(3, FLAGS), user_address(3, CONTROL), user_address(3, CODE),
                      user_address(3, WINDOW_POWER)]
    for address in addresses:
        case.lines.insert(len(case.lines) - 1, line(OP_READ, PRE, address, result.read(address, PRE),
                                                    ALL_BITS, FLAG_NO_DEADLINE))
        case.paused_accesses += 1

    # A CELL_SLOT of 15 with every user idle is refused at once, with no load left pending
    refused = writes.index((PRE, ADDRESS_CELL_SLOT, 15))
    image = block.Registers([block.UserRegisters() for _ in range(LANES)])
    for _, address, data in writes[:refused + 1]:
        block.write_register(image, address, data, LANES)
    position = case.lines.index(line(OP_WRITE, PRE, ADDRESS_CELL_SLOT, 15, 0, FLAG_NO_DEADLINE)) + 1
    for address in (ADDRESS_STATUS, ADDRESS_CELL_SLOT):
        value = block.read_register(image, address, LANES, block.DEFAULT_SOLVER_LATENCY, LAG, 0)
        case.lines.insert(position, line(OP_READ, PRE, address, value, ALL_BITS, FLAG_NO_DEADLINE))
        position += 1
        case.paused_accesses += 1

    # The model's Ls is a parameter, so SOLVER_LATENCY is read back for the bench's own comparison
    for chip, address in probe_chips:
        case.read(chip + 1, ADDRESS_STATUS)
        if address == ADDRESS_SOLVER_LATENCY:
            case.accesses[case.start + chip + 2] = line(OP_LATENCY, case.start + chip + 2)
        else:
            case.read(chip + 2, address)
        case.read(chip + 4, ADDRESS_STATUS)

    # Reads a few chips after each write, and of CONTROL around the FIR changes
    for after_chip, address, _ in timed:
        user = (address - block.USER_BASE) // block.USER_STRIDE
        case.read(after_chip + 2, address & ~0xF | FLAGS if address >= block.USER_BASE else ADDRESS_STATUS)
        if address >= block.USER_BASE:
            case.read(after_chip + 3, address)
            case.read(after_chip + 4, user_address(user, CONTROL))
    for chip in (5, 12, 1005, 3700, 3720, 4690, 4710, 5140, 6125, 8000, 8675, 8690, 8820, 8840, 8910, 11000,
                 12370, 12390, 12610, 12705, 14010, 14025):
        for user in range(LANES):
            case.read(chip, user_address(user, CONTROL))
        if LANES > 2:
            for user in (2, 3):
                case.read(chip + MIRROR_CHIPS, user_address(user, CONTROL))
    case.after_estimates()
    case.finish()
    for user in range(LANES):
        case.notes.append(f"user {user} slot starts {[record.start for record in result.slots[user]]}, "
                          f"outputs {len(result.outputs[user])}")
    return case


def spliced(users_per_slot, count, offset, seeds, **options):
    """Chips whose users and channels change at each slot start after offset."""
    pieces = [signal.generate(users, count, seed=seed, **options)
              for users, seed in zip(users_per_slot, seeds)]
    words = np.array(pieces[0].words)
    for slot in range(1, len(pieces)):
        start = offset + SLOT_CHIPS * slot
        words[start:] = pieces[slot].words[start:]
    return words, pieces[0].marks, pieces


def scaling():
    """Full-scale input, a user 30 dB below another, a slot of zero input and a zero channel.

    Every user has eight pilot bits at one offset, so their pilot fields end
    on the same chip. At four lanes this is the estimator's longest queue.
    """
    case = Case("scaling", seed=14)
    offset = 500
    count = 9600
    settings = [(0x00AAAA, offset, 8), (0x00BBBB, offset, 8)]
    power_db = [0.0, -30.0]
    if LANES > 2:
        settings += [(0x00CCCC, offset, 8), (0x00DDDD, offset, 8)]
        power_db += [-12.0, -20.0]
    weak = user_signals(case.rng, settings, power_db=power_db)
    silent = user_signals(case.rng, settings)
    silent[1].paths = []
    words, marks, pieces = spliced([weak, weak, silent], count, offset, seeds=(51, 51, 52),
                                   snr_db=25.0, rms=64.0)
    words[offset + SLOT_CHIPS:offset + 2 * SLOT_CHIPS] = 0
    writes = []
    for user, (code, user_offset, pilots) in enumerate(settings):
        writes += setup_writes(user, code, user_offset, pilots, enable_after=user)
    result = case.begin(words, marks, writes)
    case.after_estimates()
    case.finish()
    case.notes.append(f"clipped samples {pieces[0].clipped} and {pieces[2].clipped}")
    for user in range(LANES):
        case.notes.append(f"user {user} exponents {[record.exponent for record in result.slots[user]]}, "
                          f"noise {[record.noise for record in result.slots[user]]}")
    return case


def late_paths():
    """Single paths at every delay from 0 to 15 over all users and slots, with the power registers."""
    case = Case("late", seed=15)
    offset = 200
    if LANES == 2:
        pilots = [4, 8]
        delays = [[0, 11], [12, 3], [5, 14], [15, 8], [1, 9], [13, 2], [6, 4], [10, 7]]
        codes = [0x010203, 0x040506]
    else:
        pilots = [4, 8, 3, 6]
        delays = [[0, 11, 12, 3], [5, 14, 15, 8], [1, 9, 13, 2], [6, 4, 10, 7]]
        codes = [0x010203, 0x040506, 0x070809, 0x0A0B0C]
    if sorted(sum(delays, [])) != list(range(16)):
        raise RuntimeError("late: the delays do not cover 0 to 15 once each")

    # The last slot's taps reach the FIR for a few hundred chips
    count = offset + SLOT_CHIPS * (len(delays) - 1) + LAG + 300
    users_per_slot = []
    for slot_delays in delays + [delays[-1]]:
        users = []
        for user in range(LANES):
            gain = complex(case.rng.normal(), case.rng.normal()) / math.sqrt(2)
            users.append(signal.UserSignal(code=codes[user], offset=offset, pilots=pilots[user],
                                           paths=[(slot_delays[user], gain, 0.6 * gain * 1j)]))
        users_per_slot.append(users)
    words, marks, _ = spliced(users_per_slot, count, offset, seeds=range(60, 60 + len(users_per_slot)),
                              snr_db=20.0)
    writes = []
    for user in range(LANES):
        writes += setup_writes(user, codes[user], offset, pilots[user], enable_after=user)
    result = case.begin(words, marks, writes)
    for user in range(LANES):
        if len(result.slots[user]) < len(delays):
            raise RuntimeError(f"late: user {user} has {len(result.slots[user])} estimates")
    case.after_estimates()
    case.finish()
    for user in range(LANES):
        powers = [(record.slot, record.estimate.late_power, record.estimate.window_power)
                  for record in result.slots[user]]
        case.notes.append(f"user {user} (slot, late, window): {powers}")
    return case


def enable_at_reset():
    """Users enabled before the first chip become active at their OFFSET, not at chip 0.

    The later segments start the same way after a core reset and put the
    tap writes of the last user on the first swap of the other lanes.
    """
    case = Case("enable_at_reset", seed=17)
    settings = [(0x123456, 0, 3), (0x3C4B5A, 2559, 4)]
    if LANES > 2:
        settings += [(0x2D1E0F, 1, 8), (0x5A6978, 2558, 5)]
    # Long enough to read the second solve of user 3 at four lanes before the core reset
    count = 4000 + 2700
    users = user_signals(case.rng, settings)
    words, marks = make_signal(users, count, seed=81)
    writes = []
    for user, (code, offset, pilots) in enumerate(settings):
        writes += setup_writes(user, code, offset, pilots)
        writes.append((PRE, user_address(user, CONTROL), 1))
    result = case.begin(words, marks, writes)
    for user in range(LANES):
        case.read(5, user_address(user, CONTROL))

    # User 0 has solved and user 1 (and user 3 at four lanes) not yet, so
    # their estimate registers still read 0
    unsolved = [1] if LANES == 2 else [1, 3]
    for user in unsolved:
        if not (result.slots[0][0].write_cycle < CHIP_CYCLES * 1200 and 1210 < result.slots[user][0].request_chip):
            raise RuntimeError(f"enable_at_reset: chips 1200 to 1210 are not between the first solves of users 0 "
                               f"and {user}")
    for position, user in enumerate(unsolved):
        for number, register in enumerate((SOLVE_CYCLES, LATE_POWER, WINDOW_POWER)):
            case.read(1200 + 3 * position + number, user_address(user, register))
    case.after_estimates()
    for user in range(LANES):
        case.notes.append(f"user {user} first slot at chip {result.slots[user][0].start}")

    # TAP STORE CONTENTION
    # The lanes below the last one swap on one chip, and read their twelve
    # words each from about 4 to 27 cycles per lane after chip A0 + D enters
    # (4 to 81 cycles for three lanes). The last user (Np = 3) requests the
    # estimate of its second slot at chip A1 + 2,560 + 783, and its twelve
    # tap writes end ESTIMATE_CYCLES_NP3 + Ls cycles later. A1 is set so
    # that the writes end among the reads, about 20 cycles into the swap chip
    # at two lanes and 45 at four. The other two segments move A1 a chip
    # either way, so that one segment still meets the swaps if the estimate
    # and solve take about 40 cycles more or less.
    swap_offset = 30
    pilots = 3
    writer = LANES - 1
    request_chip = SLOT_CHIPS + SYMBOL_CHIPS * pilots + 15
    write_end_cycle = 20 if LANES == 2 else 45
    lead = round((ESTIMATE_CYCLES_NP3 + solver_latency() - write_end_cycle) / CHIP_CYCLES)
    # The writer's second solve ends among the swap reads and is read before the core reset
    count = swap_offset + LAG + 72
    for number, shift in enumerate((-1, 0, 1)):
        case.core_reset(RESET_CORE, MIN_RESET_NS)
        write_offset = swap_offset + LAG - request_chip - lead + shift
        settings = [(0x0F0F0F + number, swap_offset, 8), (0x505050 + number, write_offset, pilots)]
        if LANES > 2:
            settings[1:1] = [(0x1E1E1E + number, swap_offset, 8), (0x2D2D2D + number, swap_offset, 8)]
        users = user_signals(case.rng, settings)
        words, marks = make_signal(users, count, seed=82 + number)
        writes = []
        for user, (code, offset, user_pilots) in enumerate(settings):
            writes += setup_writes(user, code, offset, user_pilots)
            writes.append((PRE, user_address(user, CONTROL), 1))
        result = case.begin(words, marks, writes)
        for lane in range(writer):
            swaps = [record.swap_chip for record in result.slots[lane]]
            if swaps != [swap_offset + LAG] or result.slots[lane][0].missed:
                raise RuntimeError(f"enable_at_reset: lane {lane} swaps after chips {swaps}")
            if len(result.outputs[lane]) < 32:
                raise RuntimeError("enable_at_reset: too few outputs after the contended swap")
        if len(result.slots[writer]) != 2 or result.slots[writer][1].request_chip < SLOT_CHIPS:
            raise RuntimeError(f"enable_at_reset: user {writer} does not estimate its second slot")
        case.after_estimates()
        case.notes.append(f"contention segment {number + 1}: user {writer} at offset {write_offset}, "
                          f"swap after chip {swap_offset + LAG}, {len(result.outputs[0])} outputs")
    case.finish()
    return case


def random_settings(rng, user):
    return [(PRE, user_address(user, CODE), int(rng.integers(1, 1 << 24))),
            (PRE, user_address(user, OFFSET), int(rng.integers(0, FRAME_CHIPS))),
            (PRE, user_address(user, PILOTS), int(rng.integers(3, 9)))]


def all_registers():
    addresses = [ADDRESS_ID, ADDRESS_LANES, ADDRESS_LAG, ADDRESS_CELL_SLOT, ADDRESS_STATUS]
    for user in range(LANES):
        addresses += [user_address(user, register) for register in range(WINDOW_POWER + 1)]
    return addresses


def resets():
    """Each reset in mid-traffic, minimum-length resets from random states, and the transfer sweep."""
    case = Case("resets", seed=16)
    rng = case.rng
    register_list = all_registers()

    # Traffic, a cfg reset of minimum length and a longer one, then a core
    # reset. At four lanes every user delivers chips when the core reset
    # comes, and the reads after the cfg resets go to users 3 and 2.
    settings = [(0x1F1F1F, 10, 8), (0x2E2E2E, 400, 3)]
    count = 4100
    read_after = [user_address(1, OFFSET), user_address(0, CODE)]
    if LANES > 2:
        settings += [(0x3D3D3D, 150, 5), (0x4C4C4C, 260, 4)]
        count = 4400
        read_after = [user_address(3, OFFSET), user_address(2, CODE)]
    users = user_signals(rng, settings)
    words, marks = make_signal(users, count, seed=71)
    writes = []
    for user, (code, offset, pilots) in enumerate(settings):
        writes += setup_writes(user, code, offset, pilots, enable_after=user)
    case.begin(words, marks, writes)
    case.after_estimates()
    case.cfg_reset(3800, MIN_RESET_NS, then_read=read_after[0])
    case.cfg_reset(3900, 1000.0, then_read=read_after[1])
    case.core_reset(RESET_CORE, 900.0)

    # Random start states, each ended by a minimum-length reset. In the first
    # a CELL_SLOT load stays pending (no chip_slot) and refuses the enables.
    words, _ = make_signal(users, 700, seed=72)
    marks = np.zeros(len(words), dtype=bool)
    writes = []
    for user in range(LANES):
        writes += random_settings(rng, user)
    writes += [(PRE, ADDRESS_CELL_SLOT, int(rng.integers(0, 15))), (0, user_address(0, CONTROL), 1),
               (1, user_address(1, CONTROL), 1), (9, 0x0C, 1), (11, user_address(1, PILOTS), 2),
               (13, user_address(LANES, PILOTS), 4)]
    if LANES > 2:
        writes += [(2, user_address(2, CONTROL), 1), (4, user_address(3, CONTROL), 1),
                   (15, user_address(3, PILOTS), 9)]
    case.begin(words, marks, writes, immediate=True, checks_before=register_list)
    next_chip = case.cfg_reset(600, MIN_RESET_NS, then_read=user_address(1, CODE))
    for address in register_list:
        next_chip = case.read(next_chip, address) + 1
    case.core_reset(RESET_CORE, MIN_RESET_NS)

    words, marks = make_signal(users, 500, seed=73)
    writes = []
    for user in range(LANES):
        writes += random_settings(rng, user)
    writes += [(0, user_address(1, CONTROL), 1), (1, user_address(0, CONTROL), 1),
               (3, ADDRESS_CELL_SLOT, int(rng.integers(0, 15))), (7, user_address(1, OFFSET), FRAME_CHIPS + 5)]
    if LANES > 2:
        writes += [(2, user_address(3, CONTROL), 1), (4, user_address(2, CONTROL), 1),
                   (9, user_address(2, OFFSET), FRAME_CHIPS + 9)]
    case.begin(words, marks, writes, immediate=True, checks_before=register_list)
    case.core_reset(RESET_CORE | RESET_CFG, MIN_RESET_NS)

    # The block starts afresh
    settings = [(0x5B5B5B, 20, 3), (0x6A6A6A, 300, 8)]
    if LANES > 2:
        settings += [(0x797979, 550, 5), (0x888888, 800, 4)]
    users = user_signals(rng, settings)
    words, marks = make_signal(users, 4700, seed=74)
    writes = []
    for user, (code, offset, pilots) in enumerate(settings):
        writes += setup_writes(user, code, offset, pilots, enable_after=user)
    case.begin(words, marks, writes, immediate=True, checks_before=register_list)
    case.after_estimates()

    # Each transfer sweep asserts a minimum-length reset every 4 ns, from just
    # before the request to past the fall of the acknowledge
    sweeps = []
    for which in (RESET_CORE, RESET_CFG, RESET_CORE | RESET_CFG):
        sweeps.append((which, -11500, 4000, 69))
        sweeps.append((which | SWEEP_READ, -11500, 4000, 69))
    case.finish(sweeps=sweeps, capture_resets=[(CAPTURE_LEAD_PS, RESET_LEAD_PS)])
    return case


RUNS = {
    "workload": workload,
    "frame": frame,
    "registers": registers,
    "scaling": scaling,
    "late": late_paths,
    "resets": resets,
    "enable_at_reset": enable_at_reset,
}


def select_level(lanes):
    global LANES, RTL_TOP
    LANES = lanes
    RTL_TOP = os.path.join(ROOT, "rtl", LEVELS[lanes][0])
    return LEVELS[lanes][1]


def main(arguments):
    parser = argparse.ArgumentParser(description="Writes the testbench vectors of one level.")
    parser.add_argument("--lanes", type=int, choices=sorted(LEVELS), default=2,
                        help="lane count of the level, 2 for tamarack_eq and 4 for tamarack_eq_l4")
    parser.add_argument("runs", nargs="*", metavar="RUN", help=f"runs to write, all by default: {', '.join(RUNS)}")
    options = parser.parse_args(arguments)
    unknown = [name for name in options.runs if name not in RUNS]
    if unknown:
        parser.error(f"unknown runs {', '.join(unknown)}")
    folder = select_level(options.lanes)
    check_lane_count()
    names = options.runs or list(RUNS)
    total_bytes = 0
    for name in names:
        case = RUNS[name]()
        if not case.swapped_users.issuperset(range(LANES)):
            # Every run writes and loads a tap set of every user, the upper users included
            raise RuntimeError(f"{name}: only users {sorted(case.swapped_users)} load a tap set")
        case.write_files(folder)
        size = sum(os.path.getsize(os.path.join(folder, name + suffix))
                   for suffix in ("_script.hex", "_expect.hex", "_chips.hex")
                   if os.path.exists(os.path.join(folder, name + suffix)))
        total_bytes += size
        print(f"{name}: {case.chip_count} chips, {len(case.outputs)} outputs, {len(case.lines)} script lines, "
              f"{case.simulated_us:.0f} us simulated, {size / 1e6:.2f} MB")
        for note in case.notes:
            print(f"  {note}")
    print(f"total {total_bytes / 1e6:.2f} MB")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
