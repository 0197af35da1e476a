// Deliberate bad input for the cell-list check: u_stage/u_gate is a
// sg13g2_nand2_1 and u_hold a sg13g2_dlygate4sd3_1, both removed by the
// approved cell list, so the check must fail with two off-list instances.
module stage (
  input  wire clk,
  input  wire rst_n,
  input  wire a,
  input  wire b,
  output wire q
);

  wire y;

  sg13g2_nand2_1 u_gate (
    .A (a),
    .B (b),
    .Y (y)
  );

  sg13g2_dfrbpq_1 u_flop (
    .CLK     (clk),
    .RESET_B (rst_n),
    .D       (y),
    .Q       (q)
  );

endmodule

module offlist (
  input  wire clk,
  input  wire rst_n,
  input  wire [1:0] a,
  output wire q
);

  wire a_buffered;
  wire a_delayed;

  sg13g2_buf_2 u_buffer (
    .A (a[0]),
    .X (a_buffered)
  );

  sg13g2_dlygate4sd3_1 u_hold (
    .A (a[1]),
    .X (a_delayed)
  );

  stage u_stage (
    .clk   (clk),
    .rst_n (rst_n),
    .a     (a_buffered),
    .b     (a_delayed),
    .q     (q)
  );

endmodule
