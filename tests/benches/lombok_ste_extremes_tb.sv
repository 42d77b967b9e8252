`timescale 1ns / 1ps

module lombok_ste_extremes_tb;

  localparam int MAX_SOURCES = 4;
  localparam int MAX_FRAMES = 32;
  localparam int MAX_TRACKING = 31;
  localparam int LINES = 32;
  localparam int SAMPLES = 512;
  localparam int BEATS_PER_FRAME = 8192;
  localparam int SAMPLES_PER_FRAME = 16384;
  localparam int WORDS_PER_LINE = 32;
  localparam int WORDS_PER_FRAME = 1024;

  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_CTRL = 12'h004;
  localparam logic [11:0] ADDR_STATUS = 12'h008;
  localparam logic [11:0] ADDR_ESTIMATES = 12'h00C;

  localparam logic [1:0] TRANS_IDLE = 2'd0;
  localparam logic [1:0] TRANS_NONSEQ = 2'd2;
  localparam logic [2:0] SIZE_WORD = 3'd2;

  localparam int STATE_IDLE = 0;
  localparam int STATE_ARMED = 1;
  localparam int STATE_RUNNING = 3;

  localparam real HCLK_HALF_NS = 10.0;
  localparam int QUIET_LIMIT = 25000;

  // a tracking frame takes 16,384 cycles at 3 lanes and 12,288 at 4, so this leaves a fifth to spare at 3
  localparam int FRAME_CYCLES_LIMIT = 20000;

  // clocks

  real period_ns = 8.695;

  logic clk = 1'b0;
  logic hclk = 1'b0;
  logic rst_n = 1'b0;
  logic hresetn = 1'b0;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      #(period_ns / 2.0);
      clk = ~clk;
    end
  end

  initial begin
    #3.3;
    forever begin
      hclk = 1'b1;
      #(HCLK_HALF_NS);
      hclk = 1'b0;
      #(HCLK_HALF_NS);
    end
  end

  longint clk_cycle = 0;
  always @(posedge clk) clk_cycle <= clk_cycle + 1;

  // design

  logic bf_valid = 1'b0;
  logic bf_ready;
  logic [31:0] bf_data = '0;
  logic [4:0] bf_line = '0;
  logic [7:0] bf_frame = '0;
  logic res_valid;
  logic res_ready = 1'b0;
  logic [31:0] res_data;
  logic hsel = 1'b0;
  logic [11:0] haddr = '0;
  logic [1:0] htrans = TRANS_IDLE;
  logic hwrite = 1'b0;
  logic [2:0] hsize = SIZE_WORD;
  logic [31:0] hwdata = '0;
  logic hready;
  logic hreadyout;
  logic [31:0] hrdata;
  logic hresp;
  logic [19:0] scan_out;

  // the block is the only slave, so its own hreadyout closes every transfer
  assign hready = hreadyout;

  lombok_ste dut (
    .clk(clk),
    .rst_n(rst_n),
    .hclk(hclk),
    .hresetn(hresetn),
    .bf_valid(bf_valid),
    .bf_ready(bf_ready),
    .bf_data(bf_data),
    .bf_line(bf_line),
    .bf_frame(bf_frame),
    .res_valid(res_valid),
    .res_ready(res_ready),
    .res_data(res_data),
    .hsel(hsel),
    .haddr(haddr),
    .htrans(htrans),
    .hwrite(hwrite),
    .hsize(hsize),
    .hwdata(hwdata),
    .hready(hready),
    .hreadyout(hreadyout),
    .hrdata(hrdata),
    .hresp(hresp),
    .test_mode(1'b0),
    .scan_en(1'b0),
    .scan_in(20'd0),
    .scan_out(scan_out)
  );

  // random numbers

  logic [31:0] random_state = 32'h6a09_e667;

  function automatic logic [31:0] random_word();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

  function automatic int random_range(int low, int high);
    return low + int'(random_word() % 32'(high - low + 1));
  endfunction

  // verdict

  int error_count = 0;
  string first_error = "";
  string test_name = "centers";

  task automatic finish_run();
    $display("FIGURE cycles %0d", clk_cycle);
    if (error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d failed checks in %s, first: %s", error_count, test_name, first_error);
    end
    $finish;
  endtask

  task automatic fail(string reason);
    error_count++;
    if (error_count == 1) first_error = reason;
    if (error_count <= 20) begin
      $display("check failed at %0.3f ns, clk cycle %0d: %s", $realtime, clk_cycle, reason);
    end
    if (error_count >= 20) finish_run();
  endtask

  function automatic string word_text(logic [31:0] word);
    return $sformatf("%08h (displacement %0d, correlation %0d, line %0d, flags %03b)",
                     word, $signed(word[31:16]), word[15:8], word[7:3], word[2:0]);
  endfunction

  // case files

  logic [15:0] case_samples [MAX_SOURCES * SAMPLES_PER_FRAME];
  logic [31:0] case_plan [MAX_FRAMES * LINES];
  logic [7:0] case_tags [MAX_FRAMES];
  logic [31:0] case_expected [MAX_TRACKING * WORDS_PER_FRAME];
  logic [31:0] case_meta [4];
  int case_frames = 0;
  int case_tracking = 0;
  int case_sources = 0;

  task automatic require_file(string path);
    int handle;
    handle = $fopen(path, "r");
    if (handle == 0) begin
      fail({"cannot open ", path});
      finish_run();
    end
    $fclose(handle);
  endtask

  task automatic load_case(string name);
    string folder;
    int tracking;
    folder = {"tests/cases/", name, "/"};
    require_file({folder, "frames.hex"});
    require_file({folder, "plan.hex"});
    require_file({folder, "tags.hex"});
    require_file({folder, "expected.hex"});
    require_file({folder, "meta.hex"});
    $readmemh({folder, "meta.hex"}, case_meta);
    case_frames = int'(case_meta[0]);
    case_tracking = int'(case_meta[1]);
    case_sources = int'(case_meta[3]);
    if (case_frames < 2 || case_frames > MAX_FRAMES || case_tracking < 1 || case_tracking > MAX_TRACKING ||
        case_sources < 1 || case_sources > MAX_SOURCES || case_meta[2] != 32'd1) begin
      fail($sformatf("case %s: %0d frames, %0d tracking, %0d ensembles and %0d source frames do not fit the bench",
                     name, case_frames, case_tracking, case_meta[2], case_sources));
      finish_run();
    end
    $readmemh({folder, "frames.hex"}, case_samples);
    $readmemh({folder, "plan.hex"}, case_plan);
    $readmemh({folder, "tags.hex"}, case_tags);
    $readmemh({folder, "expected.hex"}, case_expected);

    // one ensemble, its reference frame first
    tracking = 0;
    for (int frame = 0; frame < case_frames; frame++) begin
      if (case_tags[frame] != 8'd0) tracking++;
      if ((frame == 0) != (case_tags[frame] == 8'd0)) begin
        fail($sformatf("case %s: frame %0d has tag %02h", name, frame, case_tags[frame]));
      end
      for (int line = 0; line < LINES; line++) begin
        if (case_plan[frame * LINES + line][31:16] >= 16'(case_sources)) begin
          fail($sformatf("case %s: frame %0d line %0d names source frame %0d of %0d", name, frame, line,
                         case_plan[frame * LINES + line][31:16], case_sources));
        end
      end
    end
    if (tracking != case_tracking) fail($sformatf("case %s: %0d tracking tags, meta.hex says %0d", name, tracking, case_tracking));
    if (error_count != 0) finish_run();
    $display("case %s: %0d frames from %0d source frames, %0d tracking", name, case_frames, case_sources, case_tracking);
  endtask

  // sample of a frame, from its source frame advanced by the line's shift, zero past either end
  function automatic logic [15:0] frame_sample(int frame, int line, int index);
    logic [31:0] entry;
    int position;
    entry = case_plan[frame * LINES + line];
    position = index + int'($signed(entry[15:0]));
    if (position < 0 || position >= SAMPLES) return '0;
    return case_samples[int'(entry[23:16]) * SAMPLES_PER_FRAME + line * SAMPLES + position];
  endfunction

  // beamformer link

  longint beats_taken = 0;
  longint link_stalls = 0;

  // call at a falling clk edge
  task automatic send_beat(logic [31:0] data, logic [4:0] line, logic [7:0] tag);
    logic ready;
    bf_valid = 1'b1;
    bf_data = data;
    bf_line = line;
    bf_frame = tag;
    forever begin
      ready = bf_ready;
      @(negedge clk);
      if (ready === 1'b1) break;
      link_stalls++;
    end
    beats_taken++;
    bf_valid = 1'b0;
    bf_data = random_word();
  endtask

  // beat n carries line 4 (n div 1024) + n mod 4 and samples 2b and 2b + 1, b = (n div 4) mod 256
  task automatic stream_frame(int frame);
    for (int beat = 0; beat < BEATS_PER_FRAME; beat++) begin
      int line;
      int sample;
      line = 4 * (beat / 1024) + beat % 4;
      sample = 2 * ((beat / 4) % 256);
      send_beat({frame_sample(frame, line, sample + 1), frame_sample(frame, line, sample)}, 5'(line), case_tags[frame]);
    end
  endtask

  // results

  bit forbid_results = 1'b1;
  bit random_ready = 1'b0;
  int ready_hold_left = 0;
  logic ready_hold_value = 1'b1;
  logic result_offered = 1'b0;
  logic [31:0] result_seen = '0;
  logic checks_armed = 1'b0;

  int line_position [LINES];
  longint words_total = 0;
  longint words_checked = 0;

  task automatic take_word(logic [31:0] word);
    int line;
    int position;
    logic [31:0] expected;
    line = int'(word[7:3]);
    words_total++;
    position = line_position[line];
    if (forbid_results) begin
      fail($sformatf("result word %s during the reference frame", word_text(word)));
    end else if (position >= case_tracking * WORDS_PER_LINE) begin
      fail($sformatf("line %0d: extra result word %s after all %0d expected", line, word_text(word), position));
    end else begin
      expected = case_expected[(line * case_tracking + position / WORDS_PER_LINE) * WORDS_PER_LINE + position % WORDS_PER_LINE];
      if (word !== expected) begin
        fail($sformatf("line %0d tracking frame %0d kernel %0d: expected %s, got %s", line,
                       position / WORDS_PER_LINE, position % WORDS_PER_LINE, word_text(expected), word_text(word)));
      end
      line_position[line] = position + 1;
      words_checked++;
    end
  endtask

  // long holds fill the sum path back into the engines, short ones move its phase
  function automatic logic next_result_ready();
    int draw;
    if (!random_ready) return 1'b1;
    if (ready_hold_left > 0) begin
      ready_hold_left--;
      return ready_hold_value;
    end
    draw = int'(random_word() % 10000);
    if (draw < 4) begin
      ready_hold_left = random_range(100, 900);
      ready_hold_value = 1'b0;
    end else if (draw < 3000) begin
      ready_hold_left = random_range(0, 4);
      ready_hold_value = random_word() % 3 != 0;
    end else begin
      ready_hold_value = 1'b1;
    end
    return ready_hold_value;
  endfunction

  // the word on res_data was taken at the last rising edge if it was offered with res_ready high
  always @(negedge clk) begin
    if (result_offered && res_ready) take_word(result_seen);
    if (result_offered && !res_ready && (res_valid !== 1'b1 || res_data !== result_seen)) begin
      fail($sformatf("result word %08h withdrawn or changed to %08h before it was taken", result_seen, res_data));
    end
    result_offered = checks_armed && rst_n && res_valid === 1'b1;
    result_seen = res_data;
    res_ready = next_result_ready();
  end

  // register port, one transfer at a time; the slave's outputs are stable from the falling edge

  task automatic ahb_transfer(logic write, logic [11:0] address, logic [31:0] wdata, output logic [31:0] rdata);
    logic ready;
    @(negedge hclk);
    hsel = 1'b1;
    htrans = TRANS_NONSEQ;
    hwrite = write;
    hsize = SIZE_WORD;
    haddr = address;
    forever begin
      #1 ready = hready;
      @(posedge hclk);
      if (ready === 1'b1) break;
      @(negedge hclk);
    end

    @(negedge hclk);
    hsel = 1'b0;
    htrans = TRANS_IDLE;
    hwdata = write ? wdata : 32'hffff_ffff;
    forever begin
      #1 ready = hready;
      rdata = hrdata;
      @(posedge hclk);
      if (ready === 1'b1) break;
      @(negedge hclk);
    end
    if (hresp !== 1'b0) fail($sformatf("hresp is %b for a transfer to %03h", hresp, address));
  endtask

  task automatic register_write(logic [11:0] address, logic [31:0] data);
    logic [31:0] unused;
    ahb_transfer(1'b1, address, data, unused);
  endtask

  task automatic register_read(logic [11:0] address, output logic [31:0] data);
    ahb_transfer(1'b0, address, '0, data);
  endtask

  function automatic string status_text(logic [31:0] status);
    return $sformatf("%08h (state %0d, core ready %b, tag errors %0d, frames %0d)",
                     status, status[1:0], status[2], status[15:8], status[31:16]);
  endfunction

  // STATUS lags the core by a handshake, so the state must be seen twice with a pause between
  task automatic wait_core_state(int state, string what);
    logic [31:0] status;
    logic [31:0] control;
    bit seen;
    seen = 0;
    for (int poll = 0; poll < 40; poll++) begin
      register_read(ADDR_STATUS, status);
      register_read(ADDR_CTRL, control);
      if (status[2] && status[1:0] == 2'(state) && !control[1]) begin
        if (seen) return;
        seen = 1;
        repeat (12) @(negedge hclk);
      end else begin
        seen = 0;
      end
    end
    fail($sformatf("%s: STATUS stays %s, CTRL %08h, state %0d awaited", what, status_text(status), control, state));
    finish_run();
  endtask

  int lanes = 0;

  task automatic check_id();
    logic [31:0] id;
    register_read(ADDR_ID, id);
    if (id[31:8] !== 24'h535445 || id[7:4] !== 4'd1 || !(id[3:0] == 4'd3 || id[3:0] == 4'd4 || id[3:0] == 4'd6)) begin
      fail($sformatf("ID reads %08h", id));
      finish_run();
    end
    lanes = int'(id[3:0]);
  endtask

  task automatic reset_block();
    rst_n = 1'b0;
    hresetn = 1'b0;
    repeat (3) @(negedge clk);
    checks_armed = 1'b1;
    repeat (4) @(negedge hclk);
    #1;
    hresetn = 1'b1;
    repeat (24) @(negedge clk);
    #1;
    rst_n = 1'b1;
    repeat (4) @(negedge hclk);
  endtask

  task automatic enable_core();
    logic [31:0] status;
    wait_core_state(STATE_IDLE, "after reset");
    register_write(ADDR_CTRL, 32'h1);
    wait_core_state(STATE_ARMED, "start");
    register_read(ADDR_STATUS, status);
    if (status[31:8] !== '0) fail($sformatf("counters not cleared by the start: STATUS %s", status_text(status)));
  endtask

  // every line's words, frame after frame
  task automatic wait_results();
    longint last_total;
    longint last_change;
    bit complete;
    last_total = words_total;
    last_change = clk_cycle;
    forever begin
      complete = 1;
      foreach (line_position[line]) if (line_position[line] < case_tracking * WORDS_PER_LINE) complete = 0;
      if (complete) break;
      @(negedge clk);
      if (words_total != last_total) begin
        last_total = words_total;
        last_change = clk_cycle;
      end else if (clk_cycle - last_change > QUIET_LIMIT) begin
        string counts;
        counts = "";
        foreach (line_position[line]) counts = {counts, $sformatf(" %0d", line_position[line])};
        fail($sformatf("no result word for %0d cycles; words per line:%s; %0d beats taken", QUIET_LIMIT, counts, beats_taken));
        finish_run();
      end
    end
    repeat (300) @(negedge clk);
  endtask

  task automatic check_counters();
    logic [31:0] status;
    logic [31:0] estimates;
    for (int poll = 0; poll < 20; poll++) begin
      register_read(ADDR_ESTIMATES, estimates);
      if (estimates == 32'(words_total)) break;
    end
    if (estimates !== 32'(words_total)) fail($sformatf("ESTIMATES reads %0d, %0d words were delivered", estimates, words_total));
    register_read(ADDR_STATUS, status);
    if (status[1:0] != 2'(STATE_RUNNING) || !status[2] || status[15:8] != 8'd0 || status[31:16] != 16'(case_frames)) begin
      fail($sformatf("STATUS %s, expected running with %0d frames and no tag error", status_text(status), case_frames));
    end
  endtask

  // runs

  longint watchdog_limit = 0;

  task automatic run_case(string name);
    load_case(name);
    watchdog_limit = 40000 + longint'(FRAME_CYCLES_LIMIT) * case_frames;
    fork
      begin
        wait (clk_cycle >= watchdog_limit);
        fail($sformatf("watchdog: %0d clk cycles for %0d frames", watchdog_limit, case_frames));
        finish_run();
      end
    join_none

    reset_block();
    check_id();
    enable_core();
    foreach (line_position[line]) line_position[line] = 0;
    @(negedge clk);
    for (int frame = 0; frame < case_frames; frame++) begin
      forbid_results = frame == 0;
      stream_frame(frame);
    end
    wait_results();
    check_counters();
    if (words_checked != case_tracking * WORDS_PER_FRAME) begin
      fail($sformatf("%0d words checked, expected %0d", words_checked, case_tracking * WORDS_PER_FRAME));
    end
    $display("%s: %0d tracking frames at %0d lanes, %0d words checked, link stalled %0d cycles",
             name, case_tracking, lanes, words_checked, link_stalls);
  endtask

  // run selection

  initial begin
    int seed;
    string name;
    if (!$value$plusargs("test=%s", test_name)) test_name = "centers";
    if ($value$plusargs("seed=%d", seed)) random_state = 32'(seed) * 32'h9e37_79b9 + 32'h1;
    random_ready = $test$plusargs("stalls");
    foreach (line_position[line]) line_position[line] = 0;

    // an if chain, since Icarus cannot compare strings in a case statement
    if (test_name == "centers") begin
      if (!$value$plusargs("case=%s", name)) name = "centers";
      run_case(name);
    end else if (test_name == "centers_inside") begin
      run_case("centers_inside");
    end else if (test_name == "full_scale") begin
      run_case("full_scale");
    end else begin
      fail({"unknown test ", test_name});
    end
    finish_run();
  end

endmodule
