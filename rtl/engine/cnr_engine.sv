// FFT engine
module cnr_engine
  import cnr_engine_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic [3:0]  scan_in,
  output logic [3:0]  scan_out,
  input  logic        job_start,
  input  logic [1:0]  job_pass,
  input  logic [4:0]  job_index,
  input  logic        job_rotate,
  output logic        job_ready,
  output logic        job_done,
  output logic [1:0]  load_valid,
  output logic [9:0]  load_element,
  output logic [11:0] load_entry,
  input  logic [1:0]  load_return_valid,
  input  logic [11:0] load_return_entry,
  input  logic [63:0] load_return_data,
  output logic [1:0]  store_valid,
  output logic [9:0]  store_element,
  output logic [63:0] store_data,
  output logic        phase_request,
  output logic [4:0]  phase_row,
  input  logic        phase_return_valid,
  input  logic [63:0] phase_return_data
);

  logic                    rst_n_port;
  logic                    reset;
  logic                    job_start_port;
  job_t                    job_port;
  logic [1:0]              load_return_valid_port;
  logic [1:0][5:0]         load_return_entry_port;
  logic [1:0][31:0]        load_return_data_port;
  logic                    phase_return_valid_port;
  logic [63:0]             phase_return_data_port;

  command_t                command;
  logic                    store_read;
  logic [1:0][5:0]         store_entry;
  logic [1:0][31:0]        store_read_data;
  logic                    store_clk;
  logic                    job_clk;
  logic                    phase_clk;
  logic                    phase_write;
  logic                    phase_write_set;
  logic [2:0]              phase_write_word;
  logic                    theta_set;
  logic                    theta_pair;
  logic [1:0]              theta_lane;
  logic [3:0][15:0]        theta;

  logic                    address_valid;
  logic [3:0][3:0]         read_address;
  logic [3:0][1:0]         input_select;
  logic [3:0][3:0]         write_address_issue;
  logic [3:0][1:0]         write_select_issue;
  logic                    radix2;
  logic                    inverse;
  logic                    halve;
  logic [3:0][31:0]        read_data;
  logic [3:0]              bypass;
  logic [3:0]              bypass_next;
  logic signed [3:0][15:0] cosine;
  logic signed [3:0][15:0] sine;
  logic                    write_enable;
  logic [3:0][3:0]         write_address;
  logic [3:0][31:0]        write_data;

  // Chains are stitched in the layout
  assign scan_out = 4'b0000;

  // Register the reset and the functional inputs
  always_ff @(posedge clk) begin
    rst_n_port <= rst_n;
  end

  assign reset = !rst_n_port;

  always_ff @(posedge clk) begin
    if (reset) begin
      job_start_port          <= 1'b0;
      load_return_valid_port  <= 2'b00;
      phase_return_valid_port <= 1'b0;
    end else begin
      job_start_port          <= job_start;
      load_return_valid_port  <= load_return_valid;
      phase_return_valid_port <= phase_return_valid;
    end
  end

  // Load the port registers only with their valid
  cnr_clock_gate u_job_gate (
    .clk      (clk),
    .enable   (job_start),
    .scan_en  (scan_en),
    .gated_clk(job_clk)
  );

  always_ff @(posedge job_clk) begin
    job_port <= {job_pass, job_index, job_rotate};
  end

  for (genvar lane = 0; lane < 2; lane++) begin : g_load_port
    logic lane_clk;

    cnr_clock_gate u_gate (
      .clk      (clk),
      .enable   (load_return_valid[lane]),
      .scan_en  (scan_en),
      .gated_clk(lane_clk)
    );

    always_ff @(posedge lane_clk) begin
      load_return_entry_port[lane] <= load_return_entry[6 * lane +: 6];
      load_return_data_port[lane]  <= load_return_data[32 * lane +: 32];
    end
  end

  cnr_clock_gate u_phase_gate (
    .clk      (clk),
    .enable   (phase_return_valid),
    .scan_en  (scan_en),
    .gated_clk(phase_clk)
  );

  always_ff @(posedge phase_clk) begin
    phase_return_data_port <= phase_return_data;
  end

  // Schedule jobs, lanes and butterflies
  cnr_sequencer u_sequencer (
    .clk               (clk),
    .reset             (reset),
    .scan_en           (scan_en),
    .job_start         (job_start_port),
    .job               (job_port),
    .job_ready         (job_ready),
    .job_done          (job_done),
    .load_valid        (load_valid),
    .load_element      (load_element),
    .load_entry        (load_entry),
    .store_read        (store_read),
    .store_entry       (store_entry),
    .store_valid       (store_valid),
    .store_element     (store_element),
    .phase_request     (phase_request),
    .phase_row         (phase_row),
    .phase_return_valid(phase_return_valid_port),
    .phase_write       (phase_write),
    .phase_write_set   (phase_write_set),
    .phase_write_word  (phase_write_word),
    .command           (command)
  );

  // Keep the rotation phases of both sets
  cnr_phase_buffer u_phase_buffer (
    .clk         (clk),
    .scan_en     (scan_en),
    .write_enable(phase_write),
    .write_set   (phase_write_set),
    .write_word  (phase_write_word),
    .write_data  (phase_return_data_port),
    .read_set    (theta_set),
    .read_pair   (theta_pair),
    .read_lane   (theta_lane),
    .theta       (theta)
  );

  // Decode the butterfly addresses
  cnr_address u_address (
    .clk          (clk),
    .reset        (reset),
    .scan_en      (scan_en),
    .command      (command),
    .valid        (address_valid),
    .read_address (read_address),
    .input_select (input_select),
    .write_address(write_address_issue),
    .write_select (write_select_issue),
    .radix2       (radix2),
    .inverse      (inverse),
    .halve        (halve)
  );

  // Generate the coefficients
  cnr_coefficient u_coefficient (
    .clk        (clk),
    .reset      (reset),
    .scan_en    (scan_en),
    .command    (command),
    .theta_set  (theta_set),
    .theta_pair (theta_pair),
    .theta_lane (theta_lane),
    .theta      (theta),
    .bypass     (bypass),
    .bypass_next(bypass_next),
    .cosine     (cosine),
    .sine       (sine)
  );

  // Hold the two sets
  cnr_regfile u_regfile (
    .clk          (clk),
    .scan_en      (scan_en),
    .read_address (read_address),
    .read_data    (read_data),
    .write_enable (write_enable),
    .write_address(write_address),
    .write_data   (write_data),
    .load_valid   (load_return_valid_port),
    .load_entry   (load_return_entry_port),
    .load_data    (load_return_data_port),
    .store_entry  (store_entry),
    .store_data   (store_read_data)
  );

  // Transform
  cnr_butterfly u_butterfly (
    .clk             (clk),
    .reset           (reset),
    .scan_en         (scan_en),
    .valid           (address_valid),
    .read_data       (read_data),
    .input_select    (input_select),
    .radix2          (radix2),
    .inverse         (inverse),
    .halve           (halve),
    .write_address_in(write_address_issue),
    .write_select_in (write_select_issue),
    .bypass          (bypass),
    .bypass_next     (bypass_next),
    .cosine          (cosine),
    .sine            (sine),
    .write_enable    (write_enable),
    .write_address   (write_address),
    .write_data      (write_data)
  );

  // Register the stored elements
  cnr_clock_gate u_store_gate (
    .clk      (clk),
    .enable   (store_read),
    .scan_en  (scan_en),
    .gated_clk(store_clk)
  );

  always_ff @(posedge store_clk) begin
    store_data <= store_read_data;
  end

endmodule
