// Deliberate bad input for the hold buffer check: two hold buffers between
// two flops make up more than 8% of the cell area, so the check must fail.
module hold_case (clk, rst_n, d, q);
  input clk;
  input rst_n;
  input d;
  output q;

  wire mid;
  wire net1;
  wire net2;
  wire net3;

  sg13g2_dfrbpq_2 first (.CLK(clk), .RESET_B(rst_n), .D(d), .Q(mid));
  sg13g2_buf_1 hold1 (.A(mid), .X(net1));
  sg13g2_buf_1 hold2 (.A(net1), .X(net2));
  sg13g2_xor2_1 mix (.A(net2), .B(d), .X(net3));
  sg13g2_dfrbpq_2 second (.CLK(clk), .RESET_B(rst_n), .D(net3), .Q(q));
  sg13g2_fill_2 filler ();
endmodule
