// Baryte-CNR top-level testbench
`timescale 1ns/1ps

module cnr_tb;

  localparam int BLOCK = 768;
  localparam int INPUT_DEPTH = 65536;
  localparam int EXPECTED_DEPTH = 65536;
  localparam int MAX_STREAMS = 64;
  localparam int MAX_RESETS = 256;
  localparam int MAX_BLOCKS = 256;
  localparam int MAX_ERRORS = 20;
  localparam longint PROGRESS_LIMIT = 12000;
  localparam longint CYCLE_LIMIT = 400000;
  localparam int RESET_LENGTH = 4;
  localparam int TAIL_CYCLES = 300;

  // case file entry kinds
  localparam logic [3:0] KIND_DATA = 4'd0;
  localparam logic [3:0] KIND_RESET = 4'd1;
  localparam logic [3:0] KIND_END = 4'd2;

  // input pacing and output readiness
  localparam int INPUT_FULL = 0;
  localparam int INPUT_RANDOM = 1;
  localparam int INPUT_RATE = 2;
  localparam int READY_ALWAYS = 0;
  localparam int READY_RANDOM = 1;
  localparam int READY_STALL = 2;

  // reset placement for reset marks
  localparam int AFTER_LAST_BEAT = 0;
  localparam int MID_OUTPUT = 1;
  localparam int AFTER_DRAIN = 2;

  // stall run settings
  localparam int STALL_BLOCK = 3;
  localparam int STALL_OFFSET = 500;
  localparam int STALL_CYCLES = 3000;
  localparam int RING_SLOTS = 2048;
  localparam int OVERLAP = 256;

  // reset sweep settings, in cycles from the start of stream 1
  // Stream 1 opens with a ROTATOR_ENABLE write, which puts its samples one
  // cycle later, so every offset is one cycle later too.
  localparam int SWEEP_PASS1_FIRST = 1001;
  localparam int SWEEP_PASS1_STEPS = 26;
  localparam int SWEEP_PASS2_FIRST = 1501;
  localparam int SWEEP_PASS2_STEPS = 8;

  // phase reset run settings, in cycles from the start of stream 1
  localparam int PHASE_CUT_FIRST = 1501;
  localparam int PHASE_CUT_STEP = 12;
  localparam int PHASE_CUTS = 2;

  // ports
  logic clk = 1'b0;
  logic rst_n = 1'b1;
  logic scan_en = 1'b0;
  logic [11:0] scan_in = '0;
  wire [11:0] scan_out;
  logic [47:0] s_axis_tdata = '0;
  logic s_axis_tuser = 1'b0;
  logic s_axis_tlast = 1'b0;
  logic s_axis_tvalid = 1'b0;
  wire s_axis_tready;
  wire [31:0] m_axis_tdata;
  wire m_axis_tlast;
  wire m_axis_tvalid;
  logic m_axis_tready = 1'b1;

  cnr_top dut (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .s_axis_tdata(s_axis_tdata),
    .s_axis_tuser(s_axis_tuser),
    .s_axis_tlast(s_axis_tlast),
    .s_axis_tvalid(s_axis_tvalid),
    .s_axis_tready(s_axis_tready),
    .m_axis_tdata(m_axis_tdata),
    .m_axis_tlast(m_axis_tlast),
    .m_axis_tvalid(m_axis_tvalid),
    .m_axis_tready(m_axis_tready)
  );

  // run settings
  string test_name = "";
  string case_dir = "tests/cases";
  string case_name = "";
  real period_ns = 7.69;
  int unsigned seed = 1;
  int unsigned input_random = 1;
  int unsigned ready_random = 1;
  int input_mode = INPUT_FULL;
  int input_percent = 100;
  int ready_mode = READY_ALWAYS;
  int ready_percent = 100;

  // case data
  logic [55:0] input_entries [INPUT_DEPTH];
  logic [39:0] expected_entries [EXPECTED_DEPTH];
  int expected_stream_start [MAX_STREAMS];
  int expected_stream_length [MAX_STREAMS];
  int input_stream_samples [MAX_STREAMS];
  int stream_count = 0;

  // monitor state
  longint cycle = 0;
  logic [7:0] reset_history = 8'hFF;
  logic in_reset_window = 1'b0;
  logic checking = 1'b0;
  logic input_taken = 1'b0;
  int resets_issued = 0;
  int resets_seen = 0;
  int reset_target [MAX_RESETS];
  int current_stream = 0;
  int expected_pointer = 0;
  int stream_outputs = 0;
  int stream_samples = 0;
  logic stream_done = 1'b0;
  int block_errors = 0;
  longint block_end [MAX_BLOCKS];
  longint last_transfer = 0;
  int errors = 0;
  int outputs_checked = 0;
  int beats_taken = 0;
  int max_source_fill = 0;
  localparam int DECIMATOR_BUFFER = 1473;
  longint rate_start = 0;
  logic rate_active = 1'b0;
  longint offer_until = 0;
  logic held_tlast = 1'b0;
  logic held_tlast_known = 1'b0;
  int idle_tlast_checks = 0;
  int idle_tlast_high = 0;

  // previous edge, for the handshake rules
  logic previous_valid = 1'b0;
  logic previous_m_stalled = 1'b0;
  logic [32:0] previous_m_beat = '0;
  logic previous_s_stalled = 1'b0;
  logic [49:0] previous_s_beat = '0;

  // outputs seen a quarter period after the edge
  logic settled_valid = 1'b0;
  logic settled_s_ready = 1'b0;
  logic settled_m_valid = 1'b0;
  logic [32:0] settled_m_beat = '0;

  function automatic int unsigned next_random(inout int unsigned state);
    state ^= state << 13;
    state ^= state >> 17;
    state ^= state << 5;
    return state;
  endfunction

  // Stop at once, so that a failure is the last line.
  task automatic abort(input string message);
    errors++;
    $display("BENCH FAIL: [%s] cycle %0d: %s", test_name, cycle, message);
    $display("BENCH FAIL: [%s] stopped with %0d errors", test_name, errors);
    $finish;
    @(negedge clk);
  endtask

  task automatic fail(input string message);
    if (errors + 1 >= MAX_ERRORS) abort(message);
    errors++;
    $display("BENCH FAIL: [%s] cycle %0d: %s", test_name, cycle, message);
  endtask

  function automatic string iq_text(input logic [31:0] word);
    return $sformatf("(%0d, %0d)", $signed(word[15:0]), $signed(word[31:16]));
  endfunction

  // Clock

  initial begin
    forever begin
      #(period_ns / 2.0);
      clk = 1'b1;
      #(period_ns / 2.0);
      clk = 1'b0;
    end
  end

  // Case files

  task automatic load_case(input string name);
    string input_path;
    string expected_path;
    int input_end;
    int expected_end;
    int expected_streams;
    logic [3:0] kind;

    input_path = {case_dir, "/", name, ".in.hex"};
    expected_path = {case_dir, "/", name, ".out.hex"};
    for (int i = 0; i < INPUT_DEPTH; i++) input_entries[i] = '1;
    for (int i = 0; i < EXPECTED_DEPTH; i++) expected_entries[i] = '1;
    $readmemh(input_path, input_entries);
    $readmemh(expected_path, expected_entries);

    // split the input into streams at reset marks
    input_end = -1;
    stream_count = 1;
    input_stream_samples[0] = 0;
    for (int i = 0; i < INPUT_DEPTH; i++) begin
      kind = input_entries[i][55:52];
      if (kind == KIND_END) begin
        input_end = i;
        break;
      end else if (kind == KIND_RESET) begin
        if (stream_count == MAX_STREAMS) begin
          abort($sformatf("%s has more than %0d streams", input_path, MAX_STREAMS));
        end
        input_stream_samples[stream_count] = 0;
        stream_count++;
      end else if (kind == KIND_DATA) begin
        if (!input_entries[i][49]) input_stream_samples[stream_count - 1]++;
      end else begin
        abort($sformatf("%s entry %0d has kind %0d, or the file is missing", input_path, i, kind));
      end
    end
    if (input_end < 0) begin
      abort($sformatf("%s has no end mark", input_path));
    end

    // split the expected output the same way
    expected_end = -1;
    expected_streams = 1;
    expected_stream_start[0] = 0;
    expected_stream_length[0] = 0;
    for (int i = 0; i < EXPECTED_DEPTH; i++) begin
      kind = expected_entries[i][39:36];
      if (kind == KIND_END) begin
        expected_end = i;
        break;
      end else if (kind == KIND_RESET) begin
        if (expected_streams == MAX_STREAMS) begin
          abort($sformatf("%s has more than %0d streams", expected_path, MAX_STREAMS));
        end
        expected_stream_start[expected_streams] = i + 1;
        expected_stream_length[expected_streams] = 0;
        expected_streams++;
      end else if (kind == KIND_DATA) begin
        expected_stream_length[expected_streams - 1]++;
      end else begin
        abort($sformatf("%s entry %0d has kind %0d, or the file is missing", expected_path, i, kind));
      end
    end
    if (expected_end < 0) begin
      abort($sformatf("%s has no end mark", expected_path));
    end
    if (expected_streams != stream_count) begin
      abort($sformatf("%s has %0d streams and %s has %0d", input_path, stream_count, expected_path, expected_streams));
    end

    $display("[%s] case %s: %0d input entries, %0d expected outputs, %0d stream(s)",
             test_name, name, input_end, expected_end - (expected_streams - 1), stream_count);
    for (int k = 0; k < stream_count; k++) begin
      $display("[%s]   stream %0d: %0d samples in, %0d samples out",
               test_name, k, input_stream_samples[k], expected_stream_length[k]);
    end
  endtask

  // Monitor

  task automatic start_stream(input int stream);
    if (resets_seen > 0) begin
      $display("[%s] stream %0d cut by reset after %0d of %0d outputs",
               test_name, current_stream, stream_outputs, expected_stream_length[current_stream]);
    end
    current_stream = stream;
    expected_pointer = expected_stream_start[stream];
    stream_outputs = 0;
    stream_samples = 0;
    stream_done = expected_entries[expected_pointer][39:36] != KIND_DATA;
    block_errors = 0;
  endtask

  task automatic check_output();
    logic [39:0] expected;
    int block;
    int index;

    expected = expected_entries[expected_pointer];
    if (stream_done) begin
      fail($sformatf("stream %0d: output %0d %s beyond the %0d expected",
                     current_stream, stream_outputs, iq_text(m_axis_tdata), expected_stream_length[current_stream]));
      return;
    end

    block = stream_outputs / BLOCK;
    index = stream_outputs % BLOCK;
    if (m_axis_tdata != expected[31:0] || m_axis_tlast != expected[32]) begin
      block_errors++;
      fail($sformatf("stream %0d block %0d sample %0d: got %s tlast %0d, expected %s tlast %0d",
                     current_stream, block, index, iq_text(m_axis_tdata), m_axis_tlast,
                     iq_text(expected[31:0]), expected[32]));
    end
    outputs_checked++;
    stream_outputs++;
    expected_pointer++;
    stream_done = expected_entries[expected_pointer][39:36] != KIND_DATA;

    // report each finished block
    if (expected[32]) begin
      if (block < MAX_BLOCKS) block_end[block] = cycle;
      if (block == 0) begin
        $display("[%s] stream %0d block %0d: %0d mismatches, tlast at cycle %0d",
                 test_name, current_stream, block, block_errors, cycle);
      end else if (block < MAX_BLOCKS) begin
        $display("[%s] stream %0d block %0d: %0d mismatches, tlast at cycle %0d, %0d cycles after block %0d",
                 test_name, current_stream, block, block_errors, cycle, cycle - block_end[block - 1], block - 1);
      end
      block_errors = 0;
    end
  endtask

  always @(posedge clk) begin
    logic s_take;
    logic m_take;
    logic first_after_reset;
    logic [32:0] m_beat;
    logic [49:0] s_beat;

    cycle++;
    reset_history = {reset_history[6:0], rst_n};
    in_reset_window = !reset_history[3] || !reset_history[4];
    first_after_reset = !reset_history[5] && reset_history[4] && reset_history[3];
    s_take = s_axis_tvalid && s_axis_tready;
    m_take = m_axis_tvalid && m_axis_tready;
    m_beat = {m_axis_tlast, m_axis_tdata};
    s_beat = {s_axis_tuser, s_axis_tlast, s_axis_tdata};
    input_taken = s_take;

    // reset reaches the ports three edges after rst_n
    if (!reset_history[3] && reset_history[4]) begin
      if (resets_seen < resets_issued) begin
        start_stream(reset_target[resets_seen]);
      end else begin
        fail("reset window without a reset from the bench");
      end
      resets_seen++;
      checking = 1'b1;
    end

    if (checking) begin
      // ports closed while the block is in reset
      if (in_reset_window) begin
        if (s_axis_tready) fail("s_axis_tready high while the block is in reset");
        if (m_axis_tvalid) fail("m_axis_tvalid high while the block is in reset");
      end

      // access in the first cycle after reset
      if (first_after_reset) begin
        if (!s_axis_tvalid) fail("bench offered no beat in the first cycle after reset");
        else if (!s_axis_tready) fail("input not taken in the first cycle after reset");
      end

      // ports are driven from registers
      if (settled_valid) begin
        if (s_axis_tready != settled_s_ready) fail("s_axis_tready changed between clock edges");
        if (m_axis_tvalid != settled_m_valid) fail("m_axis_tvalid changed between clock edges");
        if (m_beat != settled_m_beat) fail("m_axis_tdata or tlast changed between clock edges");
      end

      // tlast held between beats, 0 after reset
      if (!reset_history[4]) begin
        if (m_axis_tlast) fail("m_axis_tlast high after reset");
        held_tlast = 1'b0;
        held_tlast_known = 1'b1;
      end else if (m_axis_tvalid) begin
        held_tlast = m_axis_tlast;
      end else if (held_tlast_known) begin
        idle_tlast_checks++;
        if (held_tlast) idle_tlast_high++;
        if (m_axis_tlast != held_tlast) begin
          fail($sformatf("m_axis_tlast %0d with tvalid low, the last beat presented had %0d", m_axis_tlast, held_tlast));
        end
      end

      // output held while stalled
      if (previous_valid && previous_m_stalled && !in_reset_window) begin
        if (!m_axis_tvalid) fail("m_axis_tvalid dropped before its transfer");
        else if (m_beat != previous_m_beat) fail("m_axis_tdata or tlast changed while stalled");
      end

      // input held while stalled
      if (previous_valid && previous_s_stalled && !in_reset_window) begin
        if (!s_axis_tvalid || s_beat != previous_s_beat) fail("bench dropped or changed a stalled input beat");
      end

      if (s_take) begin
        beats_taken++;
        if (!s_axis_tuser) stream_samples++;
      end
      if (m_take && !in_reset_window) check_output();
      if (s_take || m_take) last_transfer = cycle;

      // source queue of the rate run
      if (rate_active && cycle >= rate_start) begin
        int arrived;
        arrived = int'((2 * (cycle - rate_start)) / 5) + 1;
        if (arrived > input_stream_samples[current_stream]) arrived = input_stream_samples[current_stream];
        if (arrived - stream_samples > max_source_fill) max_source_fill = arrived - stream_samples;
      end

      previous_valid = 1'b1;
      previous_m_stalled = m_axis_tvalid && !m_axis_tready;
      previous_m_beat = m_beat;
      previous_s_stalled = s_axis_tvalid && !s_axis_tready;
      previous_s_beat = s_beat;
    end else begin
      last_transfer = cycle;
    end

    // watchdog
    if (cycle - last_transfer > PROGRESS_LIMIT) begin
      abort($sformatf("watchdog: no transfer for %0d cycles", PROGRESS_LIMIT));
    end
    if (cycle > CYCLE_LIMIT) begin
      abort($sformatf("watchdog: run exceeded %0d cycles", CYCLE_LIMIT));
    end
  end

  // Sample the outputs after the edge has settled
  always @(posedge clk) begin
    #(period_ns / 4.0);
    settled_valid = checking;
    settled_s_ready = s_axis_tready;
    settled_m_valid = m_axis_tvalid;
    settled_m_beat = {m_axis_tlast, m_axis_tdata};
  end

  // Output readiness
  always @(negedge clk) begin
    case (ready_mode)
      READY_ALWAYS: m_axis_tready = 1'b1;
      READY_RANDOM: m_axis_tready = (next_random(ready_random) % 100) < ready_percent;
      default: m_axis_tready = 1'b0;
    endcase
  end

  // Input driver

  task automatic present(input logic [55:0] entry);
    s_axis_tvalid = 1'b1;
    s_axis_tuser = entry[49];
    s_axis_tlast = entry[48];
    s_axis_tdata = entry[47:0];
  endtask

  task automatic go_idle();
    s_axis_tvalid = 1'b0;
    s_axis_tuser = 1'b0;
    s_axis_tlast = 1'b0;
    s_axis_tdata = '0;
  endtask

  // Offer a beat that changes nothing kept across a reset: a sample, or a
  // configuration beat without a marker, which the parser discards.
  task automatic present_filler();
    logic [55:0] entry;
    int unsigned bits;

    if (s_axis_tvalid && !input_taken) return;
    bits = next_random(input_random);
    entry = {8'h00, 24'(next_random(input_random)), 24'(next_random(input_random))};
    if (bits[3:0] == 4'd0) begin
      entry[49] = 1'b1;
      entry[48] = bits[4];
      entry[47:44] = 4'h0;
    end
    present(entry);
  endtask

  // Idle one cycle, still offering a beat up to the first edge after reset.
  task automatic idle_cycle();
    if (cycle + 1 <= offer_until) present_filler();
    else go_idle();
    @(negedge clk);
  endtask

  // Send one data entry and hold it until it is taken. A deadline of zero
  // means none; the beat stays offered when the deadline passes.
  task automatic send_entry(input int index, input int sample, input longint deadline, output logic sent);
    logic [55:0] entry;

    entry = input_entries[index];
    sent = 1'b0;

    // pace the source, except right after reset
    if (input_mode == INPUT_RANDOM && cycle + 1 > offer_until) begin
      while ((next_random(input_random) % 100) >= input_percent) idle_cycle();
    end else if (input_mode == INPUT_RATE && !entry[49]) begin
      while (cycle + 1 < rate_start + longint'((5 * sample + 1) / 2)) idle_cycle();
    end

    present(entry);
    do begin
      @(negedge clk);
      if (deadline != 0 && cycle >= deadline && !input_taken) return;
    end while (!input_taken);
    sent = 1'b1;
    go_idle();
  endtask

  // Send a stream from input_entries[start] to its reset or end mark.
  task automatic play_stream(input int start, input longint deadline, output int next);
    int index;
    int sample;
    logic sent;

    index = start;
    sample = 0;
    rate_start = cycle + 1;
    while (input_entries[index][55:52] == KIND_DATA) begin
      if (deadline != 0 && cycle >= deadline) break;
      send_entry(index, sample, deadline, sent);
      if (!sent) break;
      if (!input_entries[index][49]) sample++;
      index++;
    end
    next = index;
  endtask

  // Drive rst_n low in one or more pulses of a given length, offering a beat
  // in every cycle from three edges before the first pulse to two edges
  // after the start of the last. Each pulse restarts the expected output at
  // the given stream.
  task automatic pulse_reset(input int pulses, input int length, input int gap, input int stream);
    int span;
    int last_start;
    int offset;

    span = pulses * length + (pulses - 1) * gap;
    last_start = (pulses - 1) * (length + gap);
    offer_until = cycle + longint'(span) + 8;
    for (int p = 0; p < pulses; p++) begin
      reset_target[resets_issued] = stream;
      resets_issued++;
    end
    for (int edge_offset = -3; edge_offset < span || edge_offset <= last_start + 2; edge_offset++) begin
      offset = edge_offset % (length + gap);
      if (edge_offset >= 0 && edge_offset < span && offset < length) rst_n = 1'b0;
      else rst_n = 1'b1;
      present_filler();
      @(negedge clk);
    end
    rst_n = 1'b1;
  endtask

  // Wait at a reset mark as the run asks.
  task automatic wait_before_reset(input int placement);
    int target;

    if (placement == MID_OUTPUT && expected_stream_length[current_stream] >= BLOCK) begin
      target = expected_stream_length[current_stream] - BLOCK / 2;
      while (stream_outputs < target) idle_cycle();
    end else if (placement == AFTER_DRAIN) begin
      while (!stream_done) idle_cycle();
      repeat (1 + next_random(input_random) % 40) idle_cycle();
    end
  endtask

  // Wait for the last stream's outputs and a quiet tail.
  task automatic finish_run();
    while (resets_seen < resets_issued || !stream_done) idle_cycle();
    repeat (TAIL_CYCLES) idle_cycle();
  endtask

  // Power-up reset and the whole case with its reset marks
  task automatic run_case(input bit placement_cycle);
    int index;
    int resets;
    int placement;
    int length;
    string where;

    pulse_reset(1, RESET_LENGTH, 0, 0);
    index = 0;
    resets = 0;
    forever begin
      play_stream(index, 0, index);
      if (input_entries[index][55:52] == KIND_END) break;
      placement = placement_cycle ? (resets + 1) % 3 : AFTER_DRAIN;
      length = 1 + (resets % 4);
      resets++;
      wait_before_reset(placement);
      if (placement == MID_OUTPUT) where = "during output";
      else if (placement == AFTER_LAST_BEAT) where = "after the last beat";
      else where = "after the output drained";
      $display("[%s] reset %0d: %0d cycle(s) low from cycle %0d, %s", test_name, resets, length, cycle + 4, where);
      pulse_reset(1, length, 0, resets);
      index++;
    end
    finish_run();
  endtask

  // Runs

  task automatic run_workload();
    int blocks;
    int figure;

    run_case(0);
    blocks = expected_stream_length[0] / BLOCK;
    if (stream_count != 1 || blocks < 6 || blocks > MAX_BLOCKS) begin
      fail($sformatf("workload case needs one stream of 6 to %0d blocks, has %0d", MAX_BLOCKS, blocks));
      return;
    end

    // Leave out the first blocks, which fill the ring, and the last, whose
    // output meets no engine loads and leaves early.
    figure = int'((block_end[blocks - 2] - block_end[2] + longint'(blocks) - 5) / (longint'(blocks) - 4));
    $display("[%s] %0d cycles per block over blocks 3 to %0d", test_name, figure, blocks - 2);
    $display("FIGURE block_cycles %0d", figure);
  endtask

  task automatic run_stall();
    int blocks;
    int next;
    int limit;
    int earlier;
    int later;

    blocks = expected_stream_length[0] / BLOCK;
    limit = STALL_BLOCK * BLOCK + RING_SLOTS + BLOCK + 2 * OVERLAP;
    if (stream_count != 1 || blocks < STALL_BLOCK + 5 || blocks > MAX_BLOCKS || input_stream_samples[0] <= limit) begin
      fail($sformatf("stall run needs one stream of %0d or more blocks, has %0d", STALL_BLOCK + 5, blocks));
      return;
    end

    pulse_reset(1, RESET_LENGTH, 0, 0);
    fork
      play_stream(0, 0, next);
      begin
        // full rate for the reference blocks, random readiness after
        while (stream_outputs < STALL_BLOCK * BLOCK) @(negedge clk);
        ready_mode = READY_RANDOM;
        ready_percent = 50;
        $display("[%s] random output readiness from cycle %0d", test_name, cycle);
        while (stream_outputs < STALL_BLOCK * BLOCK + STALL_OFFSET) @(negedge clk);
        ready_mode = READY_STALL;
        $display("[%s] output stalled at cycle %0d with %0d samples taken", test_name, cycle, stream_samples);
        repeat (STALL_CYCLES) @(negedge clk);

        // block STALL_BLOCK + 2 cannot start pass 1, so its slots stay in use
        $display("[%s] stall ends at cycle %0d: %0d samples taken, the ring allows %0d",
                 test_name, cycle, stream_samples, limit);
        if (stream_samples != limit) begin
          fail($sformatf("input ring took %0d samples during the output stall, expected %0d", stream_samples, limit));
        end
        ready_mode = READY_ALWAYS;
      end
    join
    finish_run();

    // The backlog has drained when the last interval between two blocks
    // with a successor is back within 2% of the first two.
    earlier = int'(block_end[2] - block_end[0]) / 2;
    later = int'(block_end[blocks - 2] - block_end[blocks - 3]);
    $display("[%s] block interval %0d cycles before the stall and %0d at the end", test_name, earlier, later);
    if (later > earlier + earlier / 50 || later < earlier - earlier / 50) begin
      fail($sformatf("block interval did not return to %0d cycles after the stall (%0d)", earlier, later));
    end
  endtask

  task automatic run_reset_min();
    int segment_cycles [16] = '{0, 1, 2, 5, 17, 90, 260, 515, 780, 1300, 2100, 2700, 3400, 3900, 4600, 5300};
    int next;
    int pulses;
    int gap;
    int unsigned jitter;

    // power-up reset of one cycle from a random state
    pulse_reset(1, 1, 0, 0);
    for (int segment = 0; segment < 16; segment++) begin
      jitter = next_random(input_random) % 8;
      play_stream(0, cycle + longint'(segment_cycles[segment]) + longint'(jitter) + 1, next);
      pulses = 1 + (segment % 3);
      gap = 1 + (segment / 3) % 3;
      if (pulses == 1) $display("[%s] one-cycle reset at cycle %0d", test_name, cycle + 4);
      else $display("[%s] %0d one-cycle resets %0d cycles apart from cycle %0d", test_name, pulses, gap + 1, cycle + 4);
      pulse_reset(pulses, 1, gap, 0);
    end
    play_stream(0, 0, next);
    finish_run();
  endtask

  // One-cycle resets in the first block of stream 1. The first group steps
  // one cycle at a time across a pass-1 job, so that some reset meets every
  // cycle of a job's stores. The second falls in pass 2 among phase fetches.
  task automatic run_reset_sweep();
    int stream_start;
    int next;
    int offsets [$];

    for (int step = 0; step < SWEEP_PASS1_STEPS; step++) offsets.push_back(SWEEP_PASS1_FIRST + step);
    for (int step = 0; step < SWEEP_PASS2_STEPS; step++) offsets.push_back(SWEEP_PASS2_FIRST + 7 * step);
    if (stream_count != 2 || expected_stream_length[1] < 2 * BLOCK) begin
      fail("sweep run needs two streams, the second of 2 blocks or more");
      return;
    end

    // load the table and let stream 0 drain
    pulse_reset(1, RESET_LENGTH, 0, 0);
    play_stream(0, 0, next);
    while (!stream_done) idle_cycle();
    stream_start = next + 1;

    // cut stream 1 at each offset
    foreach (offsets[segment]) begin
      pulse_reset(1, 1, 0, 1);
      play_stream(stream_start, cycle + longint'(offsets[segment]), next);
    end
    $display("[%s] %0d one-cycle resets from %0d to %0d cycles into stream 1", test_name, offsets.size(),
             SWEEP_PASS1_FIRST, offsets[offsets.size() - 1]);

    // play stream 1 whole after one more reset
    pulse_reset(1, 1, 0, 1);
    play_stream(stream_start, 0, next);
    finish_run();
  endtask

  // One-cycle resets in pass 2 of stream 1, each followed by the whole
  // stream. The cuts fall while the engines wait for their phase words, so
  // a request that a reset leaves open would misplace the next rows' phases.
  task automatic run_reset_phase();
    int stream_start;
    int next;
    int offset;

    if (stream_count != 2 || expected_stream_length[1] < 2 * BLOCK) begin
      fail("phase reset run needs two streams, the second of 2 blocks or more");
      return;
    end

    // load the table and let stream 0 drain
    pulse_reset(1, RESET_LENGTH, 0, 0);
    play_stream(0, 0, next);
    while (!stream_done) idle_cycle();
    stream_start = next + 1;

    for (int cut = 0; cut < PHASE_CUTS; cut++) begin
      offset = PHASE_CUT_FIRST + cut * PHASE_CUT_STEP;
      pulse_reset(1, 1, 0, 1);
      play_stream(stream_start, cycle + longint'(offset), next);
      $display("[%s] stream 1 cut %0d cycles in, during pass 2", test_name, offset);

      // play stream 1 whole and check it
      pulse_reset(1, 1, 0, 1);
      play_stream(stream_start, 0, next);
      while (!stream_done) idle_cycle();
    end
    finish_run();
  endtask

  task automatic run_rate();
    int next;

    input_mode = INPUT_RATE;
    rate_active = 1'b1;
    pulse_reset(1, RESET_LENGTH, 0, 0);
    play_stream(0, 0, next);
    if (input_entries[next][55:52] != KIND_END) fail("rate run expects a case without reset marks");
    finish_run();
    $display("[%s] largest source queue %0d samples", test_name, max_source_fill);
    $display("FIGURE max_source_fifo %0d", max_source_fill);
    // Hold the queue to the buffering that the interface asks of the decimator
    if (max_source_fill > DECIMATOR_BUFFER) begin
      fail($sformatf("source queue reached %0d samples, over the %0d that the decimator buffers", max_source_fill, DECIMATOR_BUFFER));
    end
  endtask

  // Samples from a random start with no configuration, then a table with the
  // rotator on, then samples again with no configuration. Streams 0 and 2
  // must come out rotated by 0, whatever the table holds.
  task automatic run_power_up();
    if (stream_count != 3 || input_entries[0][49] || input_entries[0][55:52] != KIND_DATA) begin
      fail("power-up run needs three streams, the first starting with a sample");
      return;
    end
    run_case(0);
  endtask

  // Hold the design's assertions until the first reset
  // From a random start the design's checks see state that no reset has cleared yet.
  initial begin
    $assertoff;
    wait (resets_seen > 0);
    @(posedge clk);
    $asserton;
    $display("[%s] design assertions on after the first reset", test_name);
  end

  // Main

  initial begin
    if (!$value$plusargs("test=%s", test_name)) test_name = "";
    void'($value$plusargs("cases=%s", case_dir));
    void'($value$plusargs("period_ns=%f", period_ns));
    if ($value$plusargs("seed=%d", seed)) $display("[%s] seed %0d", test_name, seed);
    input_random = 32'h9E3779B9 ^ seed;
    ready_random = 32'h7F4A7C15 ^ (seed * 3);
    $display("[%s] clock period %0.3f ns", test_name, period_ns);

    case (test_name)
      "workload", "stall", "reset_min": case_name = "workload";
      "tone": case_name = "tone";
      "table", "rate": case_name = "table";
      "config": case_name = "config";
      "reset": case_name = "reset";
      "reset_sweep", "reset_phase": case_name = "sweep";
      "power_up": case_name = "power_up";
      default: begin
        abort($sformatf("unknown test '%s'", test_name));
      end
    endcase
    load_case(case_name);

    case (test_name)
      "workload": run_workload();
      "stall": run_stall();
      "tone": run_case(0);
      "table": begin
        input_mode = INPUT_RANDOM;
        input_percent = 80;
        ready_mode = READY_RANDOM;
        ready_percent = 85;
        run_case(0);
      end
      "config": begin
        input_mode = INPUT_RANDOM;
        input_percent = 70;
        run_case(1);
      end
      "reset": run_case(1);
      "reset_min": run_reset_min();
      "reset_sweep": run_reset_sweep();
      "reset_phase": run_reset_phase();
      "rate": run_rate();
      "power_up": run_power_up();
      default: ;
    endcase

    $display("[%s] %0d input beats taken, %0d outputs checked, %0d resets", test_name, beats_taken,
             outputs_checked, resets_issued - 1);
    $display("[%s] m_axis_tlast checked in %0d cycles with tvalid low, %0d of them high", test_name,
             idle_tlast_checks, idle_tlast_high);
    if (errors == 0 && outputs_checked > 0) begin
      $display("BENCH PASS");
    end else begin
      if (outputs_checked == 0) $display("BENCH FAIL: [%s] no output was checked", test_name);
      $display("BENCH FAIL: [%s] %0d errors", test_name, errors);
    end
    $finish;
  end

endmodule
