// Engine definitions
package cnr_engine_pkg;

  // Butterfly stage kinds
  typedef enum logic [1:0] {
    KIND_FIRST   = 2'd0,
    KIND_SECOND  = 2'd1,
    KIND_LAST    = 2'd2,
    KIND_REORDER = 2'd3
  } kind_t;

  // Output coefficient rules of the radix-2 stage
  typedef enum logic [1:0] {
    RULE_NONE             = 2'd0,
    RULE_TWIDDLE_FORWARD  = 2'd1,
    RULE_TWIDDLE_INVERSE  = 2'd2,
    RULE_ROTATION         = 2'd3
  } rule_t;

  // Job as the scheduler hands it over
  typedef struct packed {
    logic [1:0] pass;
    logic [4:0] index;
    logic       rotate;
  } job_t;

  // One butterfly cycle
  typedef struct packed {
    logic       valid;
    logic       set;
    kind_t      kind;
    logic [2:0] step;
    logic       inverse;
    logic       halve;
    rule_t      rule;
    logic [4:0] index;
  } command_t;

  // Bank of a position within a set
  // The skew puts the four elements of every butterfly, and the two of every lane cycle, in four banks.
  function automatic logic [1:0] bank(input logic [4:0] position);
    return position[4:3] + position[2:1] + {position[0], 1'b0};
  endfunction

  // Entry of a position within its bank
  function automatic logic [2:0] slot(input logic [4:0] position);
    return {position[4:3], position[0]};
  endfunction

  // Output index held at a position after the radix-2 stage
  function automatic logic [4:0] output_index(input logic [4:0] position);
    return {position[0], position[2:1], position[4:3]};
  endfunction

  // First pair of each step of the reordering stage
  // The order keeps every out-of-place write behind the read of the element it replaces.
  function automatic logic [3:0] reorder_pair(input logic [2:0] step);
    case (step)
      3'd0: return 4'd0;
      3'd1: return 4'd4;
      3'd2: return 4'd9;
      3'd3: return 4'd13;
      3'd4: return 4'd5;
      3'd5: return 4'd8;
      3'd6: return 4'd1;
      default: return 4'd12;
    endcase
  endfunction

  // Position that butterfly input lane reads
  function automatic logic [4:0] read_position(input kind_t kind, input logic [2:0] step, input logic [1:0] lane);
    logic [3:0] pair;
    case (kind)
      KIND_FIRST: begin
        return {lane, step};
      end
      KIND_SECOND: begin
        return {step[2:1], lane, step[0]};
      end
      KIND_LAST: begin
        return {step[0], lane[0], step[2:1], lane[1]};
      end
      default: begin
        pair = reorder_pair(step) ^ {2'b00, lane[0], lane[0]};
        return {pair, lane[1]};
      end
    endcase
  endfunction

  // Position that butterfly output lane writes
  function automatic logic [4:0] write_position(input kind_t kind, input logic [2:0] step, input logic [1:0] lane);
    if (kind == KIND_REORDER) begin
      return output_index(read_position(kind, step, lane));
    end
    return read_position(kind, step, lane);
  endfunction

  // Positions of the lanes in a load or store cycle
  // Lane 0 takes an even element and lane 1 an odd one, and both match the order of the first stage.
  function automatic logic [4:0] lane_position(input logic [3:0] count, input logic lane);
    return {count[1:0] ^ {1'b0, lane}, count[3:2], lane};
  endfunction

endpackage
