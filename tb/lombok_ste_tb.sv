`timescale 1ns / 1ps

module lombok_ste_tb;

  localparam int MAX_FRAMES = 8;
  localparam int MAX_TRACKING = 6;
  localparam int LINES = 32;
  localparam int BEATS_PER_FRAME = 8192;
  localparam int SAMPLES_PER_FRAME = 16384;
  localparam int WORDS_PER_LINE = 32;
  localparam int WORDS_PER_FRAME = 1024;

  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_CTRL = 12'h004;
  localparam logic [11:0] ADDR_STATUS = 12'h008;
  localparam logic [11:0] ADDR_ESTIMATES = 12'h00C;

  localparam logic [1:0] TRANS_IDLE = 2'd0;
  localparam logic [1:0] TRANS_BUSY = 2'd1;
  localparam logic [1:0] TRANS_NONSEQ = 2'd2;
  localparam logic [1:0] TRANS_SEQ = 2'd3;

  localparam logic [2:0] SIZE_BYTE = 3'd0;
  localparam logic [2:0] SIZE_HALF = 3'd1;
  localparam logic [2:0] SIZE_WORD = 3'd2;

  localparam int STATE_SEEKING = 2;
  localparam int STATE_RUNNING = 3;

  localparam logic [3:0] IN_IDLE = 4'b0001;
  localparam logic [3:0] IN_ARMED = 4'b0010;
  localparam logic [3:0] IN_SEEKING = 4'b0100;
  localparam logic [3:0] IN_RUNNING = 4'b1000;

  localparam int MODE_CHECK = 0;
  localparam int MODE_DRAIN = 1;
  localparam int MODE_FORBID = 2;

  localparam int READY_ALWAYS = 0;
  localparam int READY_RANDOM = 1;
  localparam int READY_HELD = 2;
  localparam int READY_CADENCE = 3;

  localparam real HCLK_HALF_NS = 10.0;
  localparam int CONTROL_LATENCY_LIMIT = 24;
  localparam int RELEASE_QUIET_EDGES = 4;
  localparam int DISCARD_BEATS = 1024;

  // the first quarter of a tracking frame completes lines 0 to 7, two on each engine
  localparam int OPENING_BEATS = 2048;
  localparam int OPENING_LINES = 8;

  // clocks

  real period_ns = 8.695;
  real hclk_stretch_ns = 0.0;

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

  // a stretched low phase moves hclk against clk between reset trials
  initial begin
    #3.3;
    forever begin
      hclk = 1'b1;
      #(HCLK_HALF_NS);
      hclk = 1'b0;
      #(HCLK_HALF_NS + hclk_stretch_ns);
      hclk_stretch_ns = 0.0;
    end
  end

  longint clk_cycle = 0;
  always @(posedge clk) clk_cycle <= clk_cycle + 1;

  longint hclk_cycle = 0;
  always @(posedge hclk) hclk_cycle <= hclk_cycle + 1;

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
  logic test_mode = 1'b0;

  logic other_slave_phase = 1'b0;
  logic other_slave_ready = 1'b1;
  assign hready = other_slave_phase ? other_slave_ready : hreadyout;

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
    .test_mode(test_mode),
    .scan_en(1'b0),
    .scan_in(20'd0),
    .scan_out(scan_out)
  );

  // random numbers

  logic [31:0] random_state = 32'h2545_f491;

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
  string test_name = "workload";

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

  logic [15:0] case_samples [MAX_FRAMES * SAMPLES_PER_FRAME];
  logic [7:0] case_tags [MAX_FRAMES];
  logic [31:0] case_expected [MAX_TRACKING * WORDS_PER_FRAME];
  logic [31:0] case_meta [4];
  int case_frames = 0;
  int case_tracking = 0;
  int case_ensembles = 0;
  int first_tracking_frame = 1;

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
    int references;
    int tracking;
    folder = {"tests/cases/", name, "/"};
    require_file({folder, "frames.hex"});
    require_file({folder, "tags.hex"});
    require_file({folder, "expected.hex"});
    require_file({folder, "meta.hex"});
    $readmemh({folder, "meta.hex"}, case_meta);
    case_frames = int'(case_meta[0]);
    case_tracking = int'(case_meta[1]);
    case_ensembles = int'(case_meta[2]);
    if (case_frames < 1 || case_frames > MAX_FRAMES || case_tracking < 1 || case_tracking > MAX_TRACKING) begin
      fail($sformatf("case %s: %0d frames and %0d tracking frames are beyond the bench's arrays", name, case_frames, case_tracking));
      finish_run();
    end
    $readmemh({folder, "frames.hex"}, case_samples);
    $readmemh({folder, "tags.hex"}, case_tags);
    $readmemh({folder, "expected.hex"}, case_expected);

    references = 0;
    tracking = 0;
    first_tracking_frame = -1;
    for (int frame = 0; frame < case_frames; frame++) begin
      if (case_tags[frame] == 8'd0) begin
        references++;
      end else begin
        tracking++;
        if (first_tracking_frame < 0) first_tracking_frame = frame;
      end
    end
    if (case_tags[0] != 8'd0 || references != case_ensembles || tracking != case_tracking) begin
      fail($sformatf("case %s: tags give %0d references and %0d tracking frames, meta.hex says %0d and %0d",
                     name, references, tracking, case_ensembles, case_tracking));
      finish_run();
    end
    $display("case %s: %0d frames, %0d tracking, %0d ensembles", name, case_frames, case_tracking, case_ensembles);
  endtask

  // beamformer link

  int result_mode = MODE_CHECK;
  longint beats_taken = 0;
  longint link_stalls = 0;
  int link_stall_run = 0;
  int link_stall_longest = 0;
  logic link_reset_seen = 1'b0;

  always @(negedge rst_n) link_reset_seen = 1'b1;

  function automatic int link_gap();
    int draw;
    if (test_name != "stalls" && !$test$plusargs("link_gaps")) return 0;
    draw = int'(random_word() % 10000);
    if (draw < 3) return random_range(100, 800);
    if (draw < 1000) return random_range(1, 6);
    return 0;
  endfunction

  // call at a falling clk edge
  task automatic link_idle(int cycles);
    repeat (cycles) begin
      bf_valid = 1'b0;
      bf_data = random_word();
      bf_line = 5'(random_word());
      bf_frame = 8'(random_word());
      @(negedge clk);
    end
  endtask

  // call at a falling clk edge
  task automatic send_beat(logic [31:0] data, logic [4:0] line, logic [7:0] tag);
    logic ready;
    link_idle(link_gap());

    bf_valid = 1'b1;
    bf_data = data;
    bf_line = line;
    bf_frame = tag;
    forever begin
      ready = bf_ready;
      link_reset_seen = 1'b0;
      @(negedge clk);
      if (ready === 1'b1 && !link_reset_seen) break;
      link_stalls++;
      link_stall_run++;
      if (link_stall_run > link_stall_longest) link_stall_longest = link_stall_run;
    end
    link_stall_run = 0;
    beats_taken++;
    bf_valid = 1'b0;
  endtask

  function automatic int beat_line(int beat);
    return 4 * (beat / 1024) + beat % 4;
  endfunction

  task automatic send_case_beat(int frame, int beat, logic [4:0] line_flip = '0, logic [7:0] tag_flip = '0);
    int line;
    int base;
    line = beat_line(beat);
    base = frame * SAMPLES_PER_FRAME + line * 512 + 2 * ((beat / 4) % 256);
    send_beat({case_samples[base + 1], case_samples[base]}, 5'(line) ^ line_flip, case_tags[frame] ^ tag_flip);
  endtask

  task automatic stream_frame(int frame, int first_beat = 0, int last_beat = BEATS_PER_FRAME - 1);
    for (int beat = first_beat; beat <= last_beat; beat++) send_case_beat(frame, beat);
  endtask

  task automatic stream_case();
    @(negedge clk);
    for (int frame = 0; frame < case_frames; frame++) begin
      if (frame == first_tracking_frame) result_mode = MODE_CHECK;
      stream_frame(frame);
    end
  endtask

  task automatic stream_case_opening();
    @(negedge clk);
    for (int frame = 0; frame < first_tracking_frame; frame++) stream_frame(frame);
    result_mode = MODE_CHECK;
    stream_frame(first_tracking_frame, 0, OPENING_BEATS - 1);
  endtask

  // results

  int ready_mode = READY_ALWAYS;
  int ready_cadence_wait = 0;
  int ready_hold_left = 0;
  logic ready_hold_value = 1'b1;
  logic result_offered = 1'b0;
  logic [31:0] result_seen = '0;
  logic result_reset_seen = 1'b0;
  logic checks_armed = 1'b0;

  int line_position [LINES];
  longint words_total = 0;
  longint words_checked = 0;
  longint words_drained = 0;
  longint engine_first [4];
  longint engine_last [4];
  longint engine_count [4];

  always @(negedge rst_n) result_reset_seen = 1'b1;

  task automatic clear_results();
    foreach (line_position[line]) line_position[line] = 0;
    foreach (engine_count[engine]) begin
      engine_first[engine] = 0;
      engine_last[engine] = 0;
      engine_count[engine] = 0;
    end
  endtask

  task automatic take_word(logic [31:0] word);
    int line;
    int position;
    int frame;
    int kernel;
    logic [31:0] expected;
    line = int'(word[7:3]);
    words_total++;
    if (result_mode == MODE_FORBID) begin
      fail($sformatf("result word %s delivered where no word may appear", word_text(word)));
    end else if (result_mode == MODE_DRAIN) begin
      words_drained++;
    end else begin
      position = line_position[line];
      if (position >= case_tracking * WORDS_PER_LINE) begin
        fail($sformatf("line %0d: extra result word %s after all %0d expected", line, word_text(word), position));
      end else begin
        frame = position / WORDS_PER_LINE;
        kernel = position % WORDS_PER_LINE;
        expected = case_expected[(line * case_tracking + frame) * WORDS_PER_LINE + kernel];
        if (word !== expected) begin
          fail($sformatf("line %0d tracking frame %0d kernel %0d: expected %s, got %s",
                         line, frame, kernel, word_text(expected), word_text(word)));
        end
        line_position[line] = position + 1;
        words_checked++;
        if (engine_count[line % 4] == 0) engine_first[line % 4] = clk_cycle;
        engine_last[line % 4] = clk_cycle;
        engine_count[line % 4]++;
      end
    end
  endtask

  function automatic logic next_result_ready();
    int draw;
    if (ready_mode == READY_ALWAYS) return 1'b1;
    if (ready_mode == READY_HELD) return 1'b0;

    // one word every 17 to 24 cycles, a cycle slower every 64 words, against one every 16 cycles
    // from the engines at 3 lanes, so the sum path keeps backing up into the engines at new phases
    if (ready_mode == READY_CADENCE) begin
      if (ready_cadence_wait > 0) begin
        ready_cadence_wait--;
        return 1'b0;
      end
      ready_cadence_wait = 16 + int'((words_total / 64) % 8);
      return 1'b1;
    end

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

  // the word in res_data was taken at the last rising edge if it was offered and res_ready was high
  always @(negedge clk) begin
    if (result_offered && res_ready && !result_reset_seen) take_word(result_seen);
    if (checks_armed && result_offered && !res_ready && !result_reset_seen) begin
      if (res_valid !== 1'b1) begin
        fail($sformatf("res_valid fell before word %08h was taken", result_seen));
      end else if (res_data !== result_seen) begin
        fail($sformatf("res_data changed from %08h to %08h while res_ready was low", result_seen, res_data));
      end
    end
    result_reset_seen = !rst_n;
    result_offered = checks_armed && rst_n && res_valid === 1'b1;
    result_seen = res_data;
    res_ready = next_result_ready();
  end

  // output monitors

  int hclk_edges_out_of_reset = 0;
  always @(posedge hclk or negedge hresetn) begin
    if (!hresetn) hclk_edges_out_of_reset <= 0;
    else if (hclk_edges_out_of_reset < 3) hclk_edges_out_of_reset <= hclk_edges_out_of_reset + 1;
  end

  // a control set passes the core's reset synchronizer and then its request synchronizer, two
  // clk edges each, so none can have arrived within four edges of the release
  int edges_after_release = 0;
  always @(posedge clk) begin
    if (!rst_n) edges_after_release <= 0;
    else if (edges_after_release <= RELEASE_QUIET_EDGES) edges_after_release <= edges_after_release + 1;
  end

  always @(negedge clk) begin
    if (checks_armed && !rst_n) begin
      if (bf_ready !== 1'b0) fail("bf_ready is high while rst_n is asserted");
      if (res_valid !== 1'b0) fail("res_valid is high while rst_n is asserted");
    end
    if (checks_armed && rst_n && edges_after_release <= RELEASE_QUIET_EDGES) begin
      if (bf_ready !== 1'b0) fail($sformatf("bf_ready is high %0d clk edges after rst_n was released", edges_after_release));
      if (res_valid !== 1'b0) fail($sformatf("res_valid is high %0d clk edges after rst_n was released", edges_after_release));
    end
  end

  always @(negedge hclk) begin
    if (checks_armed) begin
      if (hreadyout !== (hresetn && hclk_edges_out_of_reset >= 2)) begin
        fail($sformatf("hreadyout is %b with hresetn %b and %0d hclk edges since its release",
                       hreadyout, hresetn, hclk_edges_out_of_reset));
      end
      if (hresp !== 1'b0) fail("hresp is not OKAY");
    end
  end

  // bf_ready, res_valid and res_data come from flip-flops, so they change only just after a
  // rising clk edge, or at once when rst_n is asserted
  realtime last_rise_ns = 0.0;
  always @(posedge clk) last_rise_ns = $realtime;

  always @(bf_ready or res_valid or res_data) begin
    if (checks_armed && rst_n && $realtime - last_rise_ns >= period_ns / 4.0) begin
      fail($sformatf("bf_ready, res_valid or res_data changed %0.3f ns after a rising clk edge", $realtime - last_rise_ns));
    end
  end

  // register port

  typedef struct packed {
    logic select;
    logic [1:0] trans;
    logic write;
    logic [2:0] size;
    logic [11:0] address;
    logic [31:0] wdata;
    int wait_states;
  } ahb_transfer_t;

  localparam int AHB_QUEUE_SIZE = 20;

  ahb_transfer_t ahb_queue [AHB_QUEUE_SIZE];
  logic [31:0] ahb_read [AHB_QUEUE_SIZE];
  int ahb_length = 0;

  function automatic ahb_transfer_t ahb_item(logic select, logic [1:0] trans, logic write, logic [2:0] size,
                                             logic [11:0] address, logic [31:0] wdata = '0, int wait_states = 0);
    ahb_transfer_t item;
    item.select = select;
    item.trans = trans;
    item.write = write;
    item.size = size;
    item.address = address;
    item.wdata = wdata;
    item.wait_states = wait_states;
    return item;
  endfunction

  task automatic ahb_push(ahb_transfer_t item);
    if (ahb_length == AHB_QUEUE_SIZE) begin
      fail("AHB transfer list full");
      finish_run();
    end
    ahb_queue[ahb_length] = item;
    ahb_length++;
  endtask

  // call at a falling hclk edge; the first address phase goes out at once
  task automatic ahb_execute();
    int address_index;
    int data_index;
    int waits_left;
    logic ready_seen;
    logic [31:0] rdata_seen;
    ahb_transfer_t address_item;
    ahb_transfer_t data_item;
    address_index = 0;
    data_index = -1;
    waits_left = 0;
    while (address_index < ahb_length || data_index >= 0) begin
      if (address_index < ahb_length) begin
        address_item = ahb_queue[address_index];
        hsel = address_item.select;
        htrans = address_item.trans;
        hwrite = address_item.write;
        hsize = address_item.size;
        haddr = address_item.address;
      end else begin
        hsel = 1'b0;
        htrans = TRANS_IDLE;
        hwrite = random_word() % 2 == 0;
        hsize = SIZE_WORD;
        haddr = ADDR_CTRL;
      end
      // all ones outside a write's data phase, so that a transfer taken by mistake sets ENABLE
      if (data_index >= 0) data_item = ahb_queue[data_index];
      if (data_index >= 0 && data_item.write) hwdata = data_item.wdata;
      else hwdata = 32'hffff_ffff;
      other_slave_phase = data_index >= 0 && !data_item.select;
      other_slave_ready = waits_left == 0;

      #1;
      ready_seen = hready;
      rdata_seen = hrdata;
      @(posedge hclk);

      if (ready_seen) begin
        if (data_index >= 0) ahb_read[data_index] = rdata_seen;
        data_index = -1;
        if (address_index < ahb_length) begin
          if (address_item.trans[1]) begin
            data_index = address_index;
            waits_left = address_item.wait_states;
          end
          address_index++;
        end
      end else if (waits_left > 0) begin
        waits_left--;
      end
      @(negedge hclk);
    end
    hsel = 1'b0;
    htrans = TRANS_IDLE;
    other_slave_phase = 1'b0;
  endtask

  task automatic register_write(logic [11:0] address, logic [31:0] data, logic [2:0] size = SIZE_WORD);
    @(negedge hclk);
    ahb_length = 0;
    ahb_push(ahb_item(1'b1, TRANS_NONSEQ, 1'b1, size, address, data));
    ahb_execute();
  endtask

  task automatic register_read(logic [11:0] address, output logic [31:0] data);
    @(negedge hclk);
    ahb_length = 0;
    ahb_push(ahb_item(1'b1, TRANS_NONSEQ, 1'b0, SIZE_WORD, address));
    ahb_execute();
    data = ahb_read[0];
  endtask

  task automatic expect_register(logic [11:0] address, logic [31:0] expected, string what);
    logic [31:0] value;
    register_read(address, value);
    if (value !== expected) fail($sformatf("%s: register %03h reads %08h, expected %08h", what, address, value, expected));
  endtask

  function automatic string status_text(logic [31:0] status);
    return $sformatf("%08h (state %0d, core ready %b, tag errors %0d, frames %0d)",
                     status, status[1:0], status[2], status[15:8], status[31:16]);
  endfunction

  // STATUS lags the core, so a state seen once may be a passing one; it must still hold
  // after the lag
  task automatic wait_core_state(logic [3:0] allowed, string what, output logic [31:0] status);
    logic [31:0] control;
    bit seen;
    seen = 0;
    for (int poll = 0; poll < 40; poll++) begin
      register_read(ADDR_STATUS, status);
      register_read(ADDR_CTRL, control);
      if (status[2] && allowed[status[1:0]] && !control[1]) begin
        if (seen) return;
        seen = 1;
        repeat (12) @(negedge hclk);
      end else begin
        seen = 0;
      end
    end
    fail($sformatf("%s: STATUS stays %08h (state %0d, core ready %b), CTRL %08h, allowed states %04b",
                   what, status, status[1:0], status[2], control, allowed));
  endtask

  int lanes = 0;

  task automatic check_id();
    logic [31:0] id;
    register_read(ADDR_ID, id);
    if (id[31:8] !== 24'h535445 || id[7:4] !== 4'd1 || !(id[3:0] == 4'd3 || id[3:0] == 4'd4 || id[3:0] == 4'd6)) begin
      fail($sformatf("ID reads %08h", id));
    end
    lanes = int'(id[3:0]);
  endtask

  task automatic enable_core();
    logic [31:0] status;
    register_write(ADDR_CTRL, 32'h1);
    wait_core_state(IN_ARMED, "start", status);
    if (status[31:8] !== '0) fail($sformatf("counters not cleared by the start: STATUS %s", status_text(status)));
    expect_register(ADDR_ESTIMATES, 32'h0, "after the start");
    words_total = 0;
  endtask

  // resets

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

  function automatic real core_reset_ns();
    return (16.0 * period_ns > 120.0 ? 16.0 * period_ns : 120.0) + 0.01;
  endfunction

  longint core_release_cycle = 0;

  // call at a falling hclk edge; moves hresetn just after the edges where the monitors sample
  task automatic pulse_fabric_reset();
    #1;
    hresetn = 1'b0;
    repeat (4) @(negedge hclk);
    #1;
    hresetn = 1'b1;
  endtask

  task automatic pulse_core_reset();
    rst_n = 1'b0;
    #(core_reset_ns());
    rst_n = 1'b1;
    core_release_cycle = clk_cycle;
  endtask

  // result waits

  task automatic wait_results(int words_per_line, int lines = LINES);
    longint last_total;
    longint last_change;
    bit complete;
    last_total = words_total;
    last_change = clk_cycle;
    forever begin
      complete = 1;
      for (int line = 0; line < lines; line++) if (line_position[line] < words_per_line) complete = 0;
      if (complete) break;
      @(negedge clk);
      if (words_total != last_total) begin
        last_total = words_total;
        last_change = clk_cycle;
      end else if (clk_cycle - last_change > 25000) begin
        string counts;
        counts = "";
        foreach (line_position[line]) counts = {counts, $sformatf(" %0d", line_position[line])};
        fail($sformatf("no result word for 25000 cycles; words per line:%s; %0d beats taken", counts, beats_taken));
        finish_run();
      end
    end
    repeat (300) @(negedge clk);
  endtask

  task automatic wait_results_quiet(int cycles);
    longint last_total;
    int quiet;
    last_total = words_total;
    quiet = 0;
    while (quiet < cycles) begin
      @(negedge clk);
      if (words_total != last_total) begin
        last_total = words_total;
        quiet = 0;
      end else begin
        quiet++;
      end
    end
  endtask

  task automatic check_counters(int frames, int tag_errors, int state, string what);
    logic [31:0] status;
    logic [31:0] estimates;
    for (int poll = 0; poll < 20; poll++) begin
      register_read(ADDR_ESTIMATES, estimates);
      if (estimates == 32'(words_total)) break;
    end
    if (estimates !== 32'(words_total)) fail($sformatf("%s: ESTIMATES reads %0d, %0d words were delivered", what, estimates, words_total));
    register_read(ADDR_STATUS, status);
    if (status[1:0] != 2'(state) || !status[2] || status[15:8] != 8'(tag_errors) || (frames >= 0 && status[31:16] != 16'(frames))) begin
      fail($sformatf("%s: STATUS %s, expected state %0d, %0d tag errors, %0d frames", what, status_text(status), state, tag_errors, frames));
    end
  endtask

  task automatic check_case_complete(string what);
    wait_results(case_tracking * WORDS_PER_LINE);
    check_counters(case_frames, 0, STATE_RUNNING, what);
  endtask

  task automatic wait_opening_results(string what);
    wait_results(WORDS_PER_LINE, OPENING_LINES);
    for (int line = OPENING_LINES; line < LINES; line++) begin
      if (line_position[line] != 0) fail($sformatf("%s: %0d words of line %0d, whose beats were not sent", what, line_position[line], line));
    end
  endtask

  task automatic check_opening_complete(string what);
    wait_opening_results(what);
    check_counters(first_tracking_frame, 0, STATE_RUNNING, what);
  endtask

  // runs

  // bf_valid must stay high from the first beat of the workload to its last
  bit link_watch = 1'b0;
  longint link_idle_cycles = 0;
  always @(posedge clk) if (link_watch && bf_valid !== 1'b1) link_idle_cycles++;

  // fails with +case=short or +link_gaps
  task automatic run_workload();
    real interval;
    longint span;
    longint steps;
    string name;
    if (!$value$plusargs("case=%s", name)) name = "workload";
    load_case(name);
    if (case_tracking < 2) fail($sformatf("tracking frames in the workload case: %0d, at least 2 needed", case_tracking));
    reset_block();
    check_id();
    enable_core();
    clear_results();
    result_mode = MODE_FORBID;
    @(negedge clk);
    link_watch = 1'b1;
    for (int frame = 0; frame < case_frames; frame++) begin
      if (frame == first_tracking_frame) result_mode = MODE_CHECK;
      stream_frame(frame);
    end
    link_watch = 1'b0;
    check_case_complete("workload");
    if (link_idle_cycles != 0) fail($sformatf("bf_valid low for %0d cycles within the workload", link_idle_cycles));
    if (words_checked != case_tracking * WORDS_PER_FRAME) begin
      fail($sformatf("%0d words checked in the workload, expected %0d", words_checked, case_tracking * WORDS_PER_FRAME));
    end

    span = 0;
    steps = 0;
    foreach (engine_count[engine]) begin
      if (engine_count[engine] > 1) begin
        span += engine_last[engine] - engine_first[engine];
        steps += engine_count[engine] - 1;
      end
    end
    interval = steps > 0 ? real'(span) / real'(steps) : 0.0;
    $display("FIGURE estimate_interval %0.3f", interval);
    $display("FIGURE lanes %0d", lanes);
    $display("workload: tracking frames %0d, lines %0d, bf_valid low %0d cycles, link stalled %0d cycles",
             case_tracking, LINES, link_idle_cycles, link_stalls);
    if (steps == 0 || interval * real'(lanes) > 192.0) begin
      fail($sformatf("estimate interval %0.3f cycles at %0d lanes is above 192/N", interval, lanes));
    end
  endtask

  task automatic run_stalls();
    logic [31:0] status;
    load_case("short");
    reset_block();
    check_id();
    enable_core();
    clear_results();
    result_mode = MODE_FORBID;
    ready_mode = READY_RANDOM;
    stream_case();
    check_case_complete("stalls");
    $display("link stalled %0d cycles, longest %0d", link_stalls, link_stall_longest);

    // exact seeds under a slow result stream
    register_write(ADDR_CTRL, 32'h0);
    wait_core_state(IN_IDLE, "disable", status);
    load_case("exact_seed");
    enable_core();
    clear_results();
    result_mode = MODE_FORBID;
    ready_mode = READY_CADENCE;
    stream_case();
    check_case_complete("exact seeds at a slow result stream");
    $display("link stalled %0d cycles, longest %0d", link_stalls, link_stall_longest);
  endtask

  task automatic run_ensembles();
    load_case("ensembles");
    reset_block();
    check_id();
    enable_core();
    clear_results();
    result_mode = MODE_FORBID;
    stream_case();
    check_case_complete("two ensembles");
  endtask

  // test mode holds bf_ready low, and releasing it gives the port flip-flop's value back; test_mode
  // changes just after a rising clk edge, where the port flip-flops change too
  task automatic check_test_mode_ready();
    int waited;
    waited = 0;
    while (bf_ready !== 1'b1 && waited < 64) begin
      @(negedge clk);
      waited++;
    end
    if (bf_ready !== 1'b1) fail("bf_ready did not rise in the armed state");
    @(posedge clk);
    #(period_ns / 8.0) test_mode = 1'b1;
    repeat (4) begin
      @(negedge clk);
      if (bf_ready !== 1'b0) fail("bf_ready is high in test mode");
    end
    @(posedge clk);
    #(period_ns / 8.0) test_mode = 1'b0;
    @(negedge clk);
    if (bf_ready !== 1'b1) fail("bf_ready did not return after test mode");
  endtask

  task automatic run_blanked();
    load_case("blanked");
    reset_block();
    check_id();
    enable_core();
    check_test_mode_ready();
    clear_results();
    result_mode = MODE_FORBID;
    stream_case();
    check_case_complete("blanked");
  endtask

  // core reset runs
  task automatic run_core_reset(bit in_tracking);
    int reset_frame;
    int reset_beat;
    longint stalls_before;
    load_case("short");
    reset_block();
    check_id();
    enable_core();
    clear_results();
    result_mode = MODE_FORBID;
    reset_frame = in_tracking ? first_tracking_frame : 0;
    reset_beat = in_tracking ? 3 * 1024 + 4 * 100 + 1 : 4 * 1024 + 4 * 100;

    @(negedge clk);
    for (int frame = 0; frame < reset_frame; frame++) stream_frame(frame);
    if (in_tracking) begin
      result_mode = MODE_CHECK;
      stream_frame(reset_frame, 0, reset_beat - 65);
      ready_mode = READY_HELD;
      stream_frame(reset_frame, reset_beat - 64, reset_beat - 1);
      if (!result_offered) fail("no result word waits at the core reset");
    end else begin
      stream_frame(reset_frame, 0, reset_beat - 1);
    end

    #1;
    result_mode = MODE_FORBID;
    fork
      pulse_core_reset();
    join_none
    ready_mode = READY_ALWAYS;

    // rest of the interrupted ensemble
    stream_frame(reset_frame, reset_beat, reset_beat);
    if (clk_cycle - core_release_cycle > CONTROL_LATENCY_LIMIT) begin
      fail($sformatf("first beat after the core reset taken %0d cycles after the release", clk_cycle - core_release_cycle));
    end
    $display("first beat taken %0d cycles after the core reset ended", clk_cycle - core_release_cycle);
    stalls_before = link_stalls;
    if (in_tracking) begin
      stream_frame(reset_frame, reset_beat + 1, reset_beat + DISCARD_BEATS);
    end else begin
      stream_frame(reset_frame, reset_beat + 1);
      stream_frame(first_tracking_frame, 0, DISCARD_BEATS - 1);
    end
    if (link_stalls != stalls_before) fail($sformatf("link stalled %0d cycles while discarding the interrupted ensemble", link_stalls - stalls_before));

    // next ensemble
    clear_results();
    words_total = 0;
    stream_case_opening();
    wait_opening_results("ensemble after the core reset");
    check_counters(-1, 0, STATE_RUNNING, "ensemble after the core reset");
  endtask

  task automatic run_fabric_reset();
    logic [31:0] status;
    longint stalls_before;
    bit fabric_released;
    fabric_released = 1'b0;
    load_case("short");
    reset_block();
    check_id();
    enable_core();
    clear_results();
    result_mode = MODE_FORBID;
    @(negedge clk);
    for (int frame = 0; frame < first_tracking_frame; frame++) stream_frame(frame);
    result_mode = MODE_CHECK;
    stream_frame(first_tracking_frame, 0, 999);

    fork
      begin
        @(negedge hclk);
        result_mode = MODE_DRAIN;
        pulse_fabric_reset();
        fabric_released = 1'b1;
        ahb_length = 0;
        ahb_push(ahb_item(1'b1, TRANS_NONSEQ, 1'b0, SIZE_WORD, ADDR_CTRL));
        ahb_execute();
        if (ahb_read[0] !== 32'h0) fail($sformatf("CTRL reads %08h in the first access after the fabric reset", ahb_read[0]));
      end
      stream_frame(first_tracking_frame, 1000, 1999);
      // waits on a flag, since Verilator 5.046 loses hresetn's asynchronous edge while a
      // sibling process waits on hresetn itself
      begin
        wait (fabric_released);
        repeat (60) @(negedge clk);
        stalls_before = link_stalls;
      end
    join
    if (link_stalls != stalls_before) begin
      fail($sformatf("link stalled %0d cycles after the disable reached the core", link_stalls - stalls_before));
    end

    wait_core_state(IN_IDLE, "disable after the fabric reset", status);
    expect_register(ADDR_CTRL, 32'h0, "after the fabric reset");
    wait_results_quiet(500);
    $display("%0d words drained after the fabric reset", words_drained);

    enable_core();
    clear_results();
    result_mode = MODE_FORBID;
    stream_case_opening();
    check_opening_complete("ensemble after the fabric reset");
  endtask

  task automatic stream_with_tag_error(int error_frame, int error_beat, logic [4:0] line_flip, logic [7:0] tag_flip, int errors);
    logic [31:0] status;
    longint stalls_before;
    clear_results();
    result_mode = MODE_FORBID;
    @(negedge clk);
    for (int frame = 0; frame < error_frame; frame++) begin
      if (frame == first_tracking_frame) result_mode = MODE_CHECK;
      stream_frame(frame);
    end
    if (error_frame >= first_tracking_frame) result_mode = MODE_CHECK;
    stream_frame(error_frame, 0, error_beat - 1);
    send_case_beat(error_frame, error_beat, line_flip, tag_flip);
    stream_frame(error_frame, error_beat + 1, error_beat + 40);
    wait_core_state(IN_SEEKING, "seek after a tag error", status);
    if (status[15:8] != 8'(errors)) fail($sformatf("tag error count %0d, expected %0d", status[15:8], errors));

    @(negedge clk);
    stalls_before = link_stalls;
    stream_frame(error_frame, error_beat + 41, error_beat + 300);
    if (case_tags[error_frame] == 8'd0) stream_frame(error_frame + 1, 0, 7);
    if (link_stalls != stalls_before) fail($sformatf("link stalled %0d cycles while seeking", link_stalls - stalls_before));
    wait_results_quiet(600);
    clear_results();
    result_mode = MODE_FORBID;
  endtask

  task automatic run_tags();
    logic [31:0] status;
    load_case("tags");
    reset_block();
    check_id();
    enable_core();
    clear_results();
    result_mode = MODE_FORBID;

    // line tag, then frame tag
    stream_with_tag_error(first_tracking_frame, 1029, 5'b10000, 8'h00, 1);
    stream_with_tag_error(0, 2051, 5'b00000, 8'h80, 2);
    stream_case_opening();
    wait_opening_results("ensemble after a frame tag error");
    check_counters(-1, 2, STATE_RUNNING, "ensemble after a frame tag error");

    // starts on a wrong beat
    register_write(ADDR_CTRL, 32'h0);
    wait_core_state(IN_IDLE, "disable", status);
    enable_core();
    @(negedge clk);
    send_case_beat(first_tracking_frame, 0);
    wait_core_state(IN_SEEKING, "start on a tracking beat", status);
    register_write(ADDR_CTRL, 32'h0);
    wait_core_state(IN_IDLE, "disable", status);
    enable_core();
    @(negedge clk);
    stream_frame(0, 1, 7);
    wait_core_state(IN_SEEKING, "start on line 1 of a reference frame", status);
    @(negedge clk);
    send_case_beat(first_tracking_frame, 8);
    send_case_beat(0, 0);
    wait_core_state(IN_RUNNING, "reference beat after a tracking beat while seeking", status);
  endtask

  task automatic run_hold_results();
    longint beats_before;
    int hold_cycles;
    load_case("short");
    reset_block();
    check_id();
    enable_core();
    clear_results();
    result_mode = MODE_FORBID;
    hold_cycles = 4000;
    fork
      stream_case_opening();
      begin
        wait (words_checked >= 40);
        @(negedge clk);
        ready_mode = READY_HELD;
        repeat (hold_cycles / 2) @(negedge clk);
        beats_before = beats_taken;
        for (int cycle = 0; cycle < hold_cycles / 2; cycle++) begin
          @(negedge clk);
          if (bf_ready !== 1'b0) begin
            fail("bf_ready is high after the result stream was held for half the hold");
            break;
          end
        end
        if (beats_taken != beats_before) fail($sformatf("%0d beats taken late in the hold", beats_taken - beats_before));
        if (!result_offered) fail("no result word offered during the hold");
        ready_mode = READY_ALWAYS;
      end
    join
    check_opening_complete("held results");
  endtask

  // sum path

  // a pause empties every engine, and the beats that complete the next hop then restart engines
  // 0 to 3 at the gaps of one schedule row
  localparam int SEGMENT_BEATS = 32;
  localparam int SCHEDULE_ROWS = 128;

  logic [31:0] schedule [SCHEDULE_ROWS];
  int schedule_length = 0;
  int schedule_row = 0;
  int segments_streamed = 0;
  bit disable_issued = 1'b0;
  bit disable_done = 1'b0;
  longint disable_cycle = 0;

  task automatic load_schedule(string name);
    string path;
    path = {"tests/cases/", name, "/schedule.hex"};
    require_file(path);
    foreach (schedule[row]) schedule[row] = '0;
    $readmemh(path, schedule);
    schedule_length = 0;
    while (schedule_length < SCHEDULE_ROWS && schedule[schedule_length] != '0) schedule_length++;
    if (schedule_length == 0) begin
      fail({"no link schedule rows in ", path});
      finish_run();
    end
    schedule_row = 0;
    $display("link schedule %s: %0d rows", name, schedule_length);
  endtask

  function automatic int kernel_cycles();
    return 192 / lanes;
  endfunction

  task automatic disable_after(int delay);
    repeat (delay) @(negedge clk);
    disable_cycle = clk_cycle;
    register_write(ADDR_CTRL, 32'h0);
    disable_done = 1'b1;
  endtask

  // returns at the end of the segment that issued a disable
  task automatic stream_scheduled(int frame, int first_beat, int last_beat);
    logic [31:0] row;
    int completing;
    row = '0;
    completing = -1;
    for (int beat = first_beat; beat <= last_beat; beat++) begin
      int engine;
      int position;
      engine = beat % 4;
      position = (beat / 4) % 256;

      if (engine == 0 && position % SEGMENT_BEATS == 0) begin
        if (disable_issued) return;
        if (schedule_row >= schedule_length) begin
          fail($sformatf("link schedule ends after %0d rows", schedule_length));
          finish_run();
        end
        row = schedule[schedule_row];
        schedule_row++;
        segments_streamed++;
        link_idle(4 * kernel_cycles());
        // a line's first kernel waits for two hops, any other for one
        completing = position == 0 ? 15 : position + 7;
      end

      if (position == completing && engine > 0) link_idle(int'(row[8 * (engine - 1) +: 8]) - 1);
      send_case_beat(frame, beat);

      if (position == completing && engine == 3 && row[31:24] != '0) begin
        disable_issued = 1'b1;
        fork
          disable_after(4 * int'(row[31:24]));
        join_none
      end
    end
  endtask

  task automatic run_sum_path();
    string schedule_name;
    logic [31:0] status;
    longint words_before;
    load_case("sum_path");
    if (!$value$plusargs("schedule=%s", schedule_name)) schedule_name = "sum_path";
    load_schedule(schedule_name);
    reset_block();
    check_id();
    enable_core();
    clear_results();
    result_mode = MODE_FORBID;

    // first tracking frame
    @(negedge clk);
    stream_frame(0);
    result_mode = MODE_CHECK;
    stream_scheduled(first_tracking_frame, 0, BEATS_PER_FRAME - 1);
    wait_results(WORDS_PER_LINE);
    words_before = words_checked;
    $display("first tracking frame in %0d segments, %0d words checked", segments_streamed, words_checked);

    // second tracking frame up to a disable in mid-kernel
    stream_scheduled(first_tracking_frame + 1, 0, BEATS_PER_FRAME - 1);
    if (!disable_issued) fail("the link schedule holds no disable");
    wait (disable_done);
    disable_issued = 1'b0;
    wait_core_state(IN_IDLE, "disable in mid-kernel", status);
    wait_results_quiet(600);
    $display("disable written at clk cycle %0d, %0d words of the second tracking frame checked",
             disable_cycle, words_checked - words_before);

    // next ensemble
    enable_core();
    clear_results();
    words_before = words_checked;
    result_mode = MODE_FORBID;
    @(negedge clk);
    stream_frame(0);
    result_mode = MODE_CHECK;
    stream_scheduled(first_tracking_frame, 0, OPENING_BEATS - 1);
    check_opening_complete("ensemble after the disable");
    $display("%0d segments, %0d words of the next ensemble checked", segments_streamed, words_checked - words_before);
  endtask

  // byte lanes of CTRL
  task automatic check_lanes();
    logic [2:0] sizes [7] = '{SIZE_BYTE, SIZE_BYTE, SIZE_BYTE, SIZE_BYTE, SIZE_HALF, SIZE_HALF, SIZE_WORD};
    int offsets [7] = '{0, 1, 2, 3, 0, 2, 0};
    logic [31:0] control;
    bit selects_enable;
    for (int trial = 0; trial < 7; trial++) begin
      selects_enable = offsets[trial] == 0;

      register_write(ADDR_CTRL, 32'h0);
      register_write(ADDR_CTRL + 12'(offsets[trial]), selects_enable ? 32'hfefe_fe01 : 32'h0000_0001, sizes[trial]);
      register_read(ADDR_CTRL, control);
      if (control[0] !== selects_enable || control[31:2] !== '0) begin
        fail($sformatf("write of size %0d at offset %0d sets CTRL to %08h", sizes[trial], offsets[trial], control));
      end
      wait_start_taken();

      register_write(ADDR_CTRL, 32'h1);
      wait_start_taken();
      register_write(ADDR_CTRL + 12'(offsets[trial]), selects_enable ? 32'hffff_ff00 : 32'hffff_fffe, sizes[trial]);
      register_read(ADDR_CTRL, control);
      if (control[0] !== !selects_enable || control[31:1] !== '0) begin
        fail($sformatf("clearing write of size %0d at offset %0d leaves CTRL %08h", sizes[trial], offsets[trial], control));
      end
    end

    for (int trial = 0; trial < 7; trial++) begin
      logic [31:0] id;
      @(negedge hclk);
      ahb_length = 0;
      ahb_push(ahb_item(1'b1, TRANS_NONSEQ, 1'b0, sizes[trial], ADDR_ID + 12'(offsets[trial])));
      ahb_execute();
      id = ahb_read[0];
      if (id[31:4] !== 28'h5354451) begin
        fail($sformatf("read of size %0d at 0x%03h returns %08h, not the whole ID", sizes[trial], offsets[trial], id));
      end
    end
  endtask

  task automatic wait_start_taken();
    logic [31:0] control;
    for (int poll = 0; poll < 30; poll++) begin
      register_read(ADDR_CTRL, control);
      if (!control[1]) return;
    end
    fail($sformatf("START_PENDING stays set, CTRL %08h", control));
  endtask

  task automatic run_registers();
    logic [31:0] value;
    logic [31:0] status;
    logic [11:0] unmapped [12] = '{12'h010, 12'h014, 12'h01C, 12'h0FC, 12'h100, 12'h104,
                                   12'h204, 12'h404, 12'h800, 12'h804, 12'h808, 12'hFFC};
    reset_block();
    check_id();
    expect_register(ADDR_CTRL, 32'h0, "CTRL after reset");

    // start request
    @(negedge hclk);
    ahb_length = 0;
    ahb_push(ahb_item(1'b1, TRANS_NONSEQ, 1'b1, SIZE_WORD, ADDR_CTRL, 32'hffff_ffff));
    ahb_push(ahb_item(1'b1, TRANS_NONSEQ, 1'b0, SIZE_WORD, ADDR_CTRL));
    ahb_execute();
    if (ahb_read[1] !== 32'h3) fail($sformatf("CTRL reads %08h right after ENABLE rose", ahb_read[1]));
    wait_core_state(IN_ARMED, "start", status);
    @(negedge hclk);
    ahb_length = 0;
    ahb_push(ahb_item(1'b1, TRANS_NONSEQ, 1'b1, SIZE_WORD, ADDR_CTRL, 32'h1));
    ahb_push(ahb_item(1'b1, TRANS_NONSEQ, 1'b0, SIZE_WORD, ADDR_CTRL));
    ahb_execute();
    if (ahb_read[1] !== 32'h1) fail($sformatf("CTRL reads %08h after writing 1 over 1", ahb_read[1]));

    check_lanes();

    // read-only and unmapped addresses
    register_write(ADDR_CTRL, 32'h1);
    wait_core_state(IN_ARMED, "start", status);
    register_write(ADDR_ID, 32'hffff_ffff);
    register_write(ADDR_STATUS, 32'hffff_ffff);
    register_write(ADDR_ESTIMATES, 32'hffff_ffff);
    check_id();
    expect_register(ADDR_ESTIMATES, 32'h0, "ESTIMATES after a write");
    register_read(ADDR_STATUS, value);
    if (value !== 32'h5) fail($sformatf("STATUS reads %s after a write, expected armed", status_text(value)));
    foreach (unmapped[index]) begin
      register_write(unmapped[index], 32'h0);
      expect_register(unmapped[index], 32'h0, "unmapped address");
      register_write(unmapped[index], 32'hffff_ffff);
      expect_register(unmapped[index], 32'h0, "unmapped address");
    end
    expect_register(ADDR_CTRL, 32'h1, "CTRL after writes to other addresses");

    // back to back, with idle and busy cycles and a burst
    @(negedge hclk);
    ahb_length = 0;
    ahb_push(ahb_item(1'b1, TRANS_NONSEQ, 1'b1, SIZE_WORD, ADDR_CTRL, 32'h0));
    ahb_push(ahb_item(1'b1, TRANS_NONSEQ, 1'b0, SIZE_WORD, ADDR_CTRL));
    ahb_push(ahb_item(1'b1, TRANS_IDLE, 1'b1, SIZE_WORD, ADDR_CTRL, 32'h1));
    ahb_push(ahb_item(1'b1, TRANS_NONSEQ, 1'b1, SIZE_WORD, ADDR_ID, 32'hffff_ffff));
    ahb_push(ahb_item(1'b1, TRANS_BUSY, 1'b1, SIZE_WORD, ADDR_CTRL, 32'h1));
    ahb_push(ahb_item(1'b1, TRANS_SEQ, 1'b1, SIZE_WORD, ADDR_CTRL, 32'h0));
    ahb_push(ahb_item(1'b1, TRANS_NONSEQ, 1'b0, SIZE_WORD, ADDR_ID));
    ahb_push(ahb_item(1'b1, TRANS_SEQ, 1'b0, SIZE_WORD, ADDR_CTRL));
    ahb_push(ahb_item(1'b1, TRANS_BUSY, 1'b0, SIZE_WORD, ADDR_STATUS));
    ahb_push(ahb_item(1'b1, TRANS_SEQ, 1'b0, SIZE_WORD, ADDR_STATUS));
    ahb_push(ahb_item(1'b1, TRANS_SEQ, 1'b0, SIZE_WORD, ADDR_ESTIMATES));
    ahb_push(ahb_item(1'b1, TRANS_NONSEQ, 1'b1, SIZE_WORD, ADDR_ID, 32'h0));
    ahb_push(ahb_item(1'b1, TRANS_SEQ, 1'b1, SIZE_WORD, ADDR_CTRL, 32'h1));
    ahb_push(ahb_item(1'b1, TRANS_NONSEQ, 1'b0, SIZE_WORD, ADDR_CTRL));
    ahb_push(ahb_item(1'b1, TRANS_NONSEQ, 1'b1, SIZE_WORD, ADDR_CTRL, 32'h0));
    ahb_push(ahb_item(1'b1, TRANS_NONSEQ, 1'b0, SIZE_WORD, ADDR_CTRL));
    ahb_execute();
    if (ahb_read[1] !== 32'h0) fail($sformatf("CTRL reads %08h right after writing 0", ahb_read[1]));
    if (ahb_read[6][31:4] !== 28'h5354451) fail($sformatf("burst read of ID returns %08h", ahb_read[6]));
    if (ahb_read[7] !== 32'h0) fail($sformatf("burst read of CTRL returns %08h after idle and busy writes", ahb_read[7]));
    if (ahb_read[9][31:2] !== 30'h1 || ahb_read[9][1:0] == 2'(STATE_SEEKING)) begin
      fail($sformatf("burst read of STATUS returns %s", status_text(ahb_read[9])));
    end
    if (ahb_read[10] !== 32'h0) fail($sformatf("burst read of ESTIMATES returns %08h", ahb_read[10]));
    if (ahb_read[13][0] !== 1'b1) fail($sformatf("CTRL reads %08h after a sequential write of 1", ahb_read[13]));
    if (ahb_read[15][0] !== 1'b0 || ahb_read[15][31:2] !== '0) begin
      fail($sformatf("CTRL reads %08h after writing 0", ahb_read[15]));
    end
    wait_core_state(IN_IDLE, "disable", status);

    // another slave's transfers
    @(negedge hclk);
    ahb_length = 0;
    ahb_push(ahb_item(1'b0, TRANS_NONSEQ, 1'b1, SIZE_WORD, ADDR_CTRL, 32'h1, 3));
    ahb_push(ahb_item(1'b1, TRANS_NONSEQ, 1'b1, SIZE_WORD, ADDR_CTRL, 32'h0));
    ahb_push(ahb_item(1'b0, TRANS_NONSEQ, 1'b0, SIZE_WORD, ADDR_CTRL, 32'h0, 2));
    ahb_push(ahb_item(1'b1, TRANS_NONSEQ, 1'b0, SIZE_WORD, ADDR_CTRL));
    ahb_push(ahb_item(1'b0, TRANS_NONSEQ, 1'b1, SIZE_WORD, ADDR_CTRL, 32'h1, 1));
    ahb_push(ahb_item(1'b1, TRANS_NONSEQ, 1'b0, SIZE_WORD, ADDR_CTRL));
    ahb_execute();
    if (ahb_read[3] !== 32'h0 || ahb_read[5] !== 32'h0) begin
      fail($sformatf("CTRL reads %08h and %08h around another slave's transfers", ahb_read[3], ahb_read[5]));
    end

    // start pending through a core reset
    #1;
    rst_n = 1'b0;
    repeat (16) @(negedge hclk);
    expect_register(ADDR_STATUS, 32'h0, "STATUS during the core reset");
    expect_register(ADDR_ESTIMATES, 32'h0, "ESTIMATES during the core reset");
    register_write(ADDR_CTRL, 32'h1);
    repeat (10) begin
      expect_register(ADDR_CTRL, 32'h3, "CTRL while the core is in reset");
    end
    #1;
    rst_n = 1'b1;
    wait_core_state(IN_ARMED, "start requested during the core reset", status);

    // first access after a fabric reset
    @(negedge hclk);
    pulse_fabric_reset();
    ahb_length = 0;
    ahb_push(ahb_item(1'b1, TRANS_NONSEQ, 1'b0, SIZE_WORD, ADDR_ID));
    ahb_push(ahb_item(1'b1, TRANS_NONSEQ, 1'b0, SIZE_WORD, ADDR_CTRL));
    ahb_execute();
    if (ahb_read[0][31:4] !== 28'h5354451 || ahb_read[1] !== 32'h0) begin
      fail($sformatf("first reads after the fabric reset return ID %08h, CTRL %08h", ahb_read[0], ahb_read[1]));
    end
    wait_core_state(IN_IDLE, "disable after the fabric reset", status);
  endtask

  // reset trials

  bit background_stream = 1'b0;
  bit background_busy = 1'b0;
  int background_frame = 0;
  int background_beat = 0;

  task automatic background_streamer();
    forever begin
      wait (background_stream);
      background_busy = 1'b1;
      @(negedge clk);
      while (background_stream) begin
        send_case_beat(background_frame, background_beat);
        background_beat++;
        if (background_beat == BEATS_PER_FRAME) begin
          background_beat = 0;
          background_frame = (background_frame + 1) % case_frames;
        end
      end
      background_busy = 1'b0;
    end
  endtask

  logic enable_now = 1'b1;
  int reset_trials = 0;
  longint reset_anchor = 0;

  // trials start a fixed time after the last release, so the offsets walk through the
  // transfers that restart there
  task automatic wait_anchor(int offset);
    hclk_stretch_ns = real'((reset_trials * 37) % 87) * 0.1;
    @(negedge hclk);
    while (hclk_cycle < reset_anchor + 64 + offset) @(negedge hclk);
  endtask

  task automatic settle_after_reset(logic written, bit start_expected, string what);
    logic [31:0] status;
    logic [31:0] control;
    logic [3:0] allowed;
    register_read(ADDR_CTRL, control);
    if (control[0] !== written || control[31:2] !== '0) fail($sformatf("%s: CTRL reads %08h after writing %0d", what, control, written));
    if (!written) allowed = IN_IDLE;
    else if (background_stream) allowed = IN_ARMED | IN_SEEKING | IN_RUNNING;
    else if (start_expected) allowed = IN_ARMED;
    else allowed = IN_SEEKING;
    wait_core_state(allowed, what, status);
    if (written && start_expected && !background_stream && status[31:8] !== '0) begin
      fail($sformatf("%s: counters not cleared by the start, STATUS %s", what, status_text(status)));
    end
    enable_now = written;
    reset_trials++;
  endtask

  task automatic first_cycle_write(logic value);
    ahb_length = 0;
    ahb_push(ahb_item(1'b1, TRANS_NONSEQ, 1'b1, SIZE_WORD, ADDR_CTRL, 32'(value)));
    ahb_execute();
  endtask

  task automatic fabric_reset_trial(int offset, bit streaming);
    logic value;
    background_stream = streaming;
    wait_anchor(offset);
    pulse_fabric_reset();
    reset_anchor = hclk_cycle;
    value = random_word() % 4 != 0;
    first_cycle_write(value);
    settle_after_reset(value, 1'b1, $sformatf("hresetn at offset %0d", offset));
  endtask

  task automatic core_reset_trial(int offset, bit streaming);
    logic value;
    background_stream = streaming;
    wait_anchor(0);
    repeat (offset) @(negedge clk);
    #1;
    pulse_core_reset();
    @(negedge hclk);
    reset_anchor = hclk_cycle;
    value = random_word() % 4 != 0;
    first_cycle_write(value);
    settle_after_reset(value, value && !enable_now, $sformatf("rst_n at offset %0d", offset));
  endtask

  task automatic both_reset_trial(int offset, bit streaming);
    logic value;
    background_stream = streaming;
    wait_anchor(0);
    fork
      begin
        repeat (offset > 0 ? offset : 0) @(negedge clk);
        #1;
        pulse_core_reset();
      end
      begin
        repeat (offset < 0 ? -offset : 0) @(negedge clk);
        @(negedge hclk);
        pulse_fabric_reset();
        reset_anchor = hclk_cycle;
        value = random_word() % 2 == 0;
        first_cycle_write(value);
      end
    join
    settle_after_reset(value, 1'b1, $sformatf("both resets at offset %0d", offset));
  endtask

  task automatic run_resets();
    logic [31:0] status;
    load_case("short");
    reset_block();
    check_id();
    enable_core();
    clear_results();
    result_mode = MODE_FORBID;
    @(negedge clk);
    for (int frame = 0; frame < first_tracking_frame; frame++) stream_frame(frame);
    result_mode = MODE_DRAIN;
    stream_frame(first_tracking_frame, 0, 599);
    background_frame = first_tracking_frame;
    background_beat = 600;
    fork
      background_streamer();
    join_none

    for (int offset = 0; offset < 12; offset++) begin
      fabric_reset_trial(offset, offset % 2 == 1);
    end
    for (int offset = 0; offset < 28; offset++) begin
      core_reset_trial(offset, offset % 2 == 0);
    end
    for (int offset = -9; offset <= 9; offset += 3) begin
      both_reset_trial(offset, offset % 2 == 0);
    end
    $display("%0d reset trials", reset_trials);

    background_stream = 1'b0;
    wait (!background_busy);
    register_write(ADDR_CTRL, 32'h0);
    wait_core_state(IN_IDLE, "disable", status);
    wait_results_quiet(600);
    enable_core();
    clear_results();
    result_mode = MODE_FORBID;
    stream_case_opening();
    check_opening_complete("ensemble after the reset trials");
  endtask

  // run selection

  // the seek of a tag error and its count show in one read, at random phases of the status handshake
  task automatic run_status_coherent();
    logic [31:0] status;
    reset_block();
    check_id();
    result_mode = MODE_FORBID;
    for (int trial = 0; trial < 200; trial++) begin
      register_write(ADDR_CTRL, 32'h0);
      wait_core_state(IN_IDLE, "disable", status);
      enable_core();
      repeat (random_range(1, 40)) @(negedge clk);
      send_beat(random_word(), 5'd0, 8'd0);
      send_beat(random_word(), 5'd3, 8'd0);
      for (int read = 0; read < 12; read++) begin
        register_read(ADDR_STATUS, status);
        if (status[1:0] == 2'(STATE_SEEKING) && status[15:8] == 8'd0) begin
          fail($sformatf("trial %0d: STATUS %s shows the seek of a tag error without its count", trial, status_text(status)));
        end
      end
    end
  endtask

  initial begin
    int seed;
    longint limit;
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if ($value$plusargs("seed=%d", seed)) random_state = 32'(seed) * 32'h9e37_79b9 + 32'h1;
    clear_results();

    limit = 400000;
    fork
      begin
        wait (clk_cycle >= limit);
        fail($sformatf("watchdog: %0d clk cycles", limit));
        finish_run();
      end
    join_none

    // an if chain, since Icarus cannot compare strings in a case statement
    if (test_name == "workload") run_workload();
    else if (test_name == "stalls") run_stalls();
    else if (test_name == "ensembles") run_ensembles();
    else if (test_name == "core_reset_ref") run_core_reset(1'b0);
    else if (test_name == "core_reset_track") run_core_reset(1'b1);
    else if (test_name == "blanked") run_blanked();
    else if (test_name == "resets") run_resets();
    else if (test_name == "fabric_reset") run_fabric_reset();
    else if (test_name == "tags") run_tags();
    else if (test_name == "hold_results") run_hold_results();
    else if (test_name == "sum_path") run_sum_path();
    else if (test_name == "registers") run_registers();
    else if (test_name == "status_coherent") run_status_coherent();
    else fail({"unknown test ", test_name});
    finish_run();
  end

endmodule
