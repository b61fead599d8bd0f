{
  "top": "bar_group",
  "files": [
    "rtl/bar_group_pkg.sv",
    "rtl/clock_gate.sv",
    "rtl/mac_unit.sv",
    "rtl/state_bank.sv",
    "rtl/factor_store.sv",
    "rtl/drive_history.sv",
    "rtl/coupling_buffer.sv",
    "rtl/flux_accumulator.sv",
    "rtl/sweep_control.sv",
    "rtl/bar_group.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 13.333,
      "target_ns": 13.333
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "rotor_engine_tb",
    "files": [
      "rtl/multiply_pkg.sv",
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
      "rtl/rotor_engine.sv",
      "tb/host_port.sv",
      "tb/gate_driver.sv",
      "tb/rotor_engine_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "timescale": "1ns/1ps",
    "instance": "dut.u_bar_group0",
    "plusargs": [
      "+test=workload",
      "+test=reset_main",
      "+test=saturation",
      "+test=decay",
      "+test=vstep",
      "+test=angle63",
      "+test=factors",
      "+test=nu0",
      "+test=nl1",
      "+test=a0"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/rotor_model.py",
  "macros": [],
  "platform": "sky130hd",
  "flow": {
    "config": "flow/bar_group/config.mk",
    "sdc": [
      "constraints/bar_group_func.sdc"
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
