// Serializer and variant output unit bench
`timescale 1ns/1ps
module tb_serializer;

    reg clk = 1'b0;
    reg rst = 1'b1;
    always #0.5 clk = ~clk;

    // Bench settings
    reg [1023:0] events_file;
    reg [1023:0] meta_file;
    reg [1023:0] out_file;
    integer event_count;
    integer frame_count;
    integer seed;
    integer valid_pct;
    integer ready_pct;
    integer verdict_pct;
    integer id_wide_arg;
    integer throughput;
    integer out_fd;

    reg [163:0] event_mem [0:65535];
    reg [147:0] meta_mem  [0:4095];

    // Merged events
    reg          mev_valid;
    wire         mev_ready;
    reg  [3:0]   mev_kind;
    reg  [127:0] mev_data;
    reg  [15:0]  mev_keep;
    reg          mev_more;
    reg  [9:0]   mev_id;
    reg          id_wide;

    wire         verdict_valid;
    reg          verdict_ready;
    wire         verdict_commit;

    wire         stack_grant;
    wire         batch_ready;
    reg          batch_done;
    reg  [3:0]   sort_ce;
    reg          sort_we;
    reg  [6:0]   sort_addr;
    reg  [63:0]  sort_wdata;
    reg  [3:0]   sort_step;
    reg  [3:0]   sort_check;
    integer      stack_errors;
    wire [255:0] sort_stack_rdata;

    wire         frame_valid;
    wire         frame_ready;
    wire [1:0]   frame_kind;
    wire [2:0]   frame_reason;
    wire [10:0]  frame_slots;
    wire         stage_read;
    wire [9:0]   stage_read_line;
    wire         stage_read_grant;
    wire [511:0] stage_rdata;
    wire [9:0]   free_line;
    wire [10:0]  free_slot;

    reg          meta_valid;
    wire         meta_ready;
    reg  [127:0] meta_data;
    reg  [15:0]  meta_keep;
    reg          meta_last;

    wire         var_tvalid;
    reg          var_tready;
    wire [127:0] var_tdata;
    wire [15:0]  var_tkeep;
    wire [1:0]   var_tuser;
    wire         var_tlast;
    wire         record_pulse;
    wire         drop_pulse;
    wire         batch_pulse;

    vse_serializer serializer (
        .clk              (clk),
        .rst              (rst),
        .mev_valid        (mev_valid),
        .mev_ready        (mev_ready),
        .mev_kind         (mev_kind),
        .mev_data         (mev_data),
        .mev_keep         (mev_keep),
        .mev_more         (mev_more),
        .mev_id           (mev_id),
        .id_wide          (id_wide),
        .verdict_valid    (verdict_valid),
        .verdict_ready    (verdict_ready),
        .verdict_commit   (verdict_commit),
        .stack_grant      (stack_grant),
        .batch_ready      (batch_ready),
        .batch_done       (batch_done),
        .sort_stack_ce    (sort_ce),
        .sort_stack_we    (sort_we),
        .sort_stack_addr  (sort_addr),
        .sort_stack_wdata (sort_wdata),
        .sort_stack_rdata (sort_stack_rdata),
        .frame_valid      (frame_valid),
        .frame_ready      (frame_ready),
        .frame_kind       (frame_kind),
        .frame_reason     (frame_reason),
        .frame_slots      (frame_slots),
        .stage_read       (stage_read),
        .stage_read_line  (stage_read_line),
        .stage_read_grant (stage_read_grant),
        .stage_rdata      (stage_rdata),
        .free_line        (free_line),
        .free_slot        (free_slot)
    );

    vse_var_out var_out (
        .clk              (clk),
        .rst              (rst),
        .rst_n_sync       (~rst),
        .frame_valid      (frame_valid),
        .frame_ready      (frame_ready),
        .frame_kind       (frame_kind),
        .frame_reason     (frame_reason),
        .frame_slots      (frame_slots),
        .stage_read       (stage_read),
        .stage_read_line  (stage_read_line),
        .stage_read_grant (stage_read_grant),
        .stage_rdata      (stage_rdata),
        .free_line        (free_line),
        .free_slot        (free_slot),
        .meta_valid       (meta_valid),
        .meta_ready       (meta_ready),
        .meta_data        (meta_data),
        .meta_keep        (meta_keep),
        .meta_last        (meta_last),
        .var_tvalid       (var_tvalid),
        .var_tready       (var_tready),
        .var_tdata        (var_tdata),
        .var_tkeep        (var_tkeep),
        .var_tuser        (var_tuser),
        .var_tlast        (var_tlast),
        .record_pulse     (record_pulse),
        .drop_pulse       (drop_pulse),
        .batch_pulse      (batch_pulse)
    );

    integer cycle;
    integer next_event;
    integer next_meta;
    integer frames_seen;
    integer pulses_record;
    integer pulses_drop;
    integer pulses_batch;
    integer last_record_cycle;
    integer worst_record_gap;
    integer records_timed;
    integer idle_cycles;
    integer input_stalls;
    integer first_event_cycle;
    integer last_event_cycle;
    reg     sorting;

    initial begin
        if (!$value$plusargs("events=%s", events_file)) events_file = "events.hex";
        if (!$value$plusargs("meta=%s", meta_file)) meta_file = "meta.hex";
        if (!$value$plusargs("out=%s", out_file)) out_file = "out.txt";
        if (!$value$plusargs("count=%d", event_count)) event_count = 0;
        if (!$value$plusargs("frames=%d", frame_count)) frame_count = 0;
        if (!$value$plusargs("seed=%d", seed)) seed = 1;
        if (!$value$plusargs("valid_pct=%d", valid_pct)) valid_pct = 100;
        if (!$value$plusargs("ready_pct=%d", ready_pct)) ready_pct = 100;
        if (!$value$plusargs("verdict_pct=%d", verdict_pct)) verdict_pct = 100;
        if (!$value$plusargs("id_wide=%d", id_wide_arg)) id_wide_arg = 0;
        if (!$value$plusargs("throughput=%d", throughput)) throughput = 0;
        $readmemh(events_file, event_mem);
        $readmemh(meta_file, meta_mem);
        out_fd = $fopen(out_file, "w");
        id_wide = id_wide_arg[0];
        mev_valid = 1'b0;
        meta_valid = 1'b0;
        batch_done = 1'b0;
        verdict_ready = 1'b0;
        var_tready = 1'b0;
        sorting = 1'b0;
        sort_ce = 4'b0;
        sort_we = 1'b0;
        sort_addr = 7'd0;
        sort_wdata = 64'd0;
        sort_step = 4'd0;
        sort_check = 4'd0;
        stack_errors = 0;
        cycle = 0;
        next_event = 0;
        next_meta = 0;
        frames_seen = 0;
        pulses_record = 0;
        pulses_drop = 0;
        pulses_batch = 0;
        last_record_cycle = -1;
        worst_record_gap = 0;
        records_timed = 0;
        idle_cycles = 0;
        input_stalls = 0;
        first_event_cycle = -1;
        last_event_cycle = 0;
        repeat (5) @(posedge clk);
        rst <= 1'b0;
    end

    // Drive events, holding each until it is taken
    always @(posedge clk) begin
        if (!rst) begin
            cycle <= cycle + 1;
            // Count the cycles in which the serializer holds back an offered event
            if (mev_valid && !mev_ready)
                input_stalls <= input_stalls + 1;
            if (mev_valid && mev_ready) begin
                if (first_event_cycle < 0)
                    first_event_cycle <= cycle;
                last_event_cycle <= cycle;
                if (throughput != 0 && mev_kind == 4'd0) begin
                    if (last_record_cycle >= 0) begin
                        records_timed <= records_timed + 1;
                        if (cycle - last_record_cycle > worst_record_gap)
                            worst_record_gap <= cycle - last_record_cycle;
                    end
                    last_record_cycle <= cycle;
                end
            end
            if (!mev_valid || mev_ready) begin
                if (next_event < event_count && ($urandom(seed) % 100) < valid_pct) begin
                    {mev_kind, mev_data, mev_keep, mev_more, mev_id} <= {event_mem[next_event][163:16], event_mem[next_event][12], event_mem[next_event][9:0]};
                    mev_valid <= 1'b1;
                    next_event <= next_event + 1;
                end else begin
                    mev_valid <= 1'b0;
                end
            end
            var_tready <= ($urandom(seed) % 100) < ready_pct;
            verdict_ready <= ($urandom(seed) % 100) < verdict_pct;
        end
    end

    // Sorter stand-in: write and read back each stack bank, stream the metadata beats, then finish
    reg  [1:0]  sort_bank_q;
    reg  [63:0] sort_expect_q;
    reg  [3:0]  sort_key;
    wire [63:0] sort_pattern = {16{sort_key}} ^ {4{16'h5a00}} ^ {62'b0, sort_step[1:0]};

    always @(posedge clk) begin
        batch_done <= 1'b0;
        sort_ce <= 4'b0;
        sort_check <= sort_ce & {4{~sort_we}};
        sort_bank_q <= sort_step[1:0] - 2'd1;
        sort_expect_q <= {16{sort_key}} ^ {4{16'h5a00}} ^ {62'b0, sort_step[1:0] - 2'd1};
        if (sort_check != 4'b0) begin
            if (sort_stack_rdata[64 * sort_bank_q +: 64] !== sort_expect_q)
                stack_errors = stack_errors + 1;
        end
        if (!rst) begin
            if (batch_ready && !sorting && !batch_done) begin
                sorting <= 1'b1;
                sort_step <= 4'd0;
                sort_key <= next_meta[3:0] + 4'd3;
            end
            if (sorting && sort_step < 4'd8) begin
                sort_ce <= 4'b1 << sort_step[1:0];
                sort_we <= !sort_step[2];
                sort_addr <= {3'b0, sort_key};
                sort_wdata <= sort_pattern;
                sort_step <= sort_step + 4'd1;
            end
            if (sorting && sort_step >= 4'd8) begin
                if (!meta_valid || meta_ready) begin
                    if (meta_valid && meta_ready && meta_last) begin
                        meta_valid <= 1'b0;
                        sorting <= 1'b0;
                        batch_done <= 1'b1;
                    end else if (($urandom(seed) % 100) < valid_pct) begin
                        {meta_data, meta_keep, meta_last} <= {meta_mem[next_meta][147:4], meta_mem[next_meta][0]};
                        meta_valid <= 1'b1;
                        next_meta <= next_meta + 1;
                    end else begin
                        meta_valid <= 1'b0;
                    end
                end
            end
        end
    end

    // Record beats and verdicts
    always @(posedge clk) begin
        if (!rst) begin
            if (var_tvalid && var_tready) begin
                $fwrite(out_fd, "B %0d %0d %04x %032x\n", var_tuser, var_tlast, var_tkeep, var_tdata);
                if (var_tlast)
                    frames_seen <= frames_seen + 1;
                idle_cycles <= 0;
            end else begin
                idle_cycles <= idle_cycles + 1;
            end
            if (verdict_valid && verdict_ready)
                $fwrite(out_fd, "V %0d\n", verdict_commit);
            if (record_pulse) pulses_record <= pulses_record + 1;
            if (drop_pulse) pulses_drop <= pulses_drop + 1;
            if (batch_pulse) pulses_batch <= pulses_batch + 1;
        end
    end

    // Finish once every frame is out, or on a hang
    always @(posedge clk) begin
        if (!rst && ((frames_seen >= frame_count && next_event >= event_count && idle_cycles > 50) || idle_cycles > 20000 || cycle > 4000000)) begin
            $fwrite(out_fd, "P %0d %0d %0d\n", pulses_record, pulses_drop, pulses_batch);
            $fwrite(out_fd, "T %0d %0d %0d\n", records_timed, worst_record_gap, cycle);
            $fwrite(out_fd, "E %0d %0d\n", next_event, frames_seen);
            $fwrite(out_fd, "S %0d\n", stack_errors);
            $fwrite(out_fd, "R %0d %0d %0d\n", next_event, input_stalls, last_event_cycle - first_event_cycle + 1);
            $fclose(out_fd);
            $finish;
        end
    end

endmodule
