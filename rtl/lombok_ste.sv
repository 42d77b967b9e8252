module lombok_ste
  import ste_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        hclk,
  input  logic        hresetn,

  input  logic        bf_valid,
  output logic        bf_ready,
  input  logic [31:0] bf_data,
  input  logic [4:0]  bf_line,
  input  logic [7:0]  bf_frame,

  output logic        res_valid,
  input  logic        res_ready,
  output logic [31:0] res_data,

  input  logic        hsel,
  input  logic [11:0] haddr,
  input  logic [1:0]  htrans,
  input  logic        hwrite,
  input  logic [2:0]  hsize,
  input  logic [31:0] hwdata,
  input  logic        hready,
  output logic        hreadyout,
  output logic [31:0] hrdata,
  output logic        hresp,

  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [19:0] scan_in,
  output logic [19:0] scan_out
);

  localparam int STATUS_WIDTH = 32 + 16 + 8 + 1 + 2;
  localparam int BEAT_WIDTH = 3 + 5 + 8 + 36 + 3 + 2 * 37 + 2 * 36;

  // one lag a cycle per pipe against a need of LANES / 4
  localparam int PIPES = (LANES == 3) ? 1 : 2;

  logic                    core_rst_n;
  logic                    fabric_rst_n;

  logic [3:0]              in_valid;
  logic [3:0]              in_ready;
  logic [3:0]              in_ref;
  logic [3:0]              in_first;
  logic [3:0][2:0]         in_line;
  logic [3:0][7:0]         in_beat;
  logic [3:0][31:0]        in_data;
  logic [3:0]              ctr_req_valid;
  logic [3:0][2:0]         ctr_req_line;
  logic [3:0][4:0]         ctr_req_kernel;
  logic [3:0]              ctr_req_first;
  logic [3:0]              ctr_rsp_valid;
  logic [7:0]              ctr_rsp_center;
  logic [3:0]              sum_valid;
  logic [3:0]              sum_ready;
  logic [3:0][2:0]         sum_line;
  logic [3:0][4:0]         sum_kernel;
  logic [3:0][2:0]         sum_pair;
  logic [3:0][7:0]         sum_center;
  logic [3:0][36:0]        sum_cross0;
  logic [3:0][35:0]        sum_energy0;
  logic [3:0][36:0]        sum_cross1;
  logic [3:0][35:0]        sum_energy1;
  logic [3:0][35:0]        sum_track_energy;
  logic [3:0]              ctl_clear;
  logic [3:0][3:0]         engine_scan_out;

  logic                    set_valid;
  logic                    set_enable;
  logic                    set_start;
  logic                    command;
  logic                    go_idle;
  logic                    go_armed;
  logic                    go_seeking;
  logic                    clear;
  logic [1:0]              ingress_state;
  logic                    ingress_idle_q;
  logic                    tag_error;
  logic                    frame_done;
  logic                    result_taken;
  logic                    core_ready;
  logic [7:0]              tag_errors;
  logic [15:0]             frames;
  logic [31:0]             estimates;

  logic                    enable;
  logic                    start_pending;
  logic                    control_loaded;
  logic                    control_acknowledged;
  logic                    control_held_start;
  logic [STATUS_WIDTH-1:0] status_fabric;

  logic [1:0]              column_valid;
  logic [1:0]              column_take;
  logic [1:0][BEAT_WIDTH:0] column_beat;

  logic                    sums_valid;
  logic                    sums_ready;
  logic                    sums_column;
  logic                    sums_row;
  logic [1:0]              sums_engine;
  logic [2:0]              sums_line;
  logic [4:0]              sums_kernel;
  logic [2:0]              sums_pair;
  logic [7:0]              sums_center;
  logic [36:0]             sums_cross0;
  logic [35:0]             sums_energy0;
  logic [36:0]             sums_cross1;
  logic [35:0]             sums_energy1;
  logic [35:0]             sums_track_energy;

  logic                    rho_valid;
  logic                    rho_ready;
  logic [1:0]              rho_engine;
  logic [2:0]              rho_line;
  logic [4:0]              rho_kernel;
  logic [3:0]              rho_position;
  logic signed [7:0]       rho_center;
  logic signed [PIPES-1:0][17:0] rho;
  logic [PIPES-1:0]        energy_zero;
  logic                    track_zero;

  logic                    result_valid;
  logic                    result_ready;
  logic [31:0]             result_data;
  logic                    write_valid;
  logic                    write_ready;
  logic [4:0]              write_line;
  logic [4:0]              write_kernel;
  logic signed [7:0]       write_center;

  logic                    table_enable;
  logic                    table_write;
  logic [7:0]              table_addr;
  logic [31:0]             table_wdata;
  logic [31:0]             table_mask;
  logic [31:0]             table_rdata;

  // resets
  ste_reset_sync u_core_reset_sync (
    .clk,
    .rst_n,
    .test_mode,
    .rst_sync_n(core_rst_n)
  );

  ste_reset_sync u_fabric_reset_sync (
    .clk(hclk),
    .rst_n(hresetn),
    .test_mode,
    .rst_sync_n(fabric_rst_n)
  );

  // fabric domain
  ste_register_file u_register_file (
    .hclk,
    .rst_n(fabric_rst_n),
    .hsel,
    .haddr,
    .htrans,
    .hwrite,
    .hsize,
    .hwdata,
    .hready,
    .hreadyout,
    .hrdata,
    .hresp,
    .enable,
    .start_pending,
    .control_loaded,
    .control_acknowledged,
    .control_held_start,
    .ingress_state(status_fabric[1:0]),
    .core_ready(status_fabric[2]),
    .tag_errors(status_fabric[10:3]),
    .frames(status_fabric[26:11]),
    .estimates(status_fabric[58:27])
  );

  // crossings
  ste_control_sync u_control_sync (
    .hclk,
    .fabric_rst_n,
    .enable,
    .start(start_pending),
    .loaded(control_loaded),
    .acknowledged(control_acknowledged),
    .held_start(control_held_start),
    .clk,
    .core_rst_n,
    .scan_en,
    .set_valid,
    .set_enable,
    .set_start
  );

  ste_status_sync #(
    .WIDTH(STATUS_WIDTH)
  ) u_status_sync (
    .clk,
    .core_rst_n,
    .scan_en,
    .status({estimates, frames, tag_errors, core_ready, ingress_state}),
    .hclk,
    .fabric_rst_n,
    .status_q(status_fabric)
  );

  // ensemble control
  ste_core_control u_core_control (
    .clk,
    .rst_n(core_rst_n),
    .set_valid,
    .set_enable,
    .set_start,
    .ingress_idle_q,
    .tag_error,
    .frame_done,
    .result_taken,
    .command,
    .go_idle,
    .go_armed,
    .go_seeking,
    .clear,
    .ctl_clear,
    .core_ready,
    .tag_errors,
    .frames,
    .estimates
  );

  // beamformer link
  ste_link_ingress u_link_ingress (
    .clk,
    .rst_n(core_rst_n),
    .scan_en,
    .test_mode,
    .bf_valid,
    .bf_ready,
    .bf_data,
    .bf_line,
    .bf_frame,
    .core_ready,
    .command,
    .go_idle,
    .go_armed,
    .go_seeking,
    .clear,
    .state(ingress_state),
    .idle(ingress_idle_q),
    .tag_error,
    .frame_done,
    .in_valid,
    .in_ready,
    .in_ref,
    .in_first,
    .in_line,
    .in_beat,
    .in_data
  );

  // tracking engines
  ste_engine u_engine0 (
    .clk,
    .rst_n,
    .test_mode,
    .scan_en,
    .scan_in(scan_in[3:0]),
    .scan_out(engine_scan_out[0]),
    .in_valid(in_valid[0]),
    .in_ready(in_ready[0]),
    .in_ref(in_ref[0]),
    .in_first(in_first[0]),
    .in_line(in_line[0]),
    .in_beat(in_beat[0]),
    .in_data(in_data[0]),
    .ctr_req_valid(ctr_req_valid[0]),
    .ctr_req_line(ctr_req_line[0]),
    .ctr_req_kernel(ctr_req_kernel[0]),
    .ctr_req_first(ctr_req_first[0]),
    .ctr_rsp_valid(ctr_rsp_valid[0]),
    .ctr_rsp_center,
    .sum_valid(sum_valid[0]),
    .sum_ready(sum_ready[0]),
    .sum_line(sum_line[0]),
    .sum_kernel(sum_kernel[0]),
    .sum_pair(sum_pair[0]),
    .sum_center(sum_center[0]),
    .sum_cross0(sum_cross0[0]),
    .sum_cross1(sum_cross1[0]),
    .sum_energy0(sum_energy0[0]),
    .sum_energy1(sum_energy1[0]),
    .sum_track_energy(sum_track_energy[0]),
    .ctl_clear(ctl_clear[0])
  );

  ste_engine u_engine1 (
    .clk,
    .rst_n,
    .test_mode,
    .scan_en,
    .scan_in(scan_in[7:4]),
    .scan_out(engine_scan_out[1]),
    .in_valid(in_valid[1]),
    .in_ready(in_ready[1]),
    .in_ref(in_ref[1]),
    .in_first(in_first[1]),
    .in_line(in_line[1]),
    .in_beat(in_beat[1]),
    .in_data(in_data[1]),
    .ctr_req_valid(ctr_req_valid[1]),
    .ctr_req_line(ctr_req_line[1]),
    .ctr_req_kernel(ctr_req_kernel[1]),
    .ctr_req_first(ctr_req_first[1]),
    .ctr_rsp_valid(ctr_rsp_valid[1]),
    .ctr_rsp_center,
    .sum_valid(sum_valid[1]),
    .sum_ready(sum_ready[1]),
    .sum_line(sum_line[1]),
    .sum_kernel(sum_kernel[1]),
    .sum_pair(sum_pair[1]),
    .sum_center(sum_center[1]),
    .sum_cross0(sum_cross0[1]),
    .sum_cross1(sum_cross1[1]),
    .sum_energy0(sum_energy0[1]),
    .sum_energy1(sum_energy1[1]),
    .sum_track_energy(sum_track_energy[1]),
    .ctl_clear(ctl_clear[1])
  );

  ste_engine u_engine2 (
    .clk,
    .rst_n,
    .test_mode,
    .scan_en,
    .scan_in(scan_in[11:8]),
    .scan_out(engine_scan_out[2]),
    .in_valid(in_valid[2]),
    .in_ready(in_ready[2]),
    .in_ref(in_ref[2]),
    .in_first(in_first[2]),
    .in_line(in_line[2]),
    .in_beat(in_beat[2]),
    .in_data(in_data[2]),
    .ctr_req_valid(ctr_req_valid[2]),
    .ctr_req_line(ctr_req_line[2]),
    .ctr_req_kernel(ctr_req_kernel[2]),
    .ctr_req_first(ctr_req_first[2]),
    .ctr_rsp_valid(ctr_rsp_valid[2]),
    .ctr_rsp_center,
    .sum_valid(sum_valid[2]),
    .sum_ready(sum_ready[2]),
    .sum_line(sum_line[2]),
    .sum_kernel(sum_kernel[2]),
    .sum_pair(sum_pair[2]),
    .sum_center(sum_center[2]),
    .sum_cross0(sum_cross0[2]),
    .sum_cross1(sum_cross1[2]),
    .sum_energy0(sum_energy0[2]),
    .sum_energy1(sum_energy1[2]),
    .sum_track_energy(sum_track_energy[2]),
    .ctl_clear(ctl_clear[2])
  );

  ste_engine u_engine3 (
    .clk,
    .rst_n,
    .test_mode,
    .scan_en,
    .scan_in(scan_in[15:12]),
    .scan_out(engine_scan_out[3]),
    .in_valid(in_valid[3]),
    .in_ready(in_ready[3]),
    .in_ref(in_ref[3]),
    .in_first(in_first[3]),
    .in_line(in_line[3]),
    .in_beat(in_beat[3]),
    .in_data(in_data[3]),
    .ctr_req_valid(ctr_req_valid[3]),
    .ctr_req_line(ctr_req_line[3]),
    .ctr_req_kernel(ctr_req_kernel[3]),
    .ctr_req_first(ctr_req_first[3]),
    .ctr_rsp_valid(ctr_rsp_valid[3]),
    .ctr_rsp_center,
    .sum_valid(sum_valid[3]),
    .sum_ready(sum_ready[3]),
    .sum_line(sum_line[3]),
    .sum_kernel(sum_kernel[3]),
    .sum_pair(sum_pair[3]),
    .sum_center(sum_center[3]),
    .sum_cross0(sum_cross0[3]),
    .sum_cross1(sum_cross1[3]),
    .sum_energy0(sum_energy0[3]),
    .sum_energy1(sum_energy1[3]),
    .sum_track_energy(sum_track_energy[3]),
    .ctl_clear(ctl_clear[3])
  );

  // the top's own chains 16 to 19 are stitched at scan insertion
  assign scan_out = {4'd0, engine_scan_out[3], engine_scan_out[2], engine_scan_out[1], engine_scan_out[0]};

  // lag sums to estimates, merged beside each column's pins and again in front of the normalizer
  ste_column_merge u_column_merge0 (
    .clk,
    .rst_n(core_rst_n),
    .scan_en,
    .clear,
    .sum_valid({sum_valid[2], sum_valid[0]}),
    .sum_ready({sum_ready[2], sum_ready[0]}),
    .sum_line({sum_line[2], sum_line[0]}),
    .sum_kernel({sum_kernel[2], sum_kernel[0]}),
    .sum_pair({sum_pair[2], sum_pair[0]}),
    .sum_center({sum_center[2], sum_center[0]}),
    .sum_cross0({sum_cross0[2], sum_cross0[0]}),
    .sum_energy0({sum_energy0[2], sum_energy0[0]}),
    .sum_cross1({sum_cross1[2], sum_cross1[0]}),
    .sum_energy1({sum_energy1[2], sum_energy1[0]}),
    .sum_track_energy({sum_track_energy[2], sum_track_energy[0]}),
    .out_valid(column_valid[0]),
    .out_ready(column_take[0]),
    .out_data(column_beat[0])
  );

  ste_column_merge u_column_merge1 (
    .clk,
    .rst_n(core_rst_n),
    .scan_en,
    .clear,
    .sum_valid({sum_valid[3], sum_valid[1]}),
    .sum_ready({sum_ready[3], sum_ready[1]}),
    .sum_line({sum_line[3], sum_line[1]}),
    .sum_kernel({sum_kernel[3], sum_kernel[1]}),
    .sum_pair({sum_pair[3], sum_pair[1]}),
    .sum_center({sum_center[3], sum_center[1]}),
    .sum_cross0({sum_cross0[3], sum_cross0[1]}),
    .sum_energy0({sum_energy0[3], sum_energy0[1]}),
    .sum_cross1({sum_cross1[3], sum_cross1[1]}),
    .sum_energy1({sum_energy1[3], sum_energy1[1]}),
    .sum_track_energy({sum_track_energy[3], sum_track_energy[1]}),
    .out_valid(column_valid[1]),
    .out_ready(column_take[1]),
    .out_data(column_beat[1])
  );

  ste_sum_merge #(
    .WIDTH(BEAT_WIDTH + 1)
  ) u_center_merge (
    .clk,
    .rst_n(core_rst_n),
    .scan_en,
    .clear,
    .in_valid(column_valid),
    .in_take(column_take),
    .in_data(column_beat),
    .out_valid(sums_valid),
    .out_ready(sums_ready),
    .out_data({sums_column, sums_row, sums_line, sums_kernel, sums_center, sums_track_energy, sums_pair,
               sums_cross0, sums_energy0, sums_cross1, sums_energy1})
  );

  assign sums_engine = {sums_row, sums_column};

  ste_normalizer #(
    .PIPES(PIPES)
  ) u_normalizer (
    .clk,
    .rst_n(core_rst_n),
    .clear,
    .scan_en,
    .in_valid(sums_valid),
    .in_ready(sums_ready),
    .in_engine(sums_engine),
    .in_line(sums_line),
    .in_kernel(sums_kernel),
    .in_pair(sums_pair),
    .in_center(sums_center),
    .in_cross0(sums_cross0),
    .in_energy0(sums_energy0),
    .in_cross1(sums_cross1),
    .in_energy1(sums_energy1),
    .in_track_energy(sums_track_energy),
    .out_valid(rho_valid),
    .out_ready(rho_ready),
    .out_engine(rho_engine),
    .out_line(rho_line),
    .out_kernel(rho_kernel),
    .out_position(rho_position),
    .out_center(rho_center),
    .out_rho(rho),
    .out_energy_zero(energy_zero),
    .out_track_zero(track_zero)
  );

  ste_peak_fit #(
    .PIPES(PIPES)
  ) u_peak_fit (
    .clk,
    .rst_n(core_rst_n),
    .clear,
    .scan_en,
    .in_valid(rho_valid),
    .in_ready(rho_ready),
    .in_engine(rho_engine),
    .in_line(rho_line),
    .in_kernel(rho_kernel),
    .in_position(rho_position),
    .in_center(rho_center),
    .in_rho(rho),
    .in_energy_zero(energy_zero),
    .in_track_zero(track_zero),
    .result_valid,
    .result_ready,
    .result_data,
    .write_valid,
    .write_ready,
    .write_line,
    .write_kernel,
    .write_center
  );

  // prior table
  ste_center_server u_center_server (
    .clk,
    .rst_n(core_rst_n),
    .scan_en,
    .clear,
    .ctr_req_valid,
    .ctr_req_line,
    .ctr_req_kernel,
    .ctr_req_first,
    .ctr_rsp_valid,
    .ctr_rsp_center,
    .write_valid,
    .write_ready,
    .write_line,
    .write_kernel,
    .write_center,
    .table_enable,
    .table_write,
    .table_addr,
    .table_wdata,
    .table_mask,
    .table_rdata
  );

  ste_sram_256x32 u_prior_table (
    .clk,
    .enable(table_enable),
    .write(table_write),
    .addr(table_addr),
    .wdata(table_wdata),
    .mask(table_mask),
    .rdata(table_rdata)
  );

  // results
  ste_result_egress u_result_egress (
    .clk,
    .rst_n(core_rst_n),
    .scan_en,
    .result_valid,
    .result_ready,
    .result_data,
    .res_valid,
    .res_ready,
    .res_data,
    .taken(result_taken)
  );

endmodule
