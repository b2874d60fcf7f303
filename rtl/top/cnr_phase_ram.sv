// Phase table memory
module cnr_phase_ram (
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,
  input  logic        select,
  input  logic        write,
  input  logic [7:0]  address,
  input  logic [63:0] write_data,
  input  logic [3:0]  lane_mask,
  output logic [63:0] read_data
);

  logic [63:0] macro_data;
  logic [63:0] bit_mask;
  logic        read_pending;
  logic        read_clk;

  assign bit_mask = {{16{lane_mask[3]}}, {16{lane_mask[2]}}, {16{lane_mask[1]}}, {16{lane_mask[0]}}};

  RM_IHPSG13_1P_256x64_c2_bm_bist u_macro (
    .A_CLK      (clk),
    .A_MEN      (select),
    .A_WEN      (write),
    .A_REN      (~write),
    .A_ADDR     (address),
    .A_DIN      (write_data),
    .A_DLY      (1'b1),
    .A_DOUT     (macro_data),
    .A_BM       (bit_mask),
    .A_BIST_CLK (1'b0),
    .A_BIST_EN  (1'b0),
    .A_BIST_MEN (1'b0),
    .A_BIST_WEN (1'b0),
    .A_BIST_REN (1'b0),
    .A_BIST_ADDR(8'd0),
    .A_BIST_DIN (64'd0),
    .A_BIST_BM  (64'd0)
  );

  // Register the read data at the macro
  always_ff @(posedge clk) begin
    if (reset) begin
      read_pending <= 1'b0;
    end else begin
      read_pending <= select & ~write;
    end
  end

  cnr_clock_gate u_read_gate (
    .clk      (clk),
    .enable   (read_pending),
    .scan_en  (scan_en),
    .gated_clk(read_clk)
  );

  always_ff @(posedge read_clk) begin
    read_data <= macro_data;
  end

endmodule
