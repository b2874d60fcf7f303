// Reset pipeline
module cnr_reset_pipeline (
  input  logic clk,
  input  logic rst_n,
  output logic engine_rst_n,
  output logic port_enable,
  output logic reset
);

  logic rst_n_first;
  logic rst_n_second;

  // Keep the unit reset one stage behind the engines' port, which the engines register once more.
  always_ff @(posedge clk) begin
    rst_n_first  <= rst_n;
    rst_n_second <= rst_n_first;
    reset        <= ~rst_n_second;
  end

  assign engine_rst_n = rst_n_second;
  assign port_enable  = rst_n_second;

endmodule
