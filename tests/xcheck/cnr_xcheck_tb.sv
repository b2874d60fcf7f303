// Four-state reset check
`timescale 1ns/1ps

module cnr_xcheck_tb;

  localparam int ENGINES = 2;
  localparam int SCAN_WIDTH = 4 * (ENGINES + 1);
  localparam real PERIOD_NS = 7.69;
  localparam int RESET_LATENCY = 3;
  localparam int TABLE_WORDS = 256;
  localparam int BLOCK = 768;
  localparam int SECOND_RESET_BEAT = BLOCK / 2;
  localparam longint CYCLE_LIMIT = 20000;
  localparam int MAX_ERRORS = 10;

  logic clk = 1'b0;
  logic rst_n = 1'bx;
  logic scan_en = 1'b0;
  logic [SCAN_WIDTH-1:0] scan_in = '0;
  wire [SCAN_WIDTH-1:0] scan_out;
  logic [47:0] s_axis_tdata = 'x;
  logic s_axis_tuser = 1'bx;
  logic s_axis_tlast = 1'bx;
  logic s_axis_tvalid = 1'bx;
  wire s_axis_tready;
  wire [31:0] m_axis_tdata;
  wire m_axis_tlast;
  wire m_axis_tvalid;
  logic m_axis_tready = 1'bx;

  cnr_top #(
    .ENGINES(ENGINES)
  ) dut (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .s_axis_tdata(s_axis_tdata),
    .s_axis_tuser(s_axis_tuser),
    .s_axis_tlast(s_axis_tlast),
    .s_axis_tvalid(s_axis_tvalid),
    .s_axis_tready(s_axis_tready),
    .m_axis_tdata(m_axis_tdata),
    .m_axis_tlast(m_axis_tlast),
    .m_axis_tvalid(m_axis_tvalid),
    .m_axis_tready(m_axis_tready)
  );

  longint cycle = 0;
  longint checked_from = -1;
  int errors = 0;
  int output_beats = 0;
  int output_blocks = 0;
  int blocks_at_second_reset = 0;
  bit traffic = 1'b0;
  int unsigned random_state = 32'h1234_5678;

  function automatic int unsigned next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  task automatic fail(input string message);
    errors++;
    $display("XCHECK FAIL: cycle %0d: %s", cycle, message);
    if (errors >= MAX_ERRORS) begin
      $display("XCHECK FAIL: stopped after %0d errors", errors);
      $error("unknown control output after reset");
      $finish;
    end
  endtask

  // Clock and cycle count
  always #(PERIOD_NS / 2.0) clk = ~clk;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // Check the outputs once they have settled in each cycle
  always @(negedge clk) begin
    if (checked_from >= 0 && cycle >= checked_from) begin
      if ($isunknown(s_axis_tready)) fail($sformatf("s_axis_tready is %b", s_axis_tready));
      if ($isunknown(m_axis_tvalid)) fail($sformatf("m_axis_tvalid is %b", m_axis_tvalid));
      if ($isunknown(m_axis_tlast)) fail($sformatf("m_axis_tlast is %b", m_axis_tlast));
      if (m_axis_tvalid === 1'b1 && $isunknown(m_axis_tdata)) begin
        if (output_blocks == 0) begin
          fail($sformatf("m_axis_tdata is %h while valid, in block 0, before any table load", m_axis_tdata));
        end else begin
          fail($sformatf("m_axis_tdata is %h while valid", m_axis_tdata));
        end
      end
    end
  end

  // Count output beats and blocks
  always @(posedge clk) begin
    if (m_axis_tvalid === 1'b1 && m_axis_tready === 1'b1) begin
      output_beats++;
      if (m_axis_tlast === 1'b1) begin
        output_blocks++;
        $display("cycle %0d: output block %0d ended", cycle, output_blocks);
      end
    end
  end

  // Drive m_axis_tready at random once traffic runs
  always @(posedge clk) begin
    #1;
    if (traffic) m_axis_tready = (next_random() % 4) != 0;
  end

  // Offer one beat and hold it until it is taken
  task automatic send(input logic [47:0] data, input logic user, input logic last);
    s_axis_tdata = data;
    s_axis_tuser = user;
    s_axis_tlast = last;
    s_axis_tvalid = 1'b1;
    do @(posedge clk); while (s_axis_tready !== 1'b1);
    #1;
    s_axis_tvalid = 1'b0;
  endtask

  // Pulse rst_n low for one edge, the minimum length
  task automatic pulse_reset();
    @(posedge clk);
    #1;
    rst_n = 1'b0;
    @(posedge clk);
    #1;
    rst_n = 1'b1;
    $display("cycle %0d: rst_n was low at this edge", cycle);
  endtask

  // Load the phase table, so that every output sample is known
  task automatic load_table();
    send({4'hA, 4'd2, 8'd0, 32'd0}, 1'b1, 1'b0);
    for (int beat = 0; beat < 2 * TABLE_WORDS; beat++) begin
      send({4'h5, 12'd0, 16'(next_random()), 16'(next_random())}, 1'b1, beat == 2 * TABLE_WORDS - 1);
    end
    $display("cycle %0d: phase table loaded", cycle);
  endtask

  // Turn the rotator on
  task automatic enable_rotator();
    send({4'hA, 4'd1, 8'd1, 32'd1}, 1'b1, 1'b1);
    $display("cycle %0d: ROTATOR_ENABLE written to 1", cycle);
  endtask

  // Send one random sample
  task automatic send_sample();
    send({24'(next_random()), 24'(next_random())}, 1'b0, 1'b0);
  endtask

  // Send block 0 before any table load, then the table, then samples without pause
  // Block 0 reads phase words from a table that holds X since power-up, which
  // must not reach the output while ROTATOR_ENABLE is 0.
  initial begin
    wait (traffic);
    repeat (BLOCK) send_sample();
    $display("cycle %0d: block 0 sent with no table load", cycle);
    load_table();
    enable_rotator();
    forever send_sample();
  end

  initial begin
    // Start from X with every input unknown
    repeat (4) @(posedge clk);
    #1;
    if (!$isunknown(s_axis_tready)) begin
      $error("s_axis_tready is %b before any reset, so the run did not start in four states", s_axis_tready);
      $finish;
    end
    $display("cycle %0d: s_axis_tready is %b before reset", cycle, s_axis_tready);

    // Reset once, idle inputs, and check from the cycle after the reset acts
    s_axis_tvalid = 1'b0;
    s_axis_tuser = 1'b0;
    s_axis_tlast = 1'b0;
    s_axis_tdata = '0;
    m_axis_tready = 1'b1;
    pulse_reset();
    checked_from = cycle + RESET_LATENCY;
    $display("cycle %0d: checking from cycle %0d", cycle, checked_from);
    traffic = 1'b1;

    // Reset again in the middle of the second output block
    wait (output_blocks >= 1);
    wait (output_beats >= BLOCK + SECOND_RESET_BEAT);
    blocks_at_second_reset = output_blocks;
    pulse_reset();

    // Run until a block after the second reset has left
    wait (output_blocks > blocks_at_second_reset);
    repeat (20) @(posedge clk);
    #1;
    if (errors == 0) begin
      $display("XCHECK PASS: no unknown control output in %0d cycles, %0d output beats, %0d blocks, block 0 known with no table load",
               cycle - checked_from, output_beats, output_blocks);
    end else begin
      $error("%0d unknown control outputs after reset", errors);
    end
    $finish;
  end

  // Give up when the design stops moving
  initial begin
    wait (cycle >= CYCLE_LIMIT);
    $display("XCHECK FAIL: no end after %0d cycles (%0d output beats, %0d blocks)", cycle, output_beats, output_blocks);
    $error("time-out");
    $finish;
  end

endmodule
