// Field name hash
module vse_name_hash (
    input  wire         clk,
    input  wire         rst,
    input  wire         scan_en,
    input  wire         pev_valid,
    output wire         pev_ready,
    input  wire [3:0]   pev_kind,
    input  wire [127:0] pev_data,
    input  wire [15:0]  pev_keep,
    input  wire         pev_more,
    input  wire [5:0]   pev_depth,
    output wire         hev_valid,
    input  wire         hev_ready,
    output wire [3:0]   hev_kind,
    output wire [127:0] hev_data,
    output wire [15:0]  hev_keep,
    output wire         hev_more,
    output wire [5:0]   hev_depth,
    output wire [31:0]  hev_crc32c,
    output wire [7:0]   hev_length,
    output wire         dreq_valid,
    input  wire         dreq_ready,
    output wire [1:0]   dreq_kind,
    output wire [127:0] dreq_data,
    output wire [15:0]  dreq_keep,
    output wire         dreq_last,
    output wire [31:0]  dreq_crc,
    output wire [7:0]   dreq_length
);

    localparam [31:0] POLY_IEEE = 32'hEDB88320;
    localparam [31:0] POLY_CASTAGNOLI = 32'h82F63B78;

    localparam [3:0] EV_RECORD = 4'd0;
    localparam [3:0] EV_KEY = 4'd5;
    localparam [3:0] EV_FLUSH = 4'd12;
    localparam [3:0] EV_RECORD_END = 4'd13;
    localparam [3:0] EV_DROP = 4'd14;

    // Mask of the window bits that feed CRC bit j. The window holds bytes 4
    // to 22 of a message hashed from a zero register that ends with byte 19,
    // so bytes 20 to 22 weigh in with negative powers.
    function [151:0] window_mask;
        input [31:0] poly;
        input [4:0] j;
        integer p;
        reg [31:0] column;
        begin
            column = 32'd1;
            for (p = 160; p >= 32; p = p - 1) begin
                if (p < 184)
                    window_mask[p - 32] = column[j];
                column = column[0] ? ((column >> 1) ^ poly) : (column >> 1);
            end
            column = 32'd1;
            for (p = 161; p < 184; p = p + 1) begin
                column = column[31] ? (((column ^ poly) << 1) | 32'd1) : (column << 1);
                window_mask[p - 32] = column[j];
            end
        end
    endfunction

    // Lay the register over the first four bytes of a beat of n bytes, which
    // start at window byte 20 - n
    function [151:0] place_state;
        input [31:0] state;
        input [15:0] select;
        integer w;
        integer b;
        integer k;
        begin
            place_state = 152'd0;
            for (w = 4; w < 23; w = w + 1)
                for (b = 0; b < 4; b = b + 1)
                    if (19 + b - w >= 0 && 19 + b - w <= 15)
                        for (k = 0; k < 8; k = k + 1)
                            place_state[8 * (w - 4) + k] = place_state[8 * (w - 4) + k]
                                | (select[19 + b - w] & state[8 * b + k]);
        end
    endfunction

    // Advance the initial register over n zero bytes
    function [31:0] initial_advance;
        input [31:0] poly;
        input [15:0] select;
        integer n;
        integer k;
        reg [31:0] state;
        begin
            initial_advance = 32'd0;
            state = 32'hFFFFFFFF;
            for (n = 1; n <= 16; n = n + 1) begin
                for (k = 0; k < 8; k = k + 1)
                    state = state[0] ? ((state >> 1) ^ poly) : (state >> 1);
                if (select[n - 1])
                    initial_advance = initial_advance | state;
            end
        end
    endfunction

    // Stage A: align the name bytes to the end of the beat
    reg          a_valid;
    reg  [3:0]   a_kind;
    reg  [127:0] a_data;
    reg  [15:0]  a_keep;
    reg          a_more;
    reg  [5:0]   a_depth;
    reg  [127:0] a_aligned;
    reg  [15:0]  a_select_continue;
    reg  [31:0]  a_initial_ieee;
    reg  [31:0]  a_initial_castagnoli;
    reg  [4:0]   a_count;
    reg          a_first;
    reg  [1:0]   a_request_kind;
    reg          a_request;
    reg          key_open;

    reg          out_hev_valid;
    reg          out_dreq_valid;
    wire         out_free = (~out_hev_valid | hev_ready) & (~out_dreq_valid | dreq_ready);
    wire         advance = a_valid & out_free;
    wire         a_ready = ~a_valid | out_free;
    wire         a_load = pev_valid & a_ready;

    assign pev_ready = a_ready;

    // Decode the byte count as one select per length
    wire         pev_is_key = (pev_kind == EV_KEY);
    wire [16:0]  keep_extended = {1'b0, pev_keep};
    reg  [15:0]  length_select;
    reg  [4:0]   pev_count;
    reg  [127:0] aligned;
    integer n;
    integer m;
    integer j;

    always @(*) begin
        pev_count = 5'd0;
        for (n = 1; n <= 16; n = n + 1) begin
            length_select[n - 1] = keep_extended[n - 1] & ~keep_extended[n];
            if (length_select[n - 1])
                pev_count = pev_count | n[4:0];
        end
    end

    // Shift the beat so that its last byte lands in byte 15
    always @(*) begin
        aligned = 128'd0;
        for (j = 0; j < 16; j = j + 1)
            for (m = 16 - j; m <= 16; m = m + 1)
                aligned[8 * j +: 8] = aligned[8 * j +: 8]
                    | ({8{length_select[m - 1]}} & pev_data[8 * (j - 16 + m) +: 8]);
    end

    // Map the event to its dictionary request
    reg  [1:0]   request_kind;
    reg          request;

    always @(*) begin
        request = 1'b1;
        case (pev_kind)
            EV_KEY: request_kind = 2'd0;
            EV_RECORD: request_kind = 2'd1;
            EV_RECORD_END, EV_DROP: request_kind = 2'd2;
            EV_FLUSH: request_kind = 2'd3;
            default: begin
                request_kind = 2'd0;
                request = 1'b0;
            end
        endcase
    end

    always @(posedge clk) begin
        if (rst) begin
            a_valid <= 1'b0;
            key_open <= 1'b0;
        end else begin
            if (a_ready)
                a_valid <= pev_valid;
            if (a_load)
                key_open <= pev_is_key & pev_more;
        end
    end

    wire a_clk;

    vse_clock_gate a_gate (
        .clk       (clk),
        .enable    (a_load),
        .scan_en   (scan_en),
        .gated_clk (a_clk)
    );

    always @(posedge a_clk) begin
        a_kind <= pev_kind;
        a_data <= pev_data;
        a_keep <= pev_keep;
        a_more <= pev_more;
        a_depth <= pev_depth;
        a_aligned <= aligned;
        a_select_continue <= length_select & {16{pev_is_key & key_open}};
        a_initial_ieee <= initial_advance(POLY_IEEE, length_select & {16{~key_open}});
        a_initial_castagnoli <= initial_advance(POLY_CASTAGNOLI, length_select & {16{~key_open}});
        a_count <= pev_count;
        a_first <= ~key_open;
        a_request_kind <= request_kind;
        a_request <= request;
    end

    // Stage B: hash the beat onto the running registers
    reg  [3:0]   out_kind;
    reg  [127:0] out_data;
    reg  [15:0]  out_keep;
    reg          out_more;
    reg  [5:0]   out_depth;
    reg  [31:0]  out_crc32;
    reg  [31:0]  out_crc32c;
    reg  [7:0]   out_length;
    reg  [1:0]   out_request_kind;

    // The first beat of a name starts from the initial register, whose
    // advance over the beat was looked up in stage A
    wire [151:0] ieee_placed = place_state(~out_crc32, a_select_continue);
    wire [151:0] castagnoli_placed = place_state(~out_crc32c, a_select_continue);
    wire [151:0] ieee_window = {24'd0, a_aligned} ^ ieee_placed;
    wire [151:0] castagnoli_window = {24'd0, a_aligned} ^ castagnoli_placed;
    wire [31:0]  ieee_next;
    wire [31:0]  castagnoli_next;

    genvar g;
    generate
        for (g = 0; g < 32; g = g + 1) begin : tree
            localparam [151:0] IEEE_MASK = window_mask(POLY_IEEE, g);
            localparam [151:0] CASTAGNOLI_MASK = window_mask(POLY_CASTAGNOLI, g);
            assign ieee_next[g] = ~^{ieee_window & IEEE_MASK, a_initial_ieee[g]};
            assign castagnoli_next[g] = ~^{castagnoli_window & CASTAGNOLI_MASK, a_initial_castagnoli[g]};
        end
    endgenerate

    wire [7:0] length_next = (a_first ? 8'd0 : out_length) + {3'd0, a_count};

    always @(posedge clk) begin
        if (rst) begin
            out_hev_valid <= 1'b0;
            out_dreq_valid <= 1'b0;
        end else if (advance) begin
            out_hev_valid <= 1'b1;
            out_dreq_valid <= a_request;
        end else begin
            out_hev_valid <= out_hev_valid & ~hev_ready;
            out_dreq_valid <= out_dreq_valid & ~dreq_ready;
        end
    end

    wire out_clk;

    vse_clock_gate out_gate (
        .clk       (clk),
        .enable    (advance),
        .scan_en   (scan_en),
        .gated_clk (out_clk)
    );

    always @(posedge out_clk) begin
        out_kind <= a_kind;
        out_data <= a_data;
        out_keep <= a_keep;
        out_more <= a_more;
        out_depth <= a_depth;
        out_crc32 <= ieee_next;
        out_crc32c <= castagnoli_next;
        out_length <= length_next;
        out_request_kind <= a_request_kind;
    end

    // Fork the event to the delay line and the dictionary
    assign hev_valid = out_hev_valid;
    assign hev_kind = out_kind;
    assign hev_data = out_data;
    assign hev_keep = out_keep;
    assign hev_more = out_more;
    assign hev_depth = out_depth;
    assign hev_crc32c = out_crc32c;
    assign hev_length = out_length;

    assign dreq_valid = out_dreq_valid;
    assign dreq_kind = out_request_kind;
    assign dreq_data = out_data;
    assign dreq_keep = out_keep;
    assign dreq_last = ~out_more;
    assign dreq_crc = out_crc32;
    assign dreq_length = out_length;

endmodule
