register,unit,flops,gates,clocked_pct,bit_changes_pct,power_mw,uw_per_flop,clock_pin_share_pct,logic_mw
u_butterfly.result,u_butterfly,128,1,79.2,39.6,1.046,8.17,2.26,0.863
u_butterfly.operand_data,u_butterfly,128,1,79.2,39.4,1.013,7.91,2.26,1.366
u_butterfly.address_delay,u_butterfly,80,0,100.0,54.4,0.772,9.64,1.41,0.000
spare flops,spare cells,96,0,100.0,0.0,0.568,5.91,1.69,0.000
u_butterfly.partial_real,u_butterfly,68,1,79.2,39.5,0.549,8.07,1.20,0.135
u_butterfly.partial_imag,u_butterfly,68,1,79.2,39.5,0.526,7.73,1.20,0.131
load_return_data_port,u_regfile,64,0,100.0,19.7,0.444,6.94,1.13,0.288
u_butterfly.select_delay,u_butterfly,40,0,100.0,63.3,0.423,10.58,0.70,0.000
u_coefficient.phase,u_coefficient,64,1,79.2,11.3,0.372,5.81,1.13,0.526
u_butterfly.g_multiply[2].u_cmul.result,u_butterfly,32,1,79.2,39.6,0.356,11.14,0.56,0.189
phase_return_data_port,u_phase_buffer,64,0,100.0,6.6,0.342,5.34,1.13,0.166
u_butterfly.g_multiply[0].u_cmul.result,u_butterfly,32,1,79.2,39.6,0.329,10.27,0.56,0.121
u_butterfly.g_multiply[1].u_cmul.result,u_butterfly,32,1,79.2,39.4,0.318,9.95,0.56,0.183
u_butterfly.g_multiply[3].u_cmul.result,u_butterfly,32,1,79.2,39.5,0.316,9.89,0.56,0.181
store_data,output ports,64,1,39.6,19.8,0.269,4.21,1.13,0.901
u_butterfly.g_multiply[3].u_cmul.imag_cosine,u_butterfly,32,1,79.2,39.5,0.253,7.90,0.56,0.536
u_butterfly.g_multiply[0].u_cmul.real_cosine,u_butterfly,32,1,79.2,39.6,0.246,7.69,0.56,0.467
u_butterfly.g_multiply[2].u_cmul.imag_sine,u_butterfly,32,1,79.2,35.7,0.240,7.49,0.56,0.441
u_butterfly.g_multiply[0].u_cmul.imag_cosine,u_butterfly,32,1,79.2,39.3,0.238,7.42,0.56,0.468
u_butterfly.g_multiply[2].u_cmul.real_cosine,u_butterfly,32,1,79.2,39.5,0.237,7.39,0.56,0.424
u_butterfly.g_multiply[3].u_cmul.real_cosine,u_butterfly,32,1,79.2,39.5,0.234,7.33,0.56,0.480
u_butterfly.g_multiply[2].u_cmul.imag_cosine,u_butterfly,32,1,79.2,39.6,0.234,7.31,0.56,0.474
u_butterfly.g_multiply[2].u_cmul.product_sample,u_butterfly,32,1,79.2,39.7,0.234,7.30,0.56,0.000
u_butterfly.g_multiply[1].u_cmul.imag_cosine,u_butterfly,32,1,79.2,39.6,0.233,7.29,0.56,0.563
u_butterfly.g_multiply[1].u_cmul.product_sample,u_butterfly,32,1,79.2,39.5,0.232,7.26,0.56,0.000
u_butterfly.g_multiply[1].u_cmul.imag_sine,u_butterfly,32,1,79.2,35.3,0.232,7.26,0.56,0.519
u_butterfly.g_multiply[3].u_cmul.product_sample,u_butterfly,32,1,79.2,39.7,0.232,7.25,0.56,0.000
u_butterfly.g_multiply[0].u_cmul.product_sample,u_butterfly,32,1,79.2,39.6,0.232,7.24,0.56,0.001
u_butterfly.g_multiply[1].u_cmul.real_cosine,u_butterfly,32,1,79.2,39.4,0.231,7.23,0.56,0.474
u_butterfly.g_multiply[3].u_cmul.imag_sine,u_butterfly,32,1,79.2,35.2,0.230,7.19,0.56,0.516
u_butterfly.g_multiply[2].u_cmul.real_sine,u_butterfly,32,1,79.2,35.5,0.228,7.12,0.56,0.377
u_butterfly.g_multiply[1].u_cmul.real_sine,u_butterfly,32,1,79.2,35.2,0.228,7.11,0.56,0.441
u_butterfly.g_multiply[3].u_cmul.real_sine,u_butterfly,32,1,79.2,35.5,0.227,7.10,0.56,0.485
u_butterfly.g_multiply[0].u_cmul.real_sine,u_butterfly,32,1,79.2,9.8,0.167,5.22,0.56,0.183
u_address.read_address,u_address,16,0,100.0,54.0,0.166,10.39,0.28,0.058
u_butterfly.g_multiply[0].u_cmul.imag_sine,u_butterfly,32,1,79.2,9.7,0.164,5.13,0.56,0.216
u_address.write_address,u_address,16,0,100.0,54.4,0.144,8.99,0.28,0.048
u_coefficient.g_generator[2].u_cossin.cosine,u_coefficient,16,1,79.2,46.8,0.133,8.29,0.28,0.099
u_coefficient.g_generator[3].u_cossin.sine,u_coefficient,16,1,79.2,35.2,0.127,7.95,0.28,0.072
u_coefficient.g_generator[2].u_cossin.sine,u_coefficient,16,1,79.2,36.0,0.120,7.48,0.28,0.064
u_coefficient.g_generator[1].u_cossin.cosine,u_coefficient,16,1,79.2,35.5,0.117,7.29,0.28,0.076
u_coefficient.g_generator[1].u_cossin.sine,u_coefficient,16,1,79.2,34.2,0.116,7.23,0.28,0.055
u_coefficient.g_generator[3].u_cossin.cosine,u_coefficient,16,1,79.2,32.9,0.112,7.01,0.28,0.088
u_coefficient.g_generator[3].u_cossin.lookup_mirror,u_coefficient,15,1,79.2,38.8,0.110,7.36,0.26,0.105
u_coefficient.g_generator[3].u_cossin.lookup_direct,u_coefficient,15,1,79.2,33.9,0.108,7.23,0.26,0.162
u_coefficient.g_generator[1].u_cossin.lookup_mirror,u_coefficient,15,1,79.2,37.5,0.107,7.16,0.26,0.112
u_coefficient.g_generator[3].u_cossin.product_mirror,u_coefficient,15,1,79.2,38.8,0.107,7.10,0.26,0.000
u_coefficient.g_generator[3].u_cossin.product_direct,u_coefficient,15,1,79.2,33.9,0.106,7.08,0.26,0.000
u_coefficient.g_generator[1].u_cossin.product_direct,u_coefficient,15,1,79.2,33.0,0.106,7.06,0.26,0.000
u_coefficient.g_generator[1].u_cossin.lookup_direct,u_coefficient,15,1,79.2,33.0,0.104,6.96,0.26,0.140
u_coefficient.g_generator[1].u_cossin.product_mirror,u_coefficient,15,1,79.2,37.5,0.104,6.95,0.26,0.000
u_sequencer.command,u_sequencer,16,0,100.0,14.4,0.096,5.97,0.28,0.015
u_regfile.g_bank[2].g_entry[4].entry_value,u_regfile,32,1,6.2,2.8,0.094,2.93,0.56,0.018
u_regfile.g_bank[1].g_entry[12].entry_value,u_regfile,32,1,6.2,3.1,0.094,2.93,0.56,0.021
u_coefficient.g_generator[2].u_cossin.lookup_direct,u_coefficient,15,1,79.2,23.3,0.094,6.24,0.26,0.092
u_regfile.g_bank[2].g_entry[8].entry_value,u_regfile,32,1,6.2,2.8,0.093,2.91,0.56,0.018
u_regfile.g_bank[0].g_entry[7].entry_value,u_regfile,32,1,6.2,3.1,0.093,2.90,0.56,0.017
u_regfile.g_bank[3].g_entry[9].entry_value,u_regfile,32,1,6.2,3.1,0.093,2.89,0.56,0.051
u_regfile.g_bank[3].g_entry[10].entry_value,u_regfile,32,1,6.2,3.0,0.092,2.89,0.56,0.075
u_regfile.g_bank[2].g_entry[2].entry_value,u_regfile,32,1,6.2,3.1,0.092,2.89,0.56,0.018
u_regfile.g_bank[3].g_entry[0].entry_value,u_regfile,32,1,6.2,3.0,0.092,2.89,0.56,0.385
u_regfile.g_bank[3].g_entry[13].entry_value,u_regfile,32,1,6.2,3.3,0.092,2.88,0.56,0.034
u_regfile.g_bank[0].g_entry[3].entry_value,u_regfile,32,1,6.2,3.3,0.092,2.88,0.56,0.017
u_address.input_select,u_address,8,0,100.0,62.1,0.092,11.52,0.14,0.003
u_regfile.g_bank[1].g_entry[4].entry_value,u_regfile,32,1,6.2,3.1,0.092,2.88,0.56,0.017
u_regfile.g_bank[0].g_entry[9].entry_value,u_regfile,32,1,6.2,3.0,0.092,2.87,0.56,0.018
u_regfile.g_bank[0].g_entry[13].entry_value,u_regfile,32,1,6.2,2.9,0.092,2.87,0.56,0.020
u_regfile.g_bank[0].g_entry[11].entry_value,u_regfile,32,1,6.2,3.2,0.092,2.87,0.56,0.030
u_regfile.g_bank[3].g_entry[14].entry_value,u_regfile,32,1,6.2,2.9,0.092,2.87,0.56,0.040
u_regfile.g_bank[0].g_entry[12].entry_value,u_regfile,32,1,6.2,3.0,0.092,2.86,0.56,0.024
u_regfile.g_bank[3].g_entry[8].entry_value,u_regfile,32,1,6.2,2.9,0.092,2.86,0.56,0.030
u_regfile.g_bank[3].g_entry[4].entry_value,u_regfile,32,1,6.2,2.9,0.092,2.86,0.56,0.029
u_regfile.g_bank[1].g_entry[5].entry_value,u_regfile,32,1,6.2,3.2,0.092,2.86,0.56,0.030
u_regfile.g_bank[0].g_entry[0].entry_value,u_regfile,32,1,6.2,2.8,0.091,2.85,0.56,0.314
u_regfile.g_bank[3].g_entry[3].entry_value,u_regfile,32,1,6.2,3.1,0.091,2.85,0.56,0.024
u_regfile.g_bank[1].g_entry[13].entry_value,u_regfile,32,1,6.2,3.1,0.091,2.85,0.56,0.029
u_regfile.g_bank[3].g_entry[15].entry_value,u_regfile,32,1,6.2,3.1,0.091,2.85,0.56,0.025
u_regfile.g_bank[3].g_entry[7].entry_value,u_regfile,32,1,6.2,3.1,0.091,2.85,0.56,0.026
u_regfile.g_bank[2].g_entry[6].entry_value,u_regfile,32,1,6.2,3.0,0.091,2.85,0.56,0.016
u_regfile.g_bank[3].g_entry[11].entry_value,u_regfile,32,1,6.2,3.0,0.091,2.85,0.56,0.024
u_regfile.g_bank[1].g_entry[11].entry_value,u_regfile,32,1,6.2,3.2,0.091,2.85,0.56,0.030
u_regfile.g_bank[2].g_entry[1].entry_value,u_regfile,32,1,6.2,2.9,0.091,2.85,0.56,0.019
u_regfile.g_bank[1].g_entry[15].entry_value,u_regfile,32,1,6.2,3.1,0.091,2.84,0.56,0.025
u_regfile.g_bank[3].g_entry[5].entry_value,u_regfile,32,1,6.2,3.3,0.091,2.84,0.56,0.019
u_regfile.g_bank[1].g_entry[3].entry_value,u_regfile,32,1,6.2,3.1,0.091,2.84,0.56,0.024
u_regfile.g_bank[3].g_entry[6].entry_value,u_regfile,32,1,6.2,2.9,0.091,2.84,0.56,0.024
u_regfile.g_bank[3].g_entry[1].entry_value,u_regfile,32,1,6.2,3.1,0.091,2.84,0.56,0.019
u_regfile.g_bank[1].g_entry[14].entry_value,u_regfile,32,1,6.2,3.0,0.091,2.84,0.56,0.022
u_regfile.g_bank[3].g_entry[12].entry_value,u_regfile,32,1,6.2,2.9,0.091,2.84,0.56,0.025
u_regfile.g_bank[3].g_entry[2].entry_value,u_regfile,32,1,6.2,3.0,0.091,2.84,0.56,0.026
u_regfile.g_bank[1].g_entry[7].entry_value,u_regfile,32,1,6.2,3.0,0.091,2.84,0.56,0.022
u_regfile.g_bank[1].g_entry[1].entry_value,u_regfile,32,1,6.2,3.1,0.091,2.84,0.56,0.025
u_regfile.g_bank[2].g_entry[3].entry_value,u_regfile,32,1,6.2,3.3,0.091,2.83,0.56,0.018
u_regfile.g_bank[0].g_entry[2].entry_value,u_regfile,32,1,6.2,3.1,0.091,2.83,0.56,0.017
u_regfile.g_bank[0].g_entry[10].entry_value,u_regfile,32,1,6.2,3.1,0.091,2.83,0.56,0.100
u_regfile.g_bank[0].g_entry[15].entry_value,u_regfile,32,1,6.2,3.1,0.091,2.83,0.56,0.024
u_regfile.g_bank[0].g_entry[14].entry_value,u_regfile,32,1,6.2,3.1,0.091,2.83,0.56,0.017
u_regfile.g_bank[2].g_entry[7].entry_value,u_regfile,32,1,6.2,3.3,0.091,2.83,0.56,0.018
u_regfile.g_bank[2].g_entry[15].entry_value,u_regfile,32,1,6.2,3.2,0.091,2.83,0.56,0.019
u_regfile.g_bank[0].g_entry[6].entry_value,u_regfile,32,1,6.2,3.1,0.091,2.83,0.56,0.018
u_regfile.g_bank[0].g_entry[4].entry_value,u_regfile,32,1,6.2,2.9,0.091,2.83,0.56,0.017
u_regfile.g_bank[2].g_entry[11].entry_value,u_regfile,32,1,6.2,3.3,0.091,2.83,0.56,0.019
u_regfile.g_bank[2].g_entry[14].entry_value,u_regfile,32,1,6.2,3.0,0.091,2.83,0.56,0.018
u_regfile.g_bank[1].g_entry[8].entry_value,u_regfile,32,1,6.2,2.9,0.091,2.83,0.56,0.019
u_regfile.g_bank[0].g_entry[5].entry_value,u_regfile,32,1,6.2,3.0,0.090,2.83,0.56,0.018
u_regfile.g_bank[0].g_entry[1].entry_value,u_regfile,32,1,6.2,3.0,0.090,2.83,0.56,0.017
u_regfile.g_bank[1].g_entry[9].entry_value,u_regfile,32,1,6.2,3.1,0.090,2.83,0.56,0.020
u_regfile.g_bank[2].g_entry[10].entry_value,u_regfile,32,1,6.2,3.0,0.090,2.82,0.56,0.096
u_regfile.g_bank[2].g_entry[5].entry_value,u_regfile,32,1,6.2,3.2,0.090,2.82,0.56,0.018
u_regfile.g_bank[2].g_entry[13].entry_value,u_regfile,32,1,6.2,3.1,0.090,2.82,0.56,0.022
u_regfile.g_bank[1].g_entry[0].entry_value,u_regfile,32,1,6.2,2.9,0.090,2.82,0.56,0.344
u_regfile.g_bank[1].g_entry[2].entry_value,u_regfile,32,1,6.2,2.9,0.090,2.82,0.56,0.017
u_regfile.g_bank[1].g_entry[6].entry_value,u_regfile,32,1,6.2,3.0,0.090,2.82,0.56,0.018
u_regfile.g_bank[2].g_entry[12].entry_value,u_regfile,32,1,6.2,2.8,0.090,2.82,0.56,0.018
u_regfile.g_bank[0].g_entry[8].entry_value,u_regfile,32,1,6.2,2.8,0.090,2.82,0.56,0.020
u_regfile.g_bank[1].g_entry[10].entry_value,u_regfile,32,1,6.2,2.9,0.090,2.82,0.56,0.072
u_regfile.g_bank[2].g_entry[9].entry_value,u_regfile,32,1,6.2,3.0,0.090,2.82,0.56,0.018
u_regfile.g_bank[2].g_entry[0].entry_value,u_regfile,32,1,6.2,2.9,0.090,2.81,0.56,0.290
u_coefficient.g_generator[2].u_cossin.product_direct,u_coefficient,15,1,79.2,23.3,0.089,5.97,0.26,0.000
u_coefficient.g_generator[2].u_cossin.lookup_mirror,u_coefficient,15,1,79.2,22.0,0.089,5.96,0.26,0.058
u_coefficient.g_generator[2].u_cossin.product_mirror,u_coefficient,15,1,79.2,22.0,0.088,5.90,0.26,0.000
u_sequencer.load_entry,u_sequencer,12,0,100.0,31.2,0.087,7.24,0.21,0.000
u_coefficient.g_generator[0].u_cossin.sine,u_coefficient,16,1,79.2,9.4,0.080,5.02,0.28,0.017
u_address.write_select,u_address,8,0,100.0,63.3,0.080,10.02,0.14,0.002
u_sequencer.load_element,u_sequencer,10,0,100.0,37.0,0.080,7.98,0.18,0.008
u_coefficient.g_generator[0].u_cossin.lookup_mirror,u_coefficient,15,1,79.2,9.1,0.078,5.22,0.26,0.051
u_coefficient.g_generator[0].u_cossin.cosine,u_coefficient,16,1,79.2,9.0,0.077,4.80,0.28,0.023
u_coefficient.g_generator[0].u_cossin.lookup_direct,u_coefficient,15,1,79.2,9.6,0.076,5.07,0.26,0.065
u_sequencer.running,u_sequencer,16,0,100.0,0.3,0.076,4.73,0.28,0.009
u_sequencer.waiting,u_sequencer,16,0,100.0,0.3,0.075,4.70,0.28,0.003
u_coefficient.g_generator[0].u_cossin.product_direct,u_coefficient,15,1,79.2,9.6,0.074,4.95,0.26,0.000
load_return_entry_port,u_regfile,12,0,100.0,12.8,0.073,6.10,0.21,0.019
u_coefficient.g_generator[0].u_cossin.product_mirror,u_coefficient,15,1,79.2,9.1,0.071,4.76,0.26,0.000
u_coefficient.g_generator[1].u_cossin.lookup_step,u_coefficient,14,1,79.2,3.5,0.068,4.86,0.25,0.003
u_coefficient.g_generator[3].u_cossin.lookup_step,u_coefficient,14,1,79.2,3.6,0.068,4.84,0.25,0.004
u_sequencer.store_element,u_sequencer,10,0,100.0,21.8,0.067,6.67,0.18,0.006
u_coefficient.g_generator[0].u_cossin.lookup_step,u_coefficient,14,1,79.2,3.6,0.066,4.72,0.25,0.002
u_coefficient.g_generator[2].u_cossin.lookup_step,u_coefficient,14,1,79.2,3.5,0.065,4.65,0.25,0.003
u_coefficient.g_generator[1].u_cossin.product_direct_step,u_coefficient,9,1,79.2,3.2,0.046,5.14,0.16,0.100
u_coefficient.g_generator[2].u_cossin.product_mirror_step,u_coefficient,9,1,79.2,3.2,0.045,4.97,0.16,0.075
u_coefficient.g_generator[2].u_cossin.product_direct_step,u_coefficient,9,1,79.2,3.3,0.045,4.96,0.16,0.082
u_sequencer.frame,u_sequencer,6,0,100.0,32.6,0.044,7.27,0.11,0.005
u_coefficient.g_generator[0].u_cossin.product_direct_step,u_coefficient,9,1,79.2,3.5,0.043,4.73,0.16,0.055
u_coefficient.g_generator[3].u_cossin.product_mirror_step,u_coefficient,9,1,79.2,3.3,0.042,4.72,0.16,0.113
u_coefficient.g_generator[3].u_cossin.product_direct_step,u_coefficient,9,1,79.2,3.3,0.042,4.69,0.16,0.104
u_coefficient.g_generator[0].u_cossin.product_mirror_step,u_coefficient,9,1,79.2,3.2,0.042,4.67,0.16,0.049
u_coefficient.g_generator[1].u_cossin.product_mirror_step,u_coefficient,9,1,79.2,3.3,0.042,4.66,0.16,0.112
u_sequencer.slot_job,u_sequencer,8,0,100.0,2.3,0.039,4.85,0.14,0.001
u_sequencer.queue_head,u_sequencer,8,0,100.0,0.6,0.037,4.62,0.14,0.008
job_port,u_sequencer,8,0,100.0,0.6,0.037,4.56,0.14,0.018
u_sequencer.queue_tail,u_sequencer,8,0,100.0,0.6,0.036,4.53,0.14,0.010
u_sequencer.store_step,u_sequencer,5,0,100.0,22.8,0.036,7.13,0.09,0.006
u_sequencer.load_count,u_sequencer,4,0,100.0,46.2,0.034,8.61,0.07,0.000
u_coefficient.bypass,u_coefficient,4,0,100.0,25.9,0.030,7.59,0.07,0.000
u_butterfly.valid_delay,u_butterfly,5,0,100.0,0.7,0.030,5.93,0.09,0.000
u_sequencer.stage,u_sequencer,6,0,100.0,2.7,0.030,4.94,0.11,0.001
u_coefficient.zero,u_coefficient,4,1,79.2,25.9,0.026,6.57,0.07,0.004
u_coefficient.zero_delayed,u_coefficient,4,0,100.0,25.9,0.026,6.51,0.07,0.000
u_phase_buffer.g_set[0].g_word[2].word_value,u_phase_buffer,64,1,0.4,0.2,0.026,0.40,1.13,0.010
u_phase_buffer.g_set[0].g_word[3].word_value,u_phase_buffer,64,1,0.4,0.2,0.025,0.40,1.13,0.005
u_phase_buffer.g_set[1].g_word[1].word_value,u_phase_buffer,64,1,0.4,0.2,0.025,0.39,1.13,0.036
u_phase_buffer.g_set[0].g_word[5].word_value,u_phase_buffer,64,1,0.4,0.2,0.025,0.39,1.13,0.026
u_phase_buffer.g_set[1].g_word[4].word_value,u_phase_buffer,64,1,0.4,0.2,0.025,0.39,1.13,0.036
u_phase_buffer.g_set[0].g_word[6].word_value,u_phase_buffer,64,1,0.4,0.2,0.025,0.39,1.13,0.006
u_coefficient.zero_late,u_coefficient,4,0,100.0,25.9,0.025,6.27,0.07,0.000
u_phase_buffer.g_set[1].g_word[0].word_value,u_phase_buffer,64,1,0.4,0.2,0.025,0.39,1.13,0.027
u_phase_buffer.g_set[1].g_word[5].word_value,u_phase_buffer,64,1,0.4,0.2,0.025,0.39,1.13,0.021
u_phase_buffer.g_set[1].g_word[6].word_value,u_phase_buffer,64,1,0.4,0.2,0.025,0.38,1.13,0.005
u_phase_buffer.g_set[0].g_word[1].word_value,u_phase_buffer,64,1,0.4,0.2,0.024,0.38,1.13,0.013
u_phase_buffer.g_set[0].g_word[4].word_value,u_phase_buffer,64,1,0.4,0.2,0.024,0.38,1.13,0.001
u_phase_buffer.g_set[0].g_word[7].word_value,u_phase_buffer,64,1,0.4,0.2,0.024,0.38,1.13,0.000
u_phase_buffer.g_set[1].g_word[2].word_value,u_phase_buffer,64,1,0.4,0.2,0.024,0.38,1.13,0.000
u_phase_buffer.g_set[1].g_word[7].word_value,u_phase_buffer,64,1,0.4,0.2,0.024,0.38,1.13,0.005
u_phase_buffer.g_set[1].g_word[3].word_value,u_phase_buffer,64,1,0.4,0.2,0.024,0.38,1.13,0.000
u_phase_buffer.g_set[0].g_word[0].word_value,u_phase_buffer,64,1,0.4,0.2,0.024,0.38,1.13,0.032
u_sequencer.phase_row,u_sequencer,5,0,100.0,0.3,0.024,4.79,0.09,0.000
u_sequencer.phase_word,u_sequencer,3,0,100.0,3.8,0.017,5.83,0.05,0.006
u_sequencer.slot_stage,u_sequencer,3,0,100.0,4.9,0.015,5.02,0.05,0.000
u_coefficient.g_generator[3].u_cossin.product_quadrant,u_coefficient,2,1,79.2,26.5,0.015,7.34,0.04,0.000
u_coefficient.g_generator[2].u_cossin.product_quadrant,u_coefficient,2,1,79.2,29.4,0.014,6.84,0.04,0.000
u_coefficient.g_generator[2].u_cossin.lookup_quadrant,u_coefficient,2,1,79.2,29.4,0.013,6.45,0.04,0.000
u_coefficient.g_generator[3].u_cossin.lookup_quadrant,u_coefficient,2,1,79.2,26.5,0.013,6.36,0.04,0.000
u_coefficient.g_generator[1].u_cossin.lookup_quadrant,u_coefficient,2,1,79.2,20.1,0.012,6.03,0.04,0.000
u_sequencer.load_valid,u_sequencer,2,0,100.0,4.9,0.012,5.99,0.04,0.000
u_sequencer.job_ready,u_sequencer,1,0,100.0,50.0,0.012,11.78,0.02,0.004
u_sequencer.pending,u_sequencer,2,0,100.0,2.5,0.011,5.49,0.04,0.000
u_sequencer.phase_count,u_sequencer,2,0,100.0,0.8,0.011,5.39,0.04,0.000
u_coefficient.g_generator[1].u_cossin.product_quadrant,u_coefficient,2,1,79.2,20.1,0.011,5.28,0.04,0.000
u_sequencer.store_valid,u_sequencer,2,0,100.0,4.9,0.011,5.25,0.04,0.000
load_return_valid_port,u_regfile,2,0,100.0,4.9,0.010,5.08,0.04,0.007
u_sequencer.queue_count,u_sequencer,2,0,100.0,2.9,0.010,4.81,0.04,0.000
u_coefficient.g_generator[0].u_cossin.product_quadrant,u_coefficient,2,1,79.2,5.6,0.009,4.67,0.04,0.000
u_sequencer.busy,u_sequencer,2,0,100.0,2.5,0.009,4.56,0.04,0.001
u_coefficient.g_generator[0].u_cossin.lookup_quadrant,u_coefficient,2,1,79.2,5.6,0.009,4.50,0.04,0.000
u_butterfly.g_multiply[3].u_cmul.product_bypass,u_butterfly,1,1,79.2,33.0,0.008,7.90,0.02,0.000
u_sequencer.job_done,u_sequencer,1,0,100.0,4.9,0.008,7.53,0.02,0.000
u_butterfly.g_multiply[2].u_cmul.product_bypass,u_butterfly,1,1,79.2,33.0,0.007,7.16,0.02,0.000
u_butterfly.g_multiply[2].u_cmul.product_valid,u_butterfly,1,0,100.0,0.7,0.006,6.12,0.02,0.000
u_butterfly.g_multiply[3].u_cmul.product_valid,u_butterfly,1,0,100.0,0.7,0.006,6.12,0.02,0.000
u_butterfly.g_multiply[1].u_cmul.product_bypass,u_butterfly,1,1,79.2,33.0,0.006,6.12,0.02,0.000
u_sequencer.load_active,u_sequencer,1,0,100.0,4.9,0.006,6.05,0.02,0.000
u_address.radix2,u_address,1,0,100.0,6.7,0.006,5.98,0.02,0.000
u_address.halve,u_address,1,0,100.0,1.9,0.006,5.88,0.02,0.000
u_coefficient.g_generator[3].u_cossin.lookup_valid,u_coefficient,1,0,100.0,0.7,0.006,5.87,0.02,0.000
u_coefficient.g_generator[3].u_cossin.product_valid,u_coefficient,1,0,100.0,0.7,0.006,5.85,0.02,0.000
u_coefficient.g_generator[2].u_cossin.lookup_valid,u_coefficient,1,0,100.0,0.7,0.006,5.83,0.02,0.000
u_butterfly.g_multiply[0].u_cmul.product_valid,u_butterfly,1,0,100.0,0.7,0.006,5.80,0.02,0.000
u_coefficient.g_generator[1].u_cossin.lookup_valid,u_coefficient,1,0,100.0,0.7,0.006,5.79,0.02,0.000
job_start_port,u_sequencer,1,0,100.0,4.7,0.006,5.78,0.02,0.000
rst_n_port,u_sequencer,1,0,100.0,0.0,0.006,5.68,0.02,0.000
u_sequencer.phase_request,u_sequencer,1,0,100.0,1.6,0.006,5.66,0.02,0.000
u_coefficient.g_generator[0].u_cossin.product_valid,u_coefficient,1,0,100.0,0.7,0.006,5.65,0.02,0.000
u_sequencer.slot_active,u_sequencer,1,0,100.0,0.7,0.006,5.62,0.02,0.000
u_sequencer.store_set,u_sequencer,1,0,100.0,2.5,0.006,5.56,0.02,0.000
u_sequencer.phase_first,u_sequencer,1,0,100.0,0.8,0.006,5.51,0.02,0.000
phase_return_valid_port,u_phase_buffer,1,0,100.0,1.6,0.005,5.39,0.02,0.000
u_coefficient.g_generator[2].u_cossin.product_valid,u_coefficient,1,0,100.0,0.7,0.005,5.32,0.02,0.000
u_coefficient.g_generator[1].u_cossin.product_valid,u_coefficient,1,0,100.0,0.7,0.005,5.29,0.02,0.000
u_butterfly.partial_halve,u_butterfly,1,1,79.2,1.8,0.005,5.17,0.02,0.000
u_sequencer.slot_set,u_sequencer,1,0,100.0,12.5,0.005,5.06,0.02,0.000
u_coefficient.g_generator[0].u_cossin.lookup_valid,u_coefficient,1,0,100.0,0.7,0.005,5.06,0.02,0.000
u_coefficient.phase_valid,u_coefficient,1,0,100.0,0.7,0.005,4.92,0.02,0.000
u_butterfly.partial_radix2,u_butterfly,1,1,79.2,6.6,0.005,4.92,0.02,0.000
u_address.valid,u_address,1,0,100.0,0.7,0.005,4.83,0.02,0.000
u_butterfly.g_multiply[1].u_cmul.product_valid,u_butterfly,1,0,100.0,0.7,0.005,4.82,0.02,0.000
u_sequencer.phase_second,u_sequencer,1,0,100.0,0.8,0.005,4.78,0.02,0.000
u_sequencer.next_set,u_sequencer,1,0,100.0,2.5,0.005,4.65,0.02,0.000
u_butterfly.operand_inverse,u_butterfly,1,1,79.2,2.5,0.005,4.55,0.02,0.000
u_butterfly.partial_inverse,u_butterfly,1,1,79.2,2.5,0.005,4.53,0.02,0.000
u_sequencer.load_set,u_sequencer,1,0,100.0,2.5,0.005,4.51,0.02,0.000
u_address.inverse,u_address,1,0,100.0,2.5,0.004,4.39,0.02,0.000
u_butterfly.operand_radix2,u_butterfly,1,1,79.2,6.6,0.004,4.04,0.02,0.000
u_butterfly.g_multiply[0].u_cmul.product_bypass,u_butterfly,1,1,79.2,4.7,0.004,4.01,0.02,0.000
u_butterfly.operand_halve,u_butterfly,1,1,79.2,1.8,0.004,3.64,0.02,0.000
