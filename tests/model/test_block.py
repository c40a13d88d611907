import numpy as np
import pytest

from model import block, estimator, fir, signal, solver
from model.arith import FRAME_CHIPS, LAG, SLOT_CHIPS
from model.block import (ADDRESS_CELL_SLOT, ADDRESS_ID, ADDRESS_LAG, ADDRESS_LANES, ADDRESS_STATUS,
                         CODE, CONTROL, FLAGS, OFFSET, PILOTS, SOLVE_CYCLES, user_address)

ENABLE = 1
BUSY = 2
ESTIMATOR_ACTIVE = 4
FIR_ACTIVE = 8
REJECTED = 2


def setup_writes(user, code, offset, pilots, after_chip=-1):
    return [(after_chip, user_address(user, CODE), code),
            (after_chip, user_address(user, OFFSET), offset),
            (after_chip, user_address(user, PILOTS), pilots),
            (after_chip, user_address(user, CONTROL), 1)]


def quiet_chips(count):
    return np.zeros(count, dtype=np.uint32), np.zeros(count, dtype=bool)


def test_reset_values_and_constants():
    """Registers read their reset values and the constants before the first chip.

    A PILOTS reset value of 3 fails here.
    """
    chips, marks = quiet_chips(10)
    result = block.run(chips, marks, lanes=3, solver_latency=333)
    assert result.read(ADDRESS_ID, -1) == 0x54455131
    assert result.read(ADDRESS_LANES, -1) == 3
    assert result.read(0x02, -1) == 333
    assert result.read(ADDRESS_LAG, -1) == LAG
    assert result.read(user_address(2, PILOTS), 5) == 8
    assert result.read(user_address(2, CODE), 5) == 0
    assert result.read(user_address(2, CONTROL), 5) == 0
    assert result.read(user_address(3, PILOTS), 5) == 0
    assert result.read(0x06, 5) == 0


def test_write_rules():
    """Settings change only while the user is disabled and idle, bad values are refused, and every
    refusal sets FLAGS.REJECTED or STATUS.REJECTED.

    Accepting PILOTS = 9 fails here, and so does letting a CONTROL write through while BUSY.
    """
    chips, marks = quiet_chips(200)
    writes = [
        (0, user_address(1, OFFSET), 38_400),
        (1, user_address(1, OFFSET), 38_399),
        (2, user_address(1, PILOTS), 2),
        (3, user_address(1, FLAGS), REJECTED),
        (4, user_address(1, PILOTS), 9),
        (5, user_address(1, FLAGS), REJECTED),
        (6, user_address(1, PILOTS), 3),
        (7, user_address(1, CONTROL), 1),
        (8, user_address(1, CODE), 0x123456),
        (9, user_address(1, FLAGS), REJECTED),
        (10, user_address(1, CONTROL), 0),
        (11, user_address(1, FLAGS), REJECTED),
        (12, user_address(1, CONTROL), 1),
        (13, ADDRESS_CELL_SLOT, 15),
        (14, ADDRESS_STATUS, 1),
        (15, 0x06, 7),
        (16, ADDRESS_STATUS, 1),
        (17, user_address(4, CODE), 7),
        (18, ADDRESS_STATUS, 1),
        (19, user_address(1, 8), 7),
        (20, ADDRESS_ID, 0),
        (20, user_address(1, SOLVE_CYCLES), 5),
    ]
    result = block.run(chips, marks, writes, lanes=4)
    flags = lambda k: result.read(user_address(1, FLAGS), k)
    assert result.read(user_address(1, OFFSET), 0) == 0 and flags(0) == REJECTED
    assert result.read(user_address(1, OFFSET), 1) == 38_399
    assert result.read(user_address(1, PILOTS), 2) == 8 and flags(2) == REJECTED
    assert flags(3) == 0
    assert result.read(user_address(1, PILOTS), 4) == 8 and flags(4) == REJECTED
    assert result.read(user_address(1, PILOTS), 6) == 3 and flags(6) == 0
    assert result.read(user_address(1, CONTROL), 7) == ENABLE | BUSY
    assert result.read(user_address(1, CODE), 8) == 0 and flags(8) == REJECTED
    assert result.read(user_address(1, CONTROL), 10) == ENABLE | BUSY and flags(10) == REJECTED
    assert flags(12) == 0
    assert result.read(ADDRESS_STATUS, 12) == 0
    assert result.read(ADDRESS_STATUS, 13) == 1
    assert result.read(ADDRESS_CELL_SLOT, 13) == 0
    assert result.read(ADDRESS_STATUS, 14) == 0
    assert result.read(ADDRESS_STATUS, 15) == 1
    assert result.read(ADDRESS_STATUS, 17) == 1
    assert result.read(ADDRESS_STATUS, 19) == 1
    assert result.read(ADDRESS_ID, 20) == 0x54455131
    assert result.read(user_address(1, SOLVE_CYCLES), 20) == 0
    assert flags(20) == 0


def test_enable_and_disable_timing():
    """An enable acts at the next chip whose cell position equals OFFSET, a disable at the next
    slot boundary, both counted from the chip after the write, and the FIR follows D chips later.

    Holding the disable until the next frame start fails here.
    """
    offset = 5000
    count = offset + 2 * SLOT_CHIPS + LAG + 100
    chips, marks = quiet_chips(count)
    disable_after = offset + LAG + 10
    writes = setup_writes(0, 77, offset, 4, after_chip=offset - 2)
    writes.append((disable_after, user_address(0, CONTROL), 0))
    writes.append((disable_after + 1, user_address(0, CODE), 5))
    result = block.run(chips, marks, writes, lanes=2)
    control = lambda k: result.read(user_address(0, CONTROL), k)

    assert control(offset - 1) == ENABLE | BUSY
    assert control(offset) == ENABLE | BUSY | ESTIMATOR_ACTIVE
    assert control(offset + LAG - 1) == ENABLE | BUSY | ESTIMATOR_ACTIVE
    assert control(offset + LAG) == ENABLE | ESTIMATOR_ACTIVE | FIR_ACTIVE

    boundary = offset + 2 * SLOT_CHIPS
    assert control(disable_after) == BUSY | ESTIMATOR_ACTIVE | FIR_ACTIVE
    assert result.read(user_address(0, FLAGS), disable_after + 1) == REJECTED
    assert control(boundary - 1) == BUSY | ESTIMATOR_ACTIVE | FIR_ACTIVE
    assert control(boundary) == BUSY | FIR_ACTIVE
    assert control(boundary + LAG - 1) == BUSY | FIR_ACTIVE
    assert control(boundary + LAG) == 0

    assert [record.start for record in result.slots[0]] == [offset, offset + SLOT_CHIPS]
    chips_out = result.outputs[0]["chip"]
    assert chips_out[0] == offset and chips_out[-1] == boundary - 1
    assert list(result.outputs[0]["chip"][result.outputs[0]["slot"] == 1]) == [offset, offset + SLOT_CHIPS]


def test_enable_one_chip_before_frame_start():
    """A write one chip before the frame start takes effect at that frame start, and a write one
    chip later waits a whole frame.

    Letting the enable act at any slot boundary fails here.
    """
    chips, marks = quiet_chips(4000)
    result = block.run(chips, marks, setup_writes(1, 3, 1000, 8, after_chip=999), lanes=2)
    assert not result.read(user_address(1, CONTROL), 999) & ESTIMATOR_ACTIVE
    assert result.read(user_address(1, CONTROL), 1000) & ESTIMATOR_ACTIVE
    result = block.run(chips, marks, setup_writes(1, 3, 1000, 8, after_chip=1000), lanes=2)
    assert not result.read(user_address(1, CONTROL), 3999) & ESTIMATOR_ACTIVE


def test_cell_slot_load():
    """A CELL_SLOT write waits for the next chip_slot and sets the cell position to 2,560 s.

    Loading at every chip_slot, pending or not, fails here.
    """
    chips = np.zeros(600, dtype=np.uint32)
    marks = np.zeros(600, dtype=bool)
    marks[[100, 400]] = True
    result = block.run(chips, marks, [(200, ADDRESS_CELL_SLOT, 3)], lanes=2)
    assert result.cell_position[100] == 100
    assert result.read(ADDRESS_CELL_SLOT, 200) == 0x10
    assert result.read(ADDRESS_CELL_SLOT, 399) == 0x10
    assert result.cell_position[400] == 3 * SLOT_CHIPS
    assert result.read(ADDRESS_CELL_SLOT, 400) == 3
    assert result.cell_position[599] == 3 * SLOT_CHIPS + 199


def test_bank_alternates_across_frame_end():
    """Banks alternate at every slot boundary, so slot 14 and the next slot 0 get different banks,
    and every swap finds its set.

    Resetting the bank at every frame start fails here.
    """
    offset = 1000
    user = signal.UserSignal(code=9, offset=offset, pilots=3, paths=[(4, 1.0, 0.5j)], data_db=9.0)
    count = offset + 16 * SLOT_CHIPS + LAG + 20
    generated = signal.generate([user], count, snr_db=20, seed=1)
    result = block.run(generated.words, generated.marks, setup_writes(0, 9, offset, 3), lanes=4)
    records = result.slots[0]
    assert [record.slot for record in records[:17]] == list(range(15)) + [0, 1]
    assert [record.bank for record in records[:17]] == [k % 2 for k in range(17)]
    assert records[14].bank != records[15].bank
    assert all(record.missed is False for record in records[:16])
    assert result.anomalies == []
    assert result.read(user_address(0, FLAGS), count - 1) == 0


def test_outputs_follow_the_slot_taps():
    """Every output chip is the FIR of its own slot's taps, with eq_slot on the slot starts.

    Descrambling with the next slot's code fails here.
    """
    offset = 300
    user = signal.UserSignal(code=4242, offset=offset, pilots=6, paths=[(4, 1.0, 0.5j), (6, 0.4, 0.3)])
    count = offset + 3 * SLOT_CHIPS + LAG + 20
    generated = signal.generate([user], count, snr_db=15, seed=2)
    result = block.run(generated.words, generated.marks, setup_writes(2, 4242, offset, 6), lanes=3)
    outputs = result.outputs[2]
    assert len(result.outputs[0]) == 0 and len(result.outputs[1]) == 0
    for record in result.slots[2][:3]:
        start = record.start
        chosen = outputs[(outputs["chip"] >= start) & (outputs["chip"] < start + SLOT_CHIPS)]
        assert len(chosen) == SLOT_CHIPS
        reference = estimator.estimate(generated.words[start:], record.slot, 4242, 6)
        taps = solver.solve(reference)
        y_re, y_im = fir.filter_words(generated.words[start:start + SLOT_CHIPS + 11],
                                      taps.taps_re, taps.taps_im)
        assert np.array_equal(chosen["i"], y_re) and np.array_equal(chosen["q"], y_im)
        assert list(np.flatnonzero(chosen["slot"])) == [0]
    stream = result.stream()
    assert all(row[1] == 2 for row in stream)


def test_pending_sets_at_five_lanes():
    """Five users with pilot counts 3, 4 and 8 at mixed offsets run past their frame ends. The
    Np = 3 users have two tap sets pending at once, yet no set is overwritten before its swap,
    none is missed, and every slot is filtered with the taps of its own estimate.

    Writing every set of a user into one bank fails here.
    """
    settings = [(3, 100), (4, 100), (8, 900), (3, 1700), (8, 2400)]
    paths = [(4, 1.0, 0.5j), (7, 0.5, 0.3j)]
    users = [signal.UserSignal(code=70 + u, offset=offset, pilots=pilots, paths=paths)
             for u, (pilots, offset) in enumerate(settings)]
    count = max(offset for _, offset in settings) + FRAME_CHIPS + LAG + 100
    generated = signal.generate(users, count, snr_db=15, seed=6)
    writes = [write for u, (pilots, offset) in enumerate(settings)
              for write in setup_writes(u, 70 + u, offset, pilots)]
    result = block.run(generated.words, generated.marks, writes, lanes=5)
    assert result.anomalies == []

    overlaps = 0
    for u in range(5):
        records = [record for record in result.slots[u] if record.swap_chip is not None]
        assert [record.slot for record in records[:16]] == list(range(15)) + [0]
        assert all(record.missed is False for record in records)
        overlaps += sum(later.write_cycle < block.CYCLES_PER_CHIP * (earlier.start + LAG)
                        for earlier, later in zip(records, records[1:]))
        outputs = result.outputs[u]
        for record in records:
            inside = (outputs["chip"] >= record.start) & (outputs["chip"] < record.start + SLOT_CHIPS)
            chosen = outputs[inside]
            y_re, y_im = fir.filter_words(generated.words[record.start:record.start + len(chosen) + 11],
                                          *record.taps)
            assert np.array_equal(chosen["i"], y_re) and np.array_equal(chosen["q"], y_im)
    assert overlaps >= 30


@pytest.mark.parametrize("lanes,late_users", [(4, []), (5, []), (8, [5, 6, 7])])
def test_missed_swap_from_timing_bound(lanes, late_users):
    """With every user's pilot field ending on one chip, four and five lanes meet the swaps and
    eight do not: the last three users' sets come after the FIR reaches the slot, so MISSED is set.

    Dropping the queueing of requests behind each other fails here.
    """
    users = [signal.UserSignal(code=50 + u, offset=0, pilots=8, paths=[(4, 1.0, 0.5j)])
             for u in range(lanes)]
    count = SLOT_CHIPS + LAG + 50
    generated = signal.generate(users, count, snr_db=20, seed=4)
    writes = [write for u in range(lanes) for write in setup_writes(u, 50 + u, 0, 8)]
    result = block.run(generated.words, generated.marks, writes, lanes=lanes)
    missed = [u for u in range(lanes) if result.slots[u][0].missed]
    assert missed == late_users
    for u in range(lanes):
        flags = result.read(user_address(u, FLAGS), count - 1)
        assert bool(flags & 1) == (u in late_users)
        if u in late_users:
            assert not np.any(result.outputs[u]["i"][:SLOT_CHIPS])


def test_cell_slot_and_enable_exclude_each_other():
    """CELL_SLOT is refused while a user is enabled or busy, an enable is refused while a load is
    pending, and a user enabled after a load starts where the new cell position equals OFFSET.

    Accepting CELL_SLOT under an enabled user fails here.
    """
    chips, marks = quiet_chips(100)
    writes = [(10, user_address(1, CONTROL), 1), (11, ADDRESS_CELL_SLOT, 3)]
    result = block.run(chips, marks, writes, lanes=2)
    assert result.read(ADDRESS_STATUS, 11) == 1
    assert result.read(ADDRESS_CELL_SLOT, 11) == 0

    start = 1000 + FRAME_CHIPS - 3 * SLOT_CHIPS + 100
    chips, marks = quiet_chips(start + 10)
    marks[[1000, 1500]] = True
    writes = [
        (10, user_address(0, OFFSET), 100),
        (20, ADDRESS_CELL_SLOT, 3),
        (21, user_address(0, CONTROL), 1),
        (1200, user_address(0, CONTROL), 1),
    ]
    result = block.run(chips, marks, writes, lanes=2)
    assert result.read(ADDRESS_STATUS, 20) == 0
    assert result.read(ADDRESS_CELL_SLOT, 20) == 0x10
    assert result.read(user_address(0, CONTROL), 21) == 0
    assert result.read(user_address(0, FLAGS), 21) == REJECTED
    assert result.cell_position[1000] == 3 * SLOT_CHIPS
    assert result.cell_position[1500] == 3 * SLOT_CHIPS + 500
    assert result.read(user_address(0, CONTROL), 1200) == ENABLE | BUSY
    assert result.read(user_address(0, CONTROL), start - 1) == ENABLE | BUSY
    assert result.read(user_address(0, CONTROL), start) == ENABLE | BUSY | ESTIMATOR_ACTIVE
