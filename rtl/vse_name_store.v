// Name store
module vse_name_store (
    input  wire         clk,
    input  wire         scan_en,
    input  wire         write_enable,
    input  wire [12:0]  write_pointer,
    input  wire [127:0] write_data,
    input  wire [4:0]   write_count,
    input  wire         read_enable,
    input  wire [12:0]  read_pointer,
    input  wire         hold_load,
    input  wire         tail_load,
    input  wire [127:0] compare_data,
    input  wire [4:0]   compare_count,
    input  wire         compare_previous,
    output wire         name_match,
    output wire [127:0] hold_window
);

    reg  [127:0] tail_line;
    reg  [127:0] raw_even;
    reg  [127:0] raw_odd;
    reg  [4:0]   read_offset;
    reg  [4:0]   window_offset;
    reg          read_issued;
    reg  [127:0] hold;
    reg  [127:0] reference_aligned;
    reg  [15:0]  byte_active;
    reg  [15:0]  byte_odd;

    wire [127:0] rdata_even;
    wire [127:0] rdata_odd;
    wire         tail_clock;
    wire         raw_clock;
    wire         hold_clock;

    genvar i;

    // Find the rows of the two lines at a pointer
    wire [12:0] pointer = write_enable ? write_pointer : read_pointer;
    wire [7:0]  even_row = pointer[12:5] + {7'd0, pointer[4]};
    wire [7:0]  odd_row = pointer[12:5];

    // Rotate new bytes to the line offset
    wire [3:0]   write_offset = write_pointer[3:0];
    wire [255:0] write_double = {write_data, write_data};
    wire [255:0] write_shifted = write_double << {write_offset, 3'b000};
    wire [127:0] rotated = write_shifted[255:128];

    // Keep the older bytes of the tail line. The banks have no byte
    // enables, so this register holds the partial line at the tail.
    wire [127:0] first_line;
    generate
        for (i = 0; i < 16; i = i + 1) begin : merge
            assign first_line[8*i +: 8] = (i < write_offset) ? tail_line[8*i +: 8] : rotated[8*i +: 8];
        end
    endgenerate

    // Write the second line only where the bytes cross into it
    wire [4:0] write_end = {1'b0, write_offset} + write_count;
    wire       second_line = write_end > 5'd16;
    wire       next_in_second = write_end[4];

    // Drive the banks
    wire line_odd = pointer[4];
    wire even_write = write_enable & (~line_odd | second_line);
    wire odd_write = write_enable & (line_odd | second_line);
    wire even_ce = read_enable | even_write;
    wire odd_ce = read_enable | odd_write;
    wire [127:0] even_wdata = line_odd ? rotated : first_line;
    wire [127:0] odd_wdata = line_odd ? first_line : rotated;

    vse_sram_256x128 bank_even (
        .clk   (clk),
        .ce    (even_ce),
        .we    (even_write),
        .addr  (even_row),
        .wdata (even_wdata),
        .rdata (rdata_even)
    );

    vse_sram_256x128 bank_odd (
        .clk   (clk),
        .ce    (odd_ce),
        .we    (odd_write),
        .addr  (odd_row),
        .wdata (odd_wdata),
        .rdata (rdata_odd)
    );

    // Track the read into the window register
    always @(posedge clk) begin
        read_issued <= read_enable & ~write_enable;
        read_offset <= read_pointer[4:0];
    end

    // Align the reference to the lines as they arrive. The compare then
    // takes the registered lines unrotated, which keeps the window rotate
    // and its wide select fanout out of the cycle that decides a mismatch.
    wire [3:0]   shift = read_offset[3:0];
    wire [127:0] reference = compare_previous ? hold : compare_data;
    wire [255:0] reference_double = {reference, reference};
    wire [255:0] reference_shifted = reference_double << {shift, 3'b000};
    wire [15:0]  count_mask;
    wire [31:0]  mask_double = {count_mask, count_mask};
    wire [31:0]  mask_shifted = mask_double << shift;
    wire [15:0]  odd_select;
    generate
        for (i = 0; i < 16; i = i + 1) begin : align
            assign count_mask[i] = compare_count > i;
            assign odd_select[i] = read_offset[4] ^ (i < shift);
        end
    endgenerate

    // Register both lines and the aligned reference
    vse_clock_gate raw_gate (
        .clk       (clk),
        .enable    (read_issued),
        .scan_en   (scan_en),
        .gated_clk (raw_clock)
    );

    always @(posedge raw_clock) begin
        raw_even <= rdata_even;
        raw_odd <= rdata_odd;
        window_offset <= read_offset;
        reference_aligned <= reference_shifted[255:128];
        byte_active <= mask_shifted[31:16];
        byte_odd <= odd_select;
    end

    // Rotate the window to byte 0
    wire [127:0] line_a = window_offset[4] ? raw_odd : raw_even;
    wire [127:0] line_b = window_offset[4] ? raw_even : raw_odd;
    wire [255:0] line_pair = {line_b, line_a};
    wire [255:0] pair_shifted = line_pair >> {window_offset[3:0], 3'b000};
    wire [127:0] window = pair_shifted[127:0];

    // Compare each active byte in its own line
    wire [15:0] byte_equal;
    generate
        for (i = 0; i < 16; i = i + 1) begin : compare
            wire [7:0] stored = byte_odd[i] ? raw_odd[8*i +: 8] : raw_even[8*i +: 8];
            assign byte_equal[i] = ~byte_active[i] | (stored == reference_aligned[8*i +: 8]);
        end
    endgenerate

    assign name_match = &byte_equal;

    // Hold a window
    vse_clock_gate hold_gate (
        .clk       (clk),
        .enable    (hold_load),
        .scan_en   (scan_en),
        .gated_clk (hold_clock)
    );

    always @(posedge hold_clock) begin
        hold <= window;
    end

    assign hold_window = hold;

    // Track the tail line
    vse_clock_gate tail_gate (
        .clk       (clk),
        .enable    (write_enable | tail_load),
        .scan_en   (scan_en),
        .gated_clk (tail_clock)
    );

    always @(posedge tail_clock) begin
        if (write_enable)
            tail_line <= next_in_second ? rotated : first_line;
        else
            tail_line <= line_a;
    end

endmodule
