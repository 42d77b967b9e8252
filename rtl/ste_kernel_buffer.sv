module ste_kernel_buffer (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             clear,
  input  logic             write_valid,
  input  logic             write_first,
  input  logic [2:0]       write_line,
  input  logic [7:0]       write_beat,
  input  logic [31:0]      write_data,
  output logic             write_accept,
  output logic [2:0]       allocated,
  output logic [2:0]       complete,
  output logic [2:0][2:0]  slot_line,
  output logic [2:0][4:0]  slot_hop,
  output logic [2:0]       slot_first,
  input  logic             release_valid,
  input  logic [1:0]       release_slot,
  input  logic             read_enable,
  input  logic [1:0]       read_slot,
  input  logic [2:0]       read_beat,
  input  logic             read_zero,
  output logic [31:0]      track
);

  logic [1:0]        allocate_slot;
  logic [1:0]        fill_slot;
  logic [1:0]        write_slot;
  logic              hop_start;
  logic              write;
  logic [31:0]       beat_data [3][8];
  logic [2:0][7:0]   select_next;
  logic [2:0][7:0]   read_select;
  logic [23:0][31:0] selected;
  logic              read_clk;

  // a hop starts on beat 0 and needs a free slot, the rest follow into the same slot
  assign hop_start = write_beat[2:0] == 3'd0;
  assign write_accept = hop_start ? ~allocated[allocate_slot] : 1'b1;
  assign write = write_valid & write_accept;
  assign write_slot = hop_start ? allocate_slot : fill_slot;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      allocate_slot <= '0;
      fill_slot <= '0;
      allocated <= '0;
      complete <= '0;
    end else if (clear) begin
      allocate_slot <= '0;
      fill_slot <= '0;
      allocated <= '0;
      complete <= '0;
    end else begin
      if (write & hop_start) begin
        allocate_slot <= (allocate_slot == 2'd2) ? 2'd0 : allocate_slot + 2'd1;
        fill_slot <= allocate_slot;
      end
      for (int s = 0; s < 3; s++) begin
        if (release_valid && release_slot == s[1:0]) begin
          allocated[s] <= 1'b0;
          complete[s] <= 1'b0;
        end else if (write && write_slot == s[1:0]) begin
          allocated[s] <= 1'b1;
          complete[s] <= write_beat[2:0] == 3'd7;
        end
      end
    end
  end

  // hop tags
  for (genvar s = 0; s < 3; s++) begin : g_slot
    logic tag_clk;

    ste_clock_gate u_tag_gate (
      .clk(clk),
      .enable(write & hop_start & (allocate_slot == s[1:0])),
      .scan_en(scan_en),
      .gated_clk(tag_clk)
    );

    logic [2:0] line_q;
    logic [4:0] hop_q;
    logic       first_q;

    always_ff @(posedge tag_clk) begin
      line_q <= write_line;
      hop_q <= write_beat[7:3];
      first_q <= write_first;
    end

    assign slot_line[s] = line_q;
    assign slot_hop[s] = hop_q;
    assign slot_first[s] = first_q;

    for (genvar b = 0; b < 8; b++) begin : g_beat
      logic beat_clk;

      ste_clock_gate u_gate (
        .clk(clk),
        .enable(write & (write_slot == s[1:0]) & (write_beat[2:0] == b[2:0])),
        .scan_en(scan_en),
        .gated_clk(beat_clk)
      );

      logic [31:0] stored;

      always_ff @(posedge beat_clk) begin
        stored <= write_data;
      end

      assign beat_data[s][b] = stored;
    end
  end

  // read selects, one flip-flop for each stored beat and none set for a zero read
  for (genvar s = 0; s < 3; s++) begin : g_select
    for (genvar b = 0; b < 8; b++) begin : g_beat
      assign select_next[s][b] = ~read_zero & (read_slot == s[1:0]) & (read_beat == b[2:0]);
      assign selected[8*s+b] = {32{read_select[s][b]}} & beat_data[s][b];
    end
  end

  ste_clock_gate u_read_gate (
    .clk(clk),
    .enable(read_enable),
    .scan_en(scan_en),
    .gated_clk(read_clk)
  );

  always_ff @(posedge read_clk) begin
    read_select <= select_next;
  end

  // two samples a cycle, registered by each lane
  always_comb begin
    track = '0;
    for (int i = 0; i < 24; i++) begin
      track = track | selected[i];
    end
  end

endmodule
