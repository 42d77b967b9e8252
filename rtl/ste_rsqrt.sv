module ste_rsqrt (
  input  logic        clk,
  input  logic        scan_en,
  input  logic [3:0]  load,
  input  logic [35:0] energy,
  output logic [4:0]  shift,
  output logic [16:0] y
);

  logic [3:0]  stage_clk;
  logic [35:0] normalized;
  logic [15:0] mantissa_q;
  logic [5:0]  index;
  logic [9:0]  remainder;
  logic [16:0] seed;
  logic [17:0] square;
  logic [8:0]  offset;
  logic [28:0] first_sum;
  logic [28:0] first_carry;
  logic [28:0] first_sum_q;
  logic [28:0] first_carry_q;
  logic [8:0]  offset_q;
  logic [16:0] seed_2_q;
  logic [28:0] residual;
  logic [11:0] error_q;
  logic [16:0] seed_3_q;
  logic [29:0] second_sum;
  logic [29:0] second_carry;
  logic [29:0] second_sum_q;
  logic [29:0] second_carry_q;
  logic [16:0] seed_4_q;
  logic [29:0] negated;

  for (genvar k = 0; k < 4; k++) begin : g_gate
    ste_clock_gate u_gate (
      .clk,
      .enable(load[k]),
      .scan_en,
      .gated_clk(stage_clk[k])
    );
  end

  // leading zero pairs, 18 for a zero energy
  always_comb begin
    shift = 5'd18;
    for (int k = 0; k < 18; k++) begin
      if (energy[2*k+1 -: 2] != 2'b00) begin
        shift = 5'(17 - k);
      end
    end
  end

  assign normalized = energy << {shift, 1'b0};

  always_ff @(posedge stage_clk[0]) begin
    mantissa_q <= normalized[35:20];
  end

  // seed lookup, tables written by scripts/gen_tables.py
  assign index = mantissa_q[15:10];

  always_comb begin
    case (index)
      // begin rsqrt seed table
      6'd16: seed = 17'd129071;
      6'd17: seed = 17'd125329;
      6'd18: seed = 17'd121894;
      6'd19: seed = 17'd118728;
      6'd20: seed = 17'd115796;
      6'd21: seed = 17'd113071;
      6'd22: seed = 17'd110530;
      6'd23: seed = 17'd108152;
      6'd24: seed = 17'd105922;
      6'd25: seed = 17'd103824;
      6'd26: seed = 17'd101847;
      6'd27: seed = 17'd99978;
      6'd28: seed = 17'd98208;
      6'd29: seed = 17'd96529;
      6'd30: seed = 17'd94934;
      6'd31: seed = 17'd93415;
      6'd32: seed = 17'd91966;
      6'd33: seed = 17'd90583;
      6'd34: seed = 17'd89261;
      6'd35: seed = 17'd87995;
      6'd36: seed = 17'd86781;
      6'd37: seed = 17'd85616;
      6'd38: seed = 17'd84497;
      6'd39: seed = 17'd83420;
      6'd40: seed = 17'd82384;
      6'd41: seed = 17'd81385;
      6'd42: seed = 17'd80422;
      6'd43: seed = 17'd79492;
      6'd44: seed = 17'd78594;
      6'd45: seed = 17'd77726;
      6'd46: seed = 17'd76885;
      6'd47: seed = 17'd76072;
      6'd48: seed = 17'd75283;
      6'd49: seed = 17'd74519;
      6'd50: seed = 17'd73778;
      6'd51: seed = 17'd73058;
      6'd52: seed = 17'd72359;
      6'd53: seed = 17'd71679;
      6'd54: seed = 17'd71019;
      6'd55: seed = 17'd70376;
      6'd56: seed = 17'd69750;
      6'd57: seed = 17'd69141;
      6'd58: seed = 17'd68548;
      6'd59: seed = 17'd67969;
      6'd60: seed = 17'd67405;
      6'd61: seed = 17'd66855;
      6'd62: seed = 17'd66318;
      6'd63: seed = 17'd65794;
      // end rsqrt seed table
      default: seed = '0;
    endcase
  end

  always_comb begin
    case (index)
      // begin rsqrt square table
      6'd16: square = 18'd254201;
      6'd17: square = 18'd239675;
      6'd18: square = 18'd226717;
      6'd19: square = 18'd215093;
      6'd20: square = 18'd204600;
      6'd21: square = 18'd195084;
      6'd22: square = 18'd186414;
      6'd23: square = 18'd178479;
      6'd24: square = 18'd171195;
      6'd25: square = 18'd164480;
      6'd26: square = 18'd158276;
      6'd27: square = 18'd152520;
      6'd28: square = 18'd147168;
      6'd29: square = 18'd142179;
      6'd30: square = 18'd137519;
      6'd31: square = 18'd133153;
      6'd32: square = 18'd129054;
      6'd33: square = 18'd125202;
      6'd34: square = 18'd121574;
      6'd35: square = 18'd118150;
      6'd36: square = 18'd114913;
      6'd37: square = 18'd111848;
      6'd38: square = 18'd108943;
      6'd39: square = 18'd106184;
      6'd40: square = 18'd103563;
      6'd41: square = 18'd101066;
      6'd42: square = 18'd98689;
      6'd43: square = 18'd96419;
      6'd44: square = 18'd94253;
      6'd45: square = 18'd92183;
      6'd46: square = 18'd90199;
      6'd47: square = 18'd88301;
      6'd48: square = 18'd86479;
      6'd49: square = 18'd84733;
      6'd50: square = 18'd83056;
      6'd51: square = 18'd81443;
      6'd52: square = 18'd79892;
      6'd53: square = 18'd78397;
      6'd54: square = 18'd76960;
      6'd55: square = 18'd75573;
      6'd56: square = 18'd74234;
      6'd57: square = 18'd72944;
      6'd58: square = 18'd71698;
      6'd59: square = 18'd70492;
      6'd60: square = 18'd69327;
      6'd61: square = 18'd68200;
      6'd62: square = 18'd67109;
      6'd63: square = 18'd66053;
      // end rsqrt square table
      default: square = '0;
    endcase
  end

  always_comb begin
    case (index)
      // begin rsqrt offset table
      6'd16: offset = 9'sd25;
      6'd17: offset = 9'sd17;
      6'd18: offset = -9'sd79;
      6'd19: offset = 9'sd19;
      6'd20: offset = -9'sd8;
      6'd21: offset = 9'sd4;
      6'd22: offset = 9'sd22;
      6'd23: offset = -9'sd95;
      6'd24: offset = -9'sd53;
      6'd25: offset = -9'sd128;
      6'd26: offset = 9'sd20;
      6'd27: offset = -9'sd8;
      6'd28: offset = -9'sd32;
      6'd29: offset = -9'sd47;
      6'd30: offset = 9'sd51;
      6'd31: offset = 9'sd31;
      6'd32: offset = -9'sd98;
      6'd33: offset = -9'sd74;
      6'd34: offset = -9'sd2;
      6'd35: offset = 9'sd42;
      6'd36: offset = 9'sd41;
      6'd37: offset = -9'sd8;
      6'd38: offset = 9'sd3;
      6'd39: offset = -9'sd72;
      6'd40: offset = -9'sd5;
      6'd41: offset = -9'sd130;
      6'd42: offset = -9'sd43;
      6'd43: offset = -9'sd155;
      6'd44: offset = -9'sd91;
      6'd45: offset = 9'sd45;
      6'd46: offset = -9'sd101;
      6'd47: offset = -9'sd13;
      6'd48: offset = -9'sd145;
      6'd49: offset = -9'sd41;
      6'd50: offset = 9'sd48;
      6'd51: offset = 9'sd21;
      6'd52: offset = 9'sd52;
      6'd53: offset = -9'sd129;
      6'd54: offset = 9'sd32;
      6'd55: offset = -9'sd5;
      6'd56: offset = -9'sd166;
      6'd57: offset = -9'sd48;
      6'd58: offset = 9'sd58;
      6'd59: offset = -9'sd60;
      6'd60: offset = -9'sd41;
      6'd61: offset = -9'sd8;
      6'd62: offset = 9'sd17;
      6'd63: offset = 9'sd123;
      // end rsqrt offset table
      default: offset = '0;
    endcase
  end

  // m * q as (r - 512) * q, the rest of it is in the offset
  assign remainder = {~mantissa_q[9], mantissa_q[8:0]};

  // each step has its own multiplier, so a new energy can enter every cycle
  ste_booth_mult #(
    .A_WIDTH(19),
    .B_WIDTH(10)
  ) u_first_mult (
    .a({1'b0, square}),
    .b(remainder),
    .sum(first_sum),
    .carry(first_carry)
  );

  always_ff @(posedge stage_clk[1]) begin
    first_sum_q <= first_sum;
    first_carry_q <= first_carry;
    offset_q <= offset;
    seed_2_q <= seed;
  end

  // e = p - 2^16, which is small
  assign residual = first_sum_q + first_carry_q + {{11{offset_q[8]}}, offset_q, 9'd0};

  always_ff @(posedge stage_clk[2]) begin
    error_q <= residual[27:16];
    seed_3_q <= seed_2_q;
  end

  // newton step as T - ceil(T * e / 2^17), registered by the user
  ste_booth_mult #(
    .A_WIDTH(18),
    .B_WIDTH(12)
  ) u_second_mult (
    .a({1'b0, seed_3_q}),
    .b(error_q),
    .sum(second_sum),
    .carry(second_carry)
  );

  always_ff @(posedge stage_clk[3]) begin
    second_sum_q <= second_sum;
    second_carry_q <= second_carry;
    seed_4_q <= seed_3_q;
  end

  assign negated = ~second_sum_q + ~second_carry_q + 30'd2;
  assign y = seed_4_q + {{4{negated[29]}}, negated[29:17]};

endmodule
