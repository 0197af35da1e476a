module sg13g2_slgcp_1 (
  input  CLK,
  input  GATE,
  input  SCE,
  output GCLK
);
  reg enable;
  always @($global_clock) begin
    if (!CLK) begin
      enable <= GATE | SCE;
    end
  end
  assign GCLK = CLK & enable;
endmodule
