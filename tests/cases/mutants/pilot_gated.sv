// the pilot unit behind its clock gate, wired as in area_est
module pilot_gated (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        sample_valid,
  input  logic        sample_sop,
  input  logic        sample_pilot,
  input  logic [63:0] sample_data,
  input  logic [3:0]  sample_symbol,
  input  logic [3:0]  sample_subframe,
  input  logic        sample_bank,
  input  logic        end_pulse,
  input  logic        end_good,
  input  logic        frame_pulse,
  input  logic        area_enable,
  input  logic [7:0]  area_id,
  output logic        write_request,
  output logic        write_bank,
  output logic [9:0]  write_address,
  output logic [39:0] write_data,
  output logic        commit,
  output logic        snapshot,
  output logic [31:0] snapshot_power,
  output logic [31:0] snapshot_noise,
  output logic [3:0]  snapshot_subframe,
  output logic [1:0]  snapshot_count,
  output logic [3:0]  snapshot_number
);

  logic pilot_window;
  logic pilot_clk;

  clock_gate u_pilot_gate (
    .clk       (clk),
    .enable    (pilot_window),
    .scan_en   (1'b0),
    .gated_clk (pilot_clk)
  );

  area_pilot u_pilot (
    .clk               (clk),
    .gated_clk         (pilot_clk),
    .rst_n             (rst_n),
    .sample_valid      (sample_valid),
    .sample_sop        (sample_sop),
    .sample_pilot      (sample_pilot),
    .sample_data       (sample_data),
    .sample_symbol     (sample_symbol),
    .sample_subframe   (sample_subframe),
    .sample_bank       (sample_bank),
    .end_pulse         (end_pulse),
    .end_good          (end_good),
    .frame_pulse       (frame_pulse),
    .area_enable       (area_enable),
    .area_id           (area_id),
    .window            (pilot_window),
    .write_request     (write_request),
    .write_bank        (write_bank),
    .write_address     (write_address),
    .write_data        (write_data),
    .commit            (commit),
    .snapshot          (snapshot),
    .snapshot_power    (snapshot_power),
    .snapshot_noise    (snapshot_noise),
    .snapshot_subframe (snapshot_subframe),
    .snapshot_count    (snapshot_count),
    .snapshot_number   (snapshot_number)
  );

endmodule
