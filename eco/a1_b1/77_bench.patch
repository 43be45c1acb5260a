diff --git a/tb/vse_tb.sv b/tb/vse_tb.sv
index 1434d15..312721a 100644
--- a/tb/vse_tb.sv
+++ b/tb/vse_tb.sv
@@ -593,8 +593,15 @@ module vse_tb;
   int col_resets = 0;
   int col_packet = 0;
   int col_beat = 0;
+  localparam int CHOICE_OUTCOMES = 8;
   int choice_end = 0;
   logic choice_skip = 1'b0;
+  int choice_number = 0;
+  int choice_first = 0;
+  int choice_outcomes = 0;
+  int choice_next [0:CHOICE_OUTCOMES-1];
+  int choice_stop [0:CHOICE_OUTCOMES-1];
+  logic [CHOICE_OUTCOMES-1:0] choice_live = '0;
 
   function automatic logic col_matches(input logic [175:0] expect_line);
     return col_tid == expect_line[165:160] && col_tuser == expect_line[155:144] && col_tkeep == expect_line[143:128] &&
@@ -605,7 +612,7 @@ module vse_tb;
   always @(posedge clk) begin
     logic [175:0] expect_line;
     int alternative;
-    int outcomes;
+    int taken;
     if (reset_count != col_resets) begin
       choice_end = 0;
       choice_skip = 1'b0;
@@ -626,39 +633,66 @@ module vse_tb;
           col_line = col_line + 1;
       end
 
-      // Where a record has several allowed outcomes, follow the one whose first beat this is. A record that
-      // matches none is counted, and its beats are passed over up to its marker.
+      // Where a record has several allowed outcomes, follow every outcome that its beats match so far, and leave
+      // the block when one of them ends. Outcomes may share their first packets. A record that matches none is
+      // counted, and its beats are passed over up to its marker.
       if (col_beat == 0 && choice_end == 0 && col_expect[col_line][168 + LINE_CHOICE]) begin
         choice_end = int'(col_expect[col_line][31:0]);
+        choice_outcomes = int'(col_expect[col_line][63:32]);
+        if (choice_outcomes > CHOICE_OUTCOMES)
+          fail($sformatf("col line %0d: %0d outcomes, the bench follows at most %0d", col_line, choice_outcomes,
+                         CHOICE_OUTCOMES));
         alternative = col_line + 1;
-        outcomes = 0;
-        while (alternative < choice_end && !col_matches(col_expect[alternative + 1])) begin
-          alternative = int'(col_expect[alternative][31:0]);
-          outcomes = outcomes + 1;
-        end
-        if (alternative < choice_end) begin
-          $display("bench: column packet %0d takes outcome %0d of %0d", col_packet, outcomes + 1,
-                   int'(col_expect[col_line][63:32]));
-          col_line = alternative + 1;
-        end else begin
-          $display("bench: column packet %0d, tid %0d user %03x bytes %s, is none of the %0d allowed outcomes",
-                   col_packet, col_tid, col_tuser, bytes_text(col_tdata, col_tkeep), outcomes);
-          choice_misses = choice_misses + 1;
-          choice_skip = 1'b1;
+        for (int k = 0; k < CHOICE_OUTCOMES; k++) begin
+          choice_live[k] = k < choice_outcomes;
+          if (k < choice_outcomes) begin
+            choice_next[k] = alternative + 1;
+            choice_stop[k] = int'(col_expect[alternative][31:0]);
+            alternative = choice_stop[k];
+          end
         end
+        choice_number = choice_number + 1;
+        choice_first = col_packet;
+        choice_skip = 1'b0;
       end
 
-      expect_line = col_expect[col_line];
-      if (choice_skip) begin
-        col_beat = col_tlast ? 0 : col_beat + 1;
-        if (col_tlast)
-          col_packet = col_packet + 1;
-        if (col_tid == 6'd63 && col_tlast) begin
+      if (choice_end != 0) begin
+        $display("bench: choice %0d, column packet %0d beat %0d: tid %0d user %03x last %0d bytes %s", choice_number,
+                 col_packet, col_beat, col_tid, col_tuser, col_tlast, bytes_text(col_tdata, col_tkeep));
+
+        // Step every outcome that this beat matches, and drop the rest
+        if (!choice_skip) begin
+          taken = 0;
+          for (int k = 0; k < CHOICE_OUTCOMES; k++) begin
+            if (choice_live[k] && choice_next[k] < choice_stop[k] && col_matches(col_expect[choice_next[k]]))
+              choice_next[k] = choice_next[k] + 1;
+            else
+              choice_live[k] = 1'b0;
+            if (choice_live[k] && choice_next[k] == choice_stop[k] && taken == 0)
+              taken = k + 1;
+          end
+          if (choice_live == '0) begin
+            $display("bench: choice %0d, column packets from %0d: none of the %0d allowed outcomes", choice_number,
+                     choice_first, choice_outcomes);
+            choice_misses = choice_misses + 1;
+            choice_skip = 1'b1;
+          end else if (taken != 0) begin
+            $display("bench: choice %0d, column packets %0d to %0d take outcome %0d of %0d", choice_number,
+                     choice_first, col_packet, taken, choice_outcomes);
+            col_line = choice_end;
+            choice_end = 0;
+          end
+        end
+        if (choice_skip && col_tid == 6'd63 && col_tlast) begin
           choice_skip = 1'b0;
           col_line = choice_end;
           choice_end = 0;
         end
+        col_beat = col_tlast ? 0 : col_beat + 1;
+        if (col_tlast)
+          col_packet = col_packet + 1;
       end else begin
+        expect_line = col_expect[col_line];
         if (expect_line[168 + LINE_END] || expect_line[168 + LINE_SEGMENT])
           fail($sformatf("col packet %0d beat %0d: no beat expected, seen tid %0d user %03x last %0d bytes %s",
                          col_packet, col_beat, col_tid, col_tuser, col_tlast, bytes_text(col_tdata, col_tkeep)));
@@ -673,12 +707,6 @@ module vse_tb;
           col_beat = 0;
         end
         col_line = col_line + 1;
-
-        // Leave the choice after the last line of the outcome taken
-        if (choice_end != 0 && (col_line == choice_end || col_expect[col_line][168 + LINE_CHOICE])) begin
-          col_line = choice_end;
-          choice_end = 0;
-        end
       end
       while (col_expect[col_line][168 + LINE_REWIND]) begin
         if (col_loop + 1 < int'(col_expect[col_line][63:32])) begin
diff --git a/tests/gen_cases.py b/tests/gen_cases.py
index 15f5c14..2edb31f 100644
--- a/tests/gen_cases.py
+++ b/tests/gen_cases.py
@@ -89,6 +89,9 @@ STIM_DEPTH = 32768
 VAR_DEPTH = 16384
 COL_DEPTH = 8192
 
+# Outcomes of one record that tb/vse_tb.sv follows at once
+CHOICE_OUTCOMES = 8
+
 
 class Obj:
     """An object with its fields in order, duplicates allowed."""
@@ -256,6 +259,7 @@ class Case:
     def choice(self, start, alternatives):
         """Column packets from start on that may come out as any one of the alternatives, each a list of packets"""
         assert all(item[0] == "packet" and not item[2] for item in self.model.col[start:])
+        assert len(alternatives) <= CHOICE_OUTCOMES
         del self.model.col[start:]
         self.model.col.append(("choice", alternatives))
 
@@ -915,6 +919,13 @@ def case_shredding(revision="A"):
         case.apb_write(vm.ADDR_SCHEMA + 8 * index, 0)
         case.apb_write(vm.ADDR_SCHEMA + 8 * index + 4, 0)
     schema_move_section(case)
+
+    # Kind changes of an entry whose array or object is open
+    case.drain()
+    for index in range(16):
+        case.apb_write(vm.ADDR_SCHEMA + 8 * index, 0)
+        case.apb_write(vm.ADDR_SCHEMA + 8 * index + 4, 0)
+    schema_kind_section(case)
     case.finish()
     return case
 
@@ -2079,11 +2090,135 @@ def case_schema_move(revision="A"):
     return case
 
 
+# A write of entry 2's first word that changes only its kind, made while the input rests inside the array or
+# object that entry 2 opened. Entry 5 is an integer leaf below entry 2 where a case names it, and entry 9 an
+# integer leaf below the root.
+SCHEMA_KIND_NODE = 2
+SCHEMA_KIND_LEAF = (5, "y")
+SCHEMA_KIND_TAIL = (9, "tail")
+SCHEMA_KIND_IDLE_CYCLES = (20, 80)
+
+
+def schema_kind_record(case, name, kinds, leaf, first, rest, outcomes):
+    """Run one record on a table of entry 2 with the first of kinds, entry 9 and entry 5 where leaf is set, write
+    entry 2 with the second kind between first and rest, and hold the column output to the outcomes. The first
+    outcome is that of the old table throughout."""
+    model = case.model
+    node_addr = vm.ADDR_SCHEMA + 8 * SCHEMA_KIND_NODE
+    leaf_index, leaf_name = SCHEMA_KIND_LEAF
+    tail_index, tail_name = SCHEMA_KIND_TAIL
+    old_kind, new_kind = kinds
+    entries = {SCHEMA_KIND_NODE: (name, old_kind, vm.ROOT), tail_index: (tail_name, vm.LEAF, vm.ROOT)}
+    if leaf:
+        entries[leaf_index] = (leaf_name, vm.LEAF, SCHEMA_KIND_NODE)
+
+    # Write the named entries and clear the others of the section
+    case.drain()
+    for index in (SCHEMA_KIND_NODE, leaf_index, tail_index):
+        word, hash_word = 0, 0
+        if index in entries:
+            entry_name, kind, parent = entries[index]
+            word = schema_word(True, kind, 0, parent, entry_name)
+            hash_word = vm.crc32c(entry_name.encode())
+        case.apb_write(vm.ADDR_SCHEMA + 8 * index, word)
+        case.apb_write(vm.ADDR_SCHEMA + 8 * index + 4, hash_word)
+    case.drain()
+
+    # Send the first part, rest with tok_tvalid low, change the kind, and send the rest
+    col_start = len(model.col)
+    first()
+    case.idle(case.rng.randint(*SCHEMA_KIND_IDLE_CYCLES))
+    case.apb_write(node_addr, schema_word(True, new_kind, 0, vm.ROOT, name))
+    case.idle(case.rng.randint(*SCHEMA_KIND_IDLE_CYCLES))
+    rest()
+
+    # Hold the model, which keeps the table of the RECORD beat, to the old table's outcome
+    packets = [item[1] for item in model.col[col_start:]]
+    assert packets == outcomes[0], packets
+    case.choice(col_start, outcomes)
+
+
+def schema_kind_section(case):
+    node = SCHEMA_KIND_NODE
+    leaf = SCHEMA_KIND_LEAF[0]
+    commit = vm.marker_packet(vm.MARKER_COMMIT)
+    tail = vm.value_packet(SCHEMA_KIND_TAIL[0], 0, 1, vm.INT, 5)
+
+    def array_open():
+        case.beat(vm.RECORD)
+        case.fields(Obj(("pre", 0)))
+        case.chunks(vm.KEY, b"arr")
+        case.beat(vm.ARRAY)
+        case.value(4)
+
+    def array_rest():
+        case.value(None)
+        case.value(7)
+        case.beat(vm.ARRAY_END)
+        case.fields(Obj(("tail", 5)))
+        case.beat(vm.OBJECT_END, last=True)
+
+    def object_open():
+        case.beat(vm.RECORD)
+        case.fields(Obj(("pre", 0)))
+        case.chunks(vm.KEY, b"obj")
+        case.beat(vm.OBJECT)
+        case.fields(Obj(("y", 1)))
+
+    def object_rest():
+        case.beat(vm.OBJECT_END)
+        case.fields(Obj(("tail", 5)))
+        case.beat(vm.OBJECT_END, last=True)
+
+    # Leaf array to array of objects: the old table, the new one after the NULL, or the new one from the NULL on
+    four = vm.value_packet(node, 0, 2, vm.INT, 4)
+    schema_kind_record(case, "arr", (vm.LEAF_ARRAY, vm.OBJECT_ARRAY), False, array_open, array_rest, [
+        [four] + vm.null_packets([(node, 1, 1)]) + [vm.value_packet(node, 1, 2, vm.INT, 7), tail, commit],
+        [four] + vm.null_packets([(node, 1, 1)]) + [tail, commit],
+        [four, tail, commit],
+    ])
+
+    # Array of objects to leaf array: the old table, the new one from the NULL on, the new one after the NULL, or
+    # the new one after the 7, where the root's close finds column 2 a leaf with no entry in the record
+    schema_kind_record(case, "arr", (vm.OBJECT_ARRAY, vm.LEAF_ARRAY), False, array_open, array_rest, [
+        [tail, commit],
+        vm.null_packets([(node, 0, 1)]) + [vm.value_packet(node, 1, 2, vm.INT, 7), tail, commit],
+        [vm.value_packet(node, 0, 2, vm.INT, 7), tail, commit],
+        [tail] + vm.null_packets([(node, 0, 0)]) + [commit],
+    ])
+
+    # Object to leaf: the old table, or the new one from the object's close on, where the object is a value in a
+    # leaf's place and column 2 a leaf below the root
+    one = vm.value_packet(leaf, 0, 2, vm.INT, 1)
+    schema_kind_record(case, "obj", (vm.NODE_OBJECT, vm.LEAF), True, object_open, object_rest, [
+        [one, tail, commit],
+        [one, tail] + vm.null_packets([(node, 0, 0)]) + [commit],
+    ])
+
+    # Leaf to object. While entry 2 is a leaf, column 5 is no column below the root, so the old table gives the
+    # root's close a null for column 2 alone. From the object's close on, the new table makes the object a
+    # matched kind 1 value, and column 5 had no entry inside it, as y matched nothing when it came. A later
+    # boundary leaves the object unmatched and column 2 no leaf.
+    schema_kind_record(case, "obj", (vm.LEAF, vm.NODE_OBJECT), True, object_open, object_rest, [
+        [tail] + vm.null_packets([(node, 0, 0)]) + [commit],
+        vm.null_packets([(leaf, 0, 1)]) + [tail, commit],
+        [tail] + vm.null_packets([(leaf, 0, 0)]) + [commit],
+    ])
+
+
+def case_schema_kind(revision="A"):
+    case = Case("schema_kind", 1919, revision=revision)
+    schema_kind_section(case)
+    case.finish()
+    return case
+
+
 CASES = [case_workload, case_dictionary, case_nesting, case_shredding, case_batches, case_limits,
          case_backpressure, case_registers, case_core_reset, case_apb_reset, case_tokens]
 
 # Cases of the faults that revisions A1 and B1 mend
-CASES += [case_long_hit, case_apb_reset_held, case_schema_boundary, case_long_hit_run, case_schema_move]
+CASES += [case_long_hit, case_apb_reset_held, case_schema_boundary, case_long_hit_run, case_schema_move,
+          case_schema_kind]
 
 # Cases whose expected streams are those of revision B, each also written for revision A on the same stimulus
 CASES_B = [case_fourth_probe]
