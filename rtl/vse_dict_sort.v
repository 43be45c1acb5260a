// Dictionary sort and metadata frame
module vse_dict_sort (
    input  wire         clk,
    input  wire         rst,
    input  wire         batch_ready,
    output reg          batch_done,
    output reg          batch_busy,
    input  wire [9:0]   dict_names,
    input  wire         id_wide,
    input  wire         remap_we,
    input  wire [9:0]   remap_id,
    input  wire [12:0]  remap_pointer,
    input  wire [7:0]   remap_length,
    output reg  [3:0]   sort_stack_ce,
    output reg          sort_stack_we,
    output reg  [6:0]   sort_stack_addr,
    output wire [63:0]  sort_stack_wdata,
    input  wire [255:0] sort_stack_rdata,
    output reg          sort_name_read,
    output reg  [12:0]  sort_name_pointer,
    input  wire [127:0] sort_name_window,
    input  wire         sort_name_window_valid,
    output reg          meta_valid,
    input  wire         meta_ready,
    output reg  [127:0] meta_data,
    output reg  [15:0]  meta_keep,
    output reg          meta_last
);

    localparam DEPTH = 2'd2;

    localparam PHASE_IDLE     = 4'd0;
    localparam PHASE_INIT     = 4'd1;
    localparam PHASE_PASS     = 4'd2;
    localparam PHASE_SEGMENT  = 4'd3;
    localparam PHASE_MERGE    = 4'd4;
    localparam PHASE_PASS_END = 4'd5;
    localparam PHASE_HEADER   = 4'd6;
    localparam PHASE_NAMES    = 4'd7;
    localparam PHASE_IDS      = 4'd8;
    localparam PHASE_FLUSH    = 4'd9;
    localparam PHASE_DONE     = 4'd10;
    localparam PHASE_LOAD     = 4'd11;

    genvar b;

    // Batch control
    reg         ready_seen;
    reg  [3:0]  phase;
    reg  [9:0]  name_count;
    reg  [7:0]  words_total;
    reg         wide;
    reg  [7:0]  init_word;
    reg  [10:0] width;
    reg         source;
    reg  [10:0] segment_base;
    reg  [9:0]  segment_end_a;
    reg  [9:0]  segment_end_b;

    // Merge output
    reg  [9:0]  out_position;
    reg  [39:0] out_word;
    reg         write_pending;
    reg  [7:0]  write_word;

    // Run readers
    reg  [9:0]  fetch_position [0:1];
    reg  [9:0]  fetch_end [0:1];
    reg  [9:0]  remaining [0:1];
    reg  [39:0] word_buffer [0:1];
    reg  [1:0]  word_valid;
    reg  [1:0]  fetch_more;
    reg  [1:0]  word_pending;
    reg         turn;

    // Run queues, two slots a run
    reg  [127:0] slot_window [0:3];
    reg  [9:0]   slot_id [0:3];
    reg  [12:0]  slot_pointer [0:3];
    reg  [7:0]   slot_length [0:3];
    reg          slot_first [0:1];
    reg  [4:0]   slot_count [0:1];
    reg          head_index [0:1];
    reg          tail_index [0:1];
    reg  [1:0]   fifo_count [0:1];
    reg  [1:0]   reserved [0:1];
    reg  [1:0]   issued [0:1];
    reg  [1:0]   head_wait;
    reg  [1:0]   head_request;

    // Name read tags
    reg  [1:0]  tag_dest [0:7];
    reg  [2:0]  tag_tail;
    reg  [2:0]  tag_head;

    // Compare stages
    reg         compare_stage;
    reg  [3:0]  compare_offset;
    reg  [15:0] stage_equal;
    reg  [15:0] stage_less;
    reg         stage_above_a;
    reg         stage_at_a;
    reg  [3:0]  stage_low_a;
    reg         stage_above_b;
    reg         stage_at_b;
    reg  [3:0]  stage_low_b;
    reg         stage_continue;
    reg         stage_not_longer;

    // Long names in the frame
    reg         extend_active;
    reg  [12:0] extend_pointer;
    reg  [7:0]  extend_left;

    // Final IDs and the remap table
    reg  [9:0]  final_id;
    reg  [7:0]  ids_row;
    reg         ids_waiting;
    reg         ids_ready;

    // Remap requests and read pipeline
    reg  [3:0]  remap_ce;
    reg         remap_write;
    reg  [7:0]  remap_addr;
    reg  [30:0] remap_wdata;
    reg         tag0_fetch;
    reg         tag0_ids;
    reg         tag0_run;
    reg  [9:0]  tag0_id;
    reg         d1_fetch;
    reg         d1_ids;
    reg         d1_run;
    reg  [9:0]  d1_id;
    reg  [3:0]  d1_remap_read;
    reg         d2_fetch;
    reg         d2_ids;
    reg         d2_run;
    reg  [9:0]  d2_id;
    reg  [30:0] remap_raw [0:3];
    wire [127:0] remap_rdata;

    // Stack read pipeline
    reg  [39:0] stack_word;
    reg         stack_tag_read;
    reg         stack_tag_run;
    reg  [1:0]  stack_tag_bank;
    reg         stack_d1_read;
    reg         stack_d1_run;
    reg  [1:0]  stack_d1_bank;
    reg  [3:0]  stack_d1_ce;
    reg         stack_d2_read;
    reg         stack_d2_run;
    reg  [1:0]  stack_d2_bank;
    reg  [39:0] stack_raw [0:3];

    // Frame packer
    reg  [247:0] pack_acc;
    reg  [4:0]   pack_fill;
    reg          pack_all_in;
    reg          stage_held;
    reg  [127:0] stage_data;
    reg  [4:0]   stage_count;
    reg          stage_final;

    // Combinational signals
    reg  [10:0]  end_a;
    reg  [10:0]  end_b;
    reg  [19:0]  fetch_candidate;
    reg  [1:0]   fetch_want;
    reg          pipeline_idle;
    reg          fetch_go;
    reg          fetch_run;
    reg  [9:0]   fetch_id;
    reg  [1:0]   word_need;
    reg          stack_read_go;
    reg          stack_read_run;
    reg  [7:0]   stack_read_index;
    reg          stack_write_go;
    reg  [3:0]   next_stack_ce;
    reg          next_stack_we;
    reg  [6:0]   next_stack_addr;
    reg  [39:0]  next_stack_word;
    reg  [127:0] window_a;
    reg  [127:0] window_b;
    reg  [7:0]   length_a;
    reg  [7:0]   length_b;
    reg  [15:0]  next_equal;
    reg  [15:0]  next_less;
    reg  [15:0]  stage_mask;
    reg          next_continue;
    reg  [4:0]   offset_next;
    reg  [15:0]  prefix_equal;
    reg          differ;
    reg          a_less;
    reg          take_a;
    reg          go_on;
    reg  [1:0]   head_ready;
    reg          both_left;
    reg          compare_start;
    reg          decide;
    reg  [1:0]   pop;
    reg          pop_run;
    reg  [9:0]   pop_id;
    reg          merge_pop;
    reg          head0_slot;
    reg  [127:0] head0_window;
    reg          head0_first;
    reg  [4:0]   head0_count;
    reg  [9:0]   head0_id;
    reg  [12:0]  head0_pointer;
    reg  [7:0]   head0_length;
    reg          chunk_valid;
    reg  [127:0] chunk_data;
    reg  [4:0]   chunk_count;
    reg          chunk_final;
    reg          chunk_take;
    reg          stage_take;
    reg          final_write;
    reg          ids_go;
    reg  [9:0]   ids_left;
    reg          names_finished;
    reg  [3:0]   next_remap_ce;
    reg          next_remap_write;
    reg  [7:0]   next_remap_addr;
    reg  [30:0]  next_remap_wdata;
    reg  [20:0]  first_word;
    reg  [12:0]  first_pointer;
    reg  [7:0]   first_length;
    reg          first_go;
    reg          extend_go;
    reg  [4:0]   extend_count;
    reg  [1:0]   head_go;
    reg          name_go;
    reg  [1:0]   name_dest;
    reg  [12:0]  name_pointer;
    reg          issue_run;
    reg  [1:0]   issue_slot;
    reg  [1:0]   tail_issue;
    reg  [1:0]   reserve;
    reg  [1:0]   response_dest;
    reg  [1:0]   tail_push;
    reg  [1:0]   head_fill;
    reg  [1:0]   response_slot;
    reg  [127:0] chunk_masked;
    reg  [247:0] chunk_shifted;
    reg          pack_move;
    reg          batch_start;

    assign sort_stack_wdata = {24'd0, stack_word};

    // Remap banks
    generate
        for (b = 0; b < 4; b = b + 1) begin : remap_bank
            vse_sram_256x32 bank (
                .clk   (clk),
                .ce    (remap_ce[b]),
                .we    (remap_write),
                .addr  (remap_addr),
                .wdata ({1'b0, remap_wdata}),
                .rdata (remap_rdata[32*b+31:32*b])
            );
        end
    endgenerate

    // Size the batch and the merge segment.
    // Start on the rising edge of batch_ready, so that a level held until
    // batch_done starts one batch only.
    always @(*) begin
        batch_start = (phase == PHASE_IDLE) & batch_ready & ~ready_seen;
        end_a = segment_base + width;
        if (end_a > {1'b0, name_count})
            end_a = {1'b0, name_count};
        end_b = segment_base + {width[9:0], 1'b0};
        if (end_b > {1'b0, name_count})
            end_b = {1'b0, name_count};
    end

    // Select the run queue heads
    always @(*) begin
        window_a = slot_window[{1'b0, head_index[0]}];
        window_b = slot_window[{1'b1, head_index[1]}];
        length_a = slot_length[{1'b0, head_index[0]}];
        length_b = slot_length[{1'b1, head_index[1]}];
        head0_slot = head_index[0];
        head0_window = window_a;
        head0_first = slot_first[head0_slot];
        head0_count = slot_count[head0_slot];
        head0_id = slot_id[{1'b0, head0_slot}];
        head0_pointer = slot_pointer[{1'b0, head0_slot}];
        head0_length = length_a;
    end

    // Compare the head windows bytewise
    always @(*) begin : compare_windows
        integer j;
        offset_next = {1'b0, compare_offset} + 5'd1;
        for (j = 0; j < 16; j = j + 1) begin
            next_equal[j] = window_a[8*j +: 8] == window_b[8*j +: 8];
            next_less[j] = window_a[8*j +: 8] < window_b[8*j +: 8];
        end
        next_continue = (({1'b0, length_a[7:4]} > offset_next) | (({1'b0, length_a[7:4]} == offset_next) & (length_a[3:0] != 4'd0)))
                      & (({1'b0, length_b[7:4]} > offset_next) | (({1'b0, length_b[7:4]} == offset_next) & (length_b[3:0] != 4'd0)));
    end

    // Decide from the first differing byte
    always @(*) begin : decide_order
        integer j;
        for (j = 0; j < 16; j = j + 1)
            stage_mask[j] = (stage_above_a | (stage_at_a & (stage_low_a > j[3:0])))
                          & (stage_above_b | (stage_at_b & (stage_low_b > j[3:0])));
        prefix_equal[0] = 1'b1;
        for (j = 1; j < 16; j = j + 1)
            prefix_equal[j] = prefix_equal[j-1] & stage_equal[j-1];
        differ = |(~stage_equal & prefix_equal & stage_mask);
        a_less = |(stage_less & prefix_equal & stage_mask);
        take_a = differ ? a_less : stage_not_longer;
        go_on = ~differ & stage_continue;
    end

    // Control the merge
    always @(*) begin
        both_left = (remaining[0] != 10'd0) & (remaining[1] != 10'd0);
        head_ready[0] = (fifo_count[0] != 2'd0) & ~head_wait[0];
        head_ready[1] = (fifo_count[1] != 2'd0) & ~head_wait[1];
        compare_start = (phase == PHASE_MERGE) & both_left & ~compare_stage & head_ready[0] & head_ready[1];
        decide = (phase == PHASE_MERGE) & compare_stage;
        merge_pop = 1'b0;
        pop_run = 1'b0;
        if (decide) begin
            merge_pop = ~go_on;
            pop_run = ~take_a;
        end else if ((phase == PHASE_MERGE) & ~both_left) begin
            if ((remaining[0] != 10'd0) & head_ready[0]) begin
                merge_pop = 1'b1;
                pop_run = 1'b0;
            end else if ((remaining[1] != 10'd0) & head_ready[1]) begin
                merge_pop = 1'b1;
                pop_run = 1'b1;
            end
        end
        pop_id = pop_run ? slot_id[{1'b1, head_index[1]}] : slot_id[{1'b0, head_index[0]}];
    end

    // Build the next frame chunk
    always @(*) begin
        ids_left = name_count - {ids_row, 2'b00};
        chunk_valid = 1'b0;
        chunk_data = head0_window;
        chunk_count = head0_count;
        chunk_final = 1'b0;
        case (phase)
            PHASE_HEADER: begin
                chunk_valid = 1'b1;
                chunk_data = {104'd0, 6'd0, name_count[9:8], name_count[7:0], 6'd0, wide, ~wide};
                chunk_count = 5'd3;
                chunk_final = name_count == 10'd0;
            end
            PHASE_NAMES: begin
                chunk_valid = fifo_count[0] != 2'd0;
                if (head0_first)
                    chunk_data = {head0_window[119:0], head0_length};
            end
            PHASE_IDS: begin
                chunk_valid = ids_ready;
                chunk_data = {64'd0,
                              6'd0, remap_raw[3][30:21],
                              6'd0, remap_raw[2][30:21],
                              6'd0, remap_raw[1][30:21],
                              6'd0, remap_raw[0][30:21]};
                chunk_count = (ids_left > 10'd3) ? 5'd8 : {1'b0, ids_left[2:0], 1'b0};
                chunk_final = (ids_row + 8'd1) == words_total;
            end
            default: begin
                chunk_valid = 1'b0;
            end
        endcase
        stage_take = stage_held & ~pack_fill[4];
        chunk_take = chunk_valid & (~stage_held | stage_take);
        final_write = (phase == PHASE_NAMES) & chunk_take & head0_first;
        pop = 2'b00;
        if (merge_pop)
            pop[pop_run] = 1'b1;
        if ((phase == PHASE_NAMES) & chunk_take)
            pop[0] = 1'b1;
    end

    // Pick the next name to fetch
    always @(*) begin : pick_fetch
        integer r;
        pipeline_idle = ~tag0_fetch & ~d1_fetch & ~d2_fetch;
        for (r = 0; r < 2; r = r + 1) begin
            case (fetch_position[r][1:0])
                2'd0: fetch_candidate[10*r +: 10] = word_buffer[r][9:0];
                2'd1: fetch_candidate[10*r +: 10] = word_buffer[r][19:10];
                2'd2: fetch_candidate[10*r +: 10] = word_buffer[r][29:20];
                default: fetch_candidate[10*r +: 10] = word_buffer[r][39:30];
            endcase
            fetch_want[r] = fetch_more[r] & word_valid[r] & ((fifo_count[r] + reserved[r]) < DEPTH);
        end
        fetch_go = 1'b0;
        fetch_run = 1'b0;
        if (phase == PHASE_MERGE) begin
            fetch_go = fetch_want[0] | fetch_want[1];
            fetch_run = fetch_want[1] & (~fetch_want[0] | turn);
        end else if (phase == PHASE_NAMES) begin
            fetch_go = fetch_want[0] & pipeline_idle & ~extend_active & ~final_write;
        end
        fetch_id = fetch_run ? fetch_candidate[19:10] : fetch_candidate[9:0];
        ids_go = (phase == PHASE_IDS) & ~ids_waiting & (ids_row != words_total);
        names_finished = ~fetch_more[0] & pipeline_idle & ~extend_active
                       & (reserved[0] == 2'd0) & (fifo_count[0] == 2'd0);
    end

    // Arbitrate the stack port
    always @(*) begin
        word_need[0] = ((phase == PHASE_MERGE) | (phase == PHASE_NAMES))
                     & fetch_more[0] & ~word_valid[0] & ~word_pending[0];
        word_need[1] = (phase == PHASE_MERGE)
                     & fetch_more[1] & ~word_valid[1] & ~word_pending[1];
        stack_write_go = 1'b0;
        stack_read_go = 1'b0;
        stack_read_run = ~word_need[0];
        stack_read_index = fetch_position[stack_read_run][9:2];
        next_stack_ce = 4'd0;
        next_stack_we = 1'b0;
        next_stack_addr = stack_read_index[6:0];
        next_stack_word = out_word;
        if (phase == PHASE_INIT) begin
            if (init_word != words_total) begin
                stack_write_go = 1'b1;
                next_stack_ce = 4'd1 << {1'b0, init_word[7]};
                next_stack_we = 1'b1;
                next_stack_addr = init_word[6:0];
                next_stack_word = {init_word, 2'd3, init_word, 2'd2, init_word, 2'd1, init_word, 2'd0};
            end
        end else if (write_pending) begin
            stack_write_go = 1'b1;
            next_stack_ce = 4'd1 << {~source, write_word[7]};
            next_stack_we = 1'b1;
            next_stack_addr = write_word[6:0];
        end else if (word_need != 2'b00) begin
            stack_read_go = 1'b1;
            next_stack_ce = 4'd1 << {source, stack_read_index[7]};
        end
    end

    // Arbitrate the remap port
    always @(*) begin
        next_remap_ce = 4'd0;
        next_remap_write = 1'b0;
        next_remap_addr = remap_id[9:2];
        next_remap_wdata = {10'd0, remap_length, remap_pointer};
        if (~batch_busy) begin
            if (remap_we) begin
                next_remap_ce = 4'd1 << remap_id[1:0];
                next_remap_write = 1'b1;
            end
        end else if (final_write) begin
            next_remap_ce = 4'd1 << head0_id[1:0];
            next_remap_write = 1'b1;
            next_remap_addr = head0_id[9:2];
            next_remap_wdata = {final_id, head0_length, head0_pointer};
        end else if (ids_go) begin
            next_remap_ce = 4'b1111;
            next_remap_addr = ids_row;
        end else if (fetch_go) begin
            next_remap_ce = 4'd1 << fetch_id[1:0];
            next_remap_addr = fetch_id[9:2];
        end
    end

    // Arbitrate the name read port
    always @(*) begin
        first_word = remap_raw[d2_id[1:0]][20:0];
        first_pointer = first_word[12:0];
        first_length = first_word[20:13];
        first_go = d2_fetch;
        extend_count = (extend_left > 8'd15) ? 5'd16 : extend_left[4:0];
        extend_go = ~first_go & extend_active & ((fifo_count[0] + reserved[0]) < DEPTH);
        head_go[0] = ~first_go & ~extend_go & head_request[0];
        head_go[1] = ~first_go & ~extend_go & ~head_request[0] & head_request[1];
        name_go = first_go | extend_go | (head_go != 2'b00);
        issue_run = first_go & d2_run;
        issue_slot = {issue_run, tail_index[issue_run] ^ issued[issue_run][0]};
        tail_issue = 2'b00;
        if (first_go | extend_go)
            tail_issue[issue_run] = 1'b1;
        name_dest = {1'b0, issue_run};
        name_pointer = first_pointer;
        if (extend_go)
            name_pointer = extend_pointer;
        if (head_go[0]) begin
            name_dest = 2'b10;
            name_pointer = slot_pointer[{1'b0, head_index[0]}] + {5'd0, compare_offset, 4'd0};
        end
        if (head_go[1]) begin
            name_dest = 2'b11;
            name_pointer = slot_pointer[{1'b1, head_index[1]}] + {5'd0, compare_offset, 4'd0};
        end
        reserve = 2'b00;
        if (fetch_go)
            reserve[fetch_run] = 1'b1;
        if (extend_go)
            reserve[0] = 1'b1;
    end

    // Route each returning window
    always @(*) begin
        response_dest = tag_dest[tag_head];
        tail_push = 2'b00;
        head_fill = 2'b00;
        if (sort_name_window_valid) begin
            if (response_dest[1])
                head_fill[response_dest[0]] = 1'b1;
            else
                tail_push[response_dest[0]] = 1'b1;
        end
        if (response_dest[1])
            response_slot = {response_dest[0], head_index[response_dest[0]]};
        else
            response_slot = {response_dest[0], tail_index[response_dest[0]]};
    end

    // Align the chunk behind the packed bytes
    always @(*) begin : align_chunk
        integer j;
        for (j = 0; j < 16; j = j + 1)
            chunk_masked[8*j +: 8] = (j < chunk_count) ? chunk_data[8*j +: 8] : 8'd0;
        chunk_shifted = {120'd0, stage_data} << {pack_fill[3:0], 3'd0};
        pack_move = (~meta_valid | meta_ready) & (pack_fill[4] | (pack_all_in & (pack_fill != 5'd0)));
    end

    // Step through the batch
    always @(posedge clk) begin
        if (rst) begin
            ready_seen <= 1'b0;
            phase <= PHASE_IDLE;
            batch_busy <= 1'b0;
            batch_done <= 1'b0;
        end else begin
            ready_seen <= batch_ready;
            batch_done <= 1'b0;
            case (phase)
                PHASE_IDLE: begin
                    if (batch_start) begin
                        batch_busy <= 1'b1;
                        phase <= PHASE_INIT;
                    end
                end
                PHASE_INIT: begin
                    if (init_word == words_total)
                        phase <= PHASE_PASS;
                end
                PHASE_PASS: begin
                    if (width < {1'b0, name_count})
                        phase <= PHASE_SEGMENT;
                    else
                        phase <= PHASE_HEADER;
                end
                PHASE_SEGMENT: begin
                    phase <= PHASE_LOAD;
                end
                PHASE_LOAD: begin
                    phase <= PHASE_MERGE;
                end
                PHASE_MERGE: begin
                    if ((remaining[0] == 10'd0) & (remaining[1] == 10'd0)) begin
                        if (segment_base == {1'b0, name_count})
                            phase <= PHASE_PASS_END;
                        else
                            phase <= PHASE_SEGMENT;
                    end
                end
                PHASE_PASS_END: begin
                    if (~write_pending)
                        phase <= PHASE_PASS;
                end
                PHASE_HEADER: begin
                    if (chunk_take) begin
                        if (chunk_final)
                            phase <= PHASE_FLUSH;
                        else
                            phase <= PHASE_NAMES;
                    end
                end
                PHASE_NAMES: begin
                    if (names_finished)
                        phase <= PHASE_IDS;
                end
                PHASE_IDS: begin
                    if (chunk_take & chunk_final)
                        phase <= PHASE_FLUSH;
                end
                PHASE_FLUSH: begin
                    if (meta_valid & meta_ready & meta_last) begin
                        batch_done <= 1'b1;
                        phase <= PHASE_DONE;
                    end
                end
                default: begin
                    batch_busy <= 1'b0;
                    phase <= PHASE_IDLE;
                end
            endcase
        end
    end

    // Track the passes
    always @(posedge clk) begin
        if (batch_start) begin
            name_count <= dict_names;
            words_total <= dict_names[9:2] + {7'd0, dict_names[1:0] != 2'd0};
            wide <= id_wide;
            init_word <= 8'd0;
            width <= 11'd1;
            source <= 1'b0;
        end
        if ((phase == PHASE_INIT) & (init_word != words_total))
            init_word <= init_word + 8'd1;
        if ((phase == PHASE_PASS_END) & ~write_pending) begin
            source <= ~source;
            width <= {width[9:0], 1'b0};
        end
        if (phase == PHASE_PASS)
            segment_base <= 11'd0;
        if (phase == PHASE_SEGMENT) begin
            segment_end_a <= end_a[9:0];
            segment_end_b <= end_b[9:0];
        end
        if (phase == PHASE_LOAD)
            segment_base <= {1'b0, segment_end_b};
    end

    // Pack the merged IDs into stack words.
    // The write leaves one cycle after its word fills. A pop in that cycle
    // may already overwrite slot 0, which is safe because the port registers
    // sample the old word at the same edge.
    always @(posedge clk) begin
        if (rst) begin
            write_pending <= 1'b0;
        end else begin
            if (stack_write_go & (phase != PHASE_INIT))
                write_pending <= 1'b0;
            if (merge_pop & ((out_position[1:0] == 2'd3) | (out_position == name_count - 10'd1)))
                write_pending <= 1'b1;
        end
    end

    always @(posedge clk) begin
        if (phase == PHASE_PASS)
            out_position <= 10'd0;
        if (merge_pop) begin
            case (out_position[1:0])
                2'd0: out_word[9:0] <= pop_id;
                2'd1: out_word[19:10] <= pop_id;
                2'd2: out_word[29:20] <= pop_id;
                default: out_word[39:30] <= pop_id;
            endcase
            out_position <= out_position + 10'd1;
            write_word <= out_position[9:2];
        end
    end

    // Drive the stack port
    always @(posedge clk) begin
        if (rst) begin
            sort_stack_ce <= 4'd0;
            stack_tag_read <= 1'b0;
            stack_d1_read <= 1'b0;
            stack_d1_ce <= 4'd0;
            stack_d2_read <= 1'b0;
        end else begin
            sort_stack_ce <= next_stack_ce;
            stack_tag_read <= stack_read_go;
            stack_d1_read <= stack_tag_read;
            stack_d1_ce <= sort_stack_ce & {4{~sort_stack_we}};
            stack_d2_read <= stack_d1_read;
        end
    end

    always @(posedge clk) begin
        sort_stack_we <= next_stack_we;
        sort_stack_addr <= next_stack_addr;
        stack_word <= next_stack_word;
        stack_tag_run <= stack_read_run;
        stack_tag_bank <= {source, stack_read_index[7]};
        stack_d1_run <= stack_tag_run;
        stack_d1_bank <= stack_tag_bank;
        stack_d2_run <= stack_d1_run;
        stack_d2_bank <= stack_d1_bank;
    end

    // Capture the stack banks
    generate
        for (b = 0; b < 4; b = b + 1) begin : stack_capture
            always @(posedge clk) begin
                if (stack_d1_ce[b])
                    stack_raw[b] <= sort_stack_rdata[64*b +: 40];
            end
        end
    endgenerate

    // Walk the runs
    always @(posedge clk) begin : walk_runs
        integer r;
        if (rst) begin
            word_valid <= 2'b00;
            word_pending <= 2'b00;
            fetch_more <= 2'b00;
            turn <= 1'b0;
            for (r = 0; r < 2; r = r + 1) begin
                fetch_position[r] <= 10'd0;
                fetch_end[r] <= 10'd0;
                remaining[r] <= 10'd0;
            end
        end else begin
            if (phase == PHASE_LOAD) begin
                fetch_position[0] <= segment_base[9:0];
                fetch_end[0] <= segment_end_a;
                fetch_position[1] <= segment_end_a;
                fetch_end[1] <= segment_end_b;
                remaining[0] <= segment_end_a - segment_base[9:0];
                remaining[1] <= segment_end_b - segment_end_a;
                fetch_more <= {segment_end_b != segment_end_a, 1'b1};
                word_valid <= 2'b00;
            end else if ((phase == PHASE_HEADER) & chunk_take) begin
                fetch_position[0] <= 10'd0;
                fetch_end[0] <= name_count;
                fetch_more <= {1'b0, name_count != 10'd0};
                word_valid <= 2'b00;
            end else begin
                for (r = 0; r < 2; r = r + 1) begin
                    if (fetch_go & (fetch_run == r[0])) begin
                        fetch_position[r] <= fetch_position[r] + 10'd1;
                        fetch_more[r] <= fetch_position[r] + 10'd1 != fetch_end[r];
                        if (fetch_position[r][1:0] == 2'd3)
                            word_valid[r] <= 1'b0;
                    end
                end
                if (fetch_go)
                    turn <= ~fetch_run;
                if (stack_read_go)
                    word_pending[stack_read_run] <= 1'b1;
                if (stack_d2_read) begin
                    word_valid[stack_d2_run] <= 1'b1;
                    word_pending[stack_d2_run] <= 1'b0;
                end
                for (r = 0; r < 2; r = r + 1) begin
                    if (merge_pop & (pop_run == r[0]))
                        remaining[r] <= remaining[r] - 10'd1;
                end
            end
        end
    end

    always @(posedge clk) begin
        if (stack_d2_read)
            word_buffer[stack_d2_run] <= stack_raw[stack_d2_bank];
    end

    // Drive the remap port
    always @(posedge clk) begin
        if (rst) begin
            remap_ce <= 4'd0;
            tag0_fetch <= 1'b0;
            tag0_ids <= 1'b0;
            d1_fetch <= 1'b0;
            d1_ids <= 1'b0;
            d1_remap_read <= 4'd0;
            d2_fetch <= 1'b0;
            d2_ids <= 1'b0;
        end else begin
            remap_ce <= next_remap_ce;
            tag0_fetch <= fetch_go;
            tag0_ids <= ids_go;
            d1_fetch <= tag0_fetch;
            d1_ids <= tag0_ids;
            d1_remap_read <= remap_ce & {4{~remap_write}};
            d2_fetch <= d1_fetch;
            d2_ids <= d1_ids;
        end
    end

    always @(posedge clk) begin
        remap_write <= next_remap_write;
        remap_addr <= next_remap_addr;
        remap_wdata <= next_remap_wdata;
        tag0_run <= fetch_run;
        tag0_id <= fetch_id;
        d1_run <= tag0_run;
        d1_id <= tag0_id;
        d2_run <= d1_run;
        d2_id <= d1_id;
    end

    // Capture the remap banks
    generate
        for (b = 0; b < 4; b = b + 1) begin : remap_capture
            always @(posedge clk) begin
                if (d1_remap_read[b])
                    remap_raw[b] <= remap_rdata[32*b +: 31];
            end
        end
    endgenerate

    // Compare two heads over two cycles
    always @(posedge clk) begin : compare_heads
        integer r;
        if (rst) begin
            compare_stage <= 1'b0;
            compare_offset <= 4'd0;
            head_wait <= 2'b00;
            head_request <= 2'b00;
        end else begin
            if (compare_start)
                compare_stage <= 1'b1;
            if (decide) begin
                compare_stage <= 1'b0;
                if (go_on)
                    compare_offset <= offset_next[3:0];
                else
                    compare_offset <= 4'd0;
            end

            // Refetch the windows of both heads past an equal window. They
            // overwrite the first windows, so the loser's first window is read
            // again before it meets the next head.
            for (r = 0; r < 2; r = r + 1) begin
                if (head_fill[r])
                    head_wait[r] <= 1'b0;
                if (head_go[r])
                    head_request[r] <= 1'b0;
            end
            if (decide & go_on) begin
                head_wait <= 2'b11;
                head_request <= 2'b11;
            end
            if (decide & ~go_on & (compare_offset != 4'd0)) begin
                head_wait[take_a] <= 1'b1;
                head_request[take_a] <= 1'b1;
            end
        end
    end

    always @(posedge clk) begin
        if (compare_start) begin
            stage_equal <= next_equal;
            stage_less <= next_less;
            stage_above_a <= length_a[7:4] > compare_offset;
            stage_at_a <= length_a[7:4] == compare_offset;
            stage_low_a <= length_a[3:0];
            stage_above_b <= length_b[7:4] > compare_offset;
            stage_at_b <= length_b[7:4] == compare_offset;
            stage_low_b <= length_b[3:0];
            stage_continue <= next_continue;
            stage_not_longer <= length_a <= length_b;
        end
    end

    // Keep the run queues
    always @(posedge clk) begin : run_queues
        integer r;
        if (rst) begin
            for (r = 0; r < 2; r = r + 1) begin
                head_index[r] <= 1'b0;
                tail_index[r] <= 1'b0;
                fifo_count[r] <= 2'd0;
                reserved[r] <= 2'd0;
                issued[r] <= 2'd0;
            end
        end else begin
            for (r = 0; r < 2; r = r + 1) begin
                if (pop[r])
                    head_index[r] <= ~head_index[r];
                if (tail_push[r])
                    tail_index[r] <= ~tail_index[r];
                fifo_count[r] <= fifo_count[r] + {1'b0, tail_push[r]} - {1'b0, pop[r]};
                reserved[r] <= reserved[r] + {1'b0, reserve[r]} - {1'b0, tail_push[r]};
                issued[r] <= issued[r] + {1'b0, tail_issue[r]} - {1'b0, tail_push[r]};
            end
        end
    end

    // Claim a slot when its name read issues and fill it when the window
    // returns. The name store answers in order.
    always @(posedge clk) begin
        if (first_go) begin
            slot_id[issue_slot] <= d2_id;
            slot_pointer[issue_slot] <= first_pointer;
            slot_length[issue_slot] <= first_length;
        end
        if ((first_go | extend_go) & ~issue_run) begin
            slot_first[issue_slot[0]] <= first_go;
            if (first_go)
                slot_count[issue_slot[0]] <= (first_length > 8'd14) ? 5'd16 : first_length[4:0] + 5'd1;
            else
                slot_count[issue_slot[0]] <= extend_count;
        end
        if (sort_name_window_valid)
            slot_window[response_slot] <= sort_name_window;
    end

    // Issue name reads in order.
    // At most six reads are in flight (two queue slots and one head read a
    // run), so the eight tags never overflow.
    always @(posedge clk) begin
        if (rst) begin
            sort_name_read <= 1'b0;
            tag_tail <= 3'd0;
            tag_head <= 3'd0;
            extend_active <= 1'b0;
        end else begin
            sort_name_read <= name_go;
            if (name_go)
                tag_tail <= tag_tail + 3'd1;
            if (sort_name_window_valid)
                tag_head <= tag_head + 3'd1;
            if (first_go & (phase == PHASE_NAMES) & (first_length > 8'd15))
                extend_active <= 1'b1;
            if (extend_go & (extend_left < 8'd17))
                extend_active <= 1'b0;
        end
    end

    always @(posedge clk) begin
        sort_name_pointer <= name_pointer;
        if (name_go)
            tag_dest[tag_tail] <= name_dest;
        if (first_go) begin
            extend_pointer <= first_pointer + 13'd15;
            extend_left <= first_length - 8'd15;
        end
        if (extend_go) begin
            extend_pointer <= extend_pointer + 13'd16;
            extend_left <= extend_left - {3'd0, extend_count};
        end
    end

    // Write final IDs and read them back
    always @(posedge clk) begin
        if (rst) begin
            ids_waiting <= 1'b0;
            ids_ready <= 1'b0;
        end else begin
            if (ids_go)
                ids_waiting <= 1'b1;
            if (d2_ids)
                ids_ready <= 1'b1;
            if ((phase == PHASE_IDS) & chunk_take) begin
                ids_ready <= 1'b0;
                ids_waiting <= 1'b0;
            end
        end
    end

    always @(posedge clk) begin
        if (phase == PHASE_HEADER)
            final_id <= 10'd0;
        if (final_write)
            final_id <= final_id + 10'd1;
        if (phase == PHASE_NAMES)
            ids_row <= 8'd0;
        if ((phase == PHASE_IDS) & chunk_take)
            ids_row <= ids_row + 8'd1;
    end

    // Hold one masked chunk ahead of the shifter
    always @(posedge clk) begin
        if (rst) begin
            stage_held <= 1'b0;
        end else begin
            if (chunk_take)
                stage_held <= 1'b1;
            else if (stage_take)
                stage_held <= 1'b0;
        end
    end

    always @(posedge clk) begin
        if (chunk_take) begin
            stage_data <= chunk_masked;
            stage_count <= chunk_count;
            stage_final <= chunk_final;
        end
    end

    // Pack chunks into beats
    always @(posedge clk) begin
        if (rst) begin
            pack_fill <= 5'd0;
            pack_all_in <= 1'b0;
            meta_valid <= 1'b0;
        end else begin
            if (batch_start) begin
                pack_fill <= 5'd0;
                pack_all_in <= 1'b0;
            end else if (pack_move) begin
                if (pack_fill[4])
                    pack_fill <= {1'b0, pack_fill[3:0]};
                else
                    pack_fill <= 5'd0;
            end else if (stage_take) begin
                pack_fill <= pack_fill + stage_count;
                if (stage_final)
                    pack_all_in <= 1'b1;
            end
            if (pack_move)
                meta_valid <= 1'b1;
            else if (meta_ready)
                meta_valid <= 1'b0;
        end
    end

    always @(posedge clk) begin
        if (batch_start)
            pack_acc <= 248'd0;
        else if (pack_move)
            pack_acc <= {128'd0, pack_acc[247:128]};
        else if (stage_take)
            pack_acc <= pack_acc | chunk_shifted;
        if (pack_move) begin
            meta_data <= pack_acc[127:0];
            meta_last <= pack_all_in & (pack_fill < 5'd17);
            if (pack_fill > 5'd15)
                meta_keep <= 16'hFFFF;
            else
                meta_keep <= ~(16'hFFFF << pack_fill[3:0]);
        end
    end

endmodule
