// Butterfly coefficients
module cnr_coefficient
  import cnr_engine_pkg::*;
(
  input  logic                    clk,
  input  logic                    reset,
  input  logic                    scan_en,
  input  command_t                command,
  output logic                    theta_set,
  output logic                    theta_pair,
  output logic [1:0]              theta_lane,
  input  logic [3:0][15:0]        theta,
  output logic [3:0]              bypass,
  output logic [3:0]              bypass_next,
  output logic signed [3:0][15:0] cosine,
  output logic signed [3:0][15:0] sine
);

  logic [3:0]       reorder;
  logic [3:0][15:0] phase_next;
  logic [3:0][15:0] phase;
  logic [3:0]       zero_next;
  logic [3:0]       phase_hold;
  logic [3:0]       zero;
  logic [3:0]       zero_delayed;
  logic [3:0]       zero_late;
  logic             phase_clk;
  logic             phase_valid;

  // Point the phase buffer at the pair of the reordering stage
  assign reorder    = reorder_pair(command.step);
  assign theta_set  = command.set;
  assign theta_pair = reorder[0];
  assign theta_lane = reorder[3:2];

  // Form the phase of each output lane
  // Twiddles are whole multiples of 2048, 8192 or 64, so each is negated at its
  // own width. In the in-place radix-2 stage, output lane t of step i holds
  // output index {t[1], i, t[0]}.
  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      logic [4:0] first_number;
      logic [2:0] second_number;
      logic [9:0] twiddle_number;
      logic [4:0] output_number;
      first_number   = 5'(lane) * {2'b00, command.step};
      second_number  = {1'b0, 2'(lane) & {2{command.step[0]}}};
      output_number  = {1'(lane / 2), command.step, 1'(lane % 2)};
      twiddle_number = 10'({5'd0, command.index} * {5'd0, output_number});
      case (command.kind)
        KIND_FIRST: begin
          phase_next[lane] = {command.inverse ? first_number : -first_number, 11'd0};
          zero_next[lane]  = (first_number == 5'd0);
        end
        KIND_SECOND: begin
          phase_next[lane] = {command.inverse ? second_number : -second_number, 13'd0};
          zero_next[lane]  = (second_number == 3'd0);
        end
        default: begin
          case (command.rule)
            RULE_TWIDDLE_FORWARD: begin
              phase_next[lane] = {-twiddle_number, 6'd0};
              zero_next[lane]  = (twiddle_number == 10'd0);
            end
            RULE_TWIDDLE_INVERSE: begin
              phase_next[lane] = {twiddle_number, 6'd0};
              zero_next[lane]  = (twiddle_number == 10'd0);
            end
            RULE_ROTATION: begin
              phase_next[lane] = -theta[lane];
              zero_next[lane]  = (theta[lane] == 16'd0);
            end
            default: begin
              phase_next[lane] = 16'd0;
              zero_next[lane]  = 1'b1;
            end
          endcase
        end
      endcase

      // Hold the phase where the twiddle is 1
      // The test reads the command alone, so that the gate's enable does not
      // wait for the phase buffer. Rotation phases load with every command.
      case (command.kind)
        KIND_FIRST: begin
          phase_hold[lane] = (lane == 0) || (command.step == 3'd0);
        end
        KIND_SECOND: begin
          phase_hold[lane] = (lane == 0) || !command.step[0];
        end
        default: begin
          case (command.rule)
            RULE_TWIDDLE_FORWARD,
            RULE_TWIDDLE_INVERSE: begin
              phase_hold[lane] = (command.index == 5'd0) || (lane == 0 && command.step == 3'd0);
            end
            RULE_ROTATION: begin
              phase_hold[lane] = 1'b0;
            end
            default: begin
              phase_hold[lane] = 1'b1;
            end
          endcase
        end
      endcase
    end
  end

  // Register the phases for the generators
  cnr_clock_gate u_phase_gate (
    .clk      (clk),
    .enable   (command.valid),
    .scan_en  (scan_en),
    .gated_clk(phase_clk)
  );

  always_ff @(posedge phase_clk) begin
    zero <= zero_next;
  end

  for (genvar lane = 0; lane < 4; lane++) begin : g_phase
    logic lane_clk;

    cnr_clock_gate u_gate (
      .clk      (clk),
      .enable   (command.valid && !phase_hold[lane]),
      .scan_en  (scan_en),
      .gated_clk(lane_clk)
    );

    always_ff @(posedge lane_clk) begin
      phase[lane] <= phase_next[lane];
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      phase_valid <= 1'b0;
    end else begin
      phase_valid <= command.valid;
    end
  end

  // Generate cosine and sine
  for (genvar lane = 0; lane < 4; lane++) begin : g_generator
    cnr_cossin u_cossin (
      .clk      (clk),
      .reset    (reset),
      .scan_en  (scan_en),
      .valid_in (phase_valid),
      .phase    (phase[lane]),
      .valid_out(),
      .cosine   (cosine[lane]),
      .sine     (sine[lane])
    );
  end

  // Delay the identity flags to the multiply
  always_ff @(posedge clk) begin
    zero_delayed <= zero;
    zero_late    <= zero_delayed;
    bypass       <= zero_late;
  end

  assign bypass_next = zero_late;

endmodule
