module ste_ref_store (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         write_valid,
  input  logic [2:0]   write_line,
  input  logic [7:0]   write_beat,
  input  logic [31:0]  write_data,
  input  logic         read_valid,
  input  logic [8:0]   read_address,
  output logic [127:0] read_word
);

  logic [8:0] address;

  // writes take the address, because reads only happen while no reference beat is taken
  assign address = write_valid ? {write_line, write_beat[7:2]} : read_address;

  // bank m holds beat 4w + m of every word
  ste_sram_512x32 u_bank0 (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .read(read_valid),
    .write(write_valid & (write_beat[1:0] == 2'd0)),
    .address(address),
    .write_data(write_data),
    .read_data(read_word[31:0])
  );

  ste_sram_512x32 u_bank1 (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .read(read_valid),
    .write(write_valid & (write_beat[1:0] == 2'd1)),
    .address(address),
    .write_data(write_data),
    .read_data(read_word[63:32])
  );

  ste_sram_512x32 u_bank2 (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .read(read_valid),
    .write(write_valid & (write_beat[1:0] == 2'd2)),
    .address(address),
    .write_data(write_data),
    .read_data(read_word[95:64])
  );

  ste_sram_512x32 u_bank3 (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .read(read_valid),
    .write(write_valid & (write_beat[1:0] == 2'd3)),
    .address(address),
    .write_data(write_data),
    .read_data(read_word[127:96])
  );

endmodule
