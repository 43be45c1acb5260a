// Severn-VSE top
module vse #(
    parameter SCHEMA_ENTRIES = 16
) (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         pclk,
    input  wire         presetn,

    input  wire         tok_tvalid,
    output wire         tok_tready,
    input  wire [127:0] tok_tdata,
    input  wire [15:0]  tok_tkeep,
    input  wire [4:0]   tok_tuser,
    input  wire         tok_tlast,

    output wire         var_tvalid,
    input  wire         var_tready,
    output wire [127:0] var_tdata,
    output wire [15:0]  var_tkeep,
    output wire [1:0]   var_tuser,
    output wire         var_tlast,

    output wire         col_tvalid,
    input  wire         col_tready,
    output wire [127:0] col_tdata,
    output wire [15:0]  col_tkeep,
    output wire [5:0]   col_tid,
    output wire [11:0]  col_tuser,
    output wire         col_tlast,

    input  wire         apb_psel,
    input  wire         apb_penable,
    input  wire         apb_pwrite,
    input  wire [11:0]  apb_paddr,
    input  wire [31:0]  apb_pwdata,
    output wire [31:0]  apb_prdata,
    output wire         apb_pready,
    output wire         apb_pslverr,

    input  wire         scan_en,
    input  wire         test_mode,
    input  wire [16:0]  scan_in,
    output wire [16:0]  scan_out
);

    // Resets
    wire rst_n_sync;
    wire rst;
    wire presetn_sync;
    wire prst;

    vse_reset_sync core_reset (
        .clk        (clk),
        .rst_n      (rst_n),
        .test_mode  (test_mode),
        .rst_n_sync (rst_n_sync),
        .rst        (rst)
    );

    vse_reset_sync apb_reset (
        .clk        (pclk),
        .rst_n      (presetn),
        .test_mode  (test_mode),
        .rst_n_sync (presetn_sync),
        .rst        (prst)
    );

    // Token input
    wire         clearing;
    wire         beat_valid;
    wire         beat_ready;
    wire [127:0] beat_data;
    wire [15:0]  beat_keep;
    wire [4:0]   beat_user;
    wire         beat_last;

    vse_tok_in tok_in (
        .clk          (clk),
        .rst          (rst),
        .scan_en      (scan_en),
        .rst_n_sync   (rst_n_sync),
        .input_enable (~clearing),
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

    // Parser
    wire         pev_valid;
    wire         pev_ready;
    wire [3:0]   pev_kind;
    wire [127:0] pev_data;
    wire [15:0]  pev_keep;
    wire         pev_more;
    wire [5:0]   pev_depth;
    wire         token_error_pulse;

    vse_parser parser (
        .clk               (clk),
        .rst               (rst),
        .scan_en           (scan_en),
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

    // Name hash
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
    wire         dreq_ready;
    wire [1:0]   dreq_kind;
    wire [127:0] dreq_data;
    wire [15:0]  dreq_keep;
    wire         dreq_last;
    wire [31:0]  dreq_crc;
    wire [7:0]   dreq_length;

    vse_name_hash name_hash (
        .clk         (clk),
        .rst         (rst),
        .scan_en     (scan_en),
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

    // Field dictionary
    wire         dres_valid;
    wire         dres_ready;
    wire [9:0]   dres_id;
    wire         dres_nospace;
    wire         dres_batch;
    wire         batch_done;
    wire [9:0]   name_mark;
    wire [13:0]  byte_mark;
    wire         flush_pulse;
    wire [9:0]   dict_names;
    wire [13:0]  dict_bytes;
    wire         id_wide;
    wire         remap_we;
    wire [9:0]   remap_id;
    wire [12:0]  remap_pointer;
    wire [7:0]   remap_length;
    wire         sort_name_read;
    wire [12:0]  sort_name_pointer;
    wire [127:0] sort_name_window;
    wire         sort_name_window_valid;

    vse_dict dict (
        .clk                    (clk),
        .rst                    (rst),
        .scan_en                (scan_en),
        .dreq_valid             (dreq_valid),
        .dreq_ready             (dreq_ready),
        .dreq_kind              (dreq_kind),
        .dreq_data              (dreq_data),
        .dreq_keep              (dreq_keep),
        .dreq_last              (dreq_last),
        .dreq_crc               (dreq_crc),
        .dreq_length            (dreq_length),
        .dres_valid             (dres_valid),
        .dres_ready             (dres_ready),
        .dres_id                (dres_id),
        .dres_new               (),
        .dres_nospace           (dres_nospace),
        .dres_batch             (dres_batch),
        .batch_done             (batch_done),
        .name_mark              (name_mark),
        .byte_mark              (byte_mark),
        .flush_pulse            (flush_pulse),
        .dict_names             (dict_names),
        .dict_bytes             (dict_bytes),
        .id_wide                (id_wide),
        .clearing               (clearing),
        .remap_we               (remap_we),
        .remap_id               (remap_id),
        .remap_pointer          (remap_pointer),
        .remap_length           (remap_length),
        .sort_name_read         (sort_name_read),
        .sort_name_pointer      (sort_name_pointer),
        .sort_name_window       (sort_name_window),
        .sort_name_window_valid (sort_name_window_valid)
    );

    // Delay line
    wire         mev_valid;
    wire         mev_ready;
    wire [3:0]   mev_kind;
    wire [127:0] mev_data;
    wire [15:0]  mev_keep;
    wire         mev_more;
    wire [31:0]  mev_crc32c;
    wire [7:0]   mev_length;
    wire [9:0]   mev_id;

    vse_value_delay value_delay (
        .clk          (clk),
        .rst          (rst),
        .scan_en      (scan_en),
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
        .mev_depth    (),
        .mev_crc32c   (mev_crc32c),
        .mev_length   (mev_length),
        .mev_id       (mev_id)
    );

    // Take each event in both consumers in the same cycle
    wire serializer_ready;
    wire shredder_ready;

    assign mev_ready = serializer_ready & shredder_ready;

    // Serializer
    wire         verdict_valid;
    wire         verdict_ready;
    wire         verdict_commit;
    wire         batch_ready;
    wire [3:0]   sort_stack_ce;
    wire         sort_stack_we;
    wire [6:0]   sort_stack_addr;
    wire [63:0]  sort_stack_wdata;
    wire [255:0] sort_stack_rdata;
    wire         frame_valid;
    wire         frame_ready;
    wire [1:0]   frame_kind;
    wire [2:0]   frame_reason;
    wire [10:0]  frame_slots;
    wire         stage_read;
    wire [9:0]   stage_read_line;
    wire         stage_read_grant;
    wire [511:0] stage_rdata;
    wire [9:0]   free_line;
    wire [10:0]  free_slot;

    vse_serializer serializer (
        .clk              (clk),
        .rst              (rst),
        .mev_valid        (mev_valid & shredder_ready),
        .mev_ready        (serializer_ready),
        .mev_kind         (mev_kind),
        .mev_data         (mev_data),
        .mev_keep         (mev_keep),
        .mev_more         (mev_more),
        .mev_id           (mev_id),
        .id_wide          (id_wide),
        .verdict_valid    (verdict_valid),
        .verdict_ready    (verdict_ready),
        .verdict_commit   (verdict_commit),
        .stack_grant      (),
        .batch_ready      (batch_ready),
        .batch_done       (batch_done),
        .sort_stack_ce    (sort_stack_ce),
        .sort_stack_we    (sort_stack_we),
        .sort_stack_addr  (sort_stack_addr),
        .sort_stack_wdata (sort_stack_wdata),
        .sort_stack_rdata (sort_stack_rdata),
        .frame_valid      (frame_valid),
        .frame_ready      (frame_ready),
        .frame_kind       (frame_kind),
        .frame_reason     (frame_reason),
        .frame_slots      (frame_slots),
        .stage_read       (stage_read),
        .stage_read_line  (stage_read_line),
        .stage_read_grant (stage_read_grant),
        .stage_rdata      (stage_rdata),
        .free_line        (free_line),
        .free_slot        (free_slot)
    );

    // Dictionary sort
    wire         meta_valid;
    wire         meta_ready;
    wire [127:0] meta_data;
    wire [15:0]  meta_keep;
    wire         meta_last;
    wire         batch_busy;

    vse_dict_sort dict_sort (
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

    // Variant output
    wire record_pulse;
    wire drop_pulse;
    wire batch_pulse;

    vse_var_out var_out (
        .clk              (clk),
        .rst              (rst),
        .rst_n_sync       (rst_n_sync),
        .frame_valid      (frame_valid),
        .frame_ready      (frame_ready),
        .frame_kind       (frame_kind),
        .frame_reason     (frame_reason),
        .frame_slots      (frame_slots),
        .stage_read       (stage_read),
        .stage_read_line  (stage_read_line),
        .stage_read_grant (stage_read_grant),
        .stage_rdata      (stage_rdata),
        .free_line        (free_line),
        .free_slot        (free_slot),
        .meta_valid       (meta_valid),
        .meta_ready       (meta_ready),
        .meta_data        (meta_data),
        .meta_keep        (meta_keep),
        .meta_last        (meta_last),
        .var_tvalid       (var_tvalid),
        .var_tready       (var_tready),
        .var_tdata        (var_tdata),
        .var_tkeep        (var_tkeep),
        .var_tuser        (var_tuser),
        .var_tlast        (var_tlast),
        .record_pulse     (record_pulse),
        .drop_pulse       (drop_pulse),
        .batch_pulse      (batch_pulse)
    );

    // Shredder
    wire         schema_we;
    wire [5:0]   schema_index;
    wire         schema_word;
    wire [31:0]  schema_wdata;
    wire [5:0]   schema_rd_index;
    wire         schema_rd_word;
    wire [31:0]  schema_rd_data;
    wire         entry_valid;
    wire         entry_two;
    wire [127:0] entry_first;
    wire [127:0] entry_second;
    wire         entry_ready;

    vse_shredder #(
        .SCHEMA_ENTRIES (SCHEMA_ENTRIES)
    ) shredder (
        .clk             (clk),
        .rst             (rst),
        .scan_en         (scan_en),
        .mev_valid       (mev_valid & serializer_ready),
        .shred_ready     (shredder_ready),
        .mev_kind        (mev_kind),
        .mev_data        (mev_data),
        .mev_keep        (mev_keep),
        .mev_more        (mev_more),
        .mev_crc32c      (mev_crc32c),
        .mev_length      (mev_length),
        .schema_we       (schema_we),
        .schema_index    (schema_index),
        .schema_word     (schema_word),
        .schema_wdata    (schema_wdata),
        .schema_rd_index (schema_rd_index),
        .schema_rd_word  (schema_rd_word),
        .schema_rd_data  (schema_rd_data),
        .entry_valid     (entry_valid),
        .entry_two       (entry_two),
        .entry_first     (entry_first),
        .entry_second    (entry_second),
        .entry_ready     (entry_ready)
    );

    // Column output
    vse_col_out #(
        .SCHEMA_ENTRIES (SCHEMA_ENTRIES)
    ) col_out (
        .clk          (clk),
        .rst          (rst),
        .rst_n_sync   (rst_n_sync),
        .scan_en      (scan_en),
        .verdict_valid  (verdict_valid),
        .verdict_ready  (verdict_ready),
        .verdict_commit (verdict_commit),
        .entry_valid  (entry_valid),
        .entry_two    (entry_two),
        .entry_first  (entry_first),
        .entry_second (entry_second),
        .entry_ready  (entry_ready),
        .col_tvalid   (col_tvalid),
        .col_tready   (col_tready),
        .col_tdata    (col_tdata),
        .col_tkeep    (col_tkeep),
        .col_tid      (col_tid),
        .col_tuser    (col_tuser),
        .col_tlast    (col_tlast)
    );

    // Registers
    vse_apb_regs #(
        .SCHEMA_ENTRIES (SCHEMA_ENTRIES)
    ) apb_regs (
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

    // Gate the scan outputs, so they stay low in functional mode; scan stitching drives the first input from each chain's last register
    assign scan_out = scan_in & {17{scan_en}};

endmodule
