`timescale 1ns / 1ps

module sum_path_probe;

  localparam int LINES = 32;
  localparam int KERNELS = 32;
  localparam int MAX_TRACKING = 6;
  localparam logic [2:0] LAST_PAIR = 3'd5;

  wire clk = lombok_ste_tb.clk;

  wire [3:0] valid = {lombok_ste_tb.dut.u_engine3.sum_valid, lombok_ste_tb.dut.u_engine2.sum_valid,
                      lombok_ste_tb.dut.u_engine1.sum_valid, lombok_ste_tb.dut.u_engine0.sum_valid};
  wire [3:0] ready = {lombok_ste_tb.dut.u_engine3.sum_ready, lombok_ste_tb.dut.u_engine2.sum_ready,
                      lombok_ste_tb.dut.u_engine1.sum_ready, lombok_ste_tb.dut.u_engine0.sum_ready};
  wire [3:0] clear = {lombok_ste_tb.dut.u_engine3.ctl_clear, lombok_ste_tb.dut.u_engine2.ctl_clear,
                      lombok_ste_tb.dut.u_engine1.ctl_clear, lombok_ste_tb.dut.u_engine0.ctl_clear};
  wire [3:0][2:0] pair = {lombok_ste_tb.dut.u_engine3.sum_pair, lombok_ste_tb.dut.u_engine2.sum_pair,
                          lombok_ste_tb.dut.u_engine1.sum_pair, lombok_ste_tb.dut.u_engine0.sum_pair};
  wire [3:0][2:0] line = {lombok_ste_tb.dut.u_engine3.sum_line, lombok_ste_tb.dut.u_engine2.sum_line,
                          lombok_ste_tb.dut.u_engine1.sum_line, lombok_ste_tb.dut.u_engine0.sum_line};
  wire [3:0][4:0] kernel = {lombok_ste_tb.dut.u_engine3.sum_kernel, lombok_ste_tb.dut.u_engine2.sum_kernel,
                            lombok_ste_tb.dut.u_engine1.sum_kernel, lombok_ste_tb.dut.u_engine0.sum_kernel};

  // peak position of every estimate of the case, 15 where none is refined
  logic [3:0] peaks [LINES * MAX_TRACKING * KERNELS];
  logic [31:0] meta [4];
  int tracking = 0;
  bit loaded = 1'b0;

  initial begin
    string folder;
    int handle;
    if (!$value$plusargs("probe_case=%s", folder)) folder = "tests/cases/sum_path";
    handle = $fopen({folder, "/peaks.hex"}, "r");
    if (handle != 0) begin
      $fclose(handle);
      $readmemh({folder, "/meta.hex"}, meta);
      $readmemh({folder, "/peaks.hex"}, peaks);
      tracking = int'(meta[1]);
      loaded = tracking >= 1 && tracking <= MAX_TRACKING;
    end
    if (!loaded) $display("PROBE FAIL cannot read %s/peaks.hex and meta.hex", folder);
  end

  longint cycle = 0;
  longint first_cycle [4];
  longint kernel_start [4];
  bit in_kernel [4];
  int other_beats [4];
  int kernels_done [LINES];
  bit clear_seen = 1'b0;

  int consecutive = 0;
  int consecutive_pairs [4][4];
  bit phase_seen [4][4][64];
  int phases = 0;
  int four_in_a_row = 0;
  int even_peaks = 0;
  int even_interleaved = 0;
  int clears = 0;
  int partial_most = 0;
  longint stall_cycles = 0;

  initial begin
    for (int engine = 0; engine < 4; engine++) begin
      first_cycle[engine] = -100;
      kernel_start[engine] = 0;
      in_kernel[engine] = 1'b0;
      other_beats[engine] = 0;
      for (int other = 0; other < 4; other++) begin
        consecutive_pairs[engine][other] = 0;
        for (int delay = 0; delay < 64; delay++) phase_seen[engine][other][delay] = 1'b0;
      end
    end
    for (int index = 0; index < LINES; index++) kernels_done[index] = 0;
  end

  // a beat at the engine port is taken by the top at the next rising edge, so sample between edges
  always @(negedge clk) begin
    int beats;
    int partial;
    cycle++;
    stall_cycles += 4 - $countones(ready);

    // count the partial kernels whose first beat surely reached the top before the clear
    if (|clear) begin
      if (!clear_seen) begin
        partial = 0;
        for (int engine = 0; engine < 4; engine++) begin
          if (in_kernel[engine] && kernel_start[engine] <= cycle - 2) partial++;
        end
        clears++;
        if (partial > partial_most) partial_most = partial;
        $display("PROBE clear at probe cycle %0d: partial kernels of %0d engines at the top", cycle, partial);
      end
      for (int engine = 0; engine < 4; engine++) begin
        in_kernel[engine] = 1'b0;
        other_beats[engine] = 0;
      end
      for (int index = 0; index < LINES; index++) kernels_done[index] = 0;
    end
    clear_seen = |clear;

    beats = $countones(valid);
    for (int engine = 0; engine < 4; engine++) begin
      if (valid[engine] === 1'b1) begin
        int global_line;
        int frame;
        int position;
        global_line = 4 * int'(line[engine]) + engine;

        if (pair[engine] == 3'd0) begin
          int row;
          row = 0;
          for (int other = 0; other < 4; other++) begin
            if (other != engine && first_cycle[other] == cycle - 1) begin
              consecutive++;
              consecutive_pairs[other][engine]++;
            end
            if (other != engine && first_cycle[other] >= cycle - 3 && first_cycle[other] < cycle) row++;
            if (other != engine && first_cycle[other] > cycle - 64 && !phase_seen[other][engine][cycle - first_cycle[other]]) begin
              phase_seen[other][engine][cycle - first_cycle[other]] = 1'b1;
              phases++;
            end
          end
          if (row == 3 && first_cycle[0] != first_cycle[1] && first_cycle[0] != first_cycle[2] &&
              first_cycle[0] != first_cycle[3] && first_cycle[1] != first_cycle[2] &&
              first_cycle[1] != first_cycle[3] && first_cycle[2] != first_cycle[3]) begin
            four_in_a_row++;
          end
          first_cycle[engine] = cycle;
          kernel_start[engine] = cycle;
          in_kernel[engine] = 1'b1;
        end

        // an even peak takes its left neighbour from the engine's previous beat
        frame = kernels_done[global_line] / KERNELS;
        if (loaded && pair[engine] != 3'd0 && frame < tracking) begin
          position = int'(peaks[(global_line * tracking + frame) * KERNELS + int'(kernel[engine])]);
          if (position == 2 * int'(pair[engine])) begin
            even_peaks++;
            if (other_beats[engine] > 0) even_interleaved++;
          end
        end
        other_beats[engine] = 0;

        if (pair[engine] == LAST_PAIR) begin
          in_kernel[engine] = 1'b0;
          kernels_done[global_line]++;
        end
      end else begin
        other_beats[engine] += beats;
      end
    end
  end

  final begin
    $display("PROBE first beats of two engines on consecutive cycles: %0d", consecutive);
    for (int engine = 0; engine < 4; engine++) begin
      $display("PROBE   engine %0d after engines 0 to 3: %0d %0d %0d %0d", engine, consecutive_pairs[0][engine],
               consecutive_pairs[1][engine], consecutive_pairs[2][engine], consecutive_pairs[3][engine]);
    end
    $display("PROBE first beats of all four engines on four consecutive cycles: %0d", four_in_a_row);
    $display("PROBE first beats of engine b 1 to 63 cycles after one of engine a: %0d of 756 pairs and delays",
             phases);
    $display("PROBE even peaks: %0d, with a beat of another engine after the left neighbour: %0d",
             even_peaks, even_interleaved);
    $display("PROBE clears: %0d, most engines with a partial kernel at the top: %0d", clears, partial_most);
    $display("PROBE sum_ready low: %0d engine cycles in %0d cycles", stall_cycles, cycle);
    $display("PROBE consecutive_first_beats %0d", consecutive);
    $display("PROBE four_in_a_row %0d", four_in_a_row);
    $display("PROBE even_peaks_interleaved %0d", even_interleaved);
    $display("PROBE clear_partial_engines %0d", partial_most);
  end

endmodule
