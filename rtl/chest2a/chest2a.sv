module chest2a (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        fft_valid,
  output logic        fft_ready,
  input  logic        fft_sop,
  input  logic [63:0] fft_data,
  input  logic [3:0]  fft_symbol,
  input  logic [3:0]  fft_subframe,
  input  logic        fft_mbsfn,
  input  logic        scan_en,
  input  logic        test_mode,
  // the top's own chains are stitched after placement
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0] scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic        comb0_valid,
  output logic        comb0_sop,
  output logic [3:0]  comb0_symbol,
  output logic [47:0] comb0_data,
  output logic        comb1_valid,
  output logic        comb1_sop,
  output logic [3:0]  comb1_symbol,
  output logic [47:0] comb1_data,
  output logic [11:0] scan_out,
  input  logic        pclk,
  input  logic        presetn,
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [11:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr
);

  localparam int AREAS = 2;
  localparam int BANKS = 2;
  localparam int ADDRESS_BITS = 11;
  localparam logic [31:0] CHIP_ID = 32'h4348_2001;

  // resets
  logic core_rst_n;
  logic apb_rst_n;
  logic core_ready;
  logic request_rst_n;

  // register access
  logic        access_strobe;
  logic        access_write;
  logic [9:0]  access_address;
  logic [31:0] access_wdata;
  logic [31:0] access_rdata;
  logic [31:0] global_rdata;
  logic [31:0] area_rdata;
  logic        enable;

  // intake
  logic        burst_start;
  logic [2:0]  slot_set;
  logic [2:0]  slot_clear;
  logic        bank_load;
  logic        bank_value;
  logic        due_request;
  logic        due_abandon;
  logic [1:0]  due_replay;
  logic [BANKS-1:0]        bus_write;
  logic [ADDRESS_BITS-1:0] bus_address;
  logic [63:0] bus_data;
  logic        bus_pilot;
  logic        bus_sop;
  logic [3:0]  bus_symbol;
  logic [3:0]  bus_subframe;
  logic        bus_bank;
  logic        bus_end;
  logic        bus_good;
  logic        bus_frame;
  logic        pilot_window;
  logic        flag_length;
  logic        flag_order;
  logic        intake_missing;
  logic        flag_stray;
  logic        flag_off;
  logic        burst_counted;
  logic [1:0]  burst_dropped;
  logic        replay_abandoned;
  logic        burst_open;
  logic [3:0]  last_pilot;
  logic [2:0]  pilot_good;
  logic [3:0]  subframe;

  // replay
  logic [2:0]       slot_valid;
  logic             late_bank;
  logic             halt;
  logic             abort;
  logic             area_abort;
  logic             replay_busy;
  logic             replay_done;
  logic             replay_window;
  logic [AREAS-1:0]                   read_valid;
  logic [AREAS-1:0]                   read_sop;
  logic [AREAS-1:0]                   read_bank;
  logic [AREAS-1:0]                   start;
  logic [AREAS-1:0][3:0]              start_symbol;
  logic [AREAS-1:0]                   start_keep;
  logic [BANKS-1:0]                   bank_read;
  logic [BANKS-1:0][ADDRESS_BITS-1:0] bank_address;
  logic [BANKS-1:0][63:0]             bank_data;

  // partition west edge
  logic [AREAS-1:0] tone_valid;
  logic [AREAS-1:0] tone_sop;
  logic [AREAS-1:0] tone_pilot;
  logic [AREAS-1:0][63:0] tone_data;
  logic [AREAS-1:0][3:0]  tone_symbol;
  logic [AREAS-1:0][3:0]  tone_subframe;
  logic [AREAS-1:0] tone_bank;
  logic [AREAS-1:0] tone_end;
  logic [AREAS-1:0] tone_good;
  logic [AREAS-1:0] tone_frame;
  logic [AREAS-1:0] replay_start;
  logic [AREAS-1:0][3:0]  replay_symbol;
  logic [AREAS-1:0] replay_keep;
  logic [AREAS-1:0] replay_bank;
  logic [AREAS-1:0] reg_sel;
  logic [AREAS-1:0] reg_write;
  logic [AREAS-1:0][4:0]  reg_addr;
  logic [AREAS-1:0][31:0] reg_wdata;
  logic [AREAS-1:0][31:0] reg_rdata;

  // partition east edge
  logic [AREAS-1:0] comb_valid;
  logic [AREAS-1:0] comb_sop;
  logic [AREAS-1:0] area_read;

  reset_control u_reset (
    .clk           (clk),
    .pclk          (pclk),
    .rst_n         (rst_n),
    .presetn       (presetn),
    .test_mode     (test_mode),
    .core_rst_n    (core_rst_n),
    .apb_rst_n     (apb_rst_n),
    .core_ready    (core_ready),
    .request_rst_n (request_rst_n),
    .fft_ready     (fft_ready)
  );

  apb_bridge u_bridge (
    .pclk           (pclk),
    .apb_rst_n      (apb_rst_n),
    .core_ready     (core_ready),
    .request_rst_n  (request_rst_n),
    .apb_psel       (apb_psel),
    .apb_penable    (apb_penable),
    .apb_pwrite     (apb_pwrite),
    .apb_paddr      (apb_paddr),
    .apb_pwdata     (apb_pwdata),
    .apb_prdata     (apb_prdata),
    .apb_pready     (apb_pready),
    .apb_pslverr    (apb_pslverr),
    .clk            (clk),
    .core_rst_n     (core_rst_n),
    .access_strobe  (access_strobe),
    .access_write   (access_write),
    .access_address (access_address),
    .access_wdata   (access_wdata),
    .access_rdata   (access_rdata)
  );

  assign access_rdata = global_rdata | area_rdata;

  global_registers #(
    .CHIP_ID (CHIP_ID)
  ) u_registers (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .access_strobe    (access_strobe),
    .access_write     (access_write),
    .access_address   (access_address),
    .access_wdata     (access_wdata[5:0]),
    .read_data        (global_rdata),
    .enable           (enable),
    .flag_length      (flag_length),
    .flag_order       (flag_order),
    .flag_missing     (intake_missing),
    .flag_stray       (flag_stray),
    .flag_off         (flag_off),
    .burst_counted    (burst_counted),
    .burst_dropped    (burst_dropped),
    .replay_done      (replay_done),
    .replay_abandoned (replay_abandoned),
    .burst_open       (burst_open),
    .replay_busy      (replay_busy),
    .late_bank        (late_bank),
    .last_pilot       (last_pilot),
    .slot_valid       (slot_valid),
    .pilot_good       (pilot_good),
    .subframe         (subframe)
  );

  register_bus #(
    .AREAS (AREAS)
  ) u_register_bus (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .access_strobe  (access_strobe),
    .access_write   (access_write),
    .access_address (access_address),
    .access_wdata   (access_wdata),
    .read_data      (area_rdata),
    .reg_sel        (reg_sel),
    .reg_write      (reg_write),
    .reg_addr       (reg_addr),
    .reg_wdata      (reg_wdata),
    .reg_rdata      (reg_rdata)
  );

  intake #(
    .BANKS        (BANKS),
    .ADDRESS_BITS (ADDRESS_BITS)
  ) u_intake (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .fft_ready        (fft_ready),
    .fft_valid        (fft_valid),
    .fft_sop          (fft_sop),
    .fft_data         (fft_data),
    .fft_symbol       (fft_symbol),
    .fft_subframe     (fft_subframe),
    .fft_mbsfn        (fft_mbsfn),
    .enable           (enable),
    .slot_valid       (slot_valid),
    .late_bank        (late_bank),
    .abort            (abort),
    .burst_start      (burst_start),
    .slot_set         (slot_set),
    .slot_clear       (slot_clear),
    .bank_load        (bank_load),
    .bank_value       (bank_value),
    .due_request      (due_request),
    .due_abandon      (due_abandon),
    .due_replay       (due_replay),
    .bus_write        (bus_write),
    .bus_address      (bus_address),
    .bus_data         (bus_data),
    .bus_pilot        (bus_pilot),
    .bus_sop          (bus_sop),
    .bus_symbol       (bus_symbol),
    .bus_subframe     (bus_subframe),
    .bus_bank         (bus_bank),
    .bus_end          (bus_end),
    .bus_good         (bus_good),
    .bus_frame        (bus_frame),
    .pilot_window     (pilot_window),
    .flag_length      (flag_length),
    .flag_order       (flag_order),
    .flag_missing     (intake_missing),
    .flag_stray       (flag_stray),
    .flag_off         (flag_off),
    .burst_counted    (burst_counted),
    .burst_dropped    (burst_dropped),
    .replay_abandoned (replay_abandoned),
    .burst_open       (burst_open),
    .last_pilot       (last_pilot),
    .pilot_good       (pilot_good),
    .subframe         (subframe)
  );

  replay_control #(
    .AREAS        (AREAS),
    .BANKS        (BANKS),
    .ADDRESS_BITS (ADDRESS_BITS)
  ) u_replay (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .burst_start   (burst_start),
    .slot_set      (slot_set),
    .slot_clear    (slot_clear),
    .bank_load     (bank_load),
    .bank_value    (bank_value),
    .due_request   (due_request),
    .due_abandon   (due_abandon),
    .due_replay    (due_replay),
    .slot_valid    (slot_valid),
    .late_bank     (late_bank),
    .halt          (halt),
    .abort         (abort),
    .area_abort    (area_abort),
    .busy          (replay_busy),
    .done          (replay_done),
    .replay_window (replay_window),
    .read_valid    (read_valid),
    .read_sop      (read_sop),
    .read_bank     (read_bank),
    .start         (start),
    .start_symbol  (start_symbol),
    .start_keep    (start_keep),
    .bank_read     (bank_read),
    .bank_address  (bank_address)
  );

  symbol_buffer_2048 u_buffer (
    .clk           (clk),
    .write         (bus_write),
    .write_address (bus_address),
    .write_data    (bus_data),
    .read          (bank_read),
    .read_address  (bank_address),
    .read_data     (bank_data)
  );

  crossbar #(
    .AREAS (AREAS),
    .BANKS (BANKS)
  ) u_crossbar (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .bank_data     (bank_data),
    .bus_pilot     (bus_pilot),
    .bus_sop       (bus_sop),
    .bus_data      (bus_data),
    .bus_symbol    (bus_symbol),
    .bus_subframe  (bus_subframe),
    .bus_bank      (bus_bank),
    .bus_end       (bus_end),
    .bus_good      (bus_good),
    .bus_frame     (bus_frame),
    .pilot_window  (pilot_window),
    .read_valid    (read_valid),
    .read_sop      (read_sop),
    .read_bank     (read_bank),
    .start         (start),
    .start_symbol  (start_symbol),
    .start_keep    (start_keep),
    .late_bank     (late_bank),
    .halt          (halt),
    .abort         (abort),
    .replay_window (replay_window),
    .tone_valid    (tone_valid),
    .tone_sop      (tone_sop),
    .tone_pilot    (tone_pilot),
    .tone_data     (tone_data),
    .tone_symbol   (tone_symbol),
    .tone_subframe (tone_subframe),
    .tone_bank     (tone_bank),
    .tone_end      (tone_end),
    .tone_good     (tone_good),
    .tone_frame    (tone_frame),
    .replay_start  (replay_start),
    .replay_symbol (replay_symbol),
    .replay_keep   (replay_keep),
    .replay_bank   (replay_bank)
  );

  // area estimators, u_area0 in the south

  // replay_abort is driven by the replay controller's own register and skips
  // the entry registers, which brings comb_valid low one cycle sooner
  area_est u_area0 (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in[3:0]),
    .tone_valid    (tone_valid[0]),
    .tone_sop      (tone_sop[0]),
    .tone_pilot    (tone_pilot[0]),
    .tone_data     (tone_data[0]),
    .tone_symbol   (tone_symbol[0]),
    .tone_subframe (tone_subframe[0]),
    .tone_bank     (tone_bank[0]),
    .tone_end      (tone_end[0]),
    .tone_good     (tone_good[0]),
    .tone_frame    (tone_frame[0]),
    .replay_start  (replay_start[0]),
    .replay_symbol (replay_symbol[0]),
    .replay_keep   (replay_keep[0]),
    .replay_bank   (replay_bank[0]),
    .replay_abort  (area_abort),
    .reg_sel       (reg_sel[0]),
    .reg_write     (reg_write[0]),
    .reg_addr      (reg_addr[0]),
    .reg_wdata     (reg_wdata[0]),
    .reg_rdata     (reg_rdata[0]),
    .comb_valid    (comb0_valid),
    .comb_sop      (comb0_sop),
    .comb_symbol   (comb0_symbol),
    .comb_data     (comb0_data),
    .scan_out      (scan_out[3:0])
  );

  area_est u_area1 (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in[7:4]),
    .tone_valid    (tone_valid[1]),
    .tone_sop      (tone_sop[1]),
    .tone_pilot    (tone_pilot[1]),
    .tone_data     (tone_data[1]),
    .tone_symbol   (tone_symbol[1]),
    .tone_subframe (tone_subframe[1]),
    .tone_bank     (tone_bank[1]),
    .tone_end      (tone_end[1]),
    .tone_good     (tone_good[1]),
    .tone_frame    (tone_frame[1]),
    .replay_start  (replay_start[1]),
    .replay_symbol (replay_symbol[1]),
    .replay_keep   (replay_keep[1]),
    .replay_bank   (replay_bank[1]),
    .replay_abort  (area_abort),
    .reg_sel       (reg_sel[1]),
    .reg_write     (reg_write[1]),
    .reg_addr      (reg_addr[1]),
    .reg_wdata     (reg_wdata[1]),
    .reg_rdata     (reg_rdata[1]),
    .comb_valid    (comb1_valid),
    .comb_sop      (comb1_sop),
    .comb_symbol   (comb1_symbol),
    .comb_data     (comb1_data),
    .scan_out      (scan_out[7:4])
  );

  assign scan_out[11:8] = 4'd0;

  // read-to-port latency
  assign comb_valid = {comb1_valid, comb0_valid};
  assign comb_sop = {comb1_sop, comb0_sop};

  for (genvar a = 0; a < AREAS; a++) begin : gen_latency
    assign area_read[a] = read_valid[a] & bank_read[read_bank[a]] & ~bus_write[read_bank[a]];

    // the bank samples the address at edge 0 and comb_valid leaves the
    // register of edge 8, so the two are nine clock samples apart
    assert property (@(posedge clk) disable iff (!core_rst_n)
      !comb_valid[a] || $past(area_read[a], 9));

    assert property (@(posedge clk) disable iff (!core_rst_n)
      !comb_sop[a] || $past(area_read[a] & read_sop[a], 9));
  end

  // one bank port
  for (genvar b = 0; b < BANKS; b++) begin : gen_port
    assert property (@(posedge clk) disable iff (!core_rst_n)
      !(bank_read[b] && bus_write[b]));
  end

endmodule
