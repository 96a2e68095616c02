--- a/model/oqb_model.py
+++ b/model/oqb_model.py
@@ -288,14 +288,16 @@
         dropped = self.dropped[target]
         count = self.count[target]
 
+        # a value above the pool size is taken as the pool size
         status = STATUS_DONE
+        value = min(fields["value"], self.pool)
         if fields["opcode"] in (OP_SET_CAP, OP_SET_EVERY_CAP):
-            if not 1 <= fields["value"] <= self.pool:
+            if value == 0:
                 status = STATUS_BAD_VALUE
             elif fields["opcode"] == OP_SET_CAP:
-                self.cap[target] = fields["value"]
+                self.cap[target] = value
             else:
-                self.cap = [fields["value"]] * ROWS
+                self.cap = [value] * ROWS
         elif fields["opcode"] != OP_READ_COUNTERS:
             status = STATUS_BAD_OPCODE
         self.events.append((self.cycle, "command", row, fields["opcode"], target, fields["value"], status))
--- a/model/test_oqb_model.py
+++ b/model/test_oqb_model.py
@@ -265,11 +265,11 @@
 def test_set_cap_replies():
     pool = 10 * m.SLOTS
     bench, replies = run_commands([(m.OP_SET_CAP, 2, 17, 3), (m.OP_SET_CAP, 2, 0, 4),
-                                   (m.OP_SET_CAP, 2, pool + 1, 5), (m.OP_SET_CAP, 2, pool, 6),
+                                   (m.OP_SET_CAP, 2, pool + 1, 5), (m.OP_SET_CAP, 2, 1, 6),
                                    (9, 2, 1, 7)])
-    assert [r["status"] for r in replies] == [0, 2, 2, 0, 1]
-    assert [r["cap"] for r in replies] == [17, 17, 17, pool, pool]
-    assert bench.block.cap[2] == pool
+    assert [r["status"] for r in replies] == [0, 2, 0, 0, 1]
+    assert [r["cap"] for r in replies] == [17, 17, pool, 1, 1]
+    assert bench.block.cap[2] == 1
     first = replies[0]
     assert (first["slice"], first["row"]) == (SLICE, 6)
     assert first["command"] == (m.OP_SET_CAP << 20) | (2 << 16) | (17 << 4) | 3
@@ -317,7 +317,7 @@
 
 def check_caps(events, pool):
     # a grant in pin cycle G obeys the cap in force at its allocation in G - 1
-    changes = [(e[0] + 2, [e[4]] if e[3] == m.OP_SET_CAP else range(m.ROWS), e[5]) for e in events
+    changes = [(e[0] + 2, [e[4]] if e[3] == m.OP_SET_CAP else range(m.ROWS), min(e[5], pool)) for e in events
                if e[1] == "command" and e[3] in (m.OP_SET_CAP, m.OP_SET_EVERY_CAP)
                and e[6] == m.STATUS_DONE]
     for cycle, kind, row, *_ in events:
@@ -372,9 +372,8 @@
     assert bench.block.cap == [value] * m.ROWS
 
 
-@pytest.mark.parametrize("value", [0, 10 * m.SLOTS + 1, 0xFFF])
-def test_set_every_cap_out_of_range_changes_nothing(value):
-    bench, replies = run_commands([(m.OP_SET_CAP, 3, 9, 1), (m.OP_SET_EVERY_CAP, 3, value, 2),
+def test_set_every_cap_to_zero_changes_nothing():
+    bench, replies = run_commands([(m.OP_SET_CAP, 3, 9, 1), (m.OP_SET_EVERY_CAP, 3, 0, 2),
                                    (m.OP_READ_COUNTERS, 3, 0, 3)])
     assert [r["status"] for r in replies] == [0, 2, 0]
     assert [r["cap"] for r in replies] == [9, 9, 9]
@@ -487,12 +486,64 @@
     assert bench.block.cap == [30] * m.ROWS
 
 
+@pytest.mark.parametrize("value", [0, 9, 12 * m.SLOTS + 1, 0xFFF])
 @pytest.mark.parametrize("opcode", [0] + list(range(4, 16)))
-def test_unknown_opcodes_answer_status_one(opcode):
-    pool = 10 * m.SLOTS
-    bench, replies = run_commands([(opcode, 3, 9, 1), (m.OP_READ_COUNTERS, 3, 0, 2)])
-    assert [(r["status"], r["cap"]) for r in replies] == [(1, pool), (0, pool)]
-    assert bench.block.cap == [pool] * m.ROWS
+def test_unknown_opcodes_answer_status_one(opcode, value):
+    bench, replies = run_commands([(m.OP_SET_CAP, 3, 9, 1), (opcode, 3, value, 2),
+                                   (m.OP_READ_COUNTERS, 3, 0, 3)], banks=12)
+    assert [(r["status"], r["cap"]) for r in replies] == [(0, 9), (1, 9), (0, 9)]
+    assert bench.block.cap[3] == 9
+
+
+@pytest.mark.parametrize("value", [0, 1, 12 * m.SLOTS + 1, 0xFFF])
+def test_read_counters_ignores_value(value):
+    bench, replies = run_commands([(m.OP_SET_EVERY_CAP, 0, 8, 1), (m.OP_READ_COUNTERS, 3, value, 2)],
+                                  banks=12)
+    assert [(r["status"], r["cap"]) for r in replies] == [(0, 8), (0, 8)]
+    assert bench.block.cap == [8] * m.ROWS
+
+
+# values above the pool size
+
+@pytest.mark.parametrize("value", [12 * m.SLOTS + 1, 511, 512, 0xFFF])
+@pytest.mark.parametrize("opcode", [m.OP_SET_CAP, m.OP_SET_EVERY_CAP])
+def test_value_above_pool_sets_pool(opcode, value):
+    pool = 12 * m.SLOTS
+    bench, replies = run_commands([(m.OP_SET_EVERY_CAP, 4, 8, 1), (opcode, 4, value, 2),
+                                   (m.OP_READ_COUNTERS, 4, 0, 3), (m.OP_READ_COUNTERS, 5, 0, 4)], banks=12)
+    assert [r["status"] for r in replies] == [0, 0, 0, 0]
+    others = pool if opcode == m.OP_SET_EVERY_CAP else 8
+    assert [r["cap"] for r in replies] == [8, pool, pool, others]
+    assert bench.block.cap == [others] * 4 + [pool] + [others] * (m.ROWS - 5)
+
+
+@pytest.mark.parametrize("value", [0, 1, 12 * m.SLOTS])
+@pytest.mark.parametrize("opcode", [m.OP_SET_CAP, m.OP_SET_EVERY_CAP])
+def test_values_up_to_pool_unchanged(opcode, value):
+    bench, replies = run_commands([(m.OP_SET_CAP, 4, 8, 1), (opcode, 4, value, 2),
+                                   (m.OP_READ_COUNTERS, 4, 0, 3)], banks=12)
+    cap = value if value else 8
+    assert [(r["status"], r["cap"]) for r in replies] == [(0, 8), (2 if value == 0 else 0, cap), (0, cap)]
+    assert bench.block.cap[4] == cap
+
+
+@pytest.mark.parametrize("value, passes", [(0xFFF, True), (512, True), (0, False)])
+def test_count_passes_old_cap_after_value_above_pool(value, passes):
+    # rows 2 to 5 share the egress with row 1, so row 1 stands at its cap of
+    # eight until row 0 writes the value
+    control = m.Port(0, [m.control_cell(SLICE, 0, m.OP_SET_CAP, 1, 8, 1),
+                         m.control_cell(SLICE, 0, m.OP_SET_CAP, 1, value, 2)], [0, 300])
+    streams = [m.Port(row, [m.data_cell(SLICE, row, n) for n in range(60)], [40] * 60) for row in range(1, 6)]
+    bench = m.Bench(12, SLICE, [control] + streams)
+    counts = {}
+    bench.watchers.append(lambda bench, t, gnt, row_req: counts.update({t: bench.block.count[1]}))
+    bench.run(700)
+    events = bench.block.events
+    executed = [e[0] for e in events if e[1] == "command"]
+    assert len(executed) == 2
+    assert check_caps(events, 12 * m.SLOTS) == (2 if passes else 1)
+    assert max(counts[t] for t in range(200, executed[1] + 3)) == 8
+    assert (max(counts[t] for t in range(executed[1] + 3, 700)) > 8) == passes
 
 
 # link and choice on one queue
