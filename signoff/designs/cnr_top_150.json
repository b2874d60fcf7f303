{
  "top": "cnr_top",
  "files": [
    "rtl/common/cnr_pkg.sv",
    "rtl/engine/cnr_engine_pkg.sv",
    "rtl/top/cnr_job_pkg.sv",
    "rtl/common/cnr_clock_gate.sv",
    "rtl/common/cnr_cmul.sv",
    "rtl/common/cnr_cossin.sv",
    "rtl/common/cnr_sine_table.sv",
    "rtl/engine/cnr_address.sv",
    "rtl/engine/cnr_butterfly.sv",
    "rtl/engine/cnr_coefficient.sv",
    "rtl/engine/cnr_engine.sv",
    "rtl/engine/cnr_phase_buffer.sv",
    "rtl/engine/cnr_regfile.sv",
    "rtl/engine/cnr_sequencer.sv",
    "rtl/top/cnr_bank.sv",
    "rtl/top/cnr_bank_switch.sv",
    "rtl/top/cnr_dechirp.sv",
    "rtl/top/cnr_input_port.sv",
    "rtl/top/cnr_input_ring.sv",
    "rtl/top/cnr_output_unit.sv",
    "rtl/top/cnr_phase_ram.sv",
    "rtl/top/cnr_phase_table.sv",
    "rtl/top/cnr_reset_pipeline.sv",
    "rtl/top/cnr_scheduler.sv",
    "rtl/top/cnr_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 6.666,
      "target_ns": 6.666
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "cnr_tb",
    "files": [
      "tb/cnr_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 6,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=stall",
      "+test=tone",
      "+test=table",
      "+test=config",
      "+test=reset",
      "+test=reset_min +verilator+rand+reset+2",
      "+test=rate",
      "+test=reset_sweep",
      "+test=reset_phase",
      "+test=power_up +verilator+rand+reset+2",
      "+test=reset +verilator+rand+reset+2 +cases=tests/cases/table_state"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/cnr_model.py",
  "macros": [
    "RM_IHPSG13_2P_512x32_c2_bm_bist",
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "cnr_engine"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/cnr_top.sdc"
    ]
  },
  "goal": {
    "figure": "bench_block_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
