// Radix-4 and radix-2 butterfly
module cnr_butterfly
  import cnr_pkg::*;
(
  input  logic                    clk,
  input  logic                    reset,
  input  logic                    scan_en,
  input  logic                    valid,
  input  logic [3:0][31:0]        read_data,
  input  logic [3:0][1:0]         input_select,
  input  logic                    radix2,
  input  logic                    inverse,
  input  logic                    halve,
  input  logic [3:0][3:0]         write_address_in,
  input  logic [3:0][1:0]         write_select_in,
  input  logic [3:0]              bypass,
  input  logic [3:0]              bypass_next,
  input  logic signed [3:0][15:0] cosine,
  input  logic signed [3:0][15:0] sine,
  output logic                    write_enable,
  output logic [3:0][3:0]         write_address,
  output logic [3:0][31:0]        write_data
);

  logic                   operand_valid;
  logic [3:0][31:0]       operand_next;
  logic [3:0][31:0]       operand_data;
  logic                   operand_radix2;
  logic                   operand_inverse;
  logic                   operand_halve;
  logic                   partial_valid;
  logic signed [16:0]     partial_real_next [4];
  logic signed [16:0]     partial_imag_next [4];
  logic signed [16:0]     partial_real [4];
  logic signed [16:0]     partial_imag [4];
  logic signed [16:0]     augend_real [4];
  logic signed [16:0]     augend_imag [4];
  logic signed [16:0]     addend_real [4];
  logic signed [16:0]     addend_imag [4];
  logic [3:0]             subtract_real;
  logic [3:0]             subtract_imag;
  logic signed [17:0]     sum_real [4];
  logic signed [17:0]     sum_imag [4];
  logic [3:0][31:0]       result_next;
  logic                   partial_radix2;
  logic                   partial_inverse;
  logic                   partial_halve;
  logic                   result_valid;
  logic [3:0][31:0]       result;
  logic [3:0][31:0]       passed;
  logic [3:0][31:0]       product;
  logic [4:0][3:0][3:0]   address_delay;
  logic [4:0][3:0][1:0]   select_delay;
  logic [4:0]             valid_delay;
  logic [4:0]             delay_enable;
  logic [4:0][3:0][3:0]   address_source;
  logic [4:0][3:0][1:0]   select_source;
  logic                   operand_clk;
  logic                   partial_clk;

  // Track valid butterflies and their write-back addresses
  always_ff @(posedge clk) begin
    if (reset) begin
      valid_delay <= 5'd0;
    end else begin
      valid_delay <= {valid_delay[3:0], valid};
    end
  end

  // Carry the write-back addresses of issued butterflies only
  assign delay_enable = {valid_delay[3:0], valid};

  always_comb begin
    address_source[0] = write_address_in;
    select_source[0]  = write_select_in;
    for (int stage = 1; stage < 5; stage++) begin
      address_source[stage] = address_delay[stage - 1];
      select_source[stage]  = select_delay[stage - 1];
    end
  end

  for (genvar stage = 0; stage < 5; stage++) begin : g_delay
    logic stage_clk;

    cnr_clock_gate u_gate (
      .clk      (clk),
      .enable   (delay_enable[stage]),
      .scan_en  (scan_en),
      .gated_clk(stage_clk)
    );

    always_ff @(posedge stage_clk) begin
      address_delay[stage] <= address_source[stage];
      select_delay[stage]  <= select_source[stage];
    end
  end

  assign operand_valid = valid_delay[0];
  assign partial_valid = valid_delay[1];
  assign result_valid  = valid_delay[2];

  // Capture the register-file read in lane order
  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      operand_next[lane] = read_data[input_select[lane]];
    end
  end

  cnr_clock_gate u_operand_gate (
    .clk      (clk),
    .enable   (valid),
    .scan_en  (scan_en),
    .gated_clk(operand_clk)
  );

  always_ff @(posedge operand_clk) begin
    operand_data    <= operand_next;
    operand_radix2  <= radix2;
    operand_inverse <= inverse;
    operand_halve   <= halve;
  end

  // Add and subtract the input pairs
  // Inputs 0 and 2 pair up, and so do 1 and 3, in both kinds of butterfly.
  always_comb begin
    for (int pair = 0; pair < 2; pair++) begin
      partial_real_next[pair]     = 17'(signed'(operand_data[pair][15:0])) + 17'(signed'(operand_data[pair + 2][15:0]));
      partial_imag_next[pair]     = 17'(signed'(operand_data[pair][31:16])) + 17'(signed'(operand_data[pair + 2][31:16]));
      partial_real_next[pair + 2] = 17'(signed'(operand_data[pair][15:0])) - 17'(signed'(operand_data[pair + 2][15:0]));
      partial_imag_next[pair + 2] = 17'(signed'(operand_data[pair][31:16])) - 17'(signed'(operand_data[pair + 2][31:16]));
    end
  end

  cnr_clock_gate u_partial_gate (
    .clk      (clk),
    .enable   (operand_valid),
    .scan_en  (scan_en),
    .gated_clk(partial_clk)
  );

  always_ff @(posedge partial_clk) begin
    partial_real    <= partial_real_next;
    partial_imag    <= partial_imag_next;
    partial_radix2  <= operand_radix2;
    partial_inverse <= operand_inverse;
    partial_halve   <= operand_halve;
  end

  // Combine the pairs
  // Partial sums 0 to 3 are A = x0 + x2, C = x1 + x3, B = x0 - x2 and D = x1 - x3.
  // The radix-2 stage passes them on in that order. The radix-4 stage forms
  // A + C, B + wD, A - C and B - wD, where w is -j forward and +j inverse.
  always_comb begin
    augend_real[0]     = partial_real[0];
    augend_imag[0]     = partial_imag[0];
    addend_real[0]     = partial_real[1];
    addend_imag[0]     = partial_imag[1];
    subtract_real[0]   = 1'b0;
    subtract_imag[0]   = 1'b0;

    augend_real[1]     = partial_real[2];
    augend_imag[1]     = partial_imag[2];
    addend_real[1]     = partial_imag[3];
    addend_imag[1]     = partial_real[3];
    subtract_real[1]   = partial_inverse;
    subtract_imag[1]   = !partial_inverse;

    augend_real[2]     = partial_real[0];
    augend_imag[2]     = partial_imag[0];
    addend_real[2]     = partial_real[1];
    addend_imag[2]     = partial_imag[1];
    subtract_real[2]   = 1'b1;
    subtract_imag[2]   = 1'b1;

    augend_real[3]     = partial_real[2];
    augend_imag[3]     = partial_imag[2];
    addend_real[3]     = partial_imag[3];
    addend_imag[3]     = partial_real[3];
    subtract_real[3]   = !partial_inverse;
    subtract_imag[3]   = partial_inverse;

    if (partial_radix2) begin
      for (int lane = 0; lane < 4; lane++) begin
        augend_real[lane]   = partial_real[lane];
        augend_imag[lane]   = partial_imag[lane];
        addend_real[lane]   = 17'sd0;
        addend_imag[lane]   = 17'sd0;
        subtract_real[lane] = 1'b0;
        subtract_imag[lane] = 1'b0;
      end
    end
  end

  // Round and saturate
  // Both radix-4 stages halve, and the radix-2 stage halves where the pass says so.
  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      sum_real[lane] = subtract_real[lane] ? 18'(augend_real[lane]) - 18'(addend_real[lane])
                                           : 18'(augend_real[lane]) + 18'(addend_real[lane]);
      sum_imag[lane] = subtract_imag[lane] ? 18'(augend_imag[lane]) - 18'(addend_imag[lane])
                                           : 18'(augend_imag[lane]) + 18'(addend_imag[lane]);
      if (!partial_radix2 || partial_halve) begin
        result_next[lane] = {saturate16(round_shift(40'(sum_imag[lane]), 1)), saturate16(round_shift(40'(sum_real[lane]), 1))};
      end else begin
        result_next[lane] = {saturate16(40'(sum_imag[lane])), saturate16(40'(sum_real[lane]))};
      end
    end
  end

  // Keep the multiplier operand of each lane still where its coefficient is 1
  // The coefficient's flag comes a cycle ahead of the multiplier, and a
  // bypass lane's sum goes to the pass-through register instead.
  for (genvar lane = 0; lane < 4; lane++) begin : g_multiply
    logic result_clk;
    logic passed_clk;

    cnr_clock_gate u_result_gate (
      .clk      (clk),
      .enable   (partial_valid && !bypass_next[lane]),
      .scan_en  (scan_en),
      .gated_clk(result_clk)
    );

    always_ff @(posedge result_clk) begin
      result[lane] <= result_next[lane];
    end

    cnr_clock_gate u_passed_gate (
      .clk      (clk),
      .enable   (partial_valid && bypass_next[lane]),
      .scan_en  (scan_en),
      .gated_clk(passed_clk)
    );

    always_ff @(posedge passed_clk) begin
      passed[lane] <= result_next[lane];
    end

    // Apply the coefficient
    cnr_cmul #(
      .SHIFT(15)
    ) u_cmul (
      .clk          (clk),
      .reset        (reset),
      .scan_en      (scan_en),
      .valid_in     (result_valid),
      .sample       (result[lane]),
      .bypass_sample(passed[lane]),
      .cosine       (cosine[lane]),
      .sine         (sine[lane]),
      .bypass       (bypass[lane]),
      .valid_out    (),
      .result       (product[lane])
    );
  end

  // Steer each product to the bank it writes
  assign write_enable  = valid_delay[4];
  assign write_address = address_delay[4];

  for (genvar bank_number = 0; bank_number < 4; bank_number++) begin : g_write
    assign write_data[bank_number] = product[select_delay[4][bank_number]];
  end

endmodule
