// Register unit testbench
`timescale 1ns/1ps

module tb_regs;

    parameter SCHEMA_ENTRIES = 16;

    // Clocks of unrelated periods, so that the phase walks
    reg clk = 1'b0;
    reg pclk = 1'b0;
    always #0.503 clk = ~clk;
    always #5 pclk = ~pclk;

    // Resets as the top builds them
    reg  rst_n = 1'b0;
    reg  presetn = 1'b0;
    wire rst_n_sync;
    wire rst;
    wire presetn_sync;
    wire prst;

    vse_reset_sync core_reset (
        .clk        (clk),
        .rst_n      (rst_n),
        .test_mode  (1'b0),
        .rst_n_sync (rst_n_sync),
        .rst        (rst)
    );

    vse_reset_sync apb_reset (
        .clk        (pclk),
        .rst_n      (presetn),
        .test_mode  (1'b0),
        .rst_n_sync (presetn_sync),
        .rst        (prst)
    );

    // Design under test
    reg         apb_psel = 1'b0;
    reg         apb_penable = 1'b0;
    reg         apb_pwrite = 1'b0;
    reg  [11:0] apb_paddr = 12'd0;
    reg  [31:0] apb_pwdata = 32'd0;
    wire [31:0] apb_prdata;
    wire        apb_pready;
    wire        apb_pslverr;

    reg         record_pulse = 1'b0;
    reg         drop_pulse = 1'b0;
    reg         batch_pulse = 1'b0;
    reg         token_error_pulse = 1'b0;
    reg         batch_busy = 1'b0;
    reg         id_wide = 1'b0;
    reg         clearing = 1'b0;
    reg  [9:0]  dict_names = 10'd0;
    reg  [13:0] dict_bytes = 14'd0;
    wire [9:0]  name_mark;
    wire [13:0] byte_mark;
    wire        flush_pulse;
    wire        schema_we;
    wire [5:0]  schema_index;
    wire        schema_word;
    wire [31:0] schema_wdata;
    wire [5:0]  schema_rd_index;
    wire        schema_rd_word;
    reg  [31:0] schema_rd_data;

    vse_apb_regs #(
        .SCHEMA_ENTRIES (SCHEMA_ENTRIES)
    ) regs (
        .pclk              (pclk),
        .prst              (prst),
        .presetn_sync      (presetn_sync),
        .apb_psel          (apb_psel),
        .apb_penable       (apb_penable),
        .apb_pwrite        (apb_pwrite),
        .apb_paddr         (apb_paddr),
        .apb_pwdata        (apb_pwdata),
        .apb_prdata        (apb_prdata),
        .apb_pready        (apb_pready),
        .apb_pslverr       (apb_pslverr),
        .clk               (clk),
        .rst               (rst),
        .record_pulse      (record_pulse),
        .drop_pulse        (drop_pulse),
        .batch_pulse       (batch_pulse),
        .token_error_pulse (token_error_pulse),
        .batch_busy        (batch_busy),
        .id_wide           (id_wide),
        .clearing          (clearing),
        .dict_names        (dict_names),
        .dict_bytes        (dict_bytes),
        .name_mark         (name_mark),
        .byte_mark         (byte_mark),
        .flush_pulse       (flush_pulse),
        .schema_we         (schema_we),
        .schema_index      (schema_index),
        .schema_word       (schema_word),
        .schema_wdata      (schema_wdata),
        .schema_rd_index   (schema_rd_index),
        .schema_rd_word    (schema_rd_word),
        .schema_rd_data    (schema_rd_data)
    );

    integer failures = 0;
    integer checks = 0;

    task automatic expect_value(input string what, input [31:0] got, input [31:0] want);
        begin
            checks = checks + 1;
            if (got !== want) begin
                failures = failures + 1;
                $display("regs: FAIL %s: got %h, expected %h", what, got, want);
            end
        end
    endtask

    // Stand-in schema table, read one cycle after the index
    reg [31:0] schema_table [0:127];
    integer    schema_writes = 0;
    integer    schema_bad_writes = 0;

    always @(posedge clk) begin
        if (schema_we) begin
            schema_table[{schema_index, schema_word}] <= schema_wdata;
            schema_writes = schema_writes + 1;
            if (schema_index >= SCHEMA_ENTRIES || rst)
                schema_bad_writes = schema_bad_writes + 1;
        end
        schema_rd_data <= schema_table[{schema_rd_index, schema_rd_word}];
    end

    // Watch the core side outputs
    integer flushes = 0;
    integer long_flushes = 0;
    integer mark_changes = 0;
    reg     flush_last = 1'b0;
    reg [9:0] mark_last = 10'd0;

    always @(posedge clk) begin
        if (flush_pulse)
            flushes = flushes + 1;
        if (flush_pulse && flush_last)
            long_flushes = long_flushes + 1;
        flush_last <= flush_pulse;
        if (!rst && name_mark !== mark_last)
            mark_changes = mark_changes + 1;
        mark_last <= name_mark;
    end

    // Ready must be low while the APB reset is asserted
    integer ready_in_reset = 0;

    always @(presetn or apb_pready) begin
        #0.001;
        if (!presetn && apb_pready)
            ready_in_reset = ready_in_reset + 1;
    end

    // One APB access. It ends early when the APB reset asserts, as the
    // master's would. Completion is judged at the falling edge before the
    // rising edge that takes the transfer.
    task automatic apb(input write, input [11:0] address, input [31:0] wdata,
                       output [31:0] rdata, output error, output done);
        integer waited;
        begin
            done = 1'b0;
            error = 1'b0;
            rdata = 32'd0;
            @(posedge pclk);
            #0.1;
            apb_psel = 1'b1;
            apb_penable = 1'b0;
            apb_pwrite = write;
            apb_paddr = address;
            apb_pwdata = wdata;
            @(posedge pclk);
            #0.1;
            apb_penable = 1'b1;
            waited = 0;
            while (!done && waited < 200 && presetn) begin
                @(negedge pclk);
                if (apb_pready) begin
                    rdata = apb_prdata;
                    error = apb_pslverr;
                    @(posedge pclk);
                    done = presetn;
                end
                waited = waited + 1;
            end
            if (!done && presetn) begin
                failures = failures + 1;
                $display("regs: FAIL access to %h never completed", address);
            end
            #0.1;
            apb_psel = 1'b0;
            apb_penable = 1'b0;
        end
    endtask

    reg [31:0] read_data;
    reg        read_error;
    reg        read_done;

    task automatic write_ok(input [11:0] address, input [31:0] wdata);
        begin
            apb(1'b1, address, wdata, read_data, read_error, read_done);
            expect_value($sformatf("write %h error", address), {31'd0, read_error}, 32'd0);
        end
    endtask

    task automatic read_expect(input [11:0] address, input [31:0] want);
        begin
            apb(1'b0, address, 32'd0, read_data, read_error, read_done);
            expect_value($sformatf("read %h error", address), {31'd0, read_error}, 32'd0);
            expect_value($sformatf("read %h", address), read_data, want);
        end
    endtask

    task automatic access_error(input write, input [11:0] address);
        begin
            apb(write, address, 32'hFFFF_FFFF, read_data, read_error, read_done);
            expect_value($sformatf("%s %h error", write ? "write" : "read", address), {31'd0, read_error}, 32'd1);
        end
    endtask

    task automatic pulse(input integer which, input integer count);
        integer i;
        begin
            for (i = 0; i < count; i = i + 1) begin
                @(posedge clk);
                #0.05;
                case (which)
                    0: record_pulse = 1'b1;
                    1: drop_pulse = 1'b1;
                    2: batch_pulse = 1'b1;
                    default: token_error_pulse = 1'b1;
                endcase
                @(posedge clk);
                #0.05;
                record_pulse = 1'b0;
                drop_pulse = 1'b0;
                batch_pulse = 1'b0;
                token_error_pulse = 1'b0;
            end
        end
    endtask

    task automatic reset_core(input real length);
        begin
            rst_n = 1'b0;
            #(length);
            rst_n = 1'b1;
        end
    endtask

    task automatic reset_apb(input real length);
        begin
            presetn = 1'b0;
            #(length);
            presetn = 1'b1;
        end
    endtask

    integer i;
    integer step;
    integer flushes_before;
    integer writes_before;
    integer marks_before;
    reg [9:0] mark_before;
    reg       outcome_error;
    reg       outcome_done;
    reg [31:0] outcome_data;
    integer   errors_seen;
    integer   successes_seen;

    initial begin
        #3;
        rst_n = 1'b0;
        presetn = 1'b0;
        #40;
        rst_n = 1'b1;
        presetn = 1'b1;
        #30;

        $display("regs: identifier and reset values");
        read_expect(12'h000, 32'h5653_4501);
        write_ok(12'h000, 32'h1234_5678);
        read_expect(12'h000, 32'h5653_4501);
        read_expect(12'h004, 32'd0);
        read_expect(12'h008, 32'd0);
        read_expect(12'h00C, 32'd640);
        read_expect(12'h010, 32'd7168);
        read_expect(12'h014, 32'd0);
        read_expect(12'h018, 32'd0);
        read_expect(12'h01C, 32'd0);
        read_expect(12'h020, 32'd0);
        read_expect(12'h024, 32'd0);

        $display("regs: status inputs");
        batch_busy = 1'b1;
        clearing = 1'b1;
        read_expect(12'h008, 32'd5);
        batch_busy = 1'b0;
        clearing = 1'b0;
        id_wide = 1'b1;
        read_expect(12'h008, 32'd2);
        dict_names = 10'd767;
        dict_bytes = 14'd8191;
        read_expect(12'h020, {2'd0, 14'd8191, 6'd0, 10'd767});

        $display("regs: high-water marks");
        write_ok(12'h00C, 32'hFFFF_FC00 | 32'd300);
        read_expect(12'h00C, 32'd300);
        write_ok(12'h00C, 32'd0);
        read_expect(12'h00C, 32'd0);
        expect_value("name_mark port", {22'd0, name_mark}, 32'd0);
        write_ok(12'h010, 32'hFFFF_C000 | 32'd8192);
        read_expect(12'h010, 32'd8192);
        expect_value("byte_mark port", {18'd0, byte_mark}, 32'd8192);

        $display("regs: flush command");
        flushes_before = flushes;
        write_ok(12'h004, 32'd0);
        write_ok(12'h004, 32'd1);
        write_ok(12'h004, 32'd3);
        expect_value("flush pulses", flushes - flushes_before, 32'd2);
        expect_value("flush pulses longer than a cycle", long_flushes, 32'd0);

        $display("regs: counters");
        pulse(0, 5);
        pulse(1, 3);
        pulse(2, 2);
        pulse(3, 7);
        read_expect(12'h014, 32'd5);
        read_expect(12'h018, 32'd3);
        read_expect(12'h01C, 32'd2);
        read_expect(12'h024, 32'd7);

        $display("regs: read-only registers ignore writes");
        write_ok(12'h008, 32'hFFFF_FFFF);
        write_ok(12'h014, 32'hFFFF_FFFF);
        write_ok(12'h018, 32'hFFFF_FFFF);
        write_ok(12'h01C, 32'hFFFF_FFFF);
        write_ok(12'h020, 32'hFFFF_FFFF);
        write_ok(12'h024, 32'hFFFF_FFFF);
        read_expect(12'h014, 32'd5);
        read_expect(12'h018, 32'd3);
        read_expect(12'h01C, 32'd2);
        read_expect(12'h024, 32'd7);
        read_expect(12'h008, 32'd2);

        $display("regs: schema table of %0d entries", SCHEMA_ENTRIES);
        writes_before = schema_writes;
        for (i = 0; i < SCHEMA_ENTRIES; i = i + 1) begin
            write_ok(12'h100 + 8 * i, 32'hA000_0000 + i);
            write_ok(12'h104 + 8 * i, 32'h5000_0000 + 17 * i);
        end
        expect_value("schema writes", schema_writes - writes_before, 2 * SCHEMA_ENTRIES);
        for (i = 0; i < SCHEMA_ENTRIES; i = i + 1) begin
            read_expect(12'h100 + 8 * i, 32'hA000_0000 + i);
            read_expect(12'h104 + 8 * i, 32'h5000_0000 + 17 * i);
        end

        $display("regs: unmapped addresses");
        writes_before = schema_writes;
        flushes_before = flushes;
        mark_before = name_mark;
        access_error(1'b1, 12'h100 + 8 * SCHEMA_ENTRIES);
        access_error(1'b0, 12'h104 + 8 * SCHEMA_ENTRIES);
        access_error(1'b1, 12'h1FC + 8 * SCHEMA_ENTRIES);
        access_error(1'b1, 12'h028);
        access_error(1'b0, 12'h028);
        access_error(1'b0, 12'h0FC);
        access_error(1'b1, 12'h005);
        access_error(1'b1, 12'h00D);
        access_error(1'b1, 12'h102);
        access_error(1'b0, 12'h101);
        access_error(1'b1, 12'h800);
        access_error(1'b0, 12'hFFC);
        expect_value("schema writes from unmapped addresses", schema_writes - writes_before, 32'd0);
        expect_value("flushes from unmapped addresses", flushes - flushes_before, 32'd0);
        expect_value("name mark after unmapped writes", {22'd0, name_mark}, {22'd0, mark_before});
        read_expect(12'h004, 32'd0);

        $display("regs: core reset alone");
        reset_core(40.0);
        #1;
        apb(1'b0, 12'h00C, 32'd0, read_data, read_error, read_done);
        if (!read_error)
            expect_value("first read after core reset", read_data, 32'd640);
        #40;
        read_expect(12'h00C, 32'd640);
        read_expect(12'h010, 32'd7168);
        read_expect(12'h014, 32'd0);
        read_expect(12'h024, 32'd0);
        read_expect(12'h104, 32'h5000_0000);
        read_expect(12'h000, 32'h5653_4501);

        $display("regs: access while the core is in reset");
        rst_n = 1'b0;
        #30;
        flushes_before = flushes;
        writes_before = schema_writes;
        access_error(1'b1, 12'h004);
        access_error(1'b1, 12'h100);
        access_error(1'b0, 12'h00C);
        read_expect(12'h000, 32'h5653_4501);
        expect_value("flushes during core reset", flushes - flushes_before, 32'd0);
        expect_value("schema writes during core reset", schema_writes - writes_before, 32'd0);
        rst_n = 1'b1;
        #40;
        write_ok(12'h00C, 32'd100);
        read_expect(12'h00C, 32'd100);

        $display("regs: core reset in each phase of an access");
        errors_seen = 0;
        successes_seen = 0;
        for (step = 0; step < 70; step = step + 1) begin
            flushes_before = flushes;
            fork
                apb(1'b1, 12'h004, 32'd1, outcome_data, outcome_error, outcome_done);
                begin
                    #(1.37 * step);
                    reset_core(40.0);
                end
            join
            #45;
            if (outcome_error)
                errors_seen = errors_seen + 1;
            else
                successes_seen = successes_seen + 1;
            if (flushes - flushes_before > 1)
                expect_value("flushes from one write", flushes - flushes_before, 32'd1);
            if (!outcome_error && flushes == flushes_before)
                expect_value("flush from a write that completed", 32'd0, 32'd1);
            write_ok(12'h00C, 32'd10 + step);
            read_expect(12'h00C, 32'd10 + step);
        end
        $display("regs: core reset sweep gave %0d errors and %0d completions", errors_seen, successes_seen);
        expect_value("core reset sweep saw both outcomes", {31'd0, errors_seen > 0 && successes_seen > 0}, 32'd1);

        $display("regs: APB reset in each phase of an access");
        write_ok(12'h00C, 32'd500);
        errors_seen = 0;
        successes_seen = 0;
        for (step = 0; step < 70; step = step + 1) begin
            marks_before = mark_changes;
            fork
                apb(1'b1, 12'h00C, 32'd600 + step, outcome_data, outcome_error, outcome_done);
                begin
                    #(1.37 * step);
                    reset_apb(40.0);
                end
            join
            #5;
            wait (presetn);
            #40;
            if (name_mark == 10'd600 + step)
                successes_seen = successes_seen + 1;
            else
                errors_seen = errors_seen + 1;
            if (outcome_done && !outcome_error)
                expect_value("mark after a completed write", {22'd0, name_mark}, 32'd600 + step);
            if (mark_changes - marks_before > 1)
                expect_value("mark writes from one access", mark_changes - marks_before, 32'd1);
            read_expect(12'h00C, {22'd0, name_mark});
            write_ok(12'h00C, 32'd500);
            read_expect(12'h00C, 32'd500);
        end
        $display("regs: APB reset sweep: the write took effect %0d times and not %0d times",
                 successes_seen, errors_seen);
        expect_value("APB reset sweep saw both outcomes", {31'd0, errors_seen > 0 && successes_seen > 0}, 32'd1);

        $display("regs: APB reset alone keeps the core running");
        pulse(0, 4);
        reset_apb(40.0);
        read_expect(12'h014, 32'd4);
        read_expect(12'h00C, 32'd500);

        $display("regs: both resets together from a busy state");
        for (step = 0; step < 20; step = step + 1) begin
            fork
                apb(1'b1, 12'h100, 32'h1111_0000 + step, outcome_data, outcome_error, outcome_done);
                begin
                    #(2.9 * step);
                    fork
                        reset_core(40.0);
                        reset_apb(40.0);
                    join
                end
            join
            wait (presetn && rst_n);
            apb(1'b0, 12'h00C, 32'd0, read_data, read_error, read_done);
            if (!read_error)
                expect_value("first read after both resets", read_data, 32'd640);
            #30;
            read_expect(12'h00C, 32'd640);
            read_expect(12'h000, 32'h5653_4501);
            write_ok(12'h100, 32'h2222_0000 + step);
            read_expect(12'h100, 32'h2222_0000 + step);
        end

        $display("regs: access phase held through an APB reset");
        write_ok(12'h00C, 32'd500);
        @(posedge pclk);
        #0.1;
        apb_psel = 1'b1;
        apb_penable = 1'b0;
        apb_pwrite = 1'b1;
        apb_paddr = 12'h00C;
        apb_pwdata = 32'd321;
        @(posedge pclk);
        #0.1;
        apb_penable = 1'b1;
        presetn = 1'b0;
        #45;
        presetn = 1'b1;
        outcome_done = 1'b0;
        for (i = 0; i < 40 && !outcome_done; i = i + 1) begin
            @(negedge pclk);
            if (apb_pready) begin
                outcome_done = 1'b1;
                outcome_error = apb_pslverr;
            end
        end
        @(posedge pclk);
        #0.1;
        apb_psel = 1'b0;
        apb_penable = 1'b0;
        expect_value("leftover access phase completes", {31'd0, outcome_done}, 32'd1);
        expect_value("leftover access phase error", {31'd0, outcome_error}, 32'd1);
        #40;
        read_expect(12'h00C, 32'd500);

        expect_value("pready while the APB reset is asserted", ready_in_reset, 32'd0);
        expect_value("schema writes out of range or in reset", schema_bad_writes, 32'd0);
        expect_value("flush pulses longer than a cycle", long_flushes, 32'd0);

        $display("regs: %0d checks, %0d failures", checks, failures);
        if (failures == 0)
            $display("regs: PASS");
        else
            $display("regs: FAIL");
        $finish;
    end

endmodule
