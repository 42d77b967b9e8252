module ste_sum_merge #(
  parameter int WIDTH = 8
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,
  input  logic                  clear,

  input  logic [1:0]            in_valid,
  output logic [1:0]            in_take,
  input  logic [1:0][WIDTH-1:0] in_data,

  output logic                  out_valid,
  input  logic                  out_ready,
  output logic [WIDTH:0]        out_data
);

  logic           last_q;
  logic           select;
  logic           push;
  logic           main_free;
  logic [WIDTH:0] chosen;
  logic           skid_valid;
  logic [WIDTH:0] skid_data;
  logic           main_clk;
  logic           skid_clk;

  // inputs in turn
  assign select = (in_valid[0] && in_valid[1]) ? !last_q : in_valid[1];
  assign chosen = {select, in_data[select]};

  // the registered ready is an empty skid entry, so out_ready only reaches this stage's own flops
  assign push = !skid_valid && in_valid != 2'b00;
  assign in_take[0] = push && !select;
  assign in_take[1] = push && select;
  assign main_free = !out_valid || out_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      skid_valid <= 1'b0;
      last_q <= 1'b1;
    end else if (clear) begin
      out_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else begin
      if (main_free) begin
        out_valid <= skid_valid || push;
        skid_valid <= 1'b0;
      end else if (push) begin
        skid_valid <= 1'b1;
      end

      if (push) begin
        last_q <= select;
      end
    end
  end

  // two entries
  ste_clock_gate u_main_gate (
    .clk,
    .enable(main_free && (skid_valid || push)),
    .scan_en,
    .gated_clk(main_clk)
  );

  always_ff @(posedge main_clk) begin
    out_data <= skid_valid ? skid_data : chosen;
  end

  ste_clock_gate u_skid_gate (
    .clk,
    .enable(push && !main_free),
    .scan_en,
    .gated_clk(skid_clk)
  );

  always_ff @(posedge skid_clk) begin
    skid_data <= chosen;
  end

  // fairness
  for (genvar i = 0; i < 2; i++) begin : g_fairness
    logic [1:0] passed;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        passed <= '0;
      end else if (clear || !in_valid[i] || in_take[i]) begin
        passed <= '0;
      end else if (in_take[1 - i]) begin
        passed <= passed + 2'd1;
      end
    end

    // no engine with a beat waiting is passed over more than three times
    // judged only out of reset, since a netlist simulation starts from random flops
    always @(posedge clk) begin
      if (rst_n && !clear && in_valid[i] && in_take[1 - i]) begin
        assert (passed != 2'd3);
      end
    end
  end

endmodule
