module ste_center_server (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,
  input  logic              clear,

  input  logic [3:0]        ctr_req_valid,
  input  logic [3:0][2:0]   ctr_req_line,
  input  logic [3:0][4:0]   ctr_req_kernel,
  input  logic [3:0]        ctr_req_first,
  output logic [3:0]        ctr_rsp_valid,
  output logic [7:0]        ctr_rsp_center,

  input  logic              write_valid,
  output logic              write_ready,
  input  logic [4:0]        write_line,
  input  logic [4:0]        write_kernel,
  input  logic signed [7:0] write_center,

  output logic              table_enable,
  output logic              table_write,
  output logic [7:0]        table_addr,
  output logic [31:0]       table_wdata,
  output logic [31:0]       table_mask,
  input  logic [31:0]       table_rdata
);

  localparam int REQUEST_WIDTH = 3 + 5 + 1;
  localparam int WRITE_WIDTH = 8 + 2 + 8;
  localparam int WRITE_DEPTH = 4;

  logic [3:0]               request_valid_q;
  logic [REQUEST_WIDTH-1:0] request_q [4];
  logic [REQUEST_WIDTH-1:0] head_request [4];
  logic [3:0]               pending;
  logic [1:0]               last_engine;
  logic                     read;
  logic [1:0]               read_engine;
  logic [2:0]               read_line;
  logic [4:0]               read_kernel;
  logic                     read_first;

  logic                     write_push;
  logic                     write_pop;
  logic [2:0]               write_count;
  logic [7:0]               write_addr;
  logic [1:0]               write_byte;
  logic [7:0]               write_data;

  logic [1:0]               byte_q;
  logic [7:0]               center_q;
  logic                     access_valid;
  logic [1:0]               access_engine;
  logic                     access_first;
  logic                     data_valid;
  logic [1:0]               data_engine;
  logic                     data_first;
  logic [1:0]               data_byte;

  // request capture and per-engine queues
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request_valid_q <= 4'd0;
    end else begin
      request_valid_q <= ctr_req_valid;
    end
  end

  for (genvar e = 0; e < 4; e++) begin : g_engine
    logic [1:0] queue_count;

    always_ff @(posedge clk) begin
      request_q[e] <= {ctr_req_line[e], ctr_req_kernel[e], ctr_req_first[e]};
    end

    ste_fifo #(
      .WIDTH(REQUEST_WIDTH),
      .DEPTH(2)
    ) u_requests (
      .clk,
      .rst_n,
      .scan_en,
      .clear,
      .push(request_valid_q[e] && !clear),
      .push_data(request_q[e]),
      .pop(read && read_engine == 2'(e)),
      .pop_data(head_request[e]),
      .count(queue_count)
    );

    assign pending[e] = queue_count != 2'd0;
  end

  // reads first, round robin over engines
  always_comb begin
    read = 1'b0;
    read_engine = last_engine;
    for (int k = 1; k <= 4; k++) begin
      if (!read && pending[2'(last_engine + 2'(k))]) begin
        read = 1'b1;
        read_engine = 2'(last_engine + 2'(k));
      end
    end
  end

  assign {read_line, read_kernel, read_first} = head_request[read_engine];

  // table writes from the fit
  assign write_ready = write_count != 3'(WRITE_DEPTH);
  assign write_push = write_valid && write_ready && !clear;
  assign write_pop = !read && write_count != 3'd0;

  ste_fifo #(
    .WIDTH(WRITE_WIDTH),
    .DEPTH(WRITE_DEPTH)
  ) u_writes (
    .clk,
    .rst_n,
    .scan_en,
    .clear,
    .push(write_push),
    .push_data({write_line, write_kernel[4:2], write_kernel[1:0], write_center}),
    .pop(write_pop),
    .pop_data({write_addr, write_byte, write_data}),
    .count(write_count)
  );

  // table access
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      last_engine <= 2'd0;
      table_enable <= 1'b0;
      table_write <= 1'b0;
      table_addr <= 8'd0;
      byte_q <= 2'd0;
      center_q <= 8'd0;
      access_valid <= 1'b0;
      access_engine <= 2'd0;
      access_first <= 1'b0;
    end else begin
      access_valid <= read && !clear;
      access_engine <= read_engine;
      access_first <= read_first;
      if (read) begin
        last_engine <= read_engine;
        table_enable <= !read_first && !clear;
        table_write <= 1'b0;
        table_addr <= {read_line, read_engine, read_kernel[4:2]};
        byte_q <= read_kernel[1:0];
      end else if (write_pop) begin
        table_enable <= !clear;
        table_write <= 1'b1;
        table_addr <= write_addr;
        byte_q <= write_byte;
        center_q <= write_data;
      end else begin
        table_enable <= 1'b0;
      end
    end
  end

  assign table_wdata = {4{center_q}};
  assign table_mask = {{8{byte_q == 2'd3}}, {8{byte_q == 2'd2}}, {8{byte_q == 2'd1}}, {8{byte_q == 2'd0}}};

  // replies, taken straight from the macro output
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      data_valid <= 1'b0;
      data_engine <= 2'd0;
      data_first <= 1'b0;
      data_byte <= 2'd0;
      ctr_rsp_valid <= 4'd0;
      ctr_rsp_center <= 8'd0;
    end else begin
      data_valid <= access_valid && !clear;
      data_engine <= access_engine;
      data_first <= access_first;
      data_byte <= byte_q;
      ctr_rsp_valid <= {4{data_valid && !clear}} & (4'd1 << data_engine);
      if (data_valid) begin
        ctr_rsp_center <= data_first ? 8'd0 : table_rdata[8 * data_byte +: 8];
      end
    end
  end

endmodule
