module ste_fifo #(
  parameter int WIDTH = 8,
  parameter int DEPTH = 4,
  localparam int INDEX_WIDTH = $clog2(DEPTH),
  localparam int COUNT_WIDTH = $clog2(DEPTH + 1)
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,
  input  logic                   clear,
  input  logic                   push,
  input  logic [WIDTH-1:0]       push_data,
  input  logic                   pop,
  output logic [WIDTH-1:0]       pop_data,
  output logic [COUNT_WIDTH-1:0] count
);

  logic [INDEX_WIDTH-1:0]       write_index;
  logic [INDEX_WIDTH-1:0]       read_index;
  logic [DEPTH-1:0][WIDTH-1:0] rows;

  // storage rows
  for (genvar i = 0; i < DEPTH; i++) begin : g_row
    logic             row_clk;
    logic [WIDTH-1:0] row_q;

    ste_clock_gate u_row_gate (
      .clk,
      .enable(push && write_index == INDEX_WIDTH'(i)),
      .scan_en,
      .gated_clk(row_clk)
    );

    always_ff @(posedge row_clk) begin
      row_q <= push_data;
    end

    assign rows[i] = row_q;
  end

  assign pop_data = rows[read_index];

  // pointers and count
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_index <= '0;
      read_index <= '0;
      count <= '0;
    end else if (clear) begin
      write_index <= '0;
      read_index <= '0;
      count <= '0;
    end else begin
      if (push) begin
        write_index <= (write_index == INDEX_WIDTH'(DEPTH - 1)) ? '0 : write_index + 1'b1;
      end

      if (pop) begin
        read_index <= (read_index == INDEX_WIDTH'(DEPTH - 1)) ? '0 : read_index + 1'b1;
      end

      count <= count + COUNT_WIDTH'(push) - COUNT_WIDTH'(pop);
    end
  end

endmodule
