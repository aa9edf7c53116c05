`timescale 1ns / 1fs

module tac_tb;

  localparam int SLICES = 6;
  localparam int OPERAND_BITS = 112 * SLICES + 32;
  localparam int RESULT_BITS = 28 * SLICES + 16;
  localparam int SCAN_CHAINS = 2 * SLICES + 5;
  localparam int DEPTH = 1 << 17;
  localparam int NODE = 'h3C;
  localparam logic [63:0] GOLDEN = 64'h9E37_79B9_7F4A_7C15;

  // RING RECORD FLAGS, BIT POSITIONS
  localparam int FLAGS = 224;
  localparam int LONE_HEADER = FLAGS + 0;
  localparam int MAY_RETRY = FLAGS + 2;
  localparam int DONE_UNCHECKED = FLAGS + 4;
  localparam int ALTERNATIVE = FLAGS + 5;

  // CROSSBAR EVENTS
  localparam int SET_K = 0;
  localparam int GAP_START = 1;
  localparam int GAP_END = 2;
  localparam int SET_CAPACITY = 3;

  // PORTS
  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic rst_n = 1'b0;
  logic ring_rst_n = 1'b0;
  logic op_valid = 1'b0;
  logic [OPERAND_BITS-1:0] op_data = '0;
  logic pt_in_valid = 1'b0;
  logic [511:0] pt_in_data = '0;
  logic pt_out_valid;
  logic [511:0] pt_out_data;
  logic res_valid;
  logic [RESULT_BITS-1:0] res_data;
  logic res_credit = 1'b0;
  logic ks_valid;
  logic [63:0] ks_data;
  logic ks_ready = 1'b0;
  logic ring_in_valid = 1'b0;
  logic [31:0] ring_in_data = '0;
  logic ring_out_valid;
  logic [31:0] ring_out_data;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [SCAN_CHAINS-1:0] scan_in = '0;
  logic [SCAN_CHAINS-1:0] scan_out;

  tac_top dut (
    .clk(clk),
    .ring_clk(ring_clk),
    .rst_n(rst_n),
    .ring_rst_n(ring_rst_n),
    .op_valid(op_valid),
    .op_data(op_data),
    .pt_in_valid(pt_in_valid),
    .pt_in_data(pt_in_data),
    .pt_out_valid(pt_out_valid),
    .pt_out_data(pt_out_data),
    .res_valid(res_valid),
    .res_data(res_data),
    .res_credit(res_credit),
    .ks_valid(ks_valid),
    .ks_data(ks_data),
    .ks_ready(ks_ready),
    .ring_in_valid(ring_in_valid),
    .ring_in_data(ring_in_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_data(ring_out_data),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // CASE FILE
  logic [255:0] words [0:DEPTH-1];
  string case_name = "workload";
  string path = "";
  int ops_base = 0;
  int ring_base = 0;
  int crossbar_base = 0;
  int ks_base = 0;
  int reset_base = 0;
  int pass_base = 0;
  int runs_base = 0;
  int requests_base = 0;
  int end_cycle = 0;
  int figure_first = 0;
  int figure_last = 0;
  int title_base = 0;
  logic [1023:0] title = '0;
  bit loaded = 1'b0;

  function automatic int count_of(int base);
    return int'(words[base][31:0]);
  endfunction

  initial begin
    for (int i = 0; i < DEPTH; i++) words[i] = '0;
    void'($value$plusargs("case=%s", case_name));
    path = {"tests/cases/", case_name, ".hex"};
    $readmemh(path, words);
    if (words[1][255:224] != 32'h7AC0) begin
      $display("BENCH FAIL case file %s missing or unreadable", path);
      $error("case file");
    end
    ops_base = int'(words[0][31:0]);
    ring_base = int'(words[0][63:32]);
    crossbar_base = int'(words[0][95:64]);
    ks_base = int'(words[0][127:96]);
    reset_base = int'(words[0][159:128]);
    pass_base = int'(words[0][191:160]);
    runs_base = int'(words[0][223:192]);
    requests_base = int'(words[0][255:224]);
    end_cycle = int'(words[1][31:0]);
    figure_first = int'(words[1][63:32]);
    figure_last = int'(words[1][95:64]);
    title_base = int'(words[1][159:128]);
    title = {words[title_base], words[title_base + 1], words[title_base + 2], words[title_base + 3]};
    $display("CASE %s: %0s", case_name, title);
    loaded = 1'b1;
  end

  // ERRORS
  task automatic fail(input string message);
    $display("BENCH FAIL cycle %0d: %s", cycle, message);
    $error("%s", message);
  endtask

  // CLOCKS
  real period_ns = 0.909;
  int cycle = 0;
  int ring_cycle = 0;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      #(period_ns / 2.0);
      clk = ~clk;
    end
  end

  initial begin
    #1.3137;
    forever begin
      ring_clk = ~ring_clk;
      #2.0;
    end
  end

  always @(posedge clk) cycle <= cycle + 1;
  always @(posedge ring_clk) ring_cycle <= ring_cycle + 1;

  // RESETS
  localparam int CLK_RESET = 1;
  localparam int RING_RESET = 2;
  localparam int TEST_MODE = 4;

  int clk_resets = 0;
  int ring_resets = 0;
  int test_mode_windows = 0;

  task automatic set_reset(input int kind, input logic asserted);
    case (kind)
      CLK_RESET: rst_n = !asserted;
      RING_RESET: ring_rst_n = !asserted;
      default: test_mode = asserted;
    endcase
  endtask

  task automatic drive_resets(input int kind);
    int count;
    real fall;
    real length;
    wait (loaded);
    count = count_of(reset_base);
    for (int i = 0; i < count; i++) begin
      logic [255:0] record;
      record = words[reset_base + 1 + i];
      if ((int'(record[103:96]) & kind) != 0) begin
        fall = real'(record[63:0]) * 1.0e-4;
        length = real'(record[95:64]) * 1.0e-4;
        if (fall > $realtime) #(fall - $realtime);
        set_reset(kind, 1'b1);
        case (kind)
          CLK_RESET: clk_resets++;
          RING_RESET: ring_resets++;
          default: test_mode_windows++;
        endcase
        #(length);
        set_reset(kind, 1'b0);
      end
    end
  endtask

  initial drive_resets(CLK_RESET);
  initial drive_resets(RING_RESET);
  initial drive_resets(TEST_MODE);

  // The internal resets are released through a two-stage synchronizer and two more stages, and assert through
  // the two later stages; these copies give the cycles in which the block is in reset as seen at its ports.
  // In test_mode rst_n itself is the internal reset, and the cases change it before the falling edge.
  logic [3:0] clk_sync = '0;
  logic [3:0] ring_sync = '0;
  logic clk_sync_seen = 1'b0;
  logic ring_sync_seen = 1'b0;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) clk_sync[1:0] <= 2'b00;
    else clk_sync[1:0] <= {clk_sync[0], 1'b1};
  end

  always @(posedge clk) clk_sync[3:2] <= clk_sync[2:1];

  always @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) ring_sync[1:0] <= 2'b00;
    else ring_sync[1:0] <= {ring_sync[0], 1'b1};
  end

  always @(posedge ring_clk) ring_sync[3:2] <= ring_sync[2:1];

  wire clk_in_reset = test_mode ? !rst_n : !clk_sync[3];
  wire ring_in_reset = !ring_sync[3];

  // DATA GENERATORS
  function automatic logic [63:0] mix(input logic [63:0] state);
    logic [63:0] z;
    z = state;
    z = (z ^ (z >> 30)) * 64'hBF58_476D_1CE4_E5B9;
    z = (z ^ (z >> 27)) * 64'h94D0_49BB_1331_11EB;
    return z ^ (z >> 31);
  endfunction

  function automatic logic [OPERAND_BITS-1:0] operand_beat(input logic [255:0] segment, input int index);
    logic [OPERAND_BITS-1:0] beat;
    logic [63:0] base;
    logic [63:0] random;
    logic [27:0] raw;
    logic [27:0] value;
    logic [27:0] q;
    logic [7:0] mode;
    logic mark;
    beat = '0;
    base = {25'b0, segment[127:96], index[6:0]};
    mode = segment[95:88];
    q = segment[155:128];
    for (int j = 0; j < 4 * SLICES; j++) begin
      random = mix(base + GOLDEN * 64'(j + 1));
      raw = random[27:0];
      case (mode)
        8'd0: value = (raw >= q) ? raw - q : raw;
        8'd1: value = q - 28'd1;
        8'd2: value = raw;
        default: value = '0;
      endcase
      beat[28 * j +: 28] = value;
    end
    if (index == 0) mark = segment[56];
    else if (index == 127) mark = segment[57];
    else mark = segment[58] & index[0];
    beat[112 * SLICES +: 32] = {segment[82:77], segment[76:69], segment[68:64], segment[63:59], mark, index[6:0]};
    return beat;
  endfunction

  function automatic logic [511:0] pass_data(input logic [31:0] seed, input int number);
    logic [511:0] data;
    logic [63:0] base;
    base = {16'b0, seed, number[15:0]};
    for (int w = 0; w < 8; w++) data[64 * w +: 64] = mix(base + GOLDEN * 64'(w + 1));
    return data;
  endfunction

  // OPERAND STREAM
  int segment_number = 0;
  int beats_driven = 0;
  int window_beats = 0;
  bit closing [int];

  task automatic drive_operands();
    logic [255:0] segment;
    int start;
    int stride;
    int count;
    int step;
    logic [63:0] noise;
    noise = mix(64'(cycle) ^ 64'h1234);
    op_valid = 1'b0;
    op_data = {noise[31:8], 1'b1, 7'd0, {(OPERAND_BITS - 32) {cycle[0]}}};
    while (segment_number < count_of(ops_base)) begin
      segment = words[ops_base + 1 + segment_number];
      start = int'(segment[31:0]);
      count = int'(segment[47:40]);
      stride = int'(segment[55:48]);
      if (start + (count - 1) * stride < cycle) segment_number++;
      else break;
    end
    if (segment_number < count_of(ops_base)) begin
      segment = words[ops_base + 1 + segment_number];
      start = int'(segment[31:0]);
      count = int'(segment[47:40]);
      stride = int'(segment[55:48]);
      if (cycle >= start && (cycle - start) % stride == 0) begin
        step = (cycle - start) / stride;
        op_valid = 1'b1;
        op_data = operand_beat(segment, int'(segment[38:32]) + step);
        beats_driven++;
        if (cycle >= figure_first && cycle <= figure_last) window_beats++;
        if (int'(segment[38:32]) + step == 127 && segment[57]) closing[cycle] = 1'b1;
      end
    end
  endtask

  // PASS-THROUGH
  int pass_number = 0;
  int pass_beats = 0;
  int pass_checked = 0;
  logic pass_valid_1 = 1'b0;
  logic pass_valid_2 = 1'b0;
  logic [511:0] pass_data_1 = '0;
  logic [511:0] pass_data_2 = '0;

  task automatic drive_pass_through();
    logic [255:0] segment;
    int start;
    int count;
    int stride;
    pt_in_valid = 1'b0;
    pt_in_data = {8 {mix(64'(cycle) + 64'h77)}};
    while (pass_number < count_of(pass_base)) begin
      segment = words[pass_base + 1 + pass_number];
      start = int'(segment[31:0]);
      count = int'(segment[47:32]);
      stride = int'(segment[55:48]);
      if (start + (count - 1) * stride < cycle) pass_number++;
      else break;
    end
    if (pass_number < count_of(pass_base)) begin
      segment = words[pass_base + 1 + pass_number];
      start = int'(segment[31:0]);
      stride = int'(segment[55:48]);
      if (cycle >= start && (cycle - start) % stride == 0) begin
        pt_in_valid = 1'b1;
        pt_in_data = pass_data(segment[127:96], (cycle - start) / stride);
        pass_beats++;
      end
    end
  endtask

  task automatic check_pass_through();
    if (!clk_sync_seen) return;
    if (pt_out_valid !== pass_valid_2) fail($sformatf("pt_out_valid is %b, expected %b", pt_out_valid, pass_valid_2));
    else if (pass_valid_2) begin
      if (pt_out_data !== pass_data_2) fail("pt_out_data differs from the beat two cycles earlier");
      pass_checked++;
    end
  endtask

  // stage 1 takes the beat of this cycle, so it moves after the beat is driven
  task automatic shift_pass_through();
    pass_valid_2 = clk_in_reset ? 1'b0 : pass_valid_1;
    pass_data_2 = pass_data_1;
  endtask

  task automatic load_pass_through();
    pass_valid_1 = clk_in_reset ? 1'b0 : pt_in_valid;
    pass_data_1 = pt_in_data;
  endtask

  // CROSSBAR
  int crossbar_event = 0;
  int credit_delay = 1;
  bit in_gap = 1'b0;
  int capacity = 0;
  int held = 0;
  int most_held = 0;
  int credits_returned = 0;
  int due [$];

  task automatic crossbar_step();
    logic [255:0] event_word;
    while (crossbar_event < count_of(crossbar_base)) begin
      event_word = words[crossbar_base + 1 + crossbar_event];
      if (int'(event_word[31:0]) > cycle) break;
      case (int'(event_word[39:32]))
        SET_K: credit_delay = int'(event_word[63:48]);
        GAP_START: in_gap = 1'b1;
        GAP_END: in_gap = 1'b0;
        SET_CAPACITY: capacity = int'(event_word[63:48]);
        default: ;
      endcase
      crossbar_event++;
    end
    if (res_valid === 1'b1 && clk_sync_seen) begin
      due.push_back(cycle + credit_delay);
      held++;
      if (held > most_held) most_held = held;
      if (held > capacity) fail($sformatf("crossbar holds %0d beats with %0d credits granted", held, capacity));
    end
    res_credit = 1'b0;
    if (!in_gap && due.size() > 0 && due[0] <= cycle) begin
      void'(due.pop_front());
      res_credit = 1'b1;
      held--;
      credits_returned++;
    end
  endtask

  // RESULTS
  int run_number = 0;
  int run_offset = 0;
  int beats_checked = 0;
  int groups_checked = 0;
  int latencies_checked = 0;
  bit choice = 1'b0;
  int choices_new = 0;
  int choices_old = 0;

  function automatic logic [RESULT_BITS-1:0] expected_beat(input logic [255:0] run, input int offset, input int block);
    int number;
    number = int'(run[40:32]) + offset;
    return {run[56], run[55:50], 7'(number % 128), 2'(number / 128), words[block + number][28 * SLICES - 1:0]};
  endfunction

  task automatic check_results();
    logic [255:0] run;
    int expected_cycle;
    int primary;
    int alternative;
    logic [RESULT_BITS-1:0] old_beat;
    logic [RESULT_BITS-1:0] new_beat;
    if (!clk_sync_seen) return;
    if (run_number < count_of(runs_base)) begin
      run = words[runs_base + 1 + run_number];
      expected_cycle = int'(run[31:0]) + run_offset;
    end
    else expected_cycle = -1;
    if (res_valid === 1'b1) begin
      if (expected_cycle != cycle) begin
        fail($sformatf("unexpected result beat %h", res_data));
        return;
      end
      primary = int'(run[95:64]);
      alternative = int'(run[127:96]);
      old_beat = expected_beat(run, run_offset, primary);
      new_beat = expected_beat(run, run_offset, alternative);
      if (run[60] && run_offset == 0) begin
        choice = run[58] && res_data === new_beat && res_data !== old_beat;
        if (run[58] && choice) choices_new++;
        else if (run[58]) choices_old++;
        if (run[57]) begin
          if (!closing.exists(int'(run[159:128])))
            fail($sformatf("group %0d did not close at cycle %0d", int'(run[175:160]), int'(run[159:128])));
          if (cycle - int'(run[159:128]) != 22)
            fail($sformatf("first result beat %0d cycles after the last operand", cycle - int'(run[159:128])));
          latencies_checked++;
        end
      end
      // a drain that starts while a commit to its limb crosses may see either entry, but only one of them
      if (res_data !== (choice ? new_beat : old_beat))
        fail($sformatf("group %0d beat %0d: res_data %h, expected %h", int'(run[175:160]),
                       int'(run[40:32]) + run_offset, res_data, choice ? new_beat : old_beat));
      beats_checked++;
      run_offset++;
      if (run_offset == int'(run[49:41])) begin
        if (run[59]) groups_checked++;
        run_number++;
        run_offset = 0;
      end
    end
    else if (res_valid !== 1'b0) fail("res_valid is unknown");
    else if (expected_cycle == cycle) fail($sformatf("missing result beat %0d of group %0d", int'(run[40:32]) + run_offset,
                                                   int'(run[175:160])));
  endtask

  // KEY-SWITCH ENGINE
  int ks_event = 0;
  int request_number = 0;
  int requests_checked = 0;
  int requests_held = 0;
  int requests_withdrawn = 0;
  logic showing = 1'b0;
  logic [63:0] shown = '0;
  logic was_in_reset = 1'b0;

  task automatic ks_schedule();
    logic [255:0] event_word;
    while (ks_event < count_of(ks_base)) begin
      event_word = words[ks_base + 1 + ks_event];
      if (int'(event_word[31:0]) > cycle) break;
      ks_ready = event_word[32];
      ks_event++;
    end
  endtask

  task automatic check_requests();
    logic [255:0] request;
    int show;
    if (!clk_sync_seen) return;
    if (request_number < count_of(requests_base)) begin
      request = words[requests_base + 1 + request_number];
      show = int'(request[95:64]);
    end
    else show = -1;
    if (ks_valid === 1'b1 && was_in_reset) fail("ks_valid high in the cycle after a cycle of internal reset");
    if (ks_valid === 1'b1) begin
      if (showing) begin
        if (ks_data !== shown) fail("ks_data changed before the request was taken");
        requests_held++;
      end
      else begin
        if (show < 0) begin
          fail($sformatf("unexpected request %h", ks_data));
          return;
        end
        if (show != cycle) fail($sformatf("request %0d shown in cycle %0d, expected %0d", request_number, cycle, show));
        if (ks_data !== request[63:0]) fail($sformatf("request %0d is %h, expected %h", request_number, ks_data, request[63:0]));
      end
      showing = 1'b1;
      shown = ks_data;
      if (ks_ready) begin
        if (request[96]) fail("a request that a reset withdraws was taken");
        showing = 1'b0;
        request_number++;
        requests_checked++;
      end
    end
    else if (ks_valid !== 1'b0) fail("ks_valid is unknown");
    else begin
      if (showing && !clk_in_reset) fail("ks_valid fell before the request was taken");
      if (showing && request[96]) begin
        request_number++;
        requests_withdrawn++;
      end
      showing = 1'b0;
      if (show == cycle) fail($sformatf("request %0d missing", request_number));
    end
  endtask

  // MAIN CLK STEP
  always @(negedge clk) begin
    if (clk_in_reset && cycle >= 4) clk_sync_seen <= 1'b1;
    ks_schedule();
    check_results();
    crossbar_step();
    check_requests();
    check_pass_through();
    shift_pass_through();
    drive_operands();
    drive_pass_through();
    load_pass_through();
    was_in_reset = clk_in_reset;
    if (cycle == end_cycle) finish_run();
    if (cycle > end_cycle + 100) fail("watchdog: run did not end");
  end

  // RING MASTER
  int ring_record = 0;
  localparam int SEND_HEADER = 0;
  localparam int SEND_DATA = 1;
  localparam int AWAIT_REPLY = 2;
  int ring_phase = SEND_HEADER;
  int ring_words_checked = 0;
  int ring_reads = 0;
  int ring_writes = 0;
  int ring_retries = 0;
  logic waiting_response = 1'b0;
  logic response_seen = 1'b0;
  logic response_retry = 1'b0;
  logic [255:0] current = '0;

  // words in flight, as the node should forward them
  logic flight_valid [2];
  logic [31:0] flight_data [2];
  logic [31:0] flight_mask [2];
  logic [31:0] flight_alternative [2];
  logic flight_alternative_used [2];
  logic flight_header [2];
  logic flight_retry_free [2];
  logic flight_id_check [2];

  initial begin
    for (int i = 0; i < 2; i++) begin
      flight_valid[i] = 1'b0;
      flight_data[i] = '0;
      flight_mask[i] = '0;
      flight_alternative[i] = '0;
      flight_alternative_used[i] = 1'b0;
      flight_header[i] = 1'b0;
      flight_retry_free[i] = 1'b0;
      flight_id_check[i] = 1'b0;
    end
  end

  task automatic check_ring();
    logic [31:0] mask;
    if (!ring_sync_seen) return;
    if (ring_out_valid !== flight_valid[1]) begin
      fail($sformatf("ring_out_valid is %b, expected %b", ring_out_valid, flight_valid[1]));
      return;
    end
    if (!flight_valid[1]) return;
    mask = flight_mask[1];
    if (flight_header[1] && flight_retry_free[1]) mask[28] = 1'b0;
    if ((ring_out_data & mask) !== (flight_data[1] & mask)
        && !(flight_alternative_used[1] && (ring_out_data & mask) === (flight_alternative[1] & mask)))
      fail($sformatf("ring word %h, expected %h under mask %h", ring_out_data, flight_data[1], mask));
    if (flight_id_check[1] && ring_out_data[15:8] !== 8'(SLICES))
      fail($sformatf("ID register gives %0d slices, the testbench has %0d", ring_out_data[15:8], SLICES));
    if (flight_header[1] && ring_out_data[28]) ring_retries++;
    if (flight_header[1] && waiting_response) begin
      response_seen = 1'b1;
      response_retry = ring_out_data[28];
    end
    ring_words_checked++;
  endtask

  task automatic ring_drive();
    logic [31:0] expect_header;
    logic [63:0] noise;
    noise = mix(64'(ring_cycle));
    ring_in_valid = 1'b0;
    ring_in_data = noise[31:0];
    flight_valid[0] = 1'b0;
    flight_header[0] = 1'b0;
    flight_alternative_used[0] = 1'b0;
    flight_retry_free[0] = 1'b0;
    flight_id_check[0] = 1'b0;
    if (ring_phase == AWAIT_REPLY) begin
      if (!response_seen) return;
      waiting_response = 1'b0;
      response_seen = 1'b0;
      if (response_retry) ring_phase = SEND_HEADER;
      else begin
        ring_phase = SEND_HEADER;
        ring_record++;
      end
      return;
    end
    if (ring_phase == SEND_HEADER) begin
      if (ring_record >= count_of(ring_base)) return;
      current = words[ring_base + 1 + ring_record];
      if (int'(current[31:0]) > cycle) return;
      ring_in_valid = 1'b1;
      ring_in_data = current[63:32];
      expect_header = current[127:96];
      flight_valid[0] = 1'b1;
      flight_data[0] = expect_header;
      flight_mask[0] = current[DONE_UNCHECKED] ? 32'hDFFF_FFFF : 32'hFFFF_FFFF;
      flight_header[0] = 1'b1;
      flight_retry_free[0] = current[MAY_RETRY];
      if (current[63:62] == 2'd1) ring_reads++;
      if (current[63:62] == 2'd2) ring_writes++;
      ring_phase = SEND_DATA;
    end
    else begin
      if (!current[LONE_HEADER]) begin
        ring_in_valid = 1'b1;
        ring_in_data = current[95:64];
        flight_valid[0] = 1'b1;
        flight_data[0] = current[159:128];
        flight_mask[0] = current[191:160];
        flight_alternative[0] = current[223:192];
        flight_alternative_used[0] = current[ALTERNATIVE];
        flight_id_check[0] = current[63:62] == 2'd1 && current[39:32] == 8'h00 && current[59:52] == 8'(NODE);
      end
      if (current[MAY_RETRY]) begin
        ring_phase = AWAIT_REPLY;
        waiting_response = 1'b1;
        response_seen = 1'b0;
      end
      else begin
        ring_phase = SEND_HEADER;
        ring_record++;
      end
    end
  endtask

  always @(negedge ring_clk) begin
    if (ring_in_reset && ring_cycle >= 4) ring_sync_seen <= 1'b1;
    check_ring();
    flight_valid[1] = ring_in_reset ? 1'b0 : flight_valid[0];
    flight_data[1] = flight_data[0];
    flight_mask[1] = flight_mask[0];
    flight_alternative[1] = flight_alternative[0];
    flight_alternative_used[1] = flight_alternative_used[0];
    flight_header[1] = flight_header[0];
    flight_retry_free[1] = flight_retry_free[0];
    flight_id_check[1] = flight_id_check[0];
    ring_drive();
    if (ring_in_reset) flight_valid[0] = 1'b0;
  end

  // END OF RUN
  task automatic finish_run();
    if (run_number != count_of(runs_base))
      fail($sformatf("%0d result runs still expected", count_of(runs_base) - run_number));
    if (request_number != count_of(requests_base))
      fail($sformatf("%0d requests still expected", count_of(requests_base) - request_number));
    if (ring_record != count_of(ring_base))
      fail($sformatf("%0d ring packets not sent", count_of(ring_base) - ring_record));
    $display("CHECK results: %0d beats of %0d groups, residues of %0d slices, component, index, tag, rescale flag, order and cycle",
             beats_checked, groups_checked, SLICES);
    $display("CHECK latency: first result beat 22 cycles after the last operand for %0d groups", latencies_checked);
    $display("CHECK requests: %0d requests, every field, order, first cycle shown, %0d held cycles unchanged",
             requests_checked, requests_held);
    $display("CHECK crossbar: %0d credits returned, at most %0d beats held, never above the credits granted",
             credits_returned, most_held);
    $display("CHECK pass-through: %0d beats out exactly 2 cycles after entry, valid low otherwise (%0d driven)",
             pass_checked, pass_beats);
    $display("CHECK ring: %0d words forwarded in 2 cycles, %0d reads, %0d writes, %0d retries", ring_words_checked,
             ring_reads, ring_writes, ring_retries);
    if (choices_new + choices_old > 0)
      $display("CHECK limb table: %0d drains used the entry before the commit, %0d after it, none mixed", choices_old,
               choices_new);
    $display("CHECK resets: %0d rst_n and %0d ring_rst_n pulses, every output checked through them, %0d requests withdrawn",
             clk_resets, ring_resets, requests_withdrawn);
    if (test_mode_windows > 0)
      $display("CHECK test_mode: %0d windows, rst_n used as the internal reset without synchronizer stages",
               test_mode_windows);
    $display("CHECK operands: %0d beats driven", beats_driven);
    if (figure_last > figure_first) begin
      $display("FIGURE coefficients_per_cycle %0.3f", real'(SLICES * window_beats) / real'(figure_last - figure_first + 1));
      $display("FIGURE slices %0d", SLICES);
    end
    $display("FIGURE cycles %0d", end_cycle);
    $display("BENCH PASS");
    $finish;
  endtask

  initial begin
    #1;
    #((real'(end_cycle) + 5000.0) * period_ns);
    fail("watchdog: simulation time ran out");
  end

endmodule
