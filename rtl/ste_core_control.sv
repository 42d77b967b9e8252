module ste_core_control (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        set_valid,
  input  logic        set_enable,
  input  logic        set_start,

  input  logic        ingress_idle_q,
  input  logic        tag_error,
  input  logic        frame_done,
  input  logic        result_taken,

  output logic        command,
  output logic        go_idle,
  output logic        go_armed,
  output logic        go_seeking,
  output logic        clear,
  output logic [3:0]  ctl_clear,

  output logic        core_ready,
  output logic [7:0]  tag_errors,
  output logic [15:0] frames,
  output logic [31:0] estimates
);

  localparam int CLEAR_CYCLES = 13;

  logic       ingress_idle;
  logic       clear_start;
  logic       clear_start_q;
  logic [3:0] clear_count;

  // control set decode
  assign ingress_idle = !core_ready || ingress_idle_q;

  assign command = go_idle || go_armed || go_seeking;
  assign go_idle = set_valid && !set_enable && !ingress_idle;
  assign go_armed = set_valid && set_enable && set_start;
  assign go_seeking = set_valid && set_enable && !set_start && ingress_idle;

  assign clear_start = go_idle || go_armed || tag_error;

  // clear sequence
  // clear runs one cycle ahead of ctl_clear, so that no in_ beat or center reply leaves in the
  // cycle in which an engine first sees ctl_clear
  // the count loads one cycle after its start and stands for the full count while clear_start_q
  // is high, which keeps the link decode off the counter
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      clear_start_q <= 1'b0;
      clear_count <= 4'd0;
      clear <= 1'b0;
      ctl_clear <= 4'd0;
    end else begin
      clear_start_q <= clear_start;

      if (clear_start_q) begin
        clear_count <= 4'(CLEAR_CYCLES - 1);
      end else if (clear_count != 4'd0) begin
        clear_count <= clear_count - 4'd1;
      end

      clear <= clear_start || clear_start_q || clear_count > 4'd1;
      ctl_clear <= {4{clear_start_q || clear_count >= 4'(CLEAR_CYCLES - 7)}};
    end
  end

  // status counters
  // each counts at the clock edge at which the ingress acts on its event, so that a status copy never holds
  // the ingress state of an event without its count
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      core_ready <= 1'b0;
      tag_errors <= 8'd0;
      frames <= 16'd0;
      estimates <= 32'd0;
    end else begin
      if (set_valid) begin
        core_ready <= 1'b1;
      end

      if (go_armed) begin
        tag_errors <= 8'd0;
        frames <= 16'd0;
        estimates <= 32'd0;
      end else begin
        if (tag_error && tag_errors != 8'hff) begin
          tag_errors <= tag_errors + 8'd1;
        end

        if (frame_done && frames != 16'hffff) begin
          frames <= frames + 16'd1;
        end

        if (result_taken) begin
          estimates <= estimates + 32'd1;
        end
      end
    end
  end

endmodule
