module ste_peak_fit (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               clear,
  input  logic               scan_en,
  input  logic               in_valid,
  output logic               in_ready,
  input  logic [1:0]         in_engine,
  input  logic [2:0]         in_line,
  input  logic [4:0]         in_kernel,
  input  logic [2:0]         in_pair,
  input  logic signed [7:0]  in_center,
  input  logic signed [17:0] in_rho0,
  input  logic signed [17:0] in_rho1,
  input  logic               in_energy_zero0,
  input  logic               in_energy_zero1,
  input  logic               in_track_zero,
  output logic               result_valid,
  input  logic               result_ready,
  output logic [31:0]        result_data,
  output logic               write_valid,
  input  logic               write_ready,
  output logic [4:0]         write_line,
  output logic [4:0]         write_kernel,
  output logic signed [7:0]  write_center
);

  localparam int ENTRY_WIDTH = 77;

  logic                      take;
  logic                      first;
  logic [3:0]                even_index;
  logic [3:0]                odd_index;
  logic [2:0]                even_distance;
  logic [2:0]                odd_distance;
  logic [2:0]                best_distance;
  logic                      even_wins;
  logic                      odd_beats_even;
  logic                      odd_beats_best;
  logic signed [17:0]        best;
  logic [3:0]                best_index;
  logic signed [17:0]        left;
  logic signed [17:0]        right;
  logic                      right_pending;
  logic                      all_energy_zero;
  logic                      collect_clk;
  logic signed [17:0]        best_q;
  logic [3:0]                best_index_q;
  logic signed [17:0]        left_q;
  logic signed [17:0]        right_q;
  logic                      right_pending_q;
  logic signed [17:0]        last_q;
  logic                      all_energy_zero_q;
  logic                      track_zero_q;
  logic [1:0]                engine_q;
  logic [2:0]                line_q;
  logic [4:0]                kernel_q;
  logic signed [7:0]         center_q;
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
  assign finish_next = take && in_pair == 3'd5;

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

  // running peak, ties to the position nearest the center, then the lower one
  assign first = in_pair == 3'd0;
  assign even_index = {in_pair, 1'b0};
  assign odd_index = {in_pair, 1'b1};
  assign even_distance = distance(even_index);
  assign odd_distance = distance(odd_index);
  assign best_distance = distance(best_index_q);

  assign even_wins = first || in_rho0 > best_q || (in_rho0 == best_q && even_distance < best_distance);
  assign odd_beats_even = in_rho1 > in_rho0 || (in_rho1 == in_rho0 && odd_distance < even_distance);
  assign odd_beats_best = in_rho1 > best_q || (in_rho1 == best_q && odd_distance < best_distance);

  always_comb begin
    best = best_q;
    best_index = best_index_q;
    left = left_q;
    right = right_q;
    right_pending = 1'b0;

    if (even_wins ? odd_beats_even : odd_beats_best) begin
      best = in_rho1;
      best_index = odd_index;
      left = in_rho0;
      right_pending = 1'b1;
    end else if (even_wins) begin
      best = in_rho0;
      best_index = even_index;
      left = first ? '0 : last_q;
      right = in_rho1;
    end else if (right_pending_q) begin
      right = in_rho0;
    end
  end

  assign all_energy_zero = (first || all_energy_zero_q) && in_energy_zero0 && in_energy_zero1;

  ste_clock_gate u_collect_gate (
    .clk,
    .enable(take),
    .scan_en,
    .gated_clk(collect_clk)
  );

  always_ff @(posedge collect_clk) begin
    best_q <= best;
    best_index_q <= best_index;
    left_q <= left;
    right_q <= right;
    right_pending_q <= right_pending;
    last_q <= in_rho1;
    all_energy_zero_q <= all_energy_zero;
    track_zero_q <= in_track_zero;
    engine_q <= in_engine;
    line_q <= in_line;
    kernel_q <= in_kernel;
    center_q <= in_center;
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
  assign edge_peak = best_index_q == 4'd0 || best_index_q == 4'd11;
  assign invalid = track_zero_q || all_energy_zero_q || best_q <= 18'sd0;
  assign curvature = 21'(best_q) + 21'(best_q) - 21'(left_q) - 21'(right_q);
  assign denominator = {curvature[19:0], 1'b0};
  assign negated_numerator = 19'(right_q) - 19'(left_q);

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
  assign weighted = {best_q[17:0], 8'd0} - 26'(best_q) + 26'd8192;
  assign correlation = (weighted[25:14] > 12'd255) ? 8'd255 : weighted[21:14];

  assign skip = invalid || edge_peak || curvature == '0;

  assign push_entry = {engine_q, line_q, kernel_q, center_q, best_index_q, invalid ? 8'd0 : correlation,
                       invalid, skip, denominator, shift, negated_numerator};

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
