// Cosine and sine generator
module cnr_cossin (
  input  logic               clk,
  input  logic               reset,
  input  logic               scan_en,
  input  logic               valid_in,
  input  logic        [15:0] phase,
  output logic               valid_out,
  output logic signed [15:0] cosine,
  output logic signed [15:0] sine
);

  import cnr_pkg::*;

  logic        [14:0] table_direct;
  logic        [14:0] table_mirror;
  logic        [13:0] fine_step;
  logic               lookup_valid;
  logic        [1:0]  lookup_quadrant;
  logic        [14:0] lookup_direct;
  logic        [14:0] lookup_mirror;
  logic        [13:0] lookup_step;
  logic               product_valid;
  logic        [1:0]  product_quadrant;
  logic        [14:0] product_direct;
  logic        [14:0] product_mirror;
  logic        [28:0] product_direct_step;
  logic        [28:0] product_mirror_step;
  logic               lookup_clk;
  logic               product_clk;
  logic               output_clk;
  logic        [14:0] sine_magnitude;
  logic        [14:0] cosine_magnitude;
  logic        [28:0] sine_correction_product;
  logic        [28:0] cosine_correction_product;
  logic        [8:0]  sine_correction;
  logic        [8:0]  cosine_correction;
  logic               sine_negative;
  logic               cosine_negative;
  logic signed [39:0] coarse_sine;
  logic signed [39:0] coarse_cosine;
  logic signed [39:0] sine_term;
  logic signed [39:0] cosine_term;

  // Look up the coarse angle
  cnr_sine_table u_table (
    .index (phase[13:6]),
    .direct(table_direct),
    .mirror(table_mirror)
  );

  // Scale the fine part by 201, which is 2 pi times 32 rounded
  assign fine_step = {8'd0, phase[5:0]} * 14'd201;

  always_ff @(posedge clk) begin
    if (reset) begin
      lookup_valid  <= 1'b0;
      product_valid <= 1'b0;
      valid_out     <= 1'b0;
    end else begin
      lookup_valid  <= valid_in;
      product_valid <= lookup_valid;
      valid_out     <= product_valid;
    end
  end

  cnr_clock_gate u_lookup_gate (
    .clk      (clk),
    .enable   (valid_in),
    .scan_en  (scan_en),
    .gated_clk(lookup_clk)
  );

  always_ff @(posedge lookup_clk) begin
    lookup_quadrant <= phase[15:14];
    lookup_direct   <= table_direct;
    lookup_mirror   <= table_mirror;
    lookup_step     <= fine_step;
  end

  // Multiply the magnitudes by the fine angle
  cnr_clock_gate u_product_gate (
    .clk      (clk),
    .enable   (lookup_valid),
    .scan_en  (scan_en),
    .gated_clk(product_clk)
  );

  always_ff @(posedge product_clk) begin
    product_quadrant    <= lookup_quadrant;
    product_direct      <= lookup_direct;
    product_mirror      <= lookup_mirror;
    product_direct_step <= lookup_direct * lookup_step;
    product_mirror_step <= lookup_mirror * lookup_step;
  end

  // Apply the quadrant
  // Rounding is symmetric about zero, so the correction is rounded on the magnitude and signed after.
  assign sine_magnitude            = product_quadrant[0] ? product_mirror : product_direct;
  assign cosine_magnitude          = product_quadrant[0] ? product_direct : product_mirror;
  assign sine_correction_product   = product_quadrant[0] ? product_mirror_step : product_direct_step;
  assign cosine_correction_product = product_quadrant[0] ? product_direct_step : product_mirror_step;
  assign sine_negative             = product_quadrant[1];
  assign cosine_negative           = product_quadrant[1] ^ product_quadrant[0];
  assign sine_correction           = 9'((sine_correction_product + 29'd1048576) >> 21);
  assign cosine_correction         = 9'((cosine_correction_product + 29'd1048576) >> 21);

  assign coarse_sine   = sine_negative ? -40'(sine_magnitude) : 40'(sine_magnitude);
  assign coarse_cosine = cosine_negative ? -40'(cosine_magnitude) : 40'(cosine_magnitude);
  assign sine_term     = sine_negative ? -40'(sine_correction) : 40'(sine_correction);
  assign cosine_term   = cosine_negative ? -40'(cosine_correction) : 40'(cosine_correction);

  // Correct to first order and saturate
  cnr_clock_gate u_output_gate (
    .clk      (clk),
    .enable   (product_valid),
    .scan_en  (scan_en),
    .gated_clk(output_clk)
  );

  always_ff @(posedge output_clk) begin
    cosine <= saturate16(coarse_cosine - sine_term);
    sine   <= saturate16(coarse_sine + cosine_term);
  end

endmodule
