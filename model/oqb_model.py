#!/usr/bin/env python3
import argparse
import collections
import dataclasses
import random
import sys

ROWS = 16
SLOTS = 32
BEATS = 8
FIFO_BEATS = 24
COUNTER_MASK = 0xFFFFFFFF

# cycles counted from the allocation cycle A, one before the grant at the pin
WRITE_BLOCK = 7
READ_BLOCK = 15
GRANT_SPACING = 8

# cycles counted from the grant G and the read choice C
WRITE_FIRST = 3
LINK_DELAY = 11
READ_FIRST = 12
READ_SPACING = 8

OP_SET_CAP = 1
OP_READ_COUNTERS = 2
STATUS_DONE = 0
STATUS_BAD_OPCODE = 1
STATUS_BAD_VALUE = 2

PAYLOAD_GBPS_PER_BEAT_RATE = 64 * 0.85 * 60 / 64


@dataclasses.dataclass(frozen=True)
class RowBeat:
    data: int
    start: bool = False
    end: bool = False
    control: bool = False


@dataclasses.dataclass(frozen=True)
class EgressBeat:
    data: int
    start: bool
    end: bool
    control: bool


def make_header(dest, source, opcode=0, target=0, value=0, tag=0):
    return ((dest & 0xF) << 28) | ((source & 0xF) << 24) | ((opcode & 0xF) << 20) \
        | ((target & 0xF) << 16) | ((value & 0xFFF) << 4) | (tag & 0xF)


def header_fields(beat0):
    header = beat0 >> 32
    return {
        "dest": (header >> 28) & 0xF,
        "source": (header >> 24) & 0xF,
        "opcode": (header >> 20) & 0xF,
        "target": (header >> 16) & 0xF,
        "value": (header >> 4) & 0xFFF,
        "tag": header & 0xF,
    }


@dataclasses.dataclass
class Cell:
    words: list
    control: bool = False
    fault: str = ""

    def row_beats(self):
        beats = [RowBeat(word, start=(k == 0), end=(k == BEATS - 1),
                         control=self.control and k == 0)
                 for k, word in enumerate(self.words)]
        if self.fault == "unused":
            return [None] * BEATS
        if self.fault == "gap":
            return beats[:3] + [None] + beats[3:BEATS - 1]
        if self.fault == "no_start":
            beats[0] = dataclasses.replace(beats[0], start=False)
        elif self.fault == "late_end":
            beats[BEATS - 1] = dataclasses.replace(beats[BEATS - 1], end=False)
        elif self.fault == "early_end":
            beats[BEATS - 2] = dataclasses.replace(beats[BEATS - 2], end=True)
        elif self.fault == "extra_start":
            beats[4] = dataclasses.replace(beats[4], start=True)
        elif self.fault:
            raise ValueError(f"unknown fault {self.fault}")
        return beats


def data_cell(dest, source, number, fault=""):
    # every beat names its source, cell number and beat, so that a misplaced beat shows
    words = [(make_header(dest, source) << 32) | (source << 24) | (number & 0xFFFFFF)]
    for k in range(1, BEATS):
        words.append((number & 0xFFFF) << 48 | source << 40 | k << 32 | ((number * 0x9E3779B1 + k) & COUNTER_MASK))
    return Cell(words, fault=fault)


def control_cell(dest, source, opcode, target, value=0, tag=0, fault=""):
    words = [make_header(dest, source, opcode, target, value, tag) << 32] + [0] * (BEATS - 1)
    return Cell(words, control=True, fault=fault)


@dataclasses.dataclass
class Write:
    row: int
    bank: int
    slot: int
    grant: int
    beats: list = dataclasses.field(default_factory=lambda: [None] * BEATS)


@dataclasses.dataclass
class Read:
    row: int
    bank: int
    slot: int
    choice: int
    control: bool
    words: list = dataclasses.field(default_factory=list)


class Block:
    def __init__(self, banks=10, slice_id=0):
        self.banks = banks
        self.slice_id = slice_id
        self.pool = banks * SLOTS
        self.reset()

    def reset(self):
        self.cycle = 0

        # allocator
        self.request = [False] * ROWS
        self.eligible = [False] * ROWS
        self.last_grant = [-GRANT_SPACING] * ROWS
        self.grant = None
        self.grant_pointer = ROWS - 1
        self.write_busy = [0] * self.banks
        self.read_busy = [0] * self.banks

        # free pool
        self.free = [(1 << SLOTS) - 1] * self.banks
        self.next_free = [0] * self.banks
        self.free_count = [SLOTS] * self.banks

        # queues
        self.head = [None] * ROWS
        self.tail = [None] * ROWS
        self.queued = [0] * ROWS
        self.link = {}
        self.control_flag = {}
        self.memory = {}

        # cells between grant and link, and between choice and the last read
        self.writes = []
        self.reads = []

        # reader and egress
        self.read_pointer = ROWS - 1
        self.last_choice = -READ_SPACING
        self.fifo = collections.deque()
        self.in_flight_beats = 0
        self.read_data = None
        self.stream = None

        # configuration
        self.cap = [self.pool] * ROWS
        self.count = [0] * ROWS
        self.accepted = [0] * ROWS
        self.dropped = [0] * ROWS
        self.sent = [0] * ROWS

        self.events = []

    # registered outputs of the current cycle
    def row_gnt(self):
        return 0 if self.grant is None else 1 << self.grant[0]

    def egress(self):
        return self.stream

    def bank_available(self, bank):
        return self.next_free[bank] is not None and self.write_busy[bank] == 0 \
            and self.read_busy[bank] == 0

    def any_bank_full(self):
        return any(bits == 0 for bits in self.free)

    def held(self):
        return sum(SLOTS - bin(bits).count("1") for bits in self.free)

    def bank_activity(self, cycle=None):
        cycle = self.cycle if cycle is None else cycle
        users = collections.defaultdict(list)
        for write in self.writes:
            if write.grant + WRITE_FIRST <= cycle < write.grant + WRITE_FIRST + BEATS:
                users[write.bank].append(("write", write.row, write.slot))
        for read in self.reads:
            if read.choice + READ_FIRST <= cycle < read.choice + READ_FIRST + BEATS:
                users[read.bank].append(("read", read.row, read.slot))
        return users

    def slot_owners(self):
        owners = collections.defaultdict(list)
        for bank in range(self.banks):
            for slot in range(SLOTS):
                if self.free[bank] >> slot & 1:
                    owners[(bank, slot)].append("free")
        for write in self.writes:
            owners[(write.bank, write.slot)].append("write")
        for row in range(ROWS):
            cell = self.head[row]
            for _ in range(self.queued[row]):
                owners[cell].append("queue")
                cell = self.link.get(cell)
        for read in self.reads:
            owners[(read.bank, read.slot)].append("read")
        return owners

    def clock(self, row_req, rows, eg_ready):
        t = self.cycle

        # registered state as it stands at the start of the cycle
        eligible_next = [self.request[i] and self.count[i] < self.cap[i]
                         and t - self.last_grant[i] >= GRANT_SPACING - 2
                         for i in range(ROWS)]
        next_free_next = [self.lowest_free(b) for b in range(self.banks)]
        free_count_next = [bin(bits).count("1") for bits in self.free]
        banks = [b for b in range(self.banks) if self.bank_available(b)]
        committed = len(self.fifo) + self.in_flight_beats
        for b in range(self.banks):
            self.write_busy[b] = max(self.write_busy[b] - 1, 0)
            self.read_busy[b] = max(self.read_busy[b] - 1, 0)

        self.drain(eg_ready)
        self.read_beats(t)
        self.capture(t, rows)
        self.choose(t, committed)
        self.retire_writes(t)
        self.allocate(t, banks)

        self.request = [bool(row_req >> i & 1) for i in range(ROWS)]
        self.eligible = eligible_next
        self.next_free = next_free_next
        self.free_count = free_count_next
        self.cycle = t + 1

    def capture(self, t, rows):
        for write in self.writes:
            beat = t - write.grant - 1
            if 0 <= beat < BEATS:
                write.beats[beat] = rows[write.row]
                if rows[write.row] is not None:
                    self.memory.setdefault((write.bank, write.slot), [0] * BEATS)[beat] = rows[write.row].data

    def read_beats(self, t):
        # beats read in the previous cycle pass the read data register into the FIFO
        if self.read_data is not None:
            self.fifo.append(self.read_data)
            self.in_flight_beats -= 1
            self.read_data = None
        for read in list(self.reads):
            beat = t - read.choice - READ_FIRST
            if beat == 0:
                read.words = list(self.memory.get((read.bank, read.slot), [0] * BEATS))
                if read.control:
                    read.words = self.execute(read.row, read.words[0])
                self.sent[read.row] = (self.sent[read.row] + 1) & COUNTER_MASK
            if 0 <= beat < BEATS:
                self.read_data = EgressBeat(read.words[beat], start=beat == 0, end=beat == BEATS - 1,
                                            control=read.control and beat == 0)
            if beat == BEATS - 1:
                self.free[read.bank] |= 1 << read.slot
                self.reads.remove(read)

    def execute(self, row, beat0):
        fields = header_fields(beat0)
        target = fields["target"]

        # the reply carries the registers as they stood at the start of this cycle
        accepted = self.accepted[target]
        sent = self.sent[target]
        dropped = self.dropped[target]
        count = self.count[target]

        status = STATUS_DONE
        if fields["opcode"] == OP_SET_CAP:
            if 1 <= fields["value"] <= self.pool:
                self.cap[target] = fields["value"]
            else:
                status = STATUS_BAD_VALUE
        elif fields["opcode"] != OP_READ_COUNTERS:
            status = STATUS_BAD_OPCODE
        self.events.append((self.cycle, "command", row, fields["opcode"], target, fields["value"], status))

        command = (beat0 >> 32) & 0xFFFFFF
        words = [((self.slice_id << 28 | row << 24 | command) << 32) | status << 28,
                 (accepted & COUNTER_MASK) << 32 | (sent & COUNTER_MASK),
                 (dropped & COUNTER_MASK) << 32 | (self.cap[target] & 0xFFFF) << 16 | (count & 0xFFFF)]
        return words + [0] * (BEATS - len(words))

    def choose(self, t, committed):
        if t - self.last_choice < READ_SPACING:
            return
        if committed + BEATS > FIFO_BEATS:
            return
        for step in range(1, ROWS + 1):
            row = (self.read_pointer + step) % ROWS
            if self.queued[row]:
                break
        else:
            return
        cell = self.head[row]
        self.head[row] = self.link.get(cell)
        self.queued[row] -= 1
        if self.queued[row] == 0:
            self.head[row] = None
            self.tail[row] = None
        self.count[row] -= 1
        self.read_pointer = row
        self.last_choice = t
        self.in_flight_beats += BEATS
        self.read_busy[cell[0]] = READ_BLOCK
        self.reads.append(Read(row, cell[0], cell[1], t, self.control_flag[cell]))
        self.events.append((t, "choice", row, cell))

    def retire_writes(self, t):
        for write in [w for w in self.writes if w.grant + LINK_DELAY == t]:
            self.writes.remove(write)
            cell = (write.bank, write.slot)
            if self.framing_ok(write.beats) and header_fields(write.beats[0].data)["dest"] == self.slice_id:
                self.control_flag[cell] = write.beats[0].control
                if self.queued[write.row]:
                    self.link[self.tail[write.row]] = cell
                else:
                    self.head[write.row] = cell
                self.tail[write.row] = cell
                self.queued[write.row] += 1
                self.accepted[write.row] = (self.accepted[write.row] + 1) & COUNTER_MASK
                self.events.append((t, "link", write.row, cell))
            else:
                self.free[write.bank] |= 1 << write.slot
                self.count[write.row] -= 1
                self.dropped[write.row] = (self.dropped[write.row] + 1) & COUNTER_MASK
                self.events.append((t, "drop", write.row, cell))

    @staticmethod
    def framing_ok(beats):
        if any(beat is None for beat in beats):
            return False
        starts = [beat.start for beat in beats]
        ends = [beat.end for beat in beats]
        return starts == [True] + [False] * (BEATS - 1) and ends == [False] * (BEATS - 1) + [True]

    def allocate(self, t, banks):
        granted_row = None if self.grant is None else self.grant[0]
        candidates = [self.eligible[i] and i != granted_row for i in range(ROWS)]
        self.grant = None
        if not any(candidates) or not banks:
            return

        for step in range(1, ROWS + 1):
            row = (self.grant_pointer + step) % ROWS
            if candidates[row]:
                break
        bank = self.pick_bank(banks)
        slot = self.next_free[bank]
        self.grant = (row, bank, slot)
        self.grant_pointer = row
        self.last_grant[row] = t + 1
        self.count[row] += 1
        self.free[bank] &= ~(1 << slot)
        self.write_busy[bank] = WRITE_BLOCK
        self.writes.append(Write(row, bank, slot, t + 1))
        self.events.append((t + 1, "grant", row, (bank, slot)))

    def pick_bank(self, banks):
        # most free slots by the registered counts, lower bank among equals
        return max(banks, key=lambda bank: (self.free_count[bank], -bank))

    def lowest_free(self, bank):
        bits = self.free[bank]
        if bits == 0:
            return None
        return (bits & -bits).bit_length() - 1

    def drain(self, eg_ready):
        if self.stream is None or eg_ready:
            self.stream = self.fifo.popleft() if self.fifo else None


class Port:
    def __init__(self, row, cells=(), arrivals=None):
        self.row = row
        cells = list(cells)
        arrivals = arrivals if arrivals is not None else [0] * len(cells)
        self.cells = collections.deque(zip(arrivals, cells))
        self.beats = collections.deque()
        self.granted = []
        self.grants = []

    def request(self, cycle):
        return bool(self.cells) and self.cells[0][0] <= cycle

    def drive(self):
        return self.beats.popleft() if self.beats else None

    def take_grant(self, cycle):
        if self.beats:
            raise RuntimeError(f"row {self.row} granted in cycle {cycle} while streaming")
        if not self.cells:
            raise RuntimeError(f"row {self.row} granted in cycle {cycle} without a cell")
        _, cell = self.cells.popleft()
        self.beats.extend(cell.row_beats())
        self.granted.append(cell)
        self.grants.append(cycle)


class Sink:
    def __init__(self):
        self.cells = []
        self.partial = None

    def take(self, cycle, beat):
        if beat.start:
            self.partial = (cycle, beat.control, [])
        if self.partial is None:
            raise RuntimeError(f"egress beat without a start in cycle {cycle}")
        self.partial[2].append(beat.data)
        if beat.end:
            start, control, words = self.partial
            self.cells.append((start, control, words))
            self.partial = None


class Bench:
    def __init__(self, banks=10, slice_id=0, ports=(), ready=None, block_class=Block):
        self.block = block_class(banks, slice_id)
        self.ports = {port.row: port for port in ports}
        self.sink = Sink()
        self.ready = ready if ready is not None else (lambda cycle: True)
        self.grants = []
        self.egress_cycles = []
        self.egress_log = []
        self.watchers = []

    def step(self):
        block = self.block
        t = block.cycle
        gnt = block.row_gnt()
        out = block.egress()
        ready = self.ready(t)

        row_req = 0
        rows = [None] * ROWS
        for row, port in self.ports.items():
            rows[row] = port.drive()
            if port.request(t):
                row_req |= 1 << row

        for watcher in self.watchers:
            watcher(self, t, gnt, row_req)

        block.clock(row_req, rows, ready)
        self.egress_log.append((t, out, ready))

        if out is not None and ready:
            self.sink.take(t, out)
            self.egress_cycles.append(t)
        for row in range(ROWS):
            if gnt >> row & 1:
                self.grants.append((t, row))
                if row in self.ports:
                    self.ports[row].take_grant(t)

    def run(self, cycles):
        for _ in range(cycles):
            self.step()


def fill_and_egress(banks, inputs, cycles, ready_probability=1.0, seed=1):
    rows = list(range(inputs))
    ports = [Port(row, [data_cell(0, row, n) for n in range(cycles // 8 + 1)]) for row in rows]
    generator = random.Random(seed)
    ready = (lambda cycle: True) if ready_probability >= 1.0 \
        else (lambda cycle: generator.random() < ready_probability)
    bench = Bench(banks, 0, ports, ready)

    first_full = None
    for _ in range(cycles):
        bench.step()
        if first_full is None and bench.block.any_bank_full():
            first_full = bench.block.cycle

    # whole groups of eight cycles from the first grant until a bank is full
    first_grant = bench.grants[0][0]
    window_end = first_full if first_full is not None else cycles
    window = max((window_end - first_grant) // 8 * 8, 8)
    grants = sum(1 for cycle, _ in bench.grants if first_grant <= cycle < first_grant + window)

    egress = bench.egress_cycles
    egress_rate = 0.0
    if egress:
        egress_rate = len(egress) / (egress[-1] - egress[0] + 1)
    return {
        "banks": banks,
        "window": window,
        "grants": grants,
        "fill_port_rates": 8 * grants / window,
        "first_full": first_full,
        "egress_beat_rate": egress_rate,
        "egress_payload_gbps": egress_rate * PAYLOAD_GBPS_PER_BEAT_RATE,
    }


def prefill_and_fill(banks, prefill, inputs, free_left=SLOTS, block_class=Block):
    # one input fills the pool with the egress stalled, then the others join it
    if prefill > banks * SLOTS - free_left:
        raise ValueError(f"{prefill} cells leave fewer than {free_left} of {banks * SLOTS} slots free")
    filler = ROWS - 1
    start = BEATS * prefill
    ports = [Port(filler, [data_cell(0, filler, n) for n in range(prefill)])]
    ports += [Port(row, [data_cell(0, row, n) for n in range(banks * SLOTS)], [start] * banks * SLOTS)
              for row in range(inputs)]
    bench = Bench(banks, 0, ports, lambda cycle: False, block_class)
    block = bench.block

    end = None
    held_at_start = None
    while end is None and block.cycle < start + BEATS * banks * SLOTS:
        if held_at_start is None and block.cycle == start:
            held_at_start = block.held()
        bench.step()
        if block.cycle > start and block.pool - block.held() <= free_left:
            end = block.cycle

    # whole groups of eight cycles from the first grant after the prefill
    end = end if end is not None else block.cycle
    first = min((cycle for cycle, row in bench.grants if row != filler), default=end)
    groups = [sum(1 for cycle, _ in bench.grants if first + 8 * k <= cycle < first + 8 * k + 8)
              for k in range((end - first) // 8)]
    return {
        "banks": banks,
        "held_at_start": held_at_start,
        "window": 8 * len(groups),
        "grants": sum(groups),
        "groups": groups,
        "fill_port_rates": sum(groups) / len(groups) if groups else None,
    }


def main(argv=None):
    parser = argparse.ArgumentParser(description="oqb reference model traffic run")
    parser.add_argument("--banks", type=int, nargs="+", default=[10])
    parser.add_argument("--inputs", type=int, default=7)
    parser.add_argument("--cycles", type=int, default=2000)
    parser.add_argument("--ready", type=float, default=1.0, help="probability of eg_ready per cycle")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--prefill", type=int, default=0,
                        help="cells that one input writes with eg_ready low before the others start")
    parser.add_argument("--free-left", type=int, default=SLOTS,
                        help="after a prefill, free slots at which the measurement ends")
    args = parser.parse_args(argv)

    if args.prefill:
        print(f"{'banks':>5} {'held':>5} {'window':>7} {'grants':>7} {'fill_port_rates':>16}")
        for banks in args.banks:
            try:
                result = prefill_and_fill(banks, args.prefill, args.inputs, args.free_left)
            except ValueError as error:
                print(f"{banks:>5} {error}")
                continue
            rate = "-" if result["fill_port_rates"] is None else f"{result['fill_port_rates']:.3f}"
            print(f"{banks:>5} {result['held_at_start']:>5} {result['window']:>7} {result['grants']:>7} {rate:>16}")
        return 0

    print(f"{'banks':>5} {'window':>7} {'grants':>7} {'fill_port_rates':>16} "
          f"{'first_full':>10} {'egress_beats':>12} {'payload_gbps':>12}")
    for banks in args.banks:
        result = fill_and_egress(banks, args.inputs, args.cycles, args.ready, args.seed)
        first_full = result["first_full"] if result["first_full"] is not None else "-"
        print(f"{banks:>5} {result['window']:>7} {result['grants']:>7} "
              f"{result['fill_port_rates']:>16.3f} {first_full:>10} "
              f"{result['egress_beat_rate']:>12.3f} {result['egress_payload_gbps']:>12.2f}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
