import collections
import os
import random
import sys

import pytest

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import oqb_model as m

SLICE = 5


def random_bench(seed, banks=10, faults=False, control=0.0, ready_probability=0.7, cells=24):
    generator = random.Random(seed)
    ports = []
    for row in range(m.ROWS):
        schedule = []
        arrival = generator.randrange(40)
        for number in range(generator.randrange(cells)):
            fault = ""
            dest = SLICE
            if faults and generator.random() < 0.15:
                fault = generator.choice(["unused", "gap", "no_start", "late_end", "early_end",
                                          "extra_start", "dest"])
            if fault == "dest":
                dest, fault = (SLICE + 1) % 16, ""
            if generator.random() < control:
                opcode = generator.choice([m.OP_SET_CAP, m.OP_READ_COUNTERS, 7])
                cell = m.control_cell(dest, row, opcode, generator.randrange(m.ROWS),
                                      generator.randrange(1, 12), number & 0xF, fault)
            else:
                cell = m.data_cell(dest, row, number, fault)
            schedule.append((arrival, cell))
            arrival += generator.choice([0, 0, 0, 3, 20])
        ports.append(m.Port(row, [c for _, c in schedule], [a for a, _ in schedule]))
    ready = lambda cycle: generator.random() < ready_probability
    return m.Bench(banks, SLICE, ports, ready)


def delivered_cells(bench):
    return [(words, control) for _, control, words in bench.sink.cells]


def expected_data(port):
    return [cell.words for cell in port.granted
            if not cell.control and not cell.fault and m.header_fields(cell.words[0])["dest"] == SLICE]


def reply_fields(words):
    return {
        "slice": words[0] >> 60,
        "row": (words[0] >> 56) & 0xF,
        "command": (words[0] >> 32) & 0xFFFFFF,
        "status": (words[0] >> 28) & 0xF,
        "accepted": words[1] >> 32,
        "sent": words[1] & m.COUNTER_MASK,
        "dropped": words[2] >> 32,
        "cap": (words[2] >> 16) & 0xFFFF,
        "count": words[2] & 0xFFFF,
        "rest": words[3:],
    }


# grant rules

@pytest.mark.parametrize("seed", [1, 2, 3])
def test_grant_rules_under_random_traffic(seed):
    bench = random_bench(seed, faults=True)
    last = collections.defaultdict(lambda: -100)

    def check(bench, t, gnt, row_req):
        assert gnt & (gnt - 1) == 0, f"two grants in cycle {t}"
        for row in range(m.ROWS):
            if gnt >> row & 1:
                assert t - last[row] >= 8, f"row {row} granted in {last[row]} and {t}"
                last[row] = t

    bench.watchers.append(check)
    bench.run(1500)
    assert len(bench.grants) > 100


def test_lone_input_streams_back_to_back():
    port = m.Port(4, [m.data_cell(SLICE, 4, n) for n in range(12)])
    bench = m.Bench(10, SLICE, [port])
    bench.run(200)
    spacing = [b - a for a, b in zip(port.grants, port.grants[1:])]
    assert len(port.grants) == 12
    assert spacing == [8] * 11


@pytest.mark.parametrize("ahead", [0, 1, 2, 5])
def test_request_to_grant_latency(ahead):
    # rows 1..ahead lie ahead of row 9 in round-robin order after the reset pointer
    request = 30
    rows = list(range(1, ahead + 1)) + [9]
    ports = [m.Port(row, [m.data_cell(SLICE, row, 0)], [request]) for row in rows]
    bench = m.Bench(10, SLICE, ports)
    bench.run(80)
    grants = dict((row, cycle) for cycle, row in bench.grants)
    assert grants[9] == request + 3 + ahead


def test_round_robin_pointer_rests_on_last_grant():
    first = m.Port(5, [m.data_cell(SLICE, 5, 0)], [0])
    later = [m.Port(row, [m.data_cell(SLICE, row, 0)], [20]) for row in (3, 9, 12)]
    bench = m.Bench(10, SLICE, [first] + later)
    bench.run(80)
    assert [row for _, row in bench.grants] == [5, 9, 12, 3]


def test_all_requesters_served_in_ascending_order():
    ports = [m.Port(row, [m.data_cell(SLICE, row, n) for n in range(3)]) for row in range(m.ROWS)]
    bench = m.Bench(10, SLICE, ports)
    bench.run(120)
    order = [row for _, row in bench.grants]
    assert order[:32] == list(range(m.ROWS)) * 2


# bank and slot rules

@pytest.mark.parametrize("seed", [4, 5, 6])
def test_bank_exclusivity_and_slot_ownership(seed):
    bench = random_bench(seed, faults=True, control=0.1, ready_probability=0.9)

    def check(bench, t, gnt, row_req):
        block = bench.block
        for bank, users in block.bank_activity().items():
            assert len(users) == 1, f"bank {bank} in cycle {t}: {users}"
        owners = block.slot_owners()
        assert len(owners) == block.pool
        for slot, kinds in owners.items():
            assert len(kinds) == 1, f"slot {slot} in cycle {t}: {kinds}"
        assert len(block.fifo) + block.in_flight_beats <= m.FIFO_BEATS

    bench.watchers.append(check)
    bench.run(1500)


def test_saturated_pool_keeps_ownership():
    ports = [m.Port(row, [m.data_cell(SLICE, row, n) for n in range(60)]) for row in range(m.ROWS)]
    bench = m.Bench(9, SLICE, ports, ready=lambda cycle: cycle % 3 == 0)
    full_cycles = 0

    def check(bench, t, gnt, row_req):
        nonlocal full_cycles
        block = bench.block
        full_cycles += block.held() == block.pool
        for bank, users in block.bank_activity().items():
            assert len(users) == 1, f"bank {bank} in cycle {t}: {users}"
        for slot, kinds in block.slot_owners().items():
            assert len(kinds) == 1, f"slot {slot} in cycle {t}: {kinds}"

    bench.watchers.append(check)
    bench.run(1200)
    assert full_cycles > 100


def test_read_window_follows_choice():
    port = m.Port(2, [m.data_cell(SLICE, 2, n) for n in range(4)])
    bench = m.Bench(10, SLICE, [port])
    reads = collections.defaultdict(list)

    def record(bench, t, gnt, row_req):
        for bank, users in bench.block.bank_activity().items():
            if users[0][0] == "read":
                reads[users[0][2], bank].append(t)

    bench.watchers.append(record)
    bench.run(150)
    choices = [event for event in bench.block.events if event[1] == "choice"]
    assert len(choices) == 4
    for cycle, _, _, (bank, slot) in choices:
        assert cycle + 12 in reads[slot, bank]
        window = [c for c in reads[slot, bank] if cycle + 12 <= c <= cycle + 19]
        assert window == list(range(cycle + 12, cycle + 20))


# egress order and rate

@pytest.mark.parametrize("seed", [7, 8])
def test_per_source_order_and_payload(seed):
    bench = random_bench(seed, faults=True, ready_probability=0.6)
    bench.run(4000)
    by_source = collections.defaultdict(list)
    for words, control in delivered_cells(bench):
        assert not control
        by_source[m.header_fields(words[0])["source"]].append(words)
    for row, port in bench.ports.items():
        assert not port.cells, f"row {row} still holds cells"
        assert by_source[row] == expected_data(port)


def test_egress_round_robin_over_sources():
    rows = (2, 5, 9)
    ports = [m.Port(row, [m.data_cell(SLICE, row, n) for n in range(4)]) for row in rows]
    bench = m.Bench(10, SLICE, ports, ready=lambda cycle: cycle >= 150)
    bench.run(400)
    sources = [m.header_fields(words[0])["source"] for words, _ in delivered_cells(bench)]
    assert sources == [2, 5, 9] * 4


def test_egress_runs_at_full_rate():
    ports = [m.Port(row, [m.data_cell(SLICE, row, n) for n in range(40)]) for row in range(3)]
    bench = m.Bench(10, SLICE, ports)
    bench.run(400)
    taken = bench.egress_cycles
    steady = [c for c in taken if 100 <= c < 300]
    assert len(steady) == 200


def test_egress_holds_while_not_ready():
    generator = random.Random(11)
    ports = [m.Port(row, [m.data_cell(SLICE, row, n) for n in range(10)]) for row in range(4)]
    bench = m.Bench(10, SLICE, ports, ready=lambda cycle: generator.random() < 0.4)
    bench.run(900)
    log = bench.egress_log
    stalls = 0
    for (t, out, ready), (_, following, _) in zip(log, log[1:]):
        if out is not None and not ready:
            stalls += 1
            assert following == out, f"egress beat changed while not ready in cycle {t}"
    assert stalls > 100
    assert len(bench.sink.cells) == 40
    assert all(len(words) == 8 for _, _, words in bench.sink.cells)


# drops

@pytest.mark.parametrize("fault", ["unused", "gap", "no_start", "late_end", "early_end",
                                   "extra_start", "dest"])
def test_drop_rules(fault):
    cells = [m.data_cell(SLICE, 3, 0)]
    if fault == "dest":
        cells.append(m.data_cell(SLICE + 1, 3, 1))
    else:
        cells.append(m.data_cell(SLICE, 3, 1, fault))
    cells.append(m.data_cell(SLICE, 3, 2))
    cells.append(m.control_cell(SLICE, 3, m.OP_READ_COUNTERS, 3))
    port = m.Port(3, cells)
    bench = m.Bench(10, SLICE, [port])
    bench.run(200)
    out = delivered_cells(bench)
    assert [words for words, control in out if not control] == [cells[0].words, cells[2].words]
    reply = reply_fields(out[-1][0])
    assert out[-1][1]
    assert (reply["accepted"], reply["dropped"], reply["sent"]) == (3, 1, 2)
    assert bench.block.held() == 0


# control cells

def run_commands(commands, banks=10, row=6, before=0):
    cells = [m.data_cell(SLICE, row, n) for n in range(before)]
    cells += [m.control_cell(SLICE, row, *command) for command in commands]
    port = m.Port(row, cells)
    bench = m.Bench(banks, SLICE, [port])
    bench.run(100 + 20 * len(cells))
    return bench, [reply_fields(words) for words, control in delivered_cells(bench) if control]


def test_set_cap_replies():
    pool = 10 * m.SLOTS
    bench, replies = run_commands([(m.OP_SET_CAP, 2, 17, 3), (m.OP_SET_CAP, 2, 0, 4),
                                   (m.OP_SET_CAP, 2, pool + 1, 5), (m.OP_SET_CAP, 2, pool, 6),
                                   (9, 2, 1, 7)])
    assert [r["status"] for r in replies] == [0, 2, 2, 0, 1]
    assert [r["cap"] for r in replies] == [17, 17, 17, pool, pool]
    assert bench.block.cap[2] == pool
    first = replies[0]
    assert (first["slice"], first["row"]) == (SLICE, 6)
    assert first["command"] == (m.OP_SET_CAP << 20) | (2 << 16) | (17 << 4) | 3
    assert all(r["rest"] == [0] * 5 for r in replies)


def test_reply_counters_as_at_start_of_execution():
    bench, replies = run_commands([(m.OP_READ_COUNTERS, 6, 0, 1), (m.OP_READ_COUNTERS, 6, 0, 2)], before=3)
    events = bench.block.events
    executed = [event[0] for event in events if event[1] == "command"]
    assert len(replies) == 2 and len(executed) == 2
    for reply, cycle in zip(replies, executed):
        linked = sum(1 for e in events if e[1] == "link" and e[0] < cycle)
        granted = sum(1 for e in events if e[1] == "grant" and e[0] <= cycle)
        chosen = sum(1 for e in events if e[1] == "choice" and e[0] < cycle)
        read = sum(1 for e in events if e[1] == "choice" and e[0] + 12 < cycle)
        assert (reply["accepted"], reply["sent"], reply["dropped"]) == (linked, read, 0)
        assert reply["count"] == granted - chosen
        assert reply["cap"] == 10 * m.SLOTS
    # the first reply counts the three data cells ahead of it and not itself
    assert replies[0]["sent"] == 3
    assert replies[1]["sent"] == 4


def test_reply_appears_no_earlier_than_two_cycles_after_execution():
    bench, replies = run_commands([(m.OP_READ_COUNTERS, 0, 0, 0)], before=1)
    executed = [event[0] for event in bench.block.events if event[1] == "command"]
    started = [cycle for cycle, control, _ in bench.sink.cells if control]
    assert len(executed) == 1 and len(started) == 1
    assert started[0] >= executed[0] + 2


def test_class_marks_reply_beat_zero_only():
    port = m.Port(1, [m.data_cell(SLICE, 1, 0), m.control_cell(SLICE, 1, m.OP_READ_COUNTERS, 1)])
    bench = m.Bench(10, SLICE, [port])
    beats = []
    bench.watchers.append(lambda bench, t, gnt, row_req: beats.append(bench.block.egress()))
    bench.run(120)
    beats = [beat for beat in beats if beat is not None]
    assert len(beats) == 16
    assert [beat.control for beat in beats] == [False] * 8 + [True] + [False] * 7
    assert [beat.start for beat in beats] == ([True] + [False] * 7) * 2
    assert [beat.end for beat in beats] == ([False] * 7 + [True]) * 2


def check_caps(events, pool):
    # a grant in pin cycle G obeys the cap in force at its allocation in G - 1
    changes = [(e[0] + 2, e[4], e[5]) for e in events
               if e[1] == "command" and e[3] == m.OP_SET_CAP and e[6] == m.STATUS_DONE]
    for cycle, kind, row, *_ in events:
        if kind != "grant":
            continue
        allocation = cycle - 1
        cap = pool
        for due, target, value in changes:
            if target == row and due <= allocation:
                cap = value
        count = sum((e[1] == "grant" and e[0] < cycle)
                    - (e[1] in ("choice", "drop") and e[0] < allocation)
                    for e in events if e[2] == row)
        assert count < cap, f"row {row} granted in {cycle} at count {count}, cap {cap}"
    return len(changes)


def test_cap_governs_allocations_two_cycles_after_the_command():
    # row 0 lowers cap[1] while rows 1 to 4 stream at full rate; a stall of
    # the egress moves the command against row 1's grants through all phases
    for stall in range(12, 28):
        control = m.Port(0, [m.control_cell(SLICE, 0, m.OP_SET_CAP, 1, 2)], [60])
        streams = [m.Port(row, [m.data_cell(SLICE, row, n) for n in range(40)]) for row in range(1, 5)]
        bench = m.Bench(10, SLICE, [control] + streams, ready=lambda cycle: not 20 <= cycle < 20 + stall)
        bench.run(400)
        assert check_caps(bench.block.events, 10 * m.SLOTS) > 0
        assert len(streams[0].grants) < len(streams[1].grants) - 10


@pytest.mark.parametrize("seed", [9, 10])
def test_count_never_reaches_cap(seed):
    bench = random_bench(seed, control=0.3, ready_probability=0.3, cells=40)
    bench.run(2500)
    assert check_caps(bench.block.events, 10 * m.SLOTS) > 5


# link and choice on one queue

def test_link_meets_choice_of_last_cell():
    # a queue whose only cell is chosen while its next cell is linked in the
    # same cycle, or in the cycle after
    meetings = collections.Counter()
    for seed in (12, 13, 14):
        bench = random_bench(seed, ready_probability=0.5)
        bench.run(8000)
        events = bench.block.events
        links = {(e[0], e[2]) for e in events if e[1] == "link"}
        for cycle, kind, row, *_ in events:
            if kind != "choice":
                continue
            queued = sum((e[1] == "link") - (e[1] == "choice")
                         for e in events if e[2] == row and e[0] < cycle)
            if queued == 1 and (cycle, row) in links:
                meetings["same cycle"] += 1
            elif queued == 1 and (cycle + 1, row) in links:
                meetings["next cycle"] += 1
        by_source = collections.defaultdict(list)
        for words, _ in delivered_cells(bench):
            by_source[m.header_fields(words[0])["source"]].append(words)
        for row, port in bench.ports.items():
            assert by_source[row] == expected_data(port)
    assert meetings["same cycle"] > 0 and meetings["next cycle"] > 0


# bank capacity

def test_seven_inputs_fill_at_seven_port_rates():
    result = m.fill_and_egress(10, 7, 1200)
    assert result["window"] > 250
    assert abs(result["fill_port_rates"] - 7.0) < 0.05
    assert result["egress_beat_rate"] == 1.0


def test_every_cycle_granted_with_sixteen_inputs():
    result = m.fill_and_egress(10, 16, 800)
    assert result["window"] > 250
    assert result["fill_port_rates"] == 8.0


def test_eight_banks_fall_short():
    result = m.fill_and_egress(8, 7, 1200)
    assert result["fill_port_rates"] < 6.5
    assert result["egress_beat_rate"] == 1.0


class LowestBankBlock(m.Block):
    def pick_bank(self, banks):
        return banks[0]


def test_lone_input_spreads_over_banks():
    # The three cells that fill the stalled egress FIFO are read out of banks 0 to 2, so those
    # banks are back at 32 free slots and win the ties ahead of bank 5.
    port = m.Port(3, [m.data_cell(SLICE, 3, n) for n in range(16)])
    bench = m.Bench(12, SLICE, [port], ready=lambda cycle: False)
    bench.run(150)
    banks = [cell[0] for _, kind, _, cell in bench.block.events if kind == "grant"]
    assert banks == [0, 1, 2, 3, 4, 0, 1, 2, 5, 6, 7, 8, 9, 10, 11, 0]


def test_seven_inputs_fill_at_seven_port_rates_after_prefill():
    result = m.prefill_and_fill(12, 288, 7)
    assert result["held_at_start"] == 285
    assert result["window"] >= 64
    assert result["groups"] == [7] * len(result["groups"])


def test_lowest_bank_rule_falls_short_after_prefill():
    result = m.prefill_and_fill(12, 288, 7, block_class=LowestBankBlock)
    assert result["held_at_start"] == 285
    assert result["window"] >= 64
    assert result["fill_port_rates"] < 4.0
