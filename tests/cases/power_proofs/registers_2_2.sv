module registers_boundary (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        reg_sel,
  input  logic        reg_write,
  input  logic [4:0]  reg_addr,
  input  logic [31:0] reg_wdata,
  output logic [31:0] reg_rdata,
  input  logic        tone_frame,
  input  logic [3:0]  tone_subframe,
  input  logic        commit,
  input  logic        snapshot,
  input  logic [31:0] snapshot_power,
  input  logic [31:0] snapshot_noise,
  input  logic [3:0]  snapshot_subframe,
  input  logic [1:0]  snapshot_count,
  input  logic [3:0]  snapshot_number,
  input  logic        symbol_sent,
  output logic        area_enable,
  output logic [7:0]  area_id,
  output logic        area_send
);

  logic gated_clk;
  logic window;

  clock_gate u_registers_gate (
    .clk       (clk),
    .enable    (window),
    .scan_en   (1'b0),
    .gated_clk (gated_clk)
  );

  area_registers u_registers (.*);

endmodule
