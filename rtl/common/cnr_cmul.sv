// Complex coefficient multiply
module cnr_cmul #(
  parameter int SHIFT  = 15,
  parameter bit BYPASS = 1'b1
) (
  input  logic               clk,
  input  logic               reset,
  input  logic               scan_en,
  input  logic               valid_in,
  input  logic        [31:0] sample,
  input  logic        [31:0] bypass_sample,
  input  logic signed [15:0] cosine,
  input  logic signed [15:0] sine,
  input  logic               bypass,
  output logic               valid_out,
  output logic        [31:0] result
);

  import cnr_pkg::*;

  logic               product_valid;
  logic signed [31:0] real_cosine;
  logic signed [31:0] imag_sine;
  logic signed [31:0] real_sine;
  logic signed [31:0] imag_cosine;
  logic               product_enable;
  logic               product_clk;
  logic        [31:0] result_next;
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
    .enable   (product_enable),
    .scan_en  (scan_en),
    .gated_clk(product_clk)
  );

  always_ff @(posedge product_clk) begin
    imag_sine   <= sample_imag * sine;
    real_sine   <= sample_real * sine;
    imag_cosine <= sample_imag * cosine;
  end

  // Pass the sample through where the coefficient is 1
  // The products then load only when the coefficient is not 1, so that the
  // multipliers stand still in bypass cycles, and the pass-through value
  // rides in the real-by-cosine register.
  if (BYPASS) begin : g_bypass
    logic real_clk;
    logic product_bypass;

    assign product_enable = valid_in && !bypass;

    cnr_clock_gate u_real_gate (
      .clk      (clk),
      .enable   (valid_in),
      .scan_en  (scan_en),
      .gated_clk(real_clk)
    );

    always_ff @(posedge real_clk) begin
      real_cosine <= bypass ? signed'(bypass_sample) : sample_real * cosine;
    end

    always_ff @(posedge clk) begin
      product_bypass <= bypass;
    end

    assign result_next = product_bypass ? real_cosine : {saturate16(result_imag), saturate16(result_real)};
  end else begin : g_direct
    assign product_enable = valid_in;

    always_ff @(posedge product_clk) begin
      real_cosine <= sample_real * cosine;
    end

    assign result_next = {saturate16(result_imag), saturate16(result_real)};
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
    result <= result_next;
  end

endmodule
