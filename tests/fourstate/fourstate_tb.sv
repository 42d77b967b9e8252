`timescale 1ns/1ps

module fourstate_tb;

  logic        clk = 1'b0;
  logic        hclk = 1'b0;
  logic        rst_n = 1'bx;
  logic        hresetn = 1'bx;
  logic        bf_valid = 1'b0;
  logic        bf_ready;
  logic [31:0] bf_data = 'x;
  logic [4:0]  bf_line = 'x;
  logic [7:0]  bf_frame = 'x;
  logic        res_valid;
  logic        res_ready = 1'b1;
  logic [31:0] res_data;
  logic        hsel = 1'b0;
  logic [11:0] haddr = 'x;
  logic [1:0]  htrans = 2'b00;
  logic        hwrite = 1'bx;
  logic [2:0]  hsize = 'x;
  logic [31:0] hwdata = 'x;
  logic        hready = 1'b1;
  logic        hreadyout;
  logic [31:0] hrdata;
  logic        hresp;
  logic        test_mode = 1'b0;
  logic        scan_en = 1'b0;
  logic [19:0] scan_in = '0;
  logic [19:0] scan_out;

  integer      beat = 0;
  integer      checked = 0;
  integer      unknown = 0;
  bit          skip_reset;

  lombok_ste dut (.*);

  always #4.3475 clk = !clk;
  always #10.0 hclk = !hclk;

  // control outputs once both resets have acted
  task automatic check_controls();
    if ($isunknown(bf_ready) || $isunknown(res_valid) || $isunknown(hreadyout) || $isunknown(hresp)) begin
      if (unknown < 10)
        $display("unknown control output at %0t: bf_ready %b res_valid %b hreadyout %b hresp %b",
                 $time, bf_ready, res_valid, hreadyout, hresp);
      unknown = unknown + 1;
    end
    checked = checked + 1;
  endtask

  // write CTRL.ENABLE with X on the unused bus bits
  task automatic write_enable(input logic value);
    @(posedge hclk);
    #1;
    hsel = 1'b1;
    htrans = 2'b10;
    hwrite = 1'b1;
    hsize = 3'b010;
    haddr = 12'h004;
    @(posedge hclk);
    #1;
    hsel = 1'b0;
    htrans = 2'b00;
    haddr = 'x;
    hwrite = 1'bx;
    hwdata = {31'bx, value};
    @(posedge hclk);
    #1;
    hwdata = 'x;
  endtask

  initial begin
    skip_reset = $test$plusargs("skip_reset");

    // resets from an unknown level, then asserted for their minimum lengths and more
    #3;
    if (!skip_reset) begin
      rst_n = 1'b0;
      hresetn = 1'b0;
    end
    #300;
    if (!skip_reset) begin
      rst_n = 1'b1;
      hresetn = 1'b1;
    end

    // let both synchronizers and the first handshakes finish
    repeat (40) @(posedge hclk);
    repeat (2000) begin
      @(negedge clk);
      check_controls();
    end

    // enable, then a reference frame with unknown samples
    write_enable(1'b1);
    bf_valid = 1'b1;
    bf_frame = 8'd0;
    bf_line = 5'd0;
    repeat (4000) begin
      @(posedge clk);
      if (bf_ready === 1'b1) begin
        beat = beat + 1;
        #0.5;
        bf_line = 5'(4 * (beat / 1024) + beat % 4);
      end
      @(negedge clk);
      check_controls();
    end
    bf_valid = 1'b0;
    write_enable(1'b0);
    repeat (500) begin
      @(negedge clk);
      check_controls();
    end

    if (unknown == 0 && checked > 6000)
      $display("FOURSTATE PASS: %0d samples of bf_ready, res_valid, hreadyout and hresp known", checked);
    else
      $display("FOURSTATE FAIL: %0d of %0d samples had an unknown control output", unknown, checked);
    $finish;
  end

endmodule
