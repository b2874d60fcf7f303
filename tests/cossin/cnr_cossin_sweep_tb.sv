// Generator phase sweep
`timescale 1ns/1ps

module cnr_cossin_sweep_tb;

  localparam int TURN = 65536;
  localparam int LATENCY = 3;
  localparam longint CYCLE_LIMIT = 4 * TURN + 100;

  logic               clk = 1'b0;
  logic               reset = 1'b1;
  logic               valid_in = 1'b0;
  logic        [15:0] phase = '0;
  logic               valid_out;
  logic signed [15:0] cosine;
  logic signed [15:0] sine;
  logic signed [39:0] cosine_sum;
  logic signed [39:0] sine_sum;
  logic        [15:0] phase_pipe [LATENCY];
  longint             cycle = 0;
  int                 checked = 0;

  cnr_cossin dut (
    .clk      (clk),
    .reset    (reset),
    .scan_en  (1'b0),
    .valid_in (valid_in),
    .phase    (phase),
    .valid_out(valid_out),
    .cosine   (cosine),
    .sine     (sine)
  );

  always #5 clk = ~clk;

  // Take the sums before saturation as the output register takes them
  always @(posedge clk) begin
    cycle++;
    if (cycle > CYCLE_LIMIT) begin
      $display("SWEEP FAIL: stopped at cycle %0d with %0d phases out", cycle, checked);
      $finish;
    end
    if (dut.product_valid) begin
      cosine_sum <= dut.coarse_cosine - dut.sine_term;
      sine_sum   <= dut.coarse_sine + dut.cosine_term;
    end
    phase_pipe[0] <= phase;
    for (int stage = 1; stage < LATENCY; stage++) phase_pipe[stage] <= phase_pipe[stage - 1];
  end

  // Print each phase with its outputs and sums
  always @(negedge clk) begin
    if (!reset && valid_out) begin
      $display("PHASE %04x %04x %04x %0d %0d", phase_pipe[LATENCY - 1], cosine, sine, cosine_sum, sine_sum);
      checked++;
    end
  end

  // Drive one phase a cycle
  initial begin
    repeat (4) @(posedge clk);
    reset <= 1'b0;
    @(posedge clk);
    for (int value = 0; value < TURN; value++) begin
      valid_in <= 1'b1;
      phase    <= 16'(value);
      @(posedge clk);
    end
    valid_in <= 1'b0;
    repeat (LATENCY + 2) @(posedge clk);
    if (checked == TURN) $display("SWEEP DONE: %0d phases", checked);
    else $display("SWEEP FAIL: %0d phases out of %0d", checked, TURN);
    $finish;
  end

endmodule
