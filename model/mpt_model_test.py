import sys
import traceback

from mpt_model import (DEPTH, ECC_CORR, ECC_UERR, INIT, INIT_SLOTS, INJECT, LATENCY, SEED, STATUS, Model, Read, Write,
                       bank_of, check, double_flip, index_at, single_flip)


class Bench:
    """Drives the model slot by slot and keeps every answer by the slot and port of its read."""

    def __init__(self):
        self.model = Model()
        self.answers = {}
        self.readies = {}
        self.accepted = {}

    def slot(self, reads=(None, None), writes=(None, None)):
        result = self.model.step(reads, writes)
        self.readies[result.slot] = result.ready
        self.accepted[result.slot] = result.accepted
        for answer in result.answers:
            self.answers[(answer.presented, answer.port)] = answer
        return result

    def idle(self, count=1):
        for _ in range(count):
            self.slot()

    def power_up(self):
        while not self.slot().ready:
            pass

    def answer(self, presented, port):
        self.idle(max(0, presented + LATENCY + 1 - self.model.slot))
        return self.answers[(presented, port)]

    def value(self, presented, port):
        answer = self.answer(presented, port)
        assert answer.served, answer
        return answer.value


def test_read_first_and_port_order():
    bench = Bench()
    bench.power_up()
    x = 0x123
    first = bench.slot(reads=(Read(x), None), writes=(Write(x, 0xA), None)).slot
    second = bench.slot(reads=(Read(x), Read(x))).slot
    assert bench.value(first, 0) == 0
    assert bench.value(second, 0) == 0xA
    assert bench.value(second, 1) == 0xA

    # all four ports on one index: both reads old, port 1 stored, port 0 dropped
    four = bench.slot(reads=(Read(x), Read(x)), writes=(Write(x, 0xB), Write(x, 0xC))).slot
    after = bench.slot(reads=(Read(x), None)).slot
    assert bench.value(four, 0) == 0xA and bench.value(four, 1) == 0xA
    assert bench.value(after, 0) == 0xC
    assert bench.model.occupancy_peak <= 1


def test_hot_bank_fills_exactly_the_depth():
    bench = Bench()
    bench.power_up()
    seed = bench.model.seed_active
    written = {}
    row = 64
    accepted = 0
    for k in range(40):
        reads = (Read(index_at(5, 2 * k % 32, seed)), Read(index_at(5, (2 * k + 1) % 32, seed)))
        writes = (Write(index_at(5, row, seed), row), Write(index_at(5, row + 1, seed), row + 1))
        result = bench.slot(reads, writes)
        for port in (0, 1):
            if result.accepted[port]:
                written[writes[port].index] = writes[port].data
                accepted += 1
        if result.accepted[0]:
            row += 2
    assert accepted == DEPTH, accepted
    assert bench.model.occupancy_peak == DEPTH
    assert not result.ready

    # reads move away: one drain per slot until ready rises again
    rises = None
    for k in range(30):
        result = bench.slot()
        if result.ready and rises is None:
            rises = k
    assert rises is not None and rises < 8, rises
    assert not bench.model.entries
    indices = sorted(written)
    first = bench.model.slot
    for k in range(0, len(indices), 2):
        bench.slot(reads=(Read(indices[k]), Read(indices[k + 1])))
    for k in range(0, len(indices), 2):
        assert bench.value(first + k // 2, 0) == written[indices[k]]
        assert bench.value(first + k // 2, 1) == written[indices[k + 1]]


def test_forwarded_read_carries_clean_flags():
    bench = Bench()
    bench.power_up()
    z = 0x2A7
    bank = bank_of(z, 0)
    bench.slot(writes=(Write(INJECT, double_flip(2, 3), register=True), None))
    bench.slot(writes=(Write(z, 0x11), None))
    bench.idle(2)
    busy = (Read(index_at(bank, 1, 0)), Read(index_at(bank, 2, 0)))
    bench.slot(reads=busy, writes=(Write(z, 0x22), None))
    forwarded = bench.slot(reads=(Read(z), Read(z))).slot
    bench.idle(4)
    drained = bench.slot(reads=(Read(z), None)).slot
    answer = bench.answer(forwarded, 0)
    assert answer.value == 0x22 and not answer.rerr
    answer = bench.answer(drained, 0)
    assert answer.value == 0x22 and not answer.rerr


def test_mark_travels_through_the_stash():
    bench = Bench()
    bench.power_up()
    bank = 9
    y = index_at(bank, 77, 0)
    busy = (Read(index_at(bank, 0, 0)), Read(index_at(bank, 1, 0)))
    bench.slot(reads=busy, writes=(Write(INJECT, double_flip(100, 101), register=True), None))
    bench.slot(reads=busy, writes=(Write(y, 0x33), None))
    assert bench.model.entries and bench.model.entries[0].index == y
    forwarded = bench.slot(reads=(Read(y), Read(y))).slot
    bench.idle(4)
    assert not bench.model.entries
    from_bank = bench.slot(reads=(Read(y), None)).slot
    bench.idle(LATENCY + 3)
    count = bench.slot(reads=(Read(ECC_UERR, register=True), None)).slot
    assert not bench.answer(forwarded, 0).rerr
    assert bench.answer(from_bank, 0).rerr
    assert bench.answer(from_bank, 0).value == 0x33 ^ (1 << 100) ^ (1 << 101)
    assert bench.answer(count, 0).value == 1


def test_oldest_drains_first_and_an_updated_entry_waits():
    bench = Bench()
    bench.power_up()
    hot = 3
    entry = [index_at(hot, 40 + k, 0) for k in range(4)]
    busy = (Read(index_at(hot, 0, 0)), Read(index_at(hot, 1, 0)))
    bench.slot(reads=busy, writes=(Write(INJECT, double_flip(5, 66), register=True), None))
    bench.slot(reads=busy, writes=(Write(entry[0], 1), Write(entry[1], 2)))
    bench.slot(reads=busy, writes=(Write(INJECT, double_flip(119, 0), register=True), None))
    bench.slot(reads=busy, writes=(Write(entry[2], 3), Write(entry[3], 4)))
    assert [e.index for e in bench.model.entries] == entry

    # one free slot drains entry 0
    bench.slot(reads=(Read(index_at(hot ^ 8, 0, 0)), None))
    assert [e.index for e in bench.model.entries] == entry[1:]

    # entry 1 is updated in the next free slot, so entry 2 drains
    bench.slot(writes=(Write(entry[1], 5), None))
    assert [e.index for e in bench.model.entries] == [entry[1], entry[3]]
    read = bench.slot(reads=(Read(entry[2]), Read(entry[1]))).slot
    assert bench.answer(read, 0).rerr
    assert not bench.answer(read, 1).rerr and bench.answer(read, 1).value == 5


def test_initialization_reseeds_and_zeroes():
    bench = Bench()
    bench.power_up()
    seed = 0x3C5AA5C3
    bench.slot(writes=(Write(SEED, seed, register=True), None))
    hot = 6
    for k in range(5):
        busy = (Read(index_at(hot, 2 * k, 0)), Read(index_at(hot, 2 * k + 1, 0)))
        bench.slot(reads=busy, writes=(Write(index_at(hot, 80 + 2 * k, 0), 7), Write(index_at(hot, 81 + 2 * k, 0), 8)))
    assert len(bench.model.entries) >= 8
    command = bench.slot(reads=(Read(index_at(hot, 80, 0)), None),
                         writes=(Write(INIT, 0, register=True), Write(index_at(hot, 120, 0), 9))).slot
    low = 0
    status = None
    while True:
        result = bench.slot(reads=(Read(STATUS, register=True), Read(index_at(hot, 80, 0))))
        if result.ready:
            break
        status = status or result.slot
        low += 1
    assert low == INIT_SLOTS - 1 and result.slot == command + INIT_SLOTS, (low, result.slot)
    assert bench.model.seed_active == seed and not bench.model.entries
    assert bench.value(command, 0) == 7
    assert bench.answer(status, 0).value == 1
    assert not bench.answer(status, 1).served
    assert bench.answer(result.slot, 0).value == 0
    assert bench.answer(result.slot, 1).served
    first = bench.model.slot
    for index in range(0, 4096, 2):
        bench.slot(reads=(Read(index), Read(index + 1)))
    for k in range(2048):
        assert bench.value(first + k, 0) == 0 and bench.value(first + k, 1) == 0


def test_registers_read_first_and_injection_is_used_once():
    bench = Bench()
    bench.power_up()
    same = bench.slot(reads=(Read(SEED, register=True), None), writes=(Write(SEED, 0xDEADBEEF, register=True), None)).slot
    later = bench.slot(reads=(Read(SEED, register=True), None)).slot
    unused = bench.slot(reads=(Read(0x805, register=True), None), writes=(Write(0x805, 0xC081, register=True), None)).slot
    assert bench.answer(same, 0).value == 0
    assert bench.answer(later, 0).value == 0xDEADBEEF
    assert bench.answer(unused, 0).value == 0

    x = 0x456
    bench.slot(writes=(Write(INJECT, single_flip(33), register=True), None))
    armed = bench.slot(reads=(Read(INJECT, register=True), None), writes=(None, Write(x, 1))).slot
    used = bench.slot(reads=(Read(INJECT, register=True), None), writes=(Write(x, 2), None)).slot
    cleared = bench.slot(reads=(Read(INJECT, register=True), None)).slot
    assert bench.answer(armed, 0).value == single_flip(33)
    assert bench.answer(used, 0).value == single_flip(33)
    assert bench.answer(cleared, 0).value == 0
    bench.idle(2)
    read = bench.slot(reads=(Read(x), None)).slot
    bench.idle(LATENCY + 3)
    count = bench.slot(reads=(Read(ECC_CORR, register=True), None)).slot
    assert bench.answer(read, 0).value == 2 and not bench.answer(read, 0).rerr
    assert bench.answer(count, 0).value == 1


def test_slot_reset_returns_to_reset_values():
    bench = Bench()
    bench.power_up()
    x = 0x777
    bench.slot(writes=(Write(SEED, 0x1234, register=True), Write(x, 0x55)))
    start = bench.model.slot + 12
    bench.model.schedule_slot_reset(2 * start, 2 * start + 4)
    while bench.model.slot < start + 2:
        bench.slot(reads=(Read(x), Read(x)), writes=(Write(x, 0x66), Write(x ^ 1, 0x77)))
    reg = bench.slot(reads=(Read(SEED, register=True), None)).slot
    assert bench.answer(start - 9, 0).served
    assert not bench.answer(start - 8, 0).served
    assert not bench.answer(start - 1, 0).served
    assert not bench.answer(start, 0).served
    assert reg == start + 2 and bench.answer(reg, 0).served and bench.answer(reg, 0).value == 0
    while not bench.slot(writes=(Write(x, 0x88), None)).ready:
        pass
    assert bench.model.slot - 1 == start + 2 + INIT_SLOTS - 2
    read = bench.slot(reads=(Read(x), Read(x ^ 1))).slot
    assert bench.value(read, 0) == 0x88 and bench.value(read, 1) == 0


def test_bank_reset_loses_the_writes_in_flight():
    bench = Bench()
    bench.power_up()
    near = [0x101, 0x102]
    far = [0x201, 0x202]
    bench.slot(writes=(Write(near[0], 1), Write(near[1], 2)))
    bench.slot(writes=(Write(far[0], 3), Write(far[1], 4)))
    start = bench.model.slot + 14
    bench.model.schedule_bank_reset(2 * start, 2 * start + 4)
    bench.idle(start - 4 - bench.model.slot)
    bench.slot(writes=(Write(far[0], 5), None))
    bench.slot(writes=(Write(near[0], 6), None))
    bench.slot(writes=(None, Write(near[1], 7)))
    bench.slot(writes=(Write(far[1], 8), None))
    bench.idle(30)
    read = bench.slot(reads=(Read(near[0]), Read(near[1]))).slot
    assert bench.value(read, 0) == 1 and bench.value(read, 1) == 2
    read = bench.slot(reads=(Read(far[0]), Read(far[1]))).slot
    assert bench.value(read, 0) == 5 and bench.value(read, 1) == 8
    assert bench.model.lost == 2


def test_bank_reset_at_the_walk_end_restarts_it():
    # ready rises in slot b+514 for a bank reset first sampled at slot edge c+514 or c+515, and in
    # slot c+516 for one at c+516, which finds the walk ended
    for offset, slots in ((514, 1), (514, 2), (515, 1), (515, 2), (516, 1)):
        bench = Bench()
        bench.power_up()
        command = bench.slot(writes=(Write(INIT, 1, register=True), None)).slot
        a = command + offset
        bench.model.schedule_bank_reset(2 * a, 2 * a + 2 * slots)
        while True:
            result = bench.slot(reads=(Read(STATUS, register=True), None))
            if result.ready:
                break
        expected = a + slots + 514 if offset <= 515 else command + 516
        assert result.slot == expected, (offset, slots, result.slot, expected)
        assert bench.answer(result.slot - 1, 0).value == 1 and bench.answer(result.slot, 0).value == 0


def test_parked_entries_survive_a_bank_reset():
    bench = Bench()
    bench.power_up()
    hot = 7
    parked = [index_at(hot, 0x70 + k, 0) for k in range(4)]
    for k in range(2):
        busy = (Read(index_at(hot, 2 * k, 0)), Read(index_at(hot, 2 * k + 1, 0)))
        bench.slot(reads=busy, writes=(Write(parked[2 * k], 10 + k), Write(parked[2 * k + 1], 20 + k)))
    edge = 2 * (bench.model.slot + 14)
    bench.model.schedule_bank_reset(edge, edge + 4)
    for k in range(14):
        bench.slot(reads=(Read(index_at(hot, 8, 0)), Read(index_at(hot, 9, 0))))
    assert len(bench.model.entries) == 4
    for k in range(12):
        bench.slot(reads=(Read(index_at(hot, 8, 0)), Read(index_at(hot, 9, 0))))
    bench.idle(30)
    first = bench.slot(reads=(Read(parked[0]), Read(parked[1]))).slot
    second = bench.slot(reads=(Read(parked[2]), Read(parked[3]))).slot
    assert bench.value(first, 0) == 10 and bench.value(first, 1) == 20
    assert bench.value(second, 0) == 11 and bench.value(second, 1) == 21


def test_check_rejects_wrong_outputs():
    bench = Bench()
    bench.power_up()
    x = 0x321
    bench.slot(writes=(Write(x, 0xAB), None))
    read = bench.slot(reads=(Read(x), Read(STATUS, register=True))).slot
    table = bench.answer(read, 0)
    assert check(table, True, 0xAB, False) is None
    assert check(table, True, 0xAC, False) is not None
    assert check(table, False, 0xAB, False) is not None
    assert check(table, True, 0xAB, True) is not None
    register = bench.answer(read, 1)
    assert check(register, True, 0, False) is None
    assert check(register, True, 1, False) is not None
    idle = bench.answer(read + 1, 0) if (read + 1, 0) in bench.answers else None
    assert idle is None


def main():
    tests = [(name, test) for name, test in sorted(globals().items()) if name.startswith("test_")]
    failed = 0
    for name, test in tests:
        try:
            test()
            print(f"{name}: pass")
        except Exception:
            failed += 1
            print(f"{name}: FAIL")
            traceback.print_exc()
    print(f"{len(tests) - failed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
