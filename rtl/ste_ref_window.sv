module ste_ref_window
  import ste_pkg::*;
(
  input  logic                 clk,
  input  logic                 scan_en,
  input  logic                 enable,
  input  logic                 load_valid,
  input  logic                 load_select,
  input  logic [1:0]           load_offset,
  input  logic                 load_zero,
  input  logic [127:0]         word,
  input  logic [LANES:0]       tap_select,
  output logic [LANES:0][15:0] taps
);

  // a word lands at TAIL + load_offset while both rows move two samples a cycle
  localparam int TAIL = LANES + 1;
  localparam int LENGTH = TAIL + 11;

  logic [7:0][15:0] samples;

  assign samples = load_zero ? '0 : word;

  for (genvar v = 0; v < 2; v++) begin : g_row
    logic [LENGTH-1:0][15:0] row;
    logic        row_clk;
    logic        row_load;

    assign row_load = load_valid & (load_select == v[0]);

    ste_clock_gate u_gate (
      .clk(clk),
      .enable(enable),
      .scan_en(scan_en),
      .gated_clk(row_clk)
    );

    for (genvar x = 0; x < LENGTH; x++) begin : g_entry
      logic [3:0]       hit;
      logic [3:0][15:0] source;
      logic [15:0]      shifted;
      logic [15:0]      next;

      if (x + 2 < LENGTH) begin : g_shift
        assign shifted = row[x+2];
      end else begin : g_end
        assign shifted = '0;
      end

      for (genvar q = 0; q < 4; q++) begin : g_offset
        if (x - TAIL - q >= 0 && x - TAIL - q < 8) begin : g_source
          assign hit[q] = row_load & (load_offset == q[1:0]);
          assign source[q] = samples[x-TAIL-q];
        end else begin : g_none
          assign hit[q] = 1'b0;
          assign source[q] = '0;
        end
      end

      // at most one offset hits
      assign next = ({16{~|hit}} & shifted)
                  | ({16{hit[0]}} & source[0])
                  | ({16{hit[1]}} & source[1])
                  | ({16{hit[2]}} & source[2])
                  | ({16{hit[3]}} & source[3]);

      always_ff @(posedge row_clk) begin
        row[x] <= next;
      end
    end
  end

  // lane taps from the row of the running pass, each with its own copy of the select
  for (genvar k = 0; k <= LANES; k++) begin : g_tap
    assign taps[k] = tap_select[k] ? g_row[1].row[k] : g_row[0].row[k];
  end

endmodule
