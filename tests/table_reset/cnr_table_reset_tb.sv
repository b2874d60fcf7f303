// Resets that meet a table load
`timescale 1ns/1ps

module cnr_table_reset_tb;

  localparam int ENGINES = 2;
  localparam int SCAN_WIDTH = 4 * (ENGINES + 1);
  localparam real PERIOD_NS = 7.69;
  localparam int BLOCK = 768;
  localparam int INPUT_DEPTH = 16384;
  localparam int EXPECTED_DEPTH = 16384;
  localparam int MAX_STREAMS = 16;
  localparam int WRITE_DEPTH = 64;
  localparam int MAX_ERRORS = 10;
  localparam int TAIL_CYCLES = 40;
  localparam longint CYCLE_LIMIT = 100000;

  // input entry kinds
  localparam logic [3:0] KIND_BEAT = 4'd0;
  localparam logic [3:0] KIND_LOST = 4'd1;
  localparam logic [3:0] KIND_RESET = 4'd2;
  localparam logic [3:0] KIND_DRAIN = 4'd3;
  localparam logic [3:0] KIND_END = 4'd4;

  // expected entry kinds
  localparam logic [3:0] EXPECTED_SAMPLE = 4'd0;
  localparam logic [3:0] EXPECTED_RESET = 4'd1;
  localparam logic [3:0] EXPECTED_END = 4'd2;

  // reset placements
  localparam int AT_REST = 0;
  localparam int IN_FLIGHT = 1;

  logic clk = 1'b0;
  logic rst_n = 1'bx;
  logic scan_en = 1'b0;
  logic [SCAN_WIDTH-1:0] scan_in = '0;
  wire [SCAN_WIDTH-1:0] scan_out;
  logic [47:0] s_axis_tdata = '0;
  logic s_axis_tuser = 1'b0;
  logic s_axis_tlast = 1'b0;
  logic s_axis_tvalid = 1'b0;
  wire s_axis_tready;
  wire [31:0] m_axis_tdata;
  wire m_axis_tlast;
  wire m_axis_tvalid;
  logic m_axis_tready = 1'b1;

  cnr_top #(
    .ENGINES(ENGINES)
  ) dut (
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

  // case data
  string case_dir = "tests/cases/table_reset";
  logic [63:0] input_entries [INPUT_DEPTH];
  logic [39:0] expected_entries [EXPECTED_DEPTH];
  longint entry_taken [INPUT_DEPTH];
  int input_end = -1;
  int stream_start [MAX_STREAMS];
  int stream_length [MAX_STREAMS];
  int stream_count = 0;
  int reset_entries = 0;

  // resets, numbered as the bench issues them
  int resets_issued = 0;
  longint reset_first [MAX_STREAMS];
  longint reset_last [MAX_STREAMS];
  int reset_placement [MAX_STREAMS];
  int reset_entry [MAX_STREAMS];
  int reset_next_beat [MAX_STREAMS];
  bit reset_acted [MAX_STREAMS];
  bit reset_next_checked [MAX_STREAMS];

  // bench state
  longint edge_count = 0;
  int offered_entry = -1;
  int errors = 0;
  string first_error = "";
  int current_stream = -1;
  int expected_pointer = 0;
  int stream_outputs = 0;
  int block_mismatches = 0;
  int outputs_checked = 0;
  int window_edges = 0;
  int writes_checked = 0;
  int writes_dropped = 0;
  int rest_pause = 0;
  int rest_length = 0;
  int rest_entry = 0;
  int unsigned random_state = 32'h1F2E_3D4C;

  // table writes expected at the RAM, oldest first
  logic [7:0] write_address [WRITE_DEPTH];
  logic write_upper [WRITE_DEPTH];
  logic [31:0] write_data [WRITE_DEPTH];
  int write_entry [WRITE_DEPTH];
  int write_head = 0;
  int write_tail = 0;

  function automatic int unsigned next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic string lanes_text(input logic upper);
    return upper ? "lanes 2 and 3" : "lanes 0 and 1";
  endfunction

  function automatic string entry_text(input int index);
    logic [63:0] entry;
    entry = input_entries[index];
    if (!entry[49]) return "a sample";
    if (entry[47:44] == 4'hA) begin
      return $sformatf("a header (kind %0d, address 0x%02h%s)", entry[43:40], entry[39:32], entry[48] ? ", tlast" : "");
    end
    if (entry[59]) return $sformatf("a data beat for word 0x%02h %s%s", entry[57:50], lanes_text(entry[58]), entry[48] ? ", tlast" : "");
    return "a data beat";
  endfunction

  task automatic finish_run();
    if (errors == 0) begin
      $display("TABLE RESET PASS");
    end else begin
      $error("table reset test failed");
      $display("TABLE RESET FAIL: %0d errors, the first: %s", errors, first_error);
    end
    $finish;
  endtask

  task automatic abort(input string message);
    $error("table reset test cannot run");
    $display("TABLE RESET FAIL: %s", message);
    $finish;
  endtask

  task automatic fail(input string message);
    string text;
    text = $sformatf("edge %0d: %s", edge_count, message);
    if (errors == 0) first_error = text;
    errors++;
    $display("[table_reset] error at %s", text);
    if (errors >= MAX_ERRORS) finish_run();
  endtask

  // Clock, edge count and time-out
  always #(PERIOD_NS / 2.0) clk = ~clk;

  always @(posedge clk) begin
    edge_count <= edge_count + 1;
    if (edge_count >= CYCLE_LIMIT) begin
      fail($sformatf("time-out after %0d cycles, stream %0d has %0d outputs", edge_count, current_stream, stream_outputs));
      finish_run();
    end
  end

  // Load the case files
  task automatic load_case();
    logic [3:0] kind;
    int expected_end;

    for (int i = 0; i < INPUT_DEPTH; i++) input_entries[i] = '1;
    for (int i = 0; i < EXPECTED_DEPTH; i++) expected_entries[i] = '1;
    for (int i = 0; i < INPUT_DEPTH; i++) entry_taken[i] = -1;
    $readmemh({case_dir, "/table_reset.in.hex"}, input_entries);
    $readmemh({case_dir, "/table_reset.out.hex"}, expected_entries);

    for (int i = 0; i < INPUT_DEPTH; i++) begin
      kind = input_entries[i][63:60];
      if (kind == KIND_END) begin
        input_end = i;
        break;
      end
      if (kind == KIND_RESET) reset_entries++;
      if (kind > KIND_END) begin
        abort($sformatf("%s/table_reset.in.hex entry %0d has kind %0d, or the file is missing", case_dir, i, kind));
      end
    end

    expected_end = -1;
    stream_count = 1;
    stream_start[0] = 0;
    stream_length[0] = 0;
    for (int i = 0; i < EXPECTED_DEPTH; i++) begin
      kind = expected_entries[i][39:36];
      if (kind == EXPECTED_END) begin
        expected_end = i;
        break;
      end else if (kind == EXPECTED_RESET && stream_count < MAX_STREAMS) begin
        stream_start[stream_count] = i + 1;
        stream_length[stream_count] = 0;
        stream_count++;
      end else if (kind == EXPECTED_SAMPLE) begin
        stream_length[stream_count - 1]++;
      end else begin
        abort($sformatf("%s/table_reset.out.hex entry %0d has kind %0d, or the file is missing", case_dir, i, kind));
      end
    end

    if (input_end < 0 || expected_end < 0 || stream_count != reset_entries || reset_entries > MAX_STREAMS) begin
      abort($sformatf("case files unreadable (end marks %0d and %0d, %0d resets, %0d expected streams)",
                      input_end, expected_end, reset_entries, stream_count));
    end
    $display("[table_reset] case %s: %0d input entries, %0d resets, %0d expected outputs",
             case_dir, input_end, reset_entries, expected_end - (stream_count - 1));
  endtask

  // Drive one reset from the next edge
  task automatic issue_reset(input int length, input int placement, input int entry);
    int index;
    int next_beat;

    index = resets_issued;
    next_beat = entry + 1;
    if (placement == IN_FLIGHT) begin
      next_beat = entry + 2;
      while (input_entries[next_beat][63:60] == KIND_LOST) next_beat++;
    end
    reset_first[index] = edge_count;
    reset_last[index] = edge_count + length - 1;
    reset_placement[index] = placement;
    reset_entry[index] = entry;
    reset_next_beat[index] = next_beat;
    reset_acted[index] = 1'b0;
    reset_next_checked[index] = 1'b0;
    resets_issued++;
    rst_n = 1'b0;
    $display("[table_reset] reset %0d: rst_n low at edges %0d to %0d (%0d cycle%s), %s",
             index, reset_first[index], reset_last[index], length, length == 1 ? "" : "s",
             placement == IN_FLIGHT ? "timed so that the next beat is taken at edge e" : "with the port at rest");
  endtask

  always @(posedge clk) begin
    if (resets_issued > 0 && edge_count == reset_last[resets_issued - 1]) begin
      #1;
      rst_n = 1'b1;
    end
  end

  // Stall the output in about one cycle of eight
  always @(posedge clk) begin
    #1;
    m_axis_tready = (next_random() % 8) != 0;
  end

  // Offer one beat and hold it until it is taken
  task automatic send(input int index);
    s_axis_tdata = input_entries[index][47:0];
    s_axis_tuser = input_entries[index][49];
    s_axis_tlast = input_entries[index][48];
    s_axis_tvalid = 1'b1;
    offered_entry = index;
    do @(posedge clk); while (s_axis_tready !== 1'b1);
    #1;
  endtask

  // Go through the input entries
  initial begin
    logic [63:0] entry;
    int placement;
    int length;
    int count;
    int stream;

    load_case();
    for (int index = 0; index < input_end; index++) begin
      entry = input_entries[index];
      case (entry[63:60])
        KIND_BEAT, KIND_LOST: begin
          send(index);
        end
        KIND_RESET: begin
          s_axis_tvalid = 1'b0;
          placement = int'(entry[47:40]);
          length = int'(entry[39:24]);
          if (placement == IN_FLIGHT) begin
            while (s_axis_tready !== 1'b1) begin
              @(posedge clk);
              #1;
            end
            issue_reset(length, IN_FLIGHT, index);
          end else begin
            rest_pause = int'(entry[23:0]);
            rest_length = length;
            rest_entry = index;
            fork
              begin
                repeat (rest_pause) begin
                  @(posedge clk);
                  #1;
                end
                issue_reset(rest_length, AT_REST, rest_entry);
              end
            join_none
          end
        end
        KIND_DRAIN: begin
          s_axis_tvalid = 1'b0;
          count = int'(entry[31:0]);
          stream = resets_issued - 1;
          wait (current_stream == stream && stream_outputs >= count);
          $display("[table_reset] edge %0d: stream %0d drained, %0d outputs", edge_count, stream, stream_outputs);
          repeat (TAIL_CYCLES) @(posedge clk);
          #1;
        end
        default: begin
          fail($sformatf("input entry %0d has kind %0d", index, entry[63:60]));
        end
      endcase
    end

    // Wait for the last stream's outputs
    s_axis_tvalid = 1'b0;
    wait (current_stream == stream_count - 1 && stream_outputs >= stream_length[stream_count - 1]);
    repeat (TAIL_CYCLES) @(posedge clk);
    #1;
    for (int k = 0; k < resets_issued; k++) begin
      if (!reset_acted[k]) fail($sformatf("reset %0d never reached edge e + 3", k));
      if (!reset_next_checked[k]) fail($sformatf("the first beat after reset %0d was never taken", k));
    end
    if (resets_issued != reset_entries) fail($sformatf("%0d of %0d resets issued", resets_issued, reset_entries));
    if (write_head != write_tail) fail($sformatf("%0d table writes never reached the RAM", write_tail - write_head));
    $display("[table_reset] %0d outputs matched the model, %0d table writes matched at the RAM port, %0d dropped by resets, %0d edges in reset windows",
             outputs_checked, writes_checked, writes_dropped, window_edges);
    finish_run();
  end

  // Compare one output beat with the model
  task automatic check_output();
    logic [39:0] expected;
    int block;
    string rotation;

    expected = expected_entries[expected_pointer];
    if (expected[39:36] != EXPECTED_SAMPLE) begin
      fail($sformatf("stream %0d: output %0d beyond the %0d expected", current_stream, stream_outputs,
                     stream_length[current_stream]));
      return;
    end
    block = stream_outputs / BLOCK;
    if (m_axis_tdata !== expected[31:0] || m_axis_tlast !== expected[32]) begin
      if (block_mismatches < 3) begin
        fail($sformatf("stream %0d block %0d sample %0d: got %h tlast %b, the model gives %h tlast %b",
                       current_stream, block, stream_outputs % BLOCK, m_axis_tdata, m_axis_tlast,
                       expected[31:0], expected[32]));
      end else begin
        errors++;
      end
      block_mismatches++;
    end
    outputs_checked++;
    stream_outputs++;
    expected_pointer++;

    if (stream_outputs % BLOCK == 0) begin
      case (expected[34:33])
        2'b11: rotation = "rotated by the table";
        2'b10: rotation = "rotated by 0 with ROTATOR_ENABLE = 1, as no load since the reset has completed a word";
        default: rotation = "rotated by 0, ROTATOR_ENABLE = 0";
      endcase
      $display("[table_reset] edge %0d: stream %0d block %0d, %s: %0d of %0d outputs differ from the model",
               edge_count, current_stream, block, rotation, block_mismatches, BLOCK);
      block_mismatches = 0;
    end
  endtask

  // Check the ports and the table RAM at every edge
  always @(posedge clk) begin
    longint n;
    bit started;
    bit in_window;
    int acting;
    bit s_take;
    bit m_take;
    int entry;
    logic [63:0] beat;

    n = edge_count;
    started = resets_issued > 0 && n >= reset_first[0] + 3;
    in_window = 1'b0;
    acting = -1;
    for (int k = 0; k < resets_issued; k++) begin
      if (n >= reset_first[k] + 3 && n <= reset_last[k] + 4) in_window = 1'b1;
      if (n == reset_first[k] + 3) acting = k;
    end
    s_take = s_axis_tvalid === 1'b1 && s_axis_tready === 1'b1;
    m_take = m_axis_tvalid === 1'b1 && m_axis_tready === 1'b1;

    if (started) begin
      // No handshake while the block is in reset
      if (in_window) begin
        window_edges++;
        if (s_axis_tvalid !== 1'b1) fail("the bench offers no beat in reset");
        if (s_axis_tready !== 1'b0) fail($sformatf("s_axis_tready is %b in reset (edges e + 3 to f + 4)", s_axis_tready));
        if (m_axis_tvalid !== 1'b0) fail($sformatf("m_axis_tvalid is %b in reset (edges e + 3 to f + 4)", m_axis_tvalid));
      end
      if ($isunknown(s_axis_tready) || $isunknown(m_axis_tvalid)) fail("s_axis_tready or m_axis_tvalid unknown");

      // Table writes at the RAM port, in the order of their beats
      // The RAM's controls hold their power-up value up to the edge at which
      // the first reset acts, so they are checked from the edge after it.
      if (n > reset_first[0] + 3 && ($isunknown(dut.u_phase_ram.select) || $isunknown(dut.u_phase_ram.write))) begin
        fail("table RAM select or write unknown");
      end else if (n > reset_first[0] + 3 && dut.u_phase_ram.select && dut.u_phase_ram.write) begin
        if (write_head == write_tail) begin
          fail($sformatf("table RAM write of word 0x%02h mask %b with no table data beat waiting for it",
                         dut.u_phase_ram.address, dut.u_phase_ram.lane_mask));
        end else begin
          entry = write_entry[write_head % WRITE_DEPTH];
          if (dut.u_phase_ram.address !== write_address[write_head % WRITE_DEPTH] ||
              dut.u_phase_ram.lane_mask !== (write_upper[write_head % WRITE_DEPTH] ? 4'b1100 : 4'b0011) ||
              dut.u_phase_ram.write_data !== {2{write_data[write_head % WRITE_DEPTH]}}) begin
            fail($sformatf("table RAM write of word 0x%02h mask %b data %h, the beat taken at edge %0d writes word 0x%02h %s",
                           dut.u_phase_ram.address, dut.u_phase_ram.lane_mask, dut.u_phase_ram.write_data,
                           entry_taken[entry], write_address[write_head % WRITE_DEPTH],
                           lanes_text(write_upper[write_head % WRITE_DEPTH])));
          end
          if (acting >= 0) begin
            $display("[table_reset] edge %0d: reset %0d acts, while the RAM writes word 0x%02h %s from the beat taken at edge %0d (e + %0d)",
                     n, acting, write_address[write_head % WRITE_DEPTH], lanes_text(write_upper[write_head % WRITE_DEPTH]),
                     entry_taken[entry], entry_taken[entry] - reset_first[acting]);
          end
          writes_checked++;
          write_head++;
        end
      end
    end

    // The edge at which a reset acts
    if (acting >= 0) begin
      reset_acted[acting] = 1'b1;
      if (acting > 0) begin
        $display("[table_reset] edge %0d: reset %0d acts (e + 3), the input port holds %0d beat%s, the table write queue %0d write%s",
                 n, acting, dut.u_input_port.buffer_count, dut.u_input_port.buffer_count == 1 ? "" : "s",
                 dut.u_phase_table.queue_count, dut.u_phase_table.queue_count == 1 ? "" : "s");
      end

      // Show that the corner was reached
      if (reset_placement[acting] == IN_FLIGHT) begin
        for (int k = 1; k <= 2; k++) begin
          entry = reset_entry[acting] + 1 + k;
          if (entry_taken[entry] != reset_first[acting] + k) begin
            fail($sformatf("corner not reached: %s was taken at edge %0d, not e + %0d = %0d",
                           entry_text(entry), entry_taken[entry], k, reset_first[acting] + k));
          end else begin
            $display("[table_reset]   taken at e + %0d and discarded: %s", k, entry_text(entry));
          end
        end
        if (entry_taken[reset_entry[acting] + 1] != reset_first[acting]) begin
          fail($sformatf("corner not reached: the beat before them was taken at edge %0d, not e", entry_taken[reset_entry[acting] + 1]));
        end
        if (dut.u_input_port.buffer_count == 0 || dut.u_phase_table.queue_count == 0) begin
          fail("corner not reached: no table data beat in the input port or no write in the table write queue as the reset acts");
        end
      end else if (acting > 0) begin
        for (int k = reset_entry[acting] - 1; input_entries[k][63:60] == KIND_LOST; k--) begin
          $display("[table_reset]   taken at edge %0d, %0d edges before e, and discarded: %s",
                   entry_taken[k], reset_first[acting] - entry_taken[k], entry_text(k));
        end
        if (dut.u_input_port.buffer_count != 2) fail("corner not reached: the held header and its data beat are not in the input port");
      end

      // Table writes not made by now are never made
      if (write_head != write_tail) begin
        $display("[table_reset]   %0d table write%s of beats taken by edge e left unwritten",
                 write_tail - write_head, write_tail - write_head == 1 ? "" : "s");
        writes_dropped += write_tail - write_head;
        write_head = write_tail;
      end

      // The model's outputs for the stream after this reset
      if (current_stream >= 0) begin
        $display("[table_reset]   stream %0d cut after %0d of %0d outputs", current_stream, stream_outputs,
                 stream_length[current_stream]);
      end
      current_stream = acting;
      expected_pointer = stream_start[acting];
      stream_outputs = 0;
      block_mismatches = 0;
    end

    // Input beats
    if (s_take) begin
      entry = offered_entry;
      beat = input_entries[entry];
      entry_taken[entry] = n;
      if (resets_issued > 0 && entry == reset_next_beat[resets_issued - 1]) begin
        reset_next_checked[resets_issued - 1] = 1'b1;
        if (n != reset_last[resets_issued - 1] + 5) begin
          fail($sformatf("the first beat after reset %0d, %s, was taken at edge %0d, not f + 5 = %0d",
                         resets_issued - 1, entry_text(entry), n, reset_last[resets_issued - 1] + 5));
        end else begin
          $display("[table_reset] edge %0d: first beat after reset %0d taken at f + 5, %s",
                   n, resets_issued - 1, entry_text(entry));
        end
      end
      if (beat[63:60] == KIND_BEAT && beat[59]) begin
        if (write_tail - write_head == WRITE_DEPTH) begin
          fail("more table writes waiting than the bench holds");
        end else begin
          write_address[write_tail % WRITE_DEPTH] = beat[57:50];
          write_upper[write_tail % WRITE_DEPTH] = beat[58];
          write_data[write_tail % WRITE_DEPTH] = beat[31:0];
          write_entry[write_tail % WRITE_DEPTH] = entry;
          write_tail++;
        end
      end
    end

    // Output beats
    if (started && m_take && !in_window && current_stream >= 0) check_output();
  end

endmodule
