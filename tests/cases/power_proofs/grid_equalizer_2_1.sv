module grid_equalizer_boundary (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             write_request,
  input  logic             write_bank,
  input  logic [9:0]       write_address,
  input  logic [39:0]      write_data,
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
  output logic             comb_valid,
  output logic             comb_sop,
  output logic [3:0]       comb_symbol,
  output logic [47:0]      comb_data
);

  logic                  equalizer_clk;
  logic                  equalizer_window;
  logic [1:0]            read_request;
  logic [1:0][9:0]       read_address;
  logic [1:0][39:0]      read_data;

  clock_gate u_equalizer_gate (
    .clk       (clk),
    .enable    (equalizer_window),
    .scan_en   (1'b0),
    .gated_clk (equalizer_clk)
  );

  area_grid u_grid (
    .clk           (clk),
    .read_clk      (equalizer_clk),
    .rst_n         (rst_n),
    .write_request (write_request),
    .write_bank    (write_bank),
    .write_address (write_address),
    .write_data    (write_data),
    .read_request  (read_request),
    .read_address  (read_address),
    .read_data     (read_data)
  );

  area_equalizer u_equalizer (
    .clk           (clk),
    .gated_clk     (equalizer_clk),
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
    .read_request  (read_request),
    .read_address  (read_address),
    .read_data     (read_data),
    .comb_valid    (comb_valid),
    .comb_sop      (comb_sop),
    .comb_symbol   (comb_symbol),
    .comb_data     (comb_data)
  );

endmodule
