diff --git a/rtl/vse_shredder.v b/rtl/vse_shredder.v
index d7f5b40..42c605e 100644
--- a/rtl/vse_shredder.v
+++ b/rtl/vse_shredder.v
@@ -59,13 +59,43 @@ module vse_shredder #(
 
 
     // Schema table
+    wire [N-1:0]    written_valid;
+    wire [2*N-1:0]  written_kind;
+    wire [2*N-1:0]  written_type;
+    wire [6*N-1:0]  written_parent;
+    wire [8*N-1:0]  written_length;
+    wire [32*N-1:0] written_hash;
+
+    // Active table
     wire [N-1:0]    schema_valid;
     wire [2*N-1:0]  schema_kind;
     wire [2*N-1:0]  schema_type;
     wire [6*N-1:0]  schema_parent;
     wire [8*N-1:0]  schema_length;
     wire [32*N-1:0] schema_hash;
-    wire            format_write = schema_we & ~schema_word;
+
+    // Load the active table between records
+    //
+    // A write reaches the written table at once, for read-back, but matching
+    // and the null rule read the active copy, which takes every write made
+    // during a record only after that record's last event. An open
+    // container's state is fixed from the table when it opens, so a table
+    // that changed inside the record would mix the two.
+    reg  in_record;
+    reg  format_pending;
+    reg  hash_pending;
+    wire load_table = (format_pending | hash_pending) & ~in_record;
+    wire format_load = format_pending & ~in_record;
+
+    always @(posedge clk) begin
+        if (rst) begin
+            format_pending <= 1'b0;
+            hash_pending <= 1'b0;
+        end else begin
+            format_pending <= (format_pending & in_record) | (schema_we & ~schema_word);
+            hash_pending <= (hash_pending & in_record) | (schema_we & schema_word);
+        end
+    end
 
     genvar g;
     generate
@@ -79,6 +109,14 @@ module vse_shredder #(
             wire       write;
             wire       format_clk;
             wire       hash_clk;
+            wire       active_clk;
+
+            reg        active_valid;
+            reg [1:0]  active_kind;
+            reg [1:0]  active_type;
+            reg [5:0]  active_parent;
+            reg [7:0]  active_length;
+            reg [31:0] active_hash;
 
             assign write = schema_we & (schema_index == g);
 
@@ -119,12 +157,44 @@ module vse_shredder #(
                     hash <= schema_wdata;
             end
 
-            assign schema_valid[g] = valid;
-            assign schema_kind[2*g +: 2] = kind;
-            assign schema_type[2*g +: 2] = leaf_type;
-            assign schema_parent[6*g +: 6] = parent;
-            assign schema_length[8*g +: 8] = length;
-            assign schema_hash[32*g +: 32] = hash;
+            vse_clock_gate active_gate (
+                .clk       (clk),
+                .enable    (rst | load_table),
+                .scan_en   (scan_en),
+                .gated_clk (active_clk)
+            );
+
+            always @(posedge active_clk) begin
+                if (rst) begin
+                    active_valid <= 1'b0;
+                    active_kind <= 2'd0;
+                    active_type <= 2'd0;
+                    active_parent <= 6'd0;
+                    active_length <= 8'd0;
+                    active_hash <= 32'd0;
+                end else begin
+                    active_valid <= valid;
+                    active_kind <= kind;
+                    active_type <= leaf_type;
+                    active_parent <= parent;
+                    active_length <= length;
+                    active_hash <= hash;
+                end
+            end
+
+            assign written_valid[g] = valid;
+            assign written_kind[2*g +: 2] = kind;
+            assign written_type[2*g +: 2] = leaf_type;
+            assign written_parent[6*g +: 6] = parent;
+            assign written_length[8*g +: 8] = length;
+            assign written_hash[32*g +: 32] = hash;
+
+            assign schema_valid[g] = active_valid;
+            assign schema_kind[2*g +: 2] = active_kind;
+            assign schema_type[2*g +: 2] = active_type;
+            assign schema_parent[6*g +: 6] = active_parent;
+            assign schema_length[8*g +: 8] = active_length;
+            assign schema_hash[32*g +: 32] = active_hash;
         end
     endgenerate
 
@@ -136,9 +206,9 @@ module vse_shredder #(
         schema_read_word = 32'd0;
         for (i = 0; i < N; i = i + 1) begin
             if (schema_rd_word)
-                schema_read_word = schema_read_word | ({32{schema_rd_index == i}} & schema_hash[32*i +: 32]);
+                schema_read_word = schema_read_word | ({32{schema_rd_index == i}} & written_hash[32*i +: 32]);
             else
-                schema_read_word = schema_read_word | ({32{schema_rd_index == i}} & {schema_valid[i], 5'd0, schema_kind[2*i +: 2], 6'd0, schema_type[2*i +: 2], 2'd0, schema_parent[6*i +: 6], schema_length[8*i +: 8]});
+                schema_read_word = schema_read_word | ({32{schema_rd_index == i}} & {written_valid[i], 5'd0, written_kind[2*i +: 2], 6'd0, written_type[2*i +: 2], 2'd0, written_parent[6*i +: 6], written_length[8*i +: 8]});
         end
     end
 
@@ -151,7 +221,7 @@ module vse_shredder #(
     // Row L of the closure holds every node on leaf L's parent chain, L
     // included, and is zero unless the chain reaches the root through valid
     // objects and arrays of objects. A sweep walks one chain link a cycle and
-    // restarts on every write of an entry's first word.
+    // restarts on every load of first words into the active table.
     reg         walk_busy;
     reg [5:0]   walk_row;
     reg [5:0]   walk_node;
@@ -194,7 +264,7 @@ module vse_shredder #(
             walk_node <= 6'd0;
             walk_first <= 1'b1;
             walk_steps <= 7'd0;
-        end else if (format_write) begin
+        end else if (format_load) begin
             walk_busy <= 1'b1;
             walk_row <= 6'd0;
             walk_node <= 6'd0;
@@ -234,7 +304,7 @@ module vse_shredder #(
 
             vse_clock_gate row_gate (
                 .clk       (clk),
-                .enable    (walk_done & ~format_write & (walk_row == g)),
+                .enable    (walk_done & ~format_load & (walk_row == g)),
                 .scan_en   (scan_en),
                 .gated_clk (row_clk)
             );
@@ -251,19 +321,18 @@ module vse_shredder #(
 
     // Hold events while the table settles
     //
-    // Events wait from the cycle after any schema write until the sweep is
-    // done, so that the closure rows, the children and the held event's hits
-    // all follow the same table. Every event then sees the table before the
-    // write or after it. A hash write needs one cycle, to compare the held
-    // event's name again.
-    reg  schema_written;
-    wire settling = walk_busy | schema_written;
+    // Events wait from the cycle after a load of the active table until the
+    // sweep is done, so that the closure rows, the children and the held
+    // event's hits all follow the same table. A load of hashes alone needs
+    // one cycle, to compare the held event's name again.
+    reg  table_loaded;
+    wire settling = walk_busy | table_loaded;
 
     always @(posedge clk) begin
         if (rst)
-            schema_written <= 1'b0;
+            table_loaded <= 1'b0;
         else
-            schema_written <= schema_we;
+            table_loaded <= load_table;
     end
 
     // Input skid buffer
@@ -357,7 +426,6 @@ module vse_shredder #(
     end
 
     // Record state
-    reg         in_record;
     reg [5:0]   depth;
     reg         string_continues;
     reg         string_emits;
@@ -605,9 +673,7 @@ module vse_shredder #(
     //
     // Every entry that the name hits is marked, so that a duplicate cannot
     // fall through to a higher entry of the same name. The marks belong to
-    // the innermost container and are saved and restored with it, by entry
-    // index alone. A write that moves an entry to another open object then
-    // finds it unmarked there, and one that moves it back finds its old mark.
+    // the innermost container and are saved and restored with it.
     always @(posedge clk) begin
         if (rst | (advance & is_start) | push)
             named <= {N{1'b0}};
