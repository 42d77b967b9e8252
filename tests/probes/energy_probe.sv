`timescale 1ns / 1ps

`ifndef PROBE_BENCH
`define PROBE_BENCH lombok_ste_tb
`endif

module energy_probe;

  localparam logic [7:0] CENTER_MIN = 8'h80;
  localparam logic [7:0] CENTER_MAX = 8'h7f;
  localparam logic [15:0] SAMPLE_MIN = 16'h8000;
  localparam logic [15:0] SAMPLE_MAX = 16'h7fff;
  localparam logic [35:0] ENERGY_WIDEST = 36'h8_0000_0000;

  // kernel 0 reads below sample 0 while its first lag c - 6 is negative, and kernel 31 past sample
  // 511 while its last window, up to sample 496 + c + 5 + 31, ends beyond it
  localparam int LOW_FILL_CENTER = 5;
  localparam int HIGH_FILL_CENTER = -20;

  // a center at most this far from a limit counts as near it
  localparam int NEAR = 4;

  wire clk = `PROBE_BENCH.clk;

  // engine ports
  wire [3:0] rsp_valid = {`PROBE_BENCH.dut.u_engine3.ctr_rsp_valid, `PROBE_BENCH.dut.u_engine2.ctr_rsp_valid,
                          `PROBE_BENCH.dut.u_engine1.ctr_rsp_valid, `PROBE_BENCH.dut.u_engine0.ctr_rsp_valid};
  wire [3:0][7:0] rsp_center = {`PROBE_BENCH.dut.u_engine3.ctr_rsp_center, `PROBE_BENCH.dut.u_engine2.ctr_rsp_center,
                                `PROBE_BENCH.dut.u_engine1.ctr_rsp_center, `PROBE_BENCH.dut.u_engine0.ctr_rsp_center};
  wire [3:0] in_valid = {`PROBE_BENCH.dut.u_engine3.in_valid, `PROBE_BENCH.dut.u_engine2.in_valid,
                         `PROBE_BENCH.dut.u_engine1.in_valid, `PROBE_BENCH.dut.u_engine0.in_valid};
  wire [3:0] in_ref = {`PROBE_BENCH.dut.u_engine3.in_ref, `PROBE_BENCH.dut.u_engine2.in_ref,
                       `PROBE_BENCH.dut.u_engine1.in_ref, `PROBE_BENCH.dut.u_engine0.in_ref};
  wire [3:0][31:0] in_data = {`PROBE_BENCH.dut.u_engine3.in_data, `PROBE_BENCH.dut.u_engine2.in_data,
                              `PROBE_BENCH.dut.u_engine1.in_data, `PROBE_BENCH.dut.u_engine0.in_data};
  wire [3:0] sum_valid = {`PROBE_BENCH.dut.u_engine3.sum_valid, `PROBE_BENCH.dut.u_engine2.sum_valid,
                          `PROBE_BENCH.dut.u_engine1.sum_valid, `PROBE_BENCH.dut.u_engine0.sum_valid};
  wire [3:0][2:0] sum_pair = {`PROBE_BENCH.dut.u_engine3.sum_pair, `PROBE_BENCH.dut.u_engine2.sum_pair,
                              `PROBE_BENCH.dut.u_engine1.sum_pair, `PROBE_BENCH.dut.u_engine0.sum_pair};
  wire [3:0][4:0] sum_kernel = {`PROBE_BENCH.dut.u_engine3.sum_kernel, `PROBE_BENCH.dut.u_engine2.sum_kernel,
                                `PROBE_BENCH.dut.u_engine1.sum_kernel, `PROBE_BENCH.dut.u_engine0.sum_kernel};
  wire [3:0][7:0] sum_center = {`PROBE_BENCH.dut.u_engine3.sum_center, `PROBE_BENCH.dut.u_engine2.sum_center,
                                `PROBE_BENCH.dut.u_engine1.sum_center, `PROBE_BENCH.dut.u_engine0.sum_center};
  wire [3:0][35:0] energy0 = {`PROBE_BENCH.dut.u_engine3.sum_energy0, `PROBE_BENCH.dut.u_engine2.sum_energy0,
                              `PROBE_BENCH.dut.u_engine1.sum_energy0, `PROBE_BENCH.dut.u_engine0.sum_energy0};
  wire [3:0][35:0] energy1 = {`PROBE_BENCH.dut.u_engine3.sum_energy1, `PROBE_BENCH.dut.u_engine2.sum_energy1,
                              `PROBE_BENCH.dut.u_engine1.sum_energy1, `PROBE_BENCH.dut.u_engine0.sum_energy1};
  wire [3:0][35:0] track_energy = {`PROBE_BENCH.dut.u_engine3.sum_track_energy, `PROBE_BENCH.dut.u_engine2.sum_track_energy,
                                   `PROBE_BENCH.dut.u_engine1.sum_track_energy, `PROBE_BENCH.dut.u_engine0.sum_track_energy};

  // sequencers
  wire [3:0] start = {`PROBE_BENCH.dut.u_engine3.u_sequencer.start, `PROBE_BENCH.dut.u_engine2.u_sequencer.start,
                      `PROBE_BENCH.dut.u_engine1.u_sequencer.start, `PROBE_BENCH.dut.u_engine0.u_sequencer.start};
  wire [3:0] running_valid = {`PROBE_BENCH.dut.u_engine3.u_sequencer.running_valid,
                              `PROBE_BENCH.dut.u_engine2.u_sequencer.running_valid,
                              `PROBE_BENCH.dut.u_engine1.u_sequencer.running_valid,
                              `PROBE_BENCH.dut.u_engine0.u_sequencer.running_valid};
  wire [3:0][3:0] running_cycle = {`PROBE_BENCH.dut.u_engine3.u_sequencer.running_cycle,
                                   `PROBE_BENCH.dut.u_engine2.u_sequencer.running_cycle,
                                   `PROBE_BENCH.dut.u_engine1.u_sequencer.running_cycle,
                                   `PROBE_BENCH.dut.u_engine0.u_sequencer.running_cycle};
  wire [3:0] running_first = {`PROBE_BENCH.dut.u_engine3.u_sequencer.running_first,
                              `PROBE_BENCH.dut.u_engine2.u_sequencer.running_first,
                              `PROBE_BENCH.dut.u_engine1.u_sequencer.running_first,
                              `PROBE_BENCH.dut.u_engine0.u_sequencer.running_first};
  wire [3:0][4:0] running_kernel = {`PROBE_BENCH.dut.u_engine3.u_sequencer.running_kernel,
                                    `PROBE_BENCH.dut.u_engine2.u_sequencer.running_kernel,
                                    `PROBE_BENCH.dut.u_engine1.u_sequencer.running_kernel,
                                    `PROBE_BENCH.dut.u_engine0.u_sequencer.running_kernel};
  wire [3:0][2:0] running_line = {`PROBE_BENCH.dut.u_engine3.u_sequencer.running_line,
                                  `PROBE_BENCH.dut.u_engine2.u_sequencer.running_line,
                                  `PROBE_BENCH.dut.u_engine1.u_sequencer.running_line,
                                  `PROBE_BENCH.dut.u_engine0.u_sequencer.running_line};

  // estimates as they enter the divide
  wire fit_start = `PROBE_BENCH.dut.u_peak_fit.start;
  wire fit_invalid = `PROBE_BENCH.dut.u_peak_fit.head_invalid;
  wire fit_skip = `PROBE_BENCH.dut.u_peak_fit.head_skip;
  wire [3:0] fit_position = `PROBE_BENCH.dut.u_peak_fit.head_index;
  wire signed [7:0] fit_center = `PROBE_BENCH.dut.u_peak_fit.head_center;

  longint center_min = 0;
  longint center_max = 0;
  longint searched_min = 0;
  longint searched_max = 0;
  longint zero_fill_low = 0;
  longint zero_fill_high = 0;
  longint line_changes = 0;
  longint back_to_back = 0;
  longint starts_at_line_end = 0;
  longint reference_sample_min = 0;
  longint reference_sample_max = 0;
  longint track_sample_min = 0;
  longint track_sample_max = 0;
  longint reference_energy_max = 0;
  longint track_energy_max = 0;
  longint inside_min = 0;
  longint inside_max = 0;
  longint fitted_min = 0;
  longint fitted_max = 0;
  longint fitted_at_min = 0;
  longint fitted_at_max = 0;
  logic [35:0] reference_energy_top = '0;
  logic [35:0] track_energy_top = '0;

  bit line_end [4];
  bit line_end_start [4];
  logic [2:0] line_end_line [4];
  bit pass_seen [4];
  logic [4:0] last_kernel [4];
  logic [2:0] last_line [4];

  initial begin
    for (int engine = 0; engine < 4; engine++) begin
      line_end[engine] = 1'b0;
      pass_seen[engine] = 1'b0;
    end
  end

  function automatic int full_scale(logic [31:0] data, logic [15:0] value);
    return int'(data[15:0] === value) + int'(data[31:16] === value);
  endfunction

  // the sequencer's registers change at the rising edge and the engine's inputs are taken there,
  // so sample between edges
  always @(negedge clk) begin
    // interior peaks near a center limit, and those whose fit divides
    if (fit_start === 1'b1 && fit_invalid === 1'b0 && fit_position !== 4'd0 && fit_position !== 4'd11) begin
      if (int'(fit_center) <= int'($signed(CENTER_MIN)) + NEAR) begin
        inside_min++;
        if (fit_skip === 1'b0) fitted_min++;
        if (fit_skip === 1'b0 && fit_center === CENTER_MIN) fitted_at_min++;
      end
      if (int'(fit_center) >= int'($signed(CENTER_MAX)) - NEAR) begin
        inside_max++;
        if (fit_skip === 1'b0) fitted_max++;
        if (fit_skip === 1'b0 && fit_center === CENTER_MAX) fitted_at_max++;
      end
    end

    for (int engine = 0; engine < 4; engine++) begin
      // centers as the engine receives them
      if (rsp_valid[engine] === 1'b1) begin
        if (rsp_center[engine] === CENTER_MIN) center_min++;
        if (rsp_center[engine] === CENTER_MAX) center_max++;
      end

      // reference and tracking samples at full scale
      if (in_valid[engine] === 1'b1 && in_ref[engine] === 1'b1) begin
        reference_sample_min += full_scale(in_data[engine], SAMPLE_MIN);
        reference_sample_max += full_scale(in_data[engine], SAMPLE_MAX);
      end
      if (in_valid[engine] === 1'b1 && in_ref[engine] === 1'b0) begin
        track_sample_min += full_scale(in_data[engine], SAMPLE_MIN);
        track_sample_max += full_scale(in_data[engine], SAMPLE_MAX);
      end

      // lag sums, with the kernel's tags on its first beat
      if (sum_valid[engine] === 1'b1) begin
        if (energy0[engine] === ENERGY_WIDEST) reference_energy_max++;
        if (energy1[engine] === ENERGY_WIDEST) reference_energy_max++;
        if (energy0[engine] > reference_energy_top) reference_energy_top = energy0[engine];
        if (energy1[engine] > reference_energy_top) reference_energy_top = energy1[engine];
        if (sum_pair[engine] === 3'd0) begin
          if (track_energy[engine] === ENERGY_WIDEST) track_energy_max++;
          if (track_energy[engine] > track_energy_top) track_energy_top = track_energy[engine];
          if (sum_center[engine] === CENTER_MIN) searched_min++;
          if (sum_center[engine] === CENTER_MAX) searched_max++;
          if (sum_kernel[engine] === 5'd0 && $signed(sum_center[engine]) <= LOW_FILL_CENTER) zero_fill_low++;
          if (sum_kernel[engine] === 5'd31 && $signed(sum_center[engine]) >= HIGH_FILL_CENTER) zero_fill_high++;
        end
      end

      // a first pass of kernel 0 on a new line, straight after the last cycle of kernel 31
      if (running_valid[engine] === 1'b1 && running_cycle[engine] === 4'd0) begin
        if (pass_seen[engine] && running_first[engine] === 1'b1 && running_kernel[engine] === 5'd0 &&
            last_kernel[engine] === 5'd31 && running_line[engine] !== last_line[engine]) begin
          line_changes++;
          if (line_end[engine] && running_line[engine] !== line_end_line[engine]) begin
            back_to_back++;
            if (line_end_start[engine]) starts_at_line_end++;
          end
        end
        pass_seen[engine] = 1'b1;
        last_kernel[engine] = running_kernel[engine];
        last_line[engine] = running_line[engine];
      end
      line_end[engine] = running_valid[engine] === 1'b1 && running_cycle[engine] === 4'd15 &&
                         running_kernel[engine] === 5'd31;
      line_end_start[engine] = start[engine] === 1'b1;
      line_end_line[engine] = running_line[engine];
    end
  end

  final begin
    $display("PROBE centers received at -128: %0d, at 127: %0d; kernels searched at -128: %0d, at 127: %0d",
             center_min, center_max, searched_min, searched_max);
    $display("PROBE kernels 0 with lags below sample 0: %0d, kernels 31 with lags past sample 511: %0d",
             zero_fill_low, zero_fill_high);
    $display("PROBE line changes: %0d, with no idle cycle between the passes: %0d, of which start was high in kernel 31's last cycle: %0d",
             line_changes, back_to_back, starts_at_line_end);
    $display("PROBE reference samples at -32768: %0d, at 32767: %0d; tracking samples at -32768: %0d, at 32767: %0d",
             reference_sample_min, reference_sample_max, track_sample_min, track_sample_max);
    $display("PROBE largest Er %0d, at 2^35: %0d; largest Et %0d, at 2^35: %0d",
             reference_energy_top, reference_energy_max, track_energy_top, track_energy_max);
    $display("PROBE interior peaks at centers within %0d of -128: %0d, fitted %0d, at -128 %0d; within %0d of 127: %0d, fitted %0d, at 127 %0d",
             NEAR, inside_min, fitted_min, fitted_at_min, NEAR, inside_max, fitted_max, fitted_at_max);
    $display("PROBE center_min %0d", center_min);
    $display("PROBE center_max %0d", center_max);
    $display("PROBE zero_fill_low %0d", zero_fill_low);
    $display("PROBE zero_fill_high %0d", zero_fill_high);
    $display("PROBE line_change_back_to_back %0d", back_to_back);
    $display("PROBE reference_sample_min %0d", reference_sample_min);
    $display("PROBE reference_sample_max %0d", reference_sample_max);
    $display("PROBE track_sample_min %0d", track_sample_min);
    $display("PROBE track_sample_max %0d", track_sample_max);
    $display("PROBE reference_energy_max %0d", reference_energy_max);
    $display("PROBE track_energy_max %0d", track_energy_max);
    $display("PROBE fit_near_center_min %0d", fitted_min);
    $display("PROBE fit_near_center_max %0d", fitted_max);
  end

endmodule
