// Engine sequencer
module cnr_sequencer
  import cnr_engine_pkg::*;
(
  input  logic             clk,
  input  logic             reset,
  input  logic             scan_en,
  input  logic             job_start,
  input  job_t             job,
  output logic             job_ready,
  output logic             job_done,
  output logic [1:0]       load_valid,
  output logic [9:0]       load_element,
  output logic [11:0]      load_entry,
  output logic             store_read,
  output logic [1:0][5:0]  store_entry,
  output logic [1:0]       store_valid,
  output logic [9:0]       store_element,
  output logic             phase_request,
  output logic [4:0]       phase_row,
  input  logic             phase_return_valid,
  output logic             phase_write,
  output logic             phase_write_set,
  output logic [2:0]       phase_write_word,
  output command_t         command
);

  // A frame holds three butterfly slots of each set, and the frame position
  // is that of the butterfly being chosen. Set 0 starts jobs at position 1 and
  // set 1 at position 25, so the lanes of the two sets never meet.
  localparam logic [5:0] FRAME_END     = 6'd47;
  localparam logic [5:0] LAUNCH_FIRST  = 6'd1;
  localparam logic [5:0] LAUNCH_SECOND = 6'd25;
  localparam logic [4:0] STORE_BEGIN   = 5'd8;
  localparam logic [4:0] STORE_END     = 5'd23;

  logic [5:0]  frame;
  logic        idle;
  logic        restart;

  logic [1:0]  queue_count;
  job_t        queue_head;
  job_t        queue_tail;
  logic [2:0]  queue_demand;
  logic        queue_clk;

  logic [1:0]  busy;
  logic [1:0]  pending;
  logic [1:0][2:0] stage;
  job_t [1:0]  running;
  job_t [1:0]  waiting;
  logic        next_set;

  logic        launch_set;
  logic        launch;

  logic        slot_start;
  logic        slot_owner;
  logic        slot_run;
  logic [2:0]  slot_stage_next;
  job_t        slot_job_next;
  logic        slot_last;
  logic        slot_active;
  logic        slot_set;
  logic [2:0]  slot_stage;
  job_t        slot_job;
  logic        slot_clk;
  command_t    command_next;

  logic        load_active;
  logic [3:0]  load_count;
  logic        load_set;
  logic        load_active_next;
  logic [3:0]  load_count_next;
  logic        load_set_next;

  logic [4:0]  store_step;
  logic        store_set;
  logic        store_trigger;
  logic [3:0]  store_count;

  logic [1:0]  phase_count;
  logic        phase_first;
  logic        phase_second;
  logic [2:0]  phase_word;
  logic        phase_push;
  logic        phase_pop;

  // Build a command from a job and its stage
  function automatic command_t make_command(input logic valid, input logic set, input job_t source,
                                            input logic [2:0] stage_index, input logic [2:0] step);
    command_t result;
    result.valid   = valid;
    result.set     = set;
    result.step    = step;
    result.index   = source.index;
    result.inverse = (source.pass == 2'd2) || (source.pass == 2'd1 && stage_index >= 3'd3);
    result.halve   = (source.pass == 2'd2) || (source.pass == 2'd1 && stage_index == 3'd2);
    result.kind    = KIND_LAST;
    result.rule    = RULE_NONE;
    case (stage_index)
      3'd0,
      3'd3: result.kind = KIND_FIRST;
      3'd1,
      3'd4: result.kind = KIND_SECOND;
      3'd2: begin
        if (source.pass == 2'd1) begin
          result.kind = KIND_REORDER;
          result.rule = source.rotate ? RULE_ROTATION : RULE_NONE;
        end else if (source.pass == 2'd0) begin
          result.rule = RULE_TWIDDLE_FORWARD;
        end
      end
      default: result.rule = RULE_TWIDDLE_INVERSE;
    endcase
    return result;
  endfunction

  // Launch the head job into the next set at its launch point
  // A set launches as its last stage starts, so that each load returns in the
  // cycle in which the store of the same entry reads the old result.
  assign launch_set = (frame == LAUNCH_SECOND);
  assign launch     = ((frame == LAUNCH_FIRST) || (frame == LAUNCH_SECOND))
                    && (queue_count != 2'd0)
                    && (next_set == launch_set)
                    && !busy[launch_set]
                    && !pending[launch_set];

  // Move the frame to the first launch point when a job finds the engine empty
  assign idle    = (busy == 2'b00) && (pending == 2'b00) && (store_step == 5'd0);
  assign restart = idle && !launch && ((queue_count != 2'd0) || job_start);

  always_ff @(posedge clk) begin
    if (reset) begin
      frame <= 6'd0;
    end else if (restart) begin
      frame <= LAUNCH_FIRST;
    end else if (frame == FRAME_END) begin
      frame <= 6'd0;
    end else begin
      frame <= frame + 6'd1;
    end
  end

  // Queue jobs
  always_ff @(posedge clk) begin
    if (reset) begin
      queue_count <= 2'd0;
    end else begin
      queue_count <= queue_count + {1'b0, job_start} - {1'b0, launch};
    end
  end

  cnr_clock_gate u_queue_gate (
    .clk      (clk),
    .enable   (launch || job_start),
    .scan_en  (scan_en),
    .gated_clk(queue_clk)
  );

  always_ff @(posedge queue_clk) begin
    if (launch) begin
      queue_head <= (queue_count == 2'd2) ? queue_tail : job;
      queue_tail <= job;
    end else if (job_start && queue_count == 2'd0) begin
      queue_head <= job;
    end else if (job_start) begin
      queue_tail <= job;
    end
  end

  // Offer a job while the queue keeps room for one already on its way
  assign queue_demand = {1'b0, queue_count} + {2'b00, job_start} - {2'b00, launch} + {2'b00, job_ready};

  always_ff @(posedge clk) begin
    if (reset) begin
      job_ready <= 1'b0;
    end else begin
      job_ready <= (queue_demand <= 3'd1);
    end
  end

  // Decide the stage of each slot
  assign slot_start = (frame[2:0] == 3'd0);
  assign slot_owner = frame[3];

  always_comb begin
    slot_run        = 1'b0;
    slot_stage_next = stage[slot_owner];
    slot_job_next   = running[slot_owner];
    if (busy[slot_owner]) begin
      slot_run = 1'b1;
    end else if (pending[slot_owner]) begin
      slot_run        = 1'b1;
      slot_stage_next = 3'd0;
      slot_job_next   = waiting[slot_owner];
    end
  end

  assign slot_last     = (slot_stage_next == ((slot_job_next.pass == 2'd1) ? 3'd5 : 3'd2));
  assign store_trigger = slot_start && slot_run && slot_last;

  // Track both sets
  always_ff @(posedge clk) begin
    if (reset) begin
      busy     <= 2'b00;
      pending  <= 2'b00;
      next_set <= 1'b0;
    end else begin
      if (slot_start && slot_run) begin
        busy[slot_owner]    <= !slot_last;
        pending[slot_owner] <= 1'b0;
      end
      if (launch) begin
        pending[launch_set] <= 1'b1;
        next_set            <= !launch_set;
      end else if (restart) begin
        next_set <= 1'b0;
      end
    end
  end

  for (genvar set = 0; set < 2; set++) begin : g_set
    logic running_clk;
    logic waiting_clk;

    cnr_clock_gate u_running_gate (
      .clk      (clk),
      .enable   (slot_start && slot_run && slot_owner == 1'(set)),
      .scan_en  (scan_en),
      .gated_clk(running_clk)
    );

    always_ff @(posedge running_clk) begin
      stage[set]   <= slot_stage_next + 3'd1;
      running[set] <= slot_job_next;
    end

    cnr_clock_gate u_waiting_gate (
      .clk      (clk),
      .enable   (launch && launch_set == 1'(set)),
      .scan_en  (scan_en),
      .gated_clk(waiting_clk)
    );

    always_ff @(posedge waiting_clk) begin
      waiting[set] <= queue_head;
    end
  end

  // Issue the eight butterflies of a slot
  always_ff @(posedge clk) begin
    if (reset) begin
      slot_active <= 1'b0;
    end else if (slot_start) begin
      slot_active <= slot_run;
    end
  end

  cnr_clock_gate u_slot_gate (
    .clk      (clk),
    .enable   (slot_start),
    .scan_en  (scan_en),
    .gated_clk(slot_clk)
  );

  always_ff @(posedge slot_clk) begin
    slot_set   <= slot_owner;
    slot_stage <= slot_stage_next;
    slot_job   <= slot_job_next;
  end

  always_comb begin
    if (slot_start) begin
      command_next = make_command(slot_run, slot_owner, slot_job_next, slot_stage_next, 3'd0);
    end else begin
      command_next = make_command(slot_active, slot_set, slot_job, slot_stage, frame[2:0]);
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      command <= '0;
    end else begin
      command <= command_next;
    end
  end

  // Request the loads of a launched job
  always_comb begin
    load_active_next = load_active && (load_count != 4'd15);
    load_count_next  = load_count + 4'd1;
    load_set_next    = load_set;
    if (launch) begin
      load_active_next = 1'b1;
      load_count_next  = 4'd0;
      load_set_next    = launch_set;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      load_active  <= 1'b0;
      load_count   <= 4'd0;
      load_set     <= 1'b0;
      load_valid   <= 2'b00;
      load_element <= '0;
      load_entry   <= '0;
    end else begin
      load_active  <= load_active_next;
      load_count   <= load_count_next;
      load_set     <= load_set_next;
      load_valid   <= {2{load_active_next}};
      load_element <= {lane_position(load_count_next, 1'b1), lane_position(load_count_next, 1'b0)};
      load_entry   <= {load_set_next, lane_position(load_count_next, 1'b1), load_set_next, lane_position(load_count_next, 1'b0)};
    end
  end

  // Store the results of a job's last stage
  // The first store reads the entry that the stage's first butterfly has just written back.
  always_ff @(posedge clk) begin
    if (reset) begin
      store_step <= 5'd0;
      store_set  <= 1'b0;
    end else if (store_trigger) begin
      store_step <= 5'd1;
      store_set  <= slot_owner;
    end else if (store_step == STORE_END) begin
      store_step <= 5'd0;
    end else if (store_step != 5'd0) begin
      store_step <= store_step + 5'd1;
    end
  end

  assign store_read     = (store_step >= STORE_BEGIN);
  assign store_count    = 4'(store_step - STORE_BEGIN);
  assign store_entry[0] = {store_set, lane_position(store_count, 1'b0)};
  assign store_entry[1] = {store_set, lane_position(store_count, 1'b1)};

  always_ff @(posedge clk) begin
    if (reset) begin
      store_valid   <= 2'b00;
      store_element <= '0;
      job_done      <= 1'b0;
    end else begin
      store_valid   <= {2{store_read}};
      store_element <= {output_index(lane_position(store_count, 1'b1)), output_index(lane_position(store_count, 1'b0))};
      job_done      <= store_read && (store_count == 4'd15);
    end
  end

  // Request the phases of a pass-2 job
  assign phase_push = launch && (queue_head.pass == 2'd1);

  always_ff @(posedge clk) begin
    if (reset) begin
      phase_request <= 1'b0;
      phase_row     <= 5'd0;
    end else begin
      phase_request <= phase_push;
      if (phase_push) begin
        phase_row <= queue_head.index;
      end
    end
  end

  // Send each returned word to the set that asked for it
  assign phase_pop        = phase_return_valid && (phase_word == 3'd7);
  assign phase_write      = phase_return_valid;
  assign phase_write_set  = phase_first;
  assign phase_write_word = phase_word;

  always_ff @(posedge clk) begin
    if (reset) begin
      phase_count  <= 2'd0;
      phase_first  <= 1'b0;
      phase_second <= 1'b0;
      phase_word   <= 3'd0;
    end else begin
      phase_count <= phase_count + {1'b0, phase_push} - {1'b0, phase_pop};
      if (phase_return_valid) begin
        phase_word <= phase_word + 3'd1;
      end
      if (phase_pop) begin
        phase_first <= (phase_count == 2'd2) ? phase_second : launch_set;
      end else if (phase_push && phase_count == 2'd0) begin
        phase_first <= launch_set;
      end
      if (phase_push) begin
        phase_second <= launch_set;
      end
    end
  end

  // Check the protocol
  // A three-stage job launched beside an unfinished pass-2 job would finish first, so the scheduler's barrier must keep them apart.
  always_ff @(posedge clk) begin
    if (!reset) begin
      assert (!(job_start && queue_count == 2'd2 && !launch))
        else $error("engine job queue overflow");
      assert (!(job_start && job.pass == 2'd3))
        else $error("job of an unknown pass");
      assert (!(launch && queue_head.pass != 2'd1
                && ((busy[!launch_set] && running[!launch_set].pass == 2'd1)
                    || (pending[!launch_set] && waiting[!launch_set].pass == 2'd1))))
        else $error("job would finish ahead of the pass-2 job before it");
      assert (!(phase_return_valid && phase_count == 2'd0))
        else $error("phase word without a request");
      assert (!(phase_push && phase_count == 2'd2 && !phase_pop))
        else $error("third phase request outstanding");
      assert (!(command.valid && command.kind == KIND_REORDER && command.step == 3'd0
                && phase_count != 2'd0 && (phase_first == command.set || (phase_count == 2'd2 && phase_second == command.set))))
        else $error("rotation of set %0d starts before its phase words are in", command.set);
    end
  end

endmodule
