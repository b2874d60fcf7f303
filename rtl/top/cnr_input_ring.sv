// Input ring write side
module cnr_input_ring (
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,
  input  logic        sample_accept,
  input  logic        accept_possible,
  input  logic        loads_finished,
  output logic        ring_space,
  input  logic        write_valid,
  input  logic [31:0] write_data,
  output logic [3:0]  bank_write_enable,
  output logic [8:0]  bank_write_address,
  output logic [31:0] bank_write_data,
  output logic [2:0]  blocks_written
);

  logic [11:0] credit;
  logic [10:0] slot;
  logic [5:0]  slot_row;
  logic [4:0]  slot_column;
  logic [1:0]  slot_bank;
  logic [9:0]  block_fill;
  logic        write_clk;

  // Track the samples that the ring can still take
  // Block 0 reads the last 256 slots as zero history, so only 1792 samples fit before its pass-1 loads end.
  always_ff @(posedge clk) begin
    if (reset) begin
      credit <= 12'd1792;
    end else begin
      credit <= credit - {11'd0, sample_accept} + (loads_finished ? 12'd768 : 12'd0);
    end
  end

  // Assume a transfer whenever the port is ready, because the register that it feeds is decided now.
  assign ring_space = loads_finished | (credit > {11'd0, accept_possible});

  // Place each sample at its skewed slot
  assign slot_row    = slot[10:5];
  assign slot_column = slot[4:0];
  assign slot_bank   = slot_row[1:0] + slot_column[1:0];

  always_ff @(posedge clk) begin
    if (reset) begin
      slot              <= 11'd0;
      block_fill        <= 10'd0;
      blocks_written    <= 3'd0;
      bank_write_enable <= 4'd0;
    end else begin
      bank_write_enable <= write_valid ? 4'(1 << slot_bank) : 4'd0;
      if (write_valid) begin
        slot <= slot + 11'd1;
        if (block_fill == 10'd767) begin
          block_fill     <= 10'd0;
          blocks_written <= blocks_written + 3'd1;
        end else begin
          block_fill <= block_fill + 10'd1;
        end
      end
    end
  end

  cnr_clock_gate u_write_gate (
    .clk      (clk),
    .enable   (write_valid),
    .scan_en  (scan_en),
    .gated_clk(write_clk)
  );

  always_ff @(posedge write_clk) begin
    bank_write_address <= {slot_row, slot_column[4:2]};
    bank_write_data    <= write_data;
  end

endmodule
