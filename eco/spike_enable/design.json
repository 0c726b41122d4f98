{
  "top": "pawnee_npe",
  "files": [
    "build/pawnee_npe_spike_enable/src/rtl/npe_pkg.sv",
    "build/pawnee_npe_spike_enable/src/rtl/npe_clock_gate.sv",
    "build/pawnee_npe_spike_enable/src/rtl/npe_sram_256x128.sv",
    "build/pawnee_npe_spike_enable/src/rtl/npe_sram_256x32.sv",
    "build/pawnee_npe_spike_enable/src/rtl/npe_multiplier.sv",
    "build/pawnee_npe_spike_enable/src/rtl/npe_slot_bank.sv",
    "build/pawnee_npe_spike_enable/src/rtl/npe_cmd_queue.sv",
    "build/pawnee_npe_spike_enable/src/rtl/npe_sweep_ctrl.sv",
    "build/pawnee_npe_spike_enable/src/rtl/npe_neuron_datapath.sv",
    "build/pawnee_npe_spike_enable/src/rtl/npe_spike_fifo.sv",
    "build/pawnee_npe_spike_enable/src/rtl/npe_partition.sv",
    "build/pawnee_npe_spike_enable/src/rtl/npe_sync.sv",
    "build/pawnee_npe_spike_enable/src/rtl/npe_reset_ctrl.sv",
    "build/pawnee_npe_spike_enable/src/rtl/npe_event_fifo.sv",
    "build/pawnee_npe_spike_enable/src/rtl/npe_spike_cdc_fifo.sv",
    "build/pawnee_npe_spike_enable/src/rtl/npe_decoder.sv",
    "build/pawnee_npe_spike_enable/src/rtl/npe_spine_stage.sv",
    "build/pawnee_npe_spike_enable/src/rtl/npe_spine.sv",
    "build/pawnee_npe_spike_enable/src/rtl/npe_spike_merge.sv",
    "build/pawnee_npe_spike_enable/src/rtl/npe_step_ctrl.sv",
    "build/pawnee_npe_spike_enable/src/rtl/pawnee_npe.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "clk_noc",
      "period_ns": 1.25,
      "target_ns": 1.25
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    "rst_noc_n"
  ],
  "bench": {
    "top": "pawnee_npe_tb",
    "files": [
      "build/pawnee_npe_spike_enable/src/tb/models/*.v",
      "build/pawnee_npe_spike_enable/src/model/npe_model_pkg.sv",
      "build/pawnee_npe_spike_enable/src/tb/pawnee_npe_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "plusargs": [
      "+test=workload +seed=1",
      "+test=rmw +seed=2",
      "+test=corners +seed=3",
      "+test=backlog +seed=4",
      "+test=volley +seed=5",
      "+test=spike_backpressure +seed=6",
      "+test=reset_core +seed=7",
      "+test=reset_noc +seed=8",
      "+test=reset_both +seed=9",
      "+test=random +seed=10",
      "+test=spike_enable +seed=11",
      "+test=reset_both +seed=12 +verilator+rand+reset+2 +verilator+seed+12"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "build/pawnee_npe_spike_enable/src/model/npe_model.py",
  "macros": [
    "npe_partition",
    "fakeram_256x128",
    "fakeram7_256x32"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/top.mk",
    "sdc": [
      "constraints/pawnee_npe.sdc"
    ]
  },
  "goal": null,
  "lineage": null
}