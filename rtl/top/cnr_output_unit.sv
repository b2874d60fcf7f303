// Output unit
module cnr_output_unit (
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,
  input  logic        port_enable,
  input  logic        block_finished,
  output logic        read_request,
  output logic        read_half,
  output logic [9:0]  read_position,
  input  logic        read_grant,
  input  logic        read_return_valid,
  input  logic [31:0] read_return_data,
  output logic        block_read,
  output logic [31:0] m_axis_tdata,
  output logic        m_axis_tlast,
  output logic        m_axis_tvalid,
  input  logic        m_axis_tready
);

  localparam int DEPTH = 8;

  logic [1:0]       blocks_ready;
  logic             reading;
  logic             start;
  logic [3:0]       outstanding;
  logic [9:0]       returned;
  logic [31:0]      fifo_data [DEPTH];
  logic [DEPTH-1:0] fifo_last;
  logic [DEPTH-1:0] fifo_clk;
  logic [2:0]       write_pointer;
  logic [2:0]       read_pointer;
  logic [3:0]       fifo_count;
  logic             pop;
  logic             output_clk;

  // Take finished blocks in order
  assign start = ~reading & (blocks_ready != 2'd0);

  always_ff @(posedge clk) begin
    if (reset) begin
      blocks_ready <= 2'd0;
    end else begin
      blocks_ready <= blocks_ready + {1'b0, block_finished} - {1'b0, start};
    end
  end

  // Read the kept samples in natural order
  // Keep the requests in flight within the FIFO, so that every return finds a free entry.
  assign read_request = reading & (outstanding < 4'(DEPTH));

  always_ff @(posedge clk) begin
    if (reset) begin
      reading       <= 1'b0;
      read_half     <= 1'b0;
      read_position <= 10'd256;
      block_read    <= 1'b0;
    end else begin
      block_read <= read_grant & (read_position == 10'd1023);
      if (start) begin
        reading       <= 1'b1;
        read_position <= 10'd256;
      end else if (read_grant) begin
        read_position <= read_position + 10'd1;
        if (read_position == 10'd1023) begin
          reading   <= 1'b0;
          read_half <= ~read_half;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      outstanding <= 4'd0;
    end else begin
      outstanding <= outstanding + {3'd0, read_grant} - {3'd0, pop};
    end
  end

  // Queue the returned samples
  always_ff @(posedge clk) begin
    if (reset) begin
      returned      <= 10'd0;
      write_pointer <= 3'd0;
    end else if (read_return_valid) begin
      returned      <= (returned == 10'd767) ? 10'd0 : returned + 10'd1;
      write_pointer <= write_pointer + 3'd1;
    end
  end

  for (genvar entry = 0; entry < DEPTH; entry++) begin : entries
    logic [31:0] held_data;
    logic        held_last;

    cnr_clock_gate u_gate (
      .clk      (clk),
      .enable   (read_return_valid && write_pointer == 3'(entry)),
      .scan_en  (scan_en),
      .gated_clk(fifo_clk[entry])
    );

    always_ff @(posedge fifo_clk[entry]) begin
      held_data <= read_return_data;
      held_last <= (returned == 10'd767);
    end

    assign fifo_data[entry] = held_data;
    assign fifo_last[entry] = held_last;
  end

  // Send from registers
  assign pop = port_enable & (fifo_count != 4'd0) & (~m_axis_tvalid | m_axis_tready);

  always_ff @(posedge clk) begin
    if (reset) begin
      read_pointer <= 3'd0;
      fifo_count   <= 4'd0;
    end else begin
      fifo_count <= fifo_count + {3'd0, read_return_valid} - {3'd0, pop};
      if (pop) begin
        read_pointer <= read_pointer + 3'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      m_axis_tvalid <= 1'b0;
      m_axis_tlast  <= 1'b0;
    end else begin
      m_axis_tvalid <= port_enable & (pop | (m_axis_tvalid & ~m_axis_tready));
      if (pop) begin
        m_axis_tlast <= fifo_last[read_pointer];
      end
    end
  end

  cnr_clock_gate u_output_gate (
    .clk      (clk),
    .enable   (pop),
    .scan_en  (scan_en),
    .gated_clk(output_clk)
  );

  always_ff @(posedge output_clk) begin
    m_axis_tdata <= fifo_data[read_pointer];
  end

endmodule
