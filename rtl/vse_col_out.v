// Column output
module vse_col_out #(
    parameter SCHEMA_ENTRIES = 16
) (
    input  wire         clk,
    input  wire         rst,
    input  wire         rst_n_sync,
    input  wire         scan_en,

    input  wire         verdict_valid,
    output wire         verdict_ready,
    input  wire         verdict_commit,
    input  wire         entry_valid,
    input  wire         entry_two,
    input  wire [127:0] entry_first,
    input  wire [127:0] entry_second,
    output reg          entry_ready,

    output wire         col_tvalid,
    input  wire         col_tready,
    output reg  [127:0] col_tdata,
    output reg  [15:0]  col_tkeep,
    output reg  [5:0]   col_tid,
    output reg  [11:0]  col_tuser,
    output reg          col_tlast
);

    localparam N = SCHEMA_ENTRIES;
    localparam GROUPS = (N + 7) / 8;

    localparam ENTRY_VALUE  = 3'd1;
    localparam ENTRY_STRING = 3'd2;
    localparam ENTRY_NULLS  = 3'd3;
    localparam ENTRY_MARKER = 3'd4;

    localparam TID_NULLS  = 6'd62;
    localparam TID_MARKER = 6'd63;

    integer i;

    // Write entries in pointer order
    //
    // Entry e lives in row e/2 of bank pair e%2, so two entries pushed
    // together land in different pairs.
    reg  [8:0] write_pointer;
    wire [1:0] pair_write;

    assign pair_write[0] = entry_valid & (~write_pointer[0] | entry_two);
    assign pair_write[1] = entry_valid & (write_pointer[0] | entry_two);

    wire [127:0] pair_wdata0 = write_pointer[0] ? entry_second : entry_first;
    wire [127:0] pair_wdata1 = write_pointer[0] ? entry_first : entry_second;
    wire [7:0]   pair_row0 = write_pointer[8:1] + {7'd0, write_pointer[0]};
    wire [7:0]   pair_row1 = write_pointer[8:1];

    always @(posedge clk) begin
        if (rst)
            write_pointer <= 9'd0;
        else if (entry_valid)
            write_pointer <= write_pointer + (entry_two ? 9'd2 : 9'd1);
    end

    // Read ahead into the entry queue
    //
    // Ready comes from last cycle's count, so it leaves room for three pushes
    // of two entries: the one being written, the one in the shredder's
    // output register and the one it loads while it sees ready.
    reg  [8:0] read_pointer;
    reg  [9:0] stored;
    reg        fetching;
    reg  [1:0] fetch_slot;
    reg  [2:0] queued;
    reg  [1:0] head;

    wire read_room = (queued + {2'd0, fetching}) < 3'd4;
    wire read_issue = (stored != 10'd0) & ~pair_write[read_pointer[0]] & read_room;
    wire [1:0] pair_read;

    assign pair_read[0] = read_issue & ~read_pointer[0];
    assign pair_read[1] = read_issue & read_pointer[0];

    wire [1:0] written = entry_valid ? (entry_two ? 2'd2 : 2'd1) : 2'd0;
    wire [9:0] stored_written = stored + {8'd0, written};
    wire [9:0] stored_next = read_issue ? stored_written - 10'd1 : stored_written;

    always @(posedge clk) begin
        if (rst) begin
            read_pointer <= 9'd0;
            stored <= 10'd0;
            fetching <= 1'b0;
            entry_ready <= 1'b0;
        end else begin
            if (read_issue)
                read_pointer <= read_pointer + 9'd1;
            stored <= stored_next;
            fetching <= read_issue;
            entry_ready <= stored <= 10'd506;
        end
    end

    always @(posedge clk) begin
        if (read_issue)
            fetch_slot <= read_pointer[1:0];
    end

    // Column staging banks
    wire [127:0] pair_rdata0;
    wire [127:0] pair_rdata1;

    vse_sram_256x64 bank0 (
        .clk   (clk),
        .ce    (pair_write[0] | pair_read[0]),
        .we    (pair_write[0]),
        .addr  (pair_write[0] ? pair_row0 : read_pointer[8:1]),
        .wdata (pair_wdata0[63:0]),
        .rdata (pair_rdata0[63:0])
    );

    vse_sram_256x64 bank1 (
        .clk   (clk),
        .ce    (pair_write[0] | pair_read[0]),
        .we    (pair_write[0]),
        .addr  (pair_write[0] ? pair_row0 : read_pointer[8:1]),
        .wdata (pair_wdata0[127:64]),
        .rdata (pair_rdata0[127:64])
    );

    vse_sram_256x64 bank2 (
        .clk   (clk),
        .ce    (pair_write[1] | pair_read[1]),
        .we    (pair_write[1]),
        .addr  (pair_write[1] ? pair_row1 : read_pointer[8:1]),
        .wdata (pair_wdata1[63:0]),
        .rdata (pair_rdata1[63:0])
    );

    vse_sram_256x64 bank3 (
        .clk   (clk),
        .ce    (pair_write[1] | pair_read[1]),
        .we    (pair_write[1]),
        .addr  (pair_write[1] ? pair_row1 : read_pointer[8:1]),
        .wdata (pair_wdata1[127:64]),
        .rdata (pair_rdata1[127:64])
    );

    // Capture read data, slot s always from pair s%2
    wire [4*128-1:0] slots;

    genvar g;
    generate
        for (g = 0; g < 4; g = g + 1) begin : slot
            reg  [127:0] entry;
            wire         slot_clk;

            vse_clock_gate slot_gate (
                .clk       (clk),
                .enable    (fetching & (fetch_slot == g)),
                .scan_en   (scan_en),
                .gated_clk (slot_clk)
            );

            always @(posedge slot_clk) begin
                entry <= (g % 2 == 1) ? pair_rdata1 : pair_rdata0;
            end

            assign slots[128*g +: 128] = entry;
        end
    endgenerate

    // Decode the head entry
    reg         restart_pending;
    reg         string_data_next;
    reg [5:0]   string_tid;
    reg [11:0]  string_user;
    reg [15:0]  string_keep;
    reg         string_last;
    reg         string_open;
    reg         pack_active;

    wire [127:0] head_entry = slots[128*head +: 128];
    wire         head_valid = queued != 3'd0;
    wire [2:0]   head_type = head_entry[127:125];
    wire         head_open = head_valid & ~restart_pending & ~pack_active;
    wire         head_string = head_open & ~string_data_next & (head_type == ENTRY_STRING);
    wire         head_nulls = head_open & ~string_data_next & (head_type == ENTRY_NULLS);
    wire         head_beat = head_open & (string_data_next | (head_type == ENTRY_VALUE) | (head_type == ENTRY_MARKER));
    wire         head_skip = head_open & ~string_data_next & ~head_beat & ~head_string & ~head_nulls;

    // A record dropped inside a string leaves its packet open. Close it with
    // an empty last beat ahead of the marker, so the cancel is a packet of its own.
    wire         head_marker = head_beat & ~string_data_next & (head_type == ENTRY_MARKER);
    wire         close_string = head_marker & string_open;

    always @(posedge clk) begin
        if (head_string) begin
            string_tid <= head_entry[124:119];
            string_user <= head_entry[118:107];
            string_last <= head_entry[106];
            string_keep <= head_entry[105:90];
        end
    end

    // Null packer
    //
    // A null entry holds a column mask. Groups of eight columns are compacted
    // one a cycle into a window, and windows fill beats of seven entries.
    reg [N-1:0]      pack_rest;
    reg [11:0]       pack_levels;
    reg              window_valid;
    reg [8*6-1:0]    window_ids;
    reg [3:0]        window_count;
    reg [7*6-1:0]    kept_ids;
    reg [2:0]        kept_count;

    reg [8*GROUPS-1:0] rest_padded;
    reg [GROUPS-1:0]   group_busy;
    reg [GROUPS-1:0]   group_pick;
    reg [2:0]          group_index;
    reg [7:0]          group_bits;
    reg [N-1:0]        rest_after;
    reg [3:0]          group_before [0:7];
    reg [8*6-1:0]      group_ids;
    reg [3:0]          group_count;

    always @(*) begin : pick_group
        integer k;
        rest_padded = {8*GROUPS{1'b0}};
        rest_padded[N-1:0] = pack_rest;
        for (i = 0; i < GROUPS; i = i + 1)
            group_busy[i] = |rest_padded[8*i +: 8];
        group_pick = group_busy & ~(group_busy - 1'b1);
        group_index = 3'd0;
        group_bits = 8'd0;
        for (i = 0; i < GROUPS; i = i + 1) begin
            if (group_pick[i]) begin
                group_index = group_index | i[2:0];
                group_bits = group_bits | rest_padded[8*i +: 8];
            end
        end
        rest_padded = rest_padded & ~({{8*GROUPS-8{1'b0}}, 8'hFF} << (8 * group_index));
        rest_after = rest_padded[N-1:0];
        group_before[0] = 4'd0;
        for (i = 1; i < 8; i = i + 1)
            group_before[i] = group_before[i-1] + group_bits[i-1];
        group_count = group_before[7] + group_bits[7];
        group_ids = {8*6{1'b0}};
        for (k = 0; k < 8; k = k + 1) begin
            for (i = 0; i < 8; i = i + 1) begin
                if (group_bits[i] & (group_before[i] == k))
                    group_ids[6*k +: 6] = group_ids[6*k +: 6] | {group_index, i[2:0]};
            end
        end
    end

    // Merge the window behind the kept entries
    reg [14*6-1:0] merged;
    reg [4:0]      merged_count;
    reg [2:0]      merged_rest;
    reg            pack_beat;
    reg [2:0]      pack_count;
    reg            pack_take;
    reg            pack_hold;
    reg            pack_done;

    always @(*) begin : merge_window
        integer k;
        merged = {14*6{1'b0}};
        for (k = 0; k < 14; k = k + 1) begin
            if (k < kept_count)
                merged[6*k +: 6] = kept_ids[6*k +: 6];
            else if ((k - kept_count) < 8)
                merged[6*k +: 6] = window_ids[6*(k - kept_count) +: 6];
        end
        merged_count = {2'd0, kept_count} + {1'd0, window_count};
        merged_rest = merged_count[2:0] - 3'd7;
        pack_beat = 1'b0;
        pack_count = 3'd0;
        pack_take = 1'b0;
        pack_hold = 1'b0;
        pack_done = 1'b0;
        if (kept_count == 3'd7) begin
            pack_beat = 1'b1;
            pack_count = 3'd7;
        end else if (window_valid) begin
            if (merged_count >= 5'd7) begin
                pack_beat = 1'b1;
                pack_count = 3'd7;
                pack_take = 1'b1;
            end else if (pack_rest == {N{1'b0}}) begin
                pack_beat = 1'b1;
                pack_count = merged_count[2:0];
                pack_take = 1'b1;
            end else begin
                pack_hold = 1'b1;
            end
        end else if (pack_rest == {N{1'b0}}) begin
            if (kept_count != 3'd0) begin
                pack_beat = 1'b1;
                pack_count = kept_count;
            end else begin
                pack_done = 1'b1;
            end
        end
    end

    // Choose the next beat
    reg         candidate_valid;
    reg [127:0] candidate_data;
    reg [15:0]  candidate_keep;
    reg [5:0]   candidate_tid;
    reg [11:0]  candidate_user;
    reg         candidate_last;

    always @(*) begin : choose_beat
        integer k;
        k = 0;
        candidate_valid = 1'b0;
        candidate_data = 128'd0;
        candidate_keep = 16'h0001;
        candidate_tid = TID_MARKER;
        candidate_user = 12'd2;
        candidate_last = 1'b1;
        if (restart_pending) begin
            candidate_valid = 1'b1;
        end else if (pack_active) begin
            candidate_valid = pack_beat;
            candidate_keep = 16'hFFFF;
            candidate_tid = TID_NULLS;
            candidate_user = {9'd0, pack_count};
            for (k = 0; k < 7; k = k + 1) begin
                if (k < pack_count)
                    candidate_data[18*k +: 18] = {merged[6*k +: 6], pack_levels};
            end
        end else if (head_beat) begin
            candidate_valid = 1'b1;
            if (string_data_next) begin
                candidate_data = head_entry;
                candidate_keep = string_keep;
                candidate_tid = string_tid;
                candidate_user = string_user;
                candidate_last = string_last;
            end else if (head_type == ENTRY_VALUE) begin
                candidate_data = {64'd0, head_entry[63:0]};
                candidate_keep = head_entry[105:90];
                candidate_tid = head_entry[124:119];
                candidate_user = head_entry[118:107];
            end else if (string_open) begin
                candidate_keep = 16'd0;
                candidate_tid = string_tid;
                candidate_user = string_user;
            end else begin
                candidate_valid = verdict_valid;
                candidate_user = {11'd0, verdict_commit};
            end
        end
    end

    // Output register slice
    reg  output_valid;
    wire load_output = candidate_valid & (~output_valid | col_tready);
    wire pop = head_string | head_nulls | head_skip | (head_beat & ~close_string & load_output);

    assign col_tvalid = output_valid & rst_n_sync;

    // Take the serializer's verdict with the record marker that it completes
    assign verdict_ready = head_marker & ~string_open & load_output;

    always @(posedge clk) begin
        if (rst)
            output_valid <= 1'b0;
        else
            output_valid <= load_output | (output_valid & ~col_tready);
    end

    always @(posedge clk) begin
        if (load_output) begin
            col_tdata <= candidate_data;
            col_tkeep <= candidate_keep;
            col_tid <= candidate_tid;
            col_tuser <= candidate_user;
            col_tlast <= candidate_last;
        end
    end

    // Advance the queue and the packer
    always @(posedge clk) begin
        if (rst) begin
            restart_pending <= 1'b1;
            string_data_next <= 1'b0;
            string_open <= 1'b0;
            head <= 2'd0;
            queued <= 3'd0;
            pack_active <= 1'b0;
            pack_rest <= {N{1'b0}};
            window_valid <= 1'b0;
            kept_count <= 3'd0;
        end else begin
            if (restart_pending & load_output)
                restart_pending <= 1'b0;
            if (head_string)
                string_data_next <= 1'b1;
            else if (string_data_next & head_beat & load_output)
                string_data_next <= 1'b0;
            if (string_data_next & head_beat & load_output)
                string_open <= ~string_last;
            else if (close_string & load_output)
                string_open <= 1'b0;
            if (pop)
                head <= head + 2'd1;
            queued <= queued + {2'd0, fetching} - {2'd0, pop};

            if (head_nulls) begin
                pack_active <= 1'b1;
                pack_rest <= head_entry[N-1:0];
                window_valid <= 1'b0;
                kept_count <= 3'd0;
            end else if (pack_active) begin
                if (pack_done)
                    pack_active <= 1'b0;
                if ((~window_valid | pack_hold | (pack_take & load_output)) & (pack_rest != {N{1'b0}})) begin
                    window_valid <= 1'b1;
                    pack_rest <= rest_after;
                end else if (pack_hold | (pack_take & load_output)) begin
                    window_valid <= 1'b0;
                end
                if (pack_hold)
                    kept_count <= merged_count[2:0];
                else if (pack_beat & load_output)
                    kept_count <= (pack_take & (merged_count >= 5'd7)) ? merged_rest : 3'd0;
            end
        end
    end

    always @(posedge clk) begin
        if (head_nulls)
            pack_levels <= head_entry[118:107];
        if ((~window_valid | pack_hold | (pack_take & load_output)) & (pack_rest != {N{1'b0}})) begin
            window_ids <= group_ids;
            window_count <= group_count;
        end
        if (pack_hold)
            kept_ids <= merged[7*6-1:0];
        else if (pack_beat & load_output)
            kept_ids <= merged[14*6-1:7*6];
    end

endmodule
