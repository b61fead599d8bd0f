{
  "top": "rotor_engine",
  "files": [
    "rtl/multiply_pkg.sv",
    "rtl/bar_group_pkg.sv",
    "rtl/clock_gate.sv",
    "rtl/mac_unit.sv",
    "rtl/state_bank.sv",
    "rtl/factor_store.sv",
    "rtl/drive_history.sv",
    "rtl/coupling_buffer.sv",
    "rtl/flux_accumulator.sv",
    "rtl/sweep_control.sv",
    "rtl/bar_group.sv",
    "rtl/reset_sync.sv",
    "rtl/sync_cell.sv",
    "rtl/gray_pointer.sv",
    "rtl/host_fifo.sv",
    "rtl/host_link.sv",
    "rtl/config_parser.sv",
    "rtl/step_sequencer.sv",
    "rtl/gate_interface.sv",
    "rtl/volt_seconds.sv",
    "rtl/table_ram.sv",
    "rtl/coupling_ram.sv",
    "rtl/coupling_interp.sv",
    "rtl/stator_model.sv",
    "rtl/mech_model.sv",
    "rtl/flux_sum.sv",
    "rtl/dac_output.sv",
    "rtl/rotor_engine.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 13.333,
      "target_ns": 13.333
    },
    {
      "port": "host_clk",
      "period_ns": 16.0,
      "target_ns": 16.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "host_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "rotor_engine_tb",
    "files": [
      "tb/host_port.sv",
      "tb/gate_driver.sv",
      "tb/rotor_engine_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=config",
      "+test=reset_main",
      "+test=reset_host",
      "+test=reset_min_phases +seed=7",
      "+test=packets_friction_start",
      "+test=stop_load_restart_windows",
      "+test=angle63_reverse_ladder_a0",
      "+test=overrun",
      "+test=saturation",
      "+test=decay",
      "+test=vstep"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/rotor_model.py",
  "macros": [
    "bar_group",
    "sky130_sram_2kbyte_1rw1r_32x512_8",
    "sky130_sram_1kbyte_1rw1r_32x256_8",
    "gate_capture"
  ],
  "platform": "sky130hd",
  "flow": {
    "config": "flow/rotor_engine/config.mk",
    "sdc": [
      "constraints/rotor_engine_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_step_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
