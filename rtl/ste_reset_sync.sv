module ste_reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic rst_sync_n
);

  logic meta_q;
  logic release_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      meta_q <= 1'b0;
      release_q <= 1'b0;
    end else begin
      meta_q <= 1'b1;
      release_q <= meta_q;
    end
  end

  // scan drives the reset straight from the pin
  assign rst_sync_n = test_mode ? rst_n : release_q;

endmodule
