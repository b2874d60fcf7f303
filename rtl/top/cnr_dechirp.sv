// Dechirp
module cnr_dechirp (
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,
  input  logic        sample_valid,
  input  logic [23:0] sample_data,
  input  logic [15:0] sample_phase,
  input  logic [15:0] dechirp_offset,
  output logic        result_valid,
  output logic [31:0] result
);

  logic               phase_valid;
  logic        [15:0] phase;
  logic signed [15:0] cosine;
  logic signed [15:0] sine;
  logic               rotation_valid;
  logic        [23:0] delay_data [4];
  logic        [1:0]  delay_valid;
  logic        [3:1]  delay_enable;
  logic        [3:0]  delay_clk;
  logic        [31:0] product_sample;

  // Negate the offset phase
  always_ff @(posedge clk) begin
    if (reset) begin
      phase_valid <= 1'b0;
    end else begin
      phase_valid <= sample_valid;
    end
  end

  cnr_clock_gate u_phase_gate (
    .clk      (clk),
    .enable   (sample_valid),
    .scan_en  (scan_en),
    .gated_clk(delay_clk[0])
  );

  always_ff @(posedge delay_clk[0]) begin
    phase <= 16'd0 - (sample_phase + dechirp_offset);
  end

  cnr_cossin u_cossin (
    .clk      (clk),
    .reset    (reset),
    .scan_en  (scan_en),
    .valid_in (phase_valid),
    .phase    (phase),
    .valid_out(rotation_valid),
    .cosine   (cosine),
    .sine     (sine)
  );

  // Delay the sample to meet its cosine and sine
  always_ff @(posedge clk) begin
    if (reset) begin
      delay_valid <= 2'd0;
    end else begin
      delay_valid <= {delay_valid[0], phase_valid};
    end
  end

  assign delay_enable = {delay_valid, phase_valid};

  for (genvar stage = 0; stage < 4; stage++) begin : delay_stages
    logic [23:0] held;

    if (stage == 0) begin : first
      always_ff @(posedge delay_clk[stage]) begin
        held <= sample_data;
      end
    end else begin : later
      cnr_clock_gate u_gate (
        .clk      (clk),
        .enable   (delay_enable[stage]),
        .scan_en  (scan_en),
        .gated_clk(delay_clk[stage])
      );

      always_ff @(posedge delay_clk[stage]) begin
        held <= delay_data[stage-1];
      end
    end

    assign delay_data[stage] = held;
  end

  // Rotate at half scale
  assign product_sample = {{4{delay_data[3][23]}}, delay_data[3][23:12], {4{delay_data[3][11]}}, delay_data[3][11:0]};

  cnr_cmul #(
    .SHIFT (16),
    .BYPASS(1'b0)
  ) u_cmul (
    .clk          (clk),
    .reset        (reset),
    .scan_en      (scan_en),
    .valid_in     (rotation_valid),
    .sample       (product_sample),
    .bypass_sample(32'd0),
    .cosine       (cosine),
    .sine         (sine),
    .bypass       (1'b0),
    .valid_out    (result_valid),
    .result       (result)
  );

endmodule
