`timescale 1ns/1ps

module chest2a_tb;

  localparam int MAX_BURSTS = 4096;
  localparam int MAX_TONES = 1 << 18;
  localparam int MAX_WORDS = 1 << 17;
  localparam int MAX_EVENTS = 4096;
  localparam int MAX_SYMBOLS = 1024;
  localparam int ERROR_LIMIT = 5;
  localparam int DRAIN_CYCLES = 6000;
  localparam int TONES = 1200;
  localparam int BURST_SPACING = 5000;
  localparam int APB_TIMEOUT_CYCLES = 200;
  localparam int REPLAY_DELAY = 35;
  localparam int AREAS = 2;
  // the address map keeps four area blocks, of which areas 2 and 3 hold no register
  localparam int BLOCKS = 4;

  // register map
  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_CTRL = 12'h004;
  localparam logic [11:0] REG_STATUS = 12'h008;
  localparam logic [11:0] REG_BURSTS = 12'h00C;
  localparam logic [11:0] REG_REPLAYS = 12'h010;
  localparam logic [11:0] REG_GRID = 12'h014;
  localparam logic [7:0] AREA_ID = 8'h00;
  localparam logic [7:0] AREA_CTRL = 8'h04;
  localparam logic [7:0] SF_MASK = 8'h08;
  localparam logic [7:0] AREA_STATE = 8'h0C;
  localparam logic [7:0] AREA_POWER = 8'h10;
  localparam logic [7:0] AREA_NOISE = 8'h14;
  localparam logic [7:0] AREA_SNAPSHOT = 8'h18;
  localparam logic [7:0] AREA_SYMBOLS = 8'h1C;
  localparam logic [31:0] CHIP_ID = 32'h4348_2001;
  localparam logic [31:0] STATE_RESET = 32'h03FF_0000;

  typedef enum int {APB_OK, APB_ERROR, APB_LOST, APB_TIMEOUT} apb_status_t;
  typedef enum int {RESET_CORE, RESET_APB, RESET_BOTH} reset_kind_t;

  // clocks and resets
  real clk_period = 9.6;
  real pclk_period = 20.0;
  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic rst_n = 1'b1;
  logic presetn = 1'b1;
  longint cycle = 0;

  // west link
  logic fft_valid = 1'b0;
  logic fft_sop = 1'b0;
  logic [63:0] fft_data = '0;
  logic [3:0] fft_symbol = '0;
  logic [3:0] fft_subframe = '0;
  logic fft_mbsfn = 1'b0;
  wire fft_ready;
  logic scan_en = 1'b0;
  // high until both resets have fallen, see the main block
  logic test_mode = 1'b1;
  logic [11:0] scan_in = '0;
  wire [11:0] scan_out;

  // east ports
  wire comb0_valid;
  wire comb0_sop;
  wire [3:0] comb0_symbol;
  wire [47:0] comb0_data;
  wire comb1_valid;
  wire comb1_sop;
  wire [3:0] comb1_symbol;
  wire [47:0] comb1_data;

  // apb
  logic apb_psel = 1'b0;
  logic apb_penable = 1'b0;
  logic apb_pwrite = 1'b0;
  logic [11:0] apb_paddr = '0;
  logic [31:0] apb_pwdata = '0;
  wire [31:0] apb_prdata;
  wire apb_pready;
  wire apb_pslverr;

  chest2a dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .fft_valid    (fft_valid),
    .fft_ready    (fft_ready),
    .fft_sop      (fft_sop),
    .fft_data     (fft_data),
    .fft_symbol   (fft_symbol),
    .fft_subframe (fft_subframe),
    .fft_mbsfn    (fft_mbsfn),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .scan_in      (scan_in),
    .comb0_valid  (comb0_valid),
    .comb0_sop    (comb0_sop),
    .comb0_symbol (comb0_symbol),
    .comb0_data   (comb0_data),
    .comb1_valid  (comb1_valid),
    .comb1_sop    (comb1_sop),
    .comb1_symbol (comb1_symbol),
    .comb1_data   (comb1_data),
    .scan_out     (scan_out),
    .pclk         (pclk),
    .presetn      (presetn),
    .apb_psel     (apb_psel),
    .apb_penable  (apb_penable),
    .apb_pwrite   (apb_pwrite),
    .apb_paddr    (apb_paddr),
    .apb_pwdata   (apb_pwdata),
    .apb_prdata   (apb_prdata),
    .apb_pready   (apb_pready),
    .apb_pslverr  (apb_pslverr)
  );

  logic [AREAS-1:0] comb_valid;
  logic [AREAS-1:0] comb_sop;
  logic [3:0] comb_symbol [AREAS];
  logic [47:0] comb_data [AREAS];

  assign comb_valid = {comb1_valid, comb0_valid};
  assign comb_sop = {comb1_sop, comb0_sop};
  assign comb_symbol[0] = comb0_symbol;
  assign comb_symbol[1] = comb1_symbol;
  assign comb_data[0] = comb0_data;
  assign comb_data[1] = comb1_data;

  // run state
  string test_name = "";
  int error_count = 0;
  bit monitor_on = 1'b0;
  bit compare_on = 1'b0;
  bit silence_on = 1'b1;
  bit realistic_link = 1'b0;
  longint watchdog_limit = 64'd4_000_000;
  longint silence_from = -1;
  longint silence_to = -1;
  longint silence_sop = -1;

  // case data
  logic [31:0] counts [0:7];
  logic [63:0] bursts [0:MAX_BURSTS-1];
  logic [63:0] tones [0:MAX_TONES-1];
  logic [63:0] expected0 [0:MAX_WORDS-1];
  logic [63:0] expected1 [0:MAX_WORDS-1];
  logic [127:0] events [0:MAX_EVENTS-1];
  int burst_count = 0;
  int tone_count = 0;
  int event_count = 0;
  int word_count [AREAS];
  int word_index [AREAS];
  int event_go = 0;
  int event_done = 0;

  // output monitor state
  bit previous_valid [AREAS];
  bit in_symbol [AREAS];
  int symbol_tones [AREAS];
  logic [3:0] symbol_number [AREAS];
  longint unsigned symbol_hash [AREAS];
  longint symbol_start [AREAS];
  logic [3:0] done_symbol [AREAS][0:MAX_SYMBOLS-1];
  longint unsigned done_hash [AREAS][0:MAX_SYMBOLS-1];
  longint done_start [AREAS][0:MAX_SYMBOLS-1];
  int done_count [AREAS];
  int done_checked [AREAS];
  longint run_first [AREAS];
  longint run_tones [AREAS];
  longint window_tones [AREAS];
  longint window_cycles [AREAS];
  longint valid_cycles [AREAS] = '{0, 0};

  // last tone cycle of the latest bursts on the west link, newest first
  longint burst_last [4] = '{-1, -1, -1, -1};
  int timed_symbols = 0;

  // apb state
  bit presetn_fell = 1'b0;
  bit apb_active = 1'b0;
  realtime apb_start_time = 0;
  realtime apb_end_time = 0;
  realtime core_reset_fall = -1.0e9;
  realtime core_reset_rise = -1.0e9;
  realtime apb_reset_fall = -1.0e9;

  // drivers at the west link
  int driving_tone = -1;

  // clocks
  initial begin
    void'($value$plusargs("period_ns=%f", clk_period));
    forever #(clk_period / 2.0) clk = ~clk;
  end

  // pclk is offset so that its edges never meet those of clk
  initial begin
    #3.1;
    forever #(pclk_period / 2.0) pclk = ~pclk;
  end

  always @(posedge clk) cycle <= cycle + 1;

  always @(posedge clk) begin
    if (cycle > watchdog_limit) begin
      $display("ERROR cycle %0d: watchdog expired", cycle);
      $display("BENCH FAIL %s", test_name);
      $finish;
    end
  end

  always @(negedge presetn) presetn_fell = 1'b1;

  // reporting
  function automatic void report_error(string message);
    error_count++;
    $display("ERROR cycle %0d: %s", cycle, message);
    if (error_count >= ERROR_LIMIT) begin
      $display("stopping after %0d errors", error_count);
      $display("BENCH FAIL %s", test_name);
      $finish;
    end
  endfunction

  // the simulator may finish the time step after $finish, so the caller stops here
  task automatic abort_run(input string message);
    $display("ERROR: %s", message);
    $display("BENCH FAIL %s", test_name);
    $finish;
    #1;
  endtask

  function automatic string status_name(apb_status_t status);
    case (status)
      APB_OK: return "ok";
      APB_ERROR: return "error response";
      APB_LOST: return "lost to the APB reset";
      default: return "timeout";
    endcase
  endfunction

  function automatic string reset_name(reset_kind_t kind);
    case (kind)
      RESET_CORE: return "core";
      RESET_APB: return "APB";
      default: return "double";
    endcase
  endfunction

  function automatic string access_name(bit write);
    if (write) return "write";
    return "read";
  endfunction

  function automatic logic [11:0] area_register(int area, logic [7:0] offset);
    return 12'(12'h100 * (area + 1)) + 12'(offset);
  endfunction

  // output checks
  function automatic logic [63:0] expected_word(int area, int index);
    if (area == 0) return expected0[index];
    return expected1[index];
  endfunction

  function automatic string word_text(logic [52:0] word);
    return $sformatf("sop %b symbol %0d data %012h", word[52], word[51:48], word[47:0]);
  endfunction

  function automatic void mismatch(int area, int index, logic [52:0] expected, logic [52:0] got);
    report_error($sformatf("area %0d word %0d: expected %s, got %s",
                           area, index, word_text(expected), word_text(got)));
  endfunction

  // Words marked "may be cut" are accepted as a prefix of their run. After a
  // gap the stream may also restart at a later sop word of the same run,
  // because two abandoned replays can follow each other in one run.
  function automatic void compare_word(int area, logic [52:0] got, bit after_gap);
    int index = word_index[area];
    int next_whole;
    logic [63:0] word;
    if (index >= word_count[area]) begin
      report_error($sformatf("area %0d word %0d: no more words expected, got %s",
                             area, index, word_text(got)));
      return;
    end
    word = expected_word(area, index);
    if (!word[53]) begin
      if (word[52:0] !== got) mismatch(area, index, word[52:0], got);
      word_index[area] = index + 1;
      return;
    end
    if (!after_gap) begin
      if (word[52:0] !== got) mismatch(area, index, word[52:0], got);
      word_index[area] = index + 1;
      return;
    end
    next_whole = index;
    while (next_whole < word_count[area]) begin
      word = expected_word(area, next_whole);
      if (!word[53]) break;
      if (word[52] && word[52:0] === got) begin
        word_index[area] = next_whole + 1;
        return;
      end
      next_whole++;
    end
    if (next_whole >= word_count[area]) begin
      report_error($sformatf("area %0d word %0d: only words that may be cut remain, got %s",
                             area, index, word_text(got)));
      word_index[area] = next_whole;
      return;
    end
    word = expected_word(area, next_whole);
    if (word[52:0] !== got) mismatch(area, next_whole, word[52:0], got);
    word_index[area] = next_whole + 1;
  endfunction

  // A replay's symbol j starts on area a exactly 35 + a + 1200 j cycles after
  // the last tone of the burst that made it due. A replay cut by a burst can
  // still send a sop in that burst's first four cycles, so the trigger is the
  // latest burst that has a tone at least four cycles back.
  function automatic void track_link();
    if (fft_valid !== 1'b1 || fft_ready !== 1'b1) return;
    if (fft_sop === 1'b1) begin
      for (int index = 3; index > 0; index--)
        burst_last[index] = burst_last[index - 1];
    end
    burst_last[0] = cycle;
  endfunction

  function automatic void check_replay_timing(int area, logic [3:0] symbol);
    int place = symbol == 4'd11 ? 0 : (symbol - 4'd3) % 4;
    longint expected = REPLAY_DELAY + area + TONES * place;
    for (int index = 0; index < 4; index++) begin
      if (burst_last[index] < 0) break;
      if (cycle - burst_last[index] < 4) continue;
      if (cycle - burst_last[index] == expected)
        timed_symbols++;
      else
        report_error($sformatf("area %0d: symbol %0d starts %0d cycles after the last tone of cycle %0d, expected %0d",
                               area, symbol, cycle - burst_last[index], burst_last[index], expected));
      return;
    end
    report_error($sformatf("area %0d: symbol %0d starts with no burst before it", area, symbol));
  endfunction

  function automatic void observe(int area);
    logic valid = comb_valid[area];
    logic sop = comb_sop[area];
    logic [3:0] symbol = comb_symbol[area];
    logic [47:0] data = comb_data[area];

    if ($isunknown(valid)) begin
      report_error($sformatf("comb%0d_valid is unknown", area));
      return;
    end

    if (!valid) begin
      if (sop !== 1'b0 || symbol !== 4'd0 || data !== 48'd0)
        report_error($sformatf("comb%0d_sop, _symbol or _data not zero while comb%0d_valid is low",
                               area, area));
      if (previous_valid[area]) begin
        window_tones[area] += run_tones[area];
        window_cycles[area] += cycle - run_first[area];
      end
      previous_valid[area] = 1'b0;
      return;
    end

    valid_cycles[area]++;
    if ($isunknown({sop, symbol, data}))
      report_error($sformatf("comb%0d_sop, _symbol or _data unknown while valid", area));
    if (silence_on && cycle >= silence_from && cycle <= silence_to)
      report_error($sformatf("comb%0d_valid high %0d cycles after the fft_sop of cycle %0d",
                             area, cycle - silence_sop, silence_sop));

    // symbol structure
    if (sop) begin
      if (in_symbol[area] && previous_valid[area])
        report_error($sformatf("area %0d: sop after %0d tones of symbol %0d",
                               area, symbol_tones[area], symbol_number[area]));
      if (!(symbol inside {4'd3, 4'd4, 4'd5, 4'd7, 4'd8, 4'd9, 4'd11}))
        report_error($sformatf("area %0d: combined symbol number %0d", area, symbol));
      in_symbol[area] = 1'b1;
      symbol_tones[area] = 0;
      symbol_number[area] = symbol;
      symbol_hash[area] = 64'd1469598103934665603;
      symbol_start[area] = cycle;
      check_replay_timing(area, symbol);
    end else if (!in_symbol[area]) begin
      report_error($sformatf("area %0d: combined tone outside a symbol", area));
    end else if (!previous_valid[area]) begin
      report_error($sformatf("area %0d: gap after tone %0d of symbol %0d",
                             area, symbol_tones[area], symbol_number[area]));
    end else if (symbol !== symbol_number[area]) begin
      report_error($sformatf("area %0d: symbol number changed from %0d to %0d inside a symbol",
                             area, symbol_number[area], symbol));
    end
    if (in_symbol[area]) begin
      symbol_tones[area]++;
      symbol_hash[area] = (symbol_hash[area] ^ {16'd0, data}) * 64'd1099511628211;
      if (symbol_tones[area] == TONES) begin
        in_symbol[area] = 1'b0;
        if (done_count[area] < MAX_SYMBOLS) begin
          done_symbol[area][done_count[area]] = symbol_number[area];
          done_hash[area][done_count[area]] = symbol_hash[area];
          done_start[area][done_count[area]] = symbol_start[area];
          done_count[area]++;
        end
      end
    end

    // throughput windows
    if (!previous_valid[area]) begin
      run_first[area] = cycle;
      run_tones[area] = 0;
    end
    run_tones[area]++;

    if (compare_on)
      compare_word(area, {sop, symbol, data}, !previous_valid[area]);
    previous_valid[area] = 1'b1;
  endfunction

  // outputs are sampled just before the rising edge, so that async resets
  // asserted on a falling edge never race the sample
  always @(negedge clk) begin
    #(clk_period / 2.0 - 0.3);
    if (monitor_on) begin
      track_link();
      for (int area = 0; area < AREAS; area++)
        observe(area);
      if (rst_n === 1'b0) begin
        if (fft_ready !== 1'b0)
          report_error("fft_ready not low while rst_n is low");
        if (comb_valid !== 2'b00)
          report_error($sformatf("comb valid %b while rst_n is low", comb_valid));
      end else if ($isunknown(fft_ready)) begin
        report_error("fft_ready is unknown");
      end
    end
  end

  always @(negedge pclk) begin
    #(pclk_period / 2.0 - 0.2);
    if (monitor_on && presetn === 1'b1) begin
      if ($isunknown({apb_pready, apb_pslverr}))
        report_error("apb_pready or apb_pslverr is unknown");
      else if (!apb_pready && (apb_prdata !== 32'd0 || apb_pslverr !== 1'b0))
        report_error($sformatf("apb_prdata %h or apb_pslverr %b without apb_pready",
                               apb_prdata, apb_pslverr));
    end
  end

  // apb master
  task automatic apb_access(input logic write, input logic [11:0] address, input logic [31:0] write_data,
                            output logic [31:0] read_data, output apb_status_t status);
    int waited = 0;
    bit done = 1'b0;
    read_data = '0;
    status = APB_TIMEOUT;
    @(negedge pclk);
    while (presetn !== 1'b1) @(negedge pclk);
    presetn_fell = 1'b0;
    apb_active = 1'b1;
    apb_start_time = $realtime;
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = write ? write_data : 32'd0;
    @(negedge pclk);
    apb_penable = 1'b1;
    while (!done) begin
      #(pclk_period / 2.0 - 0.2);
      if (presetn_fell) begin
        status = APB_LOST;
        done = 1'b1;
      end else if (apb_pready === 1'b1) begin
        read_data = apb_prdata;
        status = (apb_pslverr === 1'b1) ? APB_ERROR : APB_OK;
        done = 1'b1;
      end else if (++waited > APB_TIMEOUT_CYCLES) begin
        report_error($sformatf("APB access to %03h not answered in %0d pclk cycles",
                               address, APB_TIMEOUT_CYCLES));
        done = 1'b1;
      end
      apb_end_time = $realtime + 0.2;
      @(negedge pclk);
    end
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    apb_paddr = '0;
    apb_pwdata = '0;
    apb_active = 1'b0;
  endtask

  task automatic apb_write(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] ignored;
    apb_status_t status;
    apb_access(1'b1, address, data, ignored, status);
    if (status != APB_OK)
      report_error($sformatf("write %03h = %h: %s", address, data, status_name(status)));
  endtask

  task automatic apb_read(input logic [11:0] address, output logic [31:0] data);
    apb_status_t status;
    apb_access(1'b0, address, 32'd0, data, status);
    if (status != APB_OK)
      report_error($sformatf("read %03h: %s", address, status_name(status)));
  endtask

  task automatic apb_expect(input logic [11:0] address, input logic [31:0] expected,
                            input logic [31:0] mask = 32'hFFFF_FFFF);
    logic [31:0] data;
    apb_status_t status;
    apb_access(1'b0, address, 32'd0, data, status);
    if (status != APB_OK)
      report_error($sformatf("read %03h: %s", address, status_name(status)));
    else if ((data & mask) !== (expected & mask))
      report_error($sformatf("read %03h: expected %h under mask %h, got %h", address, expected, mask, data));
  endtask

  // resets
  task automatic core_reset_pulse(input real length);
    rst_n = 1'b0;
    core_reset_fall = $realtime;
    #(length);
    rst_n = 1'b1;
    core_reset_rise = $realtime;
  endtask

  task automatic apb_reset_pulse(input real length);
    presetn = 1'b0;
    apb_reset_fall = $realtime;
    #(length);
    presetn = 1'b1;
  endtask

  task automatic reset_pulse(input reset_kind_t kind);
    case (kind)
      RESET_CORE: core_reset_pulse(2.0 * clk_period);
      RESET_APB: apb_reset_pulse(8.0 * pclk_period);
      default:
        fork
          core_reset_pulse(2.0 * clk_period);
          apb_reset_pulse(8.0 * pclk_period);
        join
    endcase
  endtask

  // the APB side's core reset flag clears two pclk edges after rst_n rises
  task automatic wait_recovered();
    int waited = 0;
    while (fft_ready !== 1'b1) begin
      @(negedge clk);
      if (++waited > 20) begin
        report_error("fft_ready still low 20 cycles after rst_n rose");
        break;
      end
    end
    repeat (3) @(posedge pclk);
  endtask

  // west link
  task automatic idle_cycle();
    @(negedge clk);
    fft_valid = 1'b0;
    fft_sop = 1'b0;
    fft_data = '0;
    if (realistic_link) begin
      fft_symbol = '0;
      fft_subframe = '0;
      fft_mbsfn = 1'b0;
    end else begin
      {fft_mbsfn, fft_subframe, fft_symbol} = 9'($urandom);
    end
  endtask

  // symbol, subframe and mbsfn are sampled with sop only, so other tones carry
  // junk there unless the run models a real link
  task automatic tone_cycle(input bit sop, input logic [63:0] data, input logic [3:0] symbol,
                            input logic [3:0] subframe, input logic mbsfn);
    @(negedge clk);
    fft_valid = 1'b1;
    fft_sop = sop;
    fft_data = data;
    if (sop || realistic_link) begin
      fft_symbol = symbol;
      fft_subframe = subframe;
      fft_mbsfn = mbsfn;
    end else begin
      {fft_mbsfn, fft_subframe, fft_symbol} = 9'($urandom);
    end
  endtask

  function automatic void expect_silence(int length);
    silence_sop = cycle;
    silence_from = cycle + 4;
    silence_to = cycle + length + 3;
  endfunction

  // case runs
  function automatic bit file_exists(string path);
    int handle = $fopen(path, "r");
    if (handle == 0) return 1'b0;
    $fclose(handle);
    return 1'b1;
  endfunction

  // the combined words of areas 0 and 1 are chest's, the register reads the derivative's
  task automatic load_case(input string folder);
    longint total;
    string names [6] = '{"counts.hex", "bursts.hex", "tones.hex", "area0.hex", "area1.hex",
                         "events_chest2a.hex"};
    foreach (names[index]) begin
      if (!file_exists({folder, "/", names[index]}))
        abort_run($sformatf("case file %s/%s missing", folder, names[index]));
    end
    // lines that a short file leaves unread keep all ones, which no valid line holds
    for (int index = 0; index < 8; index++) counts[index] = '1;
    $readmemh({folder, "/counts.hex"}, counts);
    if (counts[7] !== 32'd0) abort_run($sformatf("%s/counts.hex needs 8 lines, the last one zero", folder));
    burst_count = counts[0];
    tone_count = counts[1];
    for (int area = 0; area < AREAS; area++) begin
      word_count[area] = counts[2 + area];
      word_index[area] = 0;
    end
    event_count = counts[6];
    if (burst_count > MAX_BURSTS || tone_count > MAX_TONES || event_count > MAX_EVENTS ||
        word_count[0] > MAX_WORDS || word_count[1] > MAX_WORDS)
      abort_run($sformatf("case %s is larger than the bench holds", folder));
    if (burst_count > 0) begin
      bursts[burst_count - 1] = '1;
      $readmemh({folder, "/bursts.hex"}, bursts);
    end
    if (tone_count > 0) $readmemh({folder, "/tones.hex"}, tones);
    if (word_count[0] > 0) begin
      expected0[word_count[0] - 1] = '1;
      $readmemh({folder, "/area0.hex"}, expected0);
    end
    if (word_count[1] > 0) begin
      expected1[word_count[1] - 1] = '1;
      $readmemh({folder, "/area1.hex"}, expected1);
    end
    if (event_count > 0) begin
      events[event_count - 1] = '1;
      $readmemh({folder, "/events_chest2a.hex"}, events);
    end

    total = 0;
    for (int index = 0; index < burst_count; index++) begin
      if ($isunknown(bursts[index]) || bursts[index][63:41] != 0)
        abort_run($sformatf("bursts.hex line %0d is not a burst", index));
      total += bursts[index][31:16];
    end
    if (total != tone_count)
      abort_run($sformatf("bursts.hex holds %0d tones, counts.hex says %0d", total, tone_count));
    if (tone_count > 0 && $isunknown(tones[tone_count - 1])) abort_run("tones.hex is shorter than counts.hex says");
    for (int area = 0; area < AREAS; area++) begin
      for (int index = 0; index < word_count[area]; index++) begin
        logic [63:0] word = expected_word(area, index);
        if ($isunknown(word) || word[63:54] != 0)
          abort_run($sformatf("area%0d.hex line %0d is not an output word", area, index));
      end
    end
    for (int index = 0; index < event_count; index++) begin
      if ($isunknown(events[index]) || !(events[index][127:124] inside {4'd1, 4'd2, 4'd3, 4'd4, 4'd5}) ||
          events[index][123:112] > burst_count)
        abort_run($sformatf("events_chest2a.hex line %0d is not a valid event", index));
    end
    $display("case %s: %0d bursts, %0d tones, %0d events, words %0d %0d", folder,
             burst_count, tone_count, event_count, word_count[0], word_count[1]);
  endtask

  // positions along the case: burst, gap (0) or burst (1), then the idle
  // cycle in the gap or the tone in the burst
  function automatic longint unsigned position(int burst, bit in_burst, int index);
    return (longint'(burst) << 33) | (longint'(in_burst) << 32) | longint'(index);
  endfunction

  // a gap offset counts from the last tone of the burst before, so offset 1
  // is the first idle cycle; before the first burst it counts from cycle 0
  function automatic longint unsigned event_position(int index);
    int burst = events[index][123:112];
    int tone = events[index][111:100];
    int offset = events[index][99:84];
    if (tone != 12'hFFF) return position(burst, 1'b1, tone);
    if (burst == burst_count && offset < DRAIN_CYCLES) offset = DRAIN_CYCLES;
    if (burst > 0 && offset > 0) offset--;
    return position(burst, 1'b0, offset);
  endfunction

  function automatic void poll_events(longint unsigned here);
    if (event_go == event_done && event_go < event_count && event_position(event_go) <= here)
      event_go++;
  endfunction

  task automatic drive_case();
    int tone_index = 0;
    int gap;
    for (int burst = 0; burst < burst_count; burst++) begin
      int idle = bursts[burst][15:0];
      int length = bursts[burst][31:16];
      for (gap = 0; gap < idle; gap++) begin
        idle_cycle();
        poll_events(position(burst, 1'b0, gap));
      end
      for (int tone = 0; tone < length; tone++) begin
        tone_cycle(tone == 0, tones[tone_index], bursts[burst][35:32], bursts[burst][39:36],
                   bursts[burst][40]);
        if (tone == 0) expect_silence(length);
        tone_index++;
        poll_events(position(burst, 1'b1, tone));
      end
    end
    gap = 0;
    while (gap < DRAIN_CYCLES || event_done < event_count) begin
      idle_cycle();
      poll_events(position(burst_count, 1'b0, gap));
      gap++;
    end
    repeat (100) idle_cycle();
  endtask

  // A failed read of an area's snapshot registers names the fields that
  // differ, so that a lost or extra snapshot or commit shows in the first
  // error. A field that the mask covers only in part is left out, and no
  // string is chosen with ?:, which the verilated model pads with spaces.
  function automatic string count_text(string what, string step, int got, int expected);
    int difference = got - expected;
    string steps = step;
    string amount = $sformatf("%s %0d, expected %0d", what, got, expected);
    if (difference == 0) return "";
    if (difference < 0) difference = -difference;
    if (difference > 1) steps = {step, "s"};
    if (got < expected) return $sformatf("%s (%0d %s missed)", amount, difference, steps);
    return $sformatf("%s (%0d %s too many)", amount, difference, steps);
  endfunction

  function automatic string join_text(string first, string second);
    if (first == "") return second;
    if (second == "") return first;
    return {first, ", ", second};
  endfunction

  function automatic string snapshot_text(logic [11:0] address, logic [31:0] expected, logic [31:0] got,
                                          logic [31:0] mask);
    string text = "";
    int area = int'(address[11:8]) - 1;
    if (area < 0 || area > 3 || $isunknown(got)) return "";
    case (address[7:0])
      AREA_POWER: if (&mask) text = "POWER of the last snapshot differs";
      AREA_NOISE: if (&mask) text = "NOISE of the last snapshot differs";
      AREA_SNAPSHOT: begin
        if (&mask[31:16])
          text = count_text("SNAPSHOT count", "snapshot", int'(got[31:16]), int'(expected[31:16]));
        if (&mask[5:0] && got[5:0] != expected[5:0])
          text = join_text(text, $sformatf("last snapshot of subframe %0d and good count %0d, expected %0d and %0d",
                                           got[3:0], got[5:4], expected[3:0], expected[5:4]));
      end
      AREA_SYMBOLS: begin
        if (&mask[31:16])
          text = count_text("SYMBOLS pilot count", "commit", int'(got[31:16]), int'(expected[31:16]));
        if (&mask[15:0])
          text = join_text(text, count_text("SYMBOLS symbol count", "symbol", int'(got[15:0]), int'(expected[15:0])));
      end
      default: ;
    endcase
    if (text == "") return "";
    return $sformatf(": area %0d %s", area, text);
  endfunction

  task automatic run_event(input int index);
    logic [3:0] kind = events[index][127:124];
    logic [11:0] address = events[index][75:64];
    logic [31:0] mask = events[index][63:32];
    logic [31:0] data = events[index][31:0];
    logic [31:0] read_data;
    apb_status_t status;
    case (kind)
      4'd1: begin
        apb_access(1'b1, address, data, read_data, status);
        if (status != APB_OK)
          report_error($sformatf("event %0d: write %03h = %h: %s", index, address, data, status_name(status)));
      end
      4'd2: begin
        apb_access(1'b0, address, 32'd0, read_data, status);
        if (status != APB_OK)
          report_error($sformatf("event %0d: read %03h: %s", index, address, status_name(status)));
        else if ((read_data & mask) !== (data & mask))
          report_error($sformatf("event %0d: read %03h: expected %h under mask %h, got %h%s", index, address,
                                 data, mask, read_data, snapshot_text(address, data, read_data, mask)));
      end
      default: begin
        // keep the pulse edges away from the clock edges
        #(clk_period / 4.0);
        reset_pulse(kind == 4'd3 ? RESET_CORE : kind == 4'd4 ? RESET_APB : RESET_BOTH);
        wait_recovered();
      end
    endcase
  endtask

  task automatic execute_events();
    for (int index = 0; index < event_count; index++) begin
      wait (event_go > index);
      run_event(index);
      event_done = index + 1;
    end
  endtask

  task automatic finish_compare();
    for (int area = 0; area < AREAS; area++) begin
      int index = word_index[area];
      logic [63:0] word;
      while (index < word_count[area]) begin
        word = expected_word(area, index);
        if (!word[53]) break;
        index++;
      end
      if (index < word_count[area])
        report_error($sformatf("area %0d: %0d of %0d words received, word %0d (%s) missing", area,
                               word_index[area], word_count[area], index, word_text(word[52:0])));
    end
  endtask

  // both resets at their minimum, so that the next case starts from the reset state
  task automatic restart();
    #(clk_period / 4.0);
    reset_pulse(RESET_BOTH);
    wait_recovered();
  endtask

  task automatic run_case(input string name);
    string folder;
    longint span = 0;
    event_go = 0;
    event_done = 0;
    if (!$value$plusargs("cases=%s", folder)) folder = "tests/cases";
    folder = {folder, "/", name};
    load_case(folder);
    for (int index = 0; index < burst_count; index++)
      span += bursts[index][15:0] + bursts[index][31:16];
    watchdog_limit = cycle + span + 20 * DRAIN_CYCLES + 200 * event_count;
    realistic_link = (name == "workload");
    compare_on = 1'b1;
    fork
      drive_case();
      execute_events();
    join
    finish_compare();
  endtask

  // throughput
  function automatic void print_throughput();
    longint total = 0;
    for (int area = 0; area < AREAS; area++) begin
      if (previous_valid[area]) begin
        window_tones[area] += run_tones[area];
        window_cycles[area] += cycle - run_first[area];
        previous_valid[area] = 1'b0;
      end
      if (window_cycles[area] > 0) total += window_tones[area] * 1000 / window_cycles[area];
      $display("area %0d: %0d combined tones in windows of %0d cycles", area, window_tones[area],
               window_cycles[area]);
    end
    $display("FIGURE tones_per_kcycle %0d", total);
  endfunction

  // own runs: traffic helpers
  longint last_burst_start = -64'd100000;

  // the same key gives the same tones, so that two runs of a symbol can be compared
  function automatic logic [63:0] keyed_tone(int key, int tone);
    logic [63:0] word = 64'(key) * 64'h9E37_79B9_7F4A_7C15 + 64'(tone) * 64'hBF58_476D_1CE4_E5B9;
    word = (word ^ (word >> 31)) * 64'h94D0_49BB_1331_11EB;
    return word ^ (word >> 29);
  endfunction

  // a burst with close low is followed by the next one with no idle cycle
  task automatic send_burst(input int symbol, input int subframe, input int length = TONES,
                            input int key = -1, input bit spaced = 1'b1, input bit close = 1'b1);
    while (spaced && cycle < last_burst_start + BURST_SPACING) idle_cycle();
    for (int tone = 0; tone < length; tone++) begin
      tone_cycle(tone == 0, key < 0 ? {$urandom, $urandom} : keyed_tone(key, tone), 4'(symbol),
                 4'(subframe), 1'b1);
      if (tone == 0) begin
        last_burst_start = cycle;
        expect_silence(length);
      end
      driving_tone = tone;
    end
    driving_tone = -1;
    if (close) idle_cycle();
  endtask

  task automatic idle_until_next_burst();
    while (cycle < last_burst_start + BURST_SPACING - 1) idle_cycle();
  endtask

  task automatic wait_for_tone(input int tone);
    while (driving_tone < tone) @(negedge clk);
  endtask

  task automatic wait_for_combined_sop();
    int waited = 0;
    while (comb_sop[0] !== 1'b1) begin
      @(negedge clk);
      if (++waited > 2 * BURST_SPACING) begin
        report_error("no combined symbol on area 0");
        break;
      end
    end
  endtask

  // every area has sent exactly these completed symbols since the last check,
  // area 1 (same ID as area 0) the same data one cycle after area 0
  task automatic expect_symbols(input string phase, input int count, input logic [31:0] symbols);
    for (int area = 0; area < AREAS; area++) begin
      int sent = done_count[area] - done_checked[area];
      if (sent != count) begin
        report_error($sformatf("%s: area %0d sent %0d whole symbols, expected %0d", phase, area, sent, count));
        continue;
      end
      for (int index = 0; index < count; index++) begin
        int here = done_checked[area] + index;
        int reference = done_checked[0] + index;
        if (done_symbol[area][here] !== symbols[4 * index +: 4])
          report_error($sformatf("%s: area %0d symbol %0d is number %0d, expected %0d", phase, area,
                                 index, done_symbol[area][here], symbols[4 * index +: 4]));
        if (done_count[0] - done_checked[0] == count) begin
          if (done_start[area][here] != done_start[0][reference] + area)
            report_error($sformatf("%s: area %0d symbol %0d starts %0d cycles after area 0", phase,
                                   area, index, done_start[area][here] - done_start[0][reference]));
          if (area == 1 && done_hash[1][here] != done_hash[0][reference])
            report_error($sformatf("%s: symbol %0d differs between areas 0 and 1 with the same ID",
                                   phase, index));
        end
      end
    end
    for (int area = 0; area < AREAS; area++) done_checked[area] = done_count[area];
  endtask

  // own runs: registers
  // The blocks of areas 2 and 3 are written like the others and must read
  // zero, as every unmapped address does.
  localparam logic [31:0] AREA_IDS = 32'h5B_C8_11_11;

  function automatic logic [31:0] block_value(int block, logic [31:0] value);
    if (block < AREAS) return value;
    return 32'd0;
  endfunction

  task automatic configure_areas();
    apb_write(REG_CTRL, 32'd1);
    for (int block = 0; block < BLOCKS; block++) begin
      apb_write(area_register(block, AREA_ID), {24'd0, AREA_IDS[8 * block +: 8]});
      apb_write(area_register(block, AREA_CTRL), 32'd1);
      apb_write(area_register(block, SF_MASK), 32'h3FF);
    end
    apb_expect(REG_CTRL, 32'd1);
    for (int block = 0; block < BLOCKS; block++) begin
      apb_expect(area_register(block, AREA_ID), block_value(block, {24'd0, AREA_IDS[8 * block +: 8]}));
      apb_expect(area_register(block, AREA_CTRL), block_value(block, 32'd1));
      apb_expect(area_register(block, SF_MASK), block_value(block, 32'h3FF));
    end
  endtask

  task automatic expect_configured();
    apb_expect(REG_ID, CHIP_ID);
    apb_expect(REG_CTRL, 32'd1);
    for (int block = 0; block < BLOCKS; block++) begin
      apb_expect(area_register(block, AREA_ID), block_value(block, {24'd0, AREA_IDS[8 * block +: 8]}));
      apb_expect(area_register(block, AREA_CTRL), block_value(block, 32'd1));
      apb_expect(area_register(block, SF_MASK), block_value(block, 32'h3FF));
      apb_expect(area_register(block, AREA_STATE),
                 block_value(block, {6'd0, 10'h3FF, AREA_IDS[8 * block +: 8], 8'h02}));
    end
  endtask

  task automatic expect_reset_values();
    apb_expect(REG_ID, CHIP_ID);
    apb_expect(REG_CTRL, 32'd0);
    apb_expect(REG_STATUS, 32'd0);
    apb_expect(REG_BURSTS, 32'd0);
    apb_expect(REG_REPLAYS, 32'd0);
    apb_expect(REG_GRID, 32'd0);
    for (int block = 0; block < BLOCKS; block++) begin
      apb_expect(area_register(block, AREA_ID), 32'd0);
      apb_expect(area_register(block, AREA_CTRL), 32'd0);
      apb_expect(area_register(block, SF_MASK), block_value(block, 32'h3FF));
      apb_expect(area_register(block, AREA_STATE), block_value(block, STATE_RESET));
      apb_expect(area_register(block, AREA_POWER), 32'd0);
      apb_expect(area_register(block, AREA_NOISE), 32'd0);
      apb_expect(area_register(block, AREA_SNAPSHOT), 32'd0);
      apb_expect(area_register(block, AREA_SYMBOLS), 32'd0);
    end
  endtask

  task automatic expect_area_symbols(input int count);
    for (int block = 0; block < BLOCKS; block++)
      apb_expect(area_register(block, AREA_SYMBOLS), block_value(block, count), 32'h0000_FFFF);
  endtask

  // after the abandon case: symbol 11 ended by another burst while its replay is due
  task automatic run_abandon_due();
    int gaps [3] = '{0, 8, 15};
    longint unsigned pair_hash [AREAS];
    longint valid_before [AREAS];
    logic late = 1'b0;
    int abandoned = 1;
    compare_on = 1'b0;
    watchdog_limit = cycle + 150_000;
    #(clk_period / 4.0);
    core_reset_pulse(2.0 * clk_period);
    wait_recovered();
    last_burst_start = cycle - BURST_SPACING;
    for (int area = 0; area < AREAS; area++) done_checked[area] = done_count[area];
    configure_areas();

    // symbol 11 twice in a row: the first replay C is abandoned while due
    send_burst(10, 4, TONES, 10);
    late = ~late;
    send_burst(11, 4, TONES, 11, 1'b1, 1'b0);
    send_burst(11, 4, TONES, 12, 1'b0);
    idle_until_next_burst();
    expect_symbols("symbol 11 twice in a row", 1, 32'hB);
    for (int area = 0; area < AREAS; area++)
      pair_hash[area] = done_count[area] > 0 ? done_hash[area][done_count[area] - 1] : '0;
    apb_expect(REG_STATUS, 32'h0000_0008);
    apb_expect(REG_BURSTS, 32'h0000_0003);
    apb_expect(REG_REPLAYS, 32'h0001_0001);
    apb_expect(REG_GRID, {16'd4, 8'h20, 7'h50, late});
    expect_area_symbols(1);
    apb_write(REG_STATUS, 32'h1F);

    // the same pilot with the second symbol alone, in a fresh subframe 4
    send_burst(0, 5);
    send_burst(10, 4, TONES, 10);
    late = ~late;
    send_burst(11, 4, TONES, 12);
    idle_until_next_burst();
    expect_symbols("the second symbol 11 alone", 1, 32'hB);
    for (int area = 0; area < AREAS; area++) begin
      if (done_count[area] > 0 && done_hash[area][done_count[area] - 1] != pair_hash[area])
        report_error($sformatf("area %0d: replay C after symbol 11 twice did not carry the second burst", area));
    end
    apb_expect(REG_STATUS, 32'd0);
    apb_expect(REG_REPLAYS, 32'h0001_0002);

    // symbol 11, then the first burst of a new subframe within 16 cycles
    send_burst(10, 6);
    late = ~late;
    foreach (gaps[round]) begin
      send_burst(11, 6 + round, TONES, -1, 1'b1, 1'b0);
      valid_before = valid_cycles;
      repeat (gaps[round]) idle_cycle();
      send_burst(10, 7 + round, TONES, -1, 1'b0);
      late = ~late;
      abandoned++;
      repeat (200) idle_cycle();
      for (int area = 0; area < AREAS; area++) begin
        if (valid_cycles[area] != valid_before[area])
          report_error($sformatf("area %0d: %0d combined tones of a replay C abandoned while due", area,
                                 valid_cycles[area] - valid_before[area]));
      end
      apb_expect(REG_STATUS, 32'h0000_0008);
      apb_expect(REG_REPLAYS, {16'(abandoned), 16'd2});
      apb_expect(REG_GRID, {16'(7 + round), 8'h20, 7'h50, late});
      apb_write(REG_STATUS, 32'h1F);
    end
    expect_symbols("symbol 11 cut by a new subframe", 0, 32'h0);

    // the last symbol 11 is replayed normally
    send_burst(11, 9);
    idle_until_next_burst();
    expect_symbols("symbol 11 after the cut ones", 1, 32'hB);
    apb_expect(REG_STATUS, 32'd0);
    apb_expect(REG_REPLAYS, {16'(abandoned), 16'd3});
    apb_expect(REG_GRID, {16'd9, 8'h20, 7'h50, late});
  endtask

  // run: an fft_sop one cycle after the last one that abandons a replay,
  // which leaves the replay whole. The replay's last tones still leave after
  // that fft_sop, so the silence check is off for these bursts.
  task automatic run_trail_end();
    // the last abandoning fft_sop comes 1200 n + 27 cycles after the last
    // tone of the burst that made a replay of n symbols due
    localparam int LAST_ABANDON = 27;
    logic late = 1'b0;
    compare_on = 1'b0;
    watchdog_limit = cycle + 100_000;
    last_burst_start = cycle - BURST_SPACING;
    for (int area = 0; area < AREAS; area++) done_checked[area] = done_count[area];
    configure_areas();

    // replay A
    send_burst(2, 1);
    late = ~late;
    send_burst(3, 1);
    send_burst(4, 1);
    send_burst(5, 1);
    send_burst(6, 1, TONES, -1, 1'b1, 1'b0);
    late = ~late;
    repeat (3 * TONES + LAST_ABANDON) idle_cycle();
    silence_on = 1'b0;
    send_burst(0, 2, TONES, -1, 1'b0);
    silence_on = 1'b1;
    idle_until_next_burst();
    expect_symbols("replay A with a burst just after its window", 3, 32'h543);
    apb_expect(REG_STATUS, 32'd0);
    apb_expect(REG_REPLAYS, 32'h0000_0001);
    apb_expect(REG_GRID, {16'd2, 15'd0, late});
    expect_area_symbols(3);

    // replay C
    send_burst(10, 2);
    late = ~late;
    send_burst(11, 2, TONES, -1, 1'b1, 1'b0);
    repeat (TONES + LAST_ABANDON) idle_cycle();
    silence_on = 1'b0;
    send_burst(0, 3, TONES, -1, 1'b0);
    silence_on = 1'b1;
    idle_until_next_burst();
    expect_symbols("replay C with a burst just after its window", 1, 32'hB);
    apb_expect(REG_STATUS, 32'd0);
    apb_expect(REG_REPLAYS, 32'h0000_0002);
    expect_area_symbols(4);
  endtask

  // run: each reset alone in mid-traffic
  task automatic run_reset_traffic();
    logic [31:0] data;
    apb_status_t status;
    watchdog_limit = cycle + 200_000;
    configure_areas();

    // APB reset in the middle of replay A, with a read in flight
    send_burst(2, 1);
    send_burst(3, 1);
    send_burst(4, 1);
    send_burst(5, 1);
    send_burst(6, 1);
    wait_for_combined_sop();
    repeat (1500) idle_cycle();
    fork
      apb_access(1'b0, area_register(1, AREA_ID), 32'd0, data, status);
      begin
        wait (apb_active);
        #(1.3 * pclk_period);
        apb_reset_pulse(10.0 * pclk_period);
      end
    join
    if (status != APB_LOST)
      report_error($sformatf("read cut by the APB reset: %s", status_name(status)));
    wait_recovered();
    idle_until_next_burst();
    expect_symbols("replay A across an APB reset", 3, 32'h543);
    expect_configured();
    apb_expect(REG_STATUS, 32'd0);
    apb_expect(REG_BURSTS, 32'h0000_0005);
    apb_expect(REG_REPLAYS, 32'h0000_0001);
    apb_expect(REG_GRID, 32'h0001_1860);
    expect_area_symbols(3);

    // core reset of minimum length in the middle of replay B
    send_burst(7, 1);
    send_burst(8, 1);
    send_burst(9, 1);
    send_burst(10, 1);
    wait_for_combined_sop();
    repeat (1500) idle_cycle();
    #(clk_period / 4.0);
    core_reset_pulse(2.0 * clk_period);
    wait_recovered();
    repeat (100) idle_cycle();
    expect_symbols("replay B cut by a core reset", 1, 32'h7);
    expect_reset_values();

    // a data symbol after the reset has no opening pilot
    configure_areas();
    send_burst(11, 1);
    idle_until_next_burst();
    expect_symbols("symbol 11 after a core reset", 0, 32'h0);
    apb_expect(REG_STATUS, 32'h0000_0002);
    apb_expect(REG_BURSTS, 32'h0001_0001);
    apb_write(REG_STATUS, 32'h1F);

    // APB reset, then core reset, in the middle of bursts
    send_burst(2, 2);
    send_burst(3, 2);
    fork
      send_burst(4, 2);
      begin
        wait_for_tone(600);
        #(clk_period / 4.0);
        apb_reset_pulse(8.0 * pclk_period);
      end
    join
    wait_recovered();
    expect_configured();
    fork
      send_burst(5, 2);
      begin
        wait_for_tone(600);
        #(clk_period / 4.0);
        core_reset_pulse(4.0 * clk_period);
      end
    join
    wait_recovered();
    apb_expect(REG_STATUS, 32'h0000_0010);
    apb_expect(REG_BURSTS, 32'd0);
    apb_expect(REG_GRID, 32'd0);
    apb_write(REG_STATUS, 32'h1F);
    apb_expect(REG_STATUS, 32'd0);

    // the buffered symbols 3 to 5 went with the reset, so pilot 6 runs no replay
    configure_areas();
    send_burst(6, 2);
    idle_until_next_burst();
    expect_symbols("pilot 6 after a core reset", 0, 32'h0);
    apb_expect(REG_STATUS, 32'd0);
    apb_expect(REG_BURSTS, 32'h0000_0001);
    apb_expect(REG_REPLAYS, 32'd0);
    apb_expect(REG_GRID, 32'h0002_1061);

    // full replay after the resets
    send_burst(7, 2);
    send_burst(8, 2);
    send_burst(9, 2);
    send_burst(10, 2);
    idle_until_next_burst();
    expect_symbols("replay B after the resets", 3, 32'h987);
    apb_expect(REG_STATUS, 32'd0);
    apb_expect(REG_BURSTS, 32'h0000_0005);
    apb_expect(REG_REPLAYS, 32'h0000_0001);
    apb_expect(REG_GRID, 32'h0002_30A0);
    expect_area_symbols(3);
  endtask

  // register set for the APB runs: CTRL, then AREA_ID and SF_MASK of each
  // area block; those of areas 2 and 3 keep zero through every write
  localparam int SET_SIZE = 9;

  function automatic logic [11:0] set_address(int index);
    if (index == 0) return REG_CTRL;
    return area_register((index - 1) / 2, (index % 2) ? AREA_ID : SF_MASK);
  endfunction

  function automatic logic [31:0] set_mask(int index);
    if (index == 0) return 32'h1;
    return block_value((index - 1) / 2, (index % 2) ? 32'hFF : 32'h3FF);
  endfunction

  function automatic logic [31:0] set_reset_value(int index);
    if (index == 0 || index % 2) return 32'd0;
    return block_value((index - 1) / 2, 32'h3FF);
  endfunction

  // values that no other register of the set holds, and no reset value
  function automatic logic [31:0] set_value(int index, int round);
    if (index == 0) return 32'd1;
    if (index % 2) return 32'(8'h20 + 8'(16 * (round % 8)) + 8'(index));
    return 32'(10'h100 + 10'(16 * (round % 32)) + 10'(index));
  endfunction

  logic [31:0] set_now [SET_SIZE];
  logic [31:0] set_other [SET_SIZE];
  bit set_either [SET_SIZE];

  task automatic load_set(input int round);
    for (int index = 0; index < SET_SIZE; index++) begin
      set_now[index] = set_value(index, round) & set_mask(index);
      set_either[index] = 1'b0;
      apb_write(set_address(index), set_value(index, round));
    end
  endtask

  function automatic void reset_set();
    for (int index = 0; index < SET_SIZE; index++) begin
      set_now[index] = set_reset_value(index);
      set_either[index] = 1'b0;
    end
  endfunction

  // reads of every register of the set in two orders
  task automatic check_set(input string phase);
    logic [31:0] data;
    for (int pass = 0; pass < 2; pass++) begin
      for (int step = 0; step < SET_SIZE; step++) begin
        int index = pass ? SET_SIZE - 1 - step : step;
        apb_read(set_address(index), data);
        if (set_either[index] && data === set_other[index]) begin
          set_now[index] = data;
          set_either[index] = 1'b0;
        end else if (data !== set_now[index]) begin
          report_error($sformatf("%s: read %03h gave %h, expected %h%s", phase, set_address(index), data,
                                 set_now[index], set_either[index] ?
                                 $sformatf(" or %h", set_other[index]) : ""));
        end else begin
          set_either[index] = 1'b0;
        end
      end
      apb_expect(REG_ID, CHIP_ID);
    end
  endtask

  // run: an access in the first cycle after each reset ends
  task automatic run_reset_first();
    logic [31:0] data;
    apb_status_t status;
    realtime started;
    watchdog_limit = cycle + 200_000;

    // accesses while the core is in reset end at once with an error
    load_set(0);
    check_set("before a long core reset");
    fork
      core_reset_pulse(60.0 * clk_period);
      begin
        #(6.0 * clk_period);
        apb_access(1'b1, set_address(1), 32'hA5, data, status);
        if (status != APB_ERROR)
          report_error($sformatf("write during a core reset: %s", status_name(status)));
        if (apb_end_time - apb_start_time > 4.0 * pclk_period)
          report_error("write during a core reset not ended at once");
        apb_access(1'b0, set_address(2), 32'd0, data, status);
        if (status != APB_ERROR)
          report_error($sformatf("read during a core reset: %s", status_name(status)));
        if (data !== 32'd0 && data !== set_reset_value(2))
          report_error($sformatf("read during a core reset returned %h", data));
        if (rst_n !== 1'b0) report_error("core reset too short for the access test");
      end
    join
    wait_recovered();
    reset_set();
    check_set("after accesses during a core reset");

    // first access after each kind of reset, write and read, several phases
    for (int round = 0; round < 12; round++) begin
      reset_kind_t kind = reset_kind_t'(round % 3);
      bit write = (round / 3) % 2 == 0;
      int target = 1 + round % (SET_SIZE - 1);
      logic [31:0] value = set_value(target, round + 1);
      load_set(round);
      #(0.8 * (round * 7 % 25));
      reset_pulse(kind);
      if (kind != RESET_APB) reset_set();
      started = $realtime;
      apb_access(write, set_address(target), value, data, status);
      if (apb_start_time - started > pclk_period)
        report_error("first access did not start in the first cycle after the reset");
      $display("first %s after a %s reset: %s", access_name(write), reset_name(kind), status_name(status));
      if (status == APB_ERROR && kind == RESET_CORE) begin
        // the core reset flag may still be set two pclk edges after rst_n rises
        if (!write && data !== 32'd0 && data !== set_now[target])
          report_error($sformatf("read with an error response returned %h", data));
      end else if (status != APB_OK) begin
        report_error($sformatf("first %s after a %s reset: %s", access_name(write), reset_name(kind),
                               status_name(status)));
      end else if (write) begin
        set_now[target] = value & set_mask(target);
      end else if (data !== set_now[target]) begin
        report_error($sformatf("first read after a reset: %03h gave %h, expected %h", set_address(target),
                               data, set_now[target]));
      end
      wait_recovered();
      check_set($sformatf("round %0d after the first access", round));
    end

    sweep_apb_reset_in_read();
  endtask

  // presetn at its minimum in each pclk cycle of an area register read, then a
  // read in the first pclk cycle after release and write/read-back pairs
  task automatic sweep_apb_reset_in_read();
    // AREA_ID of area 1, then SF_MASK of area 0
    localparam int TARGET = 3;
    localparam int FIRST = 2;
    logic [31:0] data;
    apb_status_t status;
    realtime fall;
    realtime rise;
    int span;

    load_set(40);
    apb_access(1'b0, set_address(TARGET), 32'd0, data, status);
    span = $rtoi((apb_end_time - apb_start_time) / pclk_period) + 1;
    $display("an area register read spans %0d pclk cycles", span);

    for (int offset = 0; offset <= span; offset++) begin
      load_set(41 + offset);
      fork
        apb_access(1'b0, set_address(TARGET), 32'd0, data, status);
        begin
          // 1.7 ns after a rising pclk edge is off every clock edge and sample point, and lets
          // the next access have its setup phase at the first rising edge after release
          wait (apb_active);
          #((offset + 0.5) * pclk_period + 1.7);
          fall = $realtime;
          apb_reset_pulse(8.0 * pclk_period);
          rise = $realtime;
        end
      join
      if (fall < apb_end_time && status != APB_LOST)
        report_error($sformatf("APB reset at pclk cycle %0d of an area read: %s", offset, status_name(status)));
      if (fall >= apb_end_time && (status != APB_OK || data !== set_now[TARGET]))
        report_error($sformatf("area read before an APB reset: %s, %h", status_name(status), data));

      apb_access(1'b0, set_address(FIRST), 32'd0, data, status);
      if (apb_start_time - rise > pclk_period)
        report_error("read after the APB reset did not start in the first pclk cycle");
      if (status != APB_OK || data !== set_now[FIRST])
        report_error($sformatf("first read after an APB reset at pclk cycle %0d of an area read: %s, %h, expected %h",
                               offset, status_name(status), data, set_now[FIRST]));

      for (int pair = 0; pair < 3; pair++) begin
        int index = 1 + (offset + 3 * pair) % (SET_SIZE - 1);
        set_now[index] = set_value(index, 60 + offset + pair) & set_mask(index);
        apb_write(set_address(index), set_now[index]);
        apb_expect(set_address(index), set_now[index]);
      end
    end
    check_set("after APB resets in area register reads");
  endtask

  // run: resets at minimum length from a random state
  int random_bursts_left = 0;
  int random_subframe = 0;

  task automatic random_traffic();
    int symbol = $urandom_range(11);
    random_subframe = $urandom_range(9);
    while (random_bursts_left > 0) begin
      int length = ($urandom_range(7) == 0) ? $urandom_range(1300, 1) : TONES;
      int gap = $urandom_range(4000, 50);
      logic mbsfn = $urandom_range(7) != 0;
      if ($urandom_range(5) == 0) random_subframe = $urandom_range(9);
      symbol = ($urandom_range(7) == 0) ? $urandom_range(15) : (symbol + 1) % 12;
      for (int tone = 0; tone < length; tone++)
        tone_cycle(tone == 0, {$urandom, $urandom}, 4'(symbol), 4'(random_subframe), mbsfn);
      repeat (gap) idle_cycle();
      random_bursts_left--;
    end
  endtask

  int outcome_count [4];

  // the model of the set follows every access and every reset
  task automatic random_accesses();
    logic [31:0] data;
    apb_status_t status;
    while (random_bursts_left > 0) begin
      int pick = $urandom_range(SET_SIZE + 1);
      bit write = $urandom_range(1);
      logic [31:0] value = $urandom;
      logic [31:0] previous_value;
      bit core_cut;
      bit apb_cut;
      bit core_window;
      if (pick >= SET_SIZE) begin
        apb_access(write, pick == SET_SIZE ? REG_STATUS : REG_ID, value & 32'h1F, data, status);
        if (status == APB_OK && !write && pick != SET_SIZE && data !== CHIP_ID)
          report_error($sformatf("read of ID gave %h", data));
        continue;
      end
      previous_value = set_now[pick];
      apb_access(write, set_address(pick), value, data, status);
      outcome_count[status]++;
      core_cut = core_reset_fall >= apb_start_time && core_reset_fall < apb_end_time;
      apb_cut = apb_reset_fall >= apb_start_time && apb_reset_fall < apb_end_time;
      core_window = apb_start_time >= core_reset_fall && apb_start_time < core_reset_rise + 3.0 * pclk_period;
      if (apb_cut) begin
        if (status != APB_LOST)
          report_error($sformatf("access cut by the APB reset: %s", status_name(status)));
        if (write && !core_cut) begin
          // a lost write may or may not have landed: read it back
          realtime resolved = $realtime;
          apb_read(set_address(pick), data);
          if (core_reset_fall < resolved) begin
            if (data !== previous_value && data !== (value & set_mask(pick)))
              report_error($sformatf("write lost to the APB reset: %03h reads %h, expected %h or %h",
                                     set_address(pick), data, previous_value, value & set_mask(pick)));
            set_now[pick] = data;
          end
        end
      end else if (core_cut) begin
        if (status == APB_OK && !write && data !== previous_value && data !== set_reset_value(pick))
          report_error($sformatf("read cut by the core reset: %03h gave %h", set_address(pick), data));
        if (status == APB_ERROR && !write && data !== 32'd0 && data !== previous_value)
          report_error($sformatf("read with an error response gave %h", data));
      end else if (status == APB_ERROR && core_window) begin
        if (!write && data !== 32'd0 && data !== set_now[pick])
          report_error($sformatf("read with an error response gave %h", data));
      end else if (status != APB_OK) begin
        report_error($sformatf("%s %03h: %s", access_name(write), set_address(pick),
                               status_name(status)));
      end else if (core_reset_fall >= apb_end_time) begin
        // the core reset came after the access ended, and the model has taken it already
        if (!write && data !== previous_value)
          report_error($sformatf("read %03h gave %h, expected %h", set_address(pick), data, previous_value));
      end else if (write) begin
        set_now[pick] = value & set_mask(pick);
      end else if (data !== set_now[pick]) begin
        report_error($sformatf("read %03h gave %h, expected %h", set_address(pick), data, set_now[pick]));
      end
      repeat ($urandom_range(6)) @(negedge pclk);
    end
  endtask

  // reset edges sit 0.4 ns off the 0.8 ns grid of clock edges and sample points
  task automatic random_reset(input reset_kind_t kind);
    repeat ($urandom_range(9000, 1000)) @(negedge clk);
    #(0.4 + 0.8 * $urandom_range(11));
    if (kind != RESET_APB) reset_set();
    reset_pulse(kind);
  endtask

  task automatic run_reset_min();
    silence_on = 1'b0;
    watchdog_limit = cycle + 400_000;
    outcome_count = '{0, 0, 0, 0};
    load_set(0);
    for (int round = 0; round < 6; round++) begin
      reset_kind_t kind = reset_kind_t'(round % 3);
      random_bursts_left = 4;
      fork
        random_traffic();
        random_accesses();
        random_reset(kind);
      join
      repeat (4000) idle_cycle();
      wait_recovered();
      check_set($sformatf("round %0d after a %s reset", round,
                          reset_name(kind)));
    end

    $display("accesses to the register set: %0d ok, %0d error responses, %0d lost", outcome_count[APB_OK],
             outcome_count[APB_ERROR], outcome_count[APB_LOST]);

    // the datapath still works, on a fresh subframe
    silence_on = 1'b1;
    last_burst_start = cycle - BURST_SPACING;
    for (int area = 0; area < AREAS; area++) done_checked[area] = done_count[area];
    configure_areas();
    apb_write(REG_STATUS, 32'h1F);
    send_burst(2, (random_subframe + 1) % 10);
    send_burst(3, (random_subframe + 1) % 10);
    send_burst(6, (random_subframe + 1) % 10);
    idle_until_next_burst();
    expect_symbols("replay A after the random resets", 1, 32'h3);
    apb_expect(REG_STATUS, 32'h0000_0004, 32'h0000_001F);
  endtask

  // run: each reset swept across every clk cycle of one access
  task automatic run_reset_sweep();
    int span = 0;
    logic [31:0] data;
    apb_status_t status;
    watchdog_limit = cycle + 300_000;
    outcome_count = '{0, 0, 0, 0};

    load_set(0);
    for (int index = 0; index < 4; index++) begin
      apb_access(index % 2, set_address(index + 1), set_now[index + 1], data, status);
      if ($rtoi((apb_end_time - apb_start_time) / clk_period) + 1 > span)
        span = $rtoi((apb_end_time - apb_start_time) / clk_period) + 1;
    end
    $display("an access spans %0d clk cycles", span);

    for (int kind_index = 0; kind_index < 3; kind_index++) begin
      reset_kind_t kind = reset_kind_t'(kind_index);
      for (int direction = 0; direction < 2; direction++) begin
        for (int offset = 0; offset <= span + 1; offset++) begin
          int target = 1 + (offset + kind_index) % (SET_SIZE - 1);
          int round = 3 * offset + kind_index + direction;
          bit write = direction == 0;
          logic [31:0] old_value;
          logic [31:0] new_value = set_value(target, round + 1);
          realtime fall;
          if (kind != RESET_APB || offset == 0) load_set(round);
          old_value = set_now[target];
          fork
            begin
              apb_access(write, set_address(target), new_value, data, status);
              outcome_count[status]++;
            end
            begin
              wait (apb_active);
              #(offset * clk_period);
              fall = $realtime;
              reset_pulse(kind);
            end
          join

          if (kind == RESET_CORE) begin
            if (status == APB_LOST || status == APB_TIMEOUT)
              report_error($sformatf("core reset at cycle %0d of an access: %s", offset, status_name(status)));
            else if (fall < apb_end_time - pclk_period && status != APB_ERROR)
              report_error($sformatf("core reset at cycle %0d of an access: no error response", offset));
            else if (fall < apb_end_time && apb_end_time - fall > 3.0 * pclk_period)
              report_error($sformatf("core reset at cycle %0d: access ended %0.1f ns later", offset,
                                     apb_end_time - fall));
            if (!write && status == APB_ERROR && data !== 32'd0 && data !== old_value)
              report_error($sformatf("core reset at cycle %0d: read with error gave %h", offset, data));
            if (!write && status == APB_OK && data !== old_value)
              report_error($sformatf("core reset at cycle %0d: read gave %h, expected %h", offset, data,
                                     old_value));
          end else begin
            if (fall < apb_end_time && status != APB_LOST)
              report_error($sformatf("APB reset at cycle %0d of an access: %s", offset, status_name(status)));
            if (fall > apb_end_time && status != APB_OK)
              report_error($sformatf("APB reset after an access: %s", status_name(status)));
            if (!write && status == APB_OK && data !== old_value)
              report_error($sformatf("APB reset at cycle %0d: read gave %h, expected %h", offset, data,
                                     old_value));
          end

          // from the end of the pulse on, accesses end with an error and no data until the flag
          // clears, and the first one after that completes with its own data
          if (kind == RESET_CORE) begin
            int errors = 0;
            do begin
              apb_access(1'b0, REG_ID, 32'd0, data, status);
              if (status == APB_ERROR) begin
                errors++;
                if (data !== 32'd0)
                  report_error($sformatf("core reset at cycle %0d: ID read with an error gave %h", offset, data));
              end
            end while (status == APB_ERROR && errors < 20);
            if (status != APB_OK || data !== CHIP_ID)
              report_error($sformatf("core reset at cycle %0d: first ID read after the error responses: %s, %h",
                                     offset, status_name(status), data));
          end else begin
            wait_recovered();
          end

          if (kind != RESET_APB) begin
            reset_set();
          end else if (write) begin
            set_other[target] = new_value & set_mask(target);
            set_either[target] = set_other[target] !== old_value;
            if (status == APB_OK) begin
              set_now[target] = set_other[target];
              set_either[target] = 1'b0;
            end
          end
          if (kind == RESET_CORE) begin
            for (int pair = 0; pair < 2; pair++) begin
              int index = 1 + (target + 2 * pair) % (SET_SIZE - 1);
              set_now[index] = set_value(index, round + 7 + pair) & set_mask(index);
              apb_write(set_address(index), set_now[index]);
              apb_expect(set_address(index), set_now[index]);
            end
          end
          check_set($sformatf("%s reset at cycle %0d of a %s",
                              reset_name(kind),
                              offset, access_name(write)));
        end
      end
    end
    $display("swept accesses: %0d ok, %0d error responses, %0d lost", outcome_count[APB_OK],
             outcome_count[APB_ERROR], outcome_count[APB_LOST]);
  endtask

  // run: flag off against a write in each cycle around a burst start
  localparam int SWEEP_OFFSETS = 24;
  localparam int SWEEP_TONES = 8;
  localparam int SWEEP_LEAD = 10;

  // clk and pclk keep their phase from trial to trial only when each trial
  // starts a whole number of their common period after time 0
  function automatic int common_cycles();
    int clk_ps = 2 * $rtoi(clk_period * 500.0 + 0.5);
    int pclk_ps = $rtoi(pclk_period * 1000.0 + 0.5);
    int divisor = clk_ps;
    int rest = pclk_ps;
    while (rest != 0) begin
      int next = divisor % rest;
      divisor = rest;
      rest = next;
    end
    return pclk_ps / divisor;
  endfunction

  // the intake disabled and STATUS clear, then a write that starts
  // SWEEP_LEAD cycles after the trial and a burst of symbol 12 whose fft_sop
  // comes offset cycles after it
  task automatic off_trial(input logic [11:0] address, input logic [31:0] value, input int offset,
                           output logic [31:0] status);
    logic [31:0] bursts_before;
    logic [31:0] bursts_after;
    int common = common_cycles();
    apb_write(REG_CTRL, 32'd0);
    apb_write(REG_STATUS, 32'h3F);
    apb_read(REG_BURSTS, bursts_before);
    @(negedge clk);
    while (cycle % common != 0) @(negedge clk);
    fork
      begin
        repeat (SWEEP_LEAD) @(negedge clk);
        apb_write(address, value);
      end
      begin
        repeat (offset) idle_cycle();
        for (int tone = 0; tone < SWEEP_TONES; tone++)
          tone_cycle(tone == 0, keyed_tone(offset, tone), 4'd12, 4'd0, 1'b1);
        idle_cycle();
      end
    join
    repeat (20) idle_cycle();
    apb_read(REG_STATUS, status);
    apb_read(REG_BURSTS, bursts_after);
    if (bursts_after !== bursts_before + 32'h0001_0001)
      report_error($sformatf("burst at offset %0d: BURSTS went from %h to %h, expected one started and dropped",
                             offset, bursts_before, bursts_after));
  endtask

  task automatic run_off_sweep();
    logic [31:0] status;
    int last_off = -1;
    bit ordered = 1'b1;
    watchdog_limit = cycle + 200_000;

    // CTRL.enable set around the burst start: the burst is dropped either as
    // disabled (off) or, once enabled, as symbol 12 (order), never both
    for (int offset = 0; offset < SWEEP_OFFSETS; offset++) begin
      off_trial(REG_CTRL, 32'd1, offset, status);
      if (status[5] === status[1])
        report_error($sformatf("CTRL.enable set, burst at offset %0d: STATUS %h, expected off or order alone",
                               offset, status));
      else if (status[5] === 1'b1 && last_off == offset - 1)
        last_off = offset;
      else if (status[5] === 1'b1)
        ordered = 1'b0;
    end
    if (!ordered || last_off < 1 || last_off >= SWEEP_OFFSETS - 1) begin
      report_error($sformatf("CTRL.enable set: off up to offset %0d, and after it %0d, expected one step in 1 to %0d",
                             last_off, !ordered, SWEEP_OFFSETS - 2));
      return;
    end
    $display("a burst at offset %0d or earlier sees CTRL.enable clear", last_off);

    // Off rises one cycle after the intake reads the enable, so a clear of off
    // written with a burst at the offset before lands in the cycle of the set,
    // which wins. Bursts before that are cleared, later ones set it again.
    for (int offset = 0; offset < SWEEP_OFFSETS; offset++) begin
      bit expected;
      off_trial(REG_STATUS, 32'h20, offset, status);
      expected = offset >= last_off - 1;
      if (status[5] === expected) continue;
      if (offset == last_off - 1)
        report_error($sformatf("off cleared in the cycle of its set, burst at offset %0d: STATUS %h", offset,
                               status));
      else
        report_error($sformatf("off cleared, burst at offset %0d: STATUS %h, expected off %0d", offset, status,
                               expected));
    end

    // the other flags' clear leaves off in every cycle
    for (int offset = 0; offset < SWEEP_OFFSETS; offset++) begin
      off_trial(REG_STATUS, 32'h1F, offset, status);
      if (status[5] !== 1'b1)
        report_error($sformatf("other flags cleared, burst at offset %0d: STATUS %h, expected off 1",
                               offset, status));
    end
  endtask

  // main
  initial begin
    int seed;
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if ($value$plusargs("seed=%d", seed)) void'($urandom(seed));
    $display("run %s, clk period %0.2f ns", test_name, clk_period);
    for (int area = 0; area < AREAS; area++) begin
      previous_valid[area] = 1'b0;
      in_symbol[area] = 1'b0;
      done_count[area] = 0;
      done_checked[area] = 0;
      window_tones[area] = 0;
      window_cycles[area] = 0;
      word_count[area] = 0;
      word_index[area] = 0;
    end

    // both resets fall just after time 0, so that every flop with an
    // asynchronous reset sees an edge before the first clock
    #0.001;
    rst_n = 1'b0;
    presetn = 1'b0;
    core_reset_fall = $realtime;
    apb_reset_fall = $realtime;

    // The partitions are simulated as RTL, whose asynchronous resets act on
    // an edge. A reset synchronizer of the top's netlist can start at 0, and
    // then the reset that it drives into the partitions never falls. With
    // test_mode high the synchronizers pass the resets through, so their
    // outputs fall with the ports in every start state.
    #0.001;
    test_mode = 1'b0;
    repeat (10) @(negedge clk);
    #(clk_period / 4.0);
    rst_n = 1'b1;
    core_reset_rise = $realtime;
    repeat (2) @(negedge pclk);
    presetn = 1'b1;
    wait_recovered();
    monitor_on = 1'b1;

    case (test_name)
      "workload", "length", "config", "edges", "reset_core", "reset_apb",
      "ends_short", "ends_three", "ends_frame", "ends_read", "disable_commit", "disable_burst", "off",
      "trail_three", "trail_one":
        run_case(test_name);
      "order": begin
        run_case("order");
        restart();
        run_case("back_to_back");
      end
      "abandon": begin
        run_case("abandon");
        run_abandon_due();
      end
      "trail_end": run_trail_end();
      "reset_traffic": run_reset_traffic();
      "reset_first": run_reset_first();
      "reset_min": run_reset_min();
      "reset_sweep": run_reset_sweep();
      "off_sweep": run_off_sweep();
      default: report_error($sformatf("unknown run %s", test_name));
    endcase

    // +ends appends the cases of ended pilot bursts, each from both resets
    if ($test$plusargs("ends")) begin
      string ends_cases [4] = '{"ends_short", "ends_three", "ends_frame", "ends_read"};
      foreach (ends_cases[index]) begin
        restart();
        run_case(ends_cases[index]);
      end
    end

    // +disable appends the cases of enables cleared in a commit or a burst
    if ($test$plusargs("disable")) begin
      string disable_cases [2] = '{"disable_commit", "disable_burst"};
      foreach (disable_cases[index]) begin
        restart();
        run_case(disable_cases[index]);
      end
    end

    // +trail appends the cases of an fft_sop in the last two cycles of a
    // replay and the run of one in the cycle after
    if ($test$plusargs("trail")) begin
      string trail_cases [2] = '{"trail_three", "trail_one"};
      foreach (trail_cases[index]) begin
        restart();
        run_case(trail_cases[index]);
      end
      restart();
      run_trail_end();
    end

    // +off appends the case and the sweep of flag off
    if ($test$plusargs("off")) begin
      restart();
      run_case("off");
      restart();
      run_off_sweep();
    end

    if (test_name == "workload") print_throughput();
    $display("replay timing checked on %0d combined symbols", timed_symbols);
    $display("FIGURE cycles %0d", cycle);
    if (error_count == 0) $display("BENCH PASS");
    else $display("BENCH FAIL %s: %0d errors", test_name, error_count);
    $finish;
  end

endmodule
