// Value delay line
module vse_value_delay (
    input  wire         clk,
    input  wire         rst,
    input  wire         scan_en,
    input  wire         hev_valid,
    output wire         hev_ready,
    input  wire [3:0]   hev_kind,
    input  wire [127:0] hev_data,
    input  wire [15:0]  hev_keep,
    input  wire         hev_more,
    input  wire [5:0]   hev_depth,
    input  wire [31:0]  hev_crc32c,
    input  wire [7:0]   hev_length,
    input  wire         dres_valid,
    output wire         dres_ready,
    input  wire [9:0]   dres_id,
    input  wire         dres_nospace,
    input  wire         dres_batch,
    output wire         mev_valid,
    input  wire         mev_ready,
    output wire [3:0]   mev_kind,
    output wire [127:0] mev_data,
    output wire [15:0]  mev_keep,
    output wire         mev_more,
    output wire [5:0]   mev_depth,
    output wire [31:0]  mev_crc32c,
    output wire [7:0]   mev_length,
    output wire [9:0]   mev_id
);

    localparam STAGES = 8;
    localparam WIDTH = 195;
    localparam RESULTS = 8;

    localparam [3:0] EV_RECORD = 4'd0;
    localparam [3:0] EV_KEY = 4'd5;
    localparam [3:0] EV_FLUSH = 4'd12;
    localparam [3:0] EV_RECORD_END = 4'd13;
    localparam [3:0] EV_DROP = 4'd14;
    localparam [3:0] EV_BATCH = 4'd15;

    localparam [7:0] REASON_NOSPACE = 8'd7;

    // Result queue
    reg  [9:0]  result_id [0:RESULTS - 1];
    reg         result_nospace [0:RESULTS - 1];
    reg         result_batch [0:RESULTS - 1];
    reg  [2:0]  result_write;
    reg  [2:0]  result_read;
    reg  [3:0]  result_count;

    wire        result_push = dres_valid & dres_ready;
    wire        result_pop;
    wire        result_available = (result_count != 4'd0);
    wire [9:0]  head_id = result_id[result_read];
    wire        head_nospace = result_nospace[result_read];
    wire        head_batch = result_batch[result_read];

    assign dres_ready = ~result_count[3];

    always @(posedge clk) begin
        if (rst) begin
            result_write <= 3'd0;
            result_read <= 3'd0;
            result_count <= 4'd0;
        end else begin
            if (result_push)
                result_write <= result_write + 3'd1;
            if (result_pop)
                result_read <= result_read + 3'd1;
            result_count <= result_count + {3'd0, result_push} - {3'd0, result_pop};
        end
    end

    always @(posedge clk) begin
        if (result_push) begin
            result_id[result_write] <= dres_id;
            result_nospace[result_write] <= dres_nospace;
            result_batch[result_write] <= dres_batch;
        end
    end

    // Event stages, shifted together
    reg  [STAGES - 1:0] stage_valid;
    wire [WIDTH - 1:0]  stage_event [0:STAGES - 1];
    wire                advance;
    wire [STAGES - 1:0] stage_clk;

    assign hev_ready = advance;

    always @(posedge clk) begin
        if (rst)
            stage_valid <= {STAGES{1'b0}};
        else if (advance)
            stage_valid <= {stage_valid[STAGES - 2:0], hev_valid};
    end

    genvar s;
    generate
        for (s = 0; s < STAGES; s = s + 1) begin : stage
            wire incoming_valid;
            wire [WIDTH - 1:0] incoming_event;

            if (s == 0) begin : first
                assign incoming_valid = hev_valid;
                assign incoming_event = {hev_kind, hev_data, hev_keep, hev_more, hev_depth, hev_crc32c, hev_length};
            end else begin : later
                assign incoming_valid = stage_valid[s - 1];
                assign incoming_event = stage_event[s - 1];
            end

            vse_clock_gate gate (
                .clk       (clk),
                .enable    (advance & incoming_valid),
                .scan_en   (scan_en),
                .gated_clk (stage_clk[s])
            );

            reg [WIDTH - 1:0] held_event;

            always @(posedge stage_clk[s])
                held_event <= incoming_event;

            assign stage_event[s] = held_event;
        end
    endgenerate

    // Unpack the last stage
    wire         head_valid = stage_valid[STAGES - 1];
    wire [3:0]   head_kind;
    wire [127:0] head_data;
    wire [15:0]  head_keep;
    wire         head_more;
    wire [5:0]   head_depth;
    wire [31:0]  head_crc32c;
    wire [7:0]   head_length;

    assign {head_kind, head_data, head_keep, head_more, head_depth, head_crc32c, head_length} = stage_event[STAGES - 1];

    // Classify the head event
    wire head_key_last = (head_kind == EV_KEY) & ~head_more;
    wire head_end = (head_kind == EV_RECORD_END) | (head_kind == EV_DROP);
    wire head_needs_result = head_key_last | head_end | (head_kind == EV_RECORD) | (head_kind == EV_FLUSH);

    reg  in_record;
    reg  dropping;

    // Send a batch end that sits at the head of the queue between records
    wire batch_now = ~in_record & result_available & head_batch;

    wire head_ready = head_valid & ~batch_now & (~head_needs_result | result_available);
    wire head_nospace_key = head_key_last & head_nospace;
    wire head_discard = (dropping & ~head_end) | head_nospace_key;
    wire head_replace = dropping & head_end;
    wire head_leaves = head_ready & (head_discard | mev_ready);

    assign advance = ~head_valid | head_leaves;
    assign result_pop = (batch_now & mev_ready) | (head_leaves & head_needs_result);

    always @(posedge clk) begin
        if (rst) begin
            in_record <= 1'b0;
            dropping <= 1'b0;
        end else if (head_leaves) begin
            if (head_kind == EV_RECORD)
                in_record <= 1'b1;
            if (head_end) begin
                in_record <= 1'b0;
                dropping <= 1'b0;
            end
            if (head_nospace_key)
                dropping <= 1'b1;
        end
    end

    // Merge the result into the event
    assign mev_valid = batch_now | (head_ready & ~head_discard);
    assign mev_kind = batch_now ? EV_BATCH : (head_replace ? EV_DROP : head_kind);
    assign mev_data = {head_data[127:8], head_replace ? REASON_NOSPACE : head_data[7:0]};
    assign mev_keep = head_keep & {16{~batch_now}};
    assign mev_more = head_more & ~batch_now;
    assign mev_depth = head_depth & {6{~batch_now}};
    assign mev_crc32c = head_crc32c;
    assign mev_length = head_length;
    assign mev_id = head_id & {10{head_key_last & ~batch_now}};

endmodule
