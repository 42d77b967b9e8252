module ste_sum_arbiter (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             clear,

  input  logic [3:0]       sum_valid,
  output logic [3:0]       sum_ready,
  input  logic [3:0][2:0]  sum_line,
  input  logic [3:0][4:0]  sum_kernel,
  input  logic [3:0][2:0]  sum_pair,
  input  logic [3:0][7:0]  sum_center,
  input  logic [3:0][36:0] sum_cross0,
  input  logic [3:0][35:0] sum_energy0,
  input  logic [3:0][36:0] sum_cross1,
  input  logic [3:0][35:0] sum_energy1,
  input  logic [3:0][35:0] sum_track_energy,

  output logic             out_valid,
  input  logic             out_ready,
  output logic [1:0]       out_engine,
  output logic [2:0]       out_line,
  output logic [4:0]       out_kernel,
  output logic [2:0]       out_pair,
  output logic [7:0]       out_center,
  output logic [36:0]      out_cross0,
  output logic [35:0]      out_energy0,
  output logic [36:0]      out_cross1,
  output logic [35:0]      out_energy1,
  output logic [35:0]      out_track_energy
);

  // ten entries let a whole kernel in while five stay free for beats in flight; the capture
  // register is one of them
  localparam int ENTRIES = 10;
  localparam int QUEUE_DEPTH = ENTRIES - 1;
  localparam int HEADER_DEPTH = 3;
  localparam int BEAT_WIDTH = 3 + 2 * 37 + 2 * 36;
  localparam int HEADER_WIDTH = 3 + 5 + 8 + 36;
  localparam logic [2:0] LAST_PAIR = 3'd5;

  logic                    active_q;
  logic [1:0]              engine_q;
  logic [3:0]              engine_select_q;
  logic [2:0]              beat_q;
  logic                    next_valid_q;
  logic [1:0]              next_engine_q;
  logic                    advance;
  logic                    kernel_end;
  logic                    start;
  logic [3:0]              available;
  logic                    grant;
  logic [1:0]              grant_engine;
  logic [BEAT_WIDTH-1:0]   head_beat [4];
  logic [HEADER_WIDTH-1:0] head_header [4];
  logic                    out_clk;

  // per-engine capture and queues
  for (genvar e = 0; e < 4; e++) begin : g_engine
    logic                    capture_clk;
    logic                    capture_valid;
    logic [2:0]              capture_pair;
    logic [36:0]             capture_cross0;
    logic [35:0]             capture_energy0;
    logic [36:0]             capture_cross1;
    logic [35:0]             capture_energy1;
    logic [HEADER_WIDTH-1:0] capture_header;
    logic                    push;
    logic                    pop;
    logic                    pop_last;
    logic [3:0]              queue_count;
    logic [1:0]              complete;
    logic [3:0]              occupancy;

    ste_clock_gate u_capture_gate (
      .clk,
      .enable(sum_valid[e]),
      .scan_en,
      .gated_clk(capture_clk)
    );

    always_ff @(posedge capture_clk) begin
      capture_pair <= sum_pair[e];
      capture_cross0 <= sum_cross0[e];
      capture_energy0 <= sum_energy0[e];
      capture_cross1 <= sum_cross1[e];
      capture_energy1 <= sum_energy1[e];
      capture_header <= {sum_line[e], sum_kernel[e], sum_center[e], sum_track_energy[e]};
    end

    assign push = capture_valid && !clear;
    assign pop = advance && engine_select_q[e];
    assign pop_last = pop && kernel_end;

    ste_fifo #(
      .WIDTH(BEAT_WIDTH),
      .DEPTH(QUEUE_DEPTH)
    ) u_beats (
      .clk,
      .rst_n,
      .scan_en,
      .clear,
      .push,
      .push_data({capture_pair, capture_cross0, capture_energy0, capture_cross1, capture_energy1}),
      .pop,
      .pop_data(head_beat[e]),
      .count(queue_count)
    );

    ste_fifo #(
      .WIDTH(HEADER_WIDTH),
      .DEPTH(HEADER_DEPTH)
    ) u_headers (
      .clk,
      .rst_n,
      .scan_en,
      .clear,
      .push(push && capture_pair == 3'd0),
      .push_data(capture_header),
      .pop(pop_last),
      .pop_data(head_header[e]),
      .count()
    );

    assign occupancy = queue_count + 4'(capture_valid);
    assign available[e] = complete != 2'd0;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        capture_valid <= 1'b0;
        complete <= 2'd0;
        sum_ready[e] <= 1'b0;
      end else begin
        capture_valid <= sum_valid[e] && !clear;
        sum_ready[e] <= pop ? occupancy <= 4'(ENTRIES - 4) : occupancy <= 4'(ENTRIES - 5);
        if (clear) begin
          complete <= 2'd0;
        end else begin
          complete <= complete + 2'(push && capture_pair == LAST_PAIR) - 2'(grant && grant_engine == 2'(e));
        end
      end
    end
  end

  // grant one kernel ahead
  // a kernel leaves its engine's count when it is granted, so the grant reads only registered flags
  always_comb begin
    grant = 1'b0;
    grant_engine = next_engine_q;
    for (int k = 1; k <= 4; k++) begin
      if (!next_valid_q && !grant && available[2'(next_engine_q + 2'(k))]) begin
        grant = 1'b1;
        grant_engine = 2'(next_engine_q + 2'(k));
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      next_valid_q <= 1'b0;
      next_engine_q <= 2'd0;
    end else if (clear) begin
      next_valid_q <= 1'b0;
    end else begin
      if (grant) begin
        next_valid_q <= 1'b1;
        next_engine_q <= grant_engine;
      end else if (start) begin
        next_valid_q <= 1'b0;
      end
    end
  end

  // kernel in progress
  assign advance = active_q && (!out_valid || out_ready);
  assign kernel_end = beat_q == LAST_PAIR;
  assign start = next_valid_q && (!active_q || (advance && kernel_end));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active_q <= 1'b0;
      engine_q <= 2'd0;
      engine_select_q <= 4'd0;
      beat_q <= 3'd0;
      out_valid <= 1'b0;
    end else if (clear) begin
      active_q <= 1'b0;
      beat_q <= 3'd0;
      out_valid <= 1'b0;
    end else begin
      if (start) begin
        active_q <= 1'b1;
        engine_q <= next_engine_q;
        engine_select_q <= 4'd1 << next_engine_q;
      end else if (advance && kernel_end) begin
        active_q <= 1'b0;
      end

      if (advance) begin
        beat_q <= kernel_end ? 3'd0 : beat_q + 3'd1;
      end

      if (advance) begin
        out_valid <= 1'b1;
      end else if (out_ready) begin
        out_valid <= 1'b0;
      end
    end
  end

  // output register
  ste_clock_gate u_out_gate (
    .clk,
    .enable(advance),
    .scan_en,
    .gated_clk(out_clk)
  );

  always_ff @(posedge out_clk) begin
    out_engine <= engine_q;
    {out_pair, out_cross0, out_energy0, out_cross1, out_energy1} <= head_beat[engine_q];
    {out_line, out_kernel, out_center, out_track_energy} <= head_header[engine_q];
  end

endmodule
