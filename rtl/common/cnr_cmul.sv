// Complex coefficient multiply
module cnr_cmul #(
  parameter int SHIFT = 15
) (
  input  logic               clk,
  input  logic               reset,
  input  logic               scan_en,
  input  logic               valid_in,
  input  logic        [31:0] sample,
  input  logic signed [15:0] cosine,
  input  logic signed [15:0] sine,
  input  logic               bypass,
  output logic               valid_out,
  output logic        [31:0] result
);

  import cnr_pkg::*;

  logic               product_valid;
  logic               product_bypass;
  logic        [31:0] product_sample;
  logic signed [31:0] real_cosine;
  logic signed [31:0] imag_sine;
  logic signed [31:0] real_sine;
  logic signed [31:0] imag_cosine;
  logic               product_clk;
  logic               result_clk;
  logic signed [15:0] sample_real;
  logic signed [15:0] sample_imag;
  logic signed [39:0] result_real;
  logic signed [39:0] result_imag;

  assign sample_real = sample[15:0];
  assign sample_imag = sample[31:16];

  // Track valid data
  always_ff @(posedge clk) begin
    if (reset) begin
      product_valid <= 1'b0;
      valid_out     <= 1'b0;
    end else begin
      product_valid <= valid_in;
      valid_out     <= product_valid;
    end
  end

  // Form the four products
  cnr_clock_gate u_product_gate (
    .clk      (clk),
    .enable   (valid_in),
    .scan_en  (scan_en),
    .gated_clk(product_clk)
  );

  always_ff @(posedge product_clk) begin
    real_cosine    <= sample_real * cosine;
    imag_sine      <= sample_imag * sine;
    real_sine      <= sample_real * sine;
    imag_cosine    <= sample_imag * cosine;
    product_bypass <= bypass;
    product_sample <= sample;
  end

  // Round each product, then sum and saturate
  assign result_real = round_shift(40'(real_cosine), SHIFT) - round_shift(40'(imag_sine), SHIFT);
  assign result_imag = round_shift(40'(real_sine), SHIFT) + round_shift(40'(imag_cosine), SHIFT);

  cnr_clock_gate u_result_gate (
    .clk      (clk),
    .enable   (product_valid),
    .scan_en  (scan_en),
    .gated_clk(result_clk)
  );

  always_ff @(posedge result_clk) begin
    if (product_bypass) begin
      result <= product_sample;
    end else begin
      result <= {saturate16(result_imag), saturate16(result_real)};
    end
  end

endmodule
