module ste_status_sync #(
  parameter int WIDTH = 59
) (
  input  logic             clk,
  input  logic             core_rst_n,
  input  logic             scan_en,
  input  logic [WIDTH-1:0] status,

  input  logic             hclk,
  input  logic             fabric_rst_n,
  output logic [WIDTH-1:0] status_q
);

  logic             core_alive;
  logic             request_q;
  logic             acknowledge_seen;
  logic             load;
  logic             hold_clk;
  logic [WIDTH-1:0] hold_q;
  logic             request_seen;
  logic             request_seen_q;
  logic             acknowledge_q;
  logic             capture;
  logic             core_active;
  logic             status_clk;

  // core side
  ste_sync #(
    .WIDTH(1),
    .RESET_VALUE(1'b1)
  ) u_acknowledge_sync (
    .clk,
    .rst_n(core_rst_n),
    .d(acknowledge_q),
    .q(acknowledge_seen)
  );

  assign load = !request_q && !acknowledge_seen;

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      core_alive <= 1'b0;
      request_q <= 1'b0;
    end else begin
      core_alive <= 1'b1;
      if (load) begin
        request_q <= 1'b1;
      end else if (acknowledge_seen) begin
        request_q <= 1'b0;
      end
    end
  end

  // holding copy, no reset
  ste_clock_gate u_hold_gate (
    .clk,
    .enable(load),
    .scan_en,
    .gated_clk(hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    hold_q <= status;
  end

  // fabric side
  ste_sync #(
    .WIDTH(1),
    .RESET_VALUE(1'b0)
  ) u_request_sync (
    .clk(hclk),
    .rst_n(fabric_rst_n),
    .d(request_q),
    .q(request_seen)
  );

  ste_sync #(
    .WIDTH(1),
    .RESET_VALUE(1'b0)
  ) u_core_active_sync (
    .clk(hclk),
    .rst_n(fabric_rst_n),
    .d(core_alive),
    .q(core_active)
  );

  assign capture = request_seen && request_seen_q && !acknowledge_q;

  always_ff @(posedge hclk or negedge fabric_rst_n) begin
    if (!fabric_rst_n) begin
      request_seen_q <= 1'b0;
      acknowledge_q <= 1'b0;
    end else begin
      request_seen_q <= request_seen;
      acknowledge_q <= request_seen && (acknowledge_q || capture);
    end
  end

  // status reads zero while the core is in reset
  ste_clock_gate u_status_gate (
    .clk(hclk),
    .enable(capture || !core_active),
    .scan_en,
    .gated_clk(status_clk)
  );

  always_ff @(posedge status_clk or negedge fabric_rst_n) begin
    if (!fabric_rst_n) begin
      status_q <= '0;
    end else begin
      status_q <= core_active ? hold_q : '0;
    end
  end

endmodule
