// APB control and status registers
module vse_apb_regs #(
    parameter SCHEMA_ENTRIES = 16
) (
    input  wire        pclk,
    input  wire        prst,
    input  wire        presetn_sync,
    input  wire        apb_psel,
    input  wire        apb_penable,
    input  wire        apb_pwrite,
    input  wire [11:0] apb_paddr,
    input  wire [31:0] apb_pwdata,
    output wire [31:0] apb_prdata,
    output wire        apb_pready,
    output wire        apb_pslverr,
    input  wire        clk,
    input  wire        rst,
    input  wire        record_pulse,
    input  wire        drop_pulse,
    input  wire        batch_pulse,
    input  wire        token_error_pulse,
    input  wire        batch_busy,
    input  wire        id_wide,
    input  wire        clearing,
    input  wire [9:0]  dict_names,
    input  wire [13:0] dict_bytes,
    output reg  [9:0]  name_mark,
    output reg  [13:0] byte_mark,
    output wire        flush_pulse,
    output wire        schema_we,
    output wire [5:0]  schema_index,
    output wire        schema_word,
    output wire [31:0] schema_wdata,
    output wire [5:0]  schema_rd_index,
    output wire        schema_rd_word,
    input  wire [31:0] schema_rd_data
);

    localparam [31:0] BLOCK_ID = 32'h5653_4501;

    localparam [11:0] ADDR_ID = 12'h000;
    localparam [11:0] ADDR_CTRL = 12'h004;
    localparam [11:0] ADDR_STATUS = 12'h008;
    localparam [11:0] ADDR_NAME_MARK = 12'h00C;
    localparam [11:0] ADDR_BYTE_MARK = 12'h010;
    localparam [11:0] ADDR_RECORDS = 12'h014;
    localparam [11:0] ADDR_DROPPED = 12'h018;
    localparam [11:0] ADDR_BATCHES = 12'h01C;
    localparam [11:0] ADDR_NAMES = 12'h020;
    localparam [11:0] ADDR_TOKEN_ERRORS = 12'h024;
    localparam [11:0] ADDR_SCHEMA = 12'h100;

    localparam [9:0]  NAME_MARK_RESET = 10'd640;
    localparam [13:0] BYTE_MARK_RESET = 14'd7168;

    // Synchronizers for the handshake and the resets
    reg  request;
    reg  acknowledge;
    wire request_core;
    wire acknowledge_apb;
    wire core_in_reset;
    wire apb_in_reset;

    vse_sync request_sync (
        .clk (clk),
        .rst (rst),
        .d   (request),
        .q   (request_core)
    );

    vse_sync apb_reset_sync (
        .clk (clk),
        .rst (rst),
        .d   (prst),
        .q   (apb_in_reset)
    );

    vse_sync acknowledge_sync (
        .clk (pclk),
        .rst (prst),
        .d   (acknowledge),
        .q   (acknowledge_apb)
    );

    vse_sync core_reset_sync (
        .clk (pclk),
        .rst (prst),
        .d   (rst),
        .q   (core_in_reset)
    );

    // APB side
    localparam [1:0] APB_IDLE = 2'd0;
    localparam [1:0] APB_WAIT = 2'd1;
    localparam [1:0] APB_REQUEST = 2'd2;
    localparam [1:0] APB_DONE = 2'd3;

    reg  [1:0]  apb_state;
    reg  [11:0] held_addr;
    reg  [31:0] held_wdata;
    reg         held_write;
    reg  [31:0] read_data;
    reg         slave_error;
    reg  [31:0] core_read_data;
    reg         core_error;

    // Mark the access on the bus as fresh once its setup phase is seen.
    // The mark clears on an idle bus and in the first cycle of an APB reset,
    // so an access phase held through the reset stays stale.
    reg prst_last;
    reg fresh;

    always @(posedge pclk) begin
        prst_last <= prst;
        if (apb_psel & ~apb_penable)
            fresh <= 1'b1;
        else if (~apb_psel | (prst & ~prst_last))
            fresh <= 1'b0;
    end

    // Start on the setup phase, or on an access phase whose setup phase fell
    // in the last cycles of an APB reset. A stale access phase completes
    // with an error and no effect.
    wire start = apb_psel & (apb_state == APB_IDLE);
    wire leftover = start & apb_penable & ~fresh;

    // End an access at once when the APB reset asserts
    assign apb_pready = (apb_state == APB_DONE) & presetn_sync;
    assign apb_prdata = read_data;
    assign apb_pslverr = slave_error;

    always @(posedge pclk) begin
        if (prst) begin
            apb_state <= APB_IDLE;
            request <= 1'b0;
            slave_error <= 1'b0;
        end else begin
            case (apb_state)
                APB_IDLE: begin
                    if (leftover) begin
                        apb_state <= APB_DONE;
                        slave_error <= 1'b1;
                    end else if (start) begin
                        if (apb_paddr == ADDR_ID) begin
                            apb_state <= APB_DONE;
                            slave_error <= 1'b0;
                        end else if (core_in_reset) begin
                            apb_state <= APB_DONE;
                            slave_error <= 1'b1;
                        end else if (acknowledge_apb) begin
                            apb_state <= APB_WAIT;
                        end else begin
                            apb_state <= APB_REQUEST;
                            request <= 1'b1;
                        end
                    end
                end
                APB_WAIT: begin
                    if (core_in_reset) begin
                        apb_state <= APB_DONE;
                        slave_error <= 1'b1;
                    end else if (!acknowledge_apb) begin
                        apb_state <= APB_REQUEST;
                        request <= 1'b1;
                    end
                end
                APB_REQUEST: begin
                    if (acknowledge_apb) begin
                        apb_state <= APB_DONE;
                        request <= 1'b0;
                        slave_error <= core_error;
                    end else if (core_in_reset) begin
                        apb_state <= APB_DONE;
                        request <= 1'b0;
                        slave_error <= 1'b1;
                    end
                end
                default: begin
                    apb_state <= APB_IDLE;
                    slave_error <= 1'b0;
                end
            endcase
        end
    end

    // Hold the access for the core while the request is high
    always @(posedge pclk) begin
        if (start) begin
            held_addr <= apb_paddr;
            held_wdata <= apb_pwdata;
            held_write <= apb_pwrite;
        end
    end

    // Return the read data
    always @(posedge pclk) begin
        if (start)
            read_data <= (apb_paddr == ADDR_ID && !leftover) ? BLOCK_ID : 32'd0;
        else if ((apb_state == APB_REQUEST) & acknowledge_apb)
            read_data <= core_read_data;
        else if (apb_state != APB_DONE)
            read_data <= 32'd0;
    end

    // Core side
    localparam [1:0] CORE_IDLE = 2'd0;
    localparam [1:0] CORE_EXECUTE = 2'd1;
    localparam [1:0] CORE_SCHEMA_READ = 2'd2;

    reg  [1:0]  core_state;
    reg  [11:0] command_addr;
    reg  [31:0] command_wdata;
    reg         command_write;

    reg  [31:0] records;
    reg  [31:0] dropped;
    reg  [31:0] batches;
    reg  [31:0] token_errors;
    reg         record_seen;
    reg         drop_seen;
    reg         batch_seen;
    reg         token_error_seen;
    reg  [2:0]  status_flags;
    reg  [9:0]  status_names;
    reg  [13:0] status_bytes;

    // Register the status inputs, because they arrive late from the far
    // units and a read does not need them in the same cycle
    always @(posedge clk) begin
        status_flags <= {clearing, id_wide, batch_busy};
        status_names <= dict_names;
        status_bytes <= dict_bytes;
    end

    always @(posedge clk) begin
        if (rst) begin
            record_seen <= 1'b0;
            drop_seen <= 1'b0;
            batch_seen <= 1'b0;
            token_error_seen <= 1'b0;
        end else begin
            record_seen <= record_pulse;
            drop_seen <= drop_pulse;
            batch_seen <= batch_pulse;
            token_error_seen <= token_error_pulse;
        end
    end

    // Decode the command address
    wire [8:0]  schema_slot = command_addr[11:3] - 9'd32;
    wire        schema_hit = (command_addr[1:0] == 2'd0) & (command_addr >= ADDR_SCHEMA)
                           & (schema_slot < SCHEMA_ENTRIES);
    // Mask the write strobes while rst is asserted, because rst asserts
    // asynchronously and the state register clears only at the next edge
    wire        write_access = (core_state == CORE_EXECUTE) & command_write & ~rst;

    reg  [31:0] register_value;
    reg         register_hit;

    always @(*) begin
        register_hit = 1'b1;
        register_value = 32'd0;
        case (command_addr)
            ADDR_CTRL: register_value = 32'd0;
            ADDR_STATUS: register_value = {29'd0, status_flags};
            ADDR_NAME_MARK: register_value = {22'd0, name_mark};
            ADDR_BYTE_MARK: register_value = {18'd0, byte_mark};
            ADDR_RECORDS: register_value = records;
            ADDR_DROPPED: register_value = dropped;
            ADDR_BATCHES: register_value = batches;
            ADDR_NAMES: register_value = {2'd0, status_bytes, 6'd0, status_names};
            ADDR_TOKEN_ERRORS: register_value = token_errors;
            default: register_hit = 1'b0;
        endcase
    end

    assign schema_we = write_access & schema_hit;
    assign schema_index = schema_slot[5:0];
    assign schema_word = command_addr[2];
    assign schema_wdata = command_wdata;
    assign schema_rd_index = schema_slot[5:0];
    assign schema_rd_word = command_addr[2];
    assign flush_pulse = write_access & (command_addr == ADDR_CTRL) & command_wdata[0];

    // Take the request once it is seen, and finish a sampled write even if
    // the APB reset arrives meanwhile
    always @(posedge clk) begin
        if (rst) begin
            core_state <= CORE_IDLE;
            acknowledge <= 1'b0;
        end else begin
            case (core_state)
                CORE_IDLE: begin
                    if (apb_in_reset | ~request_core)
                        acknowledge <= 1'b0;
                    else if (!acknowledge)
                        core_state <= CORE_EXECUTE;
                end
                CORE_EXECUTE: begin
                    if (schema_hit & ~command_write) begin
                        core_state <= CORE_SCHEMA_READ;
                    end else begin
                        core_state <= CORE_IDLE;
                        acknowledge <= ~apb_in_reset;
                    end
                end
                default: begin
                    core_state <= CORE_IDLE;
                    acknowledge <= ~apb_in_reset;
                end
            endcase
        end
    end

    always @(posedge clk) begin
        if ((core_state == CORE_IDLE) & request_core & ~acknowledge & ~apb_in_reset) begin
            command_addr <= held_addr;
            command_wdata <= held_wdata;
            command_write <= held_write;
        end
    end

    always @(posedge clk) begin
        if (core_state == CORE_EXECUTE) begin
            core_read_data <= command_write ? 32'd0 : register_value;
            core_error <= ~register_hit & ~schema_hit;
        end else if (core_state == CORE_SCHEMA_READ) begin
            core_read_data <= schema_rd_data;
        end
    end

    // Write the high-water marks
    always @(posedge clk) begin
        if (rst) begin
            name_mark <= NAME_MARK_RESET;
            byte_mark <= BYTE_MARK_RESET;
        end else if (write_access) begin
            if (command_addr == ADDR_NAME_MARK)
                name_mark <= command_wdata[9:0];
            if (command_addr == ADDR_BYTE_MARK)
                byte_mark <= command_wdata[13:0];
        end
    end

    // Count the status pulses
    always @(posedge clk) begin
        if (rst) begin
            records <= 32'd0;
            dropped <= 32'd0;
            batches <= 32'd0;
            token_errors <= 32'd0;
        end else begin
            if (record_seen)
                records <= records + 32'd1;
            if (drop_seen)
                dropped <= dropped + 32'd1;
            if (batch_seen)
                batches <= batches + 32'd1;
            if (token_error_seen)
                token_errors <= token_errors + 32'd1;
        end
    end

endmodule
