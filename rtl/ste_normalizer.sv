module ste_normalizer #(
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
  input  logic [2:0]                   in_pair,
  input  logic signed [7:0]            in_center,
  input  logic signed [36:0]           in_cross0,
  input  logic [35:0]                  in_energy0,
  input  logic signed [36:0]           in_cross1,
  input  logic [35:0]                  in_energy1,
  input  logic [35:0]                  in_track_energy,
  output logic                         out_valid,
  input  logic                         out_ready,
  output logic [1:0]                   out_engine,
  output logic [2:0]                   out_line,
  output logic [4:0]                   out_kernel,
  output logic [3:0]                   out_position,
  output logic signed [7:0]            out_center,
  output logic signed [PIPES-1:0][17:0] out_rho,
  output logic [PIPES-1:0]             out_energy_zero,
  output logic                         out_track_zero
);

  localparam int STAGES = 9;
  localparam int TAG_WIDTH = 2 + 3 + 5 + 8 + 1 + PIPES + 4;

  logic [STAGES:1]                valid_q;
  logic                           advance;
  logic                           take;
  logic [STAGES:1]                load;
  logic [STAGES:1]                stage_clk;
  logic [3:0]                     position;
  logic                           first;
  logic [STAGES:0][TAG_WIDTH-1:0] tag;
  logic [4:1]                     tag_first;
  logic [1:0]                     tag_engine;
  logic [PIPES-1:0][36:0]         cross_sum;
  logic [PIPES-1:0][35:0]         energy;
  logic [PIPES-1:0]               energy_zero;
  logic [4:1]                     track_load;
  logic [4:0]                     track_shift_new;
  logic [16:0]                    track_y_new;
  logic [3:0][4:0]                track_shift_q;
  logic [3:0][16:0]               track_y_q;
  logic [4:0]                     track_shift;
  logic                           track_zero;
  logic [16:0]                    track_y;

  // the whole pipe stalls while its last stage is held
  assign advance = !(valid_q[STAGES] && !out_ready);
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

  // positions of a beat, both at once or one a cycle
  if (PIPES == 1) begin : g_split
    logic half_q;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        half_q <= 1'b0;
      end else if (clear) begin
        half_q <= 1'b0;
      end else if (take) begin
        half_q <= !half_q;
      end
    end

    assign position = {in_pair, half_q};
    assign in_ready = advance && half_q;
    assign cross_sum[0] = half_q ? in_cross1 : in_cross0;
    assign energy[0] = half_q ? in_energy1 : in_energy0;
  end else begin : g_whole
    assign position = {in_pair, 1'b0};
    assign in_ready = advance;
    assign cross_sum = {in_cross1, in_cross0};
    assign energy = {in_energy1, in_energy0};
  end

  assign first = position == 4'd0;

  // Et is normalized from the kernel's first beat and held for each engine
  assign track_load[1] = take && first;

  for (genvar k = 2; k <= 4; k++) begin : g_track_gate
    assign track_load[k] = load[k] && tag_first[k-1];
  end

  ste_rsqrt u_track_rsqrt (
    .clk,
    .scan_en,
    .load(track_load),
    .energy(in_track_energy),
    .shift(track_shift_new),
    .y(track_y_new)
  );

  for (genvar e = 0; e < 4; e++) begin : g_engine
    logic        shift_clk;
    logic        y_clk;
    logic [4:0]  shift_q;
    logic [16:0] y_q;

    ste_clock_gate u_shift_gate (
      .clk,
      .enable(take && first && in_engine == 2'(e)),
      .scan_en,
      .gated_clk(shift_clk)
    );

    always_ff @(posedge shift_clk) begin
      shift_q <= track_shift_new;
    end

    ste_clock_gate u_y_gate (
      .clk,
      .enable(load[5] && tag_first[4] && tag_engine == 2'(e)),
      .scan_en,
      .gated_clk(y_clk)
    );

    always_ff @(posedge y_clk) begin
      y_q <= track_y_new;
    end

    assign track_shift_q[e] = shift_q;
    assign track_y_q[e] = y_q;
  end

  // a first beat reads its own result, later beats the copy that it left
  assign track_shift = first ? track_shift_new : track_shift_q[in_engine];
  assign track_zero = track_shift == 5'd18;

  always_ff @(posedge stage_clk[5]) begin
    track_y <= tag_first[4] ? track_y_new : track_y_q[tag_engine];
  end

  for (genvar l = 0; l < PIPES; l++) begin : g_pipe
    logic [4:0]       shift;
    logic [16:0]      reference_y_new;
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
      .load(load[4:1]),
      .energy(energy[l]),
      .shift,
      .y(reference_y_new)
    );

    always_ff @(posedge stage_clk[5]) begin
      reference_y <= reference_y_new;
    end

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

    assign out_rho[l] = rho_q;
  end

  // step tags
  assign tag[0] = {in_engine, in_line, in_kernel, in_center, track_zero, energy_zero, position};

  for (genvar k = 1; k <= STAGES; k++) begin : g_tag
    logic [TAG_WIDTH-1:0] tag_q;

    always_ff @(posedge stage_clk[k]) begin
      tag_q <= tag[k-1];
    end

    assign tag[k] = tag_q;
  end

  for (genvar k = 1; k <= 4; k++) begin : g_tag_first
    assign tag_first[k] = tag[k][3:0] == 4'd0;
  end

  assign tag_engine = tag[4][TAG_WIDTH-1 -: 2];

  assign out_valid = valid_q[STAGES];
  assign {out_engine, out_line, out_kernel, out_center, out_track_zero, out_energy_zero, out_position} = tag[STAGES];

endmodule
