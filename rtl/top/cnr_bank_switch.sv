// Bank switch
module cnr_bank_switch
  import cnr_job_pkg::*;
#(
  parameter int ENGINES = 2
) (
  input  logic                    clk,
  input  logic                    reset,
  input  logic                    scan_en,
  input  logic [2*ENGINES-1:0]    load_valid,
  input  logic [10*ENGINES-1:0]   load_element,
  input  logic [12*ENGINES-1:0]   load_entry,
  output logic [2*ENGINES-1:0]    load_return_valid,
  output logic [12*ENGINES-1:0]   load_return_entry,
  output logic [64*ENGINES-1:0]   load_return_data,
  input  logic [2*ENGINES-1:0]    store_valid,
  input  logic [10*ENGINES-1:0]   store_element,
  input  logic [64*ENGINES-1:0]   store_data,
  output logic [1:0]              load_lanes,
  output logic [1:0]              store_lanes,
  input  job_t [1:0]              load_job,
  input  job_t [1:0]              store_job,
  input  logic                    read_request,
  input  logic                    read_half,
  input  logic [9:0]              read_position,
  output logic                    read_grant,
  output logic                    read_return_valid,
  output logic [31:0]             read_return_data,
  output logic [3:0]              ring_read_enable,
  output logic [35:0]             ring_read_address,
  input  logic [127:0]            ring_read_data,
  output logic [3:0]              xpose_read_enable,
  output logic [35:0]             xpose_read_address,
  input  logic [127:0]            xpose_read_data,
  output logic [3:0]              xpose_write_enable,
  output logic [35:0]             xpose_write_address,
  output logic [127:0]            xpose_write_data
);

  localparam int LANES = 2 * ENGINES;

  logic [LANES-1:0] load_valid_q;
  logic [4:0]       load_element_q [LANES];
  logic [5:0]       load_entry_q [LANES];
  logic [LANES-1:0] store_valid_q;
  logic [4:0]       store_element_q [LANES];
  logic [31:0]      store_data_q [LANES];
  logic [ENGINES-1:0] load_clk;
  logic [LANES-1:0] store_clk;

  logic [LANES-1:0] ring_request;
  logic [LANES-1:0] xpose_request;
  logic [LANES-1:0] zero_request;
  logic [1:0]       load_bank [LANES];
  logic [8:0]       load_word [LANES];
  logic [1:0]       store_bank [LANES];
  logic [8:0]       store_word [LANES];

  logic [LANES-1:0] ring_select [4];
  logic [LANES-1:0] xpose_select [4];
  logic [LANES-1:0] write_select [4];
  logic [4:0]       read_row;
  logic [4:0]       read_column;
  logic [1:0]       read_bank;
  logic [8:0]       read_word;
  logic [3:0]       read_bank_taken;

  logic [LANES-1:0] return_valid [3];
  logic [LANES-1:0] return_ring [3];
  logic [LANES-1:0] return_zero [3];
  logic [1:0]       return_bank [3][LANES];
  logic [5:0]       return_entry [3][LANES];
  logic [2:0]       return_clk;
  logic [LANES-1:0] return_data_clk;

  logic [2:0]       output_valid;
  logic [1:0]       output_bank [3];
  logic             output_data_clk;

  // Register the lanes at the engine pins
  always_ff @(posedge clk) begin
    if (reset) begin
      load_valid_q  <= '0;
      store_valid_q <= '0;
    end else begin
      load_valid_q  <= load_valid;
      store_valid_q <= store_valid;
    end
  end

  for (genvar engine = 0; engine < ENGINES; engine++) begin : load_lane_registers
    logic [9:0]  held_element;
    logic [11:0] held_entry;

    cnr_clock_gate u_gate (
      .clk      (clk),
      .enable   (|load_valid[2*engine+:2]),
      .scan_en  (scan_en),
      .gated_clk(load_clk[engine])
    );

    always_ff @(posedge load_clk[engine]) begin
      held_element <= load_element[10*engine+:10];
      held_entry   <= load_entry[12*engine+:12];
    end

    for (genvar lane = 0; lane < 2; lane++) begin : lanes
      assign load_element_q[2*engine+lane] = held_element[5*lane+:5];
      assign load_entry_q[2*engine+lane]   = held_entry[6*lane+:6];
    end
  end

  for (genvar lane = 0; lane < LANES; lane++) begin : store_lane_registers
    logic [4:0]  held_element;
    logic [31:0] held_data;

    cnr_clock_gate u_gate (
      .clk      (clk),
      .enable   (store_valid[lane]),
      .scan_en  (scan_en),
      .gated_clk(store_clk[lane])
    );

    always_ff @(posedge store_clk[lane]) begin
      held_element <= store_element[5*lane+:5];
      held_data    <= store_data[32*lane+:32];
    end

    assign store_element_q[lane] = held_element;
    assign store_data_q[lane]    = held_data;
  end

  assign load_lanes  = load_valid_q[1:0];
  assign store_lanes = store_valid_q[1:0];

  // Place every lane in its bank
  // Engine k works on sub-transform j + 2k of the pair, so its lanes fall on the other two banks.
  for (genvar lane = 0; lane < LANES; lane++) begin : places
    job_t       load_lane_job;
    job_t       store_lane_job;
    logic [4:0] load_index;
    logic [4:0] store_index;
    logic [4:0] element;
    logic [4:0] stored;
    logic [5:0] ring_row;

    assign load_lane_job  = load_job[lane % 2];
    assign store_lane_job = store_job[lane % 2];
    assign load_index     = load_lane_job.index + 5'(2 * (lane / 2));
    assign store_index    = store_lane_job.index + 5'(2 * (lane / 2));
    assign element        = load_element_q[lane];
    assign stored         = store_element_q[lane];
    assign ring_row       = load_lane_job.base_row + {1'b0, element};

    assign zero_request[lane]  = load_valid_q[lane] & (load_lane_job.pass == 2'd0) & load_lane_job.zero_head &
                                 (element[4:3] == 2'd0);
    assign ring_request[lane]  = load_valid_q[lane] & (load_lane_job.pass == 2'd0) & ~zero_request[lane];
    assign xpose_request[lane] = load_valid_q[lane] & (load_lane_job.pass != 2'd0);

    always_comb begin
      case (load_lane_job.pass)
        2'd0: begin
          load_bank[lane] = ring_row[1:0] + load_index[1:0];
          load_word[lane] = {ring_row, load_index[4:2]};
        end
        2'd1: begin
          load_bank[lane] = load_index[1:0] + element[1:0];
          load_word[lane] = {load_lane_job.half, load_index, element[4:2]};
        end
        default: begin
          load_bank[lane] = load_index[1:0] + element[1:0];
          load_word[lane] = {load_lane_job.half, element, load_index[4:2]};
        end
      endcase
    end

    assign store_bank[lane] = store_index[1:0] + stored[1:0];
    assign store_word[lane] = (store_lane_job.pass == 2'd1) ? {store_lane_job.half, store_index, stored[4:2]} :
                                                              {store_lane_job.half, stored, store_index[4:2]};
  end

  // Place the output read
  assign read_row    = read_position[9:5];
  assign read_column = read_position[4:0];
  assign read_bank   = read_row[1:0] + read_column[1:0];
  assign read_word   = {read_half, read_row, read_column[4:2]};

  // Select the lane of each bank port
  // Engine loads own port B of a transpose bank, and the output read takes it only when it is free.
  always_comb begin
    for (int bank = 0; bank < 4; bank++) begin
      for (int lane = 0; lane < LANES; lane++) begin
        ring_select[bank][lane]  = ring_request[lane] & (load_bank[lane] == 2'(bank));
        xpose_select[bank][lane] = xpose_request[lane] & (load_bank[lane] == 2'(bank));
        write_select[bank][lane] = store_valid_q[lane] & (store_bank[lane] == 2'(bank));
      end
      read_bank_taken[bank] = |xpose_select[bank];
    end
  end

  assign read_grant = read_request & ~read_bank_taken[read_bank];

  for (genvar bank = 0; bank < 4; bank++) begin : ports
    logic        ring_enable;
    logic        xpose_enable;
    logic        write_enable;
    logic        output_here;
    logic [8:0]  ring_word;
    logic [8:0]  xpose_word;
    logic [8:0]  write_word;
    logic [31:0] write_value;
    logic        ring_clk;
    logic        xpose_clk;
    logic        write_clk;
    logic [8:0]  ring_address;
    logic [8:0]  xpose_address;
    logic [8:0]  write_address;
    logic [31:0] write_data;

    assign output_here  = read_grant & (read_bank == 2'(bank));
    assign ring_enable  = |ring_select[bank];
    assign xpose_enable = read_bank_taken[bank] | output_here;
    assign write_enable = |write_select[bank];

    always_comb begin
      ring_word   = '0;
      xpose_word  = output_here ? read_word : 9'd0;
      write_word  = '0;
      write_value = '0;
      for (int lane = 0; lane < LANES; lane++) begin
        ring_word   = ring_word | (ring_select[bank][lane] ? load_word[lane] : 9'd0);
        xpose_word  = xpose_word | (xpose_select[bank][lane] ? load_word[lane] : 9'd0);
        write_word  = write_word | (write_select[bank][lane] ? store_word[lane] : 9'd0);
        write_value = write_value | (write_select[bank][lane] ? store_data_q[lane] : 32'd0);
      end
    end

    always_ff @(posedge clk) begin
      if (reset) begin
        ring_read_enable[bank]   <= 1'b0;
        xpose_read_enable[bank]  <= 1'b0;
        xpose_write_enable[bank] <= 1'b0;
      end else begin
        ring_read_enable[bank]   <= ring_enable;
        xpose_read_enable[bank]  <= xpose_enable;
        xpose_write_enable[bank] <= write_enable;
      end
    end

    cnr_clock_gate u_ring_gate (
      .clk      (clk),
      .enable   (ring_enable),
      .scan_en  (scan_en),
      .gated_clk(ring_clk)
    );

    always_ff @(posedge ring_clk) begin
      ring_address <= ring_word;
    end

    assign ring_read_address[9*bank+:9] = ring_address;

    cnr_clock_gate u_xpose_gate (
      .clk      (clk),
      .enable   (xpose_enable),
      .scan_en  (scan_en),
      .gated_clk(xpose_clk)
    );

    always_ff @(posedge xpose_clk) begin
      xpose_address <= xpose_word;
    end

    assign xpose_read_address[9*bank+:9] = xpose_address;

    cnr_clock_gate u_write_gate (
      .clk      (clk),
      .enable   (write_enable),
      .scan_en  (scan_en),
      .gated_clk(write_clk)
    );

    always_ff @(posedge write_clk) begin
      write_address <= write_word;
      write_data    <= write_value;
    end

    assign xpose_write_address[9*bank+:9] = write_address;
    assign xpose_write_data[32*bank+:32]  = write_data;

    assert property (@(posedge clk) disable iff ($sampled(reset) !== 1'b0) $onehot0(ring_select[bank]))
      else $error("two loads on port B of ring bank %0d", bank);
    assert property (@(posedge clk) disable iff ($sampled(reset) !== 1'b0) $onehot0(xpose_select[bank]))
      else $error("two loads on port B of transpose bank %0d", bank);
    assert property (@(posedge clk) disable iff ($sampled(reset) !== 1'b0) $onehot0(write_select[bank]))
      else $error("two stores on port A of transpose bank %0d", bank);
  end

  // Carry each load to its return, five cycles after the request
  always_ff @(posedge clk) begin
    if (reset) begin
      for (int stage = 0; stage < 3; stage++) begin
        return_valid[stage] <= '0;
      end
      load_return_valid <= '0;
    end else begin
      return_valid[0]   <= load_valid_q;
      return_valid[1]   <= return_valid[0];
      return_valid[2]   <= return_valid[1];
      load_return_valid <= return_valid[2];
    end
  end

  for (genvar stage = 0; stage < 3; stage++) begin : return_stages
    logic             stage_enable;
    logic [LANES-1:0] held_ring;
    logic [LANES-1:0] held_zero;
    logic [1:0]       held_bank [LANES];
    logic [5:0]       held_entry [LANES];

    if (stage == 0) begin : first
      assign stage_enable = |load_valid_q;

      always_ff @(posedge return_clk[stage]) begin
        held_ring  <= ring_request;
        held_zero  <= zero_request;
        held_bank  <= load_bank;
        held_entry <= load_entry_q;
      end
    end else begin : later
      assign stage_enable = |return_valid[stage-1];

      always_ff @(posedge return_clk[stage]) begin
        held_ring  <= return_ring[stage-1];
        held_zero  <= return_zero[stage-1];
        held_bank  <= return_bank[stage-1];
        held_entry <= return_entry[stage-1];
      end
    end

    cnr_clock_gate u_gate (
      .clk      (clk),
      .enable   (stage_enable),
      .scan_en  (scan_en),
      .gated_clk(return_clk[stage])
    );

    assign return_ring[stage]  = held_ring;
    assign return_zero[stage]  = held_zero;
    assign return_bank[stage]  = held_bank;
    assign return_entry[stage] = held_entry;
  end

  for (genvar lane = 0; lane < LANES; lane++) begin : returns
    logic [1:0]  bank;
    logic [31:0] value;
    logic [5:0]  held_entry;
    logic [31:0] held_data;

    assign bank = return_bank[2][lane];

    always_comb begin
      if (return_zero[2][lane]) begin
        value = 32'd0;
      end else if (return_ring[2][lane]) begin
        value = ring_read_data[32*bank+:32];
      end else begin
        value = xpose_read_data[32*bank+:32];
      end
    end

    cnr_clock_gate u_gate (
      .clk      (clk),
      .enable   (return_valid[2][lane]),
      .scan_en  (scan_en),
      .gated_clk(return_data_clk[lane])
    );

    always_ff @(posedge return_data_clk[lane]) begin
      held_entry <= return_entry[2][lane];
      held_data  <= value;
    end

    assign load_return_entry[6*lane+:6]  = held_entry;
    assign load_return_data[32*lane+:32] = held_data;
  end

  // Carry each output read to the output unit
  always_ff @(posedge clk) begin
    if (reset) begin
      output_valid      <= 3'd0;
      read_return_valid <= 1'b0;
    end else begin
      output_valid      <= {output_valid[1:0], read_grant};
      read_return_valid <= output_valid[2];
    end
  end

  always_ff @(posedge clk) begin
    output_bank[0] <= read_bank;
    output_bank[1] <= output_bank[0];
    output_bank[2] <= output_bank[1];
  end

  cnr_clock_gate u_output_gate (
    .clk      (clk),
    .enable   (output_valid[2]),
    .scan_en  (scan_en),
    .gated_clk(output_data_clk)
  );

  always_ff @(posedge output_data_clk) begin
    read_return_data <= xpose_read_data[32*output_bank[2]+:32];
  end

  // Check the lane rule and the lockstep of the engines
  for (genvar engine = 0; engine < ENGINES; engine++) begin : lane_rule
    assert property (@(posedge clk) disable iff ($sampled(reset) !== 1'b0)
                     &load_valid_q[2*engine+:2] |-> load_element_q[2*engine][0] != load_element_q[2*engine+1][0])
      else $error("engine %0d loads two elements of one parity", engine);
    assert property (@(posedge clk) disable iff ($sampled(reset) !== 1'b0)
                     &store_valid_q[2*engine+:2] |-> store_element_q[2*engine][0] != store_element_q[2*engine+1][0])
      else $error("engine %0d stores two elements of one parity", engine);
  end

  for (genvar lane = 2; lane < LANES; lane++) begin : lockstep
    assert property (@(posedge clk) disable iff ($sampled(reset) !== 1'b0) load_valid_q[lane] == load_valid_q[lane%2])
      else $error("load lane %0d out of step with engine 0", lane);
    assert property (@(posedge clk) disable iff ($sampled(reset) !== 1'b0) store_valid_q[lane] == store_valid_q[lane%2])
      else $error("store lane %0d out of step with engine 0", lane);
    assert property (@(posedge clk) disable iff ($sampled(reset) !== 1'b0)
                     load_valid_q[lane] |-> load_element_q[lane] == load_element_q[lane%2])
      else $error("load lane %0d element differs from engine 0", lane);
    assert property (@(posedge clk) disable iff ($sampled(reset) !== 1'b0)
                     store_valid_q[lane] |-> store_element_q[lane] == store_element_q[lane%2])
      else $error("store lane %0d element differs from engine 0", lane);
  end

endmodule
