// Serializer
module vse_serializer (
    input  wire         clk,
    input  wire         rst,

    input  wire         mev_valid,
    output wire         mev_ready,
    input  wire [3:0]   mev_kind,
    input  wire [127:0] mev_data,
    input  wire [15:0]  mev_keep,
    input  wire         mev_more,
    input  wire [9:0]   mev_id,
    input  wire         id_wide,

    output reg          verdict_valid,
    input  wire         verdict_ready,
    output reg          verdict_commit,

    output reg          stack_grant,
    output wire         batch_ready,
    input  wire         batch_done,
    input  wire [3:0]   sort_stack_ce,
    input  wire         sort_stack_we,
    input  wire [6:0]   sort_stack_addr,
    input  wire [63:0]  sort_stack_wdata,
    output wire [255:0] sort_stack_rdata,

    output wire         frame_valid,
    input  wire         frame_ready,
    output wire [1:0]   frame_kind,
    output wire [2:0]   frame_reason,
    output wire [10:0]  frame_slots,

    input  wire         stage_read,
    input  wire [9:0]   stage_read_line,
    output wire         stage_read_grant,
    output wire [511:0] stage_rdata,
    input  wire [9:0]   free_line,
    input  wire [10:0]  free_slot
);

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
    localparam EV_FLUSH      = 4'd12;
    localparam EV_RECORD_END = 4'd13;
    localparam EV_DROP       = 4'd14;
    localparam EV_BATCH      = 4'd15;

    localparam FRAME_RECORD = 2'd0;
    localparam FRAME_META   = 2'd1;
    localparam FRAME_ERROR  = 2'd2;

    localparam C_IDLE  = 3'd0;
    localparam C_HDR   = 3'd1;
    localparam C_IDS   = 3'd2;
    localparam C_OFFS  = 3'd3;
    localparam C_LAST  = 3'd4;
    localparam C_FLUSH = 3'd5;
    localparam C_WAIT  = 3'd6;

    localparam RM_IDLE  = 3'd0;
    localparam RM_READ  = 3'd1;
    localparam RM_WAIT  = 3'd2;
    localparam RM_MERGE = 3'd3;
    localparam RM_WRITE = 3'd4;

    // Length of a contiguous keep mask
    function [4:0] keep_length;
        input [15:0] keep;
        integer i;
        begin
            keep_length = 5'd0;
            for (i = 0; i < 16; i = i + 1)
                if (keep[i])
                    keep_length = i[4:0] + 5'd1;
        end
    endfunction

    // Expand a byte mask to a bit mask
    function [127:0] byte_bits;
        input [15:0] mask;
        integer i;
        begin
            for (i = 0; i < 16; i = i + 1)
                byte_bits[8*i +: 8] = {8{mask[i]}};
        end
    endfunction

    // Input queue

    // Each key's last beat rides on the value after it, so a field costs one event stage cycle and the queue drains faster than it fills.
    // Six entries cover a nested close followed at once by its parent's close, which waits for the first header.
    localparam QUEUE_BITS  = 3;
    localparam QUEUE_DEPTH = 6;

    reg         in_valid;
    reg [3:0]   in_kind;
    reg [127:0] in_data;
    reg [15:0]  in_keep;
    reg         in_more;
    reg [9:0]   in_id;
    reg         in_keyed;
    reg [3:0]   queue_kind  [0:QUEUE_DEPTH-1];
    reg [127:0] queue_data  [0:QUEUE_DEPTH-1];
    reg [15:0]  queue_keep  [0:QUEUE_DEPTH-1];
    reg         queue_more  [0:QUEUE_DEPTH-1];
    reg [9:0]   queue_id    [0:QUEUE_DEPTH-1];
    reg         queue_keyed [0:QUEUE_DEPTH-1];
    reg [QUEUE_BITS-1:0] queue_head;
    reg [QUEUE_BITS-1:0] queue_tail;
    reg [QUEUE_BITS:0]   queue_count;
    reg         queue_open;
    reg         key_pending;
    reg [9:0]   key_id;
    wire        in_take;

    assign mev_ready = queue_open;

    // Fold keys and drop stray flushes on the way in
    wire        accept     = mev_valid && queue_open;
    wire        mev_folded = (mev_kind == EV_KEY) || (mev_kind == EV_FLUSH);
    wire        enqueue    = accept && !mev_folded;
    wire [9:0]  enqueue_id = key_pending ? key_id : 10'd0;

    always @(posedge clk) begin
        if (rst) begin
            key_pending <= 1'b0;
        end else if (accept) begin
            if (mev_kind == EV_KEY)
                key_pending <= !mev_more;
            else
                key_pending <= 1'b0;
        end
    end

    always @(posedge clk)
        if (accept && (mev_kind == EV_KEY) && !mev_more)
            key_id <= mev_id;

    // Load the in register from the queue, or straight from the input when the queue is empty
    wire        in_load    = !in_valid || in_take;
    wire        queue_empty = queue_count == 0;
    wire        queue_pop   = in_load && !queue_empty;
    wire        in_bypass   = in_load && queue_empty && enqueue;
    wire        queue_push  = enqueue && !in_bypass;
    wire [QUEUE_BITS:0] queue_next = queue_count + queue_push - queue_pop;

    always @(posedge clk) begin
        if (rst) begin
            in_valid    <= 1'b0;
            queue_head  <= 0;
            queue_tail  <= 0;
            queue_count <= 0;
            queue_open  <= 1'b0;
        end else begin
            if (in_load)
                in_valid <= queue_pop || in_bypass;
            if (queue_push)
                queue_tail <= (queue_tail == QUEUE_DEPTH - 1) ? 0 : queue_tail + 1'b1;
            if (queue_pop)
                queue_head <= (queue_head == QUEUE_DEPTH - 1) ? 0 : queue_head + 1'b1;
            queue_count <= queue_next;
            queue_open  <= queue_next != QUEUE_DEPTH;
        end
    end

    always @(posedge clk) begin
        if (queue_pop) begin
            in_kind  <= queue_kind[queue_head];
            in_data  <= queue_data[queue_head];
            in_keep  <= queue_keep[queue_head];
            in_more  <= queue_more[queue_head];
            in_id    <= queue_id[queue_head];
            in_keyed <= queue_keyed[queue_head];
        end else if (in_bypass) begin
            in_kind  <= mev_kind;
            in_data  <= mev_data;
            in_keep  <= mev_keep;
            in_more  <= mev_more;
            in_id    <= enqueue_id;
            in_keyed <= key_pending;
        end
        // Write the free tail slot on every enqueue, so the slot enables never wait for the event outcome
        if (enqueue) begin
            queue_kind[queue_tail]  <= mev_kind;
            queue_data[queue_tail]  <= mev_data;
            queue_keep[queue_tail]  <= mev_keep;
            queue_more[queue_tail]  <= mev_more;
            queue_id[queue_tail]    <= enqueue_id;
            queue_keyed[queue_tail] <= key_pending;
        end
    end

    // Value encoding

    reg         string_open;
    wire        in_is_string = in_kind == EV_STRING;
    wire        in_is_open   = (in_kind == EV_OBJECT) || (in_kind == EV_ARRAY);
    wire        in_is_scalar = (in_kind >= EV_INT) && (in_kind <= EV_NULL);
    wire        in_first     = in_is_string && !string_open;
    wire [4:0]  in_length    = keep_length(in_keep);
    wire        fits8        = (&in_data[63:7]) | ~(|in_data[63:7]);
    wire        fits16       = (&in_data[63:15]) | ~(|in_data[63:15]);
    wire        fits32       = (&in_data[63:31]) | ~(|in_data[63:31]);
    reg  [4:0]  in_len;
    reg  [135:0] in_bytes;

    always @* begin
        in_len   = 5'd0;
        in_bytes = {8'h00, in_data};
        case (in_kind)
            EV_INT: begin
                in_bytes = {64'b0, in_data[63:0], 8'h18};
                in_len   = 5'd9;
                if (fits32) begin
                    in_bytes[7:0] = 8'h14;
                    in_len = 5'd5;
                end
                if (fits16) begin
                    in_bytes[7:0] = 8'h10;
                    in_len = 5'd3;
                end
                if (fits8) begin
                    in_bytes[7:0] = 8'h0C;
                    in_len = 5'd2;
                end
            end
            EV_DOUBLE: begin
                in_bytes = {64'b0, in_data[63:0], 8'h1C};
                in_len   = 5'd9;
            end
            EV_TRUE: begin
                in_bytes[7:0] = 8'h04;
                in_len = 5'd1;
            end
            EV_FALSE: begin
                in_bytes[7:0] = 8'h08;
                in_len = 5'd1;
            end
            EV_NULL: begin
                in_bytes[7:0] = 8'h00;
                in_len = 5'd1;
            end
            EV_STRING: begin
                if (in_first && !in_more) begin
                    in_bytes = {in_data, 1'b0, in_length, 2'b01};
                    in_len   = in_length + 5'd1;
                end else begin
                    in_len   = in_length;
                end
            end
            default: begin
                in_len = 5'd0;
            end
        endcase
    end

    // Event register

    wire        p_valid;
    wire [3:0]  p_kind;
    wire [4:0]  p_len;
    wire [135:0] p_bytes;
    wire        p_first;
    wire        p_str_start;
    wire        p_str_cont;
    wire        p_more;
    wire [4:0]  p_blen;
    wire [9:0]  p_id;
    wire        p_keyed;
    wire [2:0]  p_reason;
    wire [4:0]  p_gap17;
    wire [5:0]  p_gap32;
    wire [5:0]  p_gap48;
    reg [1:0]   p_phase;
    wire        p_done;

    // Two event slots used in turn. An event is written into the free slot as it leaves the in
    // register, and the outcome only moves the read pointer, so no slot waits for the outcome.
    reg [184:0] event_slot [0:1];
    reg         event_write;
    reg         event_read;
    reg [1:0]   event_count;

    // Keep the room left beside the length, so the space checks compare instead of adding
    wire [4:0]  in_gap17 = 5'd17 - in_len;
    wire [5:0]  in_gap32 = 6'd32 - {1'b0, in_len};
    wire [5:0]  in_gap48 = 6'd48 - {1'b0, in_len};
    wire [184:0] in_event = {in_kind, in_len, in_bytes, in_is_scalar || in_is_open || in_first, in_first && in_more,
                             in_is_string && string_open, in_more, in_length, in_id, in_keyed, in_data[2:0],
                             in_gap17, in_gap32, in_gap48};

    assign in_take = in_valid && (event_count != 2'd2);
    assign p_valid = event_count != 2'd0;
    assign {p_kind, p_len, p_bytes, p_first, p_str_start, p_str_cont, p_more, p_blen, p_id, p_keyed, p_reason,
            p_gap17, p_gap32, p_gap48} = event_slot[event_read];

    wire       p_leave     = p_valid && p_done;
    wire [1:0] count_stay  = event_count + {1'b0, in_take};
    wire [1:0] count_leave = count_stay - 2'd1;

    always @(posedge clk) begin
        if (rst) begin
            event_write <= 1'b0;
            event_read  <= 1'b0;
            event_count <= 2'd0;
            string_open <= 1'b0;
        end else begin
            if (in_take)
                event_write <= ~event_write;
            if (p_leave)
                event_read <= ~event_read;
            event_count <= p_leave ? count_leave : count_stay;
            if (in_take)
                string_open <= in_is_string && in_more;
        end
    end

    always @(posedge clk)
        if (in_take)
            event_slot[event_write] <= in_event;

    // Record state

    reg [13:0] pos;
    reg [10:0] next_slot;
    reg [13:0] rec_pos;
    reg [10:0] rec_slot;
    reg [13:0] size;
    reg [9:0]  containers;
    reg [10:0] sp;
    reg [5:0]  depth;
    reg        in_record;
    reg        dropping;
    reg [2:0]  drop_reason;
    reg        rec_half;
    reg        job_other;
    reg [12:0] top_start;
    reg [10:0] top_count;
    reg        top_array;
    reg [9:0]  top_slot;
    reg [12:0] level_start [0:31];
    reg [10:0] level_count [0:31];
    reg        level_array [0:31];
    reg [9:0]  level_slot  [0:31];
    reg [12:0] str_start;
    reg [12:0] str_length;
    reg        str_short;
    reg [9:0]  str_slot;
    reg        low_valid;
    reg [31:0] low_entry;
    reg [12:0] close_size;
    reg [10:0] close_count;
    reg        close_array;
    reg [12:0] close_start;
    reg [9:0]  close_slot;
    reg [10:0] close_base;
    reg [12:0] close_header;
    reg        close_wide_offsets;
    reg        close_wide_count;

    // Packer, holds, queues and builder state used below
    reg [383:0] pk_data;
    reg [9:0]   pk_line;
    reg [5:0]   pk_fill;
    reg [15:0]  pk_pend;
    reg         hold_a_valid;
    reg [9:0]   hold_a_line;
    reg [127:0] hold_a_data;
    reg [15:0]  hold_a_pend;
    reg         hold_b_valid;
    reg [9:0]   hold_b_line;
    reg [127:0] hold_b_data;
    reg [15:0]  hold_b_pend;
    reg [2:0]   wq_count;
    reg [1:0]   rmq_count;
    reg [2:0]   rm_state;
    reg         rec_frame_pending;
    reg [2:0]   fq_count;
    reg         job_active;
    reg [9:0]   job_word_last;
    reg [9:0]   job_safe;
    reg         o_valid;
    reg [9:0]   o_line;
    reg [127:0] o_data;
    reg [15:0]  o_mask;
    reg [2:0]   cstate;
    wire        o_route_pk;
    wire        restore_low;
    wire [31:0] restore_entry;
    wire        builder_fill;

    // Event classes
    wire p_is_open   = (p_kind == EV_OBJECT) || (p_kind == EV_ARRAY);
    wire p_is_close  = (p_kind == EV_OBJECT_END) || (p_kind == EV_ARRAY_END) || (p_kind == EV_RECORD_END);
    wire p_root_end  = p_kind == EV_RECORD_END;
    wire p_push      = p_first;
    wire p_hole      = p_str_cont && !p_more;
    wire p_live      = p_valid && in_record && !dropping;

    // New entry
    wire [12:0] entry_offset = pos[12:0] - top_start;
    wire [31:0] entry = {9'b0, p_id, entry_offset};

    // Object stack hazard against a header still being read, in the header's own half
    wire [9:0]  push_word   = {1'b0, sp[9] ^ job_other, sp[8:1]};
    wire        push_hazard = job_active && (push_word <= job_word_last) && (push_word >= job_safe);
    wire        stack_claim;

    // String hole
    wire [12:0] str_total  = str_length + {8'b0, p_blen};
    wire [4:0]  hole_len   = str_short ? 5'd1 : 5'd5;
    wire        hole_phase = p_hole && (p_phase == 2'd1);

    // Space checks, with the line crossing taken apart from the ring distance
    wire        cross_value = {1'b0, pos[3:0]} >= p_gap17;
    wire        cross_hole  = ({2'b0, pos[3:0]} + {1'b0, hole_len}) > 6'd16;
    wire [9:0]  window      = pos[13:4] - free_line;
    wire [9:0]  window_next = pos[13:4] + 10'd1 - free_line;
    wire        ring_value  = cross_value ? ~window_next[9] : ~window[9];
    wire        ring_hole   = cross_hole ? ~window_next[9] : ~window[9];
    wire [13:0] size_value = size + {9'b0, p_len};
    wire [13:0] size_hole  = size + {9'b0, hole_len};

    // A record never holds more than 8,192 bytes, so an append can break the limit only from the
    // last 32 bytes, and a registered flag for that range leaves a short sum on the path
    reg         size_high;
    wire [5:0]  size_rest  = size[13] ? 6'd32 : {1'b0, size[4:0]};
    wire        over_value = size_high && (size_rest > p_gap32);
    wire        over_hole  = size_high && (({1'b0, size_rest} + {2'b0, hole_len}) > 7'd32);
    wire        slot_ok;
    wire        slot_limit;

    // Packer room against its full 48 bytes. The room never waits for this cycle's line emission,
    // because the packer holds a third line for an event that arrives while a line cannot leave.
    wire        pk_full = pk_fill >= 6'd16;
    wire        pk_emit;
    wire [5:0]  pk_base = pk_emit ? pk_fill - 6'd16 : pk_fill;
    wire [6:0]  pk_sum_value = {1'b0, pk_fill} + {2'b0, p_len};
    wire [6:0]  pk_sum_hole  = {1'b0, pk_fill} + {2'b0, hole_len};
    wire        room_value   = pk_fill <= p_gap48;
    wire        room_hole    = pk_sum_hole <= 7'd48;

    // Limits, lowest code first
    wire lim3 = p_push && sp[10];
    wire lim4 = (p_len != 5'd0) && over_value;
    wire lim5 = p_is_open && (containers == 10'd512);
    wire limx = (p_is_open || p_str_start) && slot_limit;
    wire lim_any = lim3 | lim4 | lim5 | limx;
    wire [2:0] lim_code = lim3 ? 3'd3 : (lim4 ? 3'd4 : (lim5 ? 3'd5 : 3'd4));

    // Waits of an ordinary event
    wire need_write = p_push && sp[0];
    wire need_slot  = p_is_open || p_str_start;
    wire slots_ok   = !need_slot || slot_ok;
    // The hole and the value are checked apart, so the hole phase selects only at the end
    wire append_ok  = (p_len == 5'd0) || (room_value && ring_value);
    wire hole_fits  = room_hole && ring_hole;
    wire stack_ok   = !need_write || stack_claim;

    // Claim the stack only when the push goes ahead, so the builder never waits on a stalled push
    assign stack_claim = p_live && (p_phase == 2'd0) && need_write && low_valid && !push_hazard && append_ok && slots_ok && !lim_any;
    wire plain_go   = stack_ok && slots_ok && append_ok;

    // Close step 1 header size, both offset widths side by side
    wire [12:0] open_size         = pos[12:0] - top_start;
    wire        open_wide_offsets = open_size > 13'd255;
    wire        open_wide_count   = top_count > 11'd255;
    wire [12:0] count_term        = {2'b0, top_count};
    wire [12:0] id_term           = top_array ? 13'd0 : (id_wide ? {count_term[11:0], 1'b0} : count_term);
    wire [12:0] header_narrow     = id_term + count_term + (open_wide_count ? 13'd6 : 13'd3);
    wire [12:0] header_wide       = id_term + {count_term[11:0], 1'b0} + (open_wide_count ? 13'd7 : 13'd4);
    wire [12:0] header_size       = open_wide_offsets ? header_wide : header_narrow;

    // Close step 2 jump sums and checks
    wire [13:0] jump_sum   = pos + {1'b0, close_header};
    wire [13:0] round_sum  = (jump_sum[3:0] == 4'd0) ? jump_sum : {jump_sum[13:4] + 10'd1, 4'b0};
    wire [13:0] total_sum  = size + {1'b0, close_header};
    reg  [13:0] jump_end;
    reg  [13:0] root_end;
    reg  [13:0] close_total;
    reg  [10:0] last_entry;
    reg         jump_ok;
    reg         close_over;

    // A root close rounds up to a line, so its last byte lies one line back only when the sum is aligned
    wire        last_back  = p_root_end && (jump_sum[3:0] == 4'd0);
    wire [9:0]  jump_win   = jump_sum[13:4] - free_line - {9'b0, last_back};

    // Register the close sums in every cycle. Pos, size and the header hold still through a close
    // and the free line only grows, so a check taken a cycle late can only be pessimistic.
    always @(posedge clk) begin
        jump_end    <= jump_sum;
        root_end    <= round_sum;
        close_total <= total_sum;
        last_entry  <= close_base + close_count - 11'd1;
        jump_ok     <= ~jump_win[9];
        close_over  <= total_sum > 14'd8192;
    end

    // Close step 3 jump over the header
    wire [13:0] span       = {8'b0, pk_fill} + {1'b0, close_header};
    wire        one_line   = span < 14'd16;
    wire [15:0] head_pend  = one_line ? ((16'hFFFF << pk_fill[3:0]) & ~(16'hFFFF << span[3:0])) : (16'hFFFF << pk_fill[3:0]);
    wire [15:0] tail_pend  = ~(16'hFFFF << jump_end[3:0]);

    // Close waits
    wire close_free  = !job_active && !hold_a_valid && !hold_b_valid && !pk_full;
    wire root_free   = !verdict_valid;
    wire close_ready = close_free && (!p_root_end || root_free);
    wire drain_free  = !job_active && (rmq_count == 2'd0) && (rm_state == RM_IDLE) && !rec_frame_pending && (fq_count != 3'd4);
    wire drop_ready  = drain_free && !verdict_valid;

    // Event cases, one at most, from registered state alone
    wire p_batch      = p_kind == EV_BATCH;
    wire p_record     = p_kind == EV_RECORD;
    wire p_ordinary   = p_valid && !p_batch && !p_record;
    wire p_drop_case  = (p_kind == EV_DROP) || (dropping && p_root_end) || (p_phase == 2'd3);
    wire p_owned      = p_ordinary && in_record && !p_drop_case && !dropping;
    wire ev_batch0    = p_valid && p_batch && (p_phase == 2'd0);
    wire ev_batch1    = p_valid && p_batch && (p_phase != 2'd0);
    wire ev_record    = p_valid && p_record;
    wire ev_stray     = p_ordinary && !in_record;
    wire ev_drop      = p_ordinary && in_record && p_drop_case;
    wire ev_discard   = p_ordinary && in_record && !p_drop_case && dropping;
    wire ev_close0    = p_owned && p_is_close && (p_phase == 2'd0);
    wire ev_close1    = p_owned && p_is_close && (p_phase == 2'd1);
    wire ev_close2    = p_owned && p_is_close && (p_phase == 2'd2);
    wire ev_hole      = p_owned && !p_is_close && hole_phase;
    wire ev_plain     = p_owned && !p_is_close && !hole_phase;

    // Event outcome, each case against its own condition
    wire hole_ok      = ev_hole && !over_hole && hole_fits && (rmq_count != 2'd2) && !builder_fill;
    wire plain_ok     = ev_plain && !lim_any && plain_go;
    wire close_limit  = ev_close2 && close_over;
    wire do_batch     = ev_batch0 && drain_free;
    wire do_unbatch   = ev_batch1 && batch_done;
    wire do_record    = ev_record && slot_ok;
    wire do_drop      = ev_drop && drop_ready;
    wire do_rewind    = do_drop;
    wire do_close0    = ev_close0;
    wire do_jump      = ev_close2 && !close_over && jump_ok && close_ready;
    wire do_hole      = hole_ok;
    wire do_push      = plain_ok && p_push;
    wire do_data      = plain_ok;
    wire do_open      = plain_ok && p_is_open;
    wire do_string    = plain_ok && p_str_start;
    wire do_append    = hole_ok || (plain_ok && (p_len != 5'd0));
    wire do_limit     = close_limit || (ev_hole && over_hole) || (ev_plain && lim_any);
    wire [2:0] limit_code = ev_plain ? lim_code : 3'd4;
    wire plain_hole   = plain_ok && p_hole;
    wire root_limit   = close_limit && p_root_end;
    wire do_phase     = do_batch || ev_close0 || ev_close1 || root_limit || plain_hole;
    wire [1:0] phase_next = root_limit ? 2'd3 : (ev_close1 ? 2'd2 : 2'd1);
    wire go           = do_unbatch || do_record || ev_stray || do_drop || ev_discard || (close_limit && !p_root_end) ||
                        do_jump || (ev_hole && over_hole) || hole_ok || (ev_plain && lim_any) || (plain_ok && !p_hole);

    assign p_done = go;

    wire push_write = do_push && sp[0];

    // Position, size and slot, each outcome picking a sum made ahead
    wire [13:0] pos_value   = pos + {9'b0, p_len};
    wire [13:0] pos_hole    = pos + {9'b0, hole_len};
    wire [13:0] pos_jump    = p_root_end ? root_end : jump_end;
    wire [10:0] slot_step   = next_slot + 11'd1;
    wire        pos_back    = do_rewind && in_record;
    wire        pos_keep    = !pos_back && !do_jump && !hole_ok && !plain_ok;
    wire        size_keep   = !do_record && !do_jump && !hole_ok && !plain_ok;
    wire        slot_take   = do_record || do_open || do_string;

    wire        high_jump  = close_total[13] || (&close_total[12:5]);
    wire        high_hole  = size_hole[13] || (&size_hole[12:5]);
    wire        high_value = size_value[13] || (&size_value[12:5]);
    wire [13:0] size_next = ({14{do_jump}} & close_total) | ({14{hole_ok}} & size_hole) | ({14{plain_ok}} & size_value) |
                            ({14{size_keep}} & size);

    // Slot checks for the next cycle, made for each way the slot can move and picked after the
    // register. The free slot is taken a cycle late, which can only be pessimistic because it only grows.
    wire [10:0] used_same  = next_slot - free_slot;
    wire [10:0] used_step  = slot_step - free_slot;
    wire [10:0] used_back  = rec_slot - free_slot;
    wire [10:0] owned_same = next_slot - rec_slot;
    wire [10:0] owned_step = slot_step - rec_slot;
    reg         slot_moved;
    reg         slot_back;
    reg         slot_new;
    reg         ok_same;
    reg         ok_step;
    reg         ok_back;
    reg         over_same;
    reg         over_step;

    always @(posedge clk) begin
        if (rst) begin
            slot_moved <= 1'b0;
            slot_back  <= 1'b0;
            slot_new   <= 1'b1;
        end else begin
            slot_moved <= slot_take;
            slot_back  <= pos_back;
            slot_new   <= do_record || pos_back;
        end
        ok_same   <= ~used_same[10];
        ok_step   <= ~used_step[10];
        ok_back   <= ~used_back[10];
        over_same <= owned_same[10];
        over_step <= owned_step[10];
    end

    assign slot_ok    = slot_moved ? ok_step : (slot_back ? ok_back : ok_same);
    assign slot_limit = !slot_new && (slot_moved ? over_step : over_same);

    always @(posedge clk) begin
        if (rst) begin
            pos       <= 14'd0;
            size      <= 14'd0;
            size_high <= 1'b0;
            next_slot <= 11'd0;
        end else begin
            pos <= ({14{pos_back}} & rec_pos) | ({14{do_jump}} & pos_jump) | ({14{hole_ok}} & pos_hole) |
                   ({14{plain_ok}} & pos_value) | ({14{pos_keep}} & pos);
            size <= size_next;
            size_high <= (do_jump && high_jump) || (hole_ok && high_hole) || (plain_ok && high_value) ||
                         (size_keep && size_high);
            next_slot <= ({11{slot_take}} & slot_step) | ({11{pos_back}} & rec_slot) | ({11{!slot_take && !pos_back}} & next_slot);
        end
    end

    // Record, level and stack pointer registers

    always @(posedge clk) begin
        if (rst) begin
            p_phase       <= 2'd0;
            rec_pos       <= 14'd0;
            rec_slot      <= 11'd0;
            containers    <= 10'd0;
            sp            <= 11'd0;
            depth         <= 6'd0;
            in_record     <= 1'b0;
            dropping      <= 1'b0;
            drop_reason   <= 3'd0;
            rec_half      <= 1'b0;
            low_valid     <= 1'b0;
            verdict_valid <= 1'b0;
            stack_grant   <= 1'b0;
        end else begin
            if (go)
                p_phase <= 2'd0;
            else if (do_phase)
                p_phase <= phase_next;

            if (verdict_valid && verdict_ready)
                verdict_valid <= 1'b0;

            // Start a record with its root object
            if (do_record) begin
                rec_half   <= ~rec_half;
                rec_pos    <= pos;
                rec_slot   <= next_slot;
                containers <= 10'd1;
                sp         <= 11'd0;
                depth      <= 6'd1;
                in_record  <= 1'b1;
                dropping   <= 1'b0;
                low_valid  <= 1'b0;
            end

            // Limit broken: discard to the record end
            if (do_limit) begin
                dropping    <= 1'b1;
                drop_reason <= limit_code;
            end

            // Push one entry, pairing two in a stack word
            if (do_push) begin
                sp <= sp + 11'd1;
                if (!sp[0])
                    low_valid <= 1'b1;
                else
                    low_valid <= 1'b0;
            end

            // Open a container
            if (do_open) begin
                depth      <= depth + 6'd1;
                containers <= containers + 10'd1;
            end

            // Jump over the header and pop the level
            if (do_jump) begin
                depth <= depth - 6'd1;
                sp    <= close_base;
                if (close_count != 11'd0)
                    low_valid <= 1'b0;
                if (p_root_end) begin
                    in_record      <= 1'b0;
                    verdict_valid  <= 1'b1;
                    verdict_commit <= 1'b1;
                end
            end

            // Restore the parent's pending entry
            if (restore_low)
                low_valid <= 1'b1;

            // Drop the record and reuse its space
            if (do_rewind) begin
                in_record      <= 1'b0;
                dropping       <= 1'b0;
                sp             <= 11'd0;
                depth          <= 6'd0;
                low_valid      <= 1'b0;
                verdict_valid  <= 1'b1;
                verdict_commit <= 1'b0;
            end

            // Lend the object stack to the sorter
            if (do_batch)
                stack_grant <= 1'b1;
            if (do_unbatch)
                stack_grant <= 1'b0;
        end
    end

    assign batch_ready = stack_grant;

    // Save the parent level one cycle after the open, so the level arrays never wait for the
    // outcome. A close reads the level back no sooner than its third cycle, so no bypass is needed.
    reg        level_write;
    reg [4:0]  level_index;
    reg [12:0] level_new_start;
    reg [10:0] level_new_count;
    reg        level_new_array;
    reg [9:0]  level_new_slot;

    always @(posedge clk) begin
        if (rst)
            level_write <= 1'b0;
        else
            level_write <= do_open;
    end

    // Level and string data
    always @(posedge clk) begin
        if (do_push && !sp[0])
            low_entry <= entry;
        if (restore_low)
            low_entry <= restore_entry;

        if (do_record) begin
            top_start <= pos[12:0];
            top_count <= 11'd0;
            top_array <= 1'b0;
            top_slot  <= next_slot[9:0];
        end

        if (do_push && !do_open)
            top_count <= top_count + 11'd1;

        level_index     <= depth[4:0] - 5'd1;
        level_new_start <= top_start;
        level_new_count <= top_count + {10'b0, p_push};
        level_new_array <= top_array;
        level_new_slot  <= top_slot;
        if (level_write) begin
            level_start[level_index] <= level_new_start;
            level_count[level_index] <= level_new_count;
            level_array[level_index] <= level_new_array;
            level_slot[level_index]  <= level_new_slot;
        end

        if (do_open) begin
            top_start <= pos[12:0];
            top_count <= 11'd0;
            top_array <= p_kind == EV_ARRAY;
            top_slot  <= next_slot[9:0];
        end

        if (do_string) begin
            str_start  <= pos[12:0];
            str_length <= {8'b0, p_blen};
            str_short  <= 1'b1;
            str_slot   <= next_slot[9:0];
        end else if (do_data && p_str_cont) begin
            str_length <= str_total;
            str_short  <= str_total < 13'd64;
        end

        if (do_close0) begin
            close_size  <= pos[12:0] - top_start;
            close_count <= top_count;
            close_array <= top_array;
            close_start <= top_start;
            close_slot  <= top_slot;
            close_base  <= sp - top_count;
        end

        if (do_close0) begin
            close_header       <= header_size;
            close_wide_offsets <= open_wide_offsets;
            close_wide_count   <= open_wide_count;
        end

        if (do_jump && (depth != 6'd1)) begin
            top_start <= level_start[depth[4:0] - 5'd2];
            top_count <= level_count[depth[4:0] - 5'd2];
            top_array <= level_array[depth[4:0] - 5'd2];
            top_slot  <= level_slot[depth[4:0] - 5'd2];
        end
    end

    // Object stack banks

    wire [63:0] stack_rdata [0:3];
    reg  [63:0] stack_q [0:3];
    wire        rd_issue;
    reg  [9:0]  rd_word;
    reg         f_valid;
    reg         job_half;

    // Read the first four words of a closing container in the jump cycle
    wire [9:0]  close_word_first = {1'b0, close_base[9:1]};
    wire [9:0]  close_word_last  = {1'b0, last_entry[9:1]};
    wire        close_single     = (last_entry[10:1] - close_base[10:1]) < 10'd4;
    wire        close_final      = close_array || close_single;
    wire        jump_read        = do_jump && (close_count != 11'd0);

    assign sort_stack_rdata = {stack_rdata[3], stack_rdata[2], stack_rdata[1], stack_rdata[0]};

    genvar gb;
    generate
        for (gb = 0; gb < 4; gb = gb + 1) begin : stack_bank
            wire [1:0] lane       = gb;
            wire [1:0] rd_delta   = lane - rd_word[1:0];
            wire [9:0] rd_bank    = rd_word + {8'b0, rd_delta};
            wire [1:0] jump_delta = lane - close_word_first[1:0];
            wire [9:0] jump_bank  = close_word_first + {8'b0, jump_delta};
            wire [6:0] rd_addr    = {rd_bank[8] ^ job_half, rd_bank[7:2]};
            wire [6:0] jump_addr  = {jump_bank[8] ^ rec_half, jump_bank[7:2]};
            wire [6:0] push_addr  = {sp[9] ^ rec_half, sp[8:3]};
            wire       push_hit   = push_write && (sp[2:1] == gb);
            wire       ce         = stack_grant ? sort_stack_ce[gb] : (rd_issue || jump_read || push_hit);
            wire       we         = stack_grant ? sort_stack_we : push_hit;
            wire [6:0] addr       = stack_grant ? sort_stack_addr : (rd_issue ? rd_addr : (p_is_close ? jump_addr : push_addr));
            wire [63:0] wdata   = stack_grant ? sort_stack_wdata : {entry, low_entry};

            vse_sram_128x64 bank (
                .clk   (clk),
                .ce    (ce),
                .we    (we),
                .addr  (addr),
                .wdata (wdata),
                .rdata (stack_rdata[gb])
            );

            // Capture read data in the cycle after the read
            always @(posedge clk)
                if (f_valid)
                    stack_q[gb] <= stack_rdata[gb];
        end
    endgenerate

    // Header builder: job registers

    reg        job_array;
    reg        job_ids2;
    reg        job_offs2;
    reg        job_count4;
    reg        job_root;
    reg        job_low_use;
    reg        job_restore;
    reg        job_single;
    reg [10:0] job_count;
    reg [12:0] job_size;
    reg [12:0] job_header;
    reg [10:0] job_base;
    reg [9:0]  job_slot;
    reg [12:0] job_start;
    reg [31:0] job_low;
    reg [10:0] job_slots;
    reg [9:0]  job_word_first;

    wire [10:0] job_end_entry = job_base + job_count;
    wire [10:0] job_last_entry = job_end_entry - 11'd1;

    always @(posedge clk) begin
        if (do_jump) begin
            job_array      <= close_array;
            job_ids2       <= !close_array && id_wide;
            job_offs2      <= close_wide_offsets;
            job_count4     <= close_wide_count;
            job_root       <= p_root_end;
            job_low_use    <= (close_count != 11'd0) && !last_entry[0];
            job_restore    <= (close_count != 11'd0) && close_base[0];
            job_single     <= close_single;
            job_count      <= close_count;
            job_size       <= close_size;
            job_header     <= close_header;
            job_base       <= close_base;
            job_slot       <= close_slot;
            job_start      <= close_start;
            job_low        <= low_entry;
            job_slots      <= next_slot - rec_slot;
            job_word_first <= close_word_first;
            job_word_last  <= close_word_last;
            job_half       <= rec_half;
        end
    end

    // A new record pushes into the other stack half, clear of the last root header's reads
    always @(posedge clk) begin
        if (do_jump)
            job_other <= 1'b0;
        else if (do_record)
            job_other <= 1'b1;
    end

    // Header builder: stack reads

    reg        rd_pass;
    reg        rd_done;
    reg        restore_done;
    reg [9:0]  f_word;
    reg        m_valid;
    reg [9:0]  m_word;
    wire       m_take;
    wire       m_keep;
    wire       final_pass = job_array || job_single || rd_pass;

    assign rd_issue = job_active && !rd_done && !f_valid && !m_valid && !stack_claim && !stack_grant;

    always @(posedge clk) begin
        if (rst) begin
            job_active <= 1'b0;
            rd_done    <= 1'b1;
            f_valid    <= 1'b0;
            m_valid    <= 1'b0;
            job_safe   <= 10'd0;
        end else begin
            if (do_jump) begin
                job_active <= 1'b1;
                rd_pass    <= 1'b0;
                rd_word    <= close_word_first + 10'd4;
                rd_done    <= (close_count == 11'd0) || (close_final && ((close_word_first + 10'd4) > close_word_last));
                if (close_count == 11'd0)
                    job_safe <= 10'h3FF;
                else if (close_final)
                    job_safe <= close_word_first + 10'd4;
                else
                    job_safe <= close_word_first;
            end else if (builder_fill) begin
                job_active <= 1'b0;
            end

            f_valid <= rd_issue || jump_read;
            if (jump_read)
                f_word <= close_word_first;
            if (rd_issue) begin
                f_word <= rd_word;
                rd_word <= rd_word + 10'd4;
                if (final_pass)
                    job_safe <= rd_word + 10'd4;
                if ((rd_word + 10'd4) > job_word_last) begin
                    if (final_pass) begin
                        rd_done <= 1'b1;
                    end else begin
                        rd_pass <= 1'b1;
                        rd_word <= job_word_first;
                    end
                end
            end

            if (f_valid) begin
                m_valid <= 1'b1;
                m_word  <= f_word;
            end else if (m_take && !m_keep) begin
                m_valid <= 1'b0;
            end
        end
    end

    // Entries of the group in M
    wire [63:0] m_words [0:3];
    genvar gw;
    generate
        for (gw = 0; gw < 4; gw = gw + 1) begin : group_word
            wire [1:0] bank = m_word[1:0] + gw;
            assign m_words[gw] = stack_q[bank];
        end
    endgenerate

    // Work out the group's bounds as its words are fetched, since the job holds still
    wire [10:0] fetch_first = {f_word, 1'b0};
    wire [10:0] fetch_end   = fetch_first + 11'd8;
    wire        fetch_skip  = fetch_first < job_base;
    wire [10:0] valid_begin = fetch_skip ? job_base : fetch_first;
    wire [10:0] valid_end   = (job_end_entry < fetch_end) ? job_end_entry : fetch_end;
    wire [10:0] fetch_span  = valid_end - valid_begin;
    reg         group_skip;
    reg  [4:0]  group_ids_len;
    reg  [4:0]  group_offs_len;
    reg         group_last;
    reg  [7:0]  group_low;
    integer gl;

    always @(posedge clk) begin
        if (f_valid) begin
            group_skip  <= fetch_skip;
            group_ids_len  <= job_ids2 ? {fetch_span[3:0], 1'b0} : {1'b0, fetch_span[3:0]};
            group_offs_len <= job_offs2 ? {fetch_span[3:0], 1'b0} : {1'b0, fetch_span[3:0]};
            group_last  <= (f_word + 10'd4) > job_word_last;
            for (gl = 0; gl < 8; gl = gl + 1)
                group_low[gl] <= job_low_use && ((fetch_first + gl[10:0]) == job_last_entry);
        end
    end

    reg [31:0]  group_entry [0:7];
    reg [127:0] id_bytes;
    reg [127:0] off_bytes;
    integer ge;
    always @* begin
        for (ge = 0; ge < 8; ge = ge + 1) begin
            group_entry[ge] = m_words[ge / 2][32 * (ge % 2) +: 32];
            if (group_low[ge])
                group_entry[ge] = job_low;
        end
        id_bytes  = 128'b0;
        off_bytes = 128'b0;
        for (ge = 0; ge < 8; ge = ge + 1) begin
            if (job_ids2)
                id_bytes[16 * ge +: 16] = {6'b0, group_entry[ge][22:13]};
            else
                id_bytes[8 * ge +: 8] = group_entry[ge][20:13];
            if (job_offs2)
                off_bytes[16 * ge +: 16] = {3'b0, group_entry[ge][12:0]};
            else
                off_bytes[8 * ge +: 8] = group_entry[ge][7:0];
        end
    end

    assign restore_low   = m_valid && job_active && job_restore && !restore_done && (m_word == job_word_first);
    assign restore_entry = m_words[0][31:0];

    always @(posedge clk) begin
        if (do_jump)
            restore_done <= 1'b0;
        else if (restore_low)
            restore_done <= 1'b1;
    end

    // Header builder: chunks and line assembly

    reg [255:0] acc_data;
    reg [31:0]  acc_mask;
    reg [5:0]   acc_fill;
    reg [9:0]   acc_line;

    wire [7:0]  hdr_byte = job_array ? {3'b0, job_count4, 1'b0, job_offs2, 2'b11}
                                     : {1'b0, job_count4, 1'b0, job_ids2, 1'b0, job_offs2, 2'b10};
    wire [39:0] hdr_chunk = {21'b0, job_count, hdr_byte};

    reg  [127:0] chunk;
    reg  [4:0]   chunk_len;
    reg          chunk_valid;
    wire         chunk_wide = (cstate == C_IDS) ? job_ids2 : job_offs2;
    wire [127:0] group_bytes = (cstate == C_IDS) ? id_bytes : off_bytes;

    always @* begin
        chunk       = 128'b0;
        chunk_len   = 5'd0;
        chunk_valid = 1'b0;
        case (cstate)
            C_HDR: begin
                chunk       = {88'b0, hdr_chunk};
                chunk_len   = job_count4 ? 5'd5 : 5'd2;
                chunk_valid = 1'b1;
            end
            C_IDS, C_OFFS: begin
                chunk_valid = m_valid;
                if (group_skip)
                    chunk = chunk_wide ? (group_bytes >> 16) : (group_bytes >> 8);
                else
                    chunk = group_bytes;
                chunk_len = (cstate == C_IDS) ? group_ids_len : group_offs_len;
            end
            C_LAST: begin
                chunk       = {115'b0, job_size};
                chunk_len   = job_offs2 ? 5'd2 : 5'd1;
                chunk_valid = 1'b1;
            end
            default: begin
                chunk_valid = 1'b0;
            end
        endcase
    end

    wire        o_go;
    wire        acc_full  = acc_fill >= 6'd16;
    wire        acc_emit  = acc_full && (!o_valid || o_go);
    wire        acc_part  = (cstate == C_FLUSH) && !acc_full && (acc_fill != 6'd0) && (!o_valid || o_go);
    wire [5:0]  acc_base  = acc_emit ? acc_fill - 6'd16 : acc_fill;

    // Check the room for every chunk kind in parallel, and let the state pick one
    wire [6:0]  acc_limit = acc_emit ? 7'd48 : 7'd32;
    wire [6:0]  sum_hdr   = {1'b0, acc_fill} + (job_count4 ? 7'd5 : 7'd2);
    wire [6:0]  sum_ids   = {1'b0, acc_fill} + {2'b0, group_ids_len};
    wire [6:0]  sum_offs  = {1'b0, acc_fill} + {2'b0, group_offs_len};
    wire [6:0]  sum_last  = {1'b0, acc_fill} + (job_offs2 ? 7'd2 : 7'd1);
    reg         acc_room;

    always @* begin
        case (cstate)
            C_HDR:   acc_room = sum_hdr <= acc_limit;
            C_IDS:   acc_room = sum_ids <= acc_limit;
            C_OFFS:  acc_room = sum_offs <= acc_limit;
            C_LAST:  acc_room = sum_last <= acc_limit;
            default: acc_room = 1'b1;
        endcase
    end
    wire        chunk_go  = chunk_valid && acc_room;
    wire [255:0] acc_shift = acc_emit ? {128'b0, acc_data[255:128]} : acc_data;
    wire [31:0]  acc_mshift = acc_emit ? {16'b0, acc_mask[31:16]} : acc_mask;

    // Shift by the fill before the emit is known, and take the upper window when a line leaves
    wire [383:0] chunk_shift = {256'b0, chunk} << {acc_fill, 3'b000};
    wire [47:0]  chunk_mask_shift = (~(48'hFFFFFFFFFFFF << chunk_len)) << acc_fill;
    wire [255:0] chunk_wide_data = acc_emit ? chunk_shift[383:128] : chunk_shift[255:0];
    wire [31:0]  chunk_mask = acc_emit ? chunk_mask_shift[47:16] : chunk_mask_shift[31:0];

    assign m_take = chunk_go && ((cstate == C_IDS) || (cstate == C_OFFS));
    assign m_keep = (cstate == C_IDS) && job_single;

    integer ab;
    always @(posedge clk) begin
        if (do_jump) begin
            acc_fill <= {2'b0, pos[3:0]};
            acc_line <= pos[13:4];
            acc_mask <= 32'b0;
        end else begin
            if (acc_emit) begin
                acc_line <= acc_line + 10'd1;
            end
            if (acc_part) begin
                acc_fill <= 6'd0;
                acc_mask <= 32'b0;
            end else begin
                acc_fill <= acc_base + (chunk_go ? {1'b0, chunk_len} : 6'd0);
                acc_mask <= acc_mshift | (chunk_go ? chunk_mask : 32'b0);
            end
            for (ab = 0; ab < 32; ab = ab + 1)
                acc_data[8 * ab +: 8] <= (chunk_go && chunk_mask[ab]) ? chunk_wide_data[8 * ab +: 8] : acc_shift[8 * ab +: 8];
        end
    end

    // Chunk sequence
    always @(posedge clk) begin
        if (rst) begin
            cstate <= C_IDLE;
        end else begin
            case (cstate)
                C_IDLE: begin
                    if (do_jump)
                        cstate <= C_HDR;
                end
                C_HDR: begin
                    if (chunk_go)
                        cstate <= (job_count == 11'd0) ? C_LAST : (job_array ? C_OFFS : C_IDS);
                end
                C_IDS: begin
                    if (chunk_go && (job_single || group_last))
                        cstate <= C_OFFS;
                end
                C_OFFS: begin
                    if (chunk_go && group_last)
                        cstate <= C_LAST;
                end
                C_LAST: begin
                    if (chunk_go)
                        cstate <= C_FLUSH;
                end
                C_FLUSH: begin
                    if ((acc_fill == 6'd0) || (acc_part && !acc_full))
                        cstate <= C_WAIT;
                end
                C_WAIT: begin
                    if (builder_fill)
                        cstate <= C_IDLE;
                end
                default: begin
                    cstate <= C_IDLE;
                end
            endcase
        end
    end

    // Fill the descriptor once every header line has left the builder and the holds
    assign builder_fill = (cstate == C_WAIT) && !o_valid && !hold_a_valid && !hold_b_valid && (rmq_count != 2'd2);

    // Line out of the builder
    always @(posedge clk) begin
        if (rst) begin
            o_valid <= 1'b0;
        end else if (acc_emit || acc_part) begin
            o_valid <= 1'b1;
        end else if (o_go) begin
            o_valid <= 1'b0;
        end
    end

    always @(posedge clk) begin
        if (acc_emit || acc_part) begin
            o_line <= acc_line;
            o_data <= acc_data[127:0];
            o_mask <= acc_mask[15:0];
        end
    end

    // Compare the builder's line with the packer and hold lines a cycle ahead. Every line they can
    // take next is compared in parallel, and the outcome only picks a result.
    reg         o_at_pk;
    reg         o_at_a;
    reg         o_at_b;
    wire [9:0]  o_line_next  = (acc_emit || acc_part) ? acc_line : o_line;
    wire        o_eq_pk      = o_line_next == pk_line;
    wire        o_eq_pk_step = o_line_next == (pk_line + 10'd1);
    wire        o_eq_rec     = o_line_next == rec_pos[13:4];
    wire        o_eq_root    = o_line_next == root_end[13:4];
    wire        o_eq_jump    = o_line_next == jump_end[13:4];
    wire        o_eq_a       = o_line_next == hold_a_line;
    wire        o_eq_b       = o_line_next == hold_b_line;

    // Route the line into the packer, a hold or the write queue
    wire        wq_space = wq_count != 3'd4;
    assign      o_route_pk = o_valid && o_at_pk;
    wire        o_route_a  = o_valid && !o_route_pk && hold_a_valid && o_at_a;
    wire        o_route_b  = o_valid && !o_route_pk && !o_route_a && hold_b_valid && o_at_b;
    wire        o_route_q  = o_valid && !o_route_pk && !o_route_a && !o_route_b;
    wire        enq_builder = o_route_q && wq_space;
    assign      o_go = o_route_pk || o_route_a || o_route_b || enq_builder;
    wire [127:0] o_bits = byte_bits(o_mask);

    // Packer and holds

    // Flags for lines with no header bytes still to come, kept beside the pending masks
    reg  pk_clear;
    reg  hold_a_clear;
    reg  hold_b_clear;

    wire enq_hold_a  = !enq_builder && hold_a_valid && hold_a_clear && wq_space;
    wire enq_hold_b  = !enq_builder && !enq_hold_a && hold_b_valid && hold_b_clear && wq_space;
    wire hold_a_ready = hold_a_valid && hold_a_clear;
    wire hold_b_ready = hold_b_valid && hold_b_clear;
    wire pk_to_queue = wq_space && !o_route_q && !hold_a_ready && !hold_b_ready && pk_full && pk_clear && !o_route_pk;
    wire pk_to_a     = pk_full && !pk_clear && !o_route_pk && !hold_a_valid;
    wire pk_to_b     = pk_full && !pk_clear && !o_route_pk && hold_a_valid && !hold_b_valid;

    assign pk_emit = pk_to_queue || pk_to_a || pk_to_b;

    // Track the builder line's matches
    always @(posedge clk) begin
        if (rst)
            o_at_pk <= o_line_next == 10'd0;
        else if (do_rewind)
            o_at_pk <= in_record ? o_eq_rec : o_eq_pk;
        else if (do_jump)
            o_at_pk <= (one_line && !p_root_end) ? o_eq_pk : (one_line ? o_eq_pk_step : (p_root_end ? o_eq_root : o_eq_jump));
        else if (pk_emit)
            o_at_pk <= o_eq_pk_step;
        else
            o_at_pk <= o_eq_pk;

        if (do_jump || pk_to_a)
            o_at_a <= o_eq_pk;
        else
            o_at_a <= o_eq_a;

        if (do_jump)
            o_at_b <= o_eq_jump;
        else if (pk_to_b)
            o_at_b <= o_eq_pk;
        else
            o_at_b <= o_eq_b;
    end

    wire [383:0] pk_shift  = pk_emit ? {128'b0, pk_data[383:128]} : pk_data;

    // Shift by the fill before the emit is known, and take the upper window when a line leaves
    wire [511:0] app_shift      = {376'b0, p_bytes} << {pk_fill, 3'b000};
    wire [63:0]  app_mask_shift = (~(64'hFFFFFFFFFFFFFFFF << p_len)) << pk_fill;
    wire [383:0] app_wide       = pk_emit ? app_shift[511:128] : app_shift[383:0];
    wire [47:0]  app_place      = pk_emit ? app_mask_shift[63:16] : app_mask_shift[47:0];

    // Write the event's bytes past the fill whether or not it goes ahead. Bytes past the fill are
    // never read, and a stalled event writes the same bytes again, so the outcome stays off the
    // packer's data path.
    wire [47:0]  app_mask       = p_valid ? app_place : 48'b0;

    wire [5:0] fill_value = pk_emit ? pk_sum_value[5:0] - 6'd16 : pk_sum_value[5:0];
    wire [5:0] fill_hole  = pk_emit ? pk_sum_hole[5:0] - 6'd16 : pk_sum_hole[5:0];
    wire head_clear = head_pend == 16'd0;
    wire tail_clear = tail_pend == 16'd0;

    always @(posedge clk) begin
        if (rst)
            pk_clear <= 1'b1;
        else if (do_rewind)
            pk_clear <= 1'b1;
        else if (do_jump)
            pk_clear <= (one_line && !p_root_end) ? (pk_clear && head_clear) : (one_line || p_root_end || tail_clear);
        else if (pk_emit)
            pk_clear <= 1'b1;
        else if (o_route_pk)
            pk_clear <= (pk_pend & ~o_mask) == 16'd0;

        if (do_jump)
            hold_a_clear <= head_clear;
        else if (pk_to_a)
            hold_a_clear <= 1'b0;
        else if (o_route_a)
            hold_a_clear <= (hold_a_pend & ~o_mask) == 16'd0;

        if (do_jump)
            hold_b_clear <= tail_clear;
        else if (pk_to_b)
            hold_b_clear <= 1'b0;
        else if (o_route_b)
            hold_b_clear <= (hold_b_pend & ~o_mask) == 16'd0;
    end

    integer pb;
    always @(posedge clk) begin
        if (rst) begin
            pk_line <= 10'd0;
            pk_fill <= 6'd0;
            pk_pend <= 16'd0;
        end else if (do_rewind) begin
            pk_line <= in_record ? rec_pos[13:4] : pk_line;
            pk_fill <= in_record ? 6'd0 : pk_fill;
            pk_pend <= 16'd0;
        end else if (do_jump) begin
            if (one_line && !p_root_end) begin
                pk_fill <= span[5:0];
                pk_pend <= pk_pend | head_pend;
            end else if (one_line) begin
                pk_line <= pk_line + 10'd1;
                pk_fill <= 6'd0;
                pk_pend <= 16'd0;
            end else if (p_root_end) begin
                pk_line <= root_end[13:4];
                pk_fill <= 6'd0;
                pk_pend <= 16'd0;
            end else begin
                pk_line <= jump_end[13:4];
                pk_fill <= {2'b0, jump_end[3:0]};
                pk_pend <= tail_pend;
            end
        end else begin
            if (pk_emit)
                pk_line <= pk_line + 10'd1;
            pk_fill <= ({6{plain_ok}} & fill_value) | ({6{hole_ok}} & fill_hole) | ({6{!plain_ok && !hole_ok}} & pk_base);
            if (pk_emit)
                pk_pend <= 16'd0;
            else if (o_route_pk)
                pk_pend <= pk_pend & ~o_mask;
        end
    end

    always @(posedge clk) begin
        for (pb = 0; pb < 48; pb = pb + 1) begin
            if (app_mask[pb])
                pk_data[8 * pb +: 8] <= app_wide[8 * pb +: 8];
            else if ((pb < 16) && o_route_pk && o_mask[pb % 16])
                pk_data[8 * pb +: 8] <= o_data[8 * (pb % 16) +: 8];
            else
                pk_data[8 * pb +: 8] <= pk_shift[8 * pb +: 8];
        end
    end

    // Holds keep lines whose header bytes are still to come
    always @(posedge clk) begin
        if (rst) begin
            hold_a_valid <= 1'b0;
            hold_b_valid <= 1'b0;
        end else begin
            if (do_jump && (one_line ? p_root_end : (pk_fill != 6'd0)))
                hold_a_valid <= 1'b1;
            else if (pk_to_a)
                hold_a_valid <= 1'b1;
            else if (enq_hold_a)
                hold_a_valid <= 1'b0;

            if (do_jump && !one_line && p_root_end && (jump_end[3:0] != 4'd0))
                hold_b_valid <= 1'b1;
            else if (pk_to_b)
                hold_b_valid <= 1'b1;
            else if (enq_hold_b)
                hold_b_valid <= 1'b0;
        end
    end

    always @(posedge clk) begin
        if (do_jump) begin
            hold_a_line <= pk_line;
            hold_a_data <= pk_data[127:0];
            hold_a_pend <= head_pend;
        end else if (pk_to_a) begin
            hold_a_line <= pk_line;
            hold_a_data <= pk_data[127:0];
            hold_a_pend <= pk_pend;
        end else if (o_route_a) begin
            hold_a_data <= (hold_a_data & ~o_bits) | (o_data & o_bits);
            hold_a_pend <= hold_a_pend & ~o_mask;
        end

        if (do_jump) begin
            hold_b_line <= jump_end[13:4];
            hold_b_pend <= tail_pend;
        end else if (pk_to_b) begin
            hold_b_line <= pk_line;
            hold_b_data <= pk_data[127:0];
            hold_b_pend <= pk_pend;
        end else if (o_route_b) begin
            hold_b_data <= (hold_b_data & ~o_bits) | (o_data & o_bits);
            hold_b_pend <= hold_b_pend & ~o_mask;
        end
    end

    // Write queue

    reg [9:0]   wq_line [0:3];
    reg [127:0] wq_data [0:3];
    reg [1:0]   wq_head;
    reg [1:0]   wq_tail;
    wire        wq_push = enq_builder || enq_hold_a || enq_hold_b || pk_to_queue;
    wire        wq_pop;
    wire [9:0]  wq_in_pick = enq_builder ? o_line : (enq_hold_a ? hold_a_line : (enq_hold_b ? hold_b_line : pk_line));
    wire [9:0]  wq_in_line = {1'b0, wq_in_pick[8:0]};
    wire [127:0] wq_in_data = enq_builder ? o_data : (enq_hold_a ? hold_a_data : (enq_hold_b ? hold_b_data : pk_data[127:0]));

    always @(posedge clk) begin
        if (rst) begin
            wq_head  <= 2'd0;
            wq_tail  <= 2'd0;
            wq_count <= 3'd0;
        end else begin
            if (wq_push)
                wq_tail <= wq_tail + 2'd1;
            if (wq_pop)
                wq_head <= wq_head + 2'd1;
            wq_count <= wq_count + (wq_push ? 3'd1 : 3'd0) - (wq_pop ? 3'd1 : 3'd0);
        end
    end

    always @(posedge clk) begin
        if (wq_push) begin
            wq_line[wq_tail] <= wq_in_line;
            wq_data[wq_tail] <= wq_in_data;
        end
    end

    // Descriptor fills, read-modify-write of a slot line

    reg [9:0]   rmq_slot  [0:1];
    reg [63:0]  rmq_data  [0:1];
    reg         rmq_root  [0:1];
    reg [10:0]  rmq_slots [0:1];
    reg         rmq_head;
    reg         rmq_tail;
    reg [127:0] rm_line;
    wire        rmq_push = builder_fill || do_hole;
    wire        ser_grant;
    wire        rm_done  = (rm_state == RM_WRITE) && ser_grant;
    wire [9:0]  rm_slot  = rmq_slot[rmq_head];
    wire [9:0]  rm_target = {1'b1, rm_slot[9:1]};
    reg  [127:0] stage_q [0:3];

    always @(posedge clk) begin
        if (rst) begin
            rmq_head  <= 1'b0;
            rmq_tail  <= 1'b0;
            rmq_count <= 2'd0;
            rm_state  <= RM_IDLE;
        end else begin
            if (rmq_push)
                rmq_tail <= ~rmq_tail;
            if (rm_done)
                rmq_head <= ~rmq_head;
            rmq_count <= rmq_count + (rmq_push ? 2'd1 : 2'd0) - (rm_done ? 2'd1 : 2'd0);
            case (rm_state)
                // Hold a record's last fill until the record before it is queued, so one pending frame is enough
                RM_IDLE: begin
                    if ((rmq_count != 2'd0) && !(rmq_root[rmq_head] && rec_frame_pending))
                        rm_state <= RM_READ;
                end
                RM_READ: begin
                    if (ser_grant)
                        rm_state <= RM_WAIT;
                end
                RM_WAIT: begin
                    rm_state <= RM_MERGE;
                end
                RM_MERGE: begin
                    rm_state <= RM_WRITE;
                end
                RM_WRITE: begin
                    if (ser_grant)
                        rm_state <= RM_IDLE;
                end
                default: begin
                    rm_state <= RM_IDLE;
                end
            endcase
        end
    end

    always @(posedge clk) begin
        if (rmq_push) begin
            rmq_slot[rmq_tail]  <= builder_fill ? job_slot : str_slot;
            rmq_data[rmq_tail]  <= builder_fill ? {24'b0, 1'b0, job_header, job_size, job_start}
                                                : {24'b0, 1'b1, 8'b0, hole_len, str_length, str_start};
            rmq_root[rmq_tail]  <= builder_fill && job_root;
            rmq_slots[rmq_tail] <= job_slots;
        end
        if (rm_state == RM_MERGE) begin
            if (rm_slot[0])
                rm_line <= {rmq_data[rmq_head], stage_q[rm_target[1:0]][63:0]};
            else
                rm_line <= {stage_q[rm_target[1:0]][127:64], rmq_data[rmq_head]};
        end
    end

    // Frames to the variant output

    reg [1:0]  fq_kind   [0:3];
    reg [2:0]  fq_reason [0:3];
    reg [10:0] fq_slots  [0:3];
    reg [1:0]  fq_head;
    reg [1:0]  fq_tail;
    reg [2:0]  frame_wait;
    reg [10:0] rec_frame_slots;
    wire       rec_push = rec_frame_pending && (frame_wait == 3'd0) && (fq_count != 3'd4);
    wire       fq_push  = rec_push || do_drop || do_batch;
    wire       fq_pop   = frame_valid && frame_ready;

    // A key folded into a drop still counts as an entry, and it came first
    wire       key_over = p_keyed && sp[10];

    always @(posedge clk) begin
        if (rst) begin
            fq_head           <= 2'd0;
            fq_tail           <= 2'd0;
            fq_count          <= 3'd0;
            rec_frame_pending <= 1'b0;
            frame_wait        <= 3'd0;
        end else begin
            if (fq_push)
                fq_tail <= fq_tail + 2'd1;
            if (fq_pop)
                fq_head <= fq_head + 2'd1;
            fq_count <= fq_count + (fq_push ? 3'd1 : 3'd0) - (fq_pop ? 3'd1 : 3'd0);

            // A record is sent once its last lines are written
            if (rm_done && rmq_root[rmq_head]) begin
                rec_frame_pending <= 1'b1;
                frame_wait        <= wq_count;
            end else begin
                if (rec_push)
                    rec_frame_pending <= 1'b0;
                if ((frame_wait != 3'd0) && wq_pop)
                    frame_wait <= frame_wait - 3'd1;
            end
        end
    end

    always @(posedge clk) begin
        if (rm_done && rmq_root[rmq_head])
            rec_frame_slots <= rmq_slots[rmq_head];
        if (fq_push) begin
            fq_kind[fq_tail]   <= rec_push ? FRAME_RECORD : (do_drop ? FRAME_ERROR : FRAME_META);
            fq_reason[fq_tail] <= dropping ? drop_reason : (key_over ? 3'd3 : p_reason);
            fq_slots[fq_tail]  <= rec_frame_slots;
        end
    end

    assign frame_valid  = fq_count != 3'd0;
    assign frame_kind   = fq_kind[fq_head];
    assign frame_reason = fq_reason[fq_head];
    assign frame_slots  = fq_slots[fq_head];

    // Staging banks, shared with the variant output

    reg  var_first;
    wire rm_read  = rm_state == RM_READ;
    wire rm_write = rm_state == RM_WRITE;
    wire ser_req  = rm_read || rm_write || (wq_count != 3'd0);
    wire ser_we   = !rm_read;
    wire [9:0]   ser_line  = (rm_read || rm_write) ? rm_target : wq_line[wq_head];
    wire [127:0] ser_wdata = rm_write ? rm_line : wq_data[wq_head];
    wire conflict = ser_req && stage_read && (ser_line[1:0] == stage_read_line[1:0]);

    // On a bank conflict the side that lost the previous conflict wins
    assign ser_grant        = ser_req && (!conflict || !var_first);
    assign stage_read_grant = stage_read && (!conflict || var_first);
    assign wq_pop           = ser_grant && !rm_read && !rm_write;

    always @(posedge clk) begin
        if (rst)
            var_first <= 1'b0;
        else if (conflict)
            var_first <= ser_grant;
    end

    genvar gs;
    generate
        for (gs = 0; gs < 4; gs = gs + 1) begin : stage_bank
            wire         ser_hit = ser_grant && (ser_line[1:0] == gs);
            wire         var_hit = stage_read_grant && (stage_read_line[1:0] == gs);
            wire [127:0] rdata;
            reg          was_read;

            vse_sram_256x128 bank (
                .clk   (clk),
                .ce    (ser_hit || var_hit),
                .we    (ser_hit && ser_we),
                .addr  (ser_hit ? ser_line[9:2] : stage_read_line[9:2]),
                .wdata (ser_wdata),
                .rdata (rdata)
            );

            // Capture read data in the cycle after the read
            always @(posedge clk) begin
                if (rst)
                    was_read <= 1'b0;
                else
                    was_read <= var_hit || (ser_hit && !ser_we);
            end

            always @(posedge clk)
                if (was_read)
                    stage_q[gs] <= rdata;

            assign stage_rdata[128 * gs +: 128] = stage_q[gs];
        end
    endgenerate

endmodule
