`timescale 1ns/1ps

module reset_x_chest2a_tb;

  localparam real CLK_PERIOD = 9.6;
  localparam real PCLK_PERIOD = 20.0;
  // pclk starts out of phase with clk, since the two are asynchronous
  localparam real PCLK_OFFSET = 3.3;
  localparam real RESET_START = 2.0;
  localparam int RST_N_CYCLES = 2;
  localparam int PRESETN_CYCLES = 8;
  localparam int SETTLE_PCLK_CYCLES = 10;
  localparam int APB_TIMEOUT_CYCLES = 64;
  localparam int TAIL_CLK_CYCLES = 200;
  localparam int REPORT_LIMIT = 20;
  localparam real WATCHDOG_NS = 20000.0;
  localparam logic [31:0] CHIP_ID = 32'h4348_2001;

  // clocks and resets
  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic rst_n = 1'b1;
  logic presetn = 1'b1;

  always #(CLK_PERIOD / 2) clk = ~clk;

  initial begin
    #(PCLK_OFFSET);
    forever #(PCLK_PERIOD / 2) pclk = ~pclk;
  end

  // inputs held at known values
  logic fft_valid = 1'b0;
  logic fft_sop = 1'b0;
  logic [63:0] fft_data = '0;
  logic [3:0] fft_symbol = '0;
  logic [3:0] fft_subframe = '0;
  logic fft_mbsfn = 1'b0;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [11:0] scan_in = '0;
  logic apb_psel = 1'b0;
  logic apb_penable = 1'b0;
  logic apb_pwrite = 1'b0;
  logic [11:0] apb_paddr = '0;
  logic [31:0] apb_pwdata = '0;

  // outputs
  wire fft_ready;
  wire [11:0] scan_out;
  wire comb0_valid;
  wire comb0_sop;
  wire [3:0] comb0_symbol;
  wire [47:0] comb0_data;
  wire comb1_valid;
  wire comb1_sop;
  wire [3:0] comb1_symbol;
  wire [47:0] comb1_data;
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

  wire [1:0] comb_valid = {comb1_valid, comb0_valid};
  wire [1:0] comb_sop = {comb1_sop, comb0_sop};
  wire [1:0][3:0] comb_symbol = {comb1_symbol, comb0_symbol};
  wire [1:0][47:0] comb_data = {comb1_data, comb0_data};

  // findings
  int findings = 0;
  int core_samples = 0;
  int apb_samples = 0;
  bit core_released = 1'b0;
  bit apb_released = 1'b0;
  bit read_done = 1'b0;
  bit ready_seen = 1'b0;

  function automatic void finding(string text);
    findings++;
    if (findings <= REPORT_LIMIT) begin
      $error("reset_x: %s at %0.1f ns", text, $realtime);
    end
  endfunction

  // core side outputs, sampled between edges
  always @(negedge clk) begin
    if (core_released) begin
      core_samples++;
      if ($isunknown(fft_ready)) begin
        finding($sformatf("fft_ready is %b", fft_ready));
      end else if (fft_ready) begin
        ready_seen = 1'b1;
      end
      for (int area = 0; area < 2; area++) begin
        if ($isunknown(comb_valid[area]) || $isunknown(comb_sop[area])) begin
          finding($sformatf("comb%0d_valid is %b, comb%0d_sop is %b", area, comb_valid[area], area, comb_sop[area]));
        end else if (comb_valid[area]) begin
          finding($sformatf("comb%0d_valid is high with no tone sent", area));
        end else if (comb_sop[area] !== 1'b0 || comb_symbol[area] !== '0 || comb_data[area] !== '0) begin
          finding($sformatf("comb%0d sop, symbol or data not zero while valid is low (sop %b, symbol %b, data %h)",
                            area, comb_sop[area], comb_symbol[area], comb_data[area]));
        end
      end
    end
  end

  // apb side outputs
  always @(negedge pclk) begin
    if (apb_released) begin
      apb_samples++;
      if ($isunknown(apb_pready) || $isunknown(apb_pslverr)) begin
        finding($sformatf("apb_pready is %b, apb_pslverr is %b", apb_pready, apb_pslverr));
      end else if (!apb_pready && (apb_pslverr !== 1'b0 || apb_prdata !== '0)) begin
        finding($sformatf("apb_pslverr or apb_prdata not zero while apb_pready is low (%b, %h)", apb_pslverr, apb_prdata));
      end else if (apb_pready && $isunknown(apb_prdata)) begin
        finding($sformatf("apb_prdata is %h with apb_pready", apb_prdata));
      end
    end
  end

  // both resets asserted together, each released after its minimum length
  initial begin
    #(RESET_START);
    rst_n = 1'b0;
    presetn = 1'b0;
    fork
      begin
        #(RST_N_CYCLES * CLK_PERIOD);
        rst_n = 1'b1;
        core_released = 1'b1;
      end
      begin
        #(PRESETN_CYCLES * PCLK_PERIOD);
        presetn = 1'b1;
        apb_released = 1'b1;
      end
    join
  end

  // one read of ID once both sides run
  task automatic apb_read(input logic [11:0] address);
    int cycles;
    @(posedge pclk);
    apb_psel <= 1'b1;
    apb_penable <= 1'b0;
    apb_pwrite <= 1'b0;
    apb_paddr <= address;
    @(posedge pclk);
    apb_penable <= 1'b1;
    cycles = 0;
    do begin
      @(posedge pclk);
      cycles++;
    end while (apb_pready !== 1'b1 && cycles < APB_TIMEOUT_CYCLES);
    if (apb_pready === 1'b1) begin
      read_done = 1'b1;
      $display("reset_x: read of 0x%03h ended after %0d pclk cycles, prdata %h, pslverr %b",
               address, cycles, apb_prdata, apb_pslverr);
      if (address == 12'h000 && (apb_prdata !== CHIP_ID || apb_pslverr !== 1'b0)) begin
        finding($sformatf("ID read gave %h with pslverr %b, expected %h", apb_prdata, apb_pslverr, CHIP_ID));
      end
    end
    apb_psel <= 1'b0;
    apb_penable <= 1'b0;
    apb_paddr <= '0;
  endtask

  initial begin
    wait (apb_released && core_released);
    repeat (SETTLE_PCLK_CYCLES) @(posedge pclk);
    apb_read(12'h000);
    repeat (TAIL_CLK_CYCLES) @(posedge clk);

    // a design still held in reset would pass the checks above unseen
    if (!ready_seen) begin
      finding("fft_ready never rose after the core reset");
    end
    if (!read_done) begin
      finding($sformatf("no apb_pready within %0d pclk cycles of a read", APB_TIMEOUT_CYCLES));
    end
    $display("reset_x: %0d core samples, %0d apb samples, %0d findings", core_samples, apb_samples, findings);
    if (findings == 0) begin
      $display("RESET_X PASS");
    end else begin
      $display("RESET_X FAIL");
    end
    $finish;
  end

  initial begin
    #(WATCHDOG_NS);
    $fatal(1, "reset_x: watchdog after %0.0f ns", WATCHDOG_NS);
  end

endmodule
