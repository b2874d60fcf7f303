register,unit,flops,gates,clocked_pct,bit_changes_pct,power_mw,uw_per_flop,clock_pin_share_pct,logic_mw
spare flops,spare cells,76,0,100.0,0.0,0.440,5.79,2.75,0.000
u_bank_switch.read_return_data,u_bank_switch,32,1,39.6,19.9,0.146,4.55,1.16,0.279
u_bank_switch.ports[0].write_data,u_bank_switch,32,1,39.6,19.9,0.138,4.32,1.16,0.207
xpose_banks[0].u_xpose_bank.read_data,xpose_banks,32,1,36.3,18.2,0.136,4.26,1.16,0.014
u_bank_switch.returns[2].held_data,u_bank_switch,32,1,39.6,19.8,0.135,4.23,1.16,0.128
u_bank_switch.returns[3].held_data,u_bank_switch,32,1,39.6,19.7,0.135,4.21,1.16,0.091
xpose_banks[1].u_xpose_bank.read_data,xpose_banks,32,1,36.3,18.1,0.133,4.16,1.16,0.016
u_bank_switch.ports[3].write_data,u_bank_switch,32,1,39.6,19.8,0.133,4.15,1.16,0.045
u_bank_switch.returns[0].held_data,u_bank_switch,32,1,39.6,19.7,0.132,4.13,1.16,0.132
u_bank_switch.returns[1].held_data,u_bank_switch,32,1,39.6,19.7,0.132,4.13,1.16,0.031
u_bank_switch.store_lane_registers[0].held_data,u_bank_switch,32,1,39.6,19.8,0.132,4.11,1.16,0.127
u_bank_switch.ports[2].write_data,u_bank_switch,32,1,39.6,19.9,0.132,4.11,1.16,0.042
u_bank_switch.ports[1].write_data,u_bank_switch,32,1,39.6,19.7,0.131,4.09,1.16,0.053
u_dechirp.u_cmul.product_sample,u_dechirp,32,1,39.6,19.8,0.127,3.98,1.16,0.003
u_dechirp.u_cmul.real_sine,u_dechirp,32,1,39.6,19.5,0.126,3.94,1.16,0.211
u_dechirp.u_cmul.imag_sine,u_dechirp,32,1,39.6,19.7,0.126,3.93,1.16,0.257
u_input_ring.bank_write_data,u_input_ring,32,1,39.6,19.8,0.125,3.90,1.16,0.000
u_bank_switch.store_lane_registers[1].held_data,u_bank_switch,32,1,39.6,19.8,0.125,3.90,1.16,0.130
u_input_port.entries[0].held,u_input_port,50,1,21.5,10.1,0.125,2.49,1.81,0.052
u_input_port.entries[1].held,u_input_port,50,1,21.5,10.0,0.124,2.48,1.81,0.001
xpose_banks[2].u_xpose_bank.read_data,xpose_banks,32,1,36.3,18.1,0.124,3.86,1.16,0.012
u_dechirp.u_cmul.real_cosine,u_dechirp,32,1,39.6,19.5,0.123,3.84,1.16,0.305
xpose_banks[3].u_xpose_bank.read_data,xpose_banks,32,1,36.3,18.0,0.123,3.83,1.16,0.013
u_dechirp.u_cmul.result,u_dechirp,32,1,39.6,19.8,0.121,3.80,1.16,0.084
u_dechirp.u_cmul.imag_cosine,u_dechirp,32,1,39.6,19.6,0.121,3.80,1.16,0.302
u_bank_switch.store_lane_registers[2].held_data,u_bank_switch,32,1,39.6,19.7,0.120,3.74,1.16,0.015
u_bank_switch.store_lane_registers[3].held_data,u_bank_switch,32,1,39.6,19.8,0.118,3.69,1.16,0.017
u_output_unit.m_axis_tdata,u_output_unit,32,1,39.6,19.9,0.118,3.68,1.16,0.048
u_dechirp.delay_stages[3].held,u_dechirp,24,1,39.6,19.8,0.105,4.38,0.87,0.006
u_phase_table.request_row,u_phase_table,20,0,100.0,0.1,0.097,4.85,0.72,0.001
u_phase_ram.read_data,u_phase_ram,64,1,13.2,6.6,0.094,1.47,2.31,0.000
u_dechirp.delay_stages[2].held,u_dechirp,24,1,39.6,19.8,0.092,3.82,0.87,0.004
u_dechirp.delay_stages[1].held,u_dechirp,24,1,39.6,19.8,0.091,3.80,0.87,0.000
u_dechirp.delay_stages[0].held,u_dechirp,24,1,39.6,19.8,0.091,3.80,0.87,0.000
u_input_port.sample_data,u_input_port,24,1,39.6,19.8,0.090,3.77,0.87,0.052
u_bank_switch.return_stages[2].held_entry,u_bank_switch,24,1,39.6,12.8,0.078,3.25,0.87,0.000
u_bank_switch.return_stages[1].held_entry,u_bank_switch,24,1,39.6,12.8,0.078,3.25,0.87,0.000
u_bank_switch.return_stages[0].held_entry,u_bank_switch,24,1,39.6,12.8,0.076,3.17,0.87,0.000
u_dechirp.u_cossin.cosine,u_dechirp,16,1,39.6,19.7,0.075,4.70,0.58,0.066
u_dechirp.u_cossin.sine,u_dechirp,16,1,39.6,19.7,0.071,4.44,0.58,0.049
u_input_ring.credit,u_input_ring,12,0,100.0,6.6,0.066,5.51,0.43,0.006
u_dechirp.phase,u_dechirp,16,1,39.6,19.8,0.064,4.01,0.58,0.020
u_dechirp.u_cossin.lookup_mirror,u_dechirp,15,1,39.6,19.2,0.062,4.16,0.54,0.118
u_dechirp.u_cossin.lookup_direct,u_dechirp,15,1,39.6,19.4,0.061,4.10,0.54,0.137
u_input_ring.slot,u_input_ring,11,0,100.0,7.2,0.061,5.51,0.40,0.002
u_input_port.sample_phase,u_input_port,16,1,39.6,19.8,0.060,3.78,0.58,0.104
u_bank_switch.return_valid,u_bank_switch,12,0,100.0,4.9,0.059,4.93,0.43,0.001
u_dechirp.u_cossin.product_mirror,u_dechirp,15,1,39.6,19.2,0.059,3.92,0.54,0.000
u_dechirp.u_cossin.lookup_step,u_dechirp,14,1,39.6,19.6,0.058,4.15,0.51,0.015
u_dechirp.u_cossin.product_direct,u_dechirp,15,1,39.6,19.4,0.058,3.85,0.54,0.001
u_input_ring.block_fill,u_input_ring,10,0,100.0,7.9,0.056,5.55,0.36,0.002
u_input_port.block_fill,u_input_port,10,0,100.0,7.9,0.055,5.50,0.36,0.002
u_output_unit.returned,u_output_unit,10,0,100.0,7.9,0.055,5.48,0.36,0.003
u_output_unit.read_position,u_output_unit,10,0,100.0,7.9,0.054,5.40,0.36,0.003
ring_banks[2].u_ring_bank.read_data,ring_banks,32,1,12.8,6.4,0.053,1.66,1.16,0.005
ring_banks[0].u_ring_bank.read_data,ring_banks,32,1,12.8,6.4,0.049,1.54,1.16,0.007
u_bank_switch.load_lane_registers[1].held_entry,u_bank_switch,12,1,39.6,12.8,0.049,4.09,0.43,0.003
ring_banks[3].u_ring_bank.read_data,ring_banks,32,1,12.8,6.4,0.049,1.52,1.16,0.006
u_bank_switch.load_lane_registers[0].held_entry,u_bank_switch,12,1,39.6,12.8,0.048,3.99,0.43,0.006
u_output_unit.entries[6].held_data,u_output_unit,32,1,4.9,2.5,0.046,1.45,1.16,0.000
u_bank_switch.load_lane_registers[1].held_element,u_bank_switch,10,1,39.6,14.8,0.046,4.62,0.36,0.008
u_output_unit.entries[7].held_data,u_output_unit,32,1,4.9,2.4,0.045,1.41,1.16,0.000
ring_banks[1].u_ring_bank.read_data,ring_banks,32,1,12.8,6.3,0.045,1.41,1.16,0.005
u_output_unit.entries[2].held_data,u_output_unit,32,1,4.9,2.4,0.044,1.39,1.16,0.011
u_input_port.table_write_address,u_input_port,8,0,100.0,0.4,0.044,5.55,0.29,0.006
u_output_unit.entries[3].held_data,u_output_unit,32,1,4.9,2.5,0.044,1.39,1.16,0.000
u_output_unit.entries[1].held_data,u_output_unit,32,1,4.9,2.5,0.044,1.38,1.16,0.001
u_bank_switch.load_lane_registers[0].held_element,u_bank_switch,10,1,39.6,14.8,0.044,4.41,0.36,0.001
u_output_unit.entries[0].held_data,u_output_unit,32,1,4.9,2.5,0.044,1.38,1.16,0.044
u_output_unit.entries[5].held_data,u_output_unit,32,1,4.9,2.5,0.044,1.37,1.16,0.000
u_output_unit.entries[4].held_data,u_output_unit,32,1,4.9,2.4,0.044,1.37,1.16,0.001
u_bank_switch.output_bank,u_bank_switch,6,0,100.0,29.4,0.043,7.16,0.22,0.000
u_phase_table.queue_entries[1].held_data,u_phase_table,32,1,1.6,0.8,0.041,1.27,1.16,0.000
u_phase_table.queue_entries[0].held_data,u_phase_table,32,1,1.6,0.8,0.041,1.27,1.16,0.100
u_dechirp.u_cossin.product_mirror_step,u_dechirp,9,1,39.6,18.2,0.035,3.84,0.33,0.230
u_dechirp.u_cossin.product_direct_step,u_dechirp,9,1,39.6,18.1,0.034,3.75,0.33,0.301
u_scheduler.store_count,u_scheduler,5,0,100.0,14.8,0.032,6.37,0.18,0.002
u_scheduler.load_count,u_scheduler,5,0,100.0,14.8,0.031,6.15,0.18,0.003
u_scheduler.base_row,u_scheduler,6,0,100.0,0.0,0.030,4.92,0.22,0.000
u_input_ring.bank_write_enable,u_input_ring,4,0,100.0,19.8,0.029,7.29,0.14,0.010
u_bank_switch.ports[0].write_address,u_bank_switch,9,1,39.6,8.4,0.029,3.19,0.33,0.018
u_bank_switch.ports[3].xpose_address,u_bank_switch,9,1,36.3,8.0,0.027,3.03,0.33,0.010
u_bank_switch.ports[0].xpose_address,u_bank_switch,9,1,36.3,8.0,0.027,3.02,0.33,0.005
u_bank_switch.ports[1].write_address,u_bank_switch,9,1,39.6,8.5,0.027,2.98,0.33,0.012
u_bank_switch.ports[2].xpose_address,u_bank_switch,9,1,36.3,8.0,0.027,2.95,0.33,0.007
u_bank_switch.ports[1].xpose_address,u_bank_switch,9,1,36.3,8.0,0.026,2.92,0.33,0.005
u_bank_switch.ports[3].write_address,u_bank_switch,9,1,39.6,8.5,0.026,2.87,0.33,0.006
u_bank_switch.xpose_read_enable,u_bank_switch,4,0,100.0,22.6,0.026,6.39,0.14,0.001
u_bank_switch.ports[2].write_address,u_bank_switch,9,1,39.6,8.4,0.025,2.76,0.33,0.008
u_scheduler.step,u_scheduler,5,0,100.0,0.9,0.024,4.70,0.18,0.000
u_phase_table.serving_row,u_phase_table,5,0,100.0,0.6,0.023,4.66,0.18,0.001
u_phase_table.ram_data,u_phase_table,64,1,3.3,1.6,0.022,0.35,2.31,0.005
u_output_unit.outstanding,u_output_unit,4,0,100.0,2.4,0.022,5.49,0.14,0.001
u_output_unit.fifo_count,u_output_unit,4,0,100.0,0.3,0.022,5.44,0.14,0.000
u_bank_switch.xpose_write_enable,u_bank_switch,4,0,100.0,4.9,0.022,5.44,0.14,0.000
u_bank_switch.returns[3].held_entry,u_bank_switch,6,1,39.6,12.8,0.022,3.61,0.22,0.000
u_phase_table.read_engine,u_phase_table,4,0,100.0,1.6,0.022,5.41,0.14,0.000
u_phase_table.request_engine,u_phase_table,4,0,100.0,0.0,0.021,5.37,0.14,0.000
u_output_unit.read_pointer,u_output_unit,3,0,100.0,23.1,0.021,7.14,0.11,0.002
u_bank_switch.ring_read_enable,u_bank_switch,4,0,100.0,2.4,0.021,5.31,0.14,0.000
u_bank_switch.store_lane_registers[0].held_element,u_bank_switch,5,1,39.6,14.8,0.021,4.20,0.18,0.015
u_input_port.dechirp_offset,u_input_port,16,1,0.0,0.0,0.021,1.30,0.58,0.064
u_bank_switch.store_valid_q,u_bank_switch,4,0,100.0,4.9,0.020,5.11,0.14,0.000
u_bank_switch.returns[2].held_entry,u_bank_switch,6,1,39.6,12.8,0.020,3.37,0.22,0.000
u_bank_switch.store_lane_registers[1].held_element,u_bank_switch,5,1,39.6,14.8,0.020,4.00,0.18,0.016
u_bank_switch.returns[0].held_entry,u_bank_switch,6,1,39.6,12.8,0.020,3.33,0.22,0.000
u_output_unit.write_pointer,u_output_unit,3,0,100.0,23.1,0.020,6.64,0.11,0.001
u_bank_switch.store_lane_registers[2].held_element,u_bank_switch,5,1,39.6,14.8,0.020,3.97,0.18,0.002
u_bank_switch.returns[1].held_entry,u_bank_switch,6,1,39.6,12.8,0.020,3.30,0.22,0.000
u_bank_switch.load_valid_q,u_bank_switch,4,0,100.0,4.9,0.020,4.94,0.14,0.000
u_bank_switch.load_return_valid,u_bank_switch,4,0,100.0,4.9,0.019,4.87,0.14,0.001
u_bank_switch.return_stages[0].held_bank,u_bank_switch,8,1,39.6,5.6,0.019,2.42,0.29,0.000
u_bank_switch.return_stages[2].held_bank,u_bank_switch,8,1,39.6,5.6,0.019,2.36,0.29,0.000
u_bank_switch.return_stages[1].held_bank,u_bank_switch,8,1,39.6,5.6,0.019,2.34,0.29,0.000
u_bank_switch.store_lane_registers[3].held_element,u_bank_switch,5,1,39.6,14.8,0.019,3.70,0.18,0.002
u_phase_table.word,u_phase_table,3,0,100.0,7.7,0.018,5.99,0.11,0.001
u_input_ring.bank_write_address,u_input_ring,9,1,39.6,2.2,0.017,1.84,0.33,0.000
u_phase_table.request_tail,u_phase_table,3,0,100.0,0.4,0.016,5.20,0.11,0.000
u_phase_table.request_head,u_phase_table,3,0,100.0,1.0,0.015,5.14,0.11,0.000
u_bank_switch.output_valid,u_bank_switch,3,0,100.0,1.2,0.014,4.79,0.11,0.002
u_scheduler.write_pointer,u_scheduler,3,0,100.0,1.4,0.014,4.50,0.11,0.000
u_input_ring.blocks_written,u_input_ring,3,0,100.0,0.0,0.013,4.50,0.11,0.000
u_scheduler.store_pointer,u_scheduler,3,0,100.0,1.4,0.013,4.47,0.11,0.001
u_scheduler.blocks_past_pass2,u_scheduler,3,0,100.0,0.0,0.013,4.44,0.11,0.001
u_input_port.blocks_complete,u_input_port,3,0,100.0,0.0,0.013,4.35,0.11,0.000
u_scheduler.blocks_read,u_scheduler,3,0,100.0,0.0,0.013,4.26,0.11,0.000
u_scheduler.block,u_scheduler,3,0,100.0,0.0,0.013,4.24,0.11,0.000
u_output_unit.blocks_ready,u_output_unit,2,0,100.0,0.1,0.012,6.12,0.07,0.000
u_input_port.mode,u_input_port,2,0,100.0,0.0,0.011,5.75,0.07,0.000
u_phase_table.queue_count,u_phase_table,2,0,100.0,0.0,0.011,5.53,0.07,0.000
u_phase_table.phase_return_valid,u_phase_table,2,0,100.0,1.6,0.011,5.51,0.07,0.000
u_phase_table.ram_address,u_phase_table,8,1,16.5,3.7,0.010,1.26,0.29,0.002
u_input_port.buffer_count,u_input_port,2,0,100.0,0.0,0.010,4.93,0.07,0.000
u_bank_switch.return_stages[0].held_zero,u_bank_switch,4,1,39.6,0.8,0.010,2.42,0.14,0.000
u_dechirp.delay_valid,u_dechirp,2,0,100.0,0.1,0.010,4.79,0.07,0.000
u_bank_switch.return_stages[2].held_zero,u_bank_switch,4,1,39.6,0.8,0.009,2.30,0.14,0.000
u_bank_switch.return_stages[1].held_zero,u_bank_switch,4,1,39.6,0.8,0.009,2.30,0.14,0.000
u_scheduler.done_pointer,u_scheduler,2,0,100.0,1.9,0.009,4.54,0.07,0.000
u_scheduler.load_pointer,u_scheduler,2,0,100.0,1.9,0.009,4.52,0.07,0.000
u_bank_switch.ports[1].ring_address,u_bank_switch,9,1,12.8,3.2,0.009,0.99,0.33,0.003
u_bank_switch.ports[0].ring_address,u_bank_switch,9,1,12.8,3.2,0.009,0.98,0.33,0.033
u_bank_switch.ports[2].ring_address,u_bank_switch,9,1,12.8,3.2,0.009,0.98,0.33,0.003
u_scheduler.pass,u_scheduler,2,0,100.0,0.1,0.009,4.42,0.07,0.000
u_dechirp.u_cossin.product_quadrant,u_dechirp,2,1,39.6,19.8,0.009,4.41,0.07,0.000
u_bank_switch.return_stages[2].held_ring,u_bank_switch,4,1,39.6,0.9,0.008,2.11,0.14,0.000
u_bank_switch.return_stages[1].held_ring,u_bank_switch,4,1,39.6,0.9,0.008,2.10,0.14,0.000
u_bank_switch.ports[3].ring_address,u_bank_switch,9,1,12.8,3.2,0.008,0.93,0.33,0.002
u_bank_switch.return_stages[0].held_ring,u_bank_switch,4,1,39.6,0.9,0.008,2.06,0.14,0.000
u_input_port.buffer_tail,u_input_port,1,0,100.0,42.9,0.008,8.13,0.04,0.000
u_input_port.buffer_head,u_input_port,1,0,100.0,42.9,0.008,7.95,0.04,0.001
u_dechirp.u_cossin.lookup_quadrant,u_dechirp,2,1,39.6,19.8,0.008,3.92,0.07,0.000
xpose_banks[2].u_xpose_bank.read_pending,xpose_banks,1,0,100.0,22.6,0.007,6.56,0.04,0.000
xpose_banks[3].u_xpose_bank.read_pending,xpose_banks,1,0,100.0,22.6,0.006,6.38,0.04,0.000
u_input_port.table_write_upper,u_input_port,1,0,100.0,3.3,0.006,6.22,0.04,0.000
xpose_banks[1].u_xpose_bank.read_pending,xpose_banks,1,0,100.0,22.6,0.006,6.16,0.04,0.000
u_input_port.rotator_enable,u_input_port,1,0,100.0,0.0,0.006,6.00,0.04,0.000
xpose_banks[0].u_xpose_bank.read_pending,xpose_banks,1,0,100.0,22.6,0.006,5.90,0.04,0.000
u_phase_table.queue_tail,u_phase_table,1,0,100.0,3.3,0.006,5.78,0.04,0.000
u_phase_table.queue_head,u_phase_table,1,0,100.0,3.3,0.006,5.77,0.04,0.000
u_scheduler.loads_finished,u_scheduler,1,0,100.0,0.1,0.006,5.73,0.04,0.000
u_output_unit.block_read,u_output_unit,1,0,100.0,0.1,0.006,5.71,0.04,0.000
u_reset_pipeline.rst_n_second,u_reset_pipeline,1,0,100.0,0.0,0.006,5.68,0.04,0.000
u_reset_pipeline.rst_n_first,u_reset_pipeline,1,0,100.0,0.0,0.006,5.68,0.04,0.000
u_scheduler.block_finished,u_scheduler,1,0,100.0,0.1,0.006,5.62,0.04,0.000
u_reset_pipeline.reset,u_reset_pipeline,1,0,100.0,0.0,0.006,5.58,0.04,0.000
u_phase_table.ram_write,u_phase_table,1,0,100.0,0.0,0.005,5.47,0.04,0.000
ring_banks[0].u_ring_bank.read_pending,ring_banks,1,0,100.0,2.4,0.005,5.45,0.04,0.000
ring_banks[1].u_ring_bank.read_pending,ring_banks,1,0,100.0,2.4,0.005,5.44,0.04,0.000
ring_banks[3].u_ring_bank.read_pending,ring_banks,1,0,100.0,2.4,0.005,5.37,0.04,0.000
ring_banks[2].u_ring_bank.read_pending,ring_banks,1,0,100.0,2.4,0.005,5.31,0.04,0.000
u_phase_table.serving,u_phase_table,1,0,100.0,1.6,0.005,5.13,0.04,0.000
u_phase_ram.read_pending,u_phase_ram,1,0,100.0,1.6,0.005,5.12,0.04,0.000
u_phase_table.serving_engine,u_phase_table,1,0,100.0,1.6,0.005,5.03,0.04,0.000
u_phase_table.ram_select,u_phase_table,1,0,100.0,1.7,0.005,5.01,0.04,0.000
u_scheduler.barrier,u_scheduler,1,0,100.0,0.2,0.005,4.99,0.04,0.000
u_dechirp.u_cmul.valid_out,u_dechirp,1,0,100.0,0.1,0.005,4.83,0.04,0.000
u_dechirp.phase_valid,u_dechirp,1,0,100.0,0.1,0.005,4.81,0.04,0.000
u_dechirp.u_cossin.valid_out,u_dechirp,1,0,100.0,0.1,0.005,4.80,0.04,0.000
u_input_port.sample_valid,u_input_port,1,0,100.0,0.1,0.005,4.78,0.04,0.000
u_input_port.s_axis_tready,u_input_port,1,0,100.0,0.1,0.005,4.77,0.04,0.000
u_scheduler.first_block,u_scheduler,1,0,100.0,0.0,0.005,4.76,0.04,0.000
u_output_unit.m_axis_tvalid,u_output_unit,1,0,100.0,1.2,0.005,4.60,0.04,0.000
u_bank_switch.read_return_valid,u_bank_switch,1,0,100.0,1.2,0.005,4.59,0.04,0.000
u_output_unit.m_axis_tlast,u_output_unit,1,0,100.0,0.1,0.004,4.41,0.04,0.000
u_output_unit.read_half,u_output_unit,1,0,100.0,0.1,0.004,4.37,0.04,0.000
u_dechirp.u_cmul.product_valid,u_dechirp,1,0,100.0,0.1,0.004,4.29,0.04,0.000
u_dechirp.u_cossin.product_valid,u_dechirp,1,0,100.0,0.1,0.004,4.28,0.04,0.000
u_dechirp.u_cossin.lookup_valid,u_dechirp,1,0,100.0,0.1,0.004,4.27,0.04,0.000
u_output_unit.reading,u_output_unit,1,0,100.0,0.1,0.004,4.25,0.04,0.000
u_dechirp.u_cmul.product_bypass,u_dechirp,1,1,39.6,0.0,0.003,2.73,0.04,0.000
u_phase_table.ram_mask,u_phase_table,4,1,3.3,3.3,0.002,0.48,0.14,0.000
u_scheduler.entries[0].held,u_scheduler,16,1,0.6,0.1,0.002,0.10,0.58,0.000
u_scheduler.entries[1].held,u_scheduler,16,1,0.6,0.1,0.001,0.08,0.58,0.000
u_output_unit.entries[6].held_last,u_output_unit,1,1,4.9,0.0,0.001,1.31,0.04,0.000
u_scheduler.entries[2].held,u_scheduler,16,1,0.6,0.1,0.001,0.07,0.58,0.000
u_scheduler.entries[3].held,u_scheduler,16,1,0.6,0.1,0.001,0.07,0.58,0.000
u_phase_table.queue_entries[0].held_address,u_phase_table,8,1,1.6,0.4,0.001,0.12,0.29,0.000
u_phase_table.queue_entries[1].held_address,u_phase_table,8,1,1.6,0.4,0.001,0.10,0.29,0.000
u_output_unit.entries[3].held_last,u_output_unit,1,1,4.9,0.0,0.000,0.35,0.04,0.000
u_output_unit.entries[2].held_last,u_output_unit,1,1,4.9,0.0,0.000,0.35,0.04,0.000
u_output_unit.entries[0].held_last,u_output_unit,1,1,4.9,0.0,0.000,0.35,0.04,0.000
u_output_unit.entries[1].held_last,u_output_unit,1,1,4.9,0.0,0.000,0.34,0.04,0.000
u_output_unit.entries[4].held_last,u_output_unit,1,1,4.9,0.0,0.000,0.28,0.04,0.000
u_output_unit.entries[5].held_last,u_output_unit,1,1,4.9,0.0,0.000,0.28,0.04,0.000
u_phase_table.queue_entries[0].held_upper,u_phase_table,1,1,1.6,0.0,0.000,0.27,0.04,0.000
u_output_unit.entries[7].held_last,u_output_unit,1,1,4.9,0.1,0.000,0.24,0.04,0.000
u_phase_table.queue_entries[1].held_upper,u_phase_table,1,1,1.6,0.0,0.000,0.24,0.04,0.000
