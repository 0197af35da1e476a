module symbol_buffer_2048 (
  input  logic             clk,
  input  logic [1:0]       write,
  input  logic [10:0]      write_address,
  input  logic [63:0]      write_data,
  input  logic [1:0]       read,
  input  logic [1:0][10:0] read_address,
  output logic [1:0][63:0] read_data
);

  logic [1:0]       select;
  logic [1:0][10:0] address;

  // intake writes and replay reads never meet on one bank
  always_comb begin
    for (int b = 0; b < 2; b++) begin
      select[b] = write[b] | read[b];
      address[b] = write[b] ? write_address : read_address[b];
    end
  end

  sram_2048x64 u_bank0 (
    .clk        (clk),
    .select     (select[0]),
    .write      (write[0]),
    .address    (address[0]),
    .write_data (write_data),
    .read_data  (read_data[0])
  );

  sram_2048x64 u_bank1 (
    .clk        (clk),
    .select     (select[1]),
    .write      (write[1]),
    .address    (address[1]),
    .write_data (write_data),
    .read_data  (read_data[1])
  );

endmodule
