module ste_normalizer (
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
  input  logic signed [36:0] in_cross0,
  input  logic [35:0]        in_energy0,
  input  logic signed [36:0] in_cross1,
  input  logic [35:0]        in_energy1,
  input  logic [35:0]        in_track_energy,
  output logic               out_valid,
  input  logic               out_ready,
  output logic [1:0]         out_engine,
  output logic [2:0]         out_line,
  output logic [4:0]         out_kernel,
  output logic [2:0]         out_pair,
  output logic signed [7:0]  out_center,
  output logic signed [17:0] out_rho0,
  output logic signed [17:0] out_rho1,
  output logic               out_energy_zero0,
  output logic               out_energy_zero1,
  output logic               out_track_zero
);

  localparam int STAGES = 9;
  localparam int TAG_WIDTH = 24;

  logic [STAGES:1]         valid_q;
  logic                    advance;
  logic                    take;
  logic [STAGES:1]         load;
  logic [STAGES:1]         stage_clk;
  logic [5:1]              track_load;
  logic                    track_second;
  logic [STAGES:0][TAG_WIDTH-1:0] tag;
  logic [4:0]              track_shift;
  logic [16:0]             track_y;
  logic                    track_zero;
  logic [1:0]              energy_zero;
  logic [1:0][36:0]        cross_sum;
  logic [1:0][35:0]        energy;
  logic [1:0][17:0]        rho;

  // the whole pipe stalls while its last stage is held
  assign advance = !(valid_q[STAGES] && !out_ready);
  assign in_ready = advance;
  assign take = in_valid && advance;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_q <= '0;
    end else if (clear) begin
      valid_q <= '0;
    end else if (advance) begin
      valid_q <= {valid_q[STAGES-1:1], take};
    end
  end

  assign load = {valid_q[STAGES-1:1] & {(STAGES - 1){advance}}, take};

  for (genvar k = 1; k <= STAGES; k++) begin : g_stage_gate
    ste_clock_gate u_gate (
      .clk,
      .enable(load[k]),
      .scan_en,
      .gated_clk(stage_clk[k])
    );
  end

  // Et is the same on every beat of a kernel, so its pipe loads on pair 0 only
  assign track_load[1] = take && in_pair == 3'd0;

  for (genvar k = 2; k <= 5; k++) begin : g_track_gate
    assign track_load[k] = load[k] && tag[k-1][2:0] == 3'd0;
  end

  assign track_second = valid_q[3] && tag[3][2:0] == 3'd0;

  // reciprocal square roots
  assign cross_sum[0] = in_cross0;
  assign cross_sum[1] = in_cross1;
  assign energy[0] = in_energy0;
  assign energy[1] = in_energy1;

  ste_rsqrt #(
    .SHARED_MULTIPLIER(1'b1)
  ) u_track_rsqrt (
    .clk,
    .scan_en,
    .load(track_load),
    .second_pending(track_second),
    .energy(in_track_energy),
    .shift(track_shift),
    .y(track_y)
  );

  assign track_zero = in_track_energy == '0;

  for (genvar l = 0; l < 2; l++) begin : g_lag
    logic [4:0]       shift;
    logic [16:0]      reference_y;
    logic [5:0]       total_shift;
    logic [36:0]      scaled_cross;
    logic [7:0][16:0] high;
    logic [35:0]      scale_sum;
    logic [35:0]      scale_carry;
    logic [35:0]      scale_sum_q;
    logic [35:0]      scale_carry_q;
    logic [35:0]      scale_total;
    logic [17:0]      scale_q;
    logic [35:0]      rho_sum;
    logic [35:0]      rho_carry;
    logic [35:0]      rho_sum_q;
    logic [35:0]      rho_carry_q;
    logic [35:0]      rho_total;
    logic [17:0]      rho_q;

    ste_rsqrt u_reference_rsqrt (
      .clk,
      .scan_en,
      .load(load[5:1]),
      .second_pending(1'b0),
      .energy(energy[l]),
      .shift,
      .y(reference_y)
    );

    assign energy_zero[l] = energy[l] == '0;

    // Ch, forced to 0 for a zero energy so that rho is 0
    assign total_shift = track_shift + shift;
    assign scaled_cross = cross_sum[l] << total_shift;

    assign high[0] = (track_zero || energy_zero[l]) ? '0 : scaled_cross[36:20];

    for (genvar k = 1; k <= 7; k++) begin : g_high
      logic [16:0] high_q;

      always_ff @(posedge stage_clk[k]) begin
        high_q <= high[k-1];
      end

      assign high[k] = high_q;
    end

    // P = yt * yr >> 16
    ste_booth_mult #(
      .A_WIDTH(18),
      .B_WIDTH(18)
    ) u_scale_mult (
      .a({1'b0, reference_y}),
      .b({1'b0, track_y}),
      .sum(scale_sum),
      .carry(scale_carry)
    );

    always_ff @(posedge stage_clk[6]) begin
      scale_sum_q <= scale_sum;
      scale_carry_q <= scale_carry;
    end

    assign scale_total = scale_sum_q + scale_carry_q;

    always_ff @(posedge stage_clk[7]) begin
      scale_q <= scale_total[33:16];
    end

    // rho = Ch * P >> 18
    ste_booth_mult #(
      .A_WIDTH(19),
      .B_WIDTH(17)
    ) u_rho_mult (
      .a({1'b0, scale_q}),
      .b(high[7]),
      .sum(rho_sum),
      .carry(rho_carry)
    );

    always_ff @(posedge stage_clk[8]) begin
      rho_sum_q <= rho_sum;
      rho_carry_q <= rho_carry;
    end

    assign rho_total = rho_sum_q + rho_carry_q;

    always_ff @(posedge stage_clk[9]) begin
      rho_q <= rho_total[35:18];
    end

    assign rho[l] = rho_q;
  end

  // beat tags
  assign tag[0] = {in_engine, in_line, in_kernel, in_center, track_zero, energy_zero, in_pair};

  for (genvar k = 1; k <= STAGES; k++) begin : g_tag
    logic [TAG_WIDTH-1:0] tag_q;

    always_ff @(posedge stage_clk[k]) begin
      tag_q <= tag[k-1];
    end

    assign tag[k] = tag_q;
  end

  assign out_valid = valid_q[STAGES];
  assign {out_engine, out_line, out_kernel, out_center} = tag[STAGES][23:6];
  assign out_track_zero = tag[STAGES][5];
  assign out_energy_zero1 = tag[STAGES][4];
  assign out_energy_zero0 = tag[STAGES][3];
  assign out_pair = tag[STAGES][2:0];
  assign out_rho0 = rho[0];
  assign out_rho1 = rho[1];

endmodule
