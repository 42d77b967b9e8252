module ste_column_merge #(
  localparam int HEADER_WIDTH = 3 + 5 + 8 + 36,
  localparam int DATA_WIDTH = 3 + 2 * 37 + 2 * 36,
  localparam int BEAT_WIDTH = HEADER_WIDTH + DATA_WIDTH
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,
  input  logic                  clear,

  input  logic [1:0]            sum_valid,
  output logic [1:0]            sum_ready,
  input  logic [1:0][2:0]       sum_line,
  input  logic [1:0][4:0]       sum_kernel,
  input  logic [1:0][2:0]       sum_pair,
  input  logic [1:0][7:0]       sum_center,
  input  logic [1:0][36:0]      sum_cross0,
  input  logic [1:0][35:0]      sum_energy0,
  input  logic [1:0][36:0]      sum_cross1,
  input  logic [1:0][35:0]      sum_energy1,
  input  logic [1:0][35:0]      sum_track_energy,

  output logic                  out_valid,
  input  logic                  out_ready,
  output logic [BEAT_WIDTH:0]   out_data
);

  // four beats can still arrive after a cycle with nothing held, one for each flop of the loop
  // through sum_ready, the engine's ready and sum_valid flops and the capture flop
  localparam int DEPTH = 4;

  logic [1:0]                 offer;
  logic [1:0]                 take;
  logic [1:0][BEAT_WIDTH-1:0] head_beat;

  // north engine as input 0, south engine as input 1
  for (genvar r = 0; r < 2; r++) begin : g_engine
    logic                    capture_clk;
    logic                    capture_valid;
    logic [DATA_WIDTH-1:0]   capture_data;
    logic                    header_clk;
    logic [HEADER_WIDTH-1:0] header;
    logic [DATA_WIDTH-1:0]   head;
    logic [2:0]              count;

    // capture flip-flops at the pins
    ste_clock_gate u_capture_gate (
      .clk,
      .enable(sum_valid[r]),
      .scan_en,
      .gated_clk(capture_clk)
    );

    always_ff @(posedge capture_clk) begin
      capture_data <= {sum_pair[r], sum_cross0[r], sum_energy0[r], sum_cross1[r], sum_energy1[r]};
    end

    // tags and Et of the kernel, loaded on its first beat
    // five beats lie between two first beats and the buffer holds four, so a first beat has left
    // with its header before the header is loaded again
    ste_clock_gate u_header_gate (
      .clk,
      .enable(sum_valid[r] && sum_pair[r] == 3'd0),
      .scan_en,
      .gated_clk(header_clk)
    );

    always_ff @(posedge header_clk) begin
      header <= {sum_line[r], sum_kernel[r], sum_center[r], sum_track_energy[r]};
    end

    // round-trip buffer
    ste_fifo #(
      .WIDTH(DATA_WIDTH),
      .DEPTH(DEPTH)
    ) u_buffer (
      .clk,
      .rst_n,
      .scan_en,
      .clear,
      .push(capture_valid && !clear),
      .push_data(capture_data),
      .pop(take[r]),
      .pop_data(head),
      .count
    );

    assign offer[r] = count != 3'd0;
    assign head_beat[r] = {header, head};

    // ready only while every beat held here leaves in this cycle
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        capture_valid <= 1'b0;
        sum_ready[r] <= 1'b0;
      end else begin
        capture_valid <= sum_valid[r] && !clear;
        sum_ready[r] <= count + 3'(capture_valid) == 3'(take[r]);
      end
    end
  end

  ste_sum_merge #(
    .WIDTH(BEAT_WIDTH)
  ) u_merge (
    .clk,
    .rst_n,
    .scan_en,
    .clear,
    .in_valid(offer),
    .in_take(take),
    .in_data(head_beat),
    .out_valid,
    .out_ready,
    .out_data
  );

endmodule
