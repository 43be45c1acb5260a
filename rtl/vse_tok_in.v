// Token input skid buffer
module vse_tok_in (
    input  wire         clk,
    input  wire         rst,
    input  wire         scan_en,
    input  wire         rst_n_sync,
    input  wire         input_enable,
    input  wire         tok_tvalid,
    output wire         tok_tready,
    input  wire [127:0] tok_tdata,
    input  wire [15:0]  tok_tkeep,
    input  wire [4:0]   tok_tuser,
    input  wire         tok_tlast,
    output wire         beat_valid,
    input  wire         beat_ready,
    output wire [127:0] beat_data,
    output wire [15:0]  beat_keep,
    output wire [4:0]   beat_user,
    output wire         beat_last
);

    reg         ready_reg;
    reg         write_pointer;
    reg         read_pointer;
    reg  [1:0]  entry_valid;
    reg  [1:0]  entry_valid_next;

    reg  [127:0] entry0_data;
    reg  [15:0]  entry0_keep;
    reg  [4:0]   entry0_user;
    reg          entry0_last;
    reg  [127:0] entry1_data;
    reg  [15:0]  entry1_keep;
    reg  [4:0]   entry1_user;
    reg          entry1_last;

    wire push;
    wire pop;
    wire entry0_clk;
    wire entry1_clk;

    // Gate the port with both resets
    // Fold the dictionary clear into the ready register, so only the reset gate stands between it and the port
    assign tok_tready = ready_reg & rst_n_sync;
    assign push = tok_tvalid & tok_tready;
    assign pop = beat_valid & beat_ready;

    // Present the older entry
    assign beat_valid = read_pointer ? entry_valid[1] : entry_valid[0];
    assign beat_data = read_pointer ? entry1_data : entry0_data;
    assign beat_keep = read_pointer ? entry1_keep : entry0_keep;
    assign beat_user = read_pointer ? entry1_user : entry0_user;
    assign beat_last = read_pointer ? entry1_last : entry0_last;

    // Track occupancy
    always @(*) begin
        entry_valid_next = entry_valid;
        if (pop)
            entry_valid_next[read_pointer] = 1'b0;
        if (push)
            entry_valid_next[write_pointer] = 1'b1;
    end

    always @(posedge clk) begin
        if (rst) begin
            ready_reg <= 1'b0;
            write_pointer <= 1'b0;
            read_pointer <= 1'b0;
            entry_valid <= 2'b00;
        end else begin
            ready_reg <= ~(entry_valid_next[0] & entry_valid_next[1]) & input_enable;
            entry_valid <= entry_valid_next;
            if (push)
                write_pointer <= ~write_pointer;
            if (pop)
                read_pointer <= ~read_pointer;
        end
    end

    // Load the free entry every cycle that ready is high.
    // The enable comes from registers only, so the token pins reach the
    // entry registers with no logic in front of them.
    vse_clock_gate entry0_gate (
        .clk       (clk),
        .enable    (ready_reg & ~write_pointer),
        .scan_en   (scan_en),
        .gated_clk (entry0_clk)
    );

    vse_clock_gate entry1_gate (
        .clk       (clk),
        .enable    (ready_reg & write_pointer),
        .scan_en   (scan_en),
        .gated_clk (entry1_clk)
    );

    always @(posedge entry0_clk) begin
        entry0_data <= tok_tdata;
        entry0_keep <= tok_tkeep;
        entry0_user <= tok_tuser;
        entry0_last <= tok_tlast;
    end

    always @(posedge entry1_clk) begin
        entry1_data <= tok_tdata;
        entry1_keep <= tok_tkeep;
        entry1_user <= tok_tuser;
        entry1_last <= tok_tlast;
    end

endmodule
