// Phase table
module cnr_phase_table #(
  parameter int ENGINES = 2
) (
  input  logic                 clk,
  input  logic                 reset,
  input  logic                 scan_en,
  input  logic [ENGINES-1:0]   phase_request,
  input  logic [5*ENGINES-1:0] phase_row,
  output logic [ENGINES-1:0]   phase_return_valid,
  input  logic                 table_write_valid,
  input  logic [7:0]           table_write_address,
  input  logic                 table_write_upper,
  input  logic [31:0]          table_write_data,
  output logic                 table_write_room,
  output logic                 ram_select,
  output logic                 ram_write,
  output logic [7:0]           ram_address,
  output logic [63:0]          ram_data,
  output logic [3:0]           ram_mask,
  output logic                 table_loaded
);

  localparam int ENGINE_BITS = (ENGINES > 1) ? $clog2(ENGINES) : 1;
  localparam int REQUESTS    = 2 * ENGINES;
  localparam int SLOT_BITS   = $clog2(REQUESTS);

  logic [REQUESTS-1:0][ENGINE_BITS-1:0] request_engine;
  logic [REQUESTS-1:0][4:0]             request_row;
  logic [SLOT_BITS:0]     request_head;
  logic [SLOT_BITS:0]     request_tail;
  logic [SLOT_BITS:0]     request_slot [ENGINES];
  logic [SLOT_BITS:0]     request_end;
  logic                   serving;
  logic [ENGINE_BITS-1:0] serving_engine;
  logic [4:0]             serving_row;
  logic [2:0]             word;
  logic                   pick;
  logic [ENGINES-1:0]     read_engine [2];

  logic [7:0]             queue_address [2];
  logic                   queue_upper [2];
  logic [31:0]            queue_data [2];
  logic [1:0]             queue_clk;
  logic [1:0]             queue_count;
  logic                   queue_head;
  logic                   queue_tail;
  logic                   pop;
  logic                   address_clk;
  logic                   data_clk;

  // Queue the row requests in order of arrival, engine 0 first within a cycle
  // An engine can ask twice in a row, once for each register-file set.
  always_comb begin
    request_end = request_tail;
    for (int engine = 0; engine < ENGINES; engine++) begin
      request_slot[engine] = request_end;
      request_end        = request_end + {{SLOT_BITS{1'b0}}, phase_request[engine]};
    end
  end

  for (genvar slot = 0; slot < REQUESTS; slot++) begin : g_request
    logic [ENGINES-1:0] slot_hit;
    logic               slot_clk;

    for (genvar engine = 0; engine < ENGINES; engine++) begin : g_hit
      assign slot_hit[engine] = phase_request[engine] && request_slot[engine][SLOT_BITS-1:0] == SLOT_BITS'(slot);
    end

    cnr_clock_gate u_gate (
      .clk      (clk),
      .enable   (|slot_hit),
      .scan_en  (scan_en),
      .gated_clk(slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      for (int engine = 0; engine < ENGINES; engine++) begin
        if (slot_hit[engine]) begin
          request_engine[slot] <= ENGINE_BITS'(engine);
          request_row[slot]    <= phase_row[5*engine+:5];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      request_head <= '0;
      request_tail <= '0;
    end else begin
      request_tail <= request_end;
      if (pick) begin
        request_head <= request_head + 1'b1;
      end
    end
  end

  // Read eight words a row, back to back
  assign pick = (~serving | (word == 3'd7)) & (request_head != request_tail);

  always_ff @(posedge clk) begin
    if (reset) begin
      serving <= 1'b0;
      word    <= 3'd0;
    end else if (pick) begin
      serving <= 1'b1;
      word    <= 3'd0;
    end else if (serving) begin
      word <= word + 3'd1;
      if (word == 3'd7) begin
        serving <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (pick) begin
      serving_engine <= request_engine[request_head[SLOT_BITS-1:0]];
      serving_row    <= request_row[request_head[SLOT_BITS-1:0]];
    end
  end

  // Queue configuration writes behind the reads
  assign pop              = (queue_count != 2'd0) & ~serving;
  assign table_write_room = (queue_count == 2'd0) | ((queue_count == 2'd1) & pop);

  always_ff @(posedge clk) begin
    if (reset) begin
      queue_count <= 2'd0;
      queue_head  <= 1'b0;
      queue_tail  <= 1'b0;
    end else begin
      queue_count <= queue_count + {1'b0, table_write_valid} - {1'b0, pop};
      if (table_write_valid) begin
        queue_tail <= ~queue_tail;
      end
      if (pop) begin
        queue_head <= ~queue_head;
      end
    end
  end

  for (genvar entry = 0; entry < 2; entry++) begin : queue_entries
    logic [7:0]  held_address;
    logic        held_upper;
    logic [31:0] held_data;

    cnr_clock_gate u_gate (
      .clk      (clk),
      .enable   (table_write_valid && queue_tail == 1'(entry)),
      .scan_en  (scan_en),
      .gated_clk(queue_clk[entry])
    );

    always_ff @(posedge queue_clk[entry]) begin
      held_address <= table_write_address;
      held_upper   <= table_write_upper;
      held_data    <= table_write_data;
    end

    assign queue_address[entry] = held_address;
    assign queue_upper[entry]   = held_upper;
    assign queue_data[entry]    = held_data;
  end

  // Drive the macro from registers
  always_ff @(posedge clk) begin
    if (reset) begin
      ram_select <= 1'b0;
      ram_write  <= 1'b0;
    end else begin
      ram_select <= serving | pop;
      ram_write  <= pop;
    end
  end

  cnr_clock_gate u_address_gate (
    .clk      (clk),
    .enable   (serving | pop),
    .scan_en  (scan_en),
    .gated_clk(address_clk)
  );

  always_ff @(posedge address_clk) begin
    ram_address <= serving ? {serving_row, word} : queue_address[queue_head];
  end

  cnr_clock_gate u_data_gate (
    .clk      (clk),
    .enable   (pop),
    .scan_en  (scan_en),
    .gated_clk(data_clk)
  );

  always_ff @(posedge data_clk) begin
    ram_data <= {queue_data[queue_head], queue_data[queue_head]};
    ram_mask <= queue_upper[queue_head] ? 4'b1100 : 4'b0011;
  end

  // Note the first table word completed since reset
  // The write of lanes 2 and 3 completes a word. A word that reset cuts off
  // in the queue never reaches the macro and does not count.
  always_ff @(posedge clk) begin
    if (reset) begin
      table_loaded <= 1'b0;
    end else if (ram_write && ram_mask[3]) begin
      table_loaded <= 1'b1;
    end
  end

  // Mark each word for its engine as it leaves the read register
  always_ff @(posedge clk) begin
    if (reset) begin
      read_engine[0]     <= '0;
      read_engine[1]     <= '0;
      phase_return_valid <= '0;
    end else begin
      read_engine[0]     <= serving ? ENGINES'(1 << serving_engine) : '0;
      read_engine[1]     <= read_engine[0];
      phase_return_valid <= read_engine[1];
    end
  end

  assert property (@(posedge clk) disable iff ($sampled(reset) !== 1'b0) (request_end - request_head) <= (SLOT_BITS+1)'(REQUESTS))
    else $error("more than %0d phase requests waiting", REQUESTS);

endmodule
