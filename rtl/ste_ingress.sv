module ste_ingress (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        in_valid,
  output logic        in_ready,
  input  logic        in_ref,
  input  logic        in_first,
  input  logic [2:0]  in_line,
  input  logic [7:0]  in_beat,
  input  logic [31:0] in_data,
  input  logic        ctl_clear,
  output logic        clear,
  output logic        head_valid,
  output logic        head_ref,
  output logic        head_first,
  output logic [2:0]  head_line,
  output logic [7:0]  head_beat,
  output logic [31:0] head_data,
  input  logic        head_pop
);

  localparam int DEPTH = 8;
  localparam int BEAT_BITS = 45;

  logic                 valid_q;
  logic [BEAT_BITS-1:0] beat_q;
  logic                 port_clk;
  logic [2:0]           write_pointer;
  logic [2:0]           read_pointer;
  logic [3:0]           count;
  logic [3:0]           count_next;
  logic                 push;
  logic                 pop;
  logic [BEAT_BITS-1:0] entry [DEPTH];
  logic [BEAT_BITS-1:0] head;

  // port flip-flops
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_q <= 1'b0;
      clear <= 1'b0;
    end else begin
      valid_q <= in_valid;
      clear <= ctl_clear;
    end
  end

  ste_clock_gate u_port_gate (
    .clk(clk),
    .enable(in_valid),
    .scan_en(scan_en),
    .gated_clk(port_clk)
  );

  always_ff @(posedge port_clk) begin
    beat_q <= {in_ref, in_first, in_line, in_beat, in_data};
  end

  // input buffer
  assign push = valid_q & ~clear;
  assign pop = head_pop & ~clear;
  assign count_next = count + {3'd0, push} - {3'd0, pop};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
      in_ready <= 1'b0;
    end else if (clear) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
      in_ready <= 1'b1;
    end else begin
      write_pointer <= write_pointer + {2'd0, push};
      read_pointer <= read_pointer + {2'd0, pop};
      count <= count_next;
      in_ready <= count_next < 4'd4;
    end
  end

  for (genvar e = 0; e < DEPTH; e++) begin : g_entry
    logic entry_clk;

    ste_clock_gate u_gate (
      .clk(clk),
      .enable(push & (write_pointer == e[2:0])),
      .scan_en(scan_en),
      .gated_clk(entry_clk)
    );

    logic [BEAT_BITS-1:0] stored;

    always_ff @(posedge entry_clk) begin
      stored <= beat_q;
    end

    assign entry[e] = stored;
  end

  assign head = entry[read_pointer];
  assign head_valid = count != 4'd0;
  assign {head_ref, head_first, head_line, head_beat, head_data} = head;

endmodule
