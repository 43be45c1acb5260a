// Shredder and column output bench
`timescale 1ns/1ps

module tb_shredder;

    parameter SCHEMA_ENTRIES = 16;

    localparam EVENTS_MAX = 32768;
    localparam BEATS_MAX = 32768;
    localparam ACCESS_MAX = 256;

    reg clk = 1'b0;

    always #0.5 clk = ~clk;

    reg          rst_n_sync = 1'b0;
    wire         rst = ~rst_n_sync;

    reg          mev_valid = 1'b0;
    wire         shred_ready;
    reg  [3:0]   mev_kind = 4'd0;
    reg  [127:0] mev_data = 128'd0;
    reg  [15:0]  mev_keep = 16'd0;
    reg          mev_more = 1'b0;
    reg  [31:0]  mev_crc32c = 32'd0;
    reg  [7:0]   mev_length = 8'd0;

    reg          verdict_valid = 1'b0;
    wire         verdict_ready;
    reg          verdict_commit = 1'b0;

    reg          schema_we = 1'b0;
    reg  [5:0]   schema_index = 6'd0;
    reg          schema_word = 1'b0;
    reg  [31:0]  schema_wdata = 32'd0;
    reg  [5:0]   schema_rd_index = 6'd0;
    reg          schema_rd_word = 1'b0;
    wire [31:0]  schema_rd_data;

    wire         entry_valid;
    wire         entry_two;
    wire [127:0] entry_first;
    wire [127:0] entry_second;
    wire         entry_ready;

    wire         col_tvalid;
    reg          col_tready = 1'b0;
    wire [127:0] col_tdata;
    wire [15:0]  col_tkeep;
    wire [5:0]   col_tid;
    wire [11:0]  col_tuser;
    wire         col_tlast;

    vse_shredder #(.SCHEMA_ENTRIES(SCHEMA_ENTRIES)) shredder (
        .clk             (clk),
        .rst             (rst),
        .scan_en         (1'b0),
        .mev_valid       (mev_valid),
        .shred_ready     (shred_ready),
        .mev_kind        (mev_kind),
        .mev_data        (mev_data),
        .mev_keep        (mev_keep),
        .mev_more        (mev_more),
        .mev_crc32c      (mev_crc32c),
        .mev_length      (mev_length),
        .schema_we       (schema_we),
        .schema_index    (schema_index),
        .schema_word     (schema_word),
        .schema_wdata    (schema_wdata),
        .schema_rd_index (schema_rd_index),
        .schema_rd_word  (schema_rd_word),
        .schema_rd_data  (schema_rd_data),
        .entry_valid     (entry_valid),
        .entry_two       (entry_two),
        .entry_first     (entry_first),
        .entry_second    (entry_second),
        .entry_ready     (entry_ready)
    );

    vse_col_out #(.SCHEMA_ENTRIES(SCHEMA_ENTRIES)) col_out (
        .clk            (clk),
        .rst            (rst),
        .rst_n_sync     (rst_n_sync),
        .scan_en        (1'b0),
        .verdict_valid  (verdict_valid),
        .verdict_ready  (verdict_ready),
        .verdict_commit (verdict_commit),
        .entry_valid    (entry_valid),
        .entry_two      (entry_two),
        .entry_first    (entry_first),
        .entry_second   (entry_second),
        .entry_ready    (entry_ready),
        .col_tvalid     (col_tvalid),
        .col_tready     (col_tready),
        .col_tdata      (col_tdata),
        .col_tkeep      (col_tkeep),
        .col_tid        (col_tid),
        .col_tuser      (col_tuser),
        .col_tlast      (col_tlast)
    );

    // Segment contents
    reg [188:0] events [0:EVENTS_MAX-1];
    reg         verdicts [0:EVENTS_MAX-1];
    reg [162:0] beats [0:BEATS_MAX-1];
    reg [38:0]  writes [0:ACCESS_MAX-1];
    reg [38:0]  reads [0:ACCESS_MAX-1];
    integer event_count;
    integer verdict_count;
    integer beat_count;
    integer write_count;
    integer read_count;
    integer cut;

    // Bench settings
    integer seed;
    integer valid_percent;
    integer ready_percent;
    integer verdict_percent;
    reg [1023:0] directory;

    // Progress
    reg     running = 1'b0;
    integer sent = 0;
    integer judged = 0;
    integer received = 0;
    integer errors = 0;
    integer stalls = 0;
    integer held = 0;
    integer full = 0;
    integer cycles = 0;

    // Drive the events
    integer next_event;

    always @(posedge clk) begin
        if (!running) begin
            mev_valid <= 1'b0;
            sent <= 0;
        end else begin
            next_event = sent;
            if (mev_valid && shred_ready)
                next_event = sent + 1;
            if (mev_valid && !shred_ready) begin
                mev_valid <= 1'b1;
            end else if (next_event < event_count && ($urandom % 100) < valid_percent) begin
                mev_valid <= 1'b1;
                {mev_kind, mev_more, mev_keep, mev_crc32c, mev_length, mev_data} <= events[next_event];
            end else begin
                mev_valid <= 1'b0;
            end
            sent <= next_event;
        end
    end

    // Drive the verdicts
    integer next_verdict;

    always @(posedge clk) begin
        if (!running) begin
            verdict_valid <= 1'b0;
            judged <= 0;
        end else begin
            next_verdict = judged;
            if (verdict_valid && verdict_ready)
                next_verdict = judged + 1;
            if (verdict_valid && !verdict_ready) begin
                verdict_valid <= 1'b1;
            end else if (next_verdict < verdict_count && ($urandom % 100) < verdict_percent) begin
                verdict_valid <= 1'b1;
                verdict_commit <= verdicts[next_verdict];
            end else begin
                verdict_valid <= 1'b0;
            end
            judged <= next_verdict;
        end
    end

    // Check the column output
    reg [162:0] expected;
    reg [127:0] byte_mask;
    integer b;

    always @(posedge clk) begin
        cycles <= cycles + 1;
        col_tready <= running && (($urandom % 100) < ready_percent);
        if (running && col_tvalid && !col_tready)
            stalls <= stalls + 1;
        if (running && mev_valid && !shred_ready)
            held <= held + 1;
        if (running && !entry_ready)
            full <= full + 1;
        if (running && col_tvalid && col_tready) begin
            if (received >= beat_count) begin
                errors = errors + 1;
                $display("ERROR: extra beat tid %0d user %h data %h", col_tid, col_tuser, col_tdata);
            end else begin
                expected = beats[received];
                byte_mask = {128{1'b1}};
                if (col_tid < 6'd62) begin
                    for (b = 0; b < 16; b = b + 1)
                        byte_mask[8*b +: 8] = {8{expected[129+b]}};
                end
                if (col_tid !== expected[162:157] || col_tuser !== expected[156:145] || col_tkeep !== expected[144:129]
                    || col_tlast !== expected[128] || (col_tdata & byte_mask) !== (expected[127:0] & byte_mask)) begin
                    errors = errors + 1;
                    if (errors <= 10) begin
                        $display("ERROR: beat %0d got tid %0d user %h keep %h last %0d data %h", received, col_tid, col_tuser, col_tkeep, col_tlast, col_tdata);
                        $display("ERROR: beat %0d exp tid %0d user %h keep %h last %0d data %h", received, expected[162:157], expected[156:145], expected[144:129], expected[128], expected[127:0]);
                    end
                end
            end
            received <= received + 1;
        end
    end

    // Read one segment file
    integer file;
    integer status;
    reg [7:0] op;
    reg [31:0] a;
    reg [31:0] c;
    reg [31:0] d;
    reg [31:0] e;
    reg [31:0] f;
    reg [127:0] wide;

    task load_segment;
        input integer fd;
        begin
            event_count = 0;
            verdict_count = 0;
            beat_count = 0;
            write_count = 0;
            read_count = 0;
            cut = -1;
            status = $fscanf(fd, " %c", op);
            while (status == 1) begin
                case (op)
                    "w": begin
                        status = $fscanf(fd, "%h %h %h\n", a, c, d);
                        writes[write_count] = {a[5:0], c[0], d};
                        write_count = write_count + 1;
                    end
                    "r": begin
                        status = $fscanf(fd, "%h %h %h\n", a, c, d);
                        reads[read_count] = {a[5:0], c[0], d};
                        read_count = read_count + 1;
                    end
                    "e": begin
                        status = $fscanf(fd, "%h %h %h %h %h %h\n", a, c, d, e, f, wide);
                        events[event_count] = {a[3:0], c[0], d[15:0], e, f[7:0], wide};
                        event_count = event_count + 1;
                    end
                    "v": begin
                        status = $fscanf(fd, "%h\n", a);
                        verdicts[verdict_count] = a[0];
                        verdict_count = verdict_count + 1;
                    end
                    "x": begin
                        status = $fscanf(fd, "%h %h %h %h %h\n", a, c, d, e, wide);
                        beats[beat_count] = {a[5:0], c[11:0], d[15:0], e[0], wide};
                        beat_count = beat_count + 1;
                    end
                    "c": begin
                        status = $fscanf(fd, "%h\n", a);
                        cut = a;
                    end
                    default: begin
                        $display("ERROR: unknown line kind %c", op);
                        errors = errors + 1;
                    end
                endcase
                status = $fscanf(fd, " %c", op);
            end
        end
    endtask

    // Reset both units
    task reset_units;
        integer n;
        begin
            @(posedge clk);
            #0.3;
            rst_n_sync = 1'b0;
            #0.01;
            if (col_tvalid !== 1'b0) begin
                errors = errors + 1;
                $display("ERROR: col_tvalid still high after the reset asserted");
            end
            running = 1'b0;
            for (n = 0; n < 5; n = n + 1)
                @(posedge clk);
            #0.1;
            rst_n_sync = 1'b1;
        end
    endtask

    // Write and read back the schema
    task access_schema;
        integer n;
        begin
            for (n = 0; n < write_count; n = n + 1) begin
                @(posedge clk);
                #0.1;
                schema_we = 1'b1;
                {schema_index, schema_word, schema_wdata} = writes[n];
            end
            @(posedge clk);
            #0.1;
            schema_we = 1'b0;
            for (n = 0; n < read_count; n = n + 1) begin
                {schema_rd_index, schema_rd_word} = reads[n][38:32];
                @(posedge clk);
                #0.1;
                if (schema_rd_data !== reads[n][31:0]) begin
                    errors = errors + 1;
                    $display("ERROR: schema read index %0d word %0d got %h expected %h", reads[n][38:33], reads[n][32], schema_rd_data, reads[n][31:0]);
                end
            end
            if (read_count > 0)
                $display("  %0d schema writes, %0d reads checked", write_count, read_count);
        end
    endtask

    // Run one segment to its end
    task run_segment;
        integer idle;
        integer last_received;
        begin
            running = 1'b1;
            idle = 0;
            last_received = 0;
            while (idle < 20000 && (cut < 0 || received < cut) && (received < beat_count || sent < event_count)) begin
                @(posedge clk);
                #0.1;
                if (received != last_received)
                    idle = 0;
                else
                    idle = idle + 1;
                last_received = received;
            end
            if (cut >= 0) begin
                $display("  reset in mid-traffic after %0d beats, %0d of %0d events sent", received, sent, event_count);
                reset_units;
            end else begin
                for (idle = 0; idle < 200; idle = idle + 1)
                    @(posedge clk);
                #0.1;
                if (received != beat_count || sent != event_count || judged != verdict_count) begin
                    errors = errors + 1;
                    $display("ERROR: segment ended with %0d of %0d beats, %0d of %0d events, %0d of %0d verdicts", received, beat_count, sent, event_count, judged, verdict_count);
                end
            end
        end
    endtask

    integer segment;
    integer started;

    initial begin
        if (!$value$plusargs("seed=%d", seed))
            seed = 1;
        if (!$value$plusargs("valid=%d", valid_percent))
            valid_percent = 90;
        if (!$value$plusargs("ready=%d", ready_percent))
            ready_percent = 70;
        if (!$value$plusargs("verdict=%d", verdict_percent))
            verdict_percent = 50;
        if (!$value$plusargs("dir=%s", directory))
            directory = ".";
        b = $urandom(seed);
        $display("shredder bench: %0d schema entries, seed %0d, valid %0d%%, ready %0d%%", SCHEMA_ENTRIES, seed, valid_percent, ready_percent);
        segment = 0;
        file = $fopen($sformatf("%0s/segment_%0d.txt", directory, segment), "r");
        while (file != 0) begin
            load_segment(file);
            $fclose(file);
            $display("segment %0d: %0d events, %0d verdicts, %0d beats expected", segment, event_count, verdict_count, beat_count);
            reset_units;
            received = 0;
            started = cycles;
            access_schema;
            run_segment;
            $display("  %0d beats checked in %0d cycles, %0d output stalls, %0d input stalls, %0d cycles with staging full, %0d errors so far", received, cycles - started, stalls, held, full, errors);
            stalls = 0;
            held = 0;
            full = 0;
            segment = segment + 1;
            file = $fopen($sformatf("%0s/segment_%0d.txt", directory, segment), "r");
        end
        reset_units;
        if (segment == 0) begin
            errors = errors + 1;
            $display("ERROR: no segment found in %0s", directory);
        end
        if (errors == 0)
            $display("PASS: %0d segments", segment);
        else
            $display("FAIL: %0d errors", errors);
        $finish;
    end

endmodule
