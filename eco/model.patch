--- a/model/oqb_model.py
+++ b/model/oqb_model.py
@@ -24,6 +24,7 @@
 
 OP_SET_CAP = 1
 OP_READ_COUNTERS = 2
+OP_SET_EVERY_CAP = 3
 STATUS_DONE = 0
 STATUS_BAD_OPCODE = 1
 STATUS_BAD_VALUE = 2
@@ -288,11 +289,13 @@
         count = self.count[target]
 
         status = STATUS_DONE
-        if fields["opcode"] == OP_SET_CAP:
-            if 1 <= fields["value"] <= self.pool:
+        if fields["opcode"] in (OP_SET_CAP, OP_SET_EVERY_CAP):
+            if not 1 <= fields["value"] <= self.pool:
+                status = STATUS_BAD_VALUE
+            elif fields["opcode"] == OP_SET_CAP:
                 self.cap[target] = fields["value"]
             else:
-                status = STATUS_BAD_VALUE
+                self.cap = [fields["value"]] * ROWS
         elif fields["opcode"] != OP_READ_COUNTERS:
             status = STATUS_BAD_OPCODE
         self.events.append((self.cycle, "command", row, fields["opcode"], target, fields["value"], status))
--- a/model/test_oqb_model.py
+++ b/model/test_oqb_model.py
@@ -12,7 +12,8 @@
 SLICE = 5
 
 
-def random_bench(seed, banks=10, faults=False, control=0.0, ready_probability=0.7, cells=24):
+def random_bench(seed, banks=10, faults=False, control=0.0, ready_probability=0.7, cells=24,
+                 opcodes=(m.OP_SET_CAP, m.OP_READ_COUNTERS, 7)):
     generator = random.Random(seed)
     ports = []
     for row in range(m.ROWS):
@@ -27,7 +28,7 @@
             if fault == "dest":
                 dest, fault = (SLICE + 1) % 16, ""
             if generator.random() < control:
-                opcode = generator.choice([m.OP_SET_CAP, m.OP_READ_COUNTERS, 7])
+                opcode = generator.choice(opcodes)
                 cell = m.control_cell(dest, row, opcode, generator.randrange(m.ROWS),
                                       generator.randrange(1, 12), number & 0xF, fault)
             else:
@@ -316,15 +317,16 @@
 
 def check_caps(events, pool):
     # a grant in pin cycle G obeys the cap in force at its allocation in G - 1
-    changes = [(e[0] + 2, e[4], e[5]) for e in events
-               if e[1] == "command" and e[3] == m.OP_SET_CAP and e[6] == m.STATUS_DONE]
+    changes = [(e[0] + 2, [e[4]] if e[3] == m.OP_SET_CAP else range(m.ROWS), e[5]) for e in events
+               if e[1] == "command" and e[3] in (m.OP_SET_CAP, m.OP_SET_EVERY_CAP)
+               and e[6] == m.STATUS_DONE]
     for cycle, kind, row, *_ in events:
         if kind != "grant":
             continue
         allocation = cycle - 1
         cap = pool
-        for due, target, value in changes:
-            if target == row and due <= allocation:
+        for due, targets, value in changes:
+            if row in targets and due <= allocation:
                 cap = value
         count = sum((e[1] == "grant" and e[0] < cycle)
                     - (e[1] in ("choice", "drop") and e[0] < allocation)
@@ -352,6 +354,147 @@
     assert check_caps(bench.block.events, 10 * m.SLOTS) > 5
 
 
+# set every cap
+
+def test_set_every_cap_sets_every_input():
+    bench, replies = run_commands([(m.OP_SET_CAP, 4, 7, 1), (m.OP_SET_EVERY_CAP, 9, 20, 2),
+                                   (m.OP_SET_CAP, 4, 5, 3)])
+    assert [r["status"] for r in replies] == [0, 0, 0]
+    assert [r["cap"] for r in replies] == [7, 20, 5]
+    assert replies[1]["command"] == (m.OP_SET_EVERY_CAP << 20) | (9 << 16) | (20 << 4) | 2
+    assert bench.block.cap == [20] * 4 + [5] + [20] * (m.ROWS - 5)
+
+
+@pytest.mark.parametrize("value", [1, 10 * m.SLOTS])
+def test_set_every_cap_limits(value):
+    bench, replies = run_commands([(m.OP_SET_EVERY_CAP, 0, value, 1)])
+    assert [(r["status"], r["cap"]) for r in replies] == [(0, value)]
+    assert bench.block.cap == [value] * m.ROWS
+
+
+@pytest.mark.parametrize("value", [0, 10 * m.SLOTS + 1, 0xFFF])
+def test_set_every_cap_out_of_range_changes_nothing(value):
+    bench, replies = run_commands([(m.OP_SET_CAP, 3, 9, 1), (m.OP_SET_EVERY_CAP, 3, value, 2),
+                                   (m.OP_READ_COUNTERS, 3, 0, 3)])
+    assert [r["status"] for r in replies] == [0, 2, 0]
+    assert [r["cap"] for r in replies] == [9, 9, 9]
+    assert bench.block.cap == [10 * m.SLOTS] * 3 + [9] + [10 * m.SLOTS] * (m.ROWS - 4)
+
+
+def test_set_every_cap_reply_counters_as_at_start_of_execution():
+    # row 6 names row 2, which streams cells with faults, so every counter of the reply moves
+    row2 = [m.data_cell(SLICE, 2, n, "gap" if n % 3 == 1 else "") for n in range(30)]
+    row6 = [m.data_cell(SLICE, 6, n) for n in range(4)]
+    row6 += [m.control_cell(SLICE, 6, m.OP_SET_EVERY_CAP, 2, value, n)
+             for n, value in enumerate((40, 0, 3, 25))]
+    ports = [m.Port(2, row2), m.Port(6, row6, [0] * 4 + [60, 90, 120, 150])]
+    bench = m.Bench(10, SLICE, ports, ready=lambda cycle: cycle % 4 != 0)
+    snapshots = {}
+
+    def record(bench, t, gnt, row_req):
+        block = bench.block
+        snapshots[t] = (block.accepted[2], block.sent[2], block.dropped[2], block.count[2], block.cap[2])
+
+    bench.watchers.append(record)
+    bench.run(500)
+    executed = [e[0] for e in bench.block.events if e[1] == "command"]
+    replies = [reply_fields(words) for words, control in delivered_cells(bench) if control]
+    assert len(replies) == 4 and len(executed) == 4
+    assert [r["status"] for r in replies] == [0, 2, 0, 0]
+    assert [r["cap"] for r in replies] == [40, 40, 3, 25]
+    for reply, cycle in zip(replies, executed):
+        accepted, sent, dropped, count, _ = snapshots[cycle]
+        assert (reply["accepted"], reply["sent"], reply["dropped"], reply["count"]) == \
+            (accepted, sent, dropped, count)
+    assert all(r["dropped"] > 0 and r["count"] > 0 for r in replies[1:])
+
+
+def test_set_every_cap_below_count_withholds_grants():
+    # rows 1 and 2 stream at twice the egress rate, so their queues grow until
+    # row 0 sets every cap below their counts
+    value = 4
+    control = m.Port(0, [m.control_cell(SLICE, 0, m.OP_SET_EVERY_CAP, 1, value)], [200])
+    streams = [m.Port(row, [m.data_cell(SLICE, row, n) for n in range(60)]) for row in (1, 2)]
+    bench = m.Bench(10, SLICE, [control] + streams)
+    counts = {}
+    bench.watchers.append(lambda bench, t, gnt, row_req: counts.update({t: list(bench.block.count)}))
+    bench.run(1500)
+    events = bench.block.events
+    assert check_caps(events, 10 * m.SLOTS) == 1
+
+    executed = [e[0] for e in events if e[1] == "command"][0]
+    for port in streams:
+        assert counts[executed][port.row] >= value + 4
+        later = [cycle for cycle in port.grants if cycle > executed + 2]
+        assert later, f"row {port.row} never granted again"
+        assert counts[later[0] - 2][port.row] < value
+        assert later[0] - executed > 8 * (counts[executed][port.row] - value)
+
+    assert not any(e[1] == "drop" for e in events)
+    by_source = collections.defaultdict(list)
+    for words, control in delivered_cells(bench):
+        if not control:
+            by_source[m.header_fields(words[0])["source"]].append(words)
+    for port in streams:
+        assert not port.cells
+        assert by_source[port.row] == expected_data(port)
+
+
+def test_set_every_cap_governs_allocations_from_two_cycles_after_the_command():
+    # as for opcode 1, with the command naming row 0, so that rows 1 to 4
+    # are held by caps they were not named for
+    late = 0
+    for stall in range(12, 28):
+        control = m.Port(0, [m.control_cell(SLICE, 0, m.OP_SET_EVERY_CAP, 0, 2)], [60])
+        streams = [m.Port(row, [m.data_cell(SLICE, row, n) for n in range(40)]) for row in range(1, 5)]
+        bench = m.Bench(10, SLICE, [control] + streams, ready=lambda cycle: not 20 <= cycle < 20 + stall)
+        counts = {}
+        bench.watchers.append(lambda bench, t, gnt, row_req: counts.update({t: list(bench.block.count)}))
+        bench.run(400)
+        events = bench.block.events
+        assert check_caps(events, 10 * m.SLOTS) == 1
+        executed = [e[0] for e in events if e[1] == "command"][0]
+
+        # a grant allocated in E + 1 was decided under the old caps and stands
+        late += sum(1 for cycle, kind, row, *_ in events
+                    if kind == "grant" and cycle == executed + 2 and counts[cycle - 2][row] >= 2)
+        assert not any(e[1] == "drop" for e in events)
+        for port in streams:
+            assert len(port.grants) < 20
+            assert all(counts[cycle - 2][port.row] < 2 for cycle in port.grants if cycle > executed + 2)
+    assert late > 0
+
+
+@pytest.mark.parametrize("seed", [15, 16])
+def test_count_never_reaches_cap_with_every_cap_commands(seed):
+    opcodes = (m.OP_SET_CAP, m.OP_SET_EVERY_CAP, m.OP_READ_COUNTERS, 7)
+    bench = random_bench(seed, control=0.3, ready_probability=0.3, cells=40, opcodes=opcodes)
+    bench.run(2500)
+    events = bench.block.events
+    assert check_caps(events, 10 * m.SLOTS) > 5
+    assert any(e[1] == "command" and e[3] == m.OP_SET_EVERY_CAP and e[6] == m.STATUS_DONE for e in events)
+
+
+# other opcodes as in release 1.0
+
+def test_other_commands_unchanged():
+    pool = 10 * m.SLOTS
+    bench, replies = run_commands([(m.OP_SET_CAP, 2, 17, 1), (m.OP_READ_COUNTERS, 2, 0, 2),
+                                   (4, 2, 9, 3), (15, 5, 9, 4), (m.OP_SET_CAP, 5, 0, 5),
+                                   (m.OP_SET_EVERY_CAP, 5, 30, 6)])
+    assert [r["status"] for r in replies] == [0, 0, 1, 1, 2, 0]
+    assert [r["cap"] for r in replies] == [17, 17, 17, pool, pool, 30]
+    assert bench.block.cap == [30] * m.ROWS
+
+
+@pytest.mark.parametrize("opcode", [0] + list(range(4, 16)))
+def test_unknown_opcodes_answer_status_one(opcode):
+    pool = 10 * m.SLOTS
+    bench, replies = run_commands([(opcode, 3, 9, 1), (m.OP_READ_COUNTERS, 3, 0, 2)])
+    assert [(r["status"], r["cap"]) for r in replies] == [(1, pool), (0, pool)]
+    assert bench.block.cap == [pool] * m.ROWS
+
+
 # link and choice on one queue
 
 def test_link_meets_choice_of_last_cell():
