module ste_divide (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               clear,
  input  logic               scan_en,
  input  logic               start,
  input  logic [20:0]        denominator,
  input  logic signed [18:0] negated_numerator,
  input  logic [4:0]         shift,
  output logic               ready,
  output logic               done,
  input  logic               hold,
  output logic signed [6:0]  quotient
);

  typedef enum logic [2:0] {
    PHASE_SEED,
    PHASE_SEED_PRODUCT,
    PHASE_CORRECTION,
    PHASE_RECIPROCAL_PRODUCT,
    PHASE_RECIPROCAL,
    PHASE_QUOTIENT_PRODUCT,
    PHASE_QUOTIENT
  } phase_t;

  logic                busy_q;
  phase_t              phase_q;
  logic                finish;
  logic [20:0]         normalized;
  logic [5:0]          index;
  logic [16:0]         seed;
  logic [21:0]         operand_a_q;
  logic [16:0]         operand_b_q;
  logic signed [20:0]  negated_numerator_q;
  logic [39:0]         product_sum;
  logic [39:0]         product_carry;
  logic [39:0]         product_sum_q;
  logic [39:0]         product_carry_q;
  logic [39:0]         total;
  logic [16:0]         correction;
  logic signed [8:0]   rounded;
  logic                load_a;
  logic                load_b;
  logic                load_product;
  logic                operand_a_clk;
  logic                operand_b_clk;
  logic                numerator_clk;
  logic                product_clk;

  // phase sequence, one estimate every seven cycles
  assign done = busy_q && phase_q == PHASE_QUOTIENT;
  assign finish = done && !hold;
  assign ready = !busy_q || finish;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy_q <= 1'b0;
      phase_q <= PHASE_SEED;
    end else if (clear) begin
      busy_q <= 1'b0;
      phase_q <= PHASE_SEED;
    end else if (start) begin
      busy_q <= 1'b1;
      phase_q <= PHASE_SEED;
    end else if (finish) begin
      busy_q <= 1'b0;
    end else if (busy_q && !done) begin
      phase_q <= phase_t'(phase_q + 3'd1);
    end
  end

  // D normalized to [2^20, 2^21), N with it
  assign normalized = denominator << shift;

  // reciprocal seed, table written by scripts/gen_tables.py
  // the seed is looked up from the registered Dn in its own cycle
  assign index = operand_a_q[19:14];

  always_comb begin
    case (index)
      // begin reciprocal seed table
      6'd0: seed = 17'd130056;
      6'd1: seed = 17'd128070;
      6'd2: seed = 17'd126144;
      6'd3: seed = 17'd124276;
      6'd4: seed = 17'd122461;
      6'd5: seed = 17'd120699;
      6'd6: seed = 17'd118987;
      6'd7: seed = 17'd117323;
      6'd8: seed = 17'd115705;
      6'd9: seed = 17'd114131;
      6'd10: seed = 17'd112599;
      6'd11: seed = 17'd111107;
      6'd12: seed = 17'd109655;
      6'd13: seed = 17'd108240;
      6'd14: seed = 17'd106861;
      6'd15: seed = 17'd105517;
      6'd16: seed = 17'd104206;
      6'd17: seed = 17'd102928;
      6'd18: seed = 17'd101680;
      6'd19: seed = 17'd100462;
      6'd20: seed = 17'd99273;
      6'd21: seed = 17'd98112;
      6'd22: seed = 17'd96978;
      6'd23: seed = 17'd95870;
      6'd24: seed = 17'd94787;
      6'd25: seed = 17'd93727;
      6'd26: seed = 17'd92692;
      6'd27: seed = 17'd91679;
      6'd28: seed = 17'd90688;
      6'd29: seed = 17'd89718;
      6'd30: seed = 17'd88768;
      6'd31: seed = 17'd87839;
      6'd32: seed = 17'd86929;
      6'd33: seed = 17'd86037;
      6'd34: seed = 17'd85164;
      6'd35: seed = 17'd84308;
      6'd36: seed = 17'd83469;
      6'd37: seed = 17'd82646;
      6'd38: seed = 17'd81840;
      6'd39: seed = 17'd81049;
      6'd40: seed = 17'd80274;
      6'd41: seed = 17'd79513;
      6'd42: seed = 17'd78766;
      6'd43: seed = 17'd78034;
      6'd44: seed = 17'd77314;
      6'd45: seed = 17'd76608;
      6'd46: seed = 17'd75915;
      6'd47: seed = 17'd75234;
      6'd48: seed = 17'd74565;
      6'd49: seed = 17'd73908;
      6'd50: seed = 17'd73263;
      6'd51: seed = 17'd72629;
      6'd52: seed = 17'd72005;
      6'd53: seed = 17'd71392;
      6'd54: seed = 17'd70790;
      6'd55: seed = 17'd70198;
      6'd56: seed = 17'd69615;
      6'd57: seed = 17'd69042;
      6'd58: seed = 17'd68478;
      6'd59: seed = 17'd67924;
      6'd60: seed = 17'd67378;
      6'd61: seed = 17'd66841;
      6'd62: seed = 17'd66313;
      6'd63: seed = 17'd65793;
      // end reciprocal seed table
      default: seed = '0;
    endcase
  end

  // operands, reused as the steps free them
  assign load_a = start || (busy_q && (phase_q == PHASE_CORRECTION || phase_q == PHASE_RECIPROCAL));
  assign load_b = busy_q && (phase_q == PHASE_SEED || phase_q == PHASE_RECIPROCAL);

  ste_clock_gate u_operand_a_gate (
    .clk,
    .enable(load_a),
    .scan_en,
    .gated_clk(operand_a_clk)
  );

  ste_clock_gate u_operand_b_gate (
    .clk,
    .enable(load_b),
    .scan_en,
    .gated_clk(operand_b_clk)
  );

  ste_clock_gate u_numerator_gate (
    .clk,
    .enable(start),
    .scan_en,
    .gated_clk(numerator_clk)
  );

  always_ff @(posedge operand_a_clk) begin
    if (start) begin
      operand_a_q <= {1'b0, normalized};
    end else if (phase_q == PHASE_CORRECTION) begin
      operand_a_q <= {5'd0, correction};
    end else begin
      operand_a_q <= {negated_numerator_q[20], negated_numerator_q};
    end
  end

  always_ff @(posedge operand_b_clk) begin
    if (phase_q == PHASE_SEED) begin
      operand_b_q <= seed;
    end else begin
      operand_b_q <= total[32:16];
    end
  end

  always_ff @(posedge numerator_clk) begin
    negated_numerator_q <= {{2{negated_numerator[18]}}, negated_numerator} <<< shift;
  end

  // Dn * R0, R0 * g and -Nn * R1 on one multiplier
  ste_booth_mult #(
    .A_WIDTH(22),
    .B_WIDTH(18)
  ) u_mult (
    .a(operand_a_q),
    .b({1'b0, operand_b_q}),
    .sum(product_sum),
    .carry(product_carry)
  );

  assign load_product = busy_q && (phase_q == PHASE_SEED_PRODUCT || phase_q == PHASE_RECIPROCAL_PRODUCT
                                   || phase_q == PHASE_QUOTIENT_PRODUCT);

  ste_clock_gate u_product_gate (
    .clk,
    .enable(load_product),
    .scan_en,
    .gated_clk(product_clk)
  );

  always_ff @(posedge product_clk) begin
    product_sum_q <= product_sum;
    product_carry_q <= product_carry;
  end

  // the rounding constant of q joins only the last sum
  assign total = product_sum_q + product_carry_q + {9'd0, phase_q == PHASE_QUOTIENT, 30'd0};

  // g = 2^17 - f, which always lies below 2^17
  assign correction = -total[37:21];

  // q, limited to half a sample either way
  assign rounded = total[39:31];

  always_comb begin
    if (rounded > 9'sd32) begin
      quotient = 7'sd32;
    end else if (rounded < -9'sd32) begin
      quotient = -7'sd32;
    end else begin
      quotient = rounded[6:0];
    end
  end

endmodule
