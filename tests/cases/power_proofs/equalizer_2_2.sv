module equalizer_boundary (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             replay_start,
  input  logic [3:0]       replay_symbol,
  input  logic             replay_keep,
  input  logic             replay_bank,
  input  logic             abort_pulse,
  input  logic             area_send,
  input  logic             sample_valid,
  input  logic             sample_sop,
  input  logic             sample_pilot,
  input  logic [63:0]      product_data [2],
  input  logic [1:0][39:0] read_data,
  output logic             comb_valid,
  output logic             comb_sop,
  output logic [3:0]       comb_symbol,
  output logic [47:0]      comb_data
);

  logic                  equalizer_clk;
  logic                  output_clk;
  logic                  equalizer_window;
  logic                  output_window;
  logic [1:0]            read_request;
  logic [1:0][9:0]       read_address;

  clock_gate u_equalizer_gate (
    .clk       (clk),
    .enable    (equalizer_window),
    .scan_en   (1'b0),
    .gated_clk (equalizer_clk)
  );

  clock_gate u_output_gate (
    .clk       (clk),
    .enable    (output_window),
    .scan_en   (1'b0),
    .gated_clk (output_clk)
  );

  area_equalizer u_equalizer (
    .clk           (clk),
    .gated_clk     (equalizer_clk),
    .output_clk    (output_clk),
    .rst_n         (rst_n),
    .replay_start  (replay_start),
    .replay_symbol (replay_symbol),
    .replay_keep   (replay_keep),
    .replay_bank   (replay_bank),
    .abort_pulse   (abort_pulse),
    .area_send     (area_send),
    .sample_valid  (sample_valid),
    .sample_sop    (sample_sop),
    .sample_pilot  (sample_pilot),
    .product_data  (product_data),
    .window        (equalizer_window),
    .output_window (output_window),
    .read_request  (read_request),
    .read_address  (read_address),
    .read_data     (read_data),
    .comb_valid    (comb_valid),
    .comb_sop      (comb_sop),
    .comb_symbol   (comb_symbol),
    .comb_data     (comb_data)
  );

endmodule
