module ste_sram_512x32 (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        read,
  input  logic        write,
  input  logic [8:0]  address,
  input  logic [31:0] write_data,
  output logic [31:0] read_data
);

  logic        read_q;
  logic        write_q;
  logic        capture_q;
  logic [8:0]  address_q;
  logic [31:0] write_data_q;
  logic [31:0] macro_data;
  logic [31:0] dout_q;
  logic        address_clk;
  logic        data_clk;
  logic        capture_clk;

  // request register beside the macro
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_q <= 1'b0;
      write_q <= 1'b0;
      capture_q <= 1'b0;
    end else begin
      read_q <= read;
      write_q <= write;
      capture_q <= read_q;
    end
  end

  ste_clock_gate u_address_gate (
    .clk(clk),
    .enable(read | write),
    .scan_en(scan_en),
    .gated_clk(address_clk)
  );

  always_ff @(posedge address_clk) begin
    address_q <= address;
  end

  ste_clock_gate u_data_gate (
    .clk(clk),
    .enable(write),
    .scan_en(scan_en),
    .gated_clk(data_clk)
  );

  always_ff @(posedge data_clk) begin
    write_data_q <= write_data;
  end

  RM_IHPSG13_1P_512x32_c2_bm_bist u_macro (
    .A_CLK(clk),
    .A_MEN(read_q | write_q),
    .A_WEN(write_q),
    .A_REN(read_q),
    .A_ADDR(address_q),
    .A_DIN(write_data_q),
    .A_DLY(1'b1),
    .A_DOUT(macro_data),
    .A_BM({32{1'b1}}),
    .A_BIST_CLK(1'b0),
    .A_BIST_EN(1'b0),
    .A_BIST_MEN(1'b0),
    .A_BIST_WEN(1'b0),
    .A_BIST_REN(1'b0),
    .A_BIST_ADDR(9'd0),
    .A_BIST_DIN(32'd0),
    .A_BIST_BM(32'd0)
  );

  // output capture, placed at the macro pins
  ste_clock_gate u_capture_gate (
    .clk(clk),
    .enable(capture_q),
    .scan_en(scan_en),
    .gated_clk(capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    dout_q <= macro_data;
  end

  assign read_data = dout_q;

endmodule
