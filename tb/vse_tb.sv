// Severn-VSE top-level testbench
`timescale 1ns/1ps

module vse_tb;

  localparam int STIM_DEPTH = 32768;
  localparam int VAR_DEPTH = 16384;
  localparam int COL_DEPTH = 8192;
  localparam int WATCHDOG_CYCLES = 200000;
  localparam real RUN_LIMIT_NS = 4.0e6;
  localparam int MIN_CLEAR_CYCLES = 256;
  localparam int MIN_BEATS_PER_KCYCLE = 800;

  // Command opcodes, as tests/gen_cases.py writes them
  localparam logic [7:0] OP_END = 8'd0;
  localparam logic [7:0] OP_BEAT = 8'd1;
  localparam logic [7:0] OP_LOOP = 8'd2;
  localparam logic [7:0] OP_MEASURE = 8'd3;
  localparam logic [7:0] OP_CORE_RESET = 8'd4;
  localparam logic [7:0] OP_REVISION = 8'd5;
  localparam logic [7:0] OP_APB_WRITE = 8'd16;
  localparam logic [7:0] OP_APB_READ = 8'd17;
  localparam logic [7:0] OP_DRAIN = 8'd18;
  localparam logic [7:0] OP_WAIT = 8'd19;
  localparam logic [7:0] OP_READY = 8'd20;
  localparam logic [7:0] OP_APB_RESET_SWEEP = 8'd21;
  localparam logic [7:0] OP_RANDOM_START = 8'd22;
  localparam logic [7:0] OP_SYNC = 8'd23;
  localparam logic [7:0] OP_APB_RESET = 8'd24;
  localparam logic [7:0] OP_TEST_MODE = 8'd25;

  localparam int FLAG_ERROR = 0;
  localparam int FLAG_BOTH = 1;
  localparam int FLAG_ANY_ERROR = 1;
  localparam int FLAG_BATCH_END = 2;
  localparam int FLAG_PASS = 6;
  localparam int FLAG_CONCURRENT = 7;

  localparam logic [7:0] MEASURE_WORKLOAD = 8'd0;
  localparam logic [7:0] MEASURE_REPORT = 8'd1;
  localparam logic [7:0] MEASURE_WAITS = 8'd2;

  // Revision of the design under test, as one bit of a case's revision mask
`ifdef VSE_REVISION_B
  localparam logic [1:0] REVISION_BIT = 2'b10;
  localparam string REVISION_NAME = "B";
`else
  localparam logic [1:0] REVISION_BIT = 2'b01;
  localparam string REVISION_NAME = "A";
`endif

  localparam int LINE_LAST = 0;
  localparam int LINE_SEGMENT = 1;
  localparam int LINE_REWIND = 2;
  localparam int LINE_END = 3;
  localparam int LINE_OPTIONAL = 4;

  localparam logic [3:0] TOKEN_RECORD = 4'd0;
  localparam logic [3:0] TOKEN_OBJECT_END = 4'd2;
  localparam logic [3:0] TOKEN_ARRAY_END = 4'd4;
  localparam logic [3:0] TOKEN_KEY = 4'd5;
  localparam logic [3:0] TOKEN_NULL = 4'd11;

  // Clocks and resets
  real period_ns = 1.0;
  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic rst_n = 1'b1;
  logic presetn = 1'b1;

  initial begin
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // Give pclk an odd phase against clk
  initial begin
    #3.7;
    forever #5.0 pclk = ~pclk;
  end

  // Design ports
  logic tok_tvalid = 1'b0;
  wire tok_tready;
  logic [127:0] tok_tdata = '0;
  logic [15:0] tok_tkeep = '0;
  logic [4:0] tok_tuser = '0;
  logic tok_tlast = 1'b0;
  wire var_tvalid;
  logic var_tready = 1'b1;
  wire [127:0] var_tdata;
  wire [15:0] var_tkeep;
  wire [1:0] var_tuser;
  wire var_tlast;
  wire col_tvalid;
  logic col_tready = 1'b1;
  wire [127:0] col_tdata;
  wire [15:0] col_tkeep;
  wire [5:0] col_tid;
  wire [11:0] col_tuser;
  wire col_tlast;
  logic apb_psel = 1'b0;
  logic apb_penable = 1'b0;
  logic apb_pwrite = 1'b0;
  logic [11:0] apb_paddr = '0;
  logic [31:0] apb_pwdata = '0;
  wire [31:0] apb_prdata;
  wire apb_pready;
  wire apb_pslverr;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [16:0] scan_in = '0;
  wire [16:0] scan_out;

  vse dut (
    .clk(clk),
    .rst_n(rst_n),
    .pclk(pclk),
    .presetn(presetn),
    .tok_tvalid(tok_tvalid),
    .tok_tready(tok_tready),
    .tok_tdata(tok_tdata),
    .tok_tkeep(tok_tkeep),
    .tok_tuser(tok_tuser),
    .tok_tlast(tok_tlast),
    .var_tvalid(var_tvalid),
    .var_tready(var_tready),
    .var_tdata(var_tdata),
    .var_tkeep(var_tkeep),
    .var_tuser(var_tuser),
    .var_tlast(var_tlast),
    .col_tvalid(col_tvalid),
    .col_tready(col_tready),
    .col_tdata(col_tdata),
    .col_tkeep(col_tkeep),
    .col_tid(col_tid),
    .col_tuser(col_tuser),
    .col_tlast(col_tlast),
    .apb_psel(apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite(apb_pwrite),
    .apb_paddr(apb_paddr),
    .apb_pwdata(apb_pwdata),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Cases
  logic [207:0] stim [0:STIM_DEPTH-1];
  logic [159:0] var_expect [0:VAR_DEPTH-1];
  logic [175:0] col_expect [0:COL_DEPTH-1];
  string test_name = "";
  int seed = 1;

  // Shared state
  int cycle = 0;
  int activity = 0;
  int reset_count = 0;
  int apb_reset_count = 0;
  logic reset_pending = 1'b0;
  logic apb_reset_pending = 1'b0;
  int driver_line = 0;
  logic driver_done = 1'b0;
  int sequencer_done = 0;
  int var_percent = 100;
  int col_percent = 100;
  logic measuring = 1'b0;
  logic [7:0] measure_kind = MEASURE_WORKLOAD;
  int measured_beats = 0;
  int first_cycle = 0;
  int last_cycle = 0;
  int stalls = 0;
  int since_close = 0;
  int accepted_beats = 0;
  int wait_cycles = 0;
  int close_wait_cycles = 0;
  int batch_wait_cycles = 0;
  int batch_ends = 0;
  int stalls_start = 0;
  int wait_start = 0;
  int close_wait_start = 0;
  int batch_wait_start = 0;
  int batches_pending = 0;
  logic batch_wait = 1'b0;

  task automatic fail(input string reason);
    $display("BENCH FAIL %s (test %s, cycle %0d, %0t)", reason, test_name, cycle, $realtime);
    $finish;
  endtask

  function automatic string bytes_text(input logic [127:0] data, input logic [15:0] keep);
    string text = "";
    for (int i = 0; i < 16; i++) begin
      if (keep[i])
        text = {text, $sformatf("%02x", data[8*i +: 8])};
      else
        text = {text, "--"};
      if (i < 15)
        text = {text, " "};
    end
    return text;
  endfunction

  function automatic logic [127:0] kept(input logic [127:0] data, input logic [15:0] keep);
    logic [127:0] mask = '0;
    for (int i = 0; i < 16; i++)
      mask[8*i +: 8] = {8{keep[i]}};
    return data & mask;
  endfunction

  // Cycle count and watchdogs
  int watched_activity = 0;
  int idle_cycles = 0;
  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (activity != watched_activity) begin
      watched_activity <= activity;
      idle_cycles <= 0;
    end else begin
      idle_cycles <= idle_cycles + 1;
    end
    if (idle_cycles > WATCHDOG_CYCLES)
      fail($sformatf("watchdog: nothing moved for %0d cycles (driver line %0d)", idle_cycles, driver_line));
    if ($realtime > RUN_LIMIT_NS)
      fail("watchdog: run time limit");
  end

  // Output ready patterns
  logic [31:0] ready_state = 32'h1234_5678;
  always @(posedge clk) begin
    logic [31:0] next;
    next = ready_state;
    next = next ^ (next << 13);
    next = next ^ (next >> 17);
    next = next ^ (next << 5);
    ready_state <= next;
    var_tready <= (var_percent >= 100) || ((next[15:0] % 100) < var_percent);
    col_tready <= (col_percent >= 100) || ((next[31:16] % 100) < col_percent);
  end

  // Reset behaviour at the ports
  logic clear_wait = 1'b0;
  int clear_cycles = 0;
  always @(posedge clk) begin
    if (reset_count > 0 && !rst_n) begin
      if (tok_tready)
        fail("tok_tready high while rst_n is low");
      if (var_tvalid)
        fail("var_tvalid high while rst_n is low");
      if (col_tvalid)
        fail("col_tvalid high while rst_n is low");
      clear_wait <= 1'b1;
      clear_cycles <= 0;
    end else if (clear_wait) begin
      if (tok_tready) begin
        if (clear_cycles < MIN_CLEAR_CYCLES)
          fail($sformatf("tok_tready rose %0d cycles after rst_n, before the dictionary clear", clear_cycles));
        clear_wait <= 1'b0;
      end else begin
        clear_cycles <= clear_cycles + 1;
      end
    end
  end

  always @(posedge pclk) begin
    if (apb_reset_count > 0 && !presetn && apb_pready)
      fail("apb_pready high while presetn is low");
  end

  // Beat rate between object closes
  always @(posedge clk) begin
    if (measuring && rst_n && tok_tvalid) begin
      if (tok_tready && (tok_tuser[3:0] == TOKEN_OBJECT_END || tok_tuser[3:0] == TOKEN_ARRAY_END))
        since_close <= 0;
      else if (since_close < 1000)
        since_close <= since_close + 1;
      if (!tok_tready && tok_tuser[3:0] >= TOKEN_KEY && tok_tuser[3:0] <= TOKEN_NULL && since_close >= 3) begin
        stalls <= stalls + 1;
        if (stalls < 5)
          $display("bench: input stall between closes at cycle %0d, token type %0d", cycle, tok_tuser[3:0]);
      end
    end
  end

  // Input waits in a measured section, split into batch ends, closes and the rest
  always @(posedge clk) begin
    if (measuring && rst_n && tok_tvalid && !tok_tready) begin
      wait_cycles <= wait_cycles + 1;
      if (batch_wait)
        batch_wait_cycles <= batch_wait_cycles + 1;
      else if (since_close < 3)
        close_wait_cycles <= close_wait_cycles + 1;
    end
  end

  // Variant output check
  int var_line = 0;
  int var_loop = 0;
  int var_resets = 0;
  int var_frame = 0;
  int var_beat = 0;
  always @(posedge clk) begin
    logic [159:0] expect_line;
    if (reset_count != var_resets) begin
      while (!var_expect[var_line][152 + LINE_SEGMENT] && !var_expect[var_line][152 + LINE_END])
        var_line = var_line + 1;
      if (var_expect[var_line][152 + LINE_SEGMENT])
        var_line = var_line + 1;
      var_loop = 0;
      var_beat = 0;
      var_resets = reset_count;
    end
    if (reset_count > 0 && rst_n && var_tvalid && var_tready) begin
      activity = activity + 1;
      expect_line = var_expect[var_line];
      if (expect_line[152 + LINE_END] || expect_line[152 + LINE_SEGMENT])
        fail($sformatf("var frame %0d beat %0d: no beat expected, seen kind %0d last %0d bytes %s", var_frame,
                       var_beat, var_tuser, var_tlast, bytes_text(var_tdata, var_tkeep)));
      if (var_tuser != expect_line[145:144] || var_tkeep != expect_line[143:128] ||
          var_tlast != expect_line[152 + LINE_LAST] ||
          kept(var_tdata, var_tkeep) != kept(expect_line[127:0], expect_line[143:128]))
        fail($sformatf("var frame %0d beat %0d: expected kind %0d last %0d bytes %s, seen kind %0d last %0d bytes %s",
                       var_frame, var_beat, expect_line[145:144], expect_line[152 + LINE_LAST],
                       bytes_text(expect_line[127:0], expect_line[143:128]), var_tuser, var_tlast,
                       bytes_text(var_tdata, var_tkeep)));
      var_beat = var_beat + 1;
      if (var_tlast) begin
        var_frame = var_frame + 1;
        var_beat = 0;
        if (var_tuser == 2'd1 && batches_pending > 0)
          batches_pending = batches_pending - 1;
      end
      var_line = var_line + 1;
      while (var_expect[var_line][152 + LINE_REWIND]) begin
        if (var_loop + 1 < int'(var_expect[var_line][63:32])) begin
          var_loop = var_loop + 1;
          var_line = int'(var_expect[var_line][31:0]);
        end else begin
          var_loop = 0;
          var_line = var_line + 1;
        end
      end
    end
  end

  // Column output check
  int col_line = 0;
  int col_loop = 0;
  int col_resets = 0;
  int col_packet = 0;
  int col_beat = 0;
  always @(posedge clk) begin
    logic [175:0] expect_line;
    if (reset_count != col_resets) begin
      while (!col_expect[col_line][168 + LINE_SEGMENT] && !col_expect[col_line][168 + LINE_END])
        col_line = col_line + 1;
      if (col_expect[col_line][168 + LINE_SEGMENT])
        col_line = col_line + 1;
      col_loop = 0;
      col_beat = 0;
      col_resets = reset_count;
    end
    if (reset_count > 0 && rst_n && col_tvalid && col_tready) begin
      activity = activity + 1;

      // Skip the entries of a dropped record up to its cancel marker
      if (col_beat == 0 && col_expect[col_line][168 + LINE_OPTIONAL] && col_tid == 6'd63 && col_tuser == 12'd0) begin
        while (col_expect[col_line][168 + LINE_OPTIONAL])
          col_line = col_line + 1;
      end

      expect_line = col_expect[col_line];
      if (expect_line[168 + LINE_END] || expect_line[168 + LINE_SEGMENT])
        fail($sformatf("col packet %0d beat %0d: no beat expected, seen tid %0d user %03x last %0d bytes %s",
                       col_packet, col_beat, col_tid, col_tuser, col_tlast, bytes_text(col_tdata, col_tkeep)));
      if (col_tid != expect_line[165:160] || col_tuser != expect_line[155:144] || col_tkeep != expect_line[143:128] ||
          col_tlast != expect_line[168 + LINE_LAST] ||
          kept(col_tdata, col_tkeep) != kept(expect_line[127:0], expect_line[143:128]))
        fail($sformatf("col packet %0d beat %0d: expected tid %0d user %03x last %0d bytes %s, seen tid %0d user %03x last %0d bytes %s",
                       col_packet, col_beat, expect_line[165:160], expect_line[155:144], expect_line[168 + LINE_LAST],
                       bytes_text(expect_line[127:0], expect_line[143:128]), col_tid, col_tuser, col_tlast,
                       bytes_text(col_tdata, col_tkeep)));
      col_beat = col_beat + 1;
      if (col_tlast) begin
        col_packet = col_packet + 1;
        col_beat = 0;
      end
      col_line = col_line + 1;
      while (col_expect[col_line][168 + LINE_REWIND]) begin
        if (col_loop + 1 < int'(col_expect[col_line][63:32])) begin
          col_loop = col_loop + 1;
          col_line = int'(col_expect[col_line][31:0]);
        end else begin
          col_loop = 0;
          col_line = col_line + 1;
        end
      end
    end
  end

  // Core reset, and the APB reset with it where asked
  task automatic core_reset(input int delay_ps, input int length_ps, input logic both);
    real length_ns;
    length_ns = length_ps / 1000.0;
    if (length_ns < 40.0 * period_ns)
      length_ns = 40.0 * period_ns;
    if (length_ns < 40.0)
      length_ns = 40.0;
    #(delay_ps / 1000.0);
    rst_n = 1'b0;
    if (both) begin
      presetn = 1'b0;
      apb_reset_count = apb_reset_count + 1;
    end
    reset_count = reset_count + 1;
    $display("bench: rst_n%s low for %0.1f ns at %0t", both ? " and presetn" : "", length_ns, $realtime);
    #(length_ns);
    rst_n = 1'b1;
    presetn = 1'b1;
    reset_pending = 1'b0;
  endtask

  // Token driver
  task automatic driver();
    int line = 0;
    int loop = 0;
    logic [207:0] command;
    forever begin
      command = stim[line];
      driver_line = line;

      // Pass a command that the sequencer issues once the tokens reach it, without holding them
      if (command[207:200] >= OP_APB_WRITE && command[192 + FLAG_PASS]) begin
        line = line + 1;
        continue;
      end

      // Withdraw the last beat once it is taken, unless another follows
      if (command[207:200] != OP_BEAT && tok_tvalid) begin
        @(negedge clk);
        tok_tvalid = 1'b0;
      end
      case (command[207:200])
        OP_END: begin
          driver_done = 1'b1;
          return;
        end
        OP_BEAT: begin
          // Drive and judge the input at the falling edge, away from the edge that takes the beat
          @(negedge clk);
          if (command[172:168] == {1'b0, TOKEN_RECORD} && reset_pending) begin
            tok_tvalid = 1'b0;
            while (reset_pending)
              @(negedge clk);
          end
          tok_tvalid = 1'b1;
          tok_tdata = command[127:0];
          tok_tkeep = command[191:176];
          tok_tuser = command[172:168];
          tok_tlast = command[160];
          while (!(rst_n && tok_tready))
            @(negedge clk);
          @(posedge clk);
          activity = activity + 1;
          accepted_beats = accepted_beats + 1;
          if (measuring) begin
            if (measured_beats == 0)
              first_cycle = cycle;
            last_cycle = cycle;
            measured_beats = measured_beats + 1;
          end

          // A batch end's wait lasts until the first beat taken after its metadata frame
          if (command[192 + FLAG_BATCH_END]) begin
            batch_wait = 1'b1;
            batches_pending = batches_pending + 1;
            batch_ends = batch_ends + 1;
          end else if (batches_pending == 0) begin
            batch_wait = 1'b0;
          end
          line = line + 1;
        end
        OP_REVISION: begin
          if ((command[161:160] & REVISION_BIT) == 2'b00)
            fail($sformatf("the case holds for revision mask %0d, and this bench is built for revision %s",
                           command[161:160], REVISION_NAME));
          $display("bench: %s, expected streams of revision %s", test_name, REVISION_NAME);
          line = line + 1;
        end
        OP_LOOP: begin
          if (loop + 1 < int'(command[159:128])) begin
            loop = loop + 1;
            line = int'(command[191:160]);
          end else begin
            loop = 0;
            line = line + 1;
          end
        end
        OP_MEASURE: begin
          if (command[160]) begin
            measuring <= 1'b1;
            measure_kind = command[199:192];
            measured_beats = 0;
            stalls_start = stalls;
            wait_start = wait_cycles;
            close_wait_start = close_wait_cycles;
            batch_wait_start = batch_wait_cycles;
            batch_ends = 0;
          end else begin
            measuring <= 1'b0;
            report_rate(command);
          end
          line = line + 1;
        end
        OP_CORE_RESET: begin
          reset_pending = 1'b1;
          fork
            core_reset(int'(command[191:160]), int'(command[159:128]), command[192 + FLAG_BOTH]);
          join_none
          line = line + 1;
        end
        OP_RANDOM_START: begin
          for (int i = 0; i < int'(command[191:160]); i++) begin
            tok_tvalid <= 1'($urandom);
            tok_tdata <= {$urandom, $urandom, $urandom, $urandom};
            tok_tkeep <= 16'($urandom);
            tok_tuser <= 5'($urandom);
            tok_tlast <= 1'($urandom);
            @(posedge clk);
          end
          tok_tvalid <= 1'b0;
          line = line + 1;
        end
        default: begin
          if (!command[192 + FLAG_CONCURRENT]) begin
            while (sequencer_done <= line)
              @(posedge clk);
          end
          line = line + 1;
        end
      endcase
    end
  endtask

  task automatic report_rate(input logic [207:0] command);
    int span;
    int rate;
    int waits;
    int batch_waits;
    int close_waits;
    int between;
    span = last_cycle - first_cycle + 1;
    rate = span > 0 ? (measured_beats * 1000) / span : 0;
    between = stalls - stalls_start;
    waits = wait_cycles - wait_start;
    batch_waits = batch_wait_cycles - batch_wait_start;
    close_waits = close_wait_cycles - close_wait_start;
    $display("bench: %0d beats in %0d cycles, %0d stalls between closes", measured_beats, span, between);
    case (measure_kind)
      MEASURE_REPORT: begin
        $display("bench: input waited %0d cycles: %0d in %0d batch ends, %0d after closes, %0d others", waits,
                 batch_waits, batch_ends, close_waits, waits - batch_waits - close_waits);
        $display("FIGURE wide_beats_per_kcycle %0d", rate);
        $display("FIGURE wide_batch_ends %0d", batch_ends);
        $display("FIGURE wide_batch_end_wait_cycles %0d", batch_waits);
        $display("FIGURE wide_dictionary_wait_cycles %0d", waits - batch_waits - close_waits);
      end
      // Waits outside closes and batch ends, held between the bounds that the case gives
      MEASURE_WAITS: begin
        waits = waits - batch_waits - close_waits;
        $display("bench: %0d dictionary waits, expected %0d to %0d", waits, command[159:128], command[31:0]);
        case (command[33:32])
          2'd1: $display("FIGURE long_insert_wait_cycles %0d", waits);
          2'd2: $display("FIGURE new_after_hit_wait_cycles %0d", waits);
          default: $display("FIGURE probe_wait_cycles %0d", waits);
        endcase
        if (waits < int'(command[159:128]) || waits > int'(command[31:0]))
          fail($sformatf("%0d input waits in the dictionary, expected %0d to %0d", waits, command[159:128],
                         command[31:0]));
      end
      default: begin
        $display("FIGURE beats_per_kcycle %0d", rate);
        if (rate < MIN_BEATS_PER_KCYCLE)
          fail($sformatf("input rate %0d beats per 1,000 cycles, below %0d", rate, MIN_BEATS_PER_KCYCLE));
        if (between > 0)
          fail($sformatf("%0d cycles without a beat between object closes", between));
      end
    endcase
  endtask

  // APB master
  task automatic apb_access(input logic write, input logic [11:0] addr, input logic [31:0] wdata,
                            output logic [31:0] rdata, output logic error, output logic aborted);
    int waited = 0;
    rdata = '0;
    error = 1'b0;
    aborted = 1'b0;
    // Drive and judge the bus at the falling edge, away from the edge that samples it
    @(negedge pclk);
    if (!presetn) begin
      aborted = 1'b1;
      return;
    end
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = addr;
    apb_pwdata = wdata;
    @(negedge pclk);
    if (!presetn) begin
      apb_psel = 1'b0;
      aborted = 1'b1;
      return;
    end
    apb_penable = 1'b1;
    forever begin
      #0.1;
      if (!presetn) begin
        apb_psel = 1'b0;
        apb_penable = 1'b0;
        aborted = 1'b1;
        return;
      end
      if (apb_pready) begin
        rdata = apb_prdata;
        error = apb_pslverr;
        @(posedge pclk);
        @(negedge pclk);
        break;
      end
      @(negedge pclk);
      waited = waited + 1;
      if (waited > 1000)
        fail($sformatf("APB access to %03x never completed", addr));
    end
    apb_psel <= 1'b0;
    apb_penable <= 1'b0;
    activity = activity + 1;
  endtask

  task automatic apb_reset(input real length_ns);
    apb_reset_pending = 1'b1;
    presetn = 1'b0;
    apb_reset_count = apb_reset_count + 1;
    #(length_ns);
    presetn = 1'b1;
    apb_reset_pending = 1'b0;
  endtask

  // Sweep an APB reset over one access, then read straight after it
  task automatic apb_reset_sweep(input logic [11:0] addr, input int steps, input int step_ps, input logic [31:0] base,
                                 input logic [31:0] previous);
    logic [31:0] value;
    logic [31:0] rdata;
    logic error;
    logic aborted;
    logic write;
    for (int step = 0; step < steps; step++) begin
      value = base + step;
      write = (step % 2) == 0;
      fork
        apb_access(write, addr, value, rdata, error, aborted);
        begin
          #((450 + step * step_ps) / 1000.0);
          apb_reset(40.0);
        end
      join
      apb_access(1'b0, addr, '0, rdata, error, aborted);
      if (aborted || error)
        fail($sformatf("APB read after presetn, sweep step %0d: aborted %0d pslverr %0d", step, aborted, error));
      if (rdata != previous && !(write && rdata == value))
        fail($sformatf("APB reset sweep step %0d: %03x reads %08x, expected %08x%s", step, addr, rdata, previous,
                       write ? $sformatf(" or %08x", value) : ""));
      previous = rdata;
    end
    $display("bench: APB reset swept over %0d steps of %0d ps", steps, step_ps);
  endtask

  // Sequencer
  task automatic sequencer();
    int line = 0;
    int drains = 0;
    logic [207:0] command;
    logic [31:0] rdata;
    logic error;
    logic aborted;
    forever begin
      command = stim[line];
      if (command[207:200] == OP_END) begin
        while (!driver_done)
          @(posedge pclk);
        finish_run();
        return;
      end
      if (command[207:200] < OP_APB_WRITE && command[207:200] != OP_RANDOM_START) begin
        line = line + 1;
        continue;
      end
      if (!command[192 + FLAG_CONCURRENT] && command[207:200] != OP_RANDOM_START) begin
        while (driver_line < line || reset_pending || apb_reset_pending)
          @(posedge pclk);
      end
      case (command[207:200])
        OP_APB_WRITE: begin
          apb_access(1'b1, command[171:160], command[159:128], rdata, error, aborted);
          if (aborted)
            fail($sformatf("APB write to %03x aborted", command[171:160]));
          if (error != command[192 + FLAG_ERROR])
            fail($sformatf("APB write to %03x: pslverr %0d, expected %0d", command[171:160], error,
                           command[192 + FLAG_ERROR]));
        end
        OP_APB_READ: begin
          apb_access(1'b0, command[171:160], '0, rdata, error, aborted);
          if (aborted)
            fail($sformatf("APB read of %03x aborted", command[171:160]));
          if (!command[192 + FLAG_ANY_ERROR] && error != command[192 + FLAG_ERROR])
            fail($sformatf("APB read of %03x: pslverr %0d, expected %0d", command[171:160], error,
                           command[192 + FLAG_ERROR]));
          if (!error && (rdata & command[31:0]) != (command[159:128] & command[31:0]))
            fail($sformatf("APB read of %03x: %08x, expected %08x", command[171:160], rdata, command[159:128]));
        end
        OP_DRAIN: begin
          while (var_line < int'(command[191:160]) || col_line < int'(command[159:128]))
            @(posedge pclk);
          drains = drains + 1;
          $display("bench: %s drain %0d at cycle %0d, %0d beats in, %0d frames and %0d column packets out",
                   test_name, drains, cycle, accepted_beats, var_frame, col_packet);
        end
        OP_WAIT: begin
          #(command[191:160] / 1000.0);
        end
        OP_READY: begin
          var_percent = int'(command[191:160]);
          col_percent = int'(command[159:128]);
        end
        OP_APB_RESET_SWEEP: begin
          apb_reset_sweep(command[171:160], int'(command[159:128]), int'(command[31:0]), command[63:32], command[95:64]);
        end
        OP_RANDOM_START: begin
          for (int i = 0; i < int'(command[191:160]) / 10; i++) begin
            apb_psel <= 1'($urandom);
            apb_penable <= 1'($urandom);
            apb_pwrite <= 1'($urandom);
            apb_paddr <= 12'($urandom);
            apb_pwdata <= $urandom;
            @(posedge pclk);
          end
          apb_psel <= 1'b0;
          apb_penable <= 1'b0;
        end
        OP_APB_RESET: begin
          #1.15;
          apb_reset(command[191:160] / 1000.0);
        end
        OP_TEST_MODE: begin
          test_mode = command[160];
          $display("bench: test_mode %0d at cycle %0d", test_mode, cycle);
        end
        default: begin
        end
      endcase
      sequencer_done = line + 1;
      line = line + 1;
    end
  endtask

  task automatic finish_run();
    repeat (200)
      @(posedge clk);
    if (!var_expect[var_line][152 + LINE_END])
      fail($sformatf("variant output stopped at frame %0d, expected line %0d", var_frame, var_line));
    if (!col_expect[col_line][168 + LINE_END])
      fail($sformatf("column output stopped at packet %0d, expected line %0d", col_packet, col_line));
    $display("bench: %s done at cycle %0d, %0d beats in, %0d frames and %0d column packets checked", test_name, cycle,
             accepted_beats, var_frame, col_packet);
    $display("BENCH PASS");
    $finish;
  endtask

  initial begin
    string stem;
    if (!$value$plusargs("test=%s", test_name)) begin
      $display("BENCH FAIL no +test=NAME given");
      $finish;
    end
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", period_ns));
    ready_state = 32'h1234_5678 ^ seed;
    stem = {"tests/cases/", test_name};
    $readmemh({stem, "_stim.hex"}, stim);
    $readmemh({stem, "_var.hex"}, var_expect);
    $readmemh({stem, "_col.hex"}, col_expect);
    $display("bench: %s, seed %0d, clk period %0.3f ns", test_name, seed, period_ns);
    fork
      driver();
      sequencer();
    join_none
  end

endmodule
