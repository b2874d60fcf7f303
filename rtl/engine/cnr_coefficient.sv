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
  output logic signed [3:0][15:0] cosine,
  output logic signed [3:0][15:0] sine
);

  logic [3:0]       reorder;
  logic [3:0][15:0] phase_next;
  logic [3:0][15:0] phase;
  logic [3:0]       zero_next;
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
  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      logic [4:0]  product;
      logic [4:0]  output_number;
      logic [9:0]  twiddle_number;
      logic [15:0] twiddle;
      product        = 5'(lane) * {2'b00, command.step};
      output_number  = output_index(read_position(command.kind, command.step, 2'(lane)));
      twiddle_number = {5'd0, command.index} * {5'd0, output_number};
      twiddle        = {twiddle_number, 6'd0};
      case (command.kind)
        KIND_FIRST: begin
          phase_next[lane] = command.inverse ? {product, 11'd0} : -{product, 11'd0};
        end
        KIND_SECOND: begin
          phase_next[lane] = command.inverse ? {1'b0, 2'(lane) & {2{command.step[0]}}, 13'd0}
                                             : -{1'b0, 2'(lane) & {2{command.step[0]}}, 13'd0};
        end
        default: begin
          case (command.rule)
            RULE_TWIDDLE_FORWARD: phase_next[lane] = -twiddle;
            RULE_TWIDDLE_INVERSE: phase_next[lane] = twiddle;
            RULE_ROTATION:        phase_next[lane] = -theta[lane];
            default:              phase_next[lane] = 16'd0;
          endcase
        end
      endcase
      zero_next[lane] = (phase_next[lane] == 16'd0);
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
    phase <= phase_next;
    zero  <= zero_next;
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

endmodule
