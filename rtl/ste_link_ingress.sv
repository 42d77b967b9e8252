module ste_link_ingress (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             test_mode,

  input  logic             bf_valid,
  output logic             bf_ready,
  input  logic [31:0]      bf_data,
  input  logic [4:0]       bf_line,
  input  logic [7:0]       bf_frame,

  input  logic             core_ready,
  input  logic             command,
  input  logic             go_idle,
  input  logic             go_armed,
  input  logic             go_seeking,
  input  logic             clear,
  output logic [1:0]       state,
  output logic             idle,
  output logic             tag_error,
  output logic             frame_done,

  output logic [3:0]       in_valid,
  input  logic [3:0]       in_ready,
  output logic [3:0]       in_ref,
  output logic [3:0]       in_first,
  output logic [3:0][2:0]  in_line,
  output logic [3:0][7:0]  in_beat,
  output logic [3:0][31:0] in_data
);

  localparam logic [1:0] STATE_IDLE = 2'd0;
  localparam logic [1:0] STATE_ARMED = 2'd1;
  localparam logic [1:0] STATE_SEEKING = 2'd2;
  localparam logic [1:0] STATE_RUNNING = 2'd3;

  localparam int SKID_DEPTH = 3;

  logic        bf_valid_q;
  logic        bf_ready_port;
  logic        bf_ready_q;
  logic [31:0] bf_data_q;
  logic [4:0]  bf_line_q;
  logic [7:0]  bf_frame_q;
  logic        push;
  logic        pop;
  logic [1:0]  skid_count;
  logic [2:0]  skid_occupancy;
  logic [31:0] head_data;
  logic [4:0]  head_line;
  logic [7:0]  head_frame;
  logic        head_valid;

  logic [12:0] beat_count;
  logic [7:0]  frame_tag_q;
  logic        first_q;
  logic        previous_nonzero;
  logic [3:0]  in_ready_q;

  logic [1:0]  state_now;
  logic [1:0]  state_next;
  logic        tags_match;
  logic        ensemble_start;
  logic        wants_held;
  logic        wants_command;
  logic        wants_send;
  logic        send;
  logic        discard;
  logic        beat_first;

  logic        stage_clk;
  logic [3:0]  stage_valid;
  logic [31:0] stage_data;
  logic [7:0]  stage_beat;
  logic [2:0]  stage_line;
  logic        stage_ref;
  logic        stage_first;

  // port flip-flops
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bf_valid_q <= 1'b0;
      bf_ready_q <= 1'b0;
      bf_ready_port <= 1'b0;
    end else begin
      bf_valid_q <= bf_valid;
      bf_ready_q <= bf_ready_port;
      if (pop) begin
        bf_ready_port <= core_ready && skid_occupancy <= 3'(SKID_DEPTH - 1);
      end else begin
        bf_ready_port <= core_ready && skid_occupancy <= 3'(SKID_DEPTH - 2);
      end
    end
  end

  // in test mode bf_ready is held low, not ready, so that the beamformer sees no handshake while the
  // chains shift: the port flip-flops then carry shift data, and an ungated bf_ready would toggle at
  // the beamformer
  assign bf_ready = bf_ready_port && !test_mode;

  always_ff @(posedge clk) begin
    bf_data_q <= bf_data;
    bf_line_q <= bf_line;
    bf_frame_q <= bf_frame;
  end

  // skid buffer
  // bf_ready stays high only while at most one entry is taken, which leaves room for the beat in
  // the port flip-flops and the beat accepted in the cycle in which bf_ready falls
  assign push = bf_valid_q && bf_ready_q;
  assign skid_occupancy = 3'(skid_count) + 3'(push);

  ste_fifo #(
    .WIDTH(45),
    .DEPTH(SKID_DEPTH)
  ) u_skid (
    .clk,
    .rst_n,
    .scan_en,
    .clear(1'b0),
    .push,
    .push_data({bf_frame_q, bf_line_q, bf_data_q}),
    .pop,
    .pop_data({head_frame, head_line, head_data}),
    .count(skid_count)
  );

  assign head_valid = skid_count != 2'd0;

  // beat checks against the held state
  assign tags_match = head_line == {beat_count[12:10], beat_count[1:0]}
                   && (beat_count == 13'd0 || head_frame == frame_tag_q);
  assign ensemble_start = head_line == 5'd0 && head_frame == 8'd0;

  always_comb begin
    case (state)
      STATE_ARMED: wants_held = ensemble_start;
      STATE_SEEKING: wants_held = ensemble_start && previous_nonzero;
      STATE_RUNNING: wants_held = tags_match;
      default: wants_held = 1'b0;
    endcase
  end

  // a command takes effect on the beat at the head in the same cycle
  always_comb begin
    state_now = state;
    wants_command = 1'b0;
    if (go_idle) begin
      state_now = STATE_IDLE;
    end else if (go_armed) begin
      state_now = STATE_ARMED;
      wants_command = ensemble_start;
    end else if (go_seeking) begin
      state_now = STATE_SEEKING;
      wants_command = ensemble_start && previous_nonzero;
    end
  end

  // a beat that starts an ensemble waits while a command or a clear is under way, so a sent
  // beat always sees the held state and count and the command decode stays off its path
  assign wants_send = command ? wants_command : wants_held;
  assign send = head_valid && wants_held && !command && !clear && in_ready_q[head_line[1:0]];
  assign discard = head_valid && !wants_send;
  assign pop = send || discard;
  assign tag_error = head_valid && !wants_held && !command && state == STATE_RUNNING;
  assign frame_done = send && beat_count == 13'h1fff;

  // a zero tag at beat 0 restarts the ensemble, so only the frame after a reference is first
  assign beat_first = beat_count == 13'd0 ? head_frame != 8'd0 && frame_tag_q == 8'd0 : first_q;

  // ingress state
  always_comb begin
    if (send) begin
      state_next = STATE_RUNNING;
    end else if (discard) begin
      state_next = state_now == STATE_IDLE ? STATE_IDLE : STATE_SEEKING;
    end else begin
      state_next = state_now;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= STATE_IDLE;
      idle <= 1'b1;
    end else begin
      state <= state_next;
      idle <= state_next == STATE_IDLE;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      beat_count <= 13'd0;
      frame_tag_q <= 8'd0;
      first_q <= 1'b0;
      previous_nonzero <= 1'b0;
    end else if (send) begin
      beat_count <= beat_count + 13'd1;
      if (beat_count == 13'd0) begin
        frame_tag_q <= head_frame;
        first_q <= beat_first;
      end
    end else if (discard) begin
      beat_count <= 13'd0;
      previous_nonzero <= head_frame != 8'd0;
    end else if (command) begin
      beat_count <= 13'd0;
    end
  end

  // first distribution stage, shared
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_valid <= 4'd0;
      in_ready_q <= 4'd0;
    end else begin
      stage_valid <= {4{send}} & (4'd1 << head_line[1:0]);
      in_ready_q <= in_ready;
    end
  end

  ste_clock_gate u_stage_gate (
    .clk,
    .enable(send),
    .scan_en,
    .gated_clk(stage_clk)
  );

  always_ff @(posedge stage_clk) begin
    stage_data <= head_data;
    stage_beat <= beat_count[9:2];
    stage_line <= head_line[4:2];
    stage_ref <= head_frame == 8'd0;
    stage_first <= beat_first;
  end

  // second stage, one port register set per engine
  for (genvar e = 0; e < 4; e++) begin : g_port
    logic        port_clk;
    logic [31:0] port_data;
    logic [7:0]  port_beat;
    logic [2:0]  port_line;
    logic        port_ref;
    logic        port_first;

    ste_clock_gate u_port_gate (
      .clk,
      .enable(stage_valid[e]),
      .scan_en,
      .gated_clk(port_clk)
    );

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        in_valid[e] <= 1'b0;
      end else begin
        in_valid[e] <= stage_valid[e] && !clear;
      end
    end

    always_ff @(posedge port_clk) begin
      port_data <= stage_data;
      port_beat <= stage_beat;
      port_line <= stage_line;
      port_ref <= stage_ref;
      port_first <= stage_first;
    end

    assign in_data[e] = port_data;
    assign in_beat[e] = port_beat;
    assign in_line[e] = port_line;
    assign in_ref[e] = port_ref;
    assign in_first[e] = port_first;
  end

endmodule
