// Token parser
module vse_parser (
    input  wire         clk,
    input  wire         rst,
    input  wire         scan_en,
    input  wire         beat_valid,
    output wire         beat_ready,
    input  wire [127:0] beat_data,
    input  wire [15:0]  beat_keep,
    input  wire [4:0]   beat_user,
    input  wire         beat_last,
    output reg          pev_valid,
    input  wire         pev_ready,
    output reg  [3:0]   pev_kind,
    output reg  [127:0] pev_data,
    output reg  [15:0]  pev_keep,
    output reg          pev_more,
    output reg  [5:0]   pev_depth,
    output reg          token_error_pulse
);

    localparam [3:0] TOKEN_RECORD = 4'd0;
    localparam [3:0] TOKEN_OBJECT = 4'd1;
    localparam [3:0] TOKEN_OBJECT_END = 4'd2;
    localparam [3:0] TOKEN_ARRAY = 4'd3;
    localparam [3:0] TOKEN_ARRAY_END = 4'd4;
    localparam [3:0] TOKEN_KEY = 4'd5;
    localparam [3:0] TOKEN_STRING = 4'd6;
    localparam [3:0] TOKEN_FLUSH = 4'd12;

    localparam [3:0] EV_RECORD = 4'd0;
    localparam [3:0] EV_FLUSH = 4'd12;
    localparam [3:0] EV_RECORD_END = 4'd13;
    localparam [3:0] EV_DROP = 4'd14;

    localparam [7:0] REASON_TOKEN = 8'd1;
    localparam [7:0] REASON_DEPTH = 8'd2;
    localparam [7:0] REASON_NAME = 8'd6;

    localparam [2:0] MODE_RESYNC = 3'd0;
    localparam [2:0] MODE_IDLE = 3'd1;
    localparam [2:0] MODE_RECORD = 3'd2;
    localparam [2:0] MODE_DISCARD = 3'd3;

    reg  [2:0]  mode;
    reg  [5:0]  depth;
    reg  [31:0] container_is_array;
    reg         after_key;
    reg         key_continues;
    reg         string_continues;
    reg  [7:0]  name_length;

    wire [3:0]  token = beat_user[3:0];
    wire        more = beat_user[4];
    wire        output_free = ~pev_valid | pev_ready;
    wire        fire = beat_valid & beat_ready;

    // Check a beat between records
    wire record_start = (token == TOKEN_RECORD) & ~more & ~beat_last;
    wire flush_token = (token == TOKEN_FLUSH) & ~more;

    // A RECORD token inside a record drops it and is then taken again as a new record
    wire restart = (mode == MODE_RECORD) & record_start;
    wire restart_fire = beat_valid & output_free & restart;

    // Accept discarded beats at full rate, but a new record only with room for its event.
    // A discard, after a drop or after a token error between records, ends at tok_tlast
    // or at a RECORD token, which starts the next record.
    assign beat_ready = ((mode == MODE_DISCARD) & ~record_start) | (output_free & ~restart);

    // Decode the token
    wire is_record = (token == TOKEN_RECORD);
    wire is_object = (token == TOKEN_OBJECT);
    wire is_object_end = (token == TOKEN_OBJECT_END);
    wire is_array = (token == TOKEN_ARRAY);
    wire is_array_end = (token == TOKEN_ARRAY_END);
    wire is_key = (token == TOKEN_KEY);
    wire is_string = (token == TOKEN_STRING);
    wire is_scalar = (token >= 4'd7) & (token <= 4'd11);
    wire is_flush = (token == TOKEN_FLUSH);
    wire is_value = is_object | is_array | is_string | is_scalar;
    wire is_open = is_object | is_array;

    // Check the byte mask
    wire keep_contiguous = ((beat_keep >> 1) & ~beat_keep) == 16'd0;
    wire short_continued = more & ~beat_keep[15];
    wire empty_tail = string_continues & ~beat_keep[0];
    wire bad_keep = ((is_key | is_string) & (~keep_contiguous | short_continued)) | (is_key & ~beat_keep[0])
                  | (is_string & empty_tail);

    // Count the bytes of a contiguous mask
    wire [4:0] byte_count;
    assign byte_count[4] = beat_keep[15];
    assign byte_count[3] = beat_keep[7] & ~beat_keep[15];
    assign byte_count[2] = (beat_keep[3] & ~beat_keep[7]) | (beat_keep[11] & ~beat_keep[15]);
    assign byte_count[1] = (beat_keep[1] & ~beat_keep[3]) | (beat_keep[5] & ~beat_keep[7])
                         | (beat_keep[9] & ~beat_keep[11]) | (beat_keep[13] & ~beat_keep[15]);
    assign byte_count[0] = (beat_keep[0] & ~beat_keep[1]) | (beat_keep[2] & ~beat_keep[3])
                         | (beat_keep[4] & ~beat_keep[5]) | (beat_keep[6] & ~beat_keep[7])
                         | (beat_keep[8] & ~beat_keep[9]) | (beat_keep[10] & ~beat_keep[11])
                         | (beat_keep[12] & ~beat_keep[13]) | (beat_keep[14] & ~beat_keep[15]);

    // Check the token against its place in the record
    wire in_array = container_is_array[0];
    wire at_root = (depth == 6'd1);
    wire root_close = is_object_end & at_root;
    reg  allowed;

    always @(*) begin
        if (key_continues)
            allowed = is_key;
        else if (string_continues)
            allowed = is_string;
        else if (in_array)
            allowed = is_value | is_array_end;
        else if (after_key)
            allowed = is_value;
        else
            allowed = is_key | is_object_end;
    end

    wire bad_more = more & ~is_key & ~is_string;
    wire bad_last = beat_last ^ root_close;
    wire token_error = ~allowed | bad_more | bad_last | bad_keep;

    // Check the limits
    wire [8:0] length_base = key_continues ? {1'b0, name_length} : 9'd0;
    wire [8:0] length_sum = length_base + {4'd0, byte_count};
    wire depth_limit = is_open & (depth == 6'd32);
    wire name_limit = is_key & length_sum[8];

    // Choose the event
    reg         emit;
    reg  [3:0]  event_kind;
    reg  [7:0]  drop_reason;
    reg         drop;
    reg  [5:0]  event_depth;

    always @(*) begin
        emit = 1'b0;
        event_kind = token;
        drop_reason = REASON_TOKEN;
        drop = 1'b0;
        event_depth = depth;
        case (mode)
            MODE_RESYNC, MODE_IDLE, MODE_DISCARD: begin
                emit = record_start | (flush_token & (mode == MODE_IDLE));
                event_kind = record_start ? EV_RECORD : EV_FLUSH;
                event_depth = record_start ? 6'd1 : 6'd0;
            end
            MODE_RECORD: begin
                emit = 1'b1;
                if (token_error | depth_limit | name_limit) begin
                    drop = 1'b1;
                    event_kind = EV_DROP;
                    if (token_error)
                        drop_reason = REASON_TOKEN;
                    else if (depth_limit)
                        drop_reason = REASON_DEPTH;
                    else
                        drop_reason = REASON_NAME;
                end else if (root_close) begin
                    event_kind = EV_RECORD_END;
                end else if (is_open) begin
                    event_depth = depth + 6'd1;
                end
            end
        endcase
    end

    // Count token errors between records
    wire idle_error = (mode == MODE_IDLE) & ~record_start & ~flush_token;
    wire resync_error = (mode == MODE_RESYNC) & is_record & ~record_start;

    // Step the parser state
    always @(posedge clk) begin
        if (rst) begin
            mode <= MODE_RESYNC;
            depth <= 6'd0;
            after_key <= 1'b0;
            key_continues <= 1'b0;
            string_continues <= 1'b0;
            token_error_pulse <= 1'b0;
        end else begin
            token_error_pulse <= fire & (idle_error | resync_error);
            if (restart_fire) begin
                mode <= MODE_IDLE;
                depth <= 6'd0;
            end else if (fire) begin
                case (mode)
                    MODE_RESYNC, MODE_IDLE: begin
                        if (record_start) begin
                            mode <= MODE_RECORD;
                            depth <= 6'd1;
                            after_key <= 1'b0;
                            key_continues <= 1'b0;
                            string_continues <= 1'b0;
                        end else if (idle_error | resync_error) begin
                            mode <= beat_last ? MODE_IDLE : MODE_DISCARD;
                        end
                    end
                    MODE_RECORD: begin
                        if (drop) begin
                            mode <= beat_last ? MODE_IDLE : MODE_DISCARD;
                            depth <= 6'd0;
                        end else if (root_close) begin
                            mode <= MODE_IDLE;
                            depth <= 6'd0;
                        end else if (is_open) begin
                            depth <= depth + 6'd1;
                            after_key <= 1'b0;
                        end else if (is_object_end | is_array_end) begin
                            depth <= depth - 6'd1;
                            after_key <= 1'b0;
                        end else if (is_key) begin
                            key_continues <= more;
                            after_key <= ~more;
                        end else if (is_string) begin
                            string_continues <= more;
                            after_key <= 1'b0;
                        end else begin
                            after_key <= 1'b0;
                        end
                    end
                    MODE_DISCARD: begin
                        if (record_start) begin
                            mode <= MODE_RECORD;
                            depth <= 6'd1;
                            after_key <= 1'b0;
                            key_continues <= 1'b0;
                            string_continues <= 1'b0;
                        end else if (beat_last) begin
                            mode <= MODE_IDLE;
                        end
                    end
                    default: begin
                        if (beat_last)
                            mode <= MODE_IDLE;
                    end
                endcase
            end
        end
    end

    // Keep the kind of every open container, innermost in bit 0
    always @(posedge clk) begin
        if (fire & (mode != MODE_RECORD)) begin
            container_is_array <= 32'd0;
        end else if (fire & ~drop & ~root_close) begin
            if (is_open)
                container_is_array <= {container_is_array[30:0], is_array};
            else if (is_object_end | is_array_end)
                container_is_array <= {1'b0, container_is_array[31:1]};
        end
    end

    // Keep the running name length
    always @(posedge clk) begin
        if (fire & is_key)
            name_length <= length_sum[7:0];
    end

    // Register the event
    wire event_clk;

    always @(posedge clk) begin
        if (rst)
            pev_valid <= 1'b0;
        else if (output_free)
            pev_valid <= (fire | restart_fire) & emit;
    end

    vse_clock_gate event_gate (
        .clk       (clk),
        .enable    (output_free & beat_valid),
        .scan_en   (scan_en),
        .gated_clk (event_clk)
    );

    always @(posedge event_clk) begin
        pev_kind <= event_kind;
        pev_data[127:8] <= beat_data[127:8];
        pev_data[7:0] <= drop ? drop_reason : beat_data[7:0];
        pev_keep <= ((is_key | is_string) & ~drop) ? beat_keep : 16'd0;
        pev_more <= more & (is_key | is_string) & ~drop;
        pev_depth <= event_depth;
    end

endmodule
