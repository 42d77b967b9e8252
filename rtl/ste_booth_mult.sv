module ste_booth_mult #(
  parameter int A_WIDTH = 16,
  parameter int B_WIDTH = 16,
  parameter int WIDTH = A_WIDTH + B_WIDTH
) (
  input  logic signed [A_WIDTH-1:0] a,
  input  logic signed [B_WIDTH-1:0] b,
  output logic        [WIDTH-1:0]   sum,
  output logic        [WIDTH-1:0]   carry
);

  localparam int DIGITS = (B_WIDTH + 1) / 2;

  // the last negation bit joins the constant row when it lies below all of the constant's bits
  localparam bit SHARED_ROW = 2 * (DIGITS - 1) < A_WIDTH;
  localparam int ROWS = SHARED_ROW ? DIGITS + 1 : DIGITS + 2;

  function automatic int rows_after(input int levels);
    int count;
    count = ROWS;
    for (int l = 0; l < levels; l++) begin
      count = 2 * (count / 3) + count % 3;
    end
    return count;
  endfunction

  function automatic int tree_levels();
    int count;
    int levels;
    count = ROWS;
    levels = 0;
    while (count > 2) begin
      count = 2 * (count / 3) + count % 3;
      levels++;
    end
    return levels;
  endfunction

  // minus 2^(A_WIDTH + 2i) for every digit, the rest of each sign extension
  function automatic logic [WIDTH-1:0] sign_constant();
    logic [WIDTH-1:0] total;
    total = '0;
    for (int i = 0; i < DIGITS; i++) begin
      if (A_WIDTH + 2 * i < WIDTH) begin
        total = total - (WIDTH'(1) << (A_WIDTH + 2 * i));
      end
    end
    return total;
  endfunction

  localparam int LEVELS = tree_levels();

  logic [2*DIGITS:0] b_digits;
  logic [DIGITS-1:0] negative;
  logic [WIDTH-1:0]  last_negative;
  logic [WIDTH-1:0]  rows [ROWS];

  assign b_digits = {(2 * DIGITS)'(b), 1'b0};

  // booth recoding and partial products
  for (genvar i = 0; i < DIGITS; i++) begin : g_digit
    logic             one;
    logic             two;
    logic [A_WIDTH:0] magnitude;
    logic [A_WIDTH:0] partial;
    logic [WIDTH-1:0] shifted;

    assign one = b_digits[2*i+1] ^ b_digits[2*i];
    assign two = (b_digits[2*i+2] & ~b_digits[2*i+1] & ~b_digits[2*i])
               | (~b_digits[2*i+2] & b_digits[2*i+1] & b_digits[2*i]);
    assign negative[i] = b_digits[2*i+2];
    assign magnitude = ({(A_WIDTH + 1){one}} & {a[A_WIDTH-1], a})
                     | ({(A_WIDTH + 1){two}} & {a, 1'b0});
    assign partial = magnitude ^ {(A_WIDTH + 1){negative[i]}};

    // the inverted sign bit and the constant row stand for the sign extension
    assign shifted = WIDTH'({~partial[A_WIDTH], partial[A_WIDTH-1:0]}) << (2 * i);

    // the previous digit's negation bit fills the free position two below this row
    if (i == 0) begin : g_first
      assign rows[i] = shifted;
    end else begin : g_carry_in
      assign rows[i] = shifted | (WIDTH'(negative[i-1]) << (2 * i - 2));
    end
  end

  assign last_negative = WIDTH'(negative[DIGITS-1]) << (2 * DIGITS - 2);

  if (SHARED_ROW) begin : g_shared
    assign rows[DIGITS] = sign_constant() | last_negative;
  end else begin : g_separate
    assign rows[DIGITS] = last_negative;
    assign rows[DIGITS+1] = sign_constant();
  end

  // 3:2 reduction tree, one row array for each level
  for (genvar l = 0; l < LEVELS; l++) begin : g_level
    localparam int IN_ROWS = rows_after(l);
    localparam int OUT_ROWS = rows_after(l + 1);
    localparam int GROUPS = IN_ROWS / 3;

    logic [WIDTH-1:0] in_rows [IN_ROWS];
    logic [WIDTH-1:0] out_rows [OUT_ROWS];

    if (l == 0) begin : g_first
      assign in_rows = rows;
    end else begin : g_next
      assign in_rows = g_level[l-1].out_rows;
    end

    for (genvar g = 0; g < GROUPS; g++) begin : g_group
      logic [WIDTH-1:0] x;
      logic [WIDTH-1:0] y;
      logic [WIDTH-1:0] z;

      assign x = in_rows[3*g];
      assign y = in_rows[3*g+1];
      assign z = in_rows[3*g+2];
      assign out_rows[2*g] = x ^ y ^ z;
      assign out_rows[2*g+1] = ((x & y) | (x & z) | (y & z)) << 1;
    end

    for (genvar r = 3 * GROUPS; r < IN_ROWS; r++) begin : g_pass
      assign out_rows[r-GROUPS] = in_rows[r];
    end
  end

  if (LEVELS == 0) begin : g_two_rows
    assign sum = rows[0];
    assign carry = rows[1];
  end else begin : g_tree_out
    assign sum = g_level[LEVELS-1].out_rows[0];
    assign carry = g_level[LEVELS-1].out_rows[1];
  end

endmodule
