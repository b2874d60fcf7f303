// Scan shift simulation
`timescale 1ns/1ps

module cnr_scan_tb;

  localparam real PERIOD_NS = 40.0;
  localparam int WIDTH = `SCAN_WIDTH;
  localparam int PATTERN_BITS = 64;
  localparam int ZERO_BITS = 64;
  localparam int CHECKED_BITS = PATTERN_BITS + ZERO_BITS;
  localparam int MAX_REPORTS = 5;

  logic clk = 1'b0;
  logic rst_n = 1'b1;
  logic scan_en = 1'b1;
  logic [WIDTH-1:0] scan_in = '0;
  wire [WIDTH-1:0] scan_out;

  // Leave the functional inputs open, since shifting never reads them
  `SCAN_LEVEL dut (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  int input_bit[WIDTH];
  int length[WIDTH];
  int invert[WIDTH];
  int matched[WIDTH];
  int mismatched[WIDTH];
  longint first_one[WIDTH];

  always #(PERIOD_NS / 2.0) clk = ~clk;

  // Bit t of the shifted sequence: pairs of 0 and 1, then zeros
  function automatic logic pattern_bit(input longint t);
    if (t < PATTERN_BITS) return t[1];
    return 1'b0;
  endfunction

  // Read the chains that the tracer found
  task automatic read_chains(output int longest);
    longest = 0;
    for (int chain = 0; chain < WIDTH; chain++) begin
      if (!$value$plusargs($sformatf("scan_input%0d=%%d", chain), input_bit[chain]) ||
          !$value$plusargs($sformatf("scan_length%0d=%%d", chain), length[chain]) ||
          !$value$plusargs($sformatf("scan_invert%0d=%%d", chain), invert[chain])) begin
        $fatal(1, "no chain given for scan_out[%0d]", chain);
      end
      if (input_bit[chain] < 0 || input_bit[chain] >= WIDTH || length[chain] < 1) begin
        $fatal(1, "bad chain for scan_out[%0d]: input %0d, length %0d", chain, input_bit[chain], length[chain]);
      end
      if (length[chain] > longest) longest = length[chain];
      $display("chain %0d: scan_in[%0d] to scan_out[%0d], %0d flops", chain, input_bit[chain], chain, length[chain]);
    end
  endtask

  initial begin
    int longest;
    int failed;
    longint cycles;
    longint t;
    logic expected;

    read_chains(longest);
    cycles = longest + CHECKED_BITS;
    $display("shifting %0d cycles at %0.1f ns with scan_en high", cycles, PERIOD_NS);
    for (int chain = 0; chain < WIDTH; chain++) begin
      matched[chain] = 0;
      mismatched[chain] = 0;
      first_one[chain] = -1;
    end

    // Shift, and compare each output with the input of length cycles before
    scan_in = {WIDTH{pattern_bit(0)}};
    for (longint cycle = 1; cycle <= cycles; cycle++) begin
      @(negedge clk);
      for (int chain = 0; chain < WIDTH; chain++) begin
        if (first_one[chain] < 0 && scan_out[chain] === 1'b1) first_one[chain] = cycle;
        t = cycle - length[chain];
        if (t >= 0 && t < CHECKED_BITS) begin
          expected = pattern_bit(t) ^ invert[chain][0];
          if (scan_out[chain] === expected) begin
            matched[chain]++;
          end else begin
            mismatched[chain]++;
            if (mismatched[chain] <= MAX_REPORTS) begin
              $display("chain %0d: cycle %0d: scan_out is %b, expected %b (bit %0d)", chain, cycle, scan_out[chain], expected, t);
            end
          end
        end
      end
      scan_in = {WIDTH{pattern_bit(cycle)}};
      if (cycle % 500 == 0) $display("cycle %0d of %0d", cycle, cycles);
    end

    // Judge every chain
    failed = 0;
    for (int chain = 0; chain < WIDTH; chain++) begin
      if (mismatched[chain] == 0 && matched[chain] == CHECKED_BITS) begin
        $display("chain %0d: pass, pattern after %0d cycles", chain, length[chain]);
      end else begin
        failed++;
        if (first_one[chain] < 0) begin
          $display("chain %0d: FAIL, %0d of %0d bits wrong, no 1 seen", chain, mismatched[chain], CHECKED_BITS);
        end else begin
          $display("chain %0d: FAIL, %0d of %0d bits wrong, first 1 after %0d cycles where %0d were expected",
                   chain, mismatched[chain], CHECKED_BITS, first_one[chain] - 2, length[chain]);
        end
      end
    end
    if (failed == 0) begin
      $display("SCAN PASS: %0d chains", WIDTH);
    end else begin
      $display("SCAN FAIL: %0d of %0d chains", failed, WIDTH);
      $error("scan shift failed");
    end
    $finish;
  end

endmodule
