// Shared arithmetic
package cnr_pkg;

  // Round to nearest, ties away from zero
  function automatic logic signed [39:0] round_shift(input logic signed [39:0] value, input int shift);
    logic signed [39:0] bias;
    if (shift == 0) begin
      return value;
    end
    bias = (40'sd1 <<< (shift - 1)) - {39'd0, value[39]};
    return (value + bias) >>> shift;
  endfunction

  // Saturate to 16 bits
  function automatic logic signed [15:0] saturate16(input logic signed [39:0] value);
    if (value > 40'sd32767) begin
      return 16'sh7fff;
    end
    if (value < -40'sd32768) begin
      return 16'sh8000;
    end
    return value[15:0];
  endfunction

endpackage
