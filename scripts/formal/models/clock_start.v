module clock_start (
  input  clk,
  output design_clk
);
  reg started = 1'b0;
  always @($global_clock) begin
    started <= 1'b1;
  end
  assign design_clk = clk & started;
endmodule
