(* blackbox *)
module sram_1024x64 (
  input  logic        clk,
  input  logic        select,
  input  logic        write,
  input  logic [9:0]  address,
  input  logic [63:0] write_data,
  output logic [63:0] read_data
);
endmodule
