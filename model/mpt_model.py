from dataclasses import dataclass, field

DEPTH = 16
LATENCY = 9
INIT_SLOTS = 516
SLICE_LANES = 2
BANK_ACCESSES = 2

SEED = 0
INIT = 1
STATUS = 2
ECC_CORR = 3
ECC_UERR = 4
INJECT = 5

COUNT_MAX = 65535


def bank_of(index, seed):
    row = index >> 4
    bank = 0
    for bit in range(4):
        mask = (seed >> (8 * bit)) & 0xFF
        parity = bin(mask & row).count("1") & 1
        bank |= (((index >> bit) & 1) ^ parity) << bit
    return bank


def index_at(bank, row, seed):
    index = row << 4
    for bit in range(4):
        mask = (seed >> (8 * bit)) & 0xFF
        parity = bin(mask & row).count("1") & 1
        index |= (((bank >> bit) & 1) ^ parity) << bit
    return index


def flip_errors(mark):
    errors = ((mark >> 14) & 1) + ((mark >> 15) & 1)
    if errors == 2 and (mark & 0x7F) == ((mark >> 7) & 0x7F):
        return 0
    return errors


def flipped_data(value, mark):
    """Data bits of an uncorrectable word, returned as stored."""
    for enable, position in ((mark >> 14 & 1, mark & 0x7F), (mark >> 15 & 1, (mark >> 7) & 0x7F)):
        if enable and position < 120:
            value ^= 1 << position
    return value


def single_flip(position):
    return (1 << 14) | (position & 0x7F)


def double_flip(position_a, position_b):
    return (3 << 14) | ((position_b & 0x7F) << 7) | (position_a & 0x7F)


@dataclass
class Read:
    index: int
    register: bool = False


@dataclass
class Write:
    index: int
    data: int
    register: bool = False


@dataclass
class Answer:
    port: int
    presented: int
    index: int
    register: bool
    served: bool
    value: int
    rerr: bool


@dataclass
class Entry:
    index: int
    bank: int
    data: int
    mark: int
    age: int


@dataclass
class SlotResult:
    slot: int
    ready: bool
    accepted: tuple
    answers: list = field(default_factory=list)


class Model:
    """Slot-level model of the ports as the Meldorf-MPT interface defines them.

    Reads, writes and resets are given per slot, and the model decides ready, every answer and
    the slot in which it comes out, nine slots after its read. Resets are scheduled ahead, because
    their outcomes reach back to requests already in flight.
    """

    def __init__(self, depth=DEPTH):
        self.depth = depth
        self.slot = 0
        self.table = [0] * 4096
        self.bank_word = [0] * 4096
        self.bank_mark = [0] * 4096
        self.entries = []
        self.age = 0
        self.seed_staged = 0
        self.seed_active = 0
        self.inject = 0
        self.totals = {}
        self.bases = [0, 0]
        self.free_history = {}
        self.accepted_history = {}
        self.pending = {}
        self.init_pending = False
        self.init_start = 0
        self.init_command = 0
        self.init_done = 0
        self.slot_a = self.slot_b = -10**6
        self.bank_a = self.bank_b = -10**6
        self.occupancy_peak = 0
        self.lost = 0
        self.schedule_slot_reset(0, 10)
        self.schedule_bank_reset(0, 10)
        self._slot_reset()

    # resets, given by the clk_bank edges that sample the pin low, [first_edge, end_edge); slot x starts at edge 2x

    def schedule_slot_reset(self, first_edge, end_edge):
        self.slot_a = (first_edge + 1) // 2
        self.slot_b = (end_edge + 1) // 2
        assert self.slot_b > self.slot_a, "a slot reset must be held across a slot edge"

    def schedule_bank_reset(self, first_edge, end_edge):
        self.bank_a = (first_edge + 1) // 2
        self.bank_b = (end_edge + 1) // 2

    def _bank_effective(self):
        return self.bank_b > self.bank_a

    def _bank_image(self, x):
        return self.bank_a < x <= self.bank_b

    def _bank_refused(self, x):
        a, b = self.bank_a, self.bank_b
        return self._bank_effective() and a - 5 <= x <= b and not (b == a + 1 and x in (a - 2, a))

    def _bank_lost(self, x):
        a, b = self.bank_a, self.bank_b
        return self._bank_effective() and (x == a - 3 or (x == a - 2 and b >= a + 2))

    def _bank_quiet(self, x):
        return self.bank_a - 1 <= x <= self.bank_b - 2

    def _slot_held(self, x):
        return self.slot_a <= x < self.slot_b

    def _slot_refused(self, x, table):
        a, b = self.slot_a, self.slot_b
        return a - 8 <= x < b and not (table and b == a + 1 and x == a - 7)

    def _slot_reset(self):
        self.table = [0] * 4096
        self.bank_word = [0] * 4096
        self.bank_mark = [0] * 4096
        self.entries = []
        self.seed_staged = 0
        self.seed_active = 0
        self.inject = 0
        self.bases = [self._total(0, self.slot), self._total(1, self.slot)]
        self.init_pending = True
        self.init_start = self.slot_a
        self.init_command = self.slot_b - 2
        self.init_done = self.slot_b + INIT_SLOTS - 2

    # ready

    def full(self):
        x = self.slot
        free = self.free_history.get(x - 4, self.depth)
        taken = sum(self.accepted_history.get(x - k, 0) for k in (1, 2, 3))
        return free - taken < 2

    def _held(self, x):
        return self._slot_held(x) or (self.init_pending and x >= self.init_start) or self._bank_image(x)

    # one slot

    def step(self, reads=(None, None), writes=(None, None)):
        x = self.slot
        # a bank reset whose image begins or ends while the walk runs restarts it (its first slot counts,
        # because the slices discard the walk's requests of the two slots before it)
        if (self.init_pending and x in (self.bank_a + 1, self.bank_b) and self._bank_effective()
                and self.bank_b > self.init_command + 2):
            self.init_done = max(self.init_done, self.bank_b + INIT_SLOTS - 2)
        if self.init_pending and x == self.init_done:
            self.init_pending = False
        ready = not self._held(x) and not self.full()
        accepted = tuple(bool(w is not None and ready) for w in writes)
        result = SlotResult(x, ready, accepted, self.pending.pop(x, []))

        used = [0] * 16
        lanes = [0] * 4
        hit = set()
        self.totals[x] = [self._total(0, x - 1), self._total(1, x - 1)]
        for port, read in enumerate(reads):
            if read is not None:
                self._read(port, read, used)

        # writes: registers, then table writes in port order
        init_now = False
        table = [bool(accepted[p] and not (p == 0 and writes[0].register)) for p in (0, 1)]
        marks = [0, 0]
        if table[0]:
            marks[0] = self.inject
            self.inject = 0
        if accepted[0] and writes[0].register:
            init_now = self._register_write(writes[0])
        cancel = table[0] and table[1] and writes[0].index == writes[1].index
        for port in (0, 1):
            if table[port] and not (port == 0 and cancel):
                self._place(writes[port], marks[port], used, lanes, hit)
        self.accepted_history[x] = table[0] + table[1]
        if not self._bank_quiet(x):
            self._drain(used, lanes, hit)
        self.occupancy_peak = max(self.occupancy_peak, len(self.entries))

        if init_now:
            self.table = [0] * 4096
            self.bank_word = [0] * 4096
            self.bank_mark = [0] * 4096
            self.entries = []
            self.seed_active = self.seed_staged
            self.init_pending = True
            self.init_start = x + 1
            self.init_command = x
            self.init_done = x + INIT_SLOTS
        if x + 1 == self.slot_a:
            self._slot_reset()
        self.free_history[x] = self.depth - len(self.entries)
        self.slot += 1
        return result

    def _total(self, which, x):
        return self.totals.get(x, [0, 0])[which]

    def _read(self, port, read, used):
        x = self.slot
        if read.register:
            served = not self._slot_refused(x, False)
            answer = Answer(port, x, read.index, True, served, self._register_value(read.index), False)
        else:
            refused = self._slot_refused(x, True) or (self.init_pending and x >= self.init_start) or self._bank_refused(x)
            entry = self._find(read.index)
            value = entry.data if entry else self.bank_word[read.index]
            assert value == self.table[read.index], "stash and read-first rule disagree"
            flips = 0 if entry else flip_errors(self.bank_mark[read.index])
            if flips == 2:
                value = flipped_data(value, self.bank_mark[read.index])
            answer = Answer(port, x, read.index, False, not refused, value, flips == 2)
            if not refused and flips:
                self.totals[x][flips - 1] += 1
            if not (self._slot_held(x) or (self.init_pending and x >= self.init_start) or self._bank_image(x)):
                bank = bank_of(read.index, self.seed_active)
                used[bank] = min(BANK_ACCESSES, used[bank] + 1)
        self.pending.setdefault(x + LATENCY, []).append(answer)

    def _register_value(self, address):
        if address == SEED:
            return self.seed_staged
        if address == STATUS:
            return int(self.init_pending and self.slot >= self.init_start)
        if address in (ECC_CORR, ECC_UERR):
            # a count read in slot r shows the table reads presented up to slot r-8
            which = address - ECC_CORR
            return min(COUNT_MAX, self._total(which, self.slot - 8) - self.bases[which])
        if address == INJECT:
            return self.inject
        return 0

    def _register_write(self, write):
        value = write.data & 0xFFFFFFFF
        if write.index == SEED:
            self.seed_staged = value
        elif write.index == INIT:
            return True
        elif write.index in (ECC_CORR, ECC_UERR):
            # a clear in slot w keeps the reads presented from slot w-7 on
            which = write.index - ECC_CORR
            self.bases[which] = self._total(which, self.slot - 8)
        elif write.index == INJECT:
            self.inject = value & 0xFFFF
        return False

    def _find(self, index):
        for entry in self.entries:
            if entry.index == index:
                return entry
        return None

    def _bank_write(self, index, data, mark):
        if self._bank_lost(self.slot):
            # the word stays as it was, and reads return it until the index is written again
            if not self._find(index):
                self.table[index] = self.bank_word[index]
            self.lost += 1
            return
        self.bank_word[index] = data
        self.bank_mark[index] = mark

    def _place(self, write, mark, used, lanes, hit):
        index = write.index
        self.table[index] = write.data
        bank = bank_of(index, self.seed_active)
        entry = self._find(index)
        if entry:
            entry.data = write.data
            entry.mark = mark
            hit.add(index)
        elif used[bank] < BANK_ACCESSES and lanes[bank >> 2] < SLICE_LANES and not self._bank_quiet(self.slot):
            used[bank] += 1
            lanes[bank >> 2] += 1
            self._bank_write(index, write.data, mark)
        else:
            if len(self.entries) >= self.depth:
                raise AssertionError(f"slot {self.slot}: a write parks with the stash full")
            self.entries.append(Entry(index, bank, write.data, mark, self.age))
            self.age += 1
            hit.add(index)

    def _drain(self, used, lanes, hit):
        candidates = [e for e in self.entries
                      if e.index not in hit and used[e.bank] < BANK_ACCESSES and lanes[e.bank >> 2] < SLICE_LANES]
        if candidates:
            oldest = min(candidates, key=lambda e: e.age)
            used[oldest.bank] += 1
            lanes[oldest.bank >> 2] += 1
            self.entries.remove(oldest)
            self._bank_write(oldest.index, oldest.data, oldest.mark)


def check(answer, rvalid, rdata, rerr):
    """The bench's rule for one answer: returns an error message, or None."""
    if rvalid != answer.served:
        return f"rvalid {int(rvalid)} for a read that must be {'served' if answer.served else 'refused'}"
    if not rvalid:
        return None
    if rdata != answer.value or bool(rerr) != answer.rerr:
        return f"{'register' if answer.register else 'index'} {answer.index}: {rdata:#x} rerr {int(rerr)}, " \
               f"expected {answer.value:#x} rerr {int(answer.rerr)}"
    return None
