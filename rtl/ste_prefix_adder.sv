module ste_prefix_adder #(
  parameter int WIDTH = 37
) (
  input  logic [WIDTH-1:0] a,
  input  logic [WIDTH-1:0] b,
  output logic [WIDTH-1:0] sum
);

  localparam int LEVELS = $clog2(WIDTH);

  logic [WIDTH-1:0] generate_bits [LEVELS+1];
  logic [WIDTH-1:0] propagate_bits [LEVELS+1];

  assign generate_bits[0] = a & b;
  assign propagate_bits[0] = a ^ b;

  // sklansky prefix tree, each level merges blocks of twice the size
  for (genvar l = 0; l < LEVELS; l++) begin : g_level
    for (genvar i = 0; i < WIDTH; i++) begin : g_bit
      if (((i >> l) & 1) == 1) begin : g_merge
        localparam int J = ((i >> l) << l) - 1;
        assign generate_bits[l+1][i] = generate_bits[l][i] | (propagate_bits[l][i] & generate_bits[l][J]);
        assign propagate_bits[l+1][i] = propagate_bits[l][i] & propagate_bits[l][J];
      end else begin : g_keep
        assign generate_bits[l+1][i] = generate_bits[l][i];
        assign propagate_bits[l+1][i] = propagate_bits[l][i];
      end
    end
  end

  assign sum = propagate_bits[0] ^ {generate_bits[LEVELS][WIDTH-2:0], 1'b0};

endmodule
