// Scan shift bench
`timescale 1ns/1ps

module tb_scan_shift;

    parameter CYCLES = 256;
    parameter OFF_CYCLES = 8;

    // Both clocks at the shift rate, pclk on its own phase. They start high
    // and fall first, so that every clock gate latch opens before the first
    // rising edge.
    reg clk = 1'b1;
    reg pclk = 1'b1;

    initial begin
        #5.0;
        forever #5.0 clk = ~clk;
    end

    initial begin
        #3.7;
        forever #5.0 pclk = ~pclk;
    end

    // Shift mode on every input that sets it, the rest held low
    reg         scan_en = 1'b1;
    reg         test_mode = 1'b1;
    reg  [16:0] scan_in = 17'd0;
    wire [16:0] scan_out;

    wire         tok_tready;
    wire         var_tvalid;
    wire [127:0] var_tdata;
    wire [15:0]  var_tkeep;
    wire [1:0]   var_tuser;
    wire         var_tlast;
    wire         col_tvalid;
    wire [127:0] col_tdata;
    wire [15:0]  col_tkeep;
    wire [5:0]   col_tid;
    wire [11:0]  col_tuser;
    wire         col_tlast;
    wire [31:0]  apb_prdata;
    wire         apb_pready;
    wire         apb_pslverr;

    vse dut (
        .clk         (clk),
        .rst_n       (1'b1),
        .pclk        (pclk),
        .presetn     (1'b1),
        .tok_tvalid  (1'b0),
        .tok_tready  (tok_tready),
        .tok_tdata   (128'd0),
        .tok_tkeep   (16'd0),
        .tok_tuser   (5'd0),
        .tok_tlast   (1'b0),
        .var_tvalid  (var_tvalid),
        .var_tready  (1'b1),
        .var_tdata   (var_tdata),
        .var_tkeep   (var_tkeep),
        .var_tuser   (var_tuser),
        .var_tlast   (var_tlast),
        .col_tvalid  (col_tvalid),
        .col_tready  (1'b1),
        .col_tdata   (col_tdata),
        .col_tkeep   (col_tkeep),
        .col_tid     (col_tid),
        .col_tuser   (col_tuser),
        .col_tlast   (col_tlast),
        .apb_psel    (1'b0),
        .apb_penable (1'b0),
        .apb_pwrite  (1'b0),
        .apb_paddr   (12'd0),
        .apb_pwdata  (32'd0),
        .apb_prdata  (apb_prdata),
        .apb_pready  (apb_pready),
        .apb_pslverr (apb_pslverr),
        .scan_en     (scan_en),
        .test_mode   (test_mode),
        .scan_in     (scan_in),
        .scan_out    (scan_out)
    );

    // Pattern in, samples out
    reg [16:0] pattern [0:CYCLES-1];
    reg [1023:0] pattern_file;
    reg [1023:0] sample_file;
    integer samples;
    reg core_done = 1'b0;
    reg apb_done = 1'b0;

    initial begin
        if (!$value$plusargs("pattern=%s", pattern_file) || !$value$plusargs("samples=%s", sample_file)) begin
            $display("scan_shift: +pattern= and +samples= are required");
            $fatal(1);
        end
        $readmemb(pattern_file, pattern);
        samples = $fopen(sample_file, "w");
        $display("scan_shift: shifting %0d cycles on clk and on pclk", CYCLES);
    end

    // Shift the clk chains, sampling after each edge and driving the next bit
    integer core_cycle;
    initial begin
        @(negedge clk);
        scan_in[15:0] = pattern[0][15:0];
        for (core_cycle = 1; core_cycle <= CYCLES; core_cycle = core_cycle + 1) begin
            @(negedge clk);
            $fwrite(samples, "clk %0d %b\n", core_cycle, scan_out[15:0]);
            if (core_cycle < CYCLES)
                scan_in[15:0] = pattern[core_cycle][15:0];
            if (core_cycle % 500 == 0)
                $display("scan_shift: clk cycle %0d", core_cycle);
        end
        core_done = 1'b1;
    end

    // Shift the pclk chain the same way
    integer apb_cycle;
    initial begin
        @(negedge pclk);
        scan_in[16] = pattern[0][16];
        for (apb_cycle = 1; apb_cycle <= CYCLES; apb_cycle = apb_cycle + 1) begin
            @(negedge pclk);
            $fwrite(samples, "pclk %0d %b\n", apb_cycle, scan_out[16]);
            if (apb_cycle < CYCLES)
                scan_in[16] = pattern[apb_cycle][16];
        end
        apb_done = 1'b1;
    end

    // Leave shift right after the last sample, with no further edge, and
    // sample every output in functional mode
    integer off_cycle;
    initial begin
        wait (core_done && apb_done);
        scan_en = 1'b0;
        #0.1;
        $fwrite(samples, "off 0 %b\n", scan_out);
        for (off_cycle = 1; off_cycle <= OFF_CYCLES; off_cycle = off_cycle + 1) begin
            @(negedge clk);
            $fwrite(samples, "off %0d %b\n", off_cycle, scan_out);
        end
        $fclose(samples);
        $display("scan_shift: simulation done");
        $finish;
    end

endmodule
