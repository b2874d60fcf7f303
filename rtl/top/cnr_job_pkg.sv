// Job descriptors
package cnr_job_pkg;

  typedef struct packed {
    logic [1:0] pass;
    logic [4:0] index;
    logic       half;
    logic [5:0] base_row;
    logic       zero_head;
    logic       last;
  } job_t;

  // Map a step of a pass to the sub-transform index of engine 0
  // Two engines take j and j + 2, so the steps cover 0, 1, 4, 5, .. 28, 29.
  function automatic logic [4:0] step_index(input logic [4:0] step, input int engines);
    if (engines == 1) begin
      return step;
    end
    return {step[3:1], 1'b0, step[0]};
  endfunction

endpackage
