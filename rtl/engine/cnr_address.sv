// Register-file addresses of a butterfly
module cnr_address
  import cnr_engine_pkg::*;
(
  input  logic            clk,
  input  logic            reset,
  input  logic            scan_en,
  input  command_t        command,
  output logic            valid,
  output logic [3:0][3:0] read_address,
  output logic [3:0][1:0] input_select,
  output logic [3:0][3:0] write_address,
  output logic [3:0][1:0] write_select,
  output logic            radix2,
  output logic            inverse,
  output logic            halve
);

  logic [3:0][4:0] read_positions;
  logic [3:0][4:0] write_positions;
  logic [3:0][1:0] read_banks;
  logic [3:0][1:0] write_banks;
  logic [3:0][3:0] read_address_next;
  logic [3:0][3:0] write_address_next;
  logic [3:0][1:0] write_select_next;
  logic            address_clk;

  // Place each lane in its bank
  always_comb begin
    read_address_next  = '0;
    write_address_next = '0;
    write_select_next  = '0;
    for (int lane = 0; lane < 4; lane++) begin
      read_positions[lane]                  = read_position(command.kind, command.step, 2'(lane));
      write_positions[lane]                 = write_position(command.kind, command.step, 2'(lane));
      read_banks[lane]                      = bank(read_positions[lane]);
      write_banks[lane]                     = bank(write_positions[lane]);
      read_address_next[read_banks[lane]]   = {command.set, slot(read_positions[lane])};
      write_address_next[write_banks[lane]] = {command.set, slot(write_positions[lane])};
      write_select_next[write_banks[lane]]  = 2'(lane);
    end
  end

  // Register the addresses ahead of the read
  // Between commands the addresses hold, so that the read ports and the
  // write-back steering stay still.
  always_ff @(posedge clk) begin
    if (reset) begin
      valid <= 1'b0;
    end else begin
      valid <= command.valid;
    end
  end

  cnr_clock_gate u_gate (
    .clk      (clk),
    .enable   (command.valid),
    .scan_en  (scan_en),
    .gated_clk(address_clk)
  );

  always_ff @(posedge address_clk) begin
    read_address  <= read_address_next;
    input_select  <= read_banks;
    write_address <= write_address_next;
    write_select  <= write_select_next;
    radix2        <= (command.kind == KIND_LAST) || (command.kind == KIND_REORDER);
    inverse       <= command.inverse;
    halve         <= command.halve;
  end

endmodule
