module ste_peak_fit #(
  parameter int PIPES = 1
) (
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         clear,
  input  logic                         scan_en,
  input  logic                         in_valid,
  output logic                         in_ready,
  input  logic [1:0]                   in_engine,
  input  logic [2:0]                   in_line,
  input  logic [4:0]                   in_kernel,
  input  logic [3:0]                   in_position,
  input  logic signed [7:0]            in_center,
  input  logic signed [PIPES-1:0][17:0] in_rho,
  input  logic [PIPES-1:0]             in_energy_zero,
  input  logic                         in_track_zero,
  output logic                         result_valid,
  input  logic                         result_ready,
  output logic [31:0]                  result_data,
  output logic                         write_valid,
  input  logic                         write_ready,
  output logic [4:0]                   write_line,
  output logic [4:0]                   write_kernel,
  output logic signed [7:0]            write_center
);

  localparam int ENTRY_WIDTH = 77;

  typedef struct packed {
    logic signed [17:0] best;
    logic [3:0]         best_index;
    logic signed [17:0] left;
    logic signed [17:0] right;
    logic               right_pending;
    logic signed [17:0] last;
    logic               all_energy_zero;
    logic               track_zero;
    logic [2:0]         line;
    logic [4:0]         kernel;
    logic signed [7:0]  center;
  } partial_t;

  logic                      take;
  partial_t [3:0]            partial_q;
  partial_t                  partial;
  partial_t                  finished_q;
  logic [1:0]                finished_engine_q;
  logic                      finished_clk;
  logic                      finish_q;
  logic                      edge_peak;
  logic                      invalid;
  logic signed [20:0]        curvature;
  logic [20:0]               denominator;
  logic [4:0]                shift;
  logic signed [18:0]        negated_numerator;
  logic [25:0]               weighted;
  logic [7:0]                correlation;
  logic                      skip;
  logic [ENTRY_WIDTH-1:0]    push_entry;
  logic [ENTRY_WIDTH-1:0]    head;
  logic [2:0]                count;
  logic [2:0]                count_next;
  logic                      finish_next;
  logic                      start;
  logic                      divide_ready;
  logic                      divide_done;
  logic                      hold;
  logic signed [6:0]         quotient;
  logic [1:0]                head_engine;
  logic [2:0]                head_line;
  logic [4:0]                head_kernel;
  logic signed [7:0]         head_center;
  logic [3:0]                head_index;
  logic [7:0]                head_correlation;
  logic                      head_invalid;
  logic                      head_skip;
  logic [20:0]               head_denominator;
  logic [4:0]                head_shift;
  logic signed [18:0]        head_negated_numerator;
  logic signed [9:0]         head_whole;
  logic                      current_clk;
  logic signed [9:0]         whole_q;
  logic signed [7:0]         center_kept_q;
  logic [7:0]                correlation_q;
  logic [4:0]                line_out_q;
  logic [4:0]                kernel_out_q;
  logic                      invalid_q;
  logic                      skip_q;
  logic                      edge_q;
  logic signed [6:0]         refinement;
  logic signed [9:0]         whole_less;
  logic signed [9:0]         whole_more;
  logic signed [7:0]         center_plain;
  logic signed [7:0]         center_more;
  logic signed [9:0]         whole;
  logic signed [7:0]         center;
  logic                      output_load;
  logic                      output_clk;
  logic                      result_pending_q;
  logic                      write_pending_q;

  function automatic logic [2:0] distance(input logic [3:0] position);
    return (position < 4'd6) ? 3'(4'd6 - position) : 3'(position - 4'd6);
  endfunction

  function automatic logic signed [7:0] limit(input logic signed [9:0] value);
    if (value > 10'sd127) begin
      return 8'sd127;
    end else if (value < -10'sd128) begin
      return -8'sd128;
    end else begin
      return value[7:0];
    end
  endfunction

  // a kernel may only finish while the queue has room for it
  assign count_next = count + 3'(finish_q) - 3'(start);
  assign finish_next = take && in_position == 4'(12 - PIPES);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_ready <= 1'b1;
    end else if (clear) begin
      in_ready <= 1'b1;
    end else begin
      in_ready <= (count_next + 3'(finish_next)) < 3'd4;
    end
  end

  assign take = in_valid && in_ready;

  // running peak of the step's engine, ties to the position nearest the center, then the lower one
  always_comb begin
    logic [3:0]         position;
    logic signed [17:0] rho;

    partial = partial_q[in_engine];

    for (int l = 0; l < PIPES; l++) begin
      position = in_position + 4'(l);
      rho = in_rho[l];

      if (position == 4'd0) begin
        partial.best = rho;
        partial.best_index = position;
        partial.left = '0;
        partial.right_pending = 1'b1;
        partial.all_energy_zero = in_energy_zero[l];
        partial.track_zero = in_track_zero;
        partial.line = in_line;
        partial.kernel = in_kernel;
        partial.center = in_center;
      end else begin
        if (rho > partial.best || (rho == partial.best && distance(position) < distance(partial.best_index))) begin
          partial.best = rho;
          partial.best_index = position;
          partial.left = partial.last;
          partial.right_pending = 1'b1;
        end else if (partial.right_pending) begin
          partial.right = rho;
          partial.right_pending = 1'b0;
        end

        partial.all_energy_zero = partial.all_energy_zero && in_energy_zero[l];
      end

      partial.last = rho;
    end
  end

  // each engine's partial kernel
  for (genvar e = 0; e < 4; e++) begin : g_engine
    logic     partial_clk;
    partial_t stored;

    ste_clock_gate u_partial_gate (
      .clk,
      .enable(take && in_engine == 2'(e)),
      .scan_en,
      .gated_clk(partial_clk)
    );

    always_ff @(posedge partial_clk) begin
      stored <= partial;
    end

    assign partial_q[e] = stored;
  end

  // the kernel whose twelfth position has been normalized
  ste_clock_gate u_finished_gate (
    .clk,
    .enable(finish_next),
    .scan_en,
    .gated_clk(finished_clk)
  );

  always_ff @(posedge finished_clk) begin
    finished_q <= partial;
    finished_engine_q <= in_engine;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      finish_q <= 1'b0;
    end else if (clear) begin
      finish_q <= 1'b0;
    end else begin
      finish_q <= finish_next;
    end
  end

  // validity, fit terms and correlation of the finished kernel
  assign edge_peak = finished_q.best_index == 4'd0 || finished_q.best_index == 4'd11;
  assign invalid = finished_q.track_zero || finished_q.all_energy_zero || finished_q.best <= 18'sd0;
  assign curvature = 21'(finished_q.best) + 21'(finished_q.best) - 21'(finished_q.left) - 21'(finished_q.right);
  assign denominator = {curvature[19:0], 1'b0};
  assign negated_numerator = 19'(finished_q.right) - 19'(finished_q.left);

  // normalizing shift of D, 20 - msb(D)
  always_comb begin
    shift = 5'd0;
    for (int k = 0; k < 21; k++) begin
      if (denominator[k]) begin
        shift = 5'(20 - k);
      end
    end
  end

  // correlation byte, min(255, (255 b + 2^13) >> 14)
  assign weighted = {finished_q.best[17:0], 8'd0} - 26'(finished_q.best) + 26'd8192;
  assign correlation = (weighted[25:14] > 12'd255) ? 8'd255 : weighted[21:14];

  assign skip = invalid || edge_peak || curvature == '0;

  assign push_entry = {finished_engine_q, finished_q.line, finished_q.kernel, finished_q.center, finished_q.best_index,
                       invalid ? 8'd0 : correlation, invalid, skip, denominator, shift, negated_numerator};

  // queue of four estimates ahead of the divide
  ste_fifo #(
    .WIDTH(ENTRY_WIDTH),
    .DEPTH(4)
  ) u_queue (
    .clk,
    .rst_n,
    .scan_en,
    .clear,
    .push(finish_q),
    .push_data(push_entry),
    .pop(start),
    .pop_data(head),
    .count
  );

  assign {head_engine, head_line, head_kernel, head_center, head_index, head_correlation,
          head_invalid, head_skip, head_denominator, head_shift, head_negated_numerator} = head;

  assign start = count != '0 && divide_ready;

  ste_divide u_divide (
    .clk,
    .rst_n,
    .clear,
    .scan_en,
    .start,
    .denominator(head_denominator),
    .negated_numerator(head_negated_numerator),
    .shift(head_shift),
    .ready(divide_ready),
    .done(divide_done),
    .hold,
    .quotient
  );

  // the estimate in the divide
  assign head_whole = 10'(head_center) + 10'(head_index) - 10'sd6;

  ste_clock_gate u_current_gate (
    .clk,
    .enable(start),
    .scan_en,
    .gated_clk(current_clk)
  );

  always_ff @(posedge current_clk) begin
    whole_q <= head_invalid ? 10'(head_center) : head_whole;
    center_kept_q <= head_center;
    correlation_q <= head_correlation;
    line_out_q <= {head_line, head_engine};
    kernel_out_q <= head_kernel;
    invalid_q <= head_invalid;
    skip_q <= head_skip;
    edge_q <= !head_invalid && (head_index == 4'd0 || head_index == 4'd11);
  end

  // displacement 64 (c + j - 6) + q and the new center
  assign refinement = skip_q ? '0 : quotient;
  assign whole_less = whole_q - 10'sd1;
  assign whole_more = whole_q + 10'sd1;
  assign center_plain = invalid_q ? center_kept_q : limit(whole_q);
  assign center_more = limit(whole_more);
  assign whole = refinement[6] ? whole_less : whole_q;
  assign center = (refinement == 7'sd32) ? center_more : center_plain;

  // a result and its table write leave before the next estimate
  assign hold = (result_pending_q && !result_ready) || (write_pending_q && !write_ready);
  assign output_load = divide_done && !hold;

  ste_clock_gate u_output_gate (
    .clk,
    .enable(output_load),
    .scan_en,
    .gated_clk(output_clk)
  );

  always_ff @(posedge output_clk) begin
    result_data <= {whole, refinement[5:0], correlation_q, line_out_q, kernel_out_q == '0, edge_q, invalid_q};
    write_kernel <= kernel_out_q;
    write_center <= center;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      result_pending_q <= 1'b0;
      write_pending_q <= 1'b0;
    end else if (clear) begin
      result_pending_q <= 1'b0;
      write_pending_q <= 1'b0;
    end else begin
      result_pending_q <= output_load || (result_pending_q && !result_ready);
      write_pending_q <= output_load || (write_pending_q && !write_ready);
    end
  end

  assign result_valid = result_pending_q;
  assign write_valid = write_pending_q;
  assign write_line = result_data[7:3];

endmodule
