module ste_lane (
  input  logic               clk,
  input  logic               scan_en,
  input  logic               load,
  input  logic               accumulate,
  input  logic               first,
  input  logic               finish,
  input  logic signed [15:0] track0,
  input  logic signed [15:0] track1,
  input  logic signed [15:0] reference0,
  input  logic signed [15:0] reference1,
  output logic [36:0]        cross_product,
  output logic [35:0]        energy
);

  logic               input_clk;
  logic signed [15:0] track0_q;
  logic signed [15:0] track1_q;
  logic signed [15:0] reference0_q;
  logic signed [15:0] reference1_q;
  logic               load_q;
  logic               accumulate_q;
  logic               first_q;
  logic               finish_q;
  logic [36:0]        product0_sum;
  logic [36:0]        product0_carry;
  logic [36:0]        product1_sum;
  logic [36:0]        product1_carry;
  logic [36:0]        partial_sum;
  logic [36:0]        partial_carry;
  logic [36:0]        pair_sum;
  logic [36:0]        pair_carry;
  logic [36:0]        pair_sum_q;
  logic [36:0]        pair_carry_q;
  logic [36:0]        held_sum;
  logic [36:0]        held_carry;
  logic [36:0]        merge_sum;
  logic [36:0]        merge_carry;
  logic [36:0]        total_sum;
  logic [36:0]        total_carry;
  logic [36:0]        total_sum_q;
  logic [36:0]        total_carry_q;
  logic [36:0]        cross_total;
  logic [35:0]        energy_total;
  logic               pair_clk;
  logic               total_clk;
  logic               result_clk;

  // input flip-flops beside the multipliers
  ste_clock_gate u_input_gate (
    .clk(clk),
    .enable(load),
    .scan_en(scan_en),
    .gated_clk(input_clk)
  );

  always_ff @(posedge input_clk) begin
    track0_q <= track0;
    track1_q <= track1;
    reference0_q <= reference0;
    reference1_q <= reference1;
  end

  // control, registered with the inputs
  always_ff @(posedge clk) begin
    load_q <= load;
    accumulate_q <= accumulate;
    first_q <= first;
    finish_q <= finish;
  end

  // cross products, exact at the width of the sum
  ste_booth_mult #(.A_WIDTH(16), .B_WIDTH(16), .WIDTH(37)) u_product0 (
    .a(track0_q),
    .b(reference0_q),
    .sum(product0_sum),
    .carry(product0_carry)
  );

  ste_booth_mult #(.A_WIDTH(16), .B_WIDTH(16), .WIDTH(37)) u_product1 (
    .a(track1_q),
    .b(reference1_q),
    .sum(product1_sum),
    .carry(product1_carry)
  );

  // 4:2 of both products
  assign partial_sum = product0_sum ^ product0_carry ^ product1_sum;
  assign partial_carry = ((product0_sum & product0_carry) | (product0_sum & product1_sum) | (product0_carry & product1_sum)) << 1;
  assign pair_sum = partial_sum ^ partial_carry ^ product1_carry;
  assign pair_carry = ((partial_sum & partial_carry) | (partial_sum & product1_carry) | (partial_carry & product1_carry)) << 1;

  ste_clock_gate u_pair_gate (
    .clk(clk),
    .enable(load_q),
    .scan_en(scan_en),
    .gated_clk(pair_clk)
  );

  always_ff @(posedge pair_clk) begin
    pair_sum_q <= pair_sum;
    pair_carry_q <= pair_carry;
  end

  // carry-save accumulator
  assign held_sum = first_q ? '0 : total_sum_q;
  assign held_carry = first_q ? '0 : total_carry_q;
  assign merge_sum = held_sum ^ held_carry ^ pair_sum_q;
  assign merge_carry = ((held_sum & held_carry) | (held_sum & pair_sum_q) | (held_carry & pair_sum_q)) << 1;
  assign total_sum = merge_sum ^ merge_carry ^ pair_carry_q;
  assign total_carry = ((merge_sum & merge_carry) | (merge_sum & pair_carry_q) | (merge_carry & pair_carry_q)) << 1;

  ste_clock_gate u_total_gate (
    .clk(clk),
    .enable(accumulate_q),
    .scan_en(scan_en),
    .gated_clk(total_clk)
  );

  always_ff @(posedge total_clk) begin
    total_sum_q <= total_sum;
    total_carry_q <= total_carry;
  end

  ste_prefix_adder #(.WIDTH(37)) u_adder (
    .a(total_sum_q),
    .b(total_carry_q),
    .sum(cross_total)
  );

  // reference energies
  ste_square_sum #(.WIDTH(36)) u_energy (
    .clk(clk),
    .scan_en(scan_en),
    .load(load_q),
    .accumulate(accumulate_q),
    .first(first_q),
    .sample0(reference0_q),
    .sample1(reference1_q),
    .energy(energy_total)
  );

  // pass results, held for the sum output
  ste_clock_gate u_result_gate (
    .clk(clk),
    .enable(finish_q),
    .scan_en(scan_en),
    .gated_clk(result_clk)
  );

  always_ff @(posedge result_clk) begin
    cross_product <= cross_total;
    energy <= energy_total;
  end

endmodule
