// Dictionary sort unit testbench
`timescale 1ns/10ps

module tb_dict_sort;

    parameter NAME_LATENCY = 3;
    parameter CASE_DIR = "build/unit_sort/cases";

    reg          clk;
    reg          rst;
    reg          batch_ready;
    wire         batch_done;
    wire         batch_busy;
    reg  [9:0]   dict_names;
    reg          id_wide;
    reg          remap_we;
    reg  [9:0]   remap_id;
    reg  [12:0]  remap_pointer;
    reg  [7:0]   remap_length;
    wire [3:0]   sort_stack_ce;
    wire         sort_stack_we;
    wire [6:0]   sort_stack_addr;
    wire [63:0]  sort_stack_wdata;
    wire [255:0] sort_stack_rdata;
    wire         sort_name_read;
    wire [12:0]  sort_name_pointer;
    reg  [127:0] sort_name_window;
    reg          sort_name_window_valid;
    wire         meta_valid;
    reg          meta_ready;
    wire [127:0] meta_data;
    wire [15:0]  meta_keep;
    wire         meta_last;

    vse_dict_sort dut (
        .clk                    (clk),
        .rst                    (rst),
        .batch_ready            (batch_ready),
        .batch_done             (batch_done),
        .batch_busy             (batch_busy),
        .dict_names             (dict_names),
        .id_wide                (id_wide),
        .remap_we               (remap_we),
        .remap_id               (remap_id),
        .remap_pointer          (remap_pointer),
        .remap_length           (remap_length),
        .sort_stack_ce          (sort_stack_ce),
        .sort_stack_we          (sort_stack_we),
        .sort_stack_addr        (sort_stack_addr),
        .sort_stack_wdata       (sort_stack_wdata),
        .sort_stack_rdata       (sort_stack_rdata),
        .sort_name_read         (sort_name_read),
        .sort_name_pointer      (sort_name_pointer),
        .sort_name_window       (sort_name_window),
        .sort_name_window_valid (sort_name_window_valid),
        .meta_valid             (meta_valid),
        .meta_ready             (meta_ready),
        .meta_data              (meta_data),
        .meta_keep              (meta_keep),
        .meta_last              (meta_last)
    );

    // Object stack banks
    genvar b;
    generate
        for (b = 0; b < 4; b = b + 1) begin : stack
            vse_sram_128x64 bank (
                .clk   (clk),
                .ce    (sort_stack_ce[b]),
                .we    (sort_stack_we),
                .addr  (sort_stack_addr),
                .wdata (sort_stack_wdata),
                .rdata (sort_stack_rdata[64*b+63:64*b])
            );
        end
    endgenerate

    // Name store read port with a fixed latency
    reg  [7:0]  store [0:8191];
    reg  [12:0] name_pipe_pointer [1:NAME_LATENCY];
    reg         name_pipe_valid [1:NAME_LATENCY];
    integer     k;

    always @(posedge clk) begin
        name_pipe_valid[1] <= sort_name_read;
        name_pipe_pointer[1] <= sort_name_pointer;
        for (k = 2; k <= NAME_LATENCY; k = k + 1) begin
            name_pipe_valid[k] <= name_pipe_valid[k-1];
            name_pipe_pointer[k] <= name_pipe_pointer[k-1];
        end
    end

    always @(*) begin
        sort_name_window_valid = name_pipe_valid[NAME_LATENCY] === 1'b1;
        sort_name_window = {128{1'bx}};
        if (sort_name_window_valid)
            for (k = 0; k < 16; k = k + 1)
                sort_name_window[8*k +: 8] = store[(name_pipe_pointer[NAME_LATENCY] + k) % 8192];
    end

    initial clk = 1'b0;
    always #0.5 clk = ~clk;

    // Case data
    reg  [31:0] table_word [0:255];
    reg  [31:0] remap_word [0:767];
    reg  [11:0] final_word [0:767];
    reg  [7:0]  frame [0:262143];
    reg  [8*256-1:0] path;

    integer case_count;
    integer case_index;
    integer names;
    integer wide;
    integer ready_percent;
    integer frame_length;
    integer errors;
    integer case_errors;
    integer received;
    integer beats;
    integer cycle;
    integer start_cycle;
    integer first_beat_cycle;
    integer done_cycle;
    integer done_pulses;
    integer seed;
    integer i;
    integer row;
    reg     got_last;
    reg     corrupt;
    reg     in_batch;
    reg     held_valid;
    reg [127:0] held_data;
    reg [15:0]  held_keep;
    reg         held_last;
    reg [31:0]  word;

    always @(posedge clk)
        cycle <= cycle + 1;

    // Random backpressure
    always @(negedge clk)
        meta_ready <= ($unsigned($random(seed)) % 100) < ready_percent;

    // Check every beat against the expected frame
    always @(posedge clk) begin
        if (!rst) begin
            if (held_valid && !(meta_valid === 1'b1 && meta_data === held_data && meta_keep === held_keep && meta_last === held_last)) begin
                $display("ERROR case %0d: beat changed or dropped while not ready", case_index);
                case_errors = case_errors + 1;
            end
            held_valid <= meta_valid === 1'b1 && meta_ready !== 1'b1;
            held_data <= meta_data;
            held_keep <= meta_keep;
            held_last <= meta_last;
            if (meta_valid !== 1'b0 && meta_valid !== 1'b1) begin
                $display("ERROR case %0d: meta_valid unknown", case_index);
                case_errors = case_errors + 1;
            end
            if (meta_valid === 1'b1 && meta_ready === 1'b1) begin
                if (!in_batch || got_last) begin
                    $display("ERROR case %0d: beat outside the frame", case_index);
                    case_errors = case_errors + 1;
                end
                if (first_beat_cycle < 0)
                    first_beat_cycle = cycle;
                beats = beats + 1;
                for (k = 0; k < 16; k = k + 1) begin
                    if (received + k < frame_length) begin
                        if (meta_keep[k] !== 1'b1 || meta_data[8*k +: 8] !== frame[received + k]) begin
                            if (case_errors < 10)
                                $display("ERROR case %0d: frame byte %0d is %h keep %b, expected %h",
                                         case_index, received + k, meta_data[8*k +: 8], meta_keep[k], frame[received + k]);
                            case_errors = case_errors + 1;
                        end
                    end else if (meta_keep[k] !== 1'b0) begin
                        $display("ERROR case %0d: keep set past the frame end at byte %0d", case_index, received + k);
                        case_errors = case_errors + 1;
                    end
                end
                if ((received + 16 >= frame_length) !== meta_last) begin
                    $display("ERROR case %0d: meta_last %b at byte %0d of %0d", case_index, meta_last, received, frame_length);
                    case_errors = case_errors + 1;
                end
                if (meta_last === 1'b1)
                    got_last = 1'b1;
                received = received + 16;
            end
            if (batch_done === 1'b1) begin
                done_pulses = done_pulses + 1;
                if (!got_last) begin
                    $display("ERROR case %0d: batch_done before the last beat", case_index);
                    case_errors = case_errors + 1;
                end
            end
            if (batch_busy !== 1'b1 && (sort_stack_ce !== 4'd0 || sort_name_read !== 1'b0)) begin
                $display("ERROR case %0d: stack or name store used while not busy", case_index);
                case_errors = case_errors + 1;
            end
        end
    end

    // Write the remap words as the dictionary does
    task load_dictionary;
        begin
            for (i = 0; i < names; i = i + 1) begin
                @(negedge clk);
                if (($unsigned($random(seed)) % 4) == 0) begin
                    remap_we = 1'b0;
                    @(negedge clk);
                end
                remap_we = 1'b1;
                remap_id = i;
                remap_pointer = remap_word[i][12:0];
                remap_length = remap_word[i][20:13];
            end
            @(negedge clk);
            remap_we = 1'b0;
            remap_id = 10'bx;
            remap_pointer = 13'bx;
            remap_length = 8'bx;
        end
    endtask

    // Run one batch end and collect its frame
    task run_batch;
        begin
            received = 0;
            beats = 0;
            got_last = 1'b0;
            done_pulses = 0;
            first_beat_cycle = -1;
            case_errors = 0;
            repeat (3) @(negedge clk);
            dict_names = names;
            id_wide = wide;
            batch_ready = 1'b1;
            in_batch = 1'b1;
            @(posedge clk);
            start_cycle = cycle;
            @(negedge clk);
            dict_names = 10'bx;
            id_wide = 1'bx;
            if (batch_busy !== 1'b1) begin
                $display("ERROR case %0d: batch_busy low after batch_ready", case_index);
                case_errors = case_errors + 1;
            end
            while (batch_done !== 1'b1) begin
                @(negedge clk);
                if (cycle - start_cycle > 2000000) begin
                    $display("ERROR case %0d: no batch_done", case_index);
                    $finish;
                end
            end
            done_cycle = cycle;
            @(negedge clk);
            batch_ready = 1'b0;
            if (batch_done !== 1'b0) begin
                $display("ERROR case %0d: batch_done longer than one cycle", case_index);
                case_errors = case_errors + 1;
            end
            repeat (4) @(negedge clk);
            in_batch = 1'b0;
            if (batch_busy !== 1'b0) begin
                $display("ERROR case %0d: batch_busy high after batch_done", case_index);
                case_errors = case_errors + 1;
            end
            if (done_pulses != 1) begin
                $display("ERROR case %0d: %0d batch_done pulses", case_index, done_pulses);
                case_errors = case_errors + 1;
            end
            if (received < frame_length || !got_last) begin
                $display("ERROR case %0d: frame ended after %0d of %0d bytes", case_index, received, frame_length);
                case_errors = case_errors + 1;
            end
        end
    endtask

    // Check every remap word after the sort
    task check_remap;
        begin
            for (i = 0; i < names; i = i + 1) begin
                row = i / 4;
                case (i % 4)
                    0: word = dut.remap_bank[0].bank.macro.mem[row];
                    1: word = dut.remap_bank[1].bank.macro.mem[row];
                    2: word = dut.remap_bank[2].bank.macro.mem[row];
                    default: word = dut.remap_bank[3].bank.macro.mem[row];
                endcase
                if (word[20:0] !== remap_word[i][20:0] || word[30:21] !== final_word[i][9:0]) begin
                    if (case_errors < 10)
                        $display("ERROR case %0d: remap word %0d is %h, expected final ID %0d", case_index, i, word, final_word[i]);
                    case_errors = case_errors + 1;
                end
            end
        end
    endtask

    initial begin
        if (!$value$plusargs("seed=%d", seed))
            seed = 1;
        corrupt = $test$plusargs("corrupt");
        errors = 0;
        cycle = 0;
        case_index = 0;
        ready_percent = 100;
        in_batch = 1'b0;
        held_valid = 1'b0;
        rst = 1'b1;
        batch_ready = 1'b0;
        remap_we = 1'b0;
        dict_names = 10'd0;
        id_wide = 1'b0;
        for (k = 1; k <= NAME_LATENCY; k = k + 1)
            name_pipe_valid[k] = 1'b0;
        $sformat(path, "%0s/cases.hex", CASE_DIR);
        $readmemh(path, table_word, 0, 0);
        $readmemh(path, table_word, 0, 4 * table_word[0]);
        case_count = table_word[0];
        $display("dictionary sort bench: %0d cases, name store latency %0d", case_count, NAME_LATENCY);
        repeat (5) @(negedge clk);
        rst = 1'b0;

        for (case_index = 0; case_index < case_count; case_index = case_index + 1) begin
            names = table_word[1 + 4 * case_index];
            wide = table_word[2 + 4 * case_index];
            ready_percent = table_word[3 + 4 * case_index];
            frame_length = table_word[4 + 4 * case_index];
            $sformat(path, "%0s/case%02d_store.hex", CASE_DIR, case_index);
            $readmemh(path, store);
            $sformat(path, "%0s/case%02d_remap.hex", CASE_DIR, case_index);
            $readmemh(path, remap_word, 0, names > 0 ? names - 1 : 0);
            $sformat(path, "%0s/case%02d_final.hex", CASE_DIR, case_index);
            $readmemh(path, final_word, 0, names > 0 ? names - 1 : 0);
            $sformat(path, "%0s/case%02d_frame.hex", CASE_DIR, case_index);
            $readmemh(path, frame, 0, frame_length - 1);
            if (corrupt && case_index == case_count - 1)
                frame[frame_length / 2] = frame[frame_length / 2] ^ 8'h01;

            load_dictionary;
            run_batch;
            check_remap;
            $display("case %2d: N=%3d ready %3d%%  sort %6d cycles  batch %6d cycles  %6d beats  %s",
                     case_index, names, ready_percent, first_beat_cycle - start_cycle,
                     done_cycle - start_cycle, beats, case_errors == 0 ? "pass" : "FAIL");
            errors = errors + case_errors;
        end

        if (errors == 0)
            $display("PASS: %0d cases", case_count);
        else
            $display("FAIL: %0d errors", errors);
        $finish;
    end

endmodule
