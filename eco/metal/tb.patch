--- a/tb/oqb_tb.sv
+++ b/tb/oqb_tb.sv
@@ -447,7 +447,12 @@
 
   function automatic bit sets_cap(Cell c);
     return c.kept && c.control && (c.beat[0][55:52] == 4'd1 || c.beat[0][55:52] == 4'd3)
-           && c.beat[0][47:36] >= 1 && c.beat[0][47:36] <= POOL;
+           && c.beat[0][47:36] != 0;
+  endfunction
+
+  // a value above P sets P
+  function automatic int cap_value(int value);
+    return value > POOL ? POOL : value;
   endfunction
 
   // opcode 1 sets the target's cap and opcode 3 every cap
@@ -621,7 +626,7 @@
     if (sets_cap(c))
       for (int j = 0; j < rows; j++)
         if (cap_of(c.beat[0][55:52], c.beat[0][51:48], j))
-          cap_next[j].push_back(int'(c.beat[0][47:36]));
+          cap_next[j].push_back(cap_value(int'(c.beat[0][47:36])));
     // the previous cell's last beat is still due in this cycle
     next_on_row[i] = c;
     next_from[i] = n + 1;
@@ -760,7 +765,7 @@
     opcode = c.beat[0][55:52];
     value = c.beat[0][47:36];
     if (opcode == 1 || opcode == 3)
-      status = (value >= 1 && value <= POOL) ? 0 : 2;
+      status = value != 0 ? 0 : 2;
     else
       status = (opcode == 2) ? 0 : 1;
     if (n < c.granted_at + 14)
@@ -772,9 +777,9 @@
     if (opcode != 2 && status == 0)
       for (int i = 0; i < rows; i++)
         if (cap_of(opcode, target, i)) begin
-          cap[i] = value;
+          cap[i] = cap_value(value);
           for (int k = 0; k < cap_next[i].size(); k++)
-            if (cap_next[i][k] == value) begin
+            if (cap_next[i][k] == cap[i]) begin
               cap_next[i].delete(k);
               break;
             end
@@ -1547,7 +1552,7 @@
       offer(5, control_cell(5, 2, t, 0, t));
     drain(500);
 
-    // caps out of range leave the cap as it was
+    // a cap of 0 leaves the cap as it was, and one above P sets P
     offer(6, control_cell(6, 1, 1, 0, 1));
     offer(6, control_cell(6, 1, 1, POOL + 1, 2));
     offer(6, control_cell(6, 1, 1, 4095, 3));
@@ -1963,7 +1968,7 @@
     set_ready(READY_ON, 1000);
     drain(2000);
 
-    // values out of range are answered with status 2 and change no cap, and P is in range
+    // value 0 is answered with status 2 and changes no cap, and values from P up set P
     offer(4, control_cell(4, 3, 4, 0, 2));
     offer(4, control_cell(4, 3, 11, POOL + 1, 3));
     offer(4, control_cell(4, 3, 0, 4095, 4));
@@ -2021,7 +2026,7 @@
     offer(6, control_cell(6, 1, 7, 9, 13));
     offer(6, control_cell(6, 1, 15, POOL, 14));
     offer(6, control_cell(6, 2, 7, 0, 15));
-    offer(6, control_cell(6, 3, 8, POOL + 1, 0));
+    offer(6, control_cell(6, 3, 8, 0, 0));
     offer(6, control_cell(6, 2, 1, 0, 1));
     offer(6, control_cell(6, 7, 1, 2, 2));
     offer(6, control_cell(6, 11, 4, 5, 3));
@@ -2055,6 +2060,112 @@
     $display("every_cap: %0d replies checked", replies_out);
   endtask
 
+  // the fewest cells input i can count at the allocation for its grant in cycle g, once the
+  // departures after it are known
+  function automatic int count_low(int i, int g);
+    int first;
+    int hits;
+    first = 0;
+    while (first < dep_time.size() && dep_time[first] < g)
+      first++;
+    hits = 0;
+    for (int k = first; k < first + LOOKAHEAD; k++)
+      if (k >= dep_src.size() || dep_src[k] == i)
+        hits++;
+    return upto(GRANT, i, g - 1) - upto(DROP, i, g - 1) - upto(SENT, i, g - 1) - hits;
+  endfunction
+
+  // The target stands at a cap of eight with the egress blocked, and the command is the first
+  // cell chosen once the egress runs again. Three other inputs queue ahead of the target in
+  // read order, so its count cannot fall before cycle E + 2, and fewer than 32 cells are held,
+  // so it is granted in cycle E + 3 if the command raised its cap.
+  task automatic write_cap(int opcode, int value);
+    int blocker = 2;
+    int control = 3;
+    int others [3] = '{4, 5, 6};
+    int target = 7;
+    int phase;
+    int resumed;
+    int sent_reply;
+    int earliest;
+    int passed;
+    Cell command;
+
+    // every cap at eight
+    offer(control, control_cell(control, 3, target, 8, 0));
+    drain(400);
+
+    // the target up to its cap beside three other inputs
+    block_egress(blocker);
+    phase = cycle;
+    stream(target, 12);
+    foreach (others[k])
+      stream(others[k], 4);
+    wait_cycles(160);
+    if (grants_since(target, phase) != 8)
+      fail($sformatf("input %0d got %0d grants at a cap of 8 with the egress blocked", target, grants_since(target, phase)));
+
+    // the command, linked before the egress runs again
+    command = control_cell(control, opcode, target, value, 1);
+    offer(control, command);
+    drain_port(control, 100);
+    wait_cycles(16);
+    sent_reply = reply_at[control];
+    resumed = cycle;
+    set_ready(READY_ON, 1000);
+    deadline = cycle + 200;
+    waiting_for = $sformatf("the reply to opcode %0d with value %0d", opcode, value);
+    while (reply_at[control] == sent_reply)
+      tick();
+    deadline = NEVER;
+    drain(1500);
+
+    // the first grant that takes the target past eight, against the earliest and latest E
+    earliest = resumed + 12;
+    if (command.granted_at + 12 > earliest)
+      earliest = command.granted_at + 12;
+    passed = NEVER;
+    for (int k = log_q[GRANT][target].size() - 1; k >= 0; k--)
+      if (log_q[GRANT][target][k] > phase && count_low(target, log_q[GRANT][target][k]) >= 8)
+        passed = log_q[GRANT][target][k];
+    if (value == 0 || value == 1) begin
+      if (passed != NEVER)
+        fail($sformatf("input %0d passed a count of 8 in cycle %0d after opcode %0d with value %0d",
+                       target, passed, opcode, value));
+    end
+    else if (passed == NEVER || passed > reply_at[control] + 1)
+      fail($sformatf("input %0d did not pass a count of 8 by cycle %0d, E + 3 at the latest, after opcode %0d with value %0d",
+                     target, reply_at[control] + 1, opcode, value));
+    else if (passed < earliest + 3)
+      fail($sformatf("input %0d passed a count of 8 in cycle %0d, before cycle %0d, E + 3 at the earliest, after opcode %0d with value %0d",
+                     target, passed, earliest + 3, opcode, value));
+    if (passed != NEVER)
+      $display("driver_cap: opcode %0d with value %0d, input %0d past a count of 8 in cycle %0d, E + 3 within %0d to %0d",
+               opcode, value, target, passed, earliest + 3, reply_at[control] + 1);
+
+    // caps read back
+    if (opcode == 3) begin
+      read_all(control);
+    end
+    else begin
+      offer(control, control_cell(control, 2, target, 0, 2));
+      offer(control, control_cell(control, 2, others[0], 0, 3));
+      drain(300);
+    end
+  endtask
+
+  task automatic run_driver_cap();
+    int values [7] = '{385, 511, 512, 4095, 0, 1, POOL};
+
+    reset_for(4);
+    set_ready(READY_ON, 1000);
+    foreach (values[k])
+      write_cap(1, values[k]);
+    foreach (values[k])
+      write_cap(3, values[k]);
+    $display("driver_cap: %0d replies checked", replies_out);
+  endtask
+
   function automatic int queued();
     int sum;
     sum = 0;
@@ -2248,6 +2359,7 @@
       "reset_stream": slice_id = 4'd2;
       "read_window": slice_id = 4'd13;
       "every_cap": slice_id = 4'd7;
+      "driver_cap": slice_id = 4'd8;
       default: slice_id = 4'd9;
     endcase
     $display("test %s, seed %0d, period %0.3f ns, slice %0d", name, seed, period_ns, slice_id);
@@ -2313,6 +2425,10 @@
         cycle_limit = cycle + 20000;
         run_every_cap();
       end
+      "driver_cap": begin
+        cycle_limit = cycle + 16000;
+        run_driver_cap();
+      end
       default: fail($sformatf("unknown test %s", name));
     endcase
 
