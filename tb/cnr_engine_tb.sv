// Engine testbench
`timescale 1ns/1ps

module cnr_engine_tb;

  localparam int ENGINES = 2;
  localparam int SIZE = 32;
  localparam int ELEMENTS = 1024;
  localparam int BLOCKS = 2;
  localparam int PASSES = 3;
  localparam int STEPS = 16;
  localparam int JOBS = BLOCKS * PASSES * STEPS;
  localparam int LOAD_LATENCY = 5;
  localparam int PHASE_WINDOW = 40;
  localparam int TABLE_WORDS = 256;
  localparam int CYCLE_LIMIT = 20000;
  localparam int MAX_ERRORS = 20;
  localparam int RESET_CYCLES = 4;
  localparam int HOP = 768;
  localparam int OVERLAP = 256;
  localparam int RING_SLOTS = 2048;

  // Run settings
  string test_name = "steady";
  int    seed = 1;
  real   period_ns = 7.69;
  int    hold_percent = 0;
  bit    late_phases = 1'b0;
  int    reset_at = 0;
  int    reset_length = RESET_CYCLES;
  int    quiet_until = RESET_CYCLES + 2;
  bit    reset_again = 1'b0;

  // Ports
  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        scan_en = 1'b0;
  logic [3:0]  scan_in = '0;
  logic        job_start;
  logic [1:0]  job_pass = '0;
  logic [4:0]  job_index [ENGINES];
  logic        job_rotate = 1'b0;
  logic        job_ready [ENGINES];
  logic        job_done [ENGINES];
  logic [3:0]  scan_out [ENGINES];
  logic [1:0]  load_valid [ENGINES];
  logic [9:0]  load_element [ENGINES];
  logic [11:0] load_entry [ENGINES];
  logic [1:0]  load_return_valid [ENGINES];
  logic [11:0] load_return_entry [ENGINES];
  logic [63:0] load_return_data [ENGINES];
  logic [1:0]  store_valid [ENGINES];
  logic [9:0]  store_element [ENGINES];
  logic [63:0] store_data [ENGINES];
  logic        phase_request [ENGINES];
  logic [4:0]  phase_row [ENGINES];
  logic        phase_return_valid [ENGINES];
  logic [63:0] phase_return_data [ENGINES];

  // Vectors
  logic [31:0] input_data [BLOCKS * ELEMENTS];
  logic [63:0] table_data [TABLE_WORDS];
  logic [31:0] expected [BLOCKS * PASSES * ELEMENTS];
  logic [31:0] half_data [2 * ELEMENTS];

  // Scheduler state
  int  cycle = 0;
  int  errors = 0;
  int  next_job = 0;
  bit  want_start = 1'b0;
  bit  finished = 1'b0;
  int  done_count [BLOCKS * PASSES];
  int  first_start [BLOCKS * PASSES];
  int  last_done [BLOCKS * PASSES];
  int  done_cycle [BLOCKS * PASSES][STEPS];

  // Lane state of each engine
  int  load_jobs [ENGINES][$];
  int  store_jobs [ENGINES][$];
  int  load_count [ENGINES];
  int  store_count [ENGINES];
  bit [31:0] load_seen [ENGINES];
  bit [31:0] store_seen [ENGINES];
  logic [1:0]  return_valid_delay [ENGINES][LOAD_LATENCY];
  logic [11:0] return_entry_delay [ENGINES][LOAD_LATENCY];
  logic [63:0] return_data_delay [ENGINES][LOAD_LATENCY];
  int  phase_due [ENGINES][$];
  logic [63:0] phase_word [ENGINES][$];
  int  phase_last [ENGINES];

  // Engines under test
  for (genvar engine = 0; engine < ENGINES; engine++) begin : g_engine
    cnr_engine dut (
      .clk               (clk),
      .rst_n             (rst_n),
      .scan_en           (scan_en),
      .scan_in           (scan_in),
      .scan_out          (scan_out[engine]),
      .job_start         (job_start),
      .job_pass          (job_pass),
      .job_index         (job_index[engine]),
      .job_rotate        (job_rotate),
      .job_ready         (job_ready[engine]),
      .job_done          (job_done[engine]),
      .load_valid        (load_valid[engine]),
      .load_element      (load_element[engine]),
      .load_entry        (load_entry[engine]),
      .load_return_valid (load_return_valid[engine]),
      .load_return_entry (load_return_entry[engine]),
      .load_return_data  (load_return_data[engine]),
      .store_valid       (store_valid[engine]),
      .store_element     (store_element[engine]),
      .store_data        (store_data[engine]),
      .phase_request     (phase_request[engine]),
      .phase_row         (phase_row[engine]),
      .phase_return_valid(phase_return_valid[engine]),
      .phase_return_data (phase_return_data[engine])
    );
  end

  // Job numbering
  function automatic int job_block(input int job);
    return job / (PASSES * STEPS);
  endfunction

  function automatic int job_pass_of(input int job);
    return (job / STEPS) % PASSES;
  endfunction

  function automatic int job_group(input int job);
    return job / STEPS;
  endfunction

  // Engine 0 takes j and engine 1 takes j + 2
  function automatic int job_column(input int job, input int engine);
    int step;
    step = job % STEPS;
    return 4 * (step / 2) + (step % 2) + 2 * engine;
  endfunction

  // Word of an element in the memories
  function automatic int load_address(input int job, input int engine, input int element);
    int j;
    int base;
    j = job_column(job, engine);
    base = (job_block(job) % 2) * ELEMENTS;
    case (job_pass_of(job))
      0: return job_block(job) * ELEMENTS + SIZE * element + j;
      1: return base + SIZE * j + element;
      default: return base + SIZE * element + j;
    endcase
  endfunction

  function automatic int store_address(input int job, input int engine, input int element);
    int j;
    int base;
    j = job_column(job, engine);
    base = (job_block(job) % 2) * ELEMENTS;
    if (job_pass_of(job) == 1) begin
      return base + SIZE * j + element;
    end
    return base + SIZE * element + j;
  endfunction

  // Bank of an element, as the top lays out the ring and the transpose halves
  function automatic int load_bank(input int job, input int engine, input int element);
    int j;
    int slot;
    j = job_column(job, engine);
    case (job_pass_of(job))
      0: begin
        slot = (HOP * job_block(job) - OVERLAP + SIZE * element + j + RING_SLOTS) % RING_SLOTS;
        return ((slot / SIZE) + (slot % SIZE)) % 4;
      end
      default: return (j + element) % 4;
    endcase
  endfunction

  function automatic int store_bank(input int job, input int engine, input int element);
    return (job_column(job, engine) + element) % 4;
  endfunction

  // Forget every job, as the top does in reset
  function automatic void clear_state();
    next_job = 0;
    for (int group = 0; group < BLOCKS * PASSES; group++) begin
      done_count[group]  = 0;
      first_start[group] = -1;
      last_done[group]   = -1;
    end
    for (int engine = 0; engine < ENGINES; engine++) begin
      load_jobs[engine].delete();
      store_jobs[engine].delete();
      phase_due[engine].delete();
      phase_word[engine].delete();
      load_count[engine]  = 0;
      store_count[engine] = 0;
      load_seen[engine]   = '0;
      store_seen[engine]  = '0;
      phase_last[engine]  = 0;
    end
  endfunction

  function automatic void fail(input string text);
    errors++;
    if (errors <= MAX_ERRORS) begin
      $display("BENCH ERROR cycle %0d: %s", cycle, text);
    end
  endfunction

  // Clock
  initial begin
    if ($value$plusargs("test=%s", test_name)) begin
    end
    if ($value$plusargs("seed=%d", seed)) begin
    end
    if ($value$plusargs("period_ns=%f", period_ns)) begin
    end
    void'($urandom(seed));
    if (test_name == "stalls") begin
      hold_percent = 35;
    end else if (test_name == "sparse") begin
      hold_percent = 97;
    end else if (test_name == "late") begin
      late_phases = 1'b1;
    end else if (test_name == "reset") begin
      reset_again = 1'b1;
    end else if (test_name != "steady") begin
      $display("BENCH FAIL unknown test %s", test_name);
      $finish;
    end
    $display("engine bench: test %s, seed %0d, period %0.2f ns", test_name, seed, period_ns);
    forever begin
      #(period_ns / 2.0);
      clk = !clk;
    end
  end

  // Vectors and reset
  initial begin
    string files [3];
    files = '{"tests/cases/engine_input.hex", "tests/cases/engine_table.hex", "tests/cases/engine_expected.hex"};
    foreach (files[index]) begin
      int handle;
      handle = $fopen(files[index], "r");
      if (handle == 0) begin
        $display("BENCH FAIL %s is missing, run model/make_engine_cases.py", files[index]);
        $finish;
      end
      $fclose(handle);
    end
    $readmemh(files[0], input_data);
    $readmemh(files[1], table_data);
    $readmemh(files[2], expected);
    clear_state();
  end

  // Offer the next job while the barrier allows it
  // A pass waits for every job of the pass before it, and a block's first pass follows the last pass of the block before.
  function automatic bit job_allowed(input int job);
    if (job >= JOBS) begin
      return 1'b0;
    end
    if (job_pass_of(job) != 0 && done_count[job_group(job) - 1] != STEPS) begin
      return 1'b0;
    end
    return 1'b1;
  endfunction

  assign job_start = want_start && job_ready[0];

  always_comb begin
    job_pass   = 2'(job_pass_of(next_job < JOBS ? next_job : 0));
    job_rotate = (job_block(next_job) == 0);
    for (int engine = 0; engine < ENGINES; engine++) begin
      job_index[engine] = 5'(job_column(next_job < JOBS ? next_job : 0, engine));
    end
  end

  // Compare a transpose half with the model once its pass is done
  function automatic void check_pass(input int group);
    int block;
    int pass;
    int mismatches;
    block = group / PASSES;
    pass = group % PASSES;
    mismatches = 0;
    for (int element = 0; element < ELEMENTS; element++) begin
      logic [31:0] seen;
      logic [31:0] wanted;
      seen = half_data[(block % 2) * ELEMENTS + element];
      wanted = expected[group * ELEMENTS + element];
      if (seen !== wanted) begin
        mismatches++;
        if (mismatches <= 4) begin
          fail($sformatf("block %0d pass %0d element (%0d, %0d): %08h, model %08h", block, pass + 1,
                         element / SIZE, element % SIZE, seen, wanted));
        end
      end
    end
    $display("block %0d pass %0d: first job start at cycle %0d, last job done at %0d, %0d mismatches",
             block, pass + 1, first_start[group], last_done[group], mismatches);
    $display("block %0d pass %0d: %0d cycles from the first job start to the last job done, %0d cycles a job pair from pair 1 to pair 7",
             block, pass + 1, last_done[group] - first_start[group] + 1,
             (done_cycle[group][STEPS - 1] - done_cycle[group][1]) / (STEPS / 2 - 1));
  endfunction

  // Play the top
  always @(posedge clk) begin
    int load_banks [4];
    int store_banks [4];

    cycle <= cycle + 1;

    // Reset once more in the middle of traffic
    if (reset_again && cycle == 1) begin
      reset_at     = 200 + int'($urandom_range(0, 1400));
      reset_length = 1 + int'($urandom_range(0, 2));
      $display("reset at cycle %0d for %0d cycles", reset_at, reset_length);
    end
    if (cycle + 1 == reset_at) begin
      rst_n <= 1'b0;
    end
    if (cycle + 1 == reset_at + reset_length) begin
      rst_n <= 1'b1;
    end
    if (cycle == reset_at) begin
      clear_state();
      quiet_until = reset_at + reset_length + 2;
    end

    // Ignore the engines until their own reset register has passed the reset on
    if (cycle <= quiet_until) begin
      want_start <= 1'b0;
      for (int engine = 0; engine < ENGINES; engine++) begin
        phase_return_valid[engine] <= 1'b0;
        for (int stage = 0; stage < LOAD_LATENCY; stage++) begin
          return_valid_delay[engine][stage] <= '0;
        end
      end
    end else begin
      // Check that the engines run in step
      if (job_ready[0] !== job_ready[1] || job_done[0] !== job_done[1] || load_valid[0] !== load_valid[1]
          || load_element[0] !== load_element[1] || load_entry[0] !== load_entry[1]
          || store_valid[0] !== store_valid[1] || store_element[0] !== store_element[1]
          || phase_request[0] !== phase_request[1]) begin
        fail("engines out of step");
      end
      for (int engine = 0; engine < ENGINES; engine++) begin
        if ($isunknown({job_ready[engine], job_done[engine], load_valid[engine], store_valid[engine], phase_request[engine]})) begin
          fail("unknown control output");
        end
      end
      if (scan_out[0] !== 4'b0000 || scan_out[1] !== 4'b0000) begin
        fail("scan outputs not tied low");
      end

      // Start jobs
      if (job_start) begin
        if (first_start[job_group(next_job)] < 0) begin
          first_start[job_group(next_job)] = cycle;
        end
        for (int engine = 0; engine < ENGINES; engine++) begin
          load_jobs[engine].push_back(next_job);
          store_jobs[engine].push_back(next_job);
        end
        next_job = next_job + 1;
      end
      for (int engine = 0; engine < ENGINES; engine++) begin
        logic [1:0]  return_valid;
        logic [63:0] return_data;

        // Answer loads after the fixed latency
        return_valid = '0;
        return_data  = 'x;
        if (load_valid[engine] != 2'b00 && load_jobs[engine].size() == 0) begin
          fail("load without a job");
        end else if (load_valid[engine] != 2'b00) begin
          int job;
          job = load_jobs[engine][0];
          if (load_valid[engine] == 2'b11 && load_element[engine][0] == load_element[engine][5]) begin
            fail("load lanes of equal parity");
          end
          for (int lane = 0; lane < 2; lane++) begin
            if (load_valid[engine][lane]) begin
              int element;
              element = int'(load_element[engine][5 * lane +: 5]);
              if (load_seen[engine][element]) begin
                fail($sformatf("engine %0d loads element %0d twice", engine, element));
              end
              load_seen[engine][element] = 1'b1;
              return_valid[lane] = 1'b1;
              if (job_pass_of(job) == 0) begin
                return_data[32 * lane +: 32] = input_data[load_address(job, engine, element)];
              end else begin
                return_data[32 * lane +: 32] = half_data[load_address(job, engine, element)];
              end
              load_banks[2 * engine + lane] = load_bank(job, engine, element);
              load_count[engine]++;
            end
          end
          if (load_count[engine] == SIZE) begin
            if (load_seen[engine] != '1) begin
              fail("a job did not load every element");
            end
            load_seen[engine]  = '0;
            load_count[engine] = 0;
            void'(load_jobs[engine].pop_front());
          end
        end
        return_valid_delay[engine][0] <= return_valid;
        return_entry_delay[engine][0] <= load_entry[engine];
        return_data_delay[engine][0]  <= return_data;
        for (int stage = 1; stage < LOAD_LATENCY; stage++) begin
          return_valid_delay[engine][stage] <= return_valid_delay[engine][stage - 1];
          return_entry_delay[engine][stage] <= return_entry_delay[engine][stage - 1];
          return_data_delay[engine][stage]  <= return_data_delay[engine][stage - 1];
        end

        // Capture stores
        if (store_valid[engine] != 2'b00 && store_jobs[engine].size() == 0) begin
          fail("store without a job");
        end else if (store_valid[engine] != 2'b00) begin
          int job;
          job = store_jobs[engine][0];
          if (store_valid[engine] == 2'b11 && store_element[engine][0] == store_element[engine][5]) begin
            fail("store lanes of equal parity");
          end
          for (int lane = 0; lane < 2; lane++) begin
            if (store_valid[engine][lane]) begin
              int element;
              element = int'(store_element[engine][5 * lane +: 5]);
              if (store_seen[engine][element]) begin
                fail($sformatf("engine %0d stores element %0d twice", engine, element));
              end
              store_seen[engine][element] = 1'b1;
              half_data[store_address(job, engine, element)] = store_data[engine][32 * lane +: 32];
              store_banks[2 * engine + lane] = store_bank(job, engine, element);
              store_count[engine]++;
            end
          end
        end

        // Finish a job with its last store
        if (job_done[engine] != (store_count[engine] == SIZE)) begin
          fail("job done away from the last store");
        end
        if (store_count[engine] == SIZE) begin
          int job;
          job = store_jobs[engine].pop_front();
          if (store_seen[engine] != '1) begin
            fail("a job did not store every element");
          end
          store_seen[engine]  = '0;
          store_count[engine] = 0;
          if (engine == ENGINES - 1) begin
            int group;
            group = job_group(job);
            done_cycle[group][done_count[group]] = cycle;
            done_count[group]++;
            last_done[group] = cycle;
            if (done_count[group] == STEPS) begin
              check_pass(group);
              if (group == BLOCKS * PASSES - 1) begin
                finished = 1'b1;
              end
            end
          end
        end

        // Return phase words within the window
        if (phase_request[engine]) begin
          int cursor;
          int row;
          row = int'(phase_row[engine]);
          if (load_jobs[engine].size() == 0 || job_pass_of(load_jobs[engine][0]) != 1
              || job_column(load_jobs[engine][0], engine) != row) begin
            fail("phase request for a row that is not starting");
          end
          cursor = (phase_last[engine] >= cycle + 1) ? phase_last[engine] + 1 : cycle + 1;
          for (int word = 0; word < 8; word++) begin
            int latest;
            int due;
            latest = cycle + PHASE_WINDOW - (7 - word);
            if (late_phases) begin
              due = latest;
            end else begin
              due = cursor + int'($urandom_range(0, (latest - cursor > 3) ? 3 : latest - cursor));
            end
            phase_due[engine].push_back(due);
            phase_word[engine].push_back(table_data[8 * row + word]);
            cursor = due + 1;
            phase_last[engine] = due;
          end
        end
        if (phase_due[engine].size() != 0 && phase_due[engine][0] == cycle + 1) begin
          phase_return_valid[engine] <= 1'b1;
          phase_return_data[engine]  <= phase_word[engine][0];
          void'(phase_due[engine].pop_front());
          void'(phase_word[engine].pop_front());
        end else begin
          phase_return_valid[engine] <= 1'b0;
          phase_return_data[engine]  <= 'x;
        end
      end

      // Offer the next job from the cycle after the barrier opens
      want_start <= job_allowed(next_job) && ($urandom_range(99) >= 32'(hold_percent));

      // Check that the four lanes of both engines use four banks
      if (load_valid[0] == 2'b11 && load_valid[1] == 2'b11) begin
        for (int first = 0; first < 4; first++) begin
          for (int second = first + 1; second < 4; second++) begin
            if (load_banks[first] == load_banks[second]) begin
              fail("two load lanes in one bank");
            end
          end
        end
      end
      if (store_valid[0] == 2'b11 && store_valid[1] == 2'b11) begin
        for (int first = 0; first < 4; first++) begin
          for (int second = first + 1; second < 4; second++) begin
            if (store_banks[first] == store_banks[second]) begin
              fail("two store lanes in one bank");
            end
          end
        end
      end
    end

    // End the run
    if (finished) begin
      if (errors == 0) begin
        $display("BENCH PASS after %0d cycles", cycle);
      end else begin
        $display("BENCH FAIL with %0d errors", errors);
      end
      $finish;
    end
    if (cycle > CYCLE_LIMIT) begin
      $display("BENCH FAIL watchdog at cycle %0d, %0d of %0d jobs started", cycle, next_job, JOBS);
      $finish;
    end
  end

  for (genvar engine = 0; engine < ENGINES; engine++) begin : g_return
    assign load_return_valid[engine] = return_valid_delay[engine][LOAD_LATENCY - 1];
    assign load_return_entry[engine] = return_entry_delay[engine][LOAD_LATENCY - 1];
    assign load_return_data[engine]  = return_data_delay[engine][LOAD_LATENCY - 1];
  end

endmodule
