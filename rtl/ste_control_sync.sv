module ste_control_sync (
  input  logic hclk,
  input  logic fabric_rst_n,
  input  logic enable,
  input  logic start,
  output logic loaded,
  output logic acknowledged,
  output logic held_start,

  input  logic clk,
  input  logic core_rst_n,
  input  logic scan_en,
  output logic set_valid,
  output logic set_enable,
  output logic set_start
);

  logic       request_q;
  logic       acknowledge_seen;
  logic       hold_clk;
  logic [1:0] hold_q;
  logic       request_seen;
  logic       request_seen_q;
  logic       acknowledge_q;
  logic       capture;
  logic       capture_clk;

  // fabric side
  ste_sync #(
    .WIDTH(1),
    .RESET_VALUE(1'b1)
  ) u_acknowledge_sync (
    .clk(hclk),
    .rst_n(fabric_rst_n),
    .d(acknowledge_q),
    .q(acknowledge_seen)
  );

  assign loaded = !request_q && !acknowledge_seen;
  assign acknowledged = request_q && acknowledge_seen;
  assign held_start = hold_q[1];

  always_ff @(posedge hclk or negedge fabric_rst_n) begin
    if (!fabric_rst_n) begin
      request_q <= 1'b0;
    end else if (loaded) begin
      request_q <= 1'b1;
    end else if (acknowledged) begin
      request_q <= 1'b0;
    end
  end

  // holding copy, no reset
  ste_clock_gate u_hold_gate (
    .clk(hclk),
    .enable(loaded),
    .scan_en,
    .gated_clk(hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    hold_q <= {start, enable};
  end

  // core side
  ste_sync #(
    .WIDTH(1),
    .RESET_VALUE(1'b0)
  ) u_request_sync (
    .clk,
    .rst_n(core_rst_n),
    .d(request_q),
    .q(request_seen)
  );

  assign capture = request_seen && request_seen_q && !acknowledge_q;

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      request_seen_q <= 1'b0;
      acknowledge_q <= 1'b0;
      set_valid <= 1'b0;
    end else begin
      request_seen_q <= request_seen;
      acknowledge_q <= request_seen && (acknowledge_q || capture);
      set_valid <= capture;
    end
  end

  ste_clock_gate u_capture_gate (
    .clk,
    .enable(capture),
    .scan_en,
    .gated_clk(capture_clk)
  );

  always_ff @(posedge capture_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      set_enable <= 1'b0;
      set_start <= 1'b0;
    end else begin
      set_enable <= hold_q[0];
      set_start <= hold_q[1];
    end
  end

endmodule
