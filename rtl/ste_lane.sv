module ste_lane (
  input  logic               clk,
  input  logic               scan_en,
  input  logic               load,
  input  logic               accumulate,
  input  logic               first,
  input  logic signed [15:0] track0,
  input  logic signed [15:0] track1,
  input  logic signed [15:0] reference0,
  input  logic signed [15:0] reference1,
  output logic [36:0]        cross_product,
  output logic [35:0]        energy
);

  logic [36:0] product0_sum;
  logic [36:0] product0_carry;
  logic [36:0] product1_sum;
  logic [36:0] product1_carry;
  logic [36:0] partial_sum;
  logic [36:0] partial_carry;
  logic [36:0] pair_sum;
  logic [36:0] pair_carry;
  logic [36:0] pair_sum_q;
  logic [36:0] pair_carry_q;
  logic [36:0] held_sum;
  logic [36:0] held_carry;
  logic [36:0] merge_sum;
  logic [36:0] merge_carry;
  logic [36:0] total_sum;
  logic [36:0] total_carry;
  logic [36:0] total_sum_q;
  logic [36:0] total_carry_q;
  logic        pair_clk;
  logic        total_clk;

  // cross products, exact at the width of the sum
  ste_booth_mult #(.A_WIDTH(16), .B_WIDTH(16), .WIDTH(37)) u_product0 (
    .a(track0),
    .b(reference0),
    .sum(product0_sum),
    .carry(product0_carry)
  );

  ste_booth_mult #(.A_WIDTH(16), .B_WIDTH(16), .WIDTH(37)) u_product1 (
    .a(track1),
    .b(reference1),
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
    .enable(load),
    .scan_en(scan_en),
    .gated_clk(pair_clk)
  );

  always_ff @(posedge pair_clk) begin
    pair_sum_q <= pair_sum;
    pair_carry_q <= pair_carry;
  end

  // carry-save accumulator
  assign held_sum = first ? '0 : total_sum_q;
  assign held_carry = first ? '0 : total_carry_q;
  assign merge_sum = held_sum ^ held_carry ^ pair_sum_q;
  assign merge_carry = ((held_sum & held_carry) | (held_sum & pair_sum_q) | (held_carry & pair_sum_q)) << 1;
  assign total_sum = merge_sum ^ merge_carry ^ pair_carry_q;
  assign total_carry = ((merge_sum & merge_carry) | (merge_sum & pair_carry_q) | (merge_carry & pair_carry_q)) << 1;

  ste_clock_gate u_total_gate (
    .clk(clk),
    .enable(accumulate),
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
    .sum(cross_product)
  );

  // reference energies
  ste_square_sum #(.WIDTH(36)) u_energy (
    .clk(clk),
    .scan_en(scan_en),
    .load(load),
    .accumulate(accumulate),
    .first(first),
    .sample0(reference0),
    .sample1(reference1),
    .energy(energy)
  );

endmodule
