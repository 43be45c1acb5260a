--- a/tb/vse_tb.sv
+++ b/tb/vse_tb.sv
@@ -54,6 +54,14 @@
   localparam int LINE_REWIND = 2;
   localparam int LINE_END = 3;
   localparam int LINE_OPTIONAL = 4;
+  localparam int LINE_CHECKED = 5;
+  localparam int LINE_NOTE = 6;
+
+  localparam logic [1:0] FRAME_RECORD = 2'd0;
+  localparam logic [1:0] FRAME_METADATA = 2'd1;
+  localparam logic [1:0] FRAME_ERROR = 2'd2;
+  localparam int FRAME_BYTES = 16384;
+  localparam int SECTION_NAMES = 1024;
 
   localparam logic [3:0] TOKEN_RECORD = 4'd0;
   localparam logic [3:0] TOKEN_OBJECT_END = 4'd2;
@@ -297,14 +305,183 @@
     end
   end
 
-  // Variant output check
+  // Variant output position
   int var_line = 0;
   int var_loop = 0;
   int var_resets = 0;
   int var_frame = 0;
   int var_beat = 0;
+
+  // Frame bytes, kept for the frame checks
+  logic [7:0] frame_data [0:FRAME_BYTES-1];
+  int frame_length = 0;
+
+  // Checked sections: frames judged by the keys that each one holds, and by the model's bytes where exact
+  logic section_active = 1'b0;
+  logic section_exact = 1'b0;
+  int section_frames = 0;
+  int section_metadata = 0;
+  int section_note = 0;
+  int section_expect = 0;
+  int section_end = 0;
+  int name_id [0:SECTION_NAMES-1];
+  int id_name [0:SECTION_NAMES-1];
+  int batch_names = 0;
+
+  function automatic int frame_byte(input int index);
+    return index < frame_length ? int'(frame_data[index]) : -1;
+  endfunction
+
+  task automatic start_batch();
+    for (int i = 0; i < SECTION_NAMES; i++) begin
+      name_id[i] = -1;
+      id_name[i] = -1;
+    end
+    batch_names = 0;
+  endtask
+
+  task automatic start_section(input int line);
+    logic [127:0] header;
+    header = var_expect[line][127:0];
+    section_active = 1'b1;
+    section_frames = int'(header[31:0]);
+    section_metadata = int'(header[63:32]);
+    section_note = line + 1;
+    section_expect = line + 1 + int'(header[95:64]);
+    section_end = section_expect + int'(header[127:96]);
+    section_exact = header[127:96] != 0;
+    start_batch();
+  endtask
+
+  // Every metadata frame: names in strictly rising order, so each once, and a remap that is a permutation
+  task automatic check_metadata();
+    int count;
+    int position;
+    int previous;
+    int previous_length;
+    int length;
+    int order;
+    int final_id;
+    logic [SECTION_NAMES-1:0] taken;
+    if (frame_length < 3 || (frame_data[0] != 8'd1 && frame_data[0] != 8'd2))
+      fail($sformatf("metadata frame %0d: %0d bytes, width byte %0d", var_frame, frame_length, frame_byte(0)));
+    count = int'({frame_data[2], frame_data[1]});
+    position = 3;
+    previous = -1;
+    previous_length = 0;
+    for (int i = 0; i < count; i++) begin
+      length = frame_byte(position);
+      if (length < 1 || position + 1 + length > frame_length)
+        fail($sformatf("metadata frame %0d: name %0d of %0d runs past the frame", var_frame, i, count));
+      if (previous >= 0) begin
+        order = 0;
+        for (int k = 0; k < length && k < previous_length && order == 0; k++) begin
+          if (frame_data[previous + 1 + k] != frame_data[position + 1 + k])
+            order = frame_data[previous + 1 + k] < frame_data[position + 1 + k] ? 1 : -1;
+        end
+        if (order == 0)
+          order = previous_length < length ? 1 : -1;
+        if (order < 0)
+          fail($sformatf("metadata frame %0d: name %0d (%0d bytes) %s name %0d", var_frame, i, length,
+                         previous_length == length ? "repeats or sorts before" : "sorts before", i - 1));
+      end
+      previous = position;
+      previous_length = length;
+      position = position + 1 + length;
+    end
+    if (position + 2 * count != frame_length)
+      fail($sformatf("metadata frame %0d: %0d names and %0d bytes", var_frame, count, frame_length));
+    taken = '0;
+    for (int i = 0; i < count; i++) begin
+      final_id = int'({frame_data[position + 2 * i + 1], frame_data[position + 2 * i]});
+      if (final_id >= count || final_id >= SECTION_NAMES || taken[final_id])
+        fail($sformatf("metadata frame %0d: provisional ID %0d has final ID %0d of %0d, taken twice or out of range",
+                       var_frame, i, final_id, count));
+      taken[final_id] = 1'b1;
+    end
+    if (section_active) begin
+      if (count != batch_names)
+        fail($sformatf("metadata frame %0d: %0d names, and the batch's records hold %0d", var_frame, count, batch_names));
+      if (section_metadata == 0)
+        fail($sformatf("metadata frame %0d: more metadata frames than the checked section allows", var_frame));
+      section_metadata = section_metadata - 1;
+      start_batch();
+    end
+  endtask
+
+  // A record or error frame of a checked section: its kind, drop reason and field IDs against its keys.
+  // A new name takes the next provisional ID, and every later key of that name in the batch carries it.
+  task automatic check_keys();
+    logic [159:0] note;
+    int width;
+    int count;
+    int position;
+    int field;
+    int name;
+    int id;
+    logic last;
+    note = var_expect[section_note];
+    if (section_frames == 0 || !note[152 + LINE_NOTE])
+      fail($sformatf("frame %0d, kind %0d: more record frames than the checked section holds", var_frame, var_tuser));
+    if (var_tuser != note[145:144])
+      fail($sformatf("frame %0d: kind %0d, expected kind %0d", var_frame, var_tuser, note[145:144]));
+    width = 0;
+    count = 0;
+    position = 0;
+    if (var_tuser == FRAME_ERROR) begin
+      if (frame_length != 1 || frame_data[0] != note[143:136])
+        fail($sformatf("error frame %0d: reason %0d, expected %0d", var_frame, frame_byte(0), note[143:136]));
+    end else begin
+      if (frame_data[0][1:0] != 2'd2)
+        fail($sformatf("record frame %0d: header byte %02x is not an object's", var_frame, frame_data[0]));
+      width = int'(frame_data[0][5:4]) + 1;
+      if (frame_data[0][6]) begin
+        count = int'({frame_data[4], frame_data[3], frame_data[2], frame_data[1]});
+        position = 5;
+      end else begin
+        count = int'(frame_data[1]);
+        position = 2;
+      end
+    end
+    field = 0;
+    last = 1'b0;
+    while (!last) begin
+      note = var_expect[section_note];
+      for (int k = 0; k < int'(note[135:128]); k++) begin
+        name = int'(note[16 * k +: 16]);
+        id = batch_names;
+        if (var_tuser == FRAME_RECORD) begin
+          if (field >= count)
+            fail($sformatf("record frame %0d: %0d fields, and the record has more keys", var_frame, count));
+          id = frame_byte(position + width * field);
+          if (width == 2)
+            id = id | (frame_byte(position + 2 * field + 1) << 8);
+          field = field + 1;
+        end
+        if (name_id[name] < 0) begin
+          if (id != batch_names || id_name[id] >= 0)
+            fail($sformatf("record frame %0d: new name %0d of the batch has ID %0d, expected %0d", var_frame, name, id,
+                           batch_names));
+          name_id[name] = id;
+          id_name[id] = name;
+          batch_names = batch_names + 1;
+        end else if (id != name_id[name]) begin
+          fail($sformatf("record frame %0d: a key of name %0d carries ID %0d, and ID %0d earlier in the batch",
+                         var_frame, name, id, name_id[name]));
+        end
+      end
+      last = note[152 + LINE_LAST];
+      section_note = section_note + 1;
+    end
+    if (var_tuser == FRAME_RECORD && field != count)
+      fail($sformatf("record frame %0d: %0d fields, and the record has %0d keys", var_frame, count, field));
+    section_frames = section_frames - 1;
+  endtask
+
+  // Variant output check
   always @(posedge clk) begin
     logic [159:0] expect_line;
+    logic compared;
     if (reset_count != var_resets) begin
       while (!var_expect[var_line][152 + LINE_SEGMENT] && !var_expect[var_line][152 + LINE_END])
         var_line = var_line + 1;
@@ -312,17 +489,38 @@
         var_line = var_line + 1;
       var_loop = 0;
       var_beat = 0;
+      frame_length = 0;
       var_resets = reset_count;
     end
     if (reset_count > 0 && rst_n && var_tvalid && var_tready) begin
       activity = activity + 1;
-      expect_line = var_expect[var_line];
-      if (expect_line[152 + LINE_END] || expect_line[152 + LINE_SEGMENT])
+      if (!section_active && var_expect[var_line][152 + LINE_CHECKED])
+        start_section(var_line);
+
+      // Judge a whole frame first, so that a broken rule is named ahead of the bytes that show it
+      for (int i = 0; i < 16; i++) begin
+        if (var_tkeep[i] && frame_length < FRAME_BYTES) begin
+          frame_data[frame_length] = var_tdata[8 * i +: 8];
+          frame_length = frame_length + 1;
+        end
+      end
+      if (var_tlast) begin
+        if (var_tuser == FRAME_METADATA)
+          check_metadata();
+        else if (section_active && var_tuser != 2'd3)
+          check_keys();
+      end
+
+      // Compare with the model's beat, unless a checked section leaves the frames free
+      compared = !section_active || section_exact;
+      expect_line = var_expect[section_active ? section_expect : var_line];
+      if (compared && (expect_line[152 + LINE_END] || expect_line[152 + LINE_SEGMENT] ||
+                       (section_active && section_expect >= section_end)))
         fail($sformatf("var frame %0d beat %0d: no beat expected, seen kind %0d last %0d bytes %s", var_frame,
                        var_beat, var_tuser, var_tlast, bytes_text(var_tdata, var_tkeep)));
-      if (var_tuser != expect_line[145:144] || var_tkeep != expect_line[143:128] ||
-          var_tlast != expect_line[152 + LINE_LAST] ||
-          kept(var_tdata, var_tkeep) != kept(expect_line[127:0], expect_line[143:128]))
+      if (compared && (var_tuser != expect_line[145:144] || var_tkeep != expect_line[143:128] ||
+                       var_tlast != expect_line[152 + LINE_LAST] ||
+                       kept(var_tdata, var_tkeep) != kept(expect_line[127:0], expect_line[143:128])))
         fail($sformatf("var frame %0d beat %0d: expected kind %0d last %0d bytes %s, seen kind %0d last %0d bytes %s",
                        var_frame, var_beat, expect_line[145:144], expect_line[152 + LINE_LAST],
                        bytes_text(expect_line[127:0], expect_line[143:128]), var_tuser, var_tlast,
@@ -331,17 +529,33 @@
       if (var_tlast) begin
         var_frame = var_frame + 1;
         var_beat = 0;
+        frame_length = 0;
         if (var_tuser == 2'd1 && batches_pending > 0)
           batches_pending = batches_pending - 1;
       end
-      var_line = var_line + 1;
-      while (var_expect[var_line][152 + LINE_REWIND]) begin
-        if (var_loop + 1 < int'(var_expect[var_line][63:32])) begin
-          var_loop = var_loop + 1;
-          var_line = int'(var_expect[var_line][31:0]);
-        end else begin
-          var_loop = 0;
-          var_line = var_line + 1;
+
+      // Leave a checked section after its last frame, or step to the next expected beat
+      if (section_active) begin
+        if (section_exact)
+          section_expect = section_expect + 1;
+        if (var_tlast && section_frames == 0 && section_metadata == 0) begin
+          if (section_exact && section_expect != section_end)
+            fail($sformatf("var frame %0d: the checked section ends before the model's frames", var_frame));
+          section_active = 1'b0;
+          var_line = section_end;
+        end
+      end else begin
+        var_line = var_line + 1;
+      end
+      if (!section_active) begin
+        while (var_expect[var_line][152 + LINE_REWIND]) begin
+          if (var_loop + 1 < int'(var_expect[var_line][63:32])) begin
+            var_loop = var_loop + 1;
+            var_line = int'(var_expect[var_line][31:0]);
+          end else begin
+            var_loop = 0;
+            var_line = var_line + 1;
+          end
         end
       end
     end
@@ -781,6 +995,15 @@
     $finish;
   endtask
 
+  // Folder of a file's path, so that the bench finds the cases beside its own folder. A copy of the bench
+  // then reads its own copy of the cases from wherever it runs.
+  function automatic string folder(input string path);
+    for (int i = path.len() - 1; i >= 0; i--)
+      if (path[i] == "/")
+        return path.substr(0, i - 1);
+    return ".";
+  endfunction
+
   initial begin
     string stem;
     if (!$value$plusargs("test=%s", test_name)) begin
@@ -790,7 +1013,7 @@
     void'($value$plusargs("seed=%d", seed));
     void'($value$plusargs("period_ns=%f", period_ns));
     ready_state = 32'h1234_5678 ^ seed;
-    stem = {"tests/cases/", test_name};
+    stem = {folder(`__FILE__), "/../tests/cases/", test_name};
     $readmemh({stem, "_stim.hex"}, stim);
     $readmemh({stem, "_var.hex"}, var_expect);
     $readmemh({stem, "_col.hex"}, col_expect);
--- a/tests/gen_cases.py
+++ b/tests/gen_cases.py
@@ -52,6 +52,9 @@
 
 # Input waits of a key that needs more than one probe: one lap of the probe ring for each further probe
 PROBE_LAP_CYCLES = 6
+
+# A key that spills right behind a hit waits for the hit's name compare, one lap more (design review V4)
+SPILL_HOLD_CYCLES = PROBE_LAP_CYCLES
 LONG_INSERT_WAIT_LIMIT = 16
 NEW_AFTER_HIT_WAIT_LIMIT = 8
 
@@ -64,6 +67,8 @@
 LINE_REWIND = 0x04
 LINE_END = 0x08
 LINE_OPTIONAL = 0x10
+LINE_CHECKED = 0x20
+LINE_NOTE = 0x40
 
 RESET_NS = 40
 SCHEMA_ENTRIES = 16
@@ -256,6 +261,20 @@
         self.model.var.append(("rewind", var_start, count))
         self.model.col.append(("rewind", col_start, count))
 
+    def checked(self, body, exact=False):
+        """Frames that the bench judges by the names of the keys that each one holds, and by the model's bytes
+        where exact. The body gives each record's frame kind, drop reason and the keys that reach the dictionary."""
+        start = len(self.model.var)
+        assert self.model.var[start - 1][:2] == ("frame", vm.FRAME_METADATA)
+        frames = []
+        body(frames)
+        items = self.model.var[start:]
+        assert all(item[0] == "frame" for item in items)
+        kinds = [item[1] for item in items if item[1] != vm.FRAME_METADATA]
+        assert kinds == [kind for kind, _, _ in frames], (kinds, frames)
+        del self.model.var[start:]
+        self.model.var.append(("checked", frames, len(items) - len(kinds), items if exact else []))
+
     def finish(self):
         self.drain()
         for addr in (vm.ADDR_RECORDS, vm.ADDR_DROPPED, vm.ADDR_BATCHES, vm.ADDR_NAMES,
@@ -283,6 +302,37 @@
         }
 
 
+def frame_lines(kind, frame):
+    lines = []
+    for start in range(0, len(frame), 16):
+        chunk = frame[start:start + 16]
+        last = start + 16 >= len(frame)
+        lines.append("%02x%02x%04x%032x" % (LINE_LAST if last else 0, kind, (1 << len(chunk)) - 1,
+                                            int.from_bytes(chunk, "little")))
+    return lines
+
+
+def checked_lines(frames, metadata, exact):
+    """A header, then each frame's keys as name numbers, eight a line, then the model's frames where exact."""
+    numbers = {}
+    notes = []
+    for kind, reason, names in frames:
+        keys = [numbers.setdefault(name, len(numbers)) for name in names]
+        groups = [keys[i:i + 8] for i in range(0, len(keys), 8)] or [[]]
+        for index, group in enumerate(groups):
+            flags = LINE_NOTE | (LINE_LAST if index == len(groups) - 1 else 0)
+            data = sum(number << (16 * k) for k, number in enumerate(group))
+            notes.append("%02x%02x%04x%032x" % (flags, kind, (reason << 8) | len(group), data))
+    assert len(numbers) <= 1024
+    expected = [line for _, kind, frame in exact for line in frame_lines(kind, frame)]
+    header = (len(expected) << 96) | (len(notes) << 64) | (metadata << 32) | len(frames)
+    return ["%02x%02x%04x%032x" % (LINE_CHECKED, 0, 0, header)] + notes + expected
+
+
+def frame_count(items):
+    return sum(1 if item[0] == "frame" else len(item[1]) + item[2] for item in items if item[0] in ("frame", "checked"))
+
+
 def render_var(items):
     lines = []
     starts = []
@@ -292,13 +342,10 @@
             lines.append("%02x%02x%04x%032x" % (LINE_SEGMENT, 0, 0, 0))
         elif item[0] == "rewind":
             lines.append((LINE_REWIND, item[1], item[2]))
+        elif item[0] == "checked":
+            lines += checked_lines(*item[1:])
         else:
-            _, kind, frame = item
-            for start in range(0, len(frame), 16):
-                chunk = frame[start:start + 16]
-                last = start + 16 >= len(frame)
-                lines.append("%02x%02x%04x%032x" % (LINE_LAST if last else 0, kind, (1 << len(chunk)) - 1,
-                                                    int.from_bytes(chunk, "little")))
+            lines += frame_lines(item[1], item[2])
     starts.append(len(lines))
     lines.append("%02x%02x%04x%032x" % (LINE_END, 0, 0, 0))
     for i, line in enumerate(lines):
@@ -602,7 +649,8 @@
     case.record(Obj((spaced[0], 5), (reused, 6)))
 
     # Hits at the first, second and third probe, one at a time between names that hit at once. The crowded
-    # rows hold names of one and of two beats, so that both hashes decide where the names go.
+    # rows hold names of one and of two beats, so that both hashes decide where the names go. Each key that
+    # spills follows a hit, so its first spill waits a lap for that hit's name compare.
     case.flush_token()
     used = set()
     crowded = [name_at_row(rng, 0x10, used) for _ in range(3)] + [name_at_row(rng, 0x10, used, 17, 32)]
@@ -613,7 +661,7 @@
     case.drain()
     hits = crowded[:3] + crowded[4:9]
     depths = probe_depths(crowded)[:3] + probe_depths(crowded)[4:9]
-    waits = sum(PROBE_LAP_CYCLES * (depth - 1) + 1 for depth in depths if depth > 1)
+    waits = sum(PROBE_LAP_CYCLES * (depth - 1) + 1 + SPILL_HOLD_CYCLES for depth in depths if depth > 1)
     slack = sum(1 for depth in depths if depth > 1)
     case.measure(True, MEASURE_WAITS)
     for i, name in enumerate(hits):
@@ -632,6 +680,10 @@
     case.record(Obj(*[(n, 1) for pair in zip(quiet[:20], fresh[:20]) for n in pair]))
     case.record(Obj(*[(n, 2) for i in range(10) for n in (quiet[2 * i], quiet[2 * i + 1], fresh[20 + i])]))
     case.measure(False, MEASURE_WAITS, 0, 30 * NEW_AFTER_HIT_WAIT_LIMIT, WAITS_NEW_AFTER_HIT)
+
+    # Design review V4: a flush swept over the spill, the marks, no space and paced records
+    spill_cases(case, SPILL_OFFSETS, name_mark=True, no_space=True, byte_mark=True,
+                paced=[(SPILL_PACED_FILLERS, True), (SPILL_PACED_UNHELD_FILLERS, False)])
     case.finish()
     return case
 
@@ -1409,20 +1461,232 @@
         case.drain()
         case.apb_check(vm.ADDR_DROPPED)
     case.apb_write(vm.ADDR_BYTE_MARK, vm.BYTE_MARK_RESET)
+
+    # Design review V4: the older key's fourth probe arms the end while the younger key has spilled
+    spill_cases(case, fourth_probe=True)
     case.finish()
     return case
 
 
+# Design review V4: a key that spills from a full row while an older key waits for its name compare. If that
+# compare fails and the older key's insert arms a batch end, the end must still find the younger key in its
+# first row. Most cases end a record at the older key with the RECORD token of the next, which drops the record
+# and brings the older key, its record's end, the next record's start and the younger key to the dictionary
+# back to back. The paced cases bring them to the probe decision back to back from well-formed records.
+SPILL_NAME_MARK = 6
+SPILL_OLDER_LENGTH = 10
+
+# Flush sweep: the CTRL.FLUSH write starts on the first pclk edge after a delay from a sync, and a pad array of
+# this many beats less the offset puts its pulse at the dictionary that many cycles after the older key
+SPILL_WRITE_DELAY_NS = 30
+SPILL_PAD_BASE = 34
+SPILL_OFFSETS = range(1, 11)
+
+# Paced cases: one-field records ahead of R1, which the serializer takes one per 9 cycles. Twelve of them with
+# the column output held from the end of R0 and released after the wait, or fourteen with no backpressure,
+# stall the input while the older key waits a lap behind K_prev, so that its record end enters the probe ring
+# right behind it.
+SPILL_PACED_FILLERS = 12
+SPILL_PACED_HOLD_NS = 400
+SPILL_PACED_UNHELD_FILLERS = 14
+
+
+class Spill:
+    """The names of one case: the twin T, inserted first, the older key of T's CRC-32 and length, four names
+    that fill the younger key's row, and the younger key. Rows holds further names inserted before the older key."""
+
+    def __init__(self, rng, used, older_row, younger_row, rows=()):
+        self.older = name_at_row(rng, older_row, used, SPILL_OLDER_LENGTH, SPILL_OLDER_LENGTH)
+        self.twin = crc_twin(self.older, 4)
+        assert self.twin not in used
+        used.add(self.twin)
+        self.others = [name_at_row(rng, r, used) for r, count in rows for _ in range(count)]
+        self.crowd = [name_at_row(rng, younger_row, used) for _ in range(4)]
+        self.younger = name_at_row(rng, younger_row, used)
+
+
+def spill_records(case, spill, frames, pad=0, reason=vm.REASON_TOKEN, arm=None, before=None):
+    """R0 puts T in the older key's row and fills the younger key's. The older key ends R1, cut off by the
+    RECORD token of R2, whose first key is the younger key. R3 holds the younger key's name again, and a FLUSH
+    token ends the batch."""
+    keys = [spill.twin] + spill.others + spill.crowd
+    case.record(Obj(*[(name, i) for i, name in enumerate(keys)]))
+    frames.append((vm.FRAME_RECORD, 0, keys))
+    if before:
+        case.wait_ns(200)
+        before()
+    case.beat(vm.RECORD)
+    keys = []
+    if pad:
+        case.fields(Obj((b"pad", [None] * pad)))
+        keys.append(b"pad")
+    case.chunks(vm.KEY, spill.older)
+    if arm:
+        arm()
+    if reason != vm.REASON_SPACE:
+        keys.append(spill.older)
+    frames.append((vm.FRAME_ERROR, reason, keys))
+    case.beat(vm.RECORD)
+    case.fields(Obj((spill.younger, 1)))
+    case.beat(vm.OBJECT_END, last=True)
+    frames.append((vm.FRAME_RECORD, 0, [spill.younger]))
+    case.record(Obj((spill.younger, 2)))
+    frames.append((vm.FRAME_RECORD, 0, [spill.younger]))
+    case.flush_token()
+
+
+def spill_start(case):
+    # Start from an empty dictionary with the input idle
+    case.flush_token()
+    case.drain()
+    case.wait_ns(400)
+
+
+def spill_flush(case, spill, offset):
+    """A CTRL.FLUSH write whose pulse reaches the dictionary offset cycles after the older key. Which record's
+    end takes the batch end is free, so the bench judges the frames by their keys alone."""
+    def write():
+        case.sync()
+        case.wait_ns(SPILL_WRITE_DELAY_NS, concurrent=True)
+        case.command(OP_APB_WRITE, FLAG_CONCURRENT, vm.ADDR_CTRL, 1)
+
+    spill_start(case)
+    case.checked(lambda frames: spill_records(case, spill, frames, pad=SPILL_PAD_BASE - offset, before=write,
+                                              arm=lambda: case.model.apb_write(vm.ADDR_CTRL, 1)))
+
+
+def spill_name_mark(case, spill):
+    """The older key is the sixth name with NAME_MARK at 6, so its insert arms the end of R1"""
+    spill_start(case)
+    case.apb_write(vm.ADDR_NAME_MARK, SPILL_NAME_MARK)
+    case.flush_token()
+    case.drain()
+    case.checked(lambda frames: spill_records(case, spill, frames), exact=True)
+    case.drain()
+    case.apb_write(vm.ADDR_NAME_MARK, vm.NAME_MARK_RESET)
+
+
+def spill_byte_mark(case, spill):
+    """BYTE_MARK at the name bytes of R0 and the older key, so that the older key's insert arms the end of R1"""
+    spill_start(case)
+    case.apb_write(vm.ADDR_BYTE_MARK, len(spill.twin) + sum(len(n) for n in spill.crowd) + SPILL_OLDER_LENGTH)
+    case.checked(lambda frames: spill_records(case, spill, frames), exact=True)
+    case.drain()
+    case.apb_write(vm.ADDR_BYTE_MARK, vm.BYTE_MARK_RESET)
+
+
+def spill_paced(case, spill, previous, fillers, hold):
+    """Well-formed records only. R0 puts T in the older key's row, fills the younger key's row and the row of
+    K_prev, which goes in at its second probe. Records of T alone follow. R1 holds K_prev, which spills once, and
+    then the older key, which goes round the probe ring once behind it. R2 and R3 hold the younger key's name.
+    The older key is the eleventh name with NAME_MARK at 11, so its insert arms the end of R1."""
+    spill_start(case)
+    keys = [spill.twin] + spill.others + spill.crowd + [previous]
+    case.apb_write(vm.ADDR_NAME_MARK, len(keys) + 1)
+    case.flush_token()
+    case.drain()
+
+    def body(frames):
+        case.record(Obj(*[(name, i) for i, name in enumerate(keys)]))
+        frames.append((vm.FRAME_RECORD, 0, keys))
+        if hold:
+            case.ready(100, 0)
+            case.sync()
+            case.wait_ns(SPILL_PACED_HOLD_NS, concurrent=True)
+            case.command(OP_READY, FLAG_CONCURRENT, 100, 100)
+        for i in range(fillers):
+            case.record(Obj((spill.twin, i)))
+            frames.append((vm.FRAME_RECORD, 0, [spill.twin]))
+        case.record(Obj((previous, 1), (spill.older, 3)))
+        frames.append((vm.FRAME_RECORD, 0, [previous, spill.older]))
+        case.record(Obj((spill.younger, 1)))
+        frames.append((vm.FRAME_RECORD, 0, [spill.younger]))
+        case.record(Obj((spill.younger, 2)))
+        frames.append((vm.FRAME_RECORD, 0, [spill.younger]))
+        case.flush_token()
+
+    case.checked(body, exact=True)
+    case.drain()
+    case.apb_write(vm.ADDR_NAME_MARK, vm.NAME_MARK_RESET)
+
+
+def spill_no_space(case, spill, rng, used):
+    """The name store is 3 bytes short of the older key, so its record is dropped for space, which arms the end"""
+    spill_start(case)
+    case.apb_write(vm.ADDR_BYTE_MARK, vm.BYTE_CAPACITY)
+    wanted = vm.BYTE_CAPACITY - SPILL_OLDER_LENGTH + 3 - len(spill.twin) - sum(len(n) for n in spill.crowd)
+    lengths = [255] * (wanted // 255) + ([wanted % 255] if wanted % 255 else [])
+    avoid = [row(spill.older), row(spill.younger), row(spill.younger) + 1]
+    filler = [long_padding(rng, length, avoid, used) for length in lengths]
+
+    def body(frames):
+        for part in range(0, len(filler), 8):
+            case.record(Obj(*[(name, 1) for name in filler[part:part + 8]]))
+            frames.append((vm.FRAME_RECORD, 0, filler[part:part + 8]))
+        spill_records(case, spill, frames, reason=vm.REASON_SPACE)
+
+    case.checked(body, exact=True)
+    case.drain()
+    case.apb_write(vm.ADDR_BYTE_MARK, vm.BYTE_MARK_RESET)
+
+
+def spill_fourth_probe(case, spill):
+    """The older key's rows are full, so that after its failed compare it goes in at its fourth probe, which
+    arms the end in revision B and nothing in revision A"""
+    spill_start(case)
+    case.checked(lambda frames: spill_records(case, spill, frames), exact=True)
+
+
+def spill_cases(case, offsets=(), name_mark=False, no_space=False, fourth_probe=False, byte_mark=False,
+                paced=()):
+    rng = case.rng
+    used = set()
+    for offset in offsets:
+        spill_flush(case, Spill(rng, used, 0x10, 0x20), offset)
+    if name_mark:
+        spill_name_mark(case, Spill(rng, used, 0x30, 0x40))
+    if byte_mark:
+        spill_byte_mark(case, Spill(rng, used, 0xA0, 0xB0))
+    for fillers, hold in paced:
+        spill = Spill(rng, used, 0xC0, 0xD0, rows=((0xE0, 4),))
+        spill_paced(case, spill, name_at_row(rng, 0xE0, used), fillers, hold)
+    if no_space:
+        spill_no_space(case, Spill(rng, used, 0x50, 0x60), rng, used)
+    if fourth_probe:
+        before = len(case.model.fourth_probes)
+        spill_fourth_probe(case, Spill(rng, used, 0x70, 0x90, rows=((0x70, 3), (0x71, 4), (0x72, 4))))
+        assert len(case.model.fourth_probes) - before == (case.revision == "B")
+    case.drain()
+
+
+def spill_case(name, **sections):
+    def make(revision="A"):
+        case = Case(name, 1313, revision=revision)
+        case.record(Obj((b"first", 0)))
+        spill_cases(case, **sections)
+        case.finish()
+        return case
+    return make
+
+
 CASES = [case_workload, case_dictionary, case_nesting, case_shredding, case_batches, case_limits,
          case_backpressure, case_registers, case_core_reset, case_apb_reset, case_tokens]
 
 # Cases whose expected streams are those of revision B, each also written for revision A on the same stimulus
 CASES_B = [case_fourth_probe]
 
+# Design review V4 one case at a time, for the erratum check of each level
+CASES_SPILL = [spill_case("spill_flush_%d" % offset, offsets=[offset]) for offset in SPILL_OFFSETS]
+CASES_SPILL += [spill_case("spill_name_mark", name_mark=True), spill_case("spill_no_space", no_space=True)]
+CASES_SPILL += [spill_case("spill_byte_mark", byte_mark=True),
+                spill_case("spill_backpressure", paced=[(SPILL_PACED_FILLERS, True)]),
+                spill_case("spill_paced", paced=[(SPILL_PACED_UNHELD_FILLERS, False)])]
+CASES_SPILL_B = [spill_case("spill_fourth_probe", fourth_probe=True)]
+
 
 def generate():
     files = {}
-    for make in CASES:
+    for make in CASES + CASES_SPILL:
         case = make("A")
         other = make("B")
         same = case.stim[1:] == other.stim[1:] and case.model.var == other.model.var and \
@@ -1431,16 +1695,21 @@
             case.revisions |= REVISION_BITS["B"]
         fired = len(other.model.fourth_probes)
         print("gen_cases: %s, %d commands, %d frames; revision B: %d keys need a fourth probe, %s" % (
-            case.name, len(case.stim), sum(1 for v in case.model.var if v[0] == "frame"), fired,
+            case.name, len(case.stim), frame_count(case.model.var), fired,
             "same streams" if same else "streams differ"))
         files.update(case.render())
     for make in CASES_B:
         for revision in ("B", "A"):
             case = make(revision)
             print("gen_cases: %s, %d commands, %d frames, %d batch ends; %d keys need a fourth probe" % (
-                case.name, len(case.stim), sum(1 for v in case.model.var if v[0] == "frame"), case.model.batches,
+                case.name, len(case.stim), frame_count(case.model.var), case.model.batches,
                 len(case.model.fourth_probes)))
             files.update(case.render())
+    for make in CASES_SPILL_B:
+        case = make("B")
+        print("gen_cases: %s, %d commands, %d frames, %d batch ends" % (
+            case.name, len(case.stim), frame_count(case.model.var), case.model.batches))
+        files.update(case.render())
     return files
 
 
