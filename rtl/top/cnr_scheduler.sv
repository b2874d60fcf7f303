// Scheduler
module cnr_scheduler
  import cnr_job_pkg::*;
#(
  parameter int ENGINES = 2
) (
  input  logic                   clk,
  input  logic                   reset,
  input  logic                   scan_en,
  input  logic [ENGINES-1:0]     job_ready,
  input  logic [ENGINES-1:0]     job_done,
  output logic                   job_start,
  output logic [1:0]             job_pass,
  output logic [5*ENGINES-1:0]   job_index,
  output logic                   job_rotate,
  input  logic                   rotator_enable,
  input  logic                   table_loaded,
  input  logic [2:0]             blocks_written,
  input  logic                   block_read,
  input  logic [1:0]             load_lanes,
  input  logic [1:0]             store_lanes,
  output job_t [1:0]             load_job,
  output job_t [1:0]             store_job,
  output logic                   loads_finished,
  output logic [2:0]             blocks_past_pass2,
  output logic                   block_finished
);

  localparam int DEPTH     = 4;
  localparam int LAST_STEP = 32 / ENGINES - 1;

  logic [2:0]        block;
  logic [5:0]        base_row;
  logic              first_block;
  logic [1:0]        pass;
  logic [4:0]        step;
  logic              barrier;
  logic [2:0]        blocks_read;
  logic              block_ready;
  logic              queue_full;
  logic              available;
  logic [4:0]        index;
  job_t              issue_job;
  job_t              queue [DEPTH];
  logic [DEPTH-1:0]  queue_clk;
  logic [2:0]        write_pointer;
  logic [2:0]        load_pointer;
  logic [2:0]        store_pointer;
  logic [2:0]        done_pointer;
  logic [4:0]        load_count;
  logic [4:0]        store_count;
  logic [5:0]        load_total;
  logic [5:0]        store_total;
  job_t              done_job;
  logic              pass_complete;

  // Start a block once its samples are written and block b - 2 has left its transpose half
  assign block_ready = (blocks_written != block) & ((block - blocks_read) <= 3'd1);
  assign queue_full  = (write_pointer - store_pointer) == 3'(DEPTH);
  assign available   = ~barrier & ~queue_full & ((pass != 2'd0) | (step != 5'd0) | block_ready);

  // Release a pair of jobs in the cycle the engines are ready
  assign job_start  = available & (&job_ready);
  assign job_pass   = pass;
  assign job_rotate = rotator_enable & table_loaded & (pass == 2'd1);
  assign index      = step_index(step, ENGINES);

  for (genvar engine = 0; engine < ENGINES; engine++) begin : indexes
    assign job_index[5*engine+:5] = index + 5'(2 * engine);
  end

  assign issue_job.pass      = pass;
  assign issue_job.index     = index;
  assign issue_job.half      = block[0];
  assign issue_job.base_row  = base_row;
  assign issue_job.zero_head = first_block;
  assign issue_job.last      = (step == 5'(LAST_STEP));

  // Walk the passes of each block
  // Block 0 begins 256 samples before sample 0, which puts its first ring row at 56.
  always_ff @(posedge clk) begin
    if (reset) begin
      block       <= 3'd0;
      base_row    <= 6'd56;
      first_block <= 1'b1;
      pass        <= 2'd0;
      step        <= 5'd0;
      barrier     <= 1'b0;
    end else begin
      if (job_start) begin
        if (step == 5'(LAST_STEP)) begin
          step <= 5'd0;
          if (pass == 2'd2) begin
            pass        <= 2'd0;
            block       <= block + 3'd1;
            base_row    <= base_row + 6'd24;
            first_block <= 1'b0;
          end else begin
            pass    <= pass + 2'd1;
            barrier <= 1'b1;
          end
        end else begin
          step <= step + 5'd1;
        end
      end
      if (pass_complete && done_job.pass != 2'd2) begin
        barrier <= 1'b0;
      end
    end
  end

  // Keep the jobs in flight
  for (genvar entry = 0; entry < DEPTH; entry++) begin : entries
    job_t held;

    cnr_clock_gate u_gate (
      .clk      (clk),
      .enable   (job_start && write_pointer[1:0] == 2'(entry)),
      .scan_en  (scan_en),
      .gated_clk(queue_clk[entry])
    );

    always_ff @(posedge queue_clk[entry]) begin
      held <= issue_job;
    end

    assign queue[entry] = held;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      write_pointer <= 3'd0;
    end else if (job_start) begin
      write_pointer <= write_pointer + 3'd1;
    end
  end

  // Follow the loads, a job every 32 elements
  // A cycle may hold the last load of one job on lane 0 and the first of the next on lane 1.
  assign load_job[0]  = queue[load_pointer[1:0]];
  assign load_job[1]  = (load_count == 5'd31 && load_lanes[0]) ? queue[2'(load_pointer[1:0] + 2'd1)] : load_job[0];
  assign load_total   = {1'b0, load_count} + {5'd0, load_lanes[0]} + {5'd0, load_lanes[1]};

  always_ff @(posedge clk) begin
    if (reset) begin
      load_count     <= 5'd0;
      load_pointer   <= 3'd0;
      loads_finished <= 1'b0;
    end else begin
      load_count     <= load_total[4:0];
      loads_finished <= load_total[5] & (load_job[0].pass == 2'd0) & load_job[0].last;
      if (load_total[5]) begin
        load_pointer <= load_pointer + 3'd1;
      end
    end
  end

  // Follow the stores the same way
  assign store_job[0] = queue[store_pointer[1:0]];
  assign store_job[1] = (store_count == 5'd31 && store_lanes[0]) ? queue[2'(store_pointer[1:0] + 2'd1)] : store_job[0];
  assign store_total  = {1'b0, store_count} + {5'd0, store_lanes[0]} + {5'd0, store_lanes[1]};

  always_ff @(posedge clk) begin
    if (reset) begin
      store_count   <= 5'd0;
      store_pointer <= 3'd0;
    end else begin
      store_count <= store_total[4:0];
      if (store_total[5]) begin
        store_pointer <= store_pointer + 3'd1;
      end
    end
  end

  // Count finished jobs to find the end of each pass
  assign done_job      = queue[done_pointer[1:0]];
  assign pass_complete = job_done[0] & done_job.last;

  always_ff @(posedge clk) begin
    if (reset) begin
      done_pointer      <= 3'd0;
      blocks_past_pass2 <= 3'd0;
      block_finished    <= 1'b0;
      blocks_read       <= 3'd0;
    end else begin
      block_finished <= pass_complete & (done_job.pass == 2'd2);
      if (job_done[0]) begin
        done_pointer <= done_pointer + 3'd1;
      end
      if (pass_complete && done_job.pass == 2'd1) begin
        blocks_past_pass2 <= blocks_past_pass2 + 3'd1;
      end
      if (block_read) begin
        blocks_read <= blocks_read + 3'd1;
      end
    end
  end

  // Check the engines' lockstep
  for (genvar engine = 1; engine < ENGINES; engine++) begin : lockstep
    assert property (@(posedge clk) disable iff ($sampled(reset) !== 1'b0) job_ready[engine] == job_ready[0])
      else $error("engine %0d job_ready differs from engine 0", engine);
    assert property (@(posedge clk) disable iff ($sampled(reset) !== 1'b0) job_done[engine] == job_done[0])
      else $error("engine %0d job_done differs from engine 0", engine);
  end

  assert property (@(posedge clk) disable iff ($sampled(reset) !== 1'b0) job_done[0] |-> done_pointer != write_pointer)
    else $error("job_done without a job in flight");

endmodule
