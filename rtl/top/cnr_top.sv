// Resampler top level
module cnr_top
  import cnr_job_pkg::*;
#(
  parameter int ENGINES = 2
) (
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     scan_en,
  input  logic [4*(ENGINES+1)-1:0] scan_in,
  output logic [4*(ENGINES+1)-1:0] scan_out,
  input  logic [47:0]              s_axis_tdata,
  input  logic                     s_axis_tuser,
  input  logic                     s_axis_tlast,
  input  logic                     s_axis_tvalid,
  output logic                     s_axis_tready,
  output logic [31:0]              m_axis_tdata,
  output logic                     m_axis_tlast,
  output logic                     m_axis_tvalid,
  input  logic                     m_axis_tready
);

  if (ENGINES < 1 || ENGINES > 2) begin : unsupported_engine_count
    $error("ENGINES must be 1 or 2, because more lanes than banks would meet on one bank");
  end

  logic                   engine_rst_n;
  logic                   port_enable;
  logic                   reset;

  logic                   ring_space;
  logic                   sample_accept;
  logic                   sample_valid;
  logic [23:0]            sample_data;
  logic [15:0]            sample_phase;
  logic [15:0]            dechirp_offset;
  logic                   rotator_enable;
  logic                   table_write_valid;
  logic [7:0]             table_write_address;
  logic                   table_write_upper;
  logic [31:0]            table_write_data;
  logic                   table_write_room;
  logic                   table_loaded;

  logic                   rotated_valid;
  logic [31:0]            rotated_sample;
  logic [3:0]             ring_write_enable;
  logic [8:0]             ring_write_address;
  logic [31:0]            ring_write_data;
  logic [2:0]             blocks_written;

  logic                   job_start;
  logic [1:0]             job_pass;
  logic [5*ENGINES-1:0]   job_index;
  logic                   job_rotate;
  logic [ENGINES-1:0]     job_ready;
  logic [ENGINES-1:0]     job_done;
  logic [1:0]             load_lanes;
  logic [1:0]             store_lanes;
  job_t [1:0]             load_job;
  job_t [1:0]             store_job;
  logic                   loads_finished;
  logic [2:0]             blocks_past_pass2;
  logic                   block_finished;
  logic                   block_read;

  logic [2*ENGINES-1:0]   load_valid;
  logic [10*ENGINES-1:0]  load_element;
  logic [12*ENGINES-1:0]  load_entry;
  logic [2*ENGINES-1:0]   load_return_valid;
  logic [12*ENGINES-1:0]  load_return_entry;
  logic [64*ENGINES-1:0]  load_return_data;
  logic [2*ENGINES-1:0]   store_valid;
  logic [10*ENGINES-1:0]  store_element;
  logic [64*ENGINES-1:0]  store_data;
  logic [ENGINES-1:0]     phase_request;
  logic [5*ENGINES-1:0]   phase_row;
  logic [ENGINES-1:0]     phase_return_valid;
  logic [63:0]            phase_return_data;

  logic                   read_request;
  logic                   read_half;
  logic [9:0]             read_position;
  logic                   read_grant;
  logic                   read_return_valid;
  logic [31:0]            read_return_data;

  logic [3:0]             ring_read_enable;
  logic [35:0]            ring_read_address;
  logic [127:0]           ring_read_data;
  logic [3:0]             xpose_read_enable;
  logic [35:0]            xpose_read_address;
  logic [127:0]           xpose_read_data;
  logic [3:0]             xpose_write_enable;
  logic [35:0]            xpose_write_address;
  logic [127:0]           xpose_write_data;

  logic                   ram_select;
  logic                   ram_write;
  logic [7:0]             ram_address;
  logic [63:0]            ram_data;
  logic [3:0]             ram_mask;

  // Reset
  cnr_reset_pipeline u_reset_pipeline (
    .clk         (clk),
    .rst_n       (rst_n),
    .engine_rst_n(engine_rst_n),
    .port_enable (port_enable),
    .reset       (reset)
  );

  // Input stream and configuration
  cnr_input_port u_input_port (
    .clk                (clk),
    .reset              (reset),
    .scan_en            (scan_en),
    .port_enable        (port_enable),
    .s_axis_tdata       (s_axis_tdata),
    .s_axis_tuser       (s_axis_tuser),
    .s_axis_tlast       (s_axis_tlast),
    .s_axis_tvalid      (s_axis_tvalid),
    .s_axis_tready      (s_axis_tready),
    .ring_space         (ring_space),
    .blocks_past_pass2  (blocks_past_pass2),
    .table_write_room   (table_write_room),
    .sample_accept      (sample_accept),
    .sample_valid       (sample_valid),
    .sample_data        (sample_data),
    .sample_phase       (sample_phase),
    .dechirp_offset     (dechirp_offset),
    .rotator_enable     (rotator_enable),
    .table_write_valid  (table_write_valid),
    .table_write_address(table_write_address),
    .table_write_upper  (table_write_upper),
    .table_write_data   (table_write_data)
  );

  cnr_dechirp u_dechirp (
    .clk           (clk),
    .reset         (reset),
    .scan_en       (scan_en),
    .sample_valid  (sample_valid),
    .sample_data   (sample_data),
    .sample_phase  (sample_phase),
    .dechirp_offset(dechirp_offset),
    .result_valid  (rotated_valid),
    .result        (rotated_sample)
  );

  // Input ring
  cnr_input_ring u_input_ring (
    .clk               (clk),
    .reset             (reset),
    .scan_en           (scan_en),
    .sample_accept     (sample_accept),
    .accept_possible   (s_axis_tready),
    .loads_finished    (loads_finished),
    .ring_space        (ring_space),
    .write_valid       (rotated_valid),
    .write_data        (rotated_sample),
    .bank_write_enable (ring_write_enable),
    .bank_write_address(ring_write_address),
    .bank_write_data   (ring_write_data),
    .blocks_written    (blocks_written)
  );

  for (genvar bank = 0; bank < 4; bank++) begin : ring_banks
    cnr_bank u_ring_bank (
      .clk          (clk),
      .reset        (reset),
      .scan_en      (scan_en),
      .write_enable (ring_write_enable[bank]),
      .write_address(ring_write_address),
      .write_data   (ring_write_data),
      .read_enable  (ring_read_enable[bank]),
      .read_address (ring_read_address[9*bank+:9]),
      .read_data    (ring_read_data[32*bank+:32])
    );
  end

  // Jobs
  cnr_scheduler #(
    .ENGINES(ENGINES)
  ) u_scheduler (
    .clk              (clk),
    .reset            (reset),
    .scan_en          (scan_en),
    .job_ready        (job_ready),
    .job_done         (job_done),
    .job_start        (job_start),
    .job_pass         (job_pass),
    .job_index        (job_index),
    .job_rotate       (job_rotate),
    .rotator_enable   (rotator_enable),
    .table_loaded     (table_loaded),
    .blocks_written   (blocks_written),
    .block_read       (block_read),
    .load_lanes       (load_lanes),
    .store_lanes      (store_lanes),
    .load_job         (load_job),
    .store_job        (store_job),
    .loads_finished   (loads_finished),
    .blocks_past_pass2(blocks_past_pass2),
    .block_finished   (block_finished)
  );

  // Engines
  for (genvar engine = 0; engine < ENGINES; engine++) begin : engines
    cnr_engine u_engine (
      .clk               (clk),
      .rst_n             (engine_rst_n),
      .scan_en           (scan_en),
      .scan_in           (scan_in[4*engine+:4]),
      .scan_out          (scan_out[4*engine+:4]),
      .job_start         (job_start),
      .job_pass          (job_pass),
      .job_index         (job_index[5*engine+:5]),
      .job_rotate        (job_rotate),
      .job_ready         (job_ready[engine]),
      .job_done          (job_done[engine]),
      .load_valid        (load_valid[2*engine+:2]),
      .load_element      (load_element[10*engine+:10]),
      .load_entry        (load_entry[12*engine+:12]),
      .load_return_valid (load_return_valid[2*engine+:2]),
      .load_return_entry (load_return_entry[12*engine+:12]),
      .load_return_data  (load_return_data[64*engine+:64]),
      .store_valid       (store_valid[2*engine+:2]),
      .store_element     (store_element[10*engine+:10]),
      .store_data        (store_data[64*engine+:64]),
      .phase_request     (phase_request[engine]),
      .phase_row         (phase_row[5*engine+:5]),
      .phase_return_valid(phase_return_valid[engine]),
      .phase_return_data (phase_return_data)
    );
  end

  // The top's own chains are stitched in the layout.
  assign scan_out[4*ENGINES+:4] = 4'd0;

  // Bank switch and transpose buffer
  cnr_bank_switch #(
    .ENGINES(ENGINES)
  ) u_bank_switch (
    .clk                (clk),
    .reset              (reset),
    .scan_en            (scan_en),
    .load_valid         (load_valid),
    .load_element       (load_element),
    .load_entry         (load_entry),
    .load_return_valid  (load_return_valid),
    .load_return_entry  (load_return_entry),
    .load_return_data   (load_return_data),
    .store_valid        (store_valid),
    .store_element      (store_element),
    .store_data         (store_data),
    .load_lanes         (load_lanes),
    .store_lanes        (store_lanes),
    .load_job           (load_job),
    .store_job          (store_job),
    .read_request       (read_request),
    .read_half          (read_half),
    .read_position      (read_position),
    .read_grant         (read_grant),
    .read_return_valid  (read_return_valid),
    .read_return_data   (read_return_data),
    .ring_read_enable   (ring_read_enable),
    .ring_read_address  (ring_read_address),
    .ring_read_data     (ring_read_data),
    .xpose_read_enable  (xpose_read_enable),
    .xpose_read_address (xpose_read_address),
    .xpose_read_data    (xpose_read_data),
    .xpose_write_enable (xpose_write_enable),
    .xpose_write_address(xpose_write_address),
    .xpose_write_data   (xpose_write_data)
  );

  for (genvar bank = 0; bank < 4; bank++) begin : xpose_banks
    cnr_bank u_xpose_bank (
      .clk          (clk),
      .reset        (reset),
      .scan_en      (scan_en),
      .write_enable (xpose_write_enable[bank]),
      .write_address(xpose_write_address[9*bank+:9]),
      .write_data   (xpose_write_data[32*bank+:32]),
      .read_enable  (xpose_read_enable[bank]),
      .read_address (xpose_read_address[9*bank+:9]),
      .read_data    (xpose_read_data[32*bank+:32])
    );
  end

  // Phase table
  cnr_phase_table #(
    .ENGINES(ENGINES)
  ) u_phase_table (
    .clk                (clk),
    .reset              (reset),
    .scan_en            (scan_en),
    .phase_request      (phase_request),
    .phase_row          (phase_row),
    .phase_return_valid (phase_return_valid),
    .table_write_valid  (table_write_valid),
    .table_write_address(table_write_address),
    .table_write_upper  (table_write_upper),
    .table_write_data   (table_write_data),
    .table_write_room   (table_write_room),
    .ram_select         (ram_select),
    .ram_write          (ram_write),
    .ram_address        (ram_address),
    .ram_data           (ram_data),
    .ram_mask           (ram_mask),
    .table_loaded       (table_loaded)
  );

  cnr_phase_ram u_phase_ram (
    .clk       (clk),
    .reset     (reset),
    .scan_en   (scan_en),
    .select    (ram_select),
    .write     (ram_write),
    .address   (ram_address),
    .write_data(ram_data),
    .lane_mask (ram_mask),
    .read_data (phase_return_data)
  );

  // Output stream
  cnr_output_unit u_output_unit (
    .clk              (clk),
    .reset            (reset),
    .scan_en          (scan_en),
    .port_enable      (port_enable),
    .block_finished   (block_finished),
    .read_request     (read_request),
    .read_half        (read_half),
    .read_position    (read_position),
    .read_grant       (read_grant),
    .read_return_valid(read_return_valid),
    .read_return_data (read_return_data),
    .block_read       (block_read),
    .m_axis_tdata     (m_axis_tdata),
    .m_axis_tlast     (m_axis_tlast),
    .m_axis_tvalid    (m_axis_tvalid),
    .m_axis_tready    (m_axis_tready)
  );

endmodule
