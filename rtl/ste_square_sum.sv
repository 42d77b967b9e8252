module ste_square_sum #(
  parameter int WIDTH = 36
) (
  input  logic              clk,
  input  logic              scan_en,
  input  logic              load,
  input  logic              accumulate,
  input  logic              first,
  input  logic signed [15:0] sample0,
  input  logic signed [15:0] sample1,
  output logic [WIDTH-1:0]  energy
);

  logic [WIDTH-1:0] square0_sum;
  logic [WIDTH-1:0] square0_carry;
  logic [WIDTH-1:0] square1_sum;
  logic [WIDTH-1:0] square1_carry;
  logic [WIDTH-1:0] partial_sum;
  logic [WIDTH-1:0] partial_carry;
  logic [WIDTH-1:0] pair_sum;
  logic [WIDTH-1:0] pair_carry;
  logic [WIDTH-1:0] pair_sum_q;
  logic [WIDTH-1:0] pair_carry_q;
  logic [WIDTH-1:0] held_sum;
  logic [WIDTH-1:0] held_carry;
  logic [WIDTH-1:0] merge_sum;
  logic [WIDTH-1:0] merge_carry;
  logic [WIDTH-1:0] total_sum;
  logic [WIDTH-1:0] total_carry;
  logic [WIDTH-1:0] total_sum_q;
  logic [WIDTH-1:0] total_carry_q;
  logic             pair_clk;
  logic             total_clk;

  // squares, exact at the width of the sum
  ste_booth_mult #(.A_WIDTH(16), .B_WIDTH(16), .WIDTH(WIDTH)) u_square0 (
    .a(sample0),
    .b(sample0),
    .sum(square0_sum),
    .carry(square0_carry)
  );

  ste_booth_mult #(.A_WIDTH(16), .B_WIDTH(16), .WIDTH(WIDTH)) u_square1 (
    .a(sample1),
    .b(sample1),
    .sum(square1_sum),
    .carry(square1_carry)
  );

  // 4:2 of both squares
  assign partial_sum = square0_sum ^ square0_carry ^ square1_sum;
  assign partial_carry = ((square0_sum & square0_carry) | (square0_sum & square1_sum) | (square0_carry & square1_sum)) << 1;
  assign pair_sum = partial_sum ^ partial_carry ^ square1_carry;
  assign pair_carry = ((partial_sum & partial_carry) | (partial_sum & square1_carry) | (partial_carry & square1_carry)) << 1;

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

  ste_prefix_adder #(.WIDTH(WIDTH)) u_adder (
    .a(total_sum_q),
    .b(total_carry_q),
    .sum(energy)
  );

endmodule
