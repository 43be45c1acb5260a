// Front end unit testbench
`timescale 1ns/1ps

module tb_front;

    reg clk = 1'b0;
    always #0.5 clk = ~clk;

    // Run settings
    string  directory;
    integer seed;
    integer stall_percent;
    integer enable_percent;
    integer batch_percent;
    integer throughput;

    // Random numbers from a seeded generator of our own
    reg [31:0] random_state;

    function automatic [31:0] next_random;
        begin
            random_state = random_state ^ (random_state << 13);
            random_state = random_state ^ (random_state >> 17);
            random_state = random_state ^ (random_state << 5);
            next_random = random_state;
        end
    endfunction

    function automatic chance(input integer percent);
        chance = (next_random() % 100) < percent;
    endfunction

    // Design under test
    reg          rst = 1'b1;
    reg          input_enable = 1'b0;
    reg          tok_tvalid = 1'b0;
    wire         tok_tready;
    reg  [127:0] tok_tdata = 128'd0;
    reg  [15:0]  tok_tkeep = 16'd0;
    reg  [4:0]   tok_tuser = 5'd0;
    reg          tok_tlast = 1'b0;

    wire         beat_valid;
    wire         beat_ready;
    wire [127:0] beat_data;
    wire [15:0]  beat_keep;
    wire [4:0]   beat_user;
    wire         beat_last;

    wire         pev_valid;
    wire         pev_ready;
    wire [3:0]   pev_kind;
    wire [127:0] pev_data;
    wire [15:0]  pev_keep;
    wire         pev_more;
    wire [5:0]   pev_depth;
    wire         token_error_pulse;

    wire         hev_valid;
    wire         hev_ready;
    wire [3:0]   hev_kind;
    wire [127:0] hev_data;
    wire [15:0]  hev_keep;
    wire         hev_more;
    wire [5:0]   hev_depth;
    wire [31:0]  hev_crc32c;
    wire [7:0]   hev_length;

    wire         dreq_valid;
    reg          dreq_ready = 1'b0;
    wire [1:0]   dreq_kind;
    wire [127:0] dreq_data;
    wire [15:0]  dreq_keep;
    wire         dreq_last;
    wire [31:0]  dreq_crc;
    wire [7:0]   dreq_length;

    reg          dres_valid = 1'b0;
    wire         dres_ready;
    reg  [9:0]   dres_id = 10'd0;
    reg          dres_nospace = 1'b0;
    reg          dres_batch = 1'b0;

    wire         mev_valid;
    reg          mev_ready = 1'b0;
    wire [3:0]   mev_kind;
    wire [127:0] mev_data;
    wire [15:0]  mev_keep;
    wire         mev_more;
    wire [5:0]   mev_depth;
    wire [31:0]  mev_crc32c;
    wire [7:0]   mev_length;
    wire [9:0]   mev_id;

    vse_tok_in tok_in (
        .clk          (clk),
        .rst          (rst),
        .scan_en      (1'b0),
        .rst_n_sync   (~rst),
        .input_enable (input_enable),
        .tok_tvalid   (tok_tvalid),
        .tok_tready   (tok_tready),
        .tok_tdata    (tok_tdata),
        .tok_tkeep    (tok_tkeep),
        .tok_tuser    (tok_tuser),
        .tok_tlast    (tok_tlast),
        .beat_valid   (beat_valid),
        .beat_ready   (beat_ready),
        .beat_data    (beat_data),
        .beat_keep    (beat_keep),
        .beat_user    (beat_user),
        .beat_last    (beat_last)
    );

    vse_parser parser (
        .clk               (clk),
        .rst               (rst),
        .scan_en           (1'b0),
        .beat_valid        (beat_valid),
        .beat_ready        (beat_ready),
        .beat_data         (beat_data),
        .beat_keep         (beat_keep),
        .beat_user         (beat_user),
        .beat_last         (beat_last),
        .pev_valid         (pev_valid),
        .pev_ready         (pev_ready),
        .pev_kind          (pev_kind),
        .pev_data          (pev_data),
        .pev_keep          (pev_keep),
        .pev_more          (pev_more),
        .pev_depth         (pev_depth),
        .token_error_pulse (token_error_pulse)
    );

    vse_name_hash name_hash (
        .clk         (clk),
        .rst         (rst),
        .scan_en     (1'b0),
        .pev_valid   (pev_valid),
        .pev_ready   (pev_ready),
        .pev_kind    (pev_kind),
        .pev_data    (pev_data),
        .pev_keep    (pev_keep),
        .pev_more    (pev_more),
        .pev_depth   (pev_depth),
        .hev_valid   (hev_valid),
        .hev_ready   (hev_ready),
        .hev_kind    (hev_kind),
        .hev_data    (hev_data),
        .hev_keep    (hev_keep),
        .hev_more    (hev_more),
        .hev_depth   (hev_depth),
        .hev_crc32c  (hev_crc32c),
        .hev_length  (hev_length),
        .dreq_valid  (dreq_valid),
        .dreq_ready  (dreq_ready),
        .dreq_kind   (dreq_kind),
        .dreq_data   (dreq_data),
        .dreq_keep   (dreq_keep),
        .dreq_last   (dreq_last),
        .dreq_crc    (dreq_crc),
        .dreq_length (dreq_length)
    );

    vse_value_delay value_delay (
        .clk          (clk),
        .rst          (rst),
        .scan_en      (1'b0),
        .hev_valid    (hev_valid),
        .hev_ready    (hev_ready),
        .hev_kind     (hev_kind),
        .hev_data     (hev_data),
        .hev_keep     (hev_keep),
        .hev_more     (hev_more),
        .hev_depth    (hev_depth),
        .hev_crc32c   (hev_crc32c),
        .hev_length   (hev_length),
        .dres_valid   (dres_valid),
        .dres_ready   (dres_ready),
        .dres_id      (dres_id),
        .dres_nospace (dres_nospace),
        .dres_batch   (dres_batch),
        .mev_valid    (mev_valid),
        .mev_ready    (mev_ready),
        .mev_kind     (mev_kind),
        .mev_data     (mev_data),
        .mev_keep     (mev_keep),
        .mev_more     (mev_more),
        .mev_depth    (mev_depth),
        .mev_crc32c   (mev_crc32c),
        .mev_length   (mev_length),
        .mev_id       (mev_id)
    );

    // Log files
    integer pev_file;
    integer hev_file;
    integer dreq_file;
    integer dres_file;
    integer mev_file;
    integer note_file;

    task automatic mark_all(input string text);
        begin
            $fdisplay(pev_file, "%s", text);
            $fdisplay(hev_file, "%s", text);
            $fdisplay(dreq_file, "%s", text);
            $fdisplay(dres_file, "%s", text);
            $fdisplay(mev_file, "%s", text);
            $fdisplay(note_file, "%s", text);
        end
    endtask

    // Log every transfer between the units
    integer cycle = 0;
    integer ready_violations = 0;
    integer stall_cycles = 0;
    integer accepted = 0;
    integer first_accept = -1;
    integer last_accept = -1;

    always @(posedge clk) begin
        cycle <= cycle + 1;
        if (!rst) begin
            if (pev_valid && pev_ready)
                $fdisplay(pev_file, "P %h %h %h %h %h", pev_kind, pev_data, pev_keep, pev_more, pev_depth);
            if (hev_valid && hev_ready)
                $fdisplay(hev_file, "H %h %h %h %h %h %h %h", hev_kind, hev_data, hev_keep, hev_more, hev_depth,
                          hev_crc32c, hev_length);
            if (dreq_valid && dreq_ready)
                $fdisplay(dreq_file, "Q %h %h %h %h %h %h", dreq_kind, dreq_data, dreq_keep, dreq_last, dreq_crc,
                          dreq_length);
            if (dres_valid && dres_ready)
                $fdisplay(dres_file, "S %h %h %h", dres_id, dres_nospace, dres_batch);
            if (mev_valid && mev_ready)
                $fdisplay(mev_file, "M %h %h %h %h %h %h %h %h", mev_kind, mev_data, mev_keep, mev_more, mev_depth,
                          mev_crc32c, mev_length, mev_id);
            if (token_error_pulse)
                $fdisplay(note_file, "T");
        end
        if (tok_tvalid && tok_tready) begin
            accepted <= accepted + 1;
            if (first_accept < 0)
                first_accept <= cycle;
            last_accept <= cycle;
        end
        if (tok_tvalid && !tok_tready && input_enable && !rst && first_accept >= 0)
            stall_cycles <= stall_cycles + 1;
    end

    // Ready must stay low from the cycle after the input is disabled, and in reset
    reg enable_before = 1'b0;

    always @(posedge clk)
        enable_before <= input_enable;

    always @(negedge clk) begin
        if (tok_tready && (!enable_before || rst))
            ready_violations = ready_violations + 1;
    end

    // Check that a sender holds valid and payload until the transfer
    reg          mev_pending = 1'b0;
    reg  [3:0]   mev_kind_held;
    reg          hev_pending = 1'b0;
    reg  [3:0]   hev_kind_held;
    integer      protocol_errors = 0;

    always @(posedge clk) begin
        if (rst) begin
            mev_pending <= 1'b0;
            hev_pending <= 1'b0;
        end else begin
            if (mev_pending && (!mev_valid || mev_kind != mev_kind_held))
                protocol_errors = protocol_errors + 1;
            mev_pending <= mev_valid && !mev_ready;
            mev_kind_held <= mev_kind;
            if (hev_pending && (!hev_valid || hev_kind != hev_kind_held))
                protocol_errors = protocol_errors + 1;
            hev_pending <= hev_valid && !hev_ready;
            hev_kind_held <= hev_kind;
        end
    end

    // Stand-in dictionary
    localparam QUEUE = 64;
    reg  [9:0]  queue_id [0:QUEUE - 1];
    reg         queue_nospace [0:QUEUE - 1];
    reg         queue_batch [0:QUEUE - 1];
    integer     queue_due [0:QUEUE - 1];
    integer     queue_head = 0;
    integer     queue_tail = 0;
    integer     names = 0;
    reg         armed = 1'b0;
    reg         between = 1'b1;
    reg  [7:0]  first_byte;
    reg         name_started = 1'b0;
    integer     id_table [longint];
    reg         stimulus_done = 1'b0;

    task automatic queue_result(input [9:0] id, input nospace, input batch);
        integer delay;
        begin
            delay = 3 + (next_random() % 4);
            queue_id[queue_tail % QUEUE] = id;
            queue_nospace[queue_tail % QUEUE] = nospace;
            queue_batch[queue_tail % QUEUE] = batch;
            queue_due[queue_tail % QUEUE] = cycle + delay;
            queue_tail = queue_tail + 1;
        end
    endtask

    task automatic dictionary_request;
        longint name_key;
        begin
            case (dreq_kind)
                2'd0: begin
                    if (!name_started)
                        first_byte = dreq_data[7:0];
                    name_started = !dreq_last;
                    if (dreq_last) begin
                        name_key = {24'd0, dreq_length, dreq_crc};
                        if (first_byte == 8'h7E) begin
                            queue_result(10'd0, 1'b1, 1'b0);
                            armed = 1'b1;
                        end else if (id_table.exists(name_key)) begin
                            queue_result(id_table[name_key][9:0], 1'b0, 1'b0);
                        end else begin
                            id_table[name_key] = names;
                            queue_result(names[9:0], 1'b0, 1'b0);
                            names = names + 1;
                        end
                    end
                end
                2'd1: begin
                    between = 1'b0;
                    name_started = 1'b0;
                    queue_result(10'd0, 1'b0, 1'b0);
                end
                default: begin
                    between = 1'b1;
                    name_started = 1'b0;
                    queue_result(10'd0, 1'b0, 1'b0);
                    if (armed || dreq_kind == 2'd3) begin
                        queue_result(10'd0, 1'b0, 1'b1);
                        armed = 1'b0;
                    end
                end
            endcase
        end
    endtask

    always @(posedge clk) begin
        if (rst) begin
            queue_head = 0;
            queue_tail = 0;
            armed = 1'b0;
            between = 1'b1;
            name_started = 1'b0;
            dres_valid <= 1'b0;
            dreq_ready <= 1'b0;
            mev_ready <= 1'b0;
        end else begin
            if (dreq_valid && dreq_ready)
                dictionary_request();
            if (dres_valid && dres_ready)
                queue_head = queue_head + 1;

            // Arm a batch end between records now and then, as a flush write would
            if (between && !stimulus_done && batch_percent > 0 && chance(batch_percent) && queue_tail - queue_head < QUEUE - 4)
                queue_result(10'd0, 1'b0, 1'b1);

            if (queue_head != queue_tail && queue_due[queue_head % QUEUE] <= cycle + 1) begin
                dres_valid <= 1'b1;
                dres_id <= queue_id[queue_head % QUEUE];
                dres_nospace <= queue_nospace[queue_head % QUEUE];
                dres_batch <= queue_batch[queue_head % QUEUE];
            end else begin
                dres_valid <= 1'b0;
            end
            dreq_ready <= throughput ? 1'b1 : !chance(stall_percent);
            mev_ready <= throughput ? 1'b1 : !chance(stall_percent);
        end
    end

    // Drive the token stream
    integer stimulus;
    integer status;
    string  command;
    integer gap;
    integer reset_cycles;
    reg [4:0]   user_value;
    reg         last_value;
    reg [15:0]  keep_value;
    reg [127:0] data_value;

    initial begin
        if (!$value$plusargs("dir=%s", directory))
            directory = ".";
        if (!$value$plusargs("seed=%d", seed))
            seed = 1;
        if (!$value$plusargs("stall=%d", stall_percent))
            stall_percent = 20;
        if (!$value$plusargs("enable=%d", enable_percent))
            enable_percent = 0;
        if (!$value$plusargs("batch=%d", batch_percent))
            batch_percent = 0;
        if (!$value$plusargs("throughput=%d", throughput))
            throughput = 0;
        random_state = 32'h9E3779B9 ^ seed;

        pev_file = $fopen({directory, "/pev.log"}, "w");
        hev_file = $fopen({directory, "/hev.log"}, "w");
        dreq_file = $fopen({directory, "/dreq.log"}, "w");
        dres_file = $fopen({directory, "/dres.log"}, "w");
        mev_file = $fopen({directory, "/mev.log"}, "w");
        note_file = $fopen({directory, "/notes.log"}, "w");
        stimulus = $fopen({directory, "/stimulus.txt"}, "r");
        if (stimulus == 0) begin
            $display("tb_front: cannot open %s/stimulus.txt", directory);
            $finish;
        end

        repeat (5) @(posedge clk);
        rst = 1'b0;

        // Change the inputs at falling edges, so that each rising edge sees them settled
        @(negedge clk);
        while (!$feof(stimulus)) begin
            status = $fscanf(stimulus, "%s", command);
            if (status != 1)
                break;
            if (command == "R") begin
                status = $fscanf(stimulus, "%d", reset_cycles);
                rst = 1'b1;
                tok_tvalid = 1'b0;
                mark_all("RESET");
                repeat (reset_cycles) @(negedge clk);
                rst = 1'b0;
            end else if (command == "B") begin
                status = $fscanf(stimulus, "%d %h %h %h %h", gap, user_value, last_value, keep_value, data_value);
                if (!throughput)
                    repeat (gap) @(negedge clk);
                tok_tvalid = 1'b1;
                tok_tuser = user_value;
                tok_tlast = last_value;
                tok_tkeep = keep_value;
                tok_tdata = data_value;
                while (!tok_tready)
                    @(negedge clk);
                @(negedge clk);
                tok_tvalid = 1'b0;
            end
        end

        // Drain the pipeline
        stimulus_done = 1'b1;
        repeat (400) @(posedge clk);
        $fdisplay(note_file, "ACCEPTED %0d", accepted);
        $fdisplay(note_file, "SPAN %0d", last_accept - first_accept + 1);
        $fdisplay(note_file, "STALLS %0d", stall_cycles);
        $fdisplay(note_file, "READY_VIOLATIONS %0d", ready_violations);
        $fdisplay(note_file, "PROTOCOL_ERRORS %0d", protocol_errors);
        $fdisplay(note_file, "RESULTS_LEFT %0d", queue_tail - queue_head);
        $fclose(pev_file);
        $fclose(hev_file);
        $fclose(dreq_file);
        $fclose(dres_file);
        $fclose(mev_file);
        $fclose(note_file);
        $finish;
    end

    // Toggle the input enable, as the dictionary clear does
    always @(posedge clk) begin
        if (!rst && enable_percent > 0 && chance(5))
            input_enable <= !chance(enable_percent);
        else if (enable_percent == 0 && !rst && cycle > 8)
            input_enable <= 1'b1;
    end

endmodule
