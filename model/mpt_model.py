from dataclasses import dataclass, field

DEPTH = 16
LATENCY = 9
WALK_SLOTS = 512
SLICE_LANES = 2
BANK_ACCESSES = 2

SEED = 0
INIT = 1
STATUS = 2
ECC_CORR = 3
ECC_UERR = 4
INJECT = 5

COUNT_MAX = 65535

SERVED = "served"
REFUSED = "refused"
EITHER = "either"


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
    return ((mark >> 14) & 1) + ((mark >> 15) & 1)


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
    outcome: str
    values: frozenset
    rerr: object
    low: int = 0
    high: int = 0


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
    ready: object
    accepted: tuple
    answers: list = field(default_factory=list)


class Model:
    """Slot-level model of the ports as the Meldorf-MPT interface defines them.

    Reads, writes and resets are given per slot. The model decides ready by the rule in the section
    Writes and ready, except in the slots that the section Resets leaves free, where the caller
    decides. Answers come out in the slot in which the block drives them, nine slots after the read.
    """

    def __init__(self, depth=DEPTH, walk_extra=2):
        self.depth = depth
        self.walk_extra = walk_extra
        self.slot = 0
        self.table = [0] * 4096
        self.bank_word = [0] * 4096
        self.bank_mark = [0] * 4096
        self.alternatives = [set() for _ in range(4096)]
        self.entries = []
        self.age = 0
        self.seed_staged = 0
        self.seed_active = 0
        self.inject = 0
        self.corr = (0, 0)
        self.uerr = (0, 0)
        self.count_history = {}
        self.free_history = {}
        self.accepted_history = {}
        self.pending = {}
        self.init_pending = False
        self.init_start = 0
        self.init_restart = 0
        self.slot_a = -10**6
        self.slot_b = -10**6
        self.bank_s = -10**6
        self.bank_t = -10**6
        self.synced = True
        self.quiet = 0
        self.occupancy_peak = 0
        self.schedule_slot_reset(0, 5)
        self.schedule_bank_reset(0, 10)
        self._slot_reset()

    # resets, in slots for rst_slot_n and in clk_bank edges for rst_bank_n (slot x starts at edge 2x)

    def schedule_slot_reset(self, first, end):
        assert end > first
        self.slot_a = first
        self.slot_b = end

    def schedule_bank_reset(self, first_edge, end_edge):
        assert end_edge > first_edge
        self.bank_s = first_edge
        self.bank_t = end_edge

    def _slot_held(self, x):
        return self.slot_a <= x < self.slot_b

    def _slot_free(self, x):
        return self.slot_a - 8 <= x < self.slot_a

    def _bank_held(self, x):
        return self.bank_s + 2 < 2 * x < self.bank_t

    def _bank_free(self, x):
        after = (self.bank_t + 1) // 2
        return self.bank_s <= 2 * x <= self.bank_s + 2 or after <= x <= after + 1

    def _bank_in_flight(self, x):
        return x >= self.bank_s // 2 - LATENCY and 2 * x < self.bank_s

    def _bank_loss(self, x):
        # loops from edge s-5 to edge s+3, with a slot of margin, decide bank accesses that the reset may drop;
        # their reads were sampled before the ports refuse reads
        return (self.bank_s - 11) // 2 - 1 <= x <= (self.bank_s - 3) // 2 + 1

    def _bank_quiet(self, x):
        # after that, until the reset ends, the stash issues nothing
        return (self.bank_s - 3) // 2 + 1 < x <= (self.bank_t + 1) // 2 - 2

    def _slot_reset(self):
        self.table = [0] * 4096
        self.bank_word = [0] * 4096
        self.bank_mark = [0] * 4096
        self.alternatives = [set() for _ in range(4096)]
        self.entries = []
        self.seed_staged = 0
        self.seed_active = 0
        self.inject = 0
        self.corr = (0, 0)
        self.uerr = (0, 0)
        self.count_history = {}
        self.synced = False
        self.init_pending = True
        self.init_start = self.slot_a
        self.init_restart = self.slot_b

    # ready

    def full(self):
        x = self.slot
        free = self.free_history.get(x - 4, self.depth)
        taken = sum(self.accepted_history.get(x - k, 0) for k in (1, 2, 3))
        return free - taken < 2

    def ready(self):
        """True or False where ready is fixed, None where it is free."""
        x = self.slot
        if self.init_pending and x >= self.init_start:
            if self._slot_held(x) or self._bank_held(x):
                return False
            return x >= self.init_restart + WALK_SLOTS + self.walk_extra
        if self._slot_held(x) or self._bank_held(x):
            return False
        if self._bank_free(x) or not self.synced:
            return None
        return not self.full()

    # one slot

    def step(self, reads=(None, None), writes=(None, None), ready=None):
        x = self.slot
        fixed = self.ready()
        if fixed is None:
            fixed = bool(ready) if ready is not None else not self.full()
        if self.init_pending and x >= self.init_start and fixed:
            self.init_pending = False
            self.synced = not self._bank_loss(x)
        accepted = tuple(bool(w is not None and fixed) for w in writes)
        result = SlotResult(x, fixed, accepted, self.pending.pop(x, []))

        used = [0] * 16
        lanes = [0] * 4
        hit = set()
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
            self.alternatives = [set() for _ in range(4096)]
            self.entries = []
            self.seed_active = self.seed_staged
            self.init_pending = True
            self.init_start = x + 1
            self.init_restart = x + 1
            self.synced = False
        if x + 1 == self.slot_a:
            self._slot_reset()
        after = (self.bank_t + 1) // 2
        if self.init_pending and self.bank_s // 2 <= x <= after and self.init_restart < after:
            self.init_restart = after
        self.free_history[x] = self.depth - len(self.entries)
        self.count_history[x] = (self.corr, self.uerr)

        busy = any(r is not None for r in reads) or any(accepted)
        self.quiet = 0 if busy or self._bank_loss(x) or self._bank_quiet(x) else self.quiet + 1
        if not self.synced and not self.init_pending and self.quiet > self.depth + 4 and not self.entries:
            self.synced = True
        self.slot += 1
        return result

    def _read(self, port, read, used):
        x = self.slot
        answer = Answer(port, x, read.index, read.register, SERVED, frozenset(), 0)
        if read.register:
            if self._slot_held(x):
                answer.outcome = REFUSED
            elif self._slot_free(x):
                answer.outcome = EITHER
            answer.low, answer.high = self._register_value(read.index)
        else:
            refused = self._slot_held(x) or (self.init_pending and x >= self.init_start) or self._bank_held(x)
            either = self._slot_free(x) or self._bank_in_flight(x) or self._bank_free(x)
            answer.outcome = REFUSED if refused else EITHER if either else SERVED
            entry = self._find(read.index)
            if entry:
                values = {entry.data}
            else:
                values = {self.bank_word[read.index]} | self.alternatives[read.index]
            answer.values = frozenset(values)
            if len(values) == 1:
                assert next(iter(values)) == self.table[read.index], "stash and read-first rule disagree"
            flips = 0 if entry else flip_errors(self.bank_mark[read.index])
            if len(values) > 1 or not self.synced:
                answer.rerr = None if flips or entry else 0
            else:
                answer.rerr = 1 if flips == 2 else 0
            if not refused:
                self._count(flips, either)
                bank = bank_of(read.index, self.seed_active)
                used[bank] = min(BANK_ACCESSES, used[bank] + 1)
        self.pending.setdefault(x + LATENCY, []).append(answer)

    def _count(self, flips, either):
        if flips == 1:
            low, high = self.corr
            self.corr = (low if either else min(COUNT_MAX, low + 1), min(COUNT_MAX, high + 1))
        if flips == 2:
            low, high = self.uerr
            self.uerr = (low if either else min(COUNT_MAX, low + 1), min(COUNT_MAX, high + 1))

    def _register_value(self, address):
        if address == SEED:
            return self.seed_staged, self.seed_staged
        if address == STATUS:
            return int(self.init_pending), int(self.init_pending)
        if address in (ECC_CORR, ECC_UERR):
            # how soon a count shows a read is not specified, so any value of the last eleven slots is taken
            which = 0 if address == ECC_CORR else 1
            window = [self.count_history[k][which] for k in range(self.slot - LATENCY - 2, self.slot)
                      if k in self.count_history]
            window.append(self.corr if which == 0 else self.uerr)
            return min(w[0] for w in window), max(w[1] for w in window)
        if address == INJECT:
            return self.inject, self.inject
        return 0, 0

    def _register_write(self, write):
        value = write.data & 0xFFFFFFFF
        if write.index == SEED:
            self.seed_staged = value
        elif write.index == INIT:
            return True
        elif write.index in (ECC_CORR, ECC_UERR):
            recent = sum(1 for k in range(self.slot - LATENCY, self.slot + 1) for a in self.pending.get(k + LATENCY, [])
                         if not a.register and a.outcome != REFUSED)
            if write.index == ECC_CORR:
                self.corr = (0, recent)
            else:
                self.uerr = (0, recent)
        elif write.index == INJECT:
            assert not (value >> 14 == 3 and (value >> 7) & 0x7F == value & 0x7F), "both flips at one position"
            self.inject = value & 0xFFFF
        return False

    def _find(self, index):
        for entry in self.entries:
            if entry.index == index:
                return entry
        return None

    def _bank_write(self, index, data, mark):
        if self._bank_loss(self.slot):
            if self.bank_word[index] != data:
                self.alternatives[index].add(self.bank_word[index])
            self.synced = False
        else:
            self.alternatives[index] = set()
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
            self._bank_write(oldest.index, oldest.data, oldest.mark)
            self.entries.remove(oldest)

    def settle(self, answer, seen):
        """Once a read after a bank reset shows which value an index kept, later reads must show it too."""
        if not answer.register and len(answer.values) > 1 and seen in answer.values:
            entry = self._find(answer.index)
            if entry and entry.data != seen:
                self.entries.remove(entry)
            if not entry or entry.data != seen:
                self.bank_word[answer.index] = seen
            self.table[answer.index] = seen
            self.alternatives[answer.index] = set()


def check(answer, rvalid, rdata, rerr):
    """The bench's rule for one answer: returns an error message, or None."""
    if answer.outcome == REFUSED and rvalid:
        return "rvalid high for a refused read"
    if answer.outcome == SERVED and not rvalid:
        return "rvalid low for a served read"
    if not rvalid:
        return None
    if answer.register:
        if rerr or rdata >> 32 or not answer.low <= rdata <= answer.high:
            return f"register {answer.index}: {rdata:#x}, expected {answer.low:#x} to {answer.high:#x}"
        return None
    if answer.rerr == 0 and rerr:
        return "rerr set on a clean word"
    if answer.rerr == 1 and not rerr:
        return "rerr clear on an uncorrectable word"
    if rerr:
        return None
    if rdata not in answer.values:
        return f"index {answer.index}: {rdata:#x} not among {sorted(answer.values)}"
    return None
