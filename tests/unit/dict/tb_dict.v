// Dictionary unit testbench
`timescale 1ns / 1ps

module tb_dict;

    parameter CASE_DIR = "build/unit_dict/cases";

    // Bench operations, shared with gen_cases.py
    localparam OP_REQUEST = 0;
    localparam OP_FLUSH_IDLE = 1;
    localparam OP_MARKS = 2;
    localparam OP_RESET = 3;
    localparam OP_END = 4;
    localparam OP_FLUSH_INSIDE = 5;
    localparam OP_SECTION = 6;

    reg clk = 1'b0;
    reg rst = 1'b1;

    always #0.5 clk = ~clk;

    reg          dreq_valid = 1'b0;
    wire         dreq_ready;
    reg  [1:0]   dreq_kind = 2'd0;
    reg  [127:0] dreq_data = 128'd0;
    reg  [15:0]  dreq_keep = 16'd0;
    reg          dreq_last = 1'b0;
    reg  [31:0]  dreq_crc = 32'd0;
    reg  [7:0]   dreq_length = 8'd0;
    wire         dres_valid;
    reg          dres_ready = 1'b0;
    wire [9:0]   dres_id;
    wire         dres_new;
    wire         dres_nospace;
    wire         dres_batch;
    reg          batch_done = 1'b0;
    reg  [9:0]   name_mark = 10'd640;
    reg  [13:0]  byte_mark = 14'd7168;
    reg          flush_pulse = 1'b0;
    wire [9:0]   dict_names;
    wire [13:0]  dict_bytes;
    wire         id_wide;
    wire         clearing;
    wire         remap_we;
    wire [9:0]   remap_id;
    wire [12:0]  remap_pointer;
    wire [7:0]   remap_length;
    reg          sort_name_read = 1'b0;
    reg  [12:0]  sort_name_pointer = 13'd0;
    wire [127:0] sort_name_window;
    wire         sort_name_window_valid;

    vse_dict dut (
        .clk                    (clk),
        .rst                    (rst),
        .scan_en                (1'b0),
        .dreq_valid             (dreq_valid),
        .dreq_ready             (dreq_ready),
        .dreq_kind              (dreq_kind),
        .dreq_data              (dreq_data),
        .dreq_keep              (dreq_keep),
        .dreq_last              (dreq_last),
        .dreq_crc               (dreq_crc),
        .dreq_length            (dreq_length),
        .dres_valid             (dres_valid),
        .dres_ready             (dres_ready),
        .dres_id                (dres_id),
        .dres_new               (dres_new),
        .dres_nospace           (dres_nospace),
        .dres_batch             (dres_batch),
        .batch_done             (batch_done),
        .name_mark              (name_mark),
        .byte_mark              (byte_mark),
        .flush_pulse            (flush_pulse),
        .dict_names             (dict_names),
        .dict_bytes             (dict_bytes),
        .id_wide                (id_wide),
        .clearing               (clearing),
        .remap_we               (remap_we),
        .remap_id               (remap_id),
        .remap_pointer          (remap_pointer),
        .remap_length           (remap_length),
        .sort_name_read         (sort_name_read),
        .sort_name_pointer      (sort_name_pointer),
        .sort_name_window       (sort_name_window),
        .sort_name_window_valid (sort_name_window_valid)
    );

    // Cases and expected outputs
    reg [191:0] requests [0:8191];
    reg [15:0]  results [0:8191];
    reg [31:0]  remaps [0:4095];
    reg [7:0]   image [0:65535];
    reg [23:0]  batches [0:255];
    reg [31:0]  counts [0:4];

    integer errors = 0;
    integer seed = 1;
    integer gap_percent = 0;
    integer ready_percent = 100;
    integer result_index = 0;
    integer remap_index = 0;
    integer batch_index = 0;
    integer image_base = 0;
    integer cycle = 0;
    integer last_progress = 0;
    integer section_start = 0;
    integer section = 0;
    integer section_requests = 0;
    integer clear_cycles = 0;
    integer batch_names = 0;
    integer sorter_busy = 0;
    reg     corrupt = 1'b0;
    integer seen_mismatch = 0;
    integer seen_spill = 0;
    integer seen_defer = 0;
    integer seen_forward = 0;
    integer seen_commit_forward = 0;
    integer seen_long_compare = 0;
    integer seen_blind_hit = 0;
    integer seen_abandon = 0;
    integer seen_nospace = 0;

    // Names of the current batch as the remap writes give them
    reg [12:0] name_pointer [0:1023];
    reg [7:0]  name_length [0:1023];

    task fail;
        input [8*64-1:0] what;
        begin
            errors = errors + 1;
            if (errors <= 20)
                $display("ERROR cycle %0d: %0s", cycle, what);
        end
    endtask

    always @(posedge clk) begin
        cycle <= cycle + 1;
    end

    // Random ready on the result port
    always @(negedge clk) begin
        dres_ready <= ($urandom(seed) % 100) < ready_percent;
    end

    // Check results in order
    reg [15:0] expected_result;
    always @(posedge clk) begin
        if (!rst && (dres_valid === 1'bx || dreq_ready === 1'bx || clearing === 1'bx || remap_we === 1'bx))
            fail("control output unknown");
        if (!rst && dres_valid && dres_ready) begin
            last_progress = cycle;
            expected_result = results[result_index];
            if (result_index >= counts[1])
                fail("result beyond the expected ones");
            else if ({dres_id, dres_new, dres_nospace, dres_batch} !== expected_result[12:0]) begin
                fail("result differs");
                $display("  result %0d: got id %0d new %b nospace %b batch %b, expected id %0d new %b nospace %b batch %b",
                         result_index, dres_id, dres_new, dres_nospace, dres_batch,
                         expected_result[12:3], expected_result[2], expected_result[1], expected_result[0]);
            end
            if (dres_batch)
                sorter_busy = 1;
            result_index = result_index + 1;
        end
    end

    // Check remap writes in insert order
    reg [31:0] expected_remap;
    always @(posedge clk) begin
        if (!rst && remap_we) begin
            expected_remap = remaps[remap_index];
            if ({remap_id, remap_pointer, remap_length} !== expected_remap[30:0]) begin
                fail("remap write differs");
                $display("  remap %0d: got id %0d pointer %0d length %0d, expected id %0d pointer %0d length %0d",
                         remap_index, remap_id, remap_pointer, remap_length,
                         expected_remap[30:21], expected_remap[20:8], expected_remap[7:0]);
            end
            name_pointer[remap_id] = remap_pointer;
            name_length[remap_id] = remap_length;
            batch_names = batch_names + 1;
            remap_index = remap_index + 1;
        end
    end

    // Sorter: read every name back through the sort port, then end the batch
    integer issue_cycle [0:1023];
    integer read_pointer [0:1023];
    integer read_count [0:1023];
    integer issued;
    integer checked;
    integer wait_cycles;
    integer total_bytes;
    integer expected_names;
    integer p;
    integer i;
    integer k;
    reg [23:0] expected_batch;

    always @(posedge clk) begin
        if (sort_name_window_valid) begin
            if (cycle - issue_cycle[checked] != 3)
                fail("sort window latency is not 3 cycles");
            for (k = 0; k < 16; k = k + 1) begin
                if (k < read_count[checked] && sort_name_window[8*k +: 8] !== image[image_base + read_pointer[checked] + k]) begin
                    fail("sort window byte differs");
                    $display("  pointer %0d byte %0d: got %h expected %h", read_pointer[checked], k,
                             sort_name_window[8*k +: 8], image[image_base + read_pointer[checked] + k]);
                end
            end
            checked = checked + 1;
        end
    end

    task sort_read;
        input integer pointer;
        input integer count;
        begin
            @(negedge clk);
            sort_name_read = 1'b1;
            sort_name_pointer = pointer;
            read_pointer[issued] = pointer;
            read_count[issued] = count;
            issue_cycle[issued] = cycle;
            issued = issued + 1;
            @(negedge clk);
            sort_name_read = 1'b0;
        end
    endtask

    initial begin
        forever begin
            @(posedge clk);
            if (sorter_busy) begin
                wait_cycles = $urandom(seed) % 20;
                repeat (wait_cycles) @(posedge clk);
                expected_batch = batches[batch_index];
                expected_names = expected_batch[23:14];
                total_bytes = expected_batch[13:0];
                if (dict_names !== expected_names || dict_bytes !== total_bytes) begin
                    fail("batch counts differ");
                    $display("  batch %0d: got %0d names %0d bytes, expected %0d names %0d bytes",
                             batch_index, dict_names, dict_bytes, expected_names, total_bytes);
                end
                if (batch_names != expected_names)
                    fail("remap writes of the batch differ in number");
                issued = 0;
                checked = 0;
                // Aligned windows over the whole batch, one read a cycle
                @(negedge clk);
                for (p = 0; p < total_bytes; p = p + 16) begin
                    sort_name_read = 1'b1;
                    sort_name_pointer = p;
                    read_pointer[issued] = p;
                    read_count[issued] = (total_bytes - p < 16) ? total_bytes - p : 16;
                    issue_cycle[issued] = cycle;
                    issued = issued + 1;
                    @(negedge clk);
                end
                sort_name_read = 1'b0;
                repeat (4) @(negedge clk);
                issued = 0;
                checked = 0;
                // Each name from its own pointer, one read at a time
                for (i = 0; i < expected_names && i < batch_names; i = i + 1) begin
                    sort_read(name_pointer[i], name_length[i] < 16 ? name_length[i] : 16);
                    repeat (3) @(negedge clk);
                end
                if (checked != issued)
                    fail("sort windows missing");
                image_base = image_base + total_bytes;
                batch_index = batch_index + 1;
                batch_names = 0;
                batch_done = 1'b1;
                @(negedge clk);
                batch_done = 1'b0;
                sorter_busy = 0;
            end
        end
    end

    // Present one request
    task present;
        input [191:0] word;
        begin
            while (($urandom(seed) % 100) < gap_percent)
                @(negedge clk);
            dreq_valid = 1'b1;
            dreq_kind = word[187:186];
            dreq_last = word[185];
            dreq_crc = word[184:153];
            dreq_length = word[152:145];
            dreq_keep = word[144:129];
            dreq_data = word[127:0];
            @(posedge clk);
            while (!dreq_ready)
                @(posedge clk);
            last_progress = cycle;
            @(negedge clk);
            dreq_valid = 1'b0;
            dreq_data = {4{$urandom(seed)}};
            dreq_crc = $urandom(seed);
        end
    endtask

    // Watch the clear after each reset
    task watch_clear;
        begin
            clear_cycles = 0;
            while (clearing !== 1'b0) begin
                if (dreq_ready !== 1'b0)
                    fail("request accepted while clearing");
                clear_cycles = clear_cycles + 1;
                @(negedge clk);
            end
            $display("clearing held for %0d cycles after reset", clear_cycles);
            if (clear_cycles != 256)
                fail("clearing is not 256 cycles");
        end
    endtask

    // Driver
    integer op;
    reg [191:0] word;
    reg [3:0] code;
    initial begin
        if (!$value$plusargs("seed=%d", seed))
            seed = 1;
        if (!$value$plusargs("gap=%d", gap_percent))
            gap_percent = 0;
        if (!$value$plusargs("ready=%d", ready_percent))
            ready_percent = 100;
        corrupt = $test$plusargs("corrupt");
        $readmemh({CASE_DIR, "/requests.hex"}, requests);
        $readmemh({CASE_DIR, "/results.hex"}, results);
        $readmemh({CASE_DIR, "/remaps.hex"}, remaps);
        $readmemh({CASE_DIR, "/image.hex"}, image);
        $readmemh({CASE_DIR, "/batches.hex"}, batches);
        $readmemh({CASE_DIR, "/counts.hex"}, counts);
        if (corrupt)
            results[100] = results[100] ^ 16'h0008;
        $display("bench: seed %0d, request gaps %0d%%, result ready %0d%%", seed, gap_percent, ready_percent);

        repeat (5) @(negedge clk);
        rst = 1'b0;
        watch_clear;

        for (op = 0; op < counts[0]; op = op + 1) begin
            word = requests[op];
            code = word[191:188];
            case (code)
                OP_REQUEST: begin
                    present(word);
                    section_requests = section_requests + 1;
                end
                OP_SECTION: begin
                    if (section == 13)
                        $display("sustained hits: %0d requests in %0d cycles", section_requests, cycle - section_start);
                    if (section != 0)
                        $display("section %0d done in %0d cycles, %0d errors so far", section, cycle - section_start, errors);
                    section_requests = 0;
                    section = word[7:0];
                    section_start = cycle;
                end
                OP_MARKS: begin
                    while (result_index < word[95:64] || sorter_busy)
                        @(negedge clk);
                    name_mark = word[9:0];
                    byte_mark = word[29:16];
                end
                OP_FLUSH_IDLE: begin
                    while (result_index < word[31:0] || sorter_busy)
                        @(negedge clk);
                    repeat (3) @(negedge clk);
                    flush_pulse = 1'b1;
                    @(negedge clk);
                    flush_pulse = 1'b0;
                end
                OP_FLUSH_INSIDE: begin
                    // Wait for the record's keys so far, so the end it arms is known
                    while (result_index < word[31:0])
                        @(negedge clk);
                    flush_pulse = 1'b1;
                    @(negedge clk);
                    flush_pulse = 1'b0;
                end
                OP_RESET: begin
                    while (result_index < word[31:0] || sorter_busy)
                        @(negedge clk);
                    repeat (3) @(negedge clk);
                    rst = 1'b1;
                    repeat (4) @(negedge clk);
                    rst = 1'b0;
                    batch_names = 0;
                    watch_clear;
                end
                default: begin
                end
            endcase
        end
        while ((result_index < counts[1] || sorter_busy) && cycle - last_progress < 5000)
            @(negedge clk);
        $display("section %0d done in %0d cycles, %0d errors so far", section, cycle - section_start, errors);
        if (result_index != counts[1])
            fail("results missing");
        if (remap_index != counts[2])
            fail("remap writes missing");
        if (batch_index != counts[4])
            fail("batches missing");
        $display("reached: %0d name mismatches, %0d spills, %0d deferred inserts, %0d forwarded hits, %0d names forwarded from commit, %0d long compares, %0d blind hits, %0d abandoned names, %0d nospace",
                 seen_mismatch, seen_spill, seen_defer, seen_forward, seen_commit_forward, seen_long_compare, seen_blind_hit, seen_abandon, seen_nospace);
        $display("checked %0d results, %0d remap writes, %0d batches in %0d cycles",
                 result_index, remap_index, batch_index, cycle);
        if (errors == 0)
            $display("PASS");
        else
            $display("FAIL: %0d errors", errors);
        $finish;
    end

    // Count the probe cases that the run reached
    always @(posedge clk) begin
        if (!rst) begin
            seen_mismatch = seen_mismatch + (dut.mismatch_event === 1'b1);
            seen_spill = seen_spill + (dut.spill === 1'b1);
            seen_defer = seen_defer + (dut.vacant === 1'b1 && dut.insert === 1'b0 && dut.nospace === 1'b0);
            seen_forward = seen_forward + (dut.found === 1'b1 && dut.s2_same_name === 1'b1 && dut.s3_decision_insert === 1'b1);
            seen_commit_forward = seen_commit_forward + (dut.s1_valid === 1'b1 && dut.commit_row_hit === 1'b1 && dut.commit_name_same === 1'b1);
            seen_long_compare = seen_long_compare + (dut.long_start === 1'b1);
            seen_blind_hit = seen_blind_hit + (dut.blind_hit === 1'b1);
            seen_abandon = seen_abandon + (dut.abandon === 1'b1);
            seen_nospace = seen_nospace + (dut.nospace === 1'b1);
        end
    end

    // Stop a hung run
    always @(posedge clk) begin
        if (!rst && cycle - last_progress > 20000) begin
            $display("ERROR cycle %0d: no progress for 20000 cycles (result %0d, op %0d)", cycle, result_index, op);
            $display("FAIL: hung");
            $finish;
        end
    end

endmodule
