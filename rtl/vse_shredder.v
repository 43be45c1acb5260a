// Record shredder
module vse_shredder #(
    parameter SCHEMA_ENTRIES = 16
) (
    input  wire         clk,
    input  wire         rst,
    input  wire         scan_en,

    input  wire         mev_valid,
    output wire         shred_ready,
    input  wire [3:0]   mev_kind,
    input  wire [127:0] mev_data,
    input  wire [15:0]  mev_keep,
    input  wire         mev_more,
    input  wire [31:0]  mev_crc32c,
    input  wire [7:0]   mev_length,


    input  wire         schema_we,
    input  wire [5:0]   schema_index,
    input  wire         schema_word,
    input  wire [31:0]  schema_wdata,
    input  wire [5:0]   schema_rd_index,
    input  wire         schema_rd_word,
    output reg  [31:0]  schema_rd_data,

    output reg          entry_valid,
    output reg          entry_two,
    output reg  [127:0] entry_first,
    output reg  [127:0] entry_second,
    input  wire         entry_ready
);

    localparam N = SCHEMA_ENTRIES;
    localparam ROOT = 6'd63;

    localparam EV_RECORD     = 4'd0;
    localparam EV_OBJECT     = 4'd1;
    localparam EV_OBJECT_END = 4'd2;
    localparam EV_ARRAY      = 4'd3;
    localparam EV_ARRAY_END  = 4'd4;
    localparam EV_KEY        = 4'd5;
    localparam EV_STRING     = 4'd6;
    localparam EV_INT        = 4'd7;
    localparam EV_DOUBLE     = 4'd8;
    localparam EV_TRUE       = 4'd9;
    localparam EV_FALSE      = 4'd10;
    localparam EV_NULL       = 4'd11;
    localparam EV_RECORD_END = 4'd13;
    localparam EV_DROP       = 4'd14;

    localparam ENTRY_VALUE  = 3'd1;
    localparam ENTRY_STRING = 3'd2;
    localparam ENTRY_NULLS  = 3'd3;
    localparam ENTRY_MARKER = 3'd4;

    // Saved level layout
    localparam LEVEL_BITS = 31;


    // Schema table
    wire [N-1:0]    schema_valid;
    wire [2*N-1:0]  schema_kind;
    wire [2*N-1:0]  schema_type;
    wire [6*N-1:0]  schema_parent;
    wire [8*N-1:0]  schema_length;
    wire [32*N-1:0] schema_hash;

    genvar g;
    generate
        for (g = 0; g < N; g = g + 1) begin : entry
            reg        valid;
            reg [1:0]  kind;
            reg [1:0]  leaf_type;
            reg [5:0]  parent;
            reg [7:0]  length;
            reg [31:0] hash;
            wire       write;
            wire       format_clk;
            wire       hash_clk;

            assign write = schema_we & (schema_index == g);

            vse_clock_gate format_gate (
                .clk       (clk),
                .enable    (rst | (write & ~schema_word)),
                .scan_en   (scan_en),
                .gated_clk (format_clk)
            );

            vse_clock_gate hash_gate (
                .clk       (clk),
                .enable    (rst | (write & schema_word)),
                .scan_en   (scan_en),
                .gated_clk (hash_clk)
            );

            always @(posedge format_clk) begin
                if (rst) begin
                    valid <= 1'b0;
                    kind <= 2'd0;
                    leaf_type <= 2'd0;
                    parent <= 6'd0;
                    length <= 8'd0;
                end else begin
                    valid <= schema_wdata[31];
                    kind <= schema_wdata[25:24];
                    leaf_type <= schema_wdata[17:16];
                    parent <= schema_wdata[13:8];
                    length <= schema_wdata[7:0];
                end
            end

            always @(posedge hash_clk) begin
                if (rst)
                    hash <= 32'd0;
                else
                    hash <= schema_wdata;
            end

            assign schema_valid[g] = valid;
            assign schema_kind[2*g +: 2] = kind;
            assign schema_type[2*g +: 2] = leaf_type;
            assign schema_parent[6*g +: 6] = parent;
            assign schema_length[8*g +: 8] = length;
            assign schema_hash[32*g +: 32] = hash;
        end
    endgenerate

    // Read back a schema word
    reg [31:0] schema_read_word;

    always @(*) begin : read_schema
        integer i;
        schema_read_word = 32'd0;
        for (i = 0; i < N; i = i + 1) begin
            if (schema_rd_word)
                schema_read_word = schema_read_word | ({32{schema_rd_index == i}} & schema_hash[32*i +: 32]);
            else
                schema_read_word = schema_read_word | ({32{schema_rd_index == i}} & {schema_valid[i], 5'd0, schema_kind[2*i +: 2], 6'd0, schema_type[2*i +: 2], 2'd0, schema_parent[6*i +: 6], schema_length[8*i +: 8]});
        end
    end

    always @(posedge clk) begin
        schema_rd_data <= schema_read_word;
    end

    // Column closure walker
    //
    // Row L of the closure holds every node on leaf L's parent chain, L
    // included, and is zero unless the chain reaches the root through valid
    // objects and arrays of objects. A sweep walks one chain link a cycle and
    // restarts on every schema write. A record waits at its start until the
    // sweep is done.
    reg         walk_busy;
    reg [5:0]   walk_row;
    reg [5:0]   walk_node;
    reg         walk_first;
    reg [6:0]   walk_steps;
    reg [N-1:0] walk_chain;

    reg         walk_node_valid;
    reg         walk_node_container;
    reg [5:0]   walk_node_parent;
    reg         walk_in_range;
    reg         walk_step;
    reg         walk_done;
    reg         walk_rooted;

    wire [N*N-1:0] closure;
    wire [N-1:0]   rooted;

    always @(*) begin : walk_table
        integer i;
        walk_node_valid = 1'b0;
        walk_node_container = 1'b0;
        walk_node_parent = 6'd0;
        walk_in_range = 1'b0;
        for (i = 0; i < N; i = i + 1) begin
            walk_in_range = walk_in_range | (walk_node == i);
            walk_node_valid = walk_node_valid | ((walk_node == i) & schema_valid[i]);
            walk_node_container = walk_node_container | ((walk_node == i) & schema_kind[2*i]);
            walk_node_parent = walk_node_parent | ({6{walk_node == i}} & schema_parent[6*i +: 6]);
        end
        walk_rooted = ~walk_first & (walk_node == ROOT);
        walk_step = walk_in_range & walk_node_valid & (walk_steps <= N) & (walk_first ^ walk_node_container);
        walk_done = walk_busy & ~walk_step;
    end

    always @(posedge clk) begin
        if (rst) begin
            walk_busy <= 1'b1;
            walk_row <= 6'd0;
            walk_node <= 6'd0;
            walk_first <= 1'b1;
            walk_steps <= 7'd0;
        end else if (schema_we) begin
            walk_busy <= 1'b1;
            walk_row <= 6'd0;
            walk_node <= 6'd0;
            walk_first <= 1'b1;
            walk_steps <= 7'd0;
        end else if (walk_busy) begin
            if (walk_step) begin
                walk_node <= walk_node_parent;
                walk_first <= 1'b0;
                walk_steps <= walk_steps + 7'd1;
            end else begin
                walk_busy <= (walk_row != N - 1);
                walk_row <= walk_row + 6'd1;
                walk_node <= walk_row + 6'd1;
                walk_first <= 1'b1;
                walk_steps <= 7'd0;
            end
        end
    end

    // Collect the chain
    always @(posedge clk) begin : collect_chain
        integer i;
        if (walk_first)
            walk_chain <= {N{1'b0}};
        for (i = 0; i < N; i = i + 1) begin
            if (walk_step & (walk_node == i))
                walk_chain[i] <= 1'b1;
        end
    end

    generate
        for (g = 0; g < N; g = g + 1) begin : row
            reg [N-1:0] chain;
            reg         reaches_root;
            wire        row_clk;

            vse_clock_gate row_gate (
                .clk       (clk),
                .enable    (walk_done & ~schema_we & (walk_row == g)),
                .scan_en   (scan_en),
                .gated_clk (row_clk)
            );

            always @(posedge row_clk) begin
                chain <= walk_rooted ? walk_chain : {N{1'b0}};
                reaches_root <= walk_rooted;
            end

            assign closure[N*g +: N] = chain;
            assign rooted[g] = reaches_root;
        end
    endgenerate

    // Input skid buffer
    reg         held_valid;
    reg [3:0]   held_kind;
    reg [127:0] held_data;
    reg [15:0]  held_keep;
    reg         held_more;
    reg [31:0]  held_crc32c;
    reg [7:0]   held_length;

    reg         event_valid;
    reg [3:0]   event_kind;
    reg [127:0] event_data;
    reg [15:0]  event_keep;
    reg         event_more;
    reg [N-1:0] event_hits;

    wire advance;
    wire event_free;
    wire accept;
    wire load_event;

    assign shred_ready = ~held_valid;
    assign accept = mev_valid & ~held_valid;
    assign event_free = ~event_valid | advance;
    assign load_event = event_free & (held_valid | accept);

    always @(posedge clk) begin
        if (rst)
            held_valid <= 1'b0;
        else if (event_free)
            held_valid <= 1'b0;
        else if (accept)
            held_valid <= 1'b1;
    end

    always @(posedge clk) begin
        if (accept & ~event_free) begin
            held_kind <= mev_kind;
            held_data <= mev_data;
            held_keep <= mev_keep;
            held_more <= mev_more;
            held_crc32c <= mev_crc32c;
            held_length <= mev_length;
        end
    end

    // Compare the name with every entry
    wire [3:0]   source_kind = held_valid ? held_kind : mev_kind;
    wire [127:0] source_data = held_valid ? held_data : mev_data;
    wire [15:0]  source_keep = held_valid ? held_keep : mev_keep;
    wire         source_more = held_valid ? held_more : mev_more;
    wire [31:0]  source_crc32c = held_valid ? held_crc32c : mev_crc32c;
    wire [7:0]   source_length = held_valid ? held_length : mev_length;
    reg  [N-1:0] source_hits;

    always @(*) begin : compare_name
        integer i;
        for (i = 0; i < N; i = i + 1)
            source_hits[i] = schema_valid[i] & (schema_length[8*i +: 8] == source_length) & (schema_hash[32*i +: 32] == source_crc32c);
    end

    always @(posedge clk) begin
        if (rst)
            event_valid <= 1'b0;
        else if (event_free)
            event_valid <= held_valid | accept;
    end

    always @(posedge clk) begin
        if (load_event) begin
            event_kind <= source_kind;
            event_data <= source_data;
            event_keep <= source_keep;
            event_more <= source_more;
            event_hits <= source_hits;
        end
    end

    // Record state
    reg         in_record;
    reg [5:0]   depth;
    reg         string_continues;
    reg         string_emits;
    reg [5:0]   string_column;
    reg [5:0]   string_rep;
    reg [5:0]   string_def;

    reg         key_valid;
    reg [5:0]   key_index;
    reg [1:0]   key_kind;
    reg [1:0]   key_type;

    reg [N-1:0] children;
    reg [N-1:0] named;
    reg         fresh;
    reg [6*N-1:0] level_seen;

    // Innermost container
    reg         top_array;
    reg         top_matched;
    reg         top_nulls;
    reg         top_first;
    reg         top_leaf_array;
    reg [1:0]   top_type;
    reg [5:0]   top_node;
    reg [5:0]   top_def;
    reg [5:0]   top_count;
    reg [5:0]   top_rep;

    // Saved containers, one clock gate a depth
    wire [LEVEL_BITS-1:0]    level_save;
    wire [31*LEVEL_BITS-1:0] level_slots;
    wire                     push;

    generate
        for (g = 1; g < 32; g = g + 1) begin : slot
            reg [LEVEL_BITS-1:0] level;
            wire                 slot_clk;

            vse_clock_gate slot_gate (
                .clk       (clk),
                .enable    (push & (depth == g)),
                .scan_en   (scan_en),
                .gated_clk (slot_clk)
            );

            always @(posedge slot_clk) begin
                level <= level_save;
            end

            assign level_slots[LEVEL_BITS*(g-1) +: LEVEL_BITS] = level;
        end
    endgenerate

    // Decode the event
    wire is_start = event_kind == EV_RECORD;
    wire is_end = event_kind == EV_RECORD_END;
    wire is_drop = event_kind == EV_DROP;
    wire is_key = (event_kind == EV_KEY) & ~event_more;
    wire is_open = (event_kind == EV_OBJECT) | (event_kind == EV_ARRAY);
    wire is_close = (event_kind == EV_OBJECT_END) | (event_kind == EV_ARRAY_END) | is_end;
    wire is_string = event_kind == EV_STRING;
    wire is_scalar = (is_string & ~string_continues) | (event_kind == EV_INT) | (event_kind == EV_DOUBLE) | (event_kind == EV_TRUE) | (event_kind == EV_FALSE) | (event_kind == EV_NULL);
    wire is_continuation = is_string & string_continues;
    wire is_boolean = (event_kind == EV_TRUE) | (event_kind == EV_FALSE);
    wire ends_record = is_end | is_drop;

    // Stall for the closure sweep or a full staging
    assign advance = event_valid & entry_ready & ~(is_start & walk_busy);

    // Match a key under the innermost object
    reg [N-1:0] key_hits;
    reg [N-1:0] key_first;
    reg [N-1:0] key_lower;
    reg [5:0]   key_index_next;
    reg [1:0]   key_kind_next;
    reg [1:0]   key_type_next;

    always @(*) begin : match_key
        integer i;
        key_hits = event_hits & children & ~(named & {N{~fresh}});
        for (i = 0; i < N; i = i + 1)
            key_lower[i] = |(key_hits & ~({N{1'b1}} << i));
        key_first = key_hits & ~key_lower;
        key_index_next = 6'd0;
        key_kind_next = 2'd0;
        key_type_next = 2'd0;
        for (i = 0; i < N; i = i + 1) begin
            key_index_next = key_index_next | (key_first[i] ? i[5:0] : 6'd0);
            key_kind_next = key_kind_next | ({2{key_first[i]}} & schema_kind[2*i +: 2]);
            key_type_next = key_type_next | ({2{key_first[i]}} & schema_type[2*i +: 2]);
        end
    end

    // Skip a name already matched in this object
    //
    // An object's fields are marked when matched and cleared in the cycle
    // after the object opens, when children first holds its fields. Every
    // entry that the name hits is marked, so that a duplicate cannot fall
    // through to a higher entry of the same name.
    always @(posedge clk) begin
        if (rst)
            fresh <= 1'b0;
        else
            fresh <= advance & (is_start | push);
    end

    always @(posedge clk) begin
        named <= (named & ~(children & {N{fresh}})) | (event_hits & children & {N{advance & is_key}});
    end

    always @(posedge clk) begin
        if (advance & is_key) begin
            key_valid <= |key_hits;
            key_index <= key_index_next;
            key_kind <= key_kind_next;
            key_type <= key_type_next;
        end
    end

    // Element of a matched array
    //
    // Repetition levels come from the position. Every column below an array
    // takes an entry in each element, so the innermost array now on a later
    // element gives the same level as the per-column rule.
    wire       in_array = top_array & top_matched;
    wire [5:0] element_rep = top_first ? top_rep : top_count;

    // Value against the leaf type
    function type_fits;
        input [1:0] leaf_type;
        input [3:0] kind;
        begin
            case (leaf_type)
                2'd0: type_fits = kind == EV_INT;
                2'd1: type_fits = kind == EV_DOUBLE;
                2'd2: type_fits = kind == EV_STRING;
                default: type_fits = (kind == EV_TRUE) | (kind == EV_FALSE);
            endcase
        end
    endfunction

    // Emit a value
    wire field_value = ~top_array & key_valid & (key_kind == 2'd0) & type_fits(key_type, event_kind);
    wire element_value = in_array & top_leaf_array & type_fits(top_type, event_kind);
    wire emit_value = in_record & is_scalar & (field_value | element_value);
    wire [5:0] value_column = top_array ? top_node : key_index;
    wire [5:0] value_rep = top_array ? element_rep : top_rep;
    wire [5:0] value_def = top_def + 6'd1;
    wire emit_string = is_continuation ? string_emits : (emit_value & is_string);

    // Null entries for the innermost node
    wire element_nulls = in_record & in_array & is_scalar & ~element_value;
    wire close_nulls = in_record & is_close & top_nulls;
    reg [N-1:0] node_hot;
    reg [N-1:0] below;
    reg [N-1:0] null_mask;

    always @(*) begin : null_columns
        integer i;
        for (i = 0; i < N; i = i + 1)
            node_hot[i] = top_node == i;
        for (i = 0; i < N; i = i + 1) begin
            below[i] = (top_node == ROOT) ? rooted[i] : |(closure[N*i +: N] & node_hot);
            null_mask[i] = below[i] & (element_nulls | (close_nulls & (level_seen[6*i +: 6] < depth)));
        end
    end

    wire       any_nulls = |null_mask;
    wire [5:0] null_rep = element_nulls ? element_rep : top_rep;

    // Update the column levels
    //
    // A column's level counts the open containers that began before its last
    // entry, so the column took an entry inside the container at depth k
    // exactly when its level is at least k.
    reg [6*N-1:0] level_seen_next;

    always @(*) begin : update_levels
        integer i;
        level_seen_next = level_seen;
        for (i = 0; i < N; i = i + 1) begin
            if (is_start)
                level_seen_next[6*i +: 6] = 6'd0;
            else if (is_close & (null_mask[i] | (level_seen[6*i +: 6] >= depth)))
                level_seen_next[6*i +: 6] = depth - 6'd1;
            else if (null_mask[i] | (emit_value & (value_column == i)))
                level_seen_next[6*i +: 6] = depth;
        end
    end

    always @(posedge clk) begin
        if (advance)
            level_seen <= level_seen_next;
    end

    // Open a container
    reg                  new_array;
    reg                  new_matched;
    reg                  new_nulls;
    reg                  new_leaf_array;
    reg [1:0]            new_type;
    reg [5:0]            new_node;
    reg [5:0]            new_def;
    reg [5:0]            new_count;
    reg [5:0]            new_rep;
    wire                 open_array = event_kind == EV_ARRAY;

    always @(*) begin
        new_array = open_array;
        new_leaf_array = key_kind == 2'd2;
        new_type = key_type;
        new_node = top_node;
        new_def = top_def;
        new_count = top_count;
        new_rep = top_rep;
        new_matched = 1'b0;
        new_nulls = 1'b0;
        if (~top_array) begin
            new_node = key_index;
            new_def = top_def + 6'd1;
            if (open_array) begin
                new_matched = key_valid & key_kind[1];
                new_count = top_count + 6'd1;
            end else begin
                new_matched = key_valid & (key_kind == 2'd1);
                new_nulls = key_valid & (key_kind == 2'd1);
            end
        end else if (top_matched) begin
            new_rep = element_rep;
            new_nulls = 1'b1;
            if (~open_array & ~top_leaf_array) begin
                new_matched = 1'b1;
                new_def = top_def + 6'd1;
            end
        end
    end

    // Pop a container
    reg [LEVEL_BITS-1:0] level_parent;

    always @(*) begin : pop_container
        integer i;
        level_parent = {LEVEL_BITS{1'b0}};
        for (i = 1; i < 32; i = i + 1)
            level_parent = level_parent | ({LEVEL_BITS{depth == i + 1}} & level_slots[LEVEL_BITS*(i-1) +: LEVEL_BITS]);
    end

    assign push = advance & in_record & is_open;
    wire pop = advance & in_record & is_close & ~is_end;
    wire first_done = in_array & (is_scalar | is_open);
    assign level_save = {top_array, top_matched, top_nulls, top_first & ~first_done, top_leaf_array, top_type, top_node, top_def, top_count, top_rep};

    // Select the next innermost container
    reg                  next_array;
    reg                  next_matched;
    reg                  next_nulls;
    reg                  next_first;
    reg                  next_leaf_array;
    reg [1:0]            next_type;
    reg [5:0]            next_node;
    reg [5:0]            next_def;
    reg [5:0]            next_count;
    reg [5:0]            next_rep;

    always @(*) begin
        {next_array, next_matched, next_nulls, next_first, next_leaf_array, next_type, next_node, next_def, next_count, next_rep} = level_save;
        if (advance & is_start) begin
            {next_array, next_matched, next_nulls, next_first, next_leaf_array, next_type} = {1'b0, 1'b1, 1'b1, 1'b0, 1'b0, 2'd0};
            {next_node, next_def, next_count, next_rep} = {ROOT, 6'd0, 6'd0, 6'd0};
        end else if (push) begin
            {next_array, next_matched, next_nulls, next_first, next_leaf_array, next_type} = {new_array, new_matched, new_nulls, 1'b1, new_leaf_array, new_type};
            {next_node, next_def, next_count, next_rep} = {new_node, new_def, new_count, new_rep};
        end else if (pop) begin
            {next_array, next_matched, next_nulls, next_first, next_leaf_array, next_type, next_node, next_def, next_count, next_rep} = level_parent;
        end else if (~advance) begin
            {next_array, next_matched, next_nulls, next_first, next_leaf_array, next_type, next_node, next_def, next_count, next_rep} = {top_array, top_matched, top_nulls, top_first, top_leaf_array, top_type, top_node, top_def, top_count, top_rep};
        end
    end

    always @(posedge clk) begin
        {top_array, top_matched, top_nulls, top_first, top_leaf_array, top_type, top_node, top_def, top_count, top_rep} <= {next_array, next_matched, next_nulls, next_first, next_leaf_array, next_type, next_node, next_def, next_count, next_rep};
    end

    // Find the fields that the next key may match
    always @(posedge clk) begin : find_fields
        integer i;
        for (i = 0; i < N; i = i + 1)
            children[i] <= schema_valid[i] & (schema_parent[6*i +: 6] == next_node) & next_matched & ~next_array;
    end

    // Track the record and its strings
    always @(posedge clk) begin
        if (rst) begin
            in_record <= 1'b0;
            depth <= 6'd0;
            string_continues <= 1'b0;
            string_emits <= 1'b0;
        end else if (advance) begin
            if (is_start) begin
                in_record <= 1'b1;
                depth <= 6'd1;
                string_continues <= 1'b0;
            end else if (in_record & ends_record) begin
                in_record <= 1'b0;
                depth <= 6'd0;
                string_continues <= 1'b0;
            end else if (push) begin
                depth <= depth + 6'd1;
            end else if (pop) begin
                depth <= depth - 6'd1;
            end else if (is_string) begin
                string_continues <= event_more;
                if (~string_continues)
                    string_emits <= emit_value;
            end
        end
    end

    always @(posedge clk) begin
        if (advance & is_string & ~string_continues) begin
            string_column <= value_column;
            string_rep <= value_rep;
            string_def <= value_def;
        end
    end

    // Build the staging entries
    wire [5:0]   entry_column = is_continuation ? string_column : value_column;
    wire [5:0]   entry_rep = is_continuation ? string_rep : value_rep;
    wire [5:0]   entry_def = is_continuation ? string_def : value_def;
    wire [15:0]  value_keep = is_boolean ? 16'h0001 : 16'h00FF;
    wire [63:0]  value_bits = is_boolean ? {63'd0, event_kind == EV_TRUE} : event_data[63:0];
    wire [127:0] value_entry = {ENTRY_VALUE, entry_column, entry_rep, entry_def, 1'b1, value_keep, 26'd0, value_bits};
    wire [127:0] string_entry = {ENTRY_STRING, entry_column, entry_rep, entry_def, ~event_more, event_keep, 90'd0};
    wire [127:0] nulls_entry = {ENTRY_NULLS, 6'd0, null_rep, top_def, 107'd0} | {{128-N{1'b0}}, null_mask};
    // The column output fills in the record's verdict when the marker leaves
    wire [127:0] marker_entry = {ENTRY_MARKER, 125'd0};
    wire         emit_marker = in_record & ends_record;
    wire         emit_entry = emit_string | emit_value | any_nulls | emit_marker;

    always @(posedge clk) begin
        if (rst)
            entry_valid <= 1'b0;
        else
            entry_valid <= advance & emit_entry;
    end

    always @(posedge clk) begin
        if (advance) begin
            entry_two <= emit_string | (any_nulls & is_end);
            if (any_nulls)
                entry_first <= nulls_entry;
            else if (emit_marker)
                entry_first <= marker_entry;
            else if (emit_string)
                entry_first <= string_entry;
            else
                entry_first <= value_entry;
            if (emit_string)
                entry_second <= event_data;
            else
                entry_second <= marker_entry;
        end
    end

endmodule
