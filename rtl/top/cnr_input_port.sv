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

  logic [49:0] entry_beat [2];
  logic [1:0]  entry_clk;
  logic [1:0]  buffer_count;
  logic [1:0]  buffer_count_next;
  logic        buffer_head;
  logic        buffer_tail;
  logic        push;
  logic        pop;

  mode_t       mode;
  logic        beat_valid;
  logic        beat_user;
  logic        beat_last;
  logic [47:0] beat_data;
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
  logic        sample_taken;
  logic [9:0]  block_fill;
  logic [2:0]  blocks_complete;
  logic        sample_clk;
  logic        offset_clk;
  logic        offset_enable;
  logic        table_clk;

  // Take beats into a two-entry buffer
  // Ready is a register, so it must leave room for the beat that can arrive while it falls.
  assign push              = s_axis_tvalid & s_axis_tready;
  assign buffer_count_next = buffer_count + {1'b0, push} - {1'b0, pop};

  always_ff @(posedge clk) begin
    if (reset) begin
      s_axis_tready <= 1'b0;
      buffer_count  <= 2'd0;
      buffer_head   <= 1'b0;
      buffer_tail   <= 1'b0;
    end else begin
      s_axis_tready <= port_enable & (buffer_count_next != 2'd2) & ring_space;
      buffer_count  <= buffer_count_next;
      if (push) begin
        buffer_tail <= ~buffer_tail;
      end
      if (pop) begin
        buffer_head <= ~buffer_head;
      end
    end
  end

  for (genvar entry = 0; entry < 2; entry++) begin : entries
    logic [49:0] held;

    cnr_clock_gate u_gate (
      .clk      (clk),
      .enable   (push && buffer_tail == 1'(entry)),
      .scan_en  (scan_en),
      .gated_clk(entry_clk[entry])
    );

    always_ff @(posedge entry_clk[entry]) begin
      held <= {s_axis_tuser, s_axis_tlast, s_axis_tdata};
    end

    assign entry_beat[entry] = held;
  end

  // Reserve a ring slot for every sample as it enters the buffer
  assign sample_accept = push & ~s_axis_tuser;

  // Classify the beat at the head
  assign beat_valid    = (buffer_count != 2'd0);
  assign beat_user     = entry_beat[buffer_head][49];
  assign beat_last     = entry_beat[buffer_head][48];
  assign beat_data     = entry_beat[buffer_head][47:0];
  assign marker        = beat_data[47:44];
  assign kind          = beat_data[43:40];
  assign address       = beat_data[39:32];
  assign is_sample     = ~beat_user;
  assign is_header     = beat_user & (marker == 4'hA);
  assign is_data       = beat_user & (marker == 4'h5);
  assign discarding    = (mode == DISCARD);
  assign offset_write  = is_header & (kind == 4'd1) & (address == 8'h00);
  assign rotator_write = is_header & (kind == 4'd1) & (address == 8'h01);
  assign table_header  = is_header & (kind == 4'd2);
  assign placed_header = ~discarding & (offset_write | rotator_write | table_header);
  assign table_beat    = is_data & (mode == TABLE_LOAD);
  assign held_header   = ~discarding & (rotator_write | table_header);

  // Hold a header while a block that ended before it has not finished pass 2
  assign hold = (blocks_complete != blocks_past_pass2);

  always_comb begin
    if (held_header) begin
      can_take = ~hold;
    end else if (table_beat) begin
      can_take = table_write_room;
    end else begin
      can_take = 1'b1;
    end
  end

  assign pop = beat_valid & can_take;

  // Follow the packet format
  always_ff @(posedge clk) begin
    if (reset) begin
      mode <= WAIT_HEADER;
    end else if (pop) begin
      if (is_sample) begin
        if (mode == TABLE_LOAD || mode == REGISTER_WRITE) begin
          mode <= DISCARD;
        end
      end else if (placed_header) begin
        if (beat_last) begin
          mode <= WAIT_HEADER;
        end else if (table_header) begin
          mode <= TABLE_LOAD;
        end else begin
          mode <= REGISTER_WRITE;
        end
      end else if (table_beat) begin
        mode <= beat_last ? WAIT_HEADER : TABLE_LOAD;
      end else begin
        mode <= beat_last ? WAIT_HEADER : DISCARD;
      end
    end
  end

  // Step through the table words
  cnr_clock_gate u_table_gate (
    .clk      (clk),
    .enable   (pop && ((placed_header && table_header) || table_beat)),
    .scan_en  (scan_en),
    .gated_clk(table_clk)
  );

  always_ff @(posedge table_clk) begin
    if (pop && placed_header && table_header) begin
      table_write_address <= address;
      table_write_upper   <= 1'b0;
    end else if (pop && table_beat) begin
      table_write_upper <= ~table_write_upper;
      if (table_write_upper) begin
        table_write_address <= table_write_address + 8'd1;
      end
    end
  end

  assign table_write_valid = pop & table_beat;
  assign table_write_data  = beat_data[31:0];

  // Write the registers
  assign offset_enable = reset | (pop & placed_header & offset_write);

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
      dechirp_offset <= beat_data[15:0];
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      rotator_enable <= 1'b0;
    end else if (pop && placed_header && rotator_write) begin
      rotator_enable <= beat_data[0];
    end
  end

  // Count samples into blocks of 768
  assign sample_taken = pop & is_sample;

  always_ff @(posedge clk) begin
    if (reset) begin
      block_fill      <= 10'd0;
      blocks_complete <= 3'd0;
    end else if (sample_taken) begin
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
      sample_valid <= sample_taken;
    end
  end

  cnr_clock_gate u_sample_gate (
    .clk      (clk),
    .enable   (sample_taken),
    .scan_en  (scan_en),
    .gated_clk(sample_clk)
  );

  always_ff @(posedge sample_clk) begin
    sample_data  <= beat_data[23:0];
    sample_phase <= beat_data[39:24];
  end

endmodule
