module ste_register_file
  import ste_pkg::*;
(
  input  logic        hclk,
  input  logic        rst_n,

  input  logic        hsel,
  input  logic [11:0] haddr,
  input  logic [1:0]  htrans,
  input  logic        hwrite,
  input  logic [2:0]  hsize,
  input  logic [31:0] hwdata,
  input  logic        hready,
  output logic        hreadyout,
  output logic [31:0] hrdata,
  output logic        hresp,

  output logic        enable,
  output logic        start_pending,
  input  logic        control_loaded,
  input  logic        control_acknowledged,
  input  logic        control_held_start,

  input  logic [1:0]  ingress_state,
  input  logic        core_ready,
  input  logic [7:0]  tag_errors,
  input  logic [15:0] frames,
  input  logic [31:0] estimates
);

  localparam logic [31:0] IDENTIFIER = {24'h535445, 4'd1, 4'(LANES)};

  logic       selected;
  logic       writes_byte0;
  logic       read_q;
  logic [1:0] read_index_q;
  logic       control_write_q;
  logic       start_write;
  logic       renewed_q;

  assign hreadyout = rst_n;
  assign hresp = 1'b0;

  // address phase
  assign selected = hsel && hready && htrans[1];
  assign writes_byte0 = hsize[1] || (hsize[0] ? !haddr[1] : haddr[1:0] == 2'd0);

  always_ff @(posedge hclk or negedge rst_n) begin
    if (!rst_n) begin
      read_q <= 1'b0;
      read_index_q <= 2'd0;
      control_write_q <= 1'b0;
    end else begin
      read_q <= selected && !hwrite && haddr[11:4] == 8'd0;
      read_index_q <= haddr[3:2];
      control_write_q <= selected && hwrite && haddr[11:2] == 10'd1 && writes_byte0;
    end
  end

  // control register and start request
  assign start_write = control_write_q && hwdata[0] && !enable;

  always_ff @(posedge hclk or negedge rst_n) begin
    if (!rst_n) begin
      enable <= 1'b0;
      start_pending <= 1'b0;
      renewed_q <= 1'b0;
    end else begin
      if (control_write_q) begin
        enable <= hwdata[0];
      end

      // a start written after the holding copy was loaded survives that copy's acknowledge
      if (start_write) begin
        start_pending <= 1'b1;
      end else if (control_acknowledged && control_held_start && !renewed_q) begin
        start_pending <= 1'b0;
      end

      if (control_loaded) begin
        renewed_q <= start_write;
      end else if (start_write) begin
        renewed_q <= 1'b1;
      end
    end
  end

  // data phase read
  always_comb begin
    hrdata = 32'd0;
    if (read_q) begin
      case (read_index_q)
        2'd0: hrdata = IDENTIFIER;
        2'd1: hrdata = {30'd0, start_pending, enable};
        2'd2: hrdata = {frames, tag_errors, 5'd0, core_ready, ingress_state};
        default: hrdata = estimates;
      endcase
    end
  end

endmodule
