// Input port and configuration parser
module cnr_input_port (
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,
  input  logic        port_enable,
  input  logic [47:0] s_axis_tdata,
  input  logic        s_axis_tuser,
  input  logic        s_axis_tlast,
  input  logic        s_axis_tvalid,
  output logic        s_axis_tready,
  input  logic        ring_space,
  input  logic [2:0]  blocks_past_pass2,
  input  logic        table_write_room,
  output logic        sample_accept,
  output logic        sample_valid,
  output logic [23:0] sample_data,
  output logic [15:0] sample_phase,
  output logic [15:0] dechirp_offset,
  output logic        rotator_enable,
  output logic        table_write_valid,
  output logic [7:0]  table_write_address,
  output logic        table_write_upper,
  output logic [31:0] table_write_data
);

  typedef enum logic [1:0] {
    WAIT_HEADER,
    TABLE_LOAD,
    REGISTER_WRITE,
    DISCARD
  } mode_t;

  mode_t       mode;
  logic        fire;
  logic        beat_waiting;
  logic [3:0]  marker;
  logic [3:0]  kind;
  logic [7:0]  address;
  logic        is_sample;
  logic        is_header;
  logic        is_data;
  logic        offset_write;
  logic        rotator_write;
  logic        table_header;
  logic        placed_header;
  logic        table_beat;
  logic        discarding;
  logic        held_header;
  logic        hold;
  logic        can_take;
  logic        can_take_any;
  logic [9:0]  block_fill;
  logic [2:0]  blocks_complete;
  logic        sample_clk;
  logic        offset_clk;
  logic        offset_enable;

  // Classify the beat on the port
  assign marker        = s_axis_tdata[47:44];
  assign kind          = s_axis_tdata[43:40];
  assign address       = s_axis_tdata[39:32];
  assign is_sample     = ~s_axis_tuser;
  assign is_header     = s_axis_tuser & (marker == 4'hA);
  assign is_data       = s_axis_tuser & (marker == 4'h5);
  assign discarding    = (mode == DISCARD);
  assign offset_write  = is_header & (kind == 4'd1) & (address == 8'h00);
  assign rotator_write = is_header & (kind == 4'd1) & (address == 8'h01);
  assign table_header  = is_header & (kind == 4'd2);
  assign placed_header = ~discarding & (offset_write | rotator_write | table_header);
  assign table_beat    = is_data & (mode == TABLE_LOAD);
  assign held_header   = ~discarding & (rotator_write | table_header);

  // Hold while a block that ended before this beat has not finished pass 2
  // Count a block as ended already when its last sample may be taken in this cycle.
  assign hold = (blocks_complete != blocks_past_pass2) | (s_axis_tready & (block_fill == 10'd767));

  // Decide readiness for the next cycle
  // A beat still waiting on the port is known, so only its own rule applies. After a transfer the next
  // beat is unknown, and every rule must allow it.
  assign fire         = s_axis_tvalid & s_axis_tready;
  assign beat_waiting = s_axis_tvalid & ~s_axis_tready;
  assign can_take_any = ring_space & ~hold & table_write_room;

  always_comb begin
    if (is_sample) begin
      can_take = ring_space;
    end else if (held_header) begin
      can_take = ~hold;
    end else if (table_beat) begin
      can_take = table_write_room;
    end else begin
      can_take = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      s_axis_tready <= 1'b0;
    end else begin
      s_axis_tready <= port_enable & (beat_waiting ? can_take : can_take_any);
    end
  end

  // Follow the packet format
  always_ff @(posedge clk) begin
    if (reset) begin
      mode <= WAIT_HEADER;
    end else if (fire) begin
      if (is_sample) begin
        if (mode == TABLE_LOAD || mode == REGISTER_WRITE) begin
          mode <= DISCARD;
        end
      end else if (placed_header) begin
        if (s_axis_tlast) begin
          mode <= WAIT_HEADER;
        end else if (table_header) begin
          mode <= TABLE_LOAD;
        end else begin
          mode <= REGISTER_WRITE;
        end
      end else if (table_beat) begin
        mode <= s_axis_tlast ? WAIT_HEADER : TABLE_LOAD;
      end else begin
        mode <= s_axis_tlast ? WAIT_HEADER : DISCARD;
      end
    end
  end

  // Step through the table words
  always_ff @(posedge clk) begin
    if (fire && placed_header && table_header) begin
      table_write_address <= address;
      table_write_upper   <= 1'b0;
    end else if (fire && table_beat) begin
      table_write_upper <= ~table_write_upper;
      if (table_write_upper) begin
        table_write_address <= table_write_address + 8'd1;
      end
    end
  end

  assign table_write_valid = fire & table_beat;
  assign table_write_data  = s_axis_tdata[31:0];

  // Write the registers
  assign offset_enable = reset | (fire & placed_header & offset_write);

  cnr_clock_gate u_offset_gate (
    .clk      (clk),
    .enable   (offset_enable),
    .scan_en  (scan_en),
    .gated_clk(offset_clk)
  );

  always_ff @(posedge offset_clk) begin
    if (reset) begin
      dechirp_offset <= 16'd0;
    end else begin
      dechirp_offset <= s_axis_tdata[15:0];
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      rotator_enable <= 1'b1;
    end else if (fire && placed_header && rotator_write) begin
      rotator_enable <= s_axis_tdata[0];
    end
  end

  // Count samples into blocks of 768
  assign sample_accept = fire & is_sample;

  always_ff @(posedge clk) begin
    if (reset) begin
      block_fill      <= 10'd0;
      blocks_complete <= 3'd0;
    end else if (sample_accept) begin
      if (block_fill == 10'd767) begin
        block_fill      <= 10'd0;
        blocks_complete <= blocks_complete + 3'd1;
      end else begin
        block_fill <= block_fill + 10'd1;
      end
    end
  end

  // Pass samples on
  always_ff @(posedge clk) begin
    if (reset) begin
      sample_valid <= 1'b0;
    end else begin
      sample_valid <= sample_accept;
    end
  end

  cnr_clock_gate u_sample_gate (
    .clk      (clk),
    .enable   (sample_accept),
    .scan_en  (scan_en),
    .gated_clk(sample_clk)
  );

  always_ff @(posedge sample_clk) begin
    sample_data  <= s_axis_tdata[23:0];
    sample_phase <= s_axis_tdata[39:24];
  end

endmodule
