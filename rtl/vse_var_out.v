// Variant output
module vse_var_out (
    input  wire         clk,
    input  wire         rst,
    input  wire         rst_n_sync,

    input  wire         frame_valid,
    output wire         frame_ready,
    input  wire [1:0]   frame_kind,
    input  wire [2:0]   frame_reason,
    input  wire [10:0]  frame_slots,

    output wire         stage_read,
    output wire [9:0]   stage_read_line,
    input  wire         stage_read_grant,
    input  wire [511:0] stage_rdata,
    output reg  [9:0]   free_line,
    output reg  [10:0]  free_slot,

    input  wire         meta_valid,
    output wire         meta_ready,
    input  wire [127:0] meta_data,
    input  wire [15:0]  meta_keep,
    input  wire         meta_last,

    output wire         var_tvalid,
    input  wire         var_tready,
    output reg  [127:0] var_tdata,
    output reg  [15:0]  var_tkeep,
    output reg  [1:0]   var_tuser,
    output reg          var_tlast,

    output reg          record_pulse,
    output reg          drop_pulse,
    output reg          batch_pulse
);

    localparam FRAME_RECORD = 2'd0;
    localparam FRAME_META   = 2'd1;
    localparam FRAME_ERROR  = 2'd2;
    localparam FRAME_RESTART = 2'd3;

    localparam M_IDLE   = 2'd0;
    localparam M_RECORD = 2'd1;
    localparam M_META   = 2'd2;

    localparam I_COPY  = 2'd0;
    localparam I_GEN   = 2'd1;
    localparam I_FLUSH = 2'd2;
    localparam I_DESC  = 2'd3;

    reg  [1:0]  mode;
    reg         restart;
    reg  [2:0]  fifo_count;
    reg         s1_valid;
    reg         s2_valid;
    reg  [1:0]  s1_kind;
    reg  [1:0]  s1_bank;
    reg  [3:0]  s1_low;
    reg  [4:0]  s1_len;
    reg  [39:0] s1_gen;
    reg  [9:0]  s1_tag;
    reg  [1:0]  s2_kind;
    reg  [1:0]  s2_bank;
    reg  [3:0]  s2_low;
    reg  [4:0]  s2_len;
    reg  [39:0] s2_gen;
    reg  [9:0]  s2_tag;
    wire [127:0] s2_line = stage_rdata[128 * s2_bank +: 128];

    // Record walk state

    reg  [13:0] p;
    reg  [10:0] n;
    reg  [10:0] n_end;
    reg         dl_valid;
    reg  [9:0]  dl_tag;
    reg  [127:0] dl_data;
    reg         desc_wait;
    reg  [5:0]  depth;
    reg  [12:0] top_at;
    reg  [12:0] top_len;
    reg  [12:0] level_at  [0:31];
    reg  [12:0] level_len [0:31];
    reg         hc_active;
    reg  [12:0] hc_pos;
    reg  [12:0] hc_left;
    reg         has_next;
    reg         d_ok;
    reg         at_start;
    reg         at_end;
    wire [63:0] desc     = n[0] ? dl_data[127:64] : dl_data[63:0];
    wire [12:0] d_start  = desc[12:0];
    wire [12:0] d_size   = desc[25:13];
    wire [12:0] d_header = desc[38:26];
    wire        d_string = desc[39];
    wire [12:0] d_at     = d_start + d_size;

    wire [10:0] n_step   = n + 11'd1;
    wire        walking   = (mode == M_RECORD) && !desc_wait;
    wire        need_desc = walking && !hc_active && has_next && !d_ok;
    wire        splice    = walking && !hc_active && has_next && d_ok && at_start;
    wire        skip      = walking && !hc_active && !splice && !need_desc && (depth != 6'd0) && at_end;
    wire        copy      = walking && !hc_active && !splice && !need_desc && !skip;
    wire        last_pop  = skip && (depth == 6'd1);

    // Bytes to the next event, at most the rest of the line. The next item and the container end
    // never lie behind p, so either one limits the copy only when it lies in p's own line.
    wire [4:0]  line_room  = 5'd16 - {1'b0, p[3:0]};
    wire        start_here = has_next && (d_start[12:4] == p[12:4]);
    wire        end_here   = (depth != 6'd0) && (top_at[12:4] == p[12:4]);
    wire        start_first = start_here && (!end_here || (d_start[3:0] <= top_at[3:0]));
    wire [3:0]  stop_low   = start_first ? d_start[3:0] : top_at[3:0];
    wire        stop_here  = start_here || end_here;
    wire [4:0]  stop_len   = {1'b0, stop_low - p[3:0]};
    wire [4:0]  copy_len   = stop_here ? stop_len : line_room;
    wire [13:0] copy_end   = stop_here ? {p[13:4], stop_low} : {p[13:4] + 10'd1, 4'b0};

    // Header copy step
    wire [4:0]  hc_room   = 5'd16 - {1'b0, hc_pos[3:0]};
    wire [4:0]  hc_len    = (hc_left < {8'b0, hc_room}) ? hc_left[4:0] : hc_room;

    // Generated string header
    wire [39:0] string_header = (d_header == 13'd1) ? {32'b0, d_size[5:0], 2'b01}
                                                     : {19'b0, d_size, 8'h40};

    // One beat at most per item, so reserve a FIFO place for each one in flight
    wire [2:0]  in_flight = fifo_count + {2'b0, s1_valid} + {2'b0, s2_valid};
    wire        credit    = in_flight <= 3'd3;

    wire        read_copy = copy && credit;
    wire        read_hdr  = (mode == M_RECORD) && hc_active && credit;
    wire        read_desc = need_desc;
    wire        gen_item  = splice && d_string && credit;
    wire        push_hdr  = splice && !d_string;
    wire        end_item  = last_pop && credit;
    wire        pop_item  = skip && !last_pop;

    assign stage_read      = read_copy || read_hdr || read_desc;
    // Pick the line from registered state alone, since the line matters only while a read is asked for
    assign stage_read_line = hc_active ? {1'b0, hc_pos[12:4]} : (need_desc ? {1'b1, n[9:1]} : {1'b0, p[12:4]});

    wire        read_go  = stage_read && stage_read_grant;
    wire        item_go  = read_go || gen_item || end_item;
    wire [13:0] skip_end = p + {1'b0, top_len};
    wire [13:0] rec_next = (skip_end[3:0] == 4'd0) ? skip_end : {skip_end[13:4] + 10'd1, 4'b0};

    // Frame control

    wire pipe_empty = !s1_valid && !s2_valid;
    wire fifo_space = fifo_count != 3'd4;
    wire idle_ready = (mode == M_IDLE) && pipe_empty && fifo_space;
    wire put_restart = idle_ready && restart;
    wire take_frame  = idle_ready && !restart && frame_valid;
    wire put_error   = take_frame && (frame_kind == FRAME_ERROR);
    wire put_meta    = (mode == M_META) && meta_valid && fifo_space;

    assign frame_ready = take_frame;
    assign meta_ready  = (mode == M_META) && fifo_space;

    always @(posedge clk) begin
        if (rst) begin
            mode      <= M_IDLE;
            restart   <= 1'b1;
            p         <= 14'd0;
            n         <= 11'd0;
            n_end     <= 11'd0;
            dl_valid  <= 1'b0;
            has_next  <= 1'b0;
            d_ok      <= 1'b0;
            desc_wait <= 1'b0;
            depth     <= 6'd0;
            hc_active <= 1'b0;
            free_line <= 10'd0;
            free_slot <= 11'd0;
        end else begin
            if (put_restart)
                restart <= 1'b0;

            // Start the next frame
            if (take_frame) begin
                if (frame_kind == FRAME_RECORD) begin
                    mode     <= M_RECORD;
                    n_end    <= n + frame_slots;
                    dl_valid <= 1'b0;
                end else if (frame_kind == FRAME_META) begin
                    mode <= M_META;
                end
            end

            if (put_meta && meta_last)
                mode <= M_IDLE;

            // Fetch the descriptor line of slot n
            if (read_desc && stage_read_grant)
                desc_wait <= 1'b1;
            if (s2_valid && (s2_kind == I_DESC)) begin
                desc_wait <= 1'b0;
                dl_valid  <= 1'b1;
                dl_tag    <= s2_tag;
            end

            // Copy value bytes
            if (read_copy && stage_read_grant)
                p <= copy_end;

            // Copy a header
            if (read_hdr && stage_read_grant) begin
                hc_pos  <= hc_pos + {8'b0, hc_len};
                hc_left <= hc_left - {8'b0, hc_len};
                if (hc_left == {8'b0, hc_len})
                    hc_active <= 1'b0;
            end

            // Splice a container header or a string header
            if (push_hdr || gen_item) begin
                n     <= n + 11'd1;
                depth <= depth + 6'd1;
            end

            // Keep the slot checks registered, stepped with n and the descriptor line
            if (take_frame && (frame_kind == FRAME_RECORD))
                has_next <= frame_slots != 11'd0;
            else if (push_hdr || gen_item)
                has_next <= n_step != n_end;

            // A descriptor line arrives only while the walk waits for it, so n holds still then
            if (take_frame && (frame_kind == FRAME_RECORD))
                d_ok <= 1'b0;
            else if (s2_valid && (s2_kind == I_DESC))
                d_ok <= s2_tag == n[10:1];
            else if (push_hdr || gen_item)
                d_ok <= dl_valid && (dl_tag == n_step[10:1]);
            if (push_hdr) begin
                hc_active <= 1'b1;
                hc_pos    <= d_at;
                hc_left   <= d_header;
            end

            // Skip a header that was sent ahead of its values
            if (pop_item) begin
                p     <= skip_end;
                depth <= depth - 6'd1;
            end

            // End the record and free its space
            if (end_item) begin
                p         <= rec_next;
                depth     <= 6'd0;
                mode      <= M_IDLE;
                free_line <= rec_next[13:4];
                free_slot <= n;
            end
        end
    end

    // Compare p with the next item and the container end ahead of time. The copy step waits for
    // the staging grant, which comes late from the serializer, so its own result is picked last.
    wire        desc_in     = s2_valid && (s2_kind == I_DESC);
    wire [12:0] start_line  = n[0] ? s2_line[76:64] : s2_line[12:0];
    wire [12:0] start_step  = n_step[0] ? dl_data[76:64] : dl_data[12:0];
    wire [12:0] level_end   = level_at[depth[4:0] - 5'd2];
    wire        copy_go     = read_copy && stage_read_grant;
    wire        step        = push_hdr || gen_item;

    // Compare every pair that the next cycle can hold, then pick one
    wire        start_line_eq = p[12:0] == start_line;
    wire        start_step_eq = p[12:0] == start_step;
    wire        start_pop_eq  = skip_end[12:0] == d_start;
    wire        start_end_eq  = rec_next[12:0] == d_start;
    wire        start_copy_eq = copy_end[12:0] == d_start;
    wire        start_same_eq = p[12:0] == d_start;
    wire        end_step_eq   = p[12:0] == d_at;
    wire        end_pop_eq    = skip_end[12:0] == level_end;
    wire        end_end_eq    = rec_next[12:0] == top_at;
    wire        end_copy_eq   = copy_end[12:0] == top_at;
    wire        end_same_eq   = p[12:0] == top_at;

    always @(posedge clk) begin
        if (copy_go)
            at_start <= start_copy_eq;
        else if (desc_in)
            at_start <= start_line_eq;
        else if (step)
            at_start <= start_step_eq;
        else if (pop_item)
            at_start <= start_pop_eq;
        else if (end_item)
            at_start <= start_end_eq;
        else
            at_start <= start_same_eq;

        if (copy_go)
            at_end <= end_copy_eq;
        else if (step)
            at_end <= end_step_eq;
        else if (pop_item)
            at_end <= end_pop_eq;
        else if (end_item)
            at_end <= end_end_eq;
        else
            at_end <= end_same_eq;
    end

    always @(posedge clk) begin
        if (push_hdr || gen_item) begin
            if (depth != 6'd0) begin
                level_at[depth[4:0] - 5'd1]  <= top_at;
                level_len[depth[4:0] - 5'd1] <= top_len;
            end
            top_at  <= d_at;
            top_len <= d_header;
        end
        if (pop_item) begin
            top_at  <= level_at[depth[4:0] - 5'd2];
            top_len <= level_len[depth[4:0] - 5'd2];
        end
        if (s2_valid && (s2_kind == I_DESC))
            dl_data <= s2_line;
    end

    // Item pipe, two stages to line up with the staging read data

    always @(posedge clk) begin
        if (rst) begin
            s1_valid <= 1'b0;
            s2_valid <= 1'b0;
        end else begin
            s1_valid <= item_go;
            s2_valid <= s1_valid;
        end
    end

    // Load the item fields in every cycle, so the grant drives only the valid bit
    always @(posedge clk) begin
        s1_kind <= need_desc ? I_DESC : (gen_item ? I_GEN : (end_item ? I_FLUSH : I_COPY));
        s1_bank <= stage_read_line[1:0];
        s1_low  <= hc_active ? hc_pos[3:0] : p[3:0];
        s1_len  <= gen_item ? d_header[4:0] : (hc_active ? hc_len : copy_len);
        s1_gen  <= string_header;
        s1_tag  <= n[10:1];
        s2_kind <= s1_kind;
        s2_bank <= s1_bank;
        s2_low  <= s1_low;
        s2_len  <= s1_len;
        s2_gen  <= s1_gen;
        s2_tag  <= s1_tag;
    end

    // Beat assembly

    reg  [255:0] acc_data;
    reg  [5:0]   acc_fill;

    wire         s2_bytes = s2_valid && ((s2_kind == I_COPY) || (s2_kind == I_GEN));
    wire [127:0] s2_raw   = (s2_kind == I_GEN) ? {88'b0, s2_gen} : (s2_line >> {s2_low, 3'b000});
    wire [127:0] s2_keep  = ~(128'hFFFFFFFF_FFFFFFFF_FFFFFFFF_FFFFFFFF << {s2_len, 3'b000});
    wire [127:0] s2_seg   = s2_raw & (s2_len[4] ? {128{1'b1}} : s2_keep);
    wire [255:0] acc_add  = acc_data | ({128'b0, s2_seg} << {acc_fill, 3'b000});
    wire [5:0]   fill_add = acc_fill + (s2_bytes ? {1'b0, s2_len} : 6'd0);
    wire         beat_out = s2_bytes && (fill_add > 6'd16);
    wire         last_out = s2_valid && (s2_kind == I_FLUSH);

    always @(posedge clk) begin
        if (rst) begin
            acc_fill <= 6'd0;
            acc_data <= 256'b0;
        end else if (last_out) begin
            acc_fill <= 6'd0;
            acc_data <= 256'b0;
        end else if (beat_out) begin
            acc_fill <= fill_add - 6'd16;
            acc_data <= {128'b0, acc_add[255:128]};
        end else if (s2_bytes) begin
            acc_fill <= fill_add;
            acc_data <= acc_add;
        end
    end

    // Beat FIFO and output register

    reg  [127:0] fifo_data [0:3];
    reg  [15:0]  fifo_keep [0:3];
    reg  [1:0]   fifo_user [0:3];
    reg          fifo_last [0:3];
    reg  [1:0]   fifo_head;
    reg  [1:0]   fifo_tail;
    reg          out_valid;

    wire         push     = beat_out || last_out || put_restart || put_error || put_meta;
    wire [15:0]  last_keep = ~(16'hFFFF << acc_fill[4:0]) | {16{acc_fill[4]}};
    reg  [127:0] push_data;
    reg  [15:0]  push_keep;
    reg  [1:0]   push_user;
    reg          push_last;

    always @* begin
        push_data = acc_add[127:0];
        push_keep = 16'hFFFF;
        push_user = FRAME_RECORD;
        push_last = 1'b0;
        if (last_out) begin
            push_data = acc_data[127:0];
            push_keep = last_keep;
            push_last = 1'b1;
        end else if (put_restart) begin
            push_data = 128'b0;
            push_keep = 16'h0001;
            push_user = FRAME_RESTART;
            push_last = 1'b1;
        end else if (put_error) begin
            push_data = {125'b0, frame_reason};
            push_keep = 16'h0001;
            push_user = FRAME_ERROR;
            push_last = 1'b1;
        end else if (put_meta) begin
            push_data = meta_data;
            push_keep = meta_keep;
            push_user = FRAME_META;
            push_last = meta_last;
        end
    end

    wire out_load = (!out_valid || var_tready) && (fifo_count != 3'd0);
    wire out_take = out_valid && var_tready;
    wire pop      = out_load;

    always @(posedge clk) begin
        if (rst) begin
            fifo_head  <= 2'd0;
            fifo_tail  <= 2'd0;
            fifo_count <= 3'd0;
            out_valid  <= 1'b0;
        end else begin
            if (push)
                fifo_tail <= fifo_tail + 2'd1;
            if (pop)
                fifo_head <= fifo_head + 2'd1;
            fifo_count <= fifo_count + (push ? 3'd1 : 3'd0) - (pop ? 3'd1 : 3'd0);
            if (out_load)
                out_valid <= 1'b1;
            else if (out_take)
                out_valid <= 1'b0;
        end
    end

    always @(posedge clk) begin
        if (push) begin
            fifo_data[fifo_tail] <= push_data;
            fifo_keep[fifo_tail] <= push_keep;
            fifo_user[fifo_tail] <= push_user;
            fifo_last[fifo_tail] <= push_last;
        end
        if (out_load)
            var_tdata <= fifo_data[fifo_head];
    end

    // Reset the sideband, so that the table writer never sees it unknown
    always @(posedge clk) begin
        if (rst) begin
            var_tkeep <= 16'd0;
            var_tuser <= 2'd0;
            var_tlast <= 1'b0;
        end else if (out_load) begin
            var_tkeep <= fifo_keep[fifo_head];
            var_tuser <= fifo_user[fifo_head];
            var_tlast <= fifo_last[fifo_head];
        end
    end

    // A core reset ends the handshake before the next edge
    assign var_tvalid = out_valid && rst_n_sync;

    // Counter pulses at the last beat of each frame
    always @(posedge clk) begin
        if (rst) begin
            record_pulse <= 1'b0;
            drop_pulse   <= 1'b0;
            batch_pulse  <= 1'b0;
        end else begin
            record_pulse <= out_take && var_tlast && (var_tuser == FRAME_RECORD);
            drop_pulse   <= out_take && var_tlast && (var_tuser == FRAME_ERROR);
            batch_pulse  <= out_take && var_tlast && (var_tuser == FRAME_META);
        end
    end

endmodule
