--- a/tests/unit/dict/tb_dict.v
+++ b/tests/unit/dict/tb_dict.v
@@ -13,6 +13,7 @@
     localparam OP_END = 4;
     localparam OP_FLUSH_INSIDE = 5;
     localparam OP_SECTION = 6;
+    localparam OP_IDLE = 7;
 
     reg clk = 1'b0;
     reg rst = 1'b1;
@@ -120,6 +121,18 @@
     integer seen_blind_hit = 0;
     integer seen_abandon = 0;
     integer seen_nospace = 0;
+    integer seen_spill_pending = 0;
+
+    // Back-to-back traffic: flush pulses at random cycles and batch ends anywhere, so each result is checked
+    // against the names of its batch rather than against the reference
+    reg         back_to_back = 1'b0;
+    integer     flush_period = 0;
+    reg  [15:0] result_names [0:8191];
+    integer     name_ids [0:4095];
+    integer     request_results = 0;
+    integer     batch_count = 0;
+    integer     batch_ended_count = 0;
+    reg         between_records = 1'b1;
 
     // Names of the current batch as the remap writes give them
     reg [12:0] name_pointer [0:1023];
@@ -143,6 +156,45 @@
         dres_ready <= ($urandom(seed) % 100) < ready_percent;
     end
 
+    // Check a result by the name of its key
+    integer name;
+    reg [15:0] info;
+    task check_by_name;
+        begin
+            if (dres_batch) begin
+                if (!between_records)
+                    fail("batch end inside a record");
+                batch_ended_count = batch_count;
+                for (name = 0; name < 4096; name = name + 1)
+                    name_ids[name] = -1;
+                batch_count = 0;
+            end else if (request_results >= counts[1]) begin
+                fail("result beyond the expected ones");
+            end else begin
+                info = result_names[request_results];
+                request_results = request_results + 1;
+                name = info[11:0];
+                if (info[15]) begin
+                    if (dres_id != 10'd0 || dres_new || dres_nospace)
+                        fail("start, end or flush result differs");
+                    between_records = info[13:12] != 2'd1;
+                end else if (dres_nospace) begin
+                    fail("key found no space");
+                end else if (name_ids[name] < 0) begin
+                    if (!dres_new || dres_id != batch_count) begin
+                        fail("new name of the batch takes the wrong ID");
+                        $display("  name %0d: got id %0d new %b, expected id %0d new 1", name, dres_id, dres_new, batch_count);
+                    end
+                    name_ids[name] = dres_id;
+                    batch_count = batch_count + 1;
+                end else if (dres_new || dres_id != name_ids[name]) begin
+                    fail("name of the batch inserted again or found with another ID");
+                    $display("  name %0d: got id %0d new %b, expected id %0d new 0", name, dres_id, dres_new, name_ids[name]);
+                end
+            end
+        end
+    endtask
+
     // Check results in order
     reg [15:0] expected_result;
     always @(posedge clk) begin
@@ -151,7 +203,9 @@
         if (!rst && dres_valid && dres_ready) begin
             last_progress = cycle;
             expected_result = results[result_index];
-            if (result_index >= counts[1])
+            if (back_to_back)
+                check_by_name;
+            else if (result_index >= counts[1])
                 fail("result beyond the expected ones");
             else if ({dres_id, dres_new, dres_nospace, dres_batch} !== expected_result[12:0]) begin
                 fail("result differs");
@@ -165,12 +219,21 @@
         end
     end
 
+    // Pulse a flush at random cycles
+    always @(negedge clk) begin
+        if (back_to_back && flush_period > 0 && !rst)
+            flush_pulse <= ($urandom(seed) % flush_period) == 0;
+    end
+
     // Check remap writes in insert order
     reg [31:0] expected_remap;
     always @(posedge clk) begin
         if (!rst && remap_we) begin
             expected_remap = remaps[remap_index];
-            if ({remap_id, remap_pointer, remap_length} !== expected_remap[30:0]) begin
+            if (back_to_back) begin
+                if (remap_id != batch_names)
+                    fail("remap writes out of ID order");
+            end else if ({remap_id, remap_pointer, remap_length} !== expected_remap[30:0]) begin
                 fail("remap write differs");
                 $display("  remap %0d: got id %0d pointer %0d length %0d, expected id %0d pointer %0d length %0d",
                          remap_index, remap_id, remap_pointer, remap_length,
@@ -237,6 +300,10 @@
                 expected_batch = batches[batch_index];
                 expected_names = expected_batch[23:14];
                 total_bytes = expected_batch[13:0];
+                if (back_to_back) begin
+                    expected_names = batch_ended_count;
+                    total_bytes = dict_bytes;
+                end
                 if (dict_names !== expected_names || dict_bytes !== total_bytes) begin
                     fail("batch counts differ");
                     $display("  batch %0d: got %0d names %0d bytes, expected %0d names %0d bytes",
@@ -248,7 +315,7 @@
                 checked = 0;
                 // Aligned windows over the whole batch, one read a cycle
                 @(negedge clk);
-                for (p = 0; p < total_bytes; p = p + 16) begin
+                for (p = 0; p < total_bytes && !back_to_back; p = p + 16) begin
                     sort_name_read = 1'b1;
                     sort_name_pointer = p;
                     read_pointer[issued] = p;
@@ -262,7 +329,7 @@
                 issued = 0;
                 checked = 0;
                 // Each name from its own pointer, one read at a time
-                for (i = 0; i < expected_names && i < batch_names; i = i + 1) begin
+                for (i = 0; i < expected_names && i < batch_names && !back_to_back; i = i + 1) begin
                     sort_read(name_pointer[i], name_length[i] < 16 ? name_length[i] : 16);
                     repeat (3) @(negedge clk);
                 end
@@ -331,15 +398,26 @@
         if (!$value$plusargs("ready=%d", ready_percent))
             ready_percent = 100;
         corrupt = $test$plusargs("corrupt");
+        back_to_back = $test$plusargs("back_to_back");
+        if (!$value$plusargs("flush=%d", flush_period))
+            flush_period = 0;
+        for (name = 0; name < 4096; name = name + 1)
+            name_ids[name] = -1;
         $readmemh({CASE_DIR, "/requests.hex"}, requests);
         $readmemh({CASE_DIR, "/results.hex"}, results);
         $readmemh({CASE_DIR, "/remaps.hex"}, remaps);
         $readmemh({CASE_DIR, "/image.hex"}, image);
         $readmemh({CASE_DIR, "/batches.hex"}, batches);
         $readmemh({CASE_DIR, "/counts.hex"}, counts);
+        if (back_to_back)
+            $readmemh({CASE_DIR, "/names.hex"}, result_names);
         if (corrupt)
             results[100] = results[100] ^ 16'h0008;
-        $display("bench: seed %0d, request gaps %0d%%, result ready %0d%%", seed, gap_percent, ready_percent);
+        if (back_to_back)
+            $display("bench: seed %0d, back-to-back requests, a flush every %0d cycles on average, result ready %0d%%",
+                     seed, flush_period, ready_percent);
+        else
+            $display("bench: seed %0d, request gaps %0d%%, result ready %0d%%", seed, gap_percent, ready_percent);
 
         repeat (5) @(negedge clk);
         rst = 1'b0;
@@ -362,6 +440,9 @@
                     section = word[7:0];
                     section_start = cycle;
                 end
+                OP_IDLE: begin
+                    repeat (word[7:0]) @(negedge clk);
+                end
                 OP_MARKS: begin
                     while (result_index < word[95:64] || sorter_busy)
                         @(negedge clk);
@@ -398,17 +479,23 @@
                 end
             endcase
         end
-        while ((result_index < counts[1] || sorter_busy) && cycle - last_progress < 5000)
+        while (((back_to_back ? request_results : result_index) < counts[1] || sorter_busy) &&
+               cycle - last_progress < 5000)
             @(negedge clk);
         $display("section %0d done in %0d cycles, %0d errors so far", section, cycle - section_start, errors);
-        if (result_index != counts[1])
-            fail("results missing");
-        if (remap_index != counts[2])
-            fail("remap writes missing");
-        if (batch_index != counts[4])
-            fail("batches missing");
-        $display("reached: %0d name mismatches, %0d spills, %0d deferred inserts, %0d forwarded hits, %0d names forwarded from commit, %0d long compares, %0d blind hits, %0d abandoned names, %0d nospace",
-                 seen_mismatch, seen_spill, seen_defer, seen_forward, seen_commit_forward, seen_long_compare, seen_blind_hit, seen_abandon, seen_nospace);
+        if (back_to_back) begin
+            if (request_results != counts[1])
+                fail("results missing");
+        end else begin
+            if (result_index != counts[1])
+                fail("results missing");
+            if (remap_index != counts[2])
+                fail("remap writes missing");
+            if (batch_index != counts[4])
+                fail("batches missing");
+        end
+        $display("reached: %0d name mismatches, %0d spills, %0d deferred inserts, %0d forwarded hits, %0d names forwarded from commit, %0d long compares, %0d blind hits, %0d abandoned names, %0d nospace, %0d full rows met behind a pending compare",
+                 seen_mismatch, seen_spill, seen_defer, seen_forward, seen_commit_forward, seen_long_compare, seen_blind_hit, seen_abandon, seen_nospace, seen_spill_pending);
         $display("checked %0d results, %0d remap writes, %0d batches in %0d cycles",
                  result_index, remap_index, batch_index, cycle);
         if (errors == 0)
@@ -430,6 +517,9 @@
             seen_blind_hit = seen_blind_hit + (dut.blind_hit === 1'b1);
             seen_abandon = seen_abandon + (dut.abandon === 1'b1);
             seen_nospace = seen_nospace + (dut.nospace === 1'b1);
+            seen_spill_pending = seen_spill_pending + (dut.probe_go === 1'b1 && dut.decision_dropping === 1'b0 &&
+                                                       dut.any_named === 1'b0 && dut.any_free === 1'b0 &&
+                                                       dut.older_pending === 1'b1);
         end
     end
 
--- a/tests/unit/dict/gen_cases.py
+++ b/tests/unit/dict/gen_cases.py
@@ -20,9 +20,14 @@
 OP_END = 4
 OP_FLUSH_INSIDE = 5
 OP_SECTION = 6
+OP_IDLE = 7
 
 STORE_BYTES = 8192
 
+# Result of a start, end or flush in the back-to-back names file, with the request kind in bits 13 and 12
+MARKER = 0x8000
+RECORDS_BACK_TO_BACK = 800
+
 
 class Reference:
     """Dictionary behaviour as the interface page gives it."""
@@ -405,6 +410,43 @@
     return cases
 
 
+def back_to_back(seed):
+    """Records of one to three keys from a small pool of names that share CRC-32s and crowd a few rows, with a
+    low name mark. The bench offers them with no gaps and pulses a flush at random cycles, so batch ends fall
+    between a key that spills and an older key whose name compare fails."""
+    rng = random.Random(seed)
+    c = Cases(rng)
+    c.marks(rng.randrange(8, 13), STORE_BYTES)
+    crowded = rng.randrange(256)
+    pool = []
+    for _ in range(4):
+        first = c.name_in_row(crowded, rng.randrange(6, 14))
+        pool += [first, forge(c.random_name(len(first) - 4), zlib.crc32(first))]
+    pool += [c.name_in_row(crowded, rng.randrange(3, 12)) for _ in range(3)]
+    pool += [c.random_name(rng.randrange(3, 12)) for _ in range(4)]
+    assert len(set(pool)) == len(pool)
+    names = []
+    for index in range(RECORDS_BACK_TO_BACK):
+        # Let the probe ring empty between pairs of records, so that each pair reaches it back to back
+        if index % 2 == 0:
+            c.op(OP_IDLE, data=rng.randrange(8, 24))
+        c.start()
+        names.append(MARKER | (START << 12))
+        keys = [rng.randrange(len(pool)) for _ in range(rng.randrange(1, 4))]
+        # Favour a crowded name first and a colliding name last, as the case needs
+        if rng.random() < 0.7:
+            keys[0] = rng.randrange(8, 11)
+        if rng.random() < 0.7:
+            keys[-1] = rng.randrange(8)
+        for number in keys:
+            c.key(pool[number])
+            names.append(number)
+        c.end()
+        names.append(MARKER | (END << 12))
+    c.finish()
+    return c, names
+
+
 def write(path, words, digits):
     with open(path, "w") as handle:
         for word in words:
@@ -415,6 +457,16 @@
     out = sys.argv[1]
     seed = int(sys.argv[2]) if len(sys.argv) > 2 else 1
     os.makedirs(out, exist_ok=True)
+    if len(sys.argv) > 3 and sys.argv[3] == "back-to-back":
+        cases, names = back_to_back(seed)
+        write(os.path.join(out, "requests.hex"), cases.ops, 48)
+        write(os.path.join(out, "names.hex"), names, 4)
+        for name in ("results", "remaps", "image", "batches"):
+            write(os.path.join(out, name + ".hex"), [0], 2)
+        counts = [len(cases.ops), len(names), 0, 0, 0]
+        write(os.path.join(out, "counts.hex"), counts, 8)
+        print("cases: %d operations, %d results, back to back" % (counts[0], counts[1]))
+        return
     cases = build(seed)
     ref = cases.ref
     results = [(i << 3) | (n << 2) | (s << 1) | b for (i, n, s, b) in ref.results]
--- a/tests/unit/dict/run.sh
+++ b/tests/unit/dict/run.sh
@@ -7,12 +7,14 @@
 out=build/unit_dict
 mkdir -p "$out"
 
-sources="tests/unit/dict/tb_dict.v rtl/vse_dict.v rtl/vse_name_store.v rtl/vse_sram_256x64.v
-         rtl/vse_sram_256x128.v rtl/vse_clock_gate.v tests/models/fakeram_256x64.v
+# Another RTL folder may be named, to run the same cases on another revision's dictionary
+rtl=${1:-rtl}
+sources="tests/unit/dict/tb_dict.v $rtl/vse_dict.v $rtl/vse_name_store.v $rtl/vse_sram_256x64.v
+         $rtl/vse_sram_256x128.v $rtl/vse_clock_gate.v tests/models/fakeram_256x64.v
          tests/models/fakeram_256x128.v tests/models/ICGx1_ASAP7_75t_R.v"
 status=0
 
-echo "== compiling the bench"
+echo "== compiling the bench on $rtl"
 iverilog -g2012 -s tb_dict -P tb_dict.CASE_DIR=\"$out/cases\" -o "$out/tb_dict.vvp" $sources
 
 # Each run: case seed, request gap percent, result ready percent
@@ -24,8 +26,18 @@
     grep -q "^PASS" "$out/seed$1.log" || status=1
 done
 
+# Each run: case seed, mean cycles between flush pulses, result ready percent
+for run in "11 300 100" "12 300 100" "13 300 70" "14 600 100"; do
+    set -- $run
+    echo "== back-to-back traffic of seed $1, a flush every $2 cycles, result ready $3%"
+    python3 tests/unit/dict/gen_cases.py "$out/cases" "$1" back-to-back
+    vvp -n "$out/tb_dict.vvp" +seed="$1" +back_to_back +flush="$2" +ready="$3" | grep -v "^WARNING" | tee "$out/seed$1.log"
+    grep -q "^PASS" "$out/seed$1.log" || status=1
+done
+
 # Show that the bench catches a wrong result
 echo "== negative check: one expected ID changed"
+python3 tests/unit/dict/gen_cases.py "$out/cases" 5
 vvp -n "$out/tb_dict.vvp" +seed=5 +corrupt > "$out/corrupt.log" || true
 if grep -q "^FAIL" "$out/corrupt.log"; then
     echo "negative check: bench reported the changed ID"
