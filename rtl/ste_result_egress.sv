module ste_result_egress (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        result_valid,
  output logic        result_ready,
  input  logic [31:0] result_data,

  output logic        res_valid,
  input  logic        res_ready,
  output logic [31:0] res_data,
  output logic        taken
);

  localparam int DEPTH = 8;

  logic        push;
  logic        pop;
  logic [3:0]  count;
  logic [31:0] head;
  logic        port_clk;

  // result queue
  assign result_ready = count != 4'(DEPTH);
  assign push = result_valid && result_ready;
  assign pop = (!res_valid || res_ready) && count != 4'd0;

  ste_fifo #(
    .WIDTH(32),
    .DEPTH(DEPTH)
  ) u_queue (
    .clk,
    .rst_n,
    .scan_en,
    .clear(1'b0),
    .push,
    .push_data(result_data),
    .pop,
    .pop_data(head),
    .count
  );

  // port flip-flops
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      res_valid <= 1'b0;
      taken <= 1'b0;
    end else begin
      res_valid <= pop || (res_valid && !res_ready);
      taken <= res_valid && res_ready;
    end
  end

  ste_clock_gate u_port_gate (
    .clk,
    .enable(pop),
    .scan_en,
    .gated_clk(port_clk)
  );

  always_ff @(posedge port_clk or negedge rst_n) begin
    if (!rst_n) begin
      res_data <= 32'd0;
    end else begin
      res_data <= head;
    end
  end

endmodule
