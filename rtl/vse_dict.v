// Field dictionary
module vse_dict (
    input  wire         clk,
    input  wire         rst,
    input  wire         scan_en,
    input  wire         dreq_valid,
    output wire         dreq_ready,
    input  wire [1:0]   dreq_kind,
    input  wire [127:0] dreq_data,
    input  wire [15:0]  dreq_keep,
    input  wire         dreq_last,
    input  wire [31:0]  dreq_crc,
    input  wire [7:0]   dreq_length,
    output wire         dres_valid,
    input  wire         dres_ready,
    output wire [9:0]   dres_id,
    output wire         dres_new,
    output wire         dres_nospace,
    output wire         dres_batch,
    input  wire         batch_done,
    input  wire [9:0]   name_mark,
    input  wire [13:0]  byte_mark,
    input  wire         flush_pulse,
    output wire [9:0]   dict_names,
    output wire [13:0]  dict_bytes,
    output wire         id_wide,
    output wire         clearing,
    output wire         remap_we,
    output wire [9:0]   remap_id,
    output wire [12:0]  remap_pointer,
    output wire [7:0]   remap_length,
    input  wire         sort_name_read,
    input  wire [12:0]  sort_name_pointer,
    output wire [127:0] sort_name_window,
    output wire         sort_name_window_valid
);

    // Request kinds
    localparam KIND_KEY = 2'd0;
    localparam KIND_START = 2'd1;
    localparam KIND_END = 2'd2;
    localparam KIND_FLUSH = 2'd3;

    // Entry fields, carried round the probe ring
    localparam E_DATA = 0;
    localparam E_KIND = 128;
    localparam E_LAST = 130;
    localparam E_LONG = 131;
    localparam E_WRITTEN = 132;
    localparam E_ROW = 133;
    localparam E_TAG = 141;
    localparam E_LENGTH = 165;
    localparam E_COUNT = 173;
    localparam E_MASK = 178;
    localparam E_PROBES = 182;
    localparam E_SEQ = 184;
    localparam EW = 187;

    // Decision fields
    localparam D_BANK = 0;
    localparam D_POINTER = 2;
    localparam D_ID = 15;
    localparam D_NEW = 25;
    localparam D_NOSPACE = 26;
    localparam DW = 27;

    // Batch end states
    localparam BATCH_OPEN = 3'd0;
    localparam BATCH_TAKEN = 3'd1;
    localparam BATCH_MARK = 3'd2;
    localparam BATCH_SENT = 3'd3;
    localparam BATCH_CLEAR = 3'd4;
    localparam BATCH_RESUME = 3'd5;

    // Long name compare states
    localparam LONG_IDLE = 4'd0;
    localparam LONG_SPEC = 4'd1;
    localparam LONG_SPEC_WAIT = 4'd2;
    localparam LONG_CANDIDATE = 4'd3;
    localparam LONG_ALIGN = 4'd4;
    localparam LONG_TEST = 4'd5;
    localparam LONG_READ_TAIL = 4'd6;
    localparam LONG_WAIT_TAIL = 4'd7;
    localparam LONG_LOAD_TAIL = 4'd8;

    function [4:0] byte_count;
        input [15:0] keep;
        integer k;
        begin
            byte_count = 5'd0;
            for (k = 0; k < 16; k = k + 1)
                byte_count = byte_count + {4'd0, keep[k]};
        end
    endfunction

    // Probe ring
    reg          s1_valid;
    reg          s1_read;
    reg [EW-1:0] s1_entry;
    reg          s2_valid;
    reg          s2_read;
    reg [EW-1:0] s2_entry;
    reg [255:0]  s2_bank;
    reg [3:0]    s2_forward_valid;
    reg [3:0]    s2_forward_match;
    reg [51:0]   s2_forward_pointer;
    reg [39:0]   s2_forward_id;
    reg          s2_same_row;
    reg          s2_same_name;
    reg          s2_bytes_room;
    reg          s2_bytes_room_after;
    reg          s2_names_room;
    reg          s2_names_room_after;
    reg          s3_decision_valid;
    reg          s3_decision_loop;
    reg          s3_decision_pend;
    reg          s3_decision_long_pend;
    reg          s3_decision_restore;
    reg          s3_decision_insert;
    reg          s3_decision_take;
    reg          s3_decision_beat;
    reg          s3_decision_spec;
    reg          s3_decision_abandon;
    reg          s3_decision_nospace;
    reg          s3_decision_spill;
    reg [12:0]   s3_decision_spec_pointer;
    reg [EW-1:0] s3_decision_entry;
    reg [DW-1:0] s3_decision_result;
    reg          s4_valid;
    reg          s4_loop;
    reg          s4_pend;
    reg          s4_long_pend;
    reg          s4_restore;
    reg          s4_take;
    reg [EW-1:0] s4_entry;
    reg [DW-1:0] s4_decision;
    reg          s5_valid;
    reg          s5_loop;
    reg          s5_pend;
    reg          s5_long_pend;
    reg          s5_restore;
    reg          s5_take;
    reg [EW-1:0] s5_entry;
    reg [DW-1:0] s5_decision;
    reg          s6_valid;
    reg          s6_loop;
    reg          s6_mismatch;
    reg          s6_long_pend;
    reg          s6_restore;
    reg          s6_take;
    reg [EW-1:0] s6_entry;
    reg [DW-1:0] s6_decision;
    reg [2:0]    decision_seq;
    reg [2:0]    alloc_seq;

    // Remap write
    reg          remap_write;
    reg [9:0]    remap_write_id;
    reg [12:0]   remap_write_pointer;
    reg [7:0]    remap_write_length;

    // Write buffer
    reg [3:0]    wb_valid;
    reg [1:0]    wb_head;
    reg [1:0]    wb_tail;
    reg [2:0]    wb_count;
    reg [7:0]    wb_row [0:3];
    reg [1:0]    wb_bank [0:3];
    reg [54:0]   wb_word [0:3];

    // Result queue
    reg [12:0]   fifo_word [0:7];
    reg [2:0]    fifo_head;
    reg [2:0]    fifo_tail;
    reg [3:0]    fifo_count;
    reg [3:0]    outstanding;

    // Batch state
    reg [9:0]    names;
    reg [13:0]   bytes;
    reg          wide;
    reg          armed;
    reg          armed_later;
    reg          decision_dropping;
    reg          in_record;
    reg          in_name;
    reg          decision_long_active;
    reg          long_wait;
    reg [13:0]   decision_spec_pointer;
    reg [2:0]    batch_state;
    reg          done_seen;
    reg          clear_active;
    reg          reset_clear;
    reg [7:0]    clear_row;

    // Long compare and tail restore
    reg [3:0]    long_state;
    reg [3:0]    long_window;
    reg [7:0]    long_remaining;
    reg          restore_first;
    reg          restore_second;
    reg          sort_first;
    reg          sort_second;
    reg          sort_third;

    wire [255:0] bank_rdata;
    wire         name_match;
    wire         s1_clock;
    wire         s2_clock;
    wire         bank_clock;
    wire         s3_clock;
    wire         s4_clock;
    wire         s5_clock;
    wire         s6_clock;

    // Re-enter looping entries ahead of new requests
    wire       mismatch_event = s6_valid & s6_mismatch;
    wire       reinject = s6_valid & s6_loop;
    wire       s6_probe = (s6_entry[E_KIND +: 2] == KIND_KEY) & s6_entry[E_LAST];
    wire       commit_insert = s3_decision_valid & s3_decision_insert;
    wire       wb_full = wb_count[2] | (wb_count[1] & wb_count[0] & commit_insert);
    wire       s6_oldest = s6_entry[E_SEQ +: 3] == decision_seq;
    wire       reinject_read = reinject & s6_probe & ~clear_active & (~wb_full | s6_oldest);

    // Accept requests
    wire       restore_busy = restore_first | restore_second;
    wire       room_results = outstanding <= 4'd6;
    wire       room_buffer = ~wb_count[2] & ~(wb_count[1] & (wb_count[0] | commit_insert));
    wire       commit_take = s3_decision_valid & s3_decision_take;

    // Arm the batch end on a nospace or an insert that reaches a mark
    wire [10:0] commit_names = {1'b0, names} + 11'd1;
    wire [14:0] commit_bytes = {1'b0, bytes} + {7'd0, s3_decision_entry[E_LENGTH +: 8]};
    wire        commit_mark = (commit_names >= {1'b0, name_mark}) | (commit_bytes >= {1'b0, byte_mark});
`ifdef VSE_REVISION_B
    // Revision B also arms it on an insert at the fourth probe or later.
    // The insert arms it, not the spill from the third probe, because a
    // spill may pass an older key that still waits for its name compare,
    // whose failure would take the end at that older record's end.
    wire        commit_far = s3_decision_entry[E_PROBES +: 2] == 2'd3;
    wire        commit_arm = s3_decision_valid & (s3_decision_nospace | (s3_decision_insert & (commit_mark | commit_far)));
`else
    wire        commit_arm = s3_decision_valid & (s3_decision_nospace | (s3_decision_insert & commit_mark));
`endif
    assign dreq_ready = (batch_state == BATCH_OPEN) & ~commit_take & ~clear_active & ~reinject & room_results & room_buffer & ~long_wait & ~restore_busy;

    wire       dreq_fire = dreq_valid & dreq_ready;
    wire       dreq_key = dreq_kind == KIND_KEY;
    wire       dreq_probe = dreq_key & dreq_last;
    wire       dreq_result = ~dreq_key | dreq_last;

    // Build a new entry
    wire [EW-1:0] new_entry;
    assign new_entry[E_DATA +: 128] = dreq_data;
    assign new_entry[E_KIND +: 2] = dreq_kind;
    assign new_entry[E_LAST] = dreq_last;
    assign new_entry[E_LONG] = in_name & dreq_probe;
    assign new_entry[E_WRITTEN] = 1'b0;
    assign new_entry[E_ROW +: 8] = dreq_crc[7:0];
    assign new_entry[E_TAG +: 24] = dreq_crc[31:8];
    assign new_entry[E_LENGTH +: 8] = dreq_length;
    assign new_entry[E_COUNT +: 5] = byte_count(dreq_keep);
    assign new_entry[E_MASK +: 4] = 4'd0;
    assign new_entry[E_PROBES +: 2] = 2'd0;
    assign new_entry[E_SEQ +: 3] = alloc_seq;

    // Share the bank port: clear, then probe, then write buffer
    wire       probe_read = (dreq_fire & dreq_probe) | reinject_read;
    wire [7:0] probe_row = reinject ? s6_entry[E_ROW +: 8] : dreq_crc[7:0];
    wire       drain = ~clear_active & ~probe_read & (wb_count != 3'd0);
    wire [7:0] head_row = wb_row[wb_head];
    wire [1:0] head_bank = wb_bank[wb_head];
    wire [63:0] head_word = {1'b1, wb_word[wb_head], 8'd0};
    wire [7:0] bank_addr = clear_active ? clear_row : (probe_read ? probe_row : head_row);
    wire [63:0] bank_wdata = clear_active ? 64'd0 : head_word;

    genvar b;
    generate
        for (b = 0; b < 4; b = b + 1) begin : bank
            wire bank_write = clear_active | (drain & (head_bank == b));
            vse_sram_256x64 sram (
                .clk   (clk),
                .ce    (bank_write | probe_read),
                .we    (bank_write),
                .addr  (bank_addr),
                .wdata (bank_wdata),
                .rdata (bank_rdata[64*b +: 64])
            );
        end
    endgenerate

    // Load stage 1
    wire s1_load = reinject | dreq_fire;

    always @(posedge clk) begin
        if (rst) begin
            s1_valid <= 1'b0;
            s1_read <= 1'b0;
            alloc_seq <= 3'd0;
        end else begin
            s1_valid <= s1_load;
            s1_read <= probe_read;
            if (~reinject & dreq_fire)
                alloc_seq <= alloc_seq + 3'd1;
        end
    end

    vse_clock_gate s1_gate (
        .clk       (clk),
        .enable    (s1_load),
        .scan_en   (scan_en),
        .gated_clk (s1_clock)
    );

    always @(posedge s1_clock) begin
        s1_entry <= reinject ? s6_entry : new_entry;
    end

    // Forward the write buffer and the insert in commit to the next
    // decision. The insert in commit enters the buffer at this edge, too
    // late for the buffer itself to forward it.
    wire [7:0]  s1_row = s1_entry[E_ROW +: 8];
    wire [23:0] s1_tag = s1_entry[E_TAG +: 24];
    wire [7:0]  s1_length = s1_entry[E_LENGTH +: 8];
    wire [3:0]  forward_valid;
    wire [3:0]  forward_match;
    wire [51:0] forward_pointer;
    wire [39:0] forward_id;
    wire [3:0]  row_hit;
    wire [3:0]  name_same;
    wire        commit_row_hit = commit_insert & (s3_decision_entry[E_ROW +: 8] == s1_row);
    wire        commit_name_same = (s3_decision_entry[E_TAG +: 24] == s1_tag) & (s3_decision_entry[E_LENGTH +: 8] == s1_length);

    genvar j;
    generate
        for (j = 0; j < 4; j = j + 1) begin : buffer_hit
            assign row_hit[j] = wb_valid[j] & (wb_row[j] == s1_row);
            assign name_same[j] = (wb_word[j][54:31] == s1_tag) & (wb_word[j][30:23] == s1_length);
        end
        for (b = 0; b < 4; b = b + 1) begin : forward
            wire [3:0] select;
            wire       commit_select = commit_row_hit & (s3_decision_result[D_BANK +: 2] == b);
            for (j = 0; j < 4; j = j + 1) begin : pick
                assign select[j] = row_hit[j] & (wb_bank[j] == b);
            end
            assign forward_valid[b] = (|select) | commit_select;
            assign forward_match[b] = (|(select & name_same)) | (commit_select & commit_name_same);
            assign forward_pointer[13*b +: 13] = ({13{select[0]}} & wb_word[0][22:10])
                                               | ({13{select[1]}} & wb_word[1][22:10])
                                               | ({13{select[2]}} & wb_word[2][22:10])
                                               | ({13{select[3]}} & wb_word[3][22:10])
                                               | ({13{commit_select}} & bytes[12:0]);
            assign forward_id[10*b +: 10] = ({10{select[0]}} & wb_word[0][9:0])
                                          | ({10{select[1]}} & wb_word[1][9:0])
                                          | ({10{select[2]}} & wb_word[2][9:0])
                                          | ({10{select[3]}} & wb_word[3][9:0])
                                          | ({10{commit_select}} & names);
        end
    endgenerate

    // Compare with the key now deciding, whose insert lands next cycle
    wire s1_same_row = s1_row == s2_entry[E_ROW +: 8];
    wire s1_same_name = s1_same_row & (s1_tag == s2_entry[E_TAG +: 24]) & (s1_length == s2_entry[E_LENGTH +: 8]);

    // Count the insert in commit, then work out capacity for the next
    // decision, with and without an insert by the key deciding now
    wire [9:0]  names_limit = wide ? 10'd768 : 10'd256;
    wire [7:0]  commit_length = commit_insert ? s3_decision_entry[E_LENGTH +: 8] : 8'd0;
    wire [10:0] s1_names = {1'b0, names} + {10'd0, commit_insert};
    wire [10:0] s1_names_plus_one = s1_names + 11'd1;
    wire [14:0] s1_bytes_after = {1'b0, bytes} + {7'd0, commit_length} + {7'd0, s1_length};
    wire [14:0] s1_bytes_after_insert = s1_bytes_after + {7'd0, s2_entry[E_LENGTH +: 8]};

    // Load stage 2
    always @(posedge clk) begin
        if (rst) begin
            s2_valid <= 1'b0;
            s2_read <= 1'b0;
        end else begin
            s2_valid <= s1_valid;
            s2_read <= s1_valid & s1_read;
        end
    end

    vse_clock_gate s2_gate (
        .clk       (clk),
        .enable    (s1_valid),
        .scan_en   (scan_en),
        .gated_clk (s2_clock)
    );

    always @(posedge s2_clock) begin
        s2_entry <= s1_entry;
        s2_forward_valid <= forward_valid;
        s2_forward_match <= forward_match;
        s2_forward_pointer <= forward_pointer;
        s2_forward_id <= forward_id;
        s2_same_row <= s1_same_row;
        s2_same_name <= s1_same_name;
        s2_bytes_room <= s1_bytes_after <= 15'd8192;
        s2_bytes_room_after <= s1_bytes_after_insert <= 15'd8192;
        s2_names_room <= s1_names < {1'b0, names_limit};
        s2_names_room_after <= s1_names_plus_one < {1'b0, names_limit};
    end

    // Register the bank data in the cycle after the read
    vse_clock_gate bank_gate (
        .clk       (clk),
        .enable    (s1_valid & s1_read),
        .scan_en   (scan_en),
        .gated_clk (bank_clock)
    );

    always @(posedge bank_clock) begin
        s2_bank <= bank_rdata;
    end

    // Unpack the key at the decision
    wire [1:0]   key_kind = s2_entry[E_KIND +: 2];
    wire         key_last = s2_entry[E_LAST];
    wire         key_long = s2_entry[E_LONG];
    wire         key_written = s2_entry[E_WRITTEN];
    wire [7:0]   key_row = s2_entry[E_ROW +: 8];
    wire [23:0]  key_tag = s2_entry[E_TAG +: 24];
    wire [7:0]   key_length = s2_entry[E_LENGTH +: 8];
    wire [4:0]   key_count = s2_entry[E_COUNT +: 5];
    wire [3:0]   key_mask = s2_entry[E_MASK +: 4];
    wire [1:0]   key_probes = s2_entry[E_PROBES +: 2];
    wire [2:0]   key_seq = s2_entry[E_SEQ +: 3];

    // Merge in-flight inserts into the slots. The insert in commit takes
    // the committed counts as its ID and pointer.
    wire [3:0]   occupied;
    wire [3:0]   named;
    wire [51:0]  slot_pointer;
    wire [39:0]  slot_id;

    generate
        for (b = 0; b < 4; b = b + 1) begin : slot
            wire [63:0] word = s2_bank[64*b +: 64];
            wire previous = s2_same_row & commit_insert & (s3_decision_result[D_BANK +: 2] == b);
            wire forwarded = s2_forward_valid[b];
            wire stored_open = ~key_mask[b] & ~previous & ~forwarded & word[63];
            wire side_match = ~key_mask[b] & (previous ? s2_same_name : (forwarded & s2_forward_match[b]));
            assign occupied[b] = previous | forwarded | word[63];
            assign named[b] = side_match | (stored_open & (word[62:39] == key_tag) & (word[38:31] == key_length));
            assign slot_pointer[13*b +: 13] = previous ? bytes[12:0] : (forwarded ? s2_forward_pointer[13*b +: 13] : word[30:18]);
            assign slot_id[10*b +: 10] = previous ? names : (forwarded ? s2_forward_id[10*b +: 10] : word[17:8]);
        end
    endgenerate

    // Pick the first named and the first free slot
    wire       any_named = |named;
    wire       any_free = ~&occupied;
    wire [1:0] named_bank = named[0] ? 2'd0 : (named[1] ? 2'd1 : (named[2] ? 2'd2 : 2'd3));
    wire [1:0] free_bank = ~occupied[0] ? 2'd0 : (~occupied[1] ? 2'd1 : (~occupied[2] ? 2'd2 : 2'd3));
    wire [12:0] named_pointer = slot_pointer[13*named_bank +: 13];
    wire [9:0] named_id = slot_id[10*named_bank +: 10];

    // Pick the capacity by the insert that the last decision made
    wire        room_names = s3_decision_insert ? s2_names_room_after : s2_names_room;
    wire        room_bytes = s3_decision_insert ? s2_bytes_room_after : s2_bytes_room;

    // Hold every insert while an older key waits for its name compare,
    // because that key may still miss and must take the earlier ID
    wire older_pending = (s3_decision_valid & s3_decision_pend) | (s4_valid & s4_pend) | (s5_valid & s5_pend);
    wire ahead_idle = ~(s3_decision_valid & ~s3_decision_loop) & ~(s4_valid & ~s4_loop) & ~(s5_valid & ~s5_loop) & ~(s6_valid & ~s6_loop) & ~restore_busy & (long_state == LONG_IDLE);

    // Decide only the oldest undecided entry. Younger entries go round the
    // ring and come back, so IDs and results keep request order.
    wire turn = s2_valid & (key_seq == decision_seq) & ~mismatch_event & (batch_state == BATCH_OPEN) & ~commit_take;
    wire is_probe = (key_kind == KIND_KEY) & key_last;
    wire is_beat = (key_kind == KIND_KEY) & ~key_last;
    wire is_mark = key_kind != KIND_KEY;

    // Settle what does not wait for the compare
    wire probe_go = turn & is_probe & s2_read;
    wire can_insert = room_names & room_bytes;
    wire tail_busy = s3_decision_abandon | restore_busy;
    wire insert_ready = can_insert & ~older_pending & ~wb_full & ~tail_busy;
    wire nospace_ready = ~can_insert & ~older_pending;
    wire free_done = any_free & (insert_ready | nospace_ready);

    // Classify the probe
    wire skip = probe_go & decision_dropping;
    wire found = probe_go & ~decision_dropping & any_named;
    wire vacant = probe_go & ~decision_dropping & ~any_named & any_free;
    wire spill = probe_go & ~decision_dropping & ~any_named & ~any_free;
    wire insert = vacant & insert_ready;
    wire nospace = vacant & nospace_ready;
    wire short_pend = found & ~key_long;
    wire long_pend = found & key_long & room_bytes;
    wire blind_hit = found & key_long & ~room_bytes;
    wire probe_done = probe_go & (decision_dropping | any_named | free_done);

    // Append long-name beats at the store tail
    wire        beat_turn = turn & is_beat;
    wire        beat_open = decision_long_active | ahead_idle;
    wire        beat_done = beat_turn & (decision_dropping | beat_open);
    wire        beat_write = beat_turn & ~decision_dropping & beat_open;
    wire        last_write = turn & is_probe & key_long & ~key_written & ~decision_dropping;
    wire [13:0] spec_start = decision_long_active ? decision_spec_pointer : bytes;
    wire [14:0] spec_end = {1'b0, spec_start} + {10'd0, key_count};
    wire        spec_write = (beat_write | last_write) & (spec_end <= 15'd8192);
    wire [12:0] spec_write_pointer = spec_start[12:0];

    // Take batch ends at record ends and flushes
    wire mark_turn = turn & is_mark;
    wire take = mark_turn & ((key_kind == KIND_FLUSH) | ((key_kind == KIND_END) & (armed | commit_arm)));
    wire abandon = mark_turn & decision_long_active;

    wire decided = probe_done | beat_done | mark_turn;
    wire restore_later = key_long & decision_long_active & (skip | nospace | blind_hit);

    // Update the entry for its next lap
    wire [EW-1:0] decided_entry;
    assign decided_entry[E_DATA +: 128] = s2_entry[E_DATA +: 128];
    assign decided_entry[E_KIND +: 2] = key_kind;
    assign decided_entry[E_LAST] = key_last;
    assign decided_entry[E_LONG] = key_long;
    assign decided_entry[E_WRITTEN] = key_written | last_write;
    assign decided_entry[E_ROW +: 8] = key_row;
    assign decided_entry[E_TAG +: 24] = key_tag;
    assign decided_entry[E_LENGTH +: 8] = key_length;
    assign decided_entry[E_COUNT +: 5] = key_count;
    assign decided_entry[E_MASK +: 4] = key_mask;
    assign decided_entry[E_PROBES +: 2] = key_probes;
    assign decided_entry[E_SEQ +: 3] = key_seq;

    wire [DW-1:0] decision;
    assign decision[D_BANK +: 2] = found ? named_bank : free_bank;
    assign decision[D_POINTER +: 13] = named_pointer;
    assign decision[D_ID +: 10] = {10{found}} & named_id;
    assign decision[D_NEW] = insert;
    assign decision[D_NOSPACE] = nospace | skip;

    // Load stage 3
    always @(posedge clk) begin
        if (rst) begin
            s3_decision_valid <= 1'b0;
            s3_decision_loop <= 1'b0;
            s3_decision_pend <= 1'b0;
            s3_decision_long_pend <= 1'b0;
            s3_decision_restore <= 1'b0;
            s3_decision_insert <= 1'b0;
            s3_decision_take <= 1'b0;
            s3_decision_beat <= 1'b0;
            s3_decision_spec <= 1'b0;
            s3_decision_abandon <= 1'b0;
            s3_decision_nospace <= 1'b0;
            s3_decision_spill <= 1'b0;
        end else begin
            s3_decision_valid <= s2_valid;
            s3_decision_loop <= s2_valid & ~decided;
            s3_decision_pend <= short_pend;
            s3_decision_long_pend <= long_pend;
            s3_decision_restore <= restore_later;
            s3_decision_insert <= insert;
            s3_decision_take <= take;
            s3_decision_beat <= beat_done;
            s3_decision_spec <= spec_write;
            s3_decision_abandon <= abandon;
            s3_decision_nospace <= nospace;
            s3_decision_spill <= spill;
        end
    end

    vse_clock_gate s3_gate (
        .clk       (clk),
        .enable    (s2_valid),
        .scan_en   (scan_en),
        .gated_clk (s3_clock)
    );

    always @(posedge s3_clock) begin
        s3_decision_entry <= decided_entry;
        s3_decision_result <= decision;
        s3_decision_spec_pointer <= spec_write_pointer;
    end

    // Load stage 4, squashing behind a failed compare
    always @(posedge clk) begin
        if (rst) begin
            s4_valid <= 1'b0;
            s4_loop <= 1'b0;
            s4_pend <= 1'b0;
            s4_long_pend <= 1'b0;
            s4_restore <= 1'b0;
            s4_take <= 1'b0;
        end else begin
            s4_valid <= s3_decision_valid & ~s3_decision_beat;
            s4_loop <= s3_decision_loop | mismatch_event;
            s4_pend <= s3_decision_pend & ~mismatch_event;
            s4_long_pend <= s3_decision_long_pend & ~mismatch_event;
            s4_restore <= s3_decision_restore & ~mismatch_event;
            s4_take <= s3_decision_take & ~mismatch_event;
        end
    end

    vse_clock_gate s4_gate (
        .clk       (clk),
        .enable    (s3_decision_valid),
        .scan_en   (scan_en),
        .gated_clk (s4_clock)
    );

    // Move a spilled key to the next row for its next lap, and fill in the
    // ID and pointer of an insert from the committed counts
    always @(posedge s4_clock) begin
        s4_entry <= s3_decision_entry;
        if (s3_decision_spill) begin
            s4_entry[E_ROW +: 8] <= s3_decision_entry[E_ROW +: 8] + 8'd1;
            s4_entry[E_MASK +: 4] <= 4'd0;
            if (s3_decision_entry[E_PROBES +: 2] != 2'd3)
                s4_entry[E_PROBES +: 2] <= s3_decision_entry[E_PROBES +: 2] + 2'd1;
        end
        s4_decision <= s3_decision_result;
        if (s3_decision_insert) begin
            s4_decision[D_POINTER +: 13] <= bytes[12:0];
            s4_decision[D_ID +: 10] <= names;
        end
    end

    // Load stage 5
    always @(posedge clk) begin
        if (rst) begin
            s5_valid <= 1'b0;
            s5_loop <= 1'b0;
            s5_pend <= 1'b0;
            s5_long_pend <= 1'b0;
            s5_restore <= 1'b0;
            s5_take <= 1'b0;
        end else begin
            s5_valid <= s4_valid;
            s5_loop <= s4_loop | mismatch_event;
            s5_pend <= s4_pend & ~mismatch_event;
            s5_long_pend <= s4_long_pend & ~mismatch_event;
            s5_restore <= s4_restore & ~mismatch_event;
            s5_take <= s4_take & ~mismatch_event;
        end
    end

    vse_clock_gate s5_gate (
        .clk       (clk),
        .enable    (s4_valid),
        .scan_en   (scan_en),
        .gated_clk (s5_clock)
    );

    always @(posedge s5_clock) begin
        s5_entry <= s4_entry;
        s5_decision <= s4_decision;
    end

    // Load the compare result, or hold while a long name is compared.
    // A failed compare sends the key round again with that bank marked.
    wire       s6_hold = s6_valid & ~s6_loop & (s6_long_pend | s6_restore);
    wire       compare_fail = s5_pend & ~name_match;
    wire [3:0] s5_bank_bit = 4'd1 << s5_decision[D_BANK +: 2];
    wire [3:0] s6_bank_bit = 4'd1 << s6_decision[D_BANK +: 2];
    wire       long_fail = (long_state == LONG_TEST) & ~name_match;
    wire       long_last_window = long_remaining <= 8'd16;

    always @(posedge clk) begin
        if (rst) begin
            s6_valid <= 1'b0;
            s6_loop <= 1'b0;
            s6_mismatch <= 1'b0;
            s6_long_pend <= 1'b0;
            s6_restore <= 1'b0;
            s6_take <= 1'b0;
        end else if (~s6_hold) begin
            s6_valid <= s5_valid;
            s6_loop <= s5_loop | compare_fail | mismatch_event;
            s6_mismatch <= s5_valid & compare_fail & ~mismatch_event;
            s6_long_pend <= s5_long_pend & ~mismatch_event;
            s6_restore <= s5_restore & ~mismatch_event;
            s6_take <= s5_take & ~mismatch_event;
        end else if (long_fail) begin
            s6_long_pend <= 1'b0;
            s6_loop <= 1'b1;
            s6_mismatch <= 1'b1;
        end else if ((long_state == LONG_TEST) & long_last_window) begin
            s6_long_pend <= 1'b0;
            s6_restore <= 1'b1;
        end else if (long_state == LONG_LOAD_TAIL) begin
            s6_restore <= 1'b0;
        end
    end

    vse_clock_gate s6_gate (
        .clk       (clk),
        .enable    ((s5_valid & ~s6_hold) | (s6_hold & long_fail)),
        .scan_en   (scan_en),
        .gated_clk (s6_clock)
    );

    always @(posedge s6_clock) begin
        if (s6_hold) begin
            s6_entry[E_MASK +: 4] <= s6_entry[E_MASK +: 4] | s6_bank_bit;
        end else begin
            s6_entry <= s5_entry;
            if (compare_fail)
                s6_entry[E_MASK +: 4] <= s5_entry[E_MASK +: 4] | s5_bank_bit;
            s6_decision <= s5_decision;
        end
    end

    // Queue results in request order
    wire        push = s6_valid & ~s6_loop & ~s6_long_pend & ~s6_restore;
    wire        marker = batch_state == BATCH_MARK;
    wire        source_valid = push | marker;
    wire [12:0] source_word = marker ? {10'd0, 1'b0, 1'b0, 1'b1} : {s6_decision[D_ID +: 10], s6_decision[D_NEW], s6_decision[D_NOSPACE], 1'b0};
    wire        fifo_empty = fifo_count == 4'd0;
    wire [12:0] head_result = fifo_word[fifo_head];
    wire [12:0] out_word = fifo_empty ? source_word : head_result;
    wire        transfer = dres_valid & dres_ready;
    wire        fifo_write = source_valid & ~(fifo_empty & dres_ready);
    wire        fifo_read = ~fifo_empty & dres_ready;

    assign dres_valid = ~fifo_empty | source_valid;
    assign dres_id = out_word[12:3];
    assign dres_new = out_word[2];
    assign dres_nospace = out_word[1];
    assign dres_batch = out_word[0];

    always @(posedge clk) begin
        if (rst) begin
            fifo_head <= 3'd0;
            fifo_tail <= 3'd0;
            fifo_count <= 4'd0;
            outstanding <= 4'd0;
        end else begin
            if (fifo_write)
                fifo_tail <= fifo_tail + 3'd1;
            if (fifo_read)
                fifo_head <= fifo_head + 3'd1;
            fifo_count <= fifo_count + {3'd0, fifo_write} - {3'd0, fifo_read};
            outstanding <= outstanding + {3'd0, dreq_fire & dreq_result} + {3'd0, marker} - {3'd0, transfer};
        end
    end

    always @(posedge clk) begin
        if (fifo_write)
            fifo_word[fifo_tail] <= source_word;
    end

    // Flush the write buffer when the batch result leaves, which may be
    // the cycle it is made
    wire batch_sent = transfer & dres_batch;
    wire buffer_flush = ((batch_state == BATCH_MARK) | (batch_state == BATCH_SENT)) & batch_sent;

    // Push committed inserts, drain in free cycles

    always @(posedge clk) begin
        if (rst | buffer_flush) begin
            wb_valid <= 4'd0;
            wb_head <= 2'd0;
            wb_tail <= 2'd0;
            wb_count <= 3'd0;
        end else begin
            if (commit_insert)
                wb_tail <= wb_tail + 2'd1;
            if (drain)
                wb_head <= wb_head + 2'd1;
            wb_count <= wb_count + {2'd0, commit_insert} - {2'd0, drain};
            wb_valid <= (wb_valid & ~({3'd0, drain} << wb_head)) | ({3'd0, commit_insert} << wb_tail);
        end
    end

    generate
        for (j = 0; j < 4; j = j + 1) begin : buffer_entry
            wire entry_clock;
            vse_clock_gate entry_gate (
                .clk       (clk),
                .enable    (commit_insert & (wb_tail == j)),
                .scan_en   (scan_en),
                .gated_clk (entry_clock)
            );
            always @(posedge entry_clock) begin
                wb_row[j] <= s3_decision_entry[E_ROW +: 8];
                wb_bank[j] <= s3_decision_result[D_BANK +: 2];
                wb_word[j] <= {s3_decision_entry[E_TAG +: 24], s3_decision_entry[E_LENGTH +: 8], bytes[12:0], names};
            end
        end
    endgenerate

    // Advance the decision order
    always @(posedge clk) begin
        if (rst) begin
            decision_seq <= 3'd0;
            decision_dropping <= 1'b0;
        end else begin
            if (mismatch_event)
                decision_seq <= s6_entry[E_SEQ +: 3];
            else if (decided)
                decision_seq <= decision_seq + 3'd1;
            if (nospace)
                decision_dropping <= 1'b1;
            else if (mark_turn & (key_kind != KIND_FLUSH))
                decision_dropping <= 1'b0;
        end
    end

    // Track names and partial keys at the input
    always @(posedge clk) begin
        if (rst) begin
            in_name <= 1'b0;
            long_wait <= 1'b0;
        end else begin
            if (dreq_fire)
                in_name <= dreq_key & ~dreq_last;
            if (dreq_fire & dreq_probe & in_name)
                long_wait <= 1'b1;
            else if (push & s6_entry[E_LONG])
                long_wait <= 1'b0;
        end
    end

    // Track the long-name bytes at the tail
    always @(posedge clk) begin
        if (rst) begin
            decision_long_active <= 1'b0;
        end else begin
            if (beat_write)
                decision_long_active <= 1'b1;
            else if ((insert & key_long) | abandon | (long_state == LONG_LOAD_TAIL))
                decision_long_active <= 1'b0;
        end
    end

    always @(posedge clk) begin
        if (beat_write | last_write)
            decision_spec_pointer <= spec_end[13:0];
    end

    // Restore the tail line after an abandoned name
    always @(posedge clk) begin
        if (rst) begin
            restore_first <= 1'b0;
            restore_second <= 1'b0;
        end else begin
            restore_first <= s3_decision_abandon;
            restore_second <= restore_first;
        end
    end

    // Compare a long name window by window
    wire long_start = s6_hold & s6_long_pend & (long_state == LONG_IDLE);
    wire restore_start = s6_hold & ~s6_long_pend & s6_restore & (long_state == LONG_IDLE);

    always @(posedge clk) begin
        if (rst) begin
            long_state <= LONG_IDLE;
        end else begin
            case (long_state)
                LONG_IDLE: begin
                    if (long_start)
                        long_state <= LONG_SPEC;
                    else if (restore_start)
                        long_state <= LONG_READ_TAIL;
                end
                LONG_SPEC:
                    long_state <= LONG_SPEC_WAIT;
                LONG_SPEC_WAIT:
                    long_state <= LONG_CANDIDATE;
                LONG_CANDIDATE:
                    long_state <= LONG_ALIGN;
                LONG_ALIGN:
                    long_state <= LONG_TEST;
                LONG_TEST: begin
                    if (~name_match)
                        long_state <= LONG_IDLE;
                    else if (long_last_window)
                        long_state <= LONG_READ_TAIL;
                    else
                        long_state <= LONG_SPEC;
                end
                LONG_READ_TAIL:
                    long_state <= LONG_WAIT_TAIL;
                LONG_WAIT_TAIL:
                    long_state <= LONG_LOAD_TAIL;
                default:
                    long_state <= LONG_IDLE;
            endcase
        end
    end

    always @(posedge clk) begin
        if (long_start) begin
            long_window <= 4'd0;
            long_remaining <= s6_entry[E_LENGTH +: 8];
        end else if ((long_state == LONG_TEST) & ~long_last_window) begin
            long_window <= long_window + 4'd1;
            long_remaining <= long_remaining - 8'd16;
        end
    end

    // Time the sorter reads, three cycles to the window
    always @(posedge clk) begin
        if (rst) begin
            sort_first <= 1'b0;
            sort_second <= 1'b0;
            sort_third <= 1'b0;
        end else begin
            sort_first <= sort_name_read;
            sort_second <= sort_first;
            sort_third <= sort_second;
        end
    end

    assign sort_name_window_valid = sort_third;

    // Drive the name store port
    wire        s3_lookup = s3_decision_valid & s3_decision_pend;
    wire        s3_store = s3_decision_valid & s3_decision_insert & ~s3_decision_entry[E_LONG];
    wire        long_read = (long_state == LONG_SPEC) | (long_state == LONG_CANDIDATE) | (long_state == LONG_READ_TAIL);
    wire [12:0] window_step = {5'd0, long_window, 4'd0};
    wire [12:0] long_pointer = (long_state == LONG_CANDIDATE) ? s6_decision[D_POINTER +: 13] + window_step : bytes[12:0] + ((long_state == LONG_SPEC) ? window_step : 13'd0);
    wire        s3_reload = s3_decision_valid & s3_decision_abandon;
    wire        s3_append = s3_decision_valid & s3_decision_spec;
    wire        store_read = sort_name_read | s3_reload | s3_lookup | long_read;
    wire [12:0] store_read_pointer = sort_name_read ? sort_name_pointer : (long_read ? long_pointer : (s3_reload ? bytes[12:0] : s3_decision_result[D_POINTER +: 13]));
    wire        store_write = s3_append | s3_store;
    wire [12:0] store_write_pointer = s3_append ? s3_decision_spec_pointer : bytes[12:0];
    wire [127:0] store_write_data = s3_decision_entry[E_DATA +: 128];
    wire [4:0]  store_write_count = s3_append ? s3_decision_entry[E_COUNT +: 5] : s3_decision_entry[E_LENGTH +: 5];
    // Give the compare reference as the window data arrives, a cycle
    // before the compare. A long name's candidate window is compared with
    // the held window of its own bytes.
    wire        long_align = long_state == LONG_ALIGN;
    wire [4:0]  compare_count = long_align ? (long_last_window ? long_remaining[4:0] : 5'd16) : s4_entry[E_LENGTH +: 5];

    vse_name_store store (
        .clk              (clk),
        .scan_en          (scan_en),
        .write_enable     (store_write),
        .write_pointer    (store_write_pointer),
        .write_data       (store_write_data),
        .write_count      (store_write_count),
        .read_enable      (store_read),
        .read_pointer     (store_read_pointer),
        .hold_load        ((long_state == LONG_CANDIDATE) | sort_second),
        .tail_load        ((long_state == LONG_LOAD_TAIL) | restore_second),
        .compare_data     (s4_entry[E_DATA +: 128]),
        .compare_count    (compare_count),
        .compare_previous (long_align),
        .name_match       (name_match),
        .hold_window      (sort_name_window)
    );

    // Write the remap word of each insert a cycle after its commit
    always @(posedge clk) begin
        if (rst)
            remap_write <= 1'b0;
        else
            remap_write <= commit_insert;
    end

    always @(posedge clk) begin
        if (commit_insert) begin
            remap_write_id <= names;
            remap_write_pointer <= bytes[12:0];
            remap_write_length <= s3_decision_entry[E_LENGTH +: 8];
        end
    end

    assign remap_we = remap_write;
    assign remap_id = remap_write_id;
    assign remap_pointer = remap_write_pointer;
    assign remap_length = remap_write_length;

    // Count names and bytes as inserts commit
    wire batch_restart = (batch_state == BATCH_CLEAR) & ~clear_active & (done_seen | batch_done);
    wire reset_restart = reset_clear & (clear_row == 8'd255);

    always @(posedge clk) begin
        if (rst) begin
            names <= 10'd0;
            bytes <= 14'd0;
        end else begin
            if (batch_restart) begin
                names <= 10'd0;
                bytes <= 14'd0;
            end else if (commit_insert) begin
                names <= commit_names[9:0];
                bytes <= commit_bytes[13:0];
            end
        end
    end

    // Fix the next batch's ID width when the sorter has sent the metadata
    // frame, not when the bank clear ends up to 256 cycles later, so that a
    // NAME_MARK write made after the frame has left cannot reach that batch.
    // The serializer and the sorter are done with the old width by then.
    always @(posedge clk) begin
        if (rst)
            wide <= 1'b0;
        else if (batch_done | reset_restart)
            wide <= name_mark > 10'd256;
    end

    // Step the batch end
    wire idle_take = (batch_state == BATCH_OPEN) & armed & ~in_record & ~s1_valid & ~s2_valid & ~s3_decision_valid & ~s4_valid & ~s5_valid & ~s6_valid & ~decision_long_active & ~restore_busy & ~clear_active;

    always @(posedge clk) begin
        if (rst) begin
            batch_state <= BATCH_OPEN;
            armed <= 1'b0;
            armed_later <= 1'b0;
            in_record <= 1'b0;
            done_seen <= 1'b0;
        end else begin
            case (batch_state)
                // Take the end as its record end commits, unless an older
                // key's failed compare sends that record end round again
                BATCH_OPEN: begin
                    if (commit_take & ~mismatch_event) begin
                        batch_state <= BATCH_TAKEN;
                        if (flush_pulse)
                            armed_later <= 1'b1;
                    end else begin
                        if (idle_take)
                            batch_state <= BATCH_MARK;
                        if (flush_pulse)
                            armed <= 1'b1;
                    end
                    if (commit_arm)
                        armed <= 1'b1;
                end
                BATCH_TAKEN: begin
                    if (mismatch_event) begin
                        batch_state <= BATCH_OPEN;
                        armed <= armed | armed_later | flush_pulse;
                        armed_later <= 1'b0;
                    end else begin
                        if (push & s6_take)
                            batch_state <= BATCH_MARK;
                        if (flush_pulse)
                            armed_later <= 1'b1;
                    end
                end
                BATCH_MARK: begin
                    batch_state <= batch_sent ? BATCH_CLEAR : BATCH_SENT;
                    armed <= 1'b0;
                    if (flush_pulse)
                        armed_later <= 1'b1;
                end
                BATCH_SENT: begin
                    if (batch_sent)
                        batch_state <= BATCH_CLEAR;
                    if (flush_pulse)
                        armed_later <= 1'b1;
                end
                BATCH_CLEAR: begin
                    if (batch_done)
                        done_seen <= 1'b1;
                    if (batch_restart) begin
                        batch_state <= BATCH_RESUME;
                        armed <= armed_later | flush_pulse;
                        armed_later <= 1'b0;
                        done_seen <= 1'b0;
                    end else if (flush_pulse) begin
                        armed_later <= 1'b1;
                    end
                end
                // Wait a cycle after the counts restart, because the next
                // decision's capacity was worked out from the old counts
                default: begin
                    batch_state <= BATCH_OPEN;
                    if (flush_pulse)
                        armed <= 1'b1;
                end
            endcase
            if (push & (s6_entry[E_KIND +: 2] == KIND_START))
                in_record <= 1'b1;
            else if (push & (s6_entry[E_KIND +: 2] == KIND_END))
                in_record <= 1'b0;
        end
    end

    // Clear the banks after reset and at each batch end
    always @(posedge clk) begin
        if (rst) begin
            clear_active <= 1'b1;
            reset_clear <= 1'b1;
            clear_row <= 8'd0;
        end else if (buffer_flush) begin
            clear_active <= 1'b1;
            clear_row <= 8'd0;
        end else if (clear_active) begin
            clear_row <= clear_row + 8'd1;
            if (clear_row == 8'd255) begin
                clear_active <= 1'b0;
                reset_clear <= 1'b0;
            end
        end
    end

    assign dict_names = names;
    assign dict_bytes = bytes;
    assign id_wide = wide;
    assign clearing = reset_clear;

endmodule
