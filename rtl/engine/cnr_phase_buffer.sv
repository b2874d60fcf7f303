// Rotation phase buffer
module cnr_phase_buffer (
  input  logic             clk,
  input  logic             scan_en,
  input  logic             write_enable,
  input  logic             write_set,
  input  logic [2:0]       write_word,
  input  logic [63:0]      write_data,
  input  logic             read_set,
  input  logic             read_pair,
  input  logic [1:0]       read_lane,
  output logic [3:0][15:0] theta
);

  logic [63:0] words [16];

  // Hold eight words for each set
  for (genvar set = 0; set < 2; set++) begin : g_set
    for (genvar word = 0; word < 8; word++) begin : g_word
      logic        word_clk;
      logic [63:0] word_value;

      cnr_clock_gate u_gate (
        .clk      (clk),
        .enable   (write_enable && write_set == 1'(set) && write_word == 3'(word)),
        .scan_en  (scan_en),
        .gated_clk(word_clk)
      );

      always_ff @(posedge word_clk) begin
        word_value <= write_data;
      end

      assign words[8 * set + word] = word_value;
    end
  end

  // Read the four phases of a reordering step
  // Output lane t takes word {t, pair ^ t[0]} of the set, all in one phase lane.
  for (genvar lane = 0; lane < 4; lane++) begin : g_read
    logic [2:0]  word;
    logic [63:0] value;

    assign word        = {2'(lane), read_pair ^ 1'(lane % 2)};
    assign value       = words[{read_set, word}];
    assign theta[lane] = value[16 * read_lane +: 16];
  end

endmodule
