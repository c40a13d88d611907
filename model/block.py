from dataclasses import dataclass, field
import bisect
import copy

import numpy as np

from .arith import FRAME_CHIPS, FRAME_SLOTS, LAG, SLOT_CHIPS, TAPS, unpack_chips
from .estimator import estimate
from .fir import accumulate, output
from .pilots import SYMBOL_CHIPS
from .solver import solve

# REGISTER MAP
ID_VALUE = 0x54455131
ADDRESS_ID = 0x00
ADDRESS_LANES = 0x01
ADDRESS_SOLVER_LATENCY = 0x02
ADDRESS_LAG = 0x03
ADDRESS_CELL_SLOT = 0x04
ADDRESS_STATUS = 0x05
USER_BASE = 0x10
USER_STRIDE = 0x10
CODE = 0
OFFSET = 1
PILOTS = 2
CONTROL = 3
FLAGS = 4
SOLVE_CYCLES = 5
LATE_POWER = 6
WINDOW_POWER = 7

CYCLES_PER_CHIP = 32
ESTIMATE_OVERHEAD = 100
DEFAULT_SOLVER_LATENCY = 340
QUEUE_DEPTH = 2


def user_address(user, register):
    return USER_BASE + USER_STRIDE * user + register


def estimate_cycles(pilots):
    """Documented bound on one estimate, from the request to the first estimate out."""
    length = SYMBOL_CHIPS * pilots
    return 4 * (length + 16) + (SLOT_CHIPS - length) + ESTIMATE_OVERHEAD


@dataclass
class UserRegisters:
    code: int = 0
    offset: int = 0
    pilots: int = 8
    enable: int = 0
    estimator_active: int = 0
    fir_active: int = 0
    missed: int = 0
    rejected: int = 0
    solve_cycles: int = 0
    late_power: int = 0
    window_power: int = 0

    @property
    def busy(self):
        return int(self.enable != self.fir_active)


@dataclass
class Registers:
    users: list
    cell_slot_pending: int = 0
    cell_slot_value: int = 0
    status_rejected: int = 0


@dataclass
class Event:
    start: int
    bank: int
    first: bool
    last: bool


@dataclass
class SlotRecord:
    """One estimated slot of one user.

    start is the chip index of the slot start A, write_cycle the bounded
    cycle of the last tap write, swap_chip the chip after which the FIR
    reached A (None if the run ended first) and missed whether the swap
    found no tap set.
    """

    user: int
    start: int
    slot: int
    bank: int
    request_chip: int
    estimate: object
    solution: object
    estimate_cycle: int
    write_cycle: int
    swap_chip: object = None
    missed: object = None

    @property
    def exponent(self):
        return self.estimate.exponent

    @property
    def noise(self):
        return self.estimate.noise

    @property
    def taps(self):
        return self.solution.taps_re, self.solution.taps_im

    @property
    def words(self):
        return self.solution.words


@dataclass
class _UserState:
    chip_in_slot: int = 0
    slot: int = 0
    bank: int = 0
    slot_start: int = 0
    active_at_start: bool = False
    events: list = field(default_factory=list)
    lane_taps: tuple = None
    segments: list = field(default_factory=list)
    slot_chips: list = field(default_factory=list)


OUTPUT_TYPE = np.dtype([("chip", np.int64), ("i", np.int64), ("q", np.int64), ("slot", np.int64)])


@dataclass
class BlockResult:
    """Result of run().

    outputs[u] is a structured array of (chip, i, q, slot) for every chip
    that user u's lane filtered while active, in chip order.  slots[u] lists
    the SlotRecord of every estimate.  cell_position[n] is the cell position
    of chip n.  anomalies lists every broken design assumption (a full event
    queue, a tap set overwritten before its swap).
    """

    lanes: int
    solver_latency: int
    lag: int
    outputs: list
    slots: list
    cell_position: np.ndarray
    anomalies: list
    _images: list = field(repr=False, default_factory=list)

    def registers(self, after_chip):
        """Register state after chip after_chip and every write listed with that index."""
        keys = [key for key, _ in self._images]
        return self._images[bisect.bisect_right(keys, (after_chip, float("inf"))) - 1][1]

    def read(self, address, after_chip):
        """Value a register read returns after chip after_chip (and that chip's writes)."""
        image = self.registers(after_chip)
        position = 0 if after_chip < 0 else int(self.cell_position[after_chip])
        return read_register(image, address, self.lanes, self.solver_latency, self.lag, position)

    def stream(self):
        """Results in pin order: (chip, user, i, q, slot), lanes in order within a chip."""
        rows = []
        for user, values in enumerate(self.outputs):
            rows.extend((int(v["chip"]), user, int(v["i"]), int(v["q"]), int(v["slot"])) for v in values)
        rows.sort(key=lambda row: (row[0], row[1]))
        return rows


def read_register(image, address, lanes, solver_latency, lag, cell_position):
    if address == ADDRESS_ID:
        return ID_VALUE
    if address == ADDRESS_LANES:
        return lanes
    if address == ADDRESS_SOLVER_LATENCY:
        return solver_latency
    if address == ADDRESS_LAG:
        return lag
    if address == ADDRESS_CELL_SLOT:
        return (cell_position // SLOT_CHIPS) | (image.cell_slot_pending << 4)
    if address == ADDRESS_STATUS:
        return image.status_rejected
    user, register = divmod(address - USER_BASE, USER_STRIDE)
    if address < USER_BASE or user >= lanes or register > WINDOW_POWER:
        return 0
    settings = image.users[user]
    if register == CODE:
        return settings.code
    if register == OFFSET:
        return settings.offset
    if register == PILOTS:
        return settings.pilots
    if register == CONTROL:
        return (settings.enable | settings.busy << 1 | settings.estimator_active << 2
                | settings.fir_active << 3)
    if register == FLAGS:
        return settings.missed | settings.rejected << 1
    if register == SOLVE_CYCLES:
        return settings.solve_cycles
    if register == LATE_POWER:
        return settings.late_power
    return settings.window_power


def write_register(image, address, data, lanes):
    """Perform a register write on the image.  Returns False if it was rejected."""
    if address == ADDRESS_CELL_SLOT:
        value = data & 0xF
        idle = all(user.enable == 0 and not user.busy for user in image.users)
        if value >= FRAME_SLOTS or not idle:
            image.status_rejected = 1
            return False
        image.cell_slot_pending = 1
        image.cell_slot_value = value
        return True
    if address == ADDRESS_STATUS:
        if data & 1:
            image.status_rejected = 0
        return True
    if address in (ADDRESS_ID, ADDRESS_LANES, ADDRESS_SOLVER_LATENCY, ADDRESS_LAG):
        return True
    user, register = divmod(address - USER_BASE, USER_STRIDE)
    if address < USER_BASE or user >= lanes or register > WINDOW_POWER:
        image.status_rejected = 1
        return False

    settings = image.users[user]
    idle = settings.enable == 0 and not settings.busy
    accepted = True
    if register == CODE:
        accepted = idle
        if accepted:
            settings.code = data & 0xFFFFFF
    elif register == OFFSET:
        value = data & 0xFFFF
        accepted = idle and value < FRAME_CHIPS
        if accepted:
            settings.offset = value
    elif register == PILOTS:
        value = data & 0xF
        accepted = idle and 3 <= value <= 8
        if accepted:
            settings.pilots = value
    elif register == CONTROL:
        value = data & 1
        if value != settings.enable:
            accepted = not settings.busy and not (value and image.cell_slot_pending)
            if accepted:
                settings.enable = value
    elif register == FLAGS:
        if data & 1:
            settings.missed = 0
        if data & 2:
            settings.rejected = 0
    if not accepted:
        settings.rejected = 1
    return accepted


def run(chips, marks, writes=(), lanes=4, solver_latency=DEFAULT_SOLVER_LATENCY, lag=LAG):
    """Model the block from a core reset, at chip granularity.

    chips: uint32 chip words in arrival order, chip n being the n-th chip
    written after the reset.  marks: chip_slot of each chip.  writes:
    (after_chip, address, data) register writes, each performed after chip
    after_chip has been written and before the next one (-1 is before the
    first chip), in list order for equal after_chip.  lanes: L, user u is
    served by lane u.  solver_latency: Ls in cycles.  Returns a BlockResult.
    A core reset is modelled by starting a new run.

    Estimator and solver timing is not modelled cycle by cycle.  A tap set
    counts as written at the cycle given by the documented bound: requests
    are served in order, each takes estimate_cycles(Np) cycles, the taps are
    written Ls cycles later, and chip n is written at cycle 32 n.  A swap
    finds its set if it was written by the cycle of chip A + D.  LATE_POWER,
    WINDOW_POWER and SOLVE_CYCLES change at the same bounded times, so a
    testbench should compare them only well after their slot's pilot field.
    """
    chips = np.asarray(chips, dtype=np.uint32)
    marks = np.asarray(marks, dtype=bool)
    count = len(chips)
    real, imag = unpack_chips(chips)
    ordered_writes = sorted(writes, key=lambda write: write[0])

    image = Registers([UserRegisters() for _ in range(lanes)])
    state = [_UserState() for _ in range(lanes)]
    tap_store = {}
    written = {}
    pending = []
    estimator_free = 0
    slots = [[] for _ in range(lanes)]
    anomalies = []
    cell_position = np.zeros(count, dtype=np.int64)
    images = [((-1, 0), copy.deepcopy(image))]
    write_index = 0

    def apply_writes(after_chip):
        nonlocal write_index
        sequence = 1
        while write_index < len(ordered_writes) and ordered_writes[write_index][0] <= after_chip:
            _, address, data = ordered_writes[write_index]
            write_register(image, address, data, lanes)
            images.append(((after_chip, sequence), copy.deepcopy(image)))
            write_index += 1
            sequence += 1

    apply_writes(-1)

    # The first chip after reset gets cell position 0
    position = FRAME_CHIPS - 1
    for n in range(count):
        changed = False

        # CELL TIMING
        if image.cell_slot_pending and marks[n]:
            position = SLOT_CHIPS * image.cell_slot_value
            image.cell_slot_pending = 0
            changed = True
        else:
            position = (position + 1) % FRAME_CHIPS
        cell_position[n] = position

        # USER COUNTERS, ACTIVATION AND REQUESTS
        requests = []
        for user in range(lanes):
            settings = image.users[user]
            user_state = state[user]
            frame_start = position == settings.offset
            if frame_start:
                user_state.chip_in_slot = 0
                user_state.slot = 0
            else:
                user_state.chip_in_slot += 1
                if user_state.chip_in_slot == SLOT_CHIPS:
                    user_state.chip_in_slot = 0
                    user_state.slot = (user_state.slot + 1) % FRAME_SLOTS

            if user_state.chip_in_slot == 0:
                if not settings.estimator_active and settings.enable and frame_start:
                    settings.estimator_active = 1
                    user_state.bank = 0
                    push_event(user_state, Event(n, 0, True, False), anomalies, user)
                    changed = True
                elif settings.estimator_active and not settings.enable:
                    settings.estimator_active = 0
                    push_event(user_state, Event(n, user_state.bank, False, True), anomalies, user)
                    changed = True
                elif settings.estimator_active:
                    user_state.bank ^= 1
                    push_event(user_state, Event(n, user_state.bank, False, False), anomalies, user)
                user_state.slot_start = n
                user_state.active_at_start = bool(settings.estimator_active)

            length = SYMBOL_CHIPS * settings.pilots
            if user_state.active_at_start and user_state.chip_in_slot == length + 15:
                requests.append(user)

        # ESTIMATOR AND SOLVER
        for user in requests:
            settings = image.users[user]
            user_state = state[user]
            start = user_state.slot_start
            result = estimate(chips[start:start + SYMBOL_CHIPS * settings.pilots + 15],
                              user_state.slot, settings.code, settings.pilots)
            solution = solve(result)
            begin = max(CYCLES_PER_CHIP * n, estimator_free)
            estimator_free = begin + estimate_cycles(settings.pilots)
            record = SlotRecord(user, start, user_state.slot, user_state.bank, n, result, solution,
                                estimator_free, estimator_free + solver_latency)
            slots[user].append(record)
            pending.append((record.estimate_cycle, 0, record))
            pending.append((record.write_cycle, 1, record))
        pending.sort(key=lambda item: (item[0], item[1], item[2].user))
        while pending and pending[0][0] <= CYCLES_PER_CHIP * n:
            _, kind, record = pending.pop(0)
            settings = image.users[record.user]
            if kind == 0:
                settings.late_power = record.estimate.late_power
                settings.window_power = record.estimate.window_power
            else:
                key = (record.user, record.bank)
                if written.get(key):
                    anomalies.append(f"user {record.user} bank {record.bank}: tap set overwritten "
                                     f"before its swap at chip {n}")
                tap_store[key] = record
                written[key] = True
                settings.solve_cycles = solver_latency
            changed = True

        # FIR
        frame = n - lag
        if frame >= 0:
            for user in range(lanes):
                settings = image.users[user]
                user_state = state[user]
                if not user_state.events or user_state.events[0].start != frame:
                    continue
                event = user_state.events.pop(0)
                changed = True
                if event.last:
                    settings.fir_active = 0
                    user_state.segments.append((frame, None))
                    continue
                settings.fir_active = 1
                user_state.slot_chips.append(frame)
                key = (user, event.bank)
                record = tap_store.get(key)
                if written.get(key):
                    written[key] = False
                    user_state.lane_taps = (record.solution.taps_re, record.solution.taps_im)
                    missed = False
                else:
                    settings.missed = 1
                    missed = True
                for candidate in slots[user]:
                    if candidate.start == frame:
                        candidate.swap_chip = n
                        candidate.missed = missed
                taps = user_state.lane_taps
                if taps is None:
                    taps = (np.zeros((2, TAPS), dtype=np.int64), np.zeros((2, TAPS), dtype=np.int64))
                user_state.segments.append((frame, taps))

        if changed:
            images.append(((n, 0), copy.deepcopy(image)))
        apply_writes(n)

    last_frame = count - 1 - lag
    outputs = [filter_segments(real, imag, state[user], last_frame) for user in range(lanes)]
    return BlockResult(lanes, solver_latency, lag, outputs, slots, cell_position, anomalies, images)


def push_event(user_state, event, anomalies, user):
    if len(user_state.events) >= QUEUE_DEPTH:
        anomalies.append(f"user {user}: event queue full at chip {event.start}")
    user_state.events.append(event)


def filter_segments(real, imag, user_state, last_frame):
    """FIR results of one lane from its list of (first chip, taps or None for inactive)."""
    pieces = []
    slot_chips = set(user_state.slot_chips)
    segments = user_state.segments + [(last_frame + 1, None)]
    for (begin, taps), (end, _) in zip(segments, segments[1:]):
        end = min(end, last_frame + 1)
        if taps is None or end <= begin:
            continue
        window_re = real[:, begin:end + TAPS - 1]
        window_im = imag[:, begin:end + TAPS - 1]
        y_re, y_im = output(*accumulate(window_re, window_im, taps[0], taps[1]))
        piece = np.zeros(end - begin, dtype=OUTPUT_TYPE)
        piece["chip"] = np.arange(begin, end)
        piece["i"] = y_re
        piece["q"] = y_im
        piece["slot"] = [chip in slot_chips for chip in range(begin, end)]
        pieces.append(piece)
    if not pieces:
        return np.zeros(0, dtype=OUTPUT_TYPE)
    return np.concatenate(pieces)
