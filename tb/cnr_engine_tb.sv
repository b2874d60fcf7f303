// Engine testbench
`timescale 1ns/1ps

module cnr_engine_tb;

  localparam int SIZE = 32;
  localparam int ELEMENTS = 1024;
  localparam int BLOCKS = 2;
  localparam int PASSES = 3;
  localparam int STEPS = 16;
  localparam int GROUPS = BLOCKS * PASSES;
  localparam int JOBS = GROUPS * STEPS;
  localparam int LOAD_LATENCY = 5;
  localparam int PHASE_WINDOW = 40;
  localparam int TABLE_WORDS = 256;
  localparam int RUN_LIMIT = 12000;
  localparam int MAX_ERRORS = 20;
  localparam int RESET_CYCLES = 4;
  localparam int HOP = 768;
  localparam int OVERLAP = 256;
  localparam int RING_SLOTS = 2048;
  localparam int TRACE_BITS = 39;

  // Run settings
  string test_name = "steady";
  int    seed = 1;
  real   period_ns = 7.69;
  int    hold_percent = 0;
  bit    late_phases = 1'b0;
  bit    reset_again = 1'b0;

  // Ports
  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        scan_en = 1'b0;
  logic [3:0]  scan_in = '0;
  logic [3:0]  scan_out;
  logic        job_start;
  logic [1:0]  job_pass;
  logic [4:0]  job_index;
  logic        job_rotate;
  logic        job_ready;
  logic        job_done;
  logic [1:0]  load_valid;
  logic [9:0]  load_element;
  logic [11:0] load_entry;
  logic [1:0]  load_return_valid;
  logic [11:0] load_return_entry;
  logic [63:0] load_return_data;
  logic [1:0]  store_valid;
  logic [9:0]  store_element;
  logic [63:0] store_data;
  logic        phase_request;
  logic [4:0]  phase_row;
  logic        phase_return_valid = 1'b0;
  logic [63:0] phase_return_data = '0;

  // Vectors
  logic [31:0] input_data [BLOCKS * ELEMENTS];
  logic [63:0] table_data [TABLE_WORDS];
  logic [31:0] expected [GROUPS * ELEMENTS];

  // Run state
  // Role 0 plays engine 0, which takes column j. Role 1 plays engine 1 with
  // column j + 2, replays the job starts and resets of role 0, and must repeat
  // every control output of role 0 in the same cycle.
  int  role = 0;
  int  run_cycle = 0;
  int  errors = 0;
  int  next_job = 0;
  bit  want_start = 1'b0;
  int  reset_at = 0;
  int  reset_length = RESET_CYCLES;
  int  quiet_until = RESET_CYCLES + 2;
  int  run_length = 0;
  int  done_count [GROUPS];
  int  first_start [GROUPS];
  int  last_done [GROUPS];
  int  done_cycle [GROUPS][STEPS];
  int  mismatches [GROUPS];
  bit  start_record [RUN_LIMIT];
  logic [TRACE_BITS - 1:0] trace_record [RUN_LIMIT];

  // Lane state
  int          load_jobs [$];
  int          store_jobs [$];
  int          load_count = 0;
  int          store_count = 0;
  bit [31:0]   load_seen = '0;
  bit [31:0]   store_seen = '0;
  logic [1:0]  return_valid_delay [LOAD_LATENCY];
  logic [11:0] return_entry_delay [LOAD_LATENCY];
  logic [63:0] return_data_delay [LOAD_LATENCY];
  int          phase_due [$];
  logic [63:0] phase_word [$];
  int          phase_last = 0;

  cnr_engine dut (
    .clk               (clk),
    .rst_n             (rst_n),
    .scan_en           (scan_en),
    .scan_in           (scan_in),
    .scan_out          (scan_out),
    .job_start         (job_start),
    .job_pass          (job_pass),
    .job_index         (job_index),
    .job_rotate        (job_rotate),
    .job_ready         (job_ready),
    .job_done          (job_done),
    .load_valid        (load_valid),
    .load_element      (load_element),
    .load_entry        (load_entry),
    .load_return_valid (load_return_valid),
    .load_return_entry (load_return_entry),
    .load_return_data  (load_return_data),
    .store_valid       (store_valid),
    .store_element     (store_element),
    .store_data        (store_data),
    .phase_request     (phase_request),
    .phase_row         (phase_row),
    .phase_return_valid(phase_return_valid),
    .phase_return_data (phase_return_data)
  );

  // Number the jobs by block, pass and step
  function automatic int job_block(input int job);
    return job / (PASSES * STEPS);
  endfunction

  function automatic int job_pass_of(input int job);
    return (job / STEPS) % PASSES;
  endfunction

  function automatic int job_group(input int job);
    return job / STEPS;
  endfunction

  // Give engine 0 column j and engine 1 column j + 2
  function automatic int job_column(input int job, input int engine);
    int step;
    step = job % STEPS;
    return 4 * (step / 2) + (step % 2) + 2 * engine;
  endfunction

  // Find the word that a load reads: the ring for pass 1, else the model's result of the pass before
  function automatic logic [31:0] load_word(input int job, input int element);
    int j;
    int block;
    j = job_column(job, role);
    block = job_block(job);
    case (job_pass_of(job))
      0: return input_data[block * ELEMENTS + SIZE * element + j];
      1: return expected[(block * PASSES) * ELEMENTS + SIZE * j + element];
      default: return expected[(block * PASSES + 1) * ELEMENTS + SIZE * element + j];
    endcase
  endfunction

  function automatic int store_address(input int job, input int element);
    int j;
    j = job_column(job, role);
    if (job_pass_of(job) == 1) begin
      return SIZE * j + element;
    end
    return SIZE * element + j;
  endfunction

  // Find the bank of a loaded element as the top lays out the ring and the transpose halves
  function automatic int load_bank(input int job, input int engine, input int element);
    int j;
    int slot;
    j = job_column(job, engine);
    if (job_pass_of(job) == 0) begin
      slot = (HOP * job_block(job) - OVERLAP + SIZE * element + j + RING_SLOTS) % RING_SLOTS;
      return ((slot / SIZE) + (slot % SIZE)) % 4;
    end
    return (j + element) % 4;
  endfunction

  function automatic void fail(input string text);
    errors++;
    if (errors <= MAX_ERRORS) begin
      $display("BENCH ERROR role %0d cycle %0d: %s", role, run_cycle, text);
    end
  endfunction

  // Forget every job, as the top does in reset
  function automatic void clear_jobs();
    next_job = 0;
    for (int group = 0; group < GROUPS; group++) begin
      done_count[group]  = 0;
      first_start[group] = -1;
      last_done[group]   = -1;
      mismatches[group]  = 0;
    end
    load_jobs.delete();
    store_jobs.delete();
    phase_due.delete();
    phase_word.delete();
    load_count  = 0;
    store_count = 0;
    load_seen   = '0;
    store_seen  = '0;
    phase_last  = 0;
  endfunction

  // Allow a job once every job of the pass before it is done
  // A block's first pass follows the last pass of the block before without a barrier.
  function automatic bit job_allowed(input int job);
    if (job >= JOBS) begin
      return 1'b0;
    end
    if (job_pass_of(job) != 0 && done_count[job_group(job) - 1] != STEPS) begin
      return 1'b0;
    end
    return 1'b1;
  endfunction

  // Report a finished pass
  function automatic void report_pass(input int group);
    $display("role %0d block %0d pass %0d: %0d mismatches, %0d cycles from the first job start to the last job done, %0d cycles a job pair",
             role, group / PASSES, group % PASSES + 1, mismatches[group], last_done[group] - first_start[group] + 1,
             (done_cycle[group][STEPS - 1] - done_cycle[group][1]) / (STEPS / 2 - 1));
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

  // Read the vectors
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
    clear_jobs();
  end

  // Present the next job
  assign job_start = want_start && job_ready;

  always_comb begin
    job_pass   = 2'(job_pass_of(next_job < JOBS ? next_job : 0));
    job_index  = 5'(job_column(next_job < JOBS ? next_job : 0, role));
    job_rotate = (job_block(next_job) == 0);
  end

  // Play the top
  always @(posedge clk) begin
    logic [1:0]  return_valid;
    logic [63:0] return_data;
    logic [TRACE_BITS - 1:0] trace;

    run_cycle <= run_cycle + 1;

    // Reset at the start of each role and once more in traffic
    if (reset_again && role == 0 && run_cycle == 1) begin
      reset_at     = 200 + int'($urandom_range(0, 1400));
      reset_length = 1 + int'($urandom_range(0, 2));
      $display("reset at cycle %0d for %0d cycles", reset_at, reset_length);
    end
    if (run_cycle + 1 == reset_at) begin
      rst_n <= 1'b0;
    end
    if (run_cycle + 1 == reset_at + reset_length || run_cycle + 1 == RESET_CYCLES) begin
      rst_n <= 1'b1;
    end
    if (run_cycle == reset_at || run_cycle == 0) begin
      clear_jobs();
      quiet_until = (run_cycle == 0) ? RESET_CYCLES + 2 : reset_at + reset_length + 2;
    end

    return_valid = '0;
    return_data  = 'x;
    trace = {job_ready, job_done, load_valid, load_element, load_entry, store_valid, store_element, phase_request};

    // Ignore the engine until its own reset register has passed the reset on
    if (run_cycle > quiet_until) begin
      if ($isunknown(trace)) begin
        fail("unknown control output");
      end
      if (scan_out !== 4'b0000) begin
        fail("scan outputs not tied low");
      end

      // Compare every control output with the other role
      if (role == 0) begin
        trace_record[run_cycle] = trace;
      end else if (trace !== trace_record[run_cycle]) begin
        fail("control outputs differ from engine 0");
      end

      // Start a job
      if (job_start) begin
        if (first_start[job_group(next_job)] < 0) begin
          first_start[job_group(next_job)] = run_cycle;
        end
        load_jobs.push_back(next_job);
        store_jobs.push_back(next_job);
        next_job++;
      end

      // Answer loads after the fixed latency
      if (load_valid != 2'b00 && load_jobs.size() == 0) begin
        fail("load without a job");
      end else if (load_valid != 2'b00) begin
        int job;
        job = load_jobs[0];
        if (load_valid == 2'b11 && load_element[0] == load_element[5]) begin
          fail("load lanes of equal parity");
        end
        if (load_valid == 2'b11) begin
          int banks [4];
          for (int lane = 0; lane < 4; lane++) begin
            banks[lane] = load_bank(job, lane / 2, int'(load_element[5 * (lane % 2) +: 5]));
          end
          for (int first = 0; first < 4; first++) begin
            for (int second = first + 1; second < 4; second++) begin
              if (banks[first] == banks[second]) begin
                fail("two load lanes of the engine pair in one bank");
              end
            end
          end
        end
        for (int lane = 0; lane < 2; lane++) begin
          if (load_valid[lane]) begin
            int element;
            element = int'(load_element[5 * lane +: 5]);
            if (load_seen[element]) begin
              fail($sformatf("element %0d loaded twice", element));
            end
            load_seen[element] = 1'b1;
            return_valid[lane] = 1'b1;
            return_data[32 * lane +: 32] = load_word(job, element);
            load_count++;
          end
        end
        if (load_count == SIZE) begin
          if (load_seen != '1) begin
            fail("a job did not load every element");
          end
          load_seen  = '0;
          load_count = 0;
          void'(load_jobs.pop_front());
        end
      end

      // Check stores against the model
      if (store_valid != 2'b00 && store_jobs.size() == 0) begin
        fail("store without a job");
      end else if (store_valid != 2'b00) begin
        int job;
        int group;
        job = store_jobs[0];
        group = job_group(job);
        if (store_valid == 2'b11 && store_element[0] == store_element[5]) begin
          fail("store lanes of equal parity");
        end
        if (store_valid == 2'b11) begin
          int banks [4];
          for (int lane = 0; lane < 4; lane++) begin
            banks[lane] = (job_column(job, lane / 2) + int'(store_element[5 * (lane % 2) +: 5])) % 4;
          end
          for (int first = 0; first < 4; first++) begin
            for (int second = first + 1; second < 4; second++) begin
              if (banks[first] == banks[second]) begin
                fail("two store lanes of the engine pair in one bank");
              end
            end
          end
        end
        for (int lane = 0; lane < 2; lane++) begin
          if (store_valid[lane]) begin
            int element;
            int address;
            logic [31:0] wanted;
            element = int'(store_element[5 * lane +: 5]);
            if (store_seen[element]) begin
              fail($sformatf("element %0d stored twice", element));
            end
            store_seen[element] = 1'b1;
            address = store_address(job, element);
            wanted = expected[group * ELEMENTS + address];
            if (store_data[32 * lane +: 32] !== wanted) begin
              mismatches[group]++;
              if (mismatches[group] <= 4) begin
                fail($sformatf("block %0d pass %0d element (%0d, %0d): %08h, model %08h", job_block(job),
                               job_pass_of(job) + 1, address / SIZE, address % SIZE, store_data[32 * lane +: 32], wanted));
              end
            end
            store_count++;
          end
        end
      end

      // Finish a job with its last store
      if (job_done != (store_count == SIZE)) begin
        fail("job done away from the last store");
      end
      if (store_count == SIZE) begin
        int job;
        int group;
        job = store_jobs.pop_front();
        group = job_group(job);
        if (store_seen != '1) begin
          fail("a job did not store every element");
        end
        store_seen  = '0;
        store_count = 0;
        done_cycle[group][done_count[group]] = run_cycle;
        done_count[group]++;
        last_done[group] = run_cycle;
        if (done_count[group] == STEPS) begin
          report_pass(group);
        end
      end

      // Return the phase words within the window
      if (phase_request) begin
        int cursor;
        int row;
        row = int'(phase_row);
        if (load_jobs.size() == 0 || job_pass_of(load_jobs[0]) != 1 || job_column(load_jobs[0], role) != row) begin
          fail("phase request for a row that is not starting");
        end
        cursor = (phase_last >= run_cycle + 1) ? phase_last + 1 : run_cycle + 1;
        for (int word = 0; word < 8; word++) begin
          int latest;
          int due;
          latest = run_cycle + PHASE_WINDOW - (7 - word);
          if (late_phases) begin
            due = latest;
          end else begin
            due = cursor + int'($urandom_range(0, (latest - cursor > 3) ? 3 : latest - cursor));
          end
          phase_due.push_back(due);
          phase_word.push_back(table_data[8 * row + word]);
          cursor = due + 1;
          phase_last = due;
        end
      end

      // Offer the next job from the cycle after the barrier opens
      if (role == 0) begin
        start_record[run_cycle + 1] = job_allowed(next_job) && ($urandom_range(99) >= 32'(hold_percent));
      end
      want_start <= start_record[run_cycle + 1] && job_allowed(next_job);
    end else begin
      want_start <= 1'b0;
    end

    // Drive the returns
    return_valid_delay[0] <= return_valid;
    return_entry_delay[0] <= load_entry;
    return_data_delay[0]  <= return_data;
    for (int stage = 1; stage < LOAD_LATENCY; stage++) begin
      return_valid_delay[stage] <= (run_cycle <= quiet_until) ? 2'b00 : return_valid_delay[stage - 1];
      return_entry_delay[stage] <= return_entry_delay[stage - 1];
      return_data_delay[stage]  <= return_data_delay[stage - 1];
    end
    if (phase_due.size() != 0 && phase_due[0] == run_cycle + 1) begin
      phase_return_valid <= 1'b1;
      phase_return_data  <= phase_word[0];
      void'(phase_due.pop_front());
      void'(phase_word.pop_front());
    end else begin
      phase_return_valid <= 1'b0;
      phase_return_data  <= 'x;
    end

    // Move to the second role, then end
    if (done_count[GROUPS - 1] == STEPS) begin
      if (role == 0) begin
        run_length = run_cycle;
        role       = 1;
        run_cycle <= 0;
        rst_n     <= 1'b0;
        done_count[GROUPS - 1] = 0;
      end else begin
        if (run_cycle != run_length) begin
          fail($sformatf("engine 1 finished at cycle %0d, engine 0 at %0d", run_cycle, run_length));
        end
        if (errors == 0) begin
          $display("[%s] %0d cycles a role", test_name, run_length);
          $display("BENCH PASS");
        end else begin
          $display("BENCH FAIL with %0d errors", errors);
        end
        $finish;
      end
    end
    if (run_cycle >= RUN_LIMIT - 2) begin
      $display("BENCH FAIL watchdog in role %0d, %0d of %0d jobs started", role, next_job, JOBS);
      $finish;
    end
  end

  assign load_return_valid = return_valid_delay[LOAD_LATENCY - 1];
  assign load_return_entry = return_entry_delay[LOAD_LATENCY - 1];
  assign load_return_data  = return_data_delay[LOAD_LATENCY - 1];

endmodule
