{
  "top": "pollux_pfe",
  "files": [
    "rtl/pfe_pkg.sv",
    "rtl/pfe_sram_256x128.sv",
    "rtl/pfe_sram_256x64.sv",
    "rtl/pfe_sram_64x256.sv",
    "rtl/pfe_clock_gate.sv",
    "rtl/pfe_sync.sv",
    "rtl/pfe_reset_sync.sv",
    "rtl/pfe_first_set.sv",
    "rtl/pfe_round_robin.sv",
    "rtl/pfe_fault_table.sv",
    "rtl/pfe_desc_queue.sv",
    "rtl/pfe_qp_state.sv",
    "rtl/pfe_resume.sv",
    "rtl/pfe_slot_table.sv",
    "rtl/pfe_rx_intake.sv",
    "rtl/pfe_hold_pair.sv",
    "rtl/pfe_hold_buffer.sv",
    "rtl/pfe_replay.sv",
    "rtl/pfe_reg_block.sv",
    "rtl/pfe_reg_port.sv",
    "rtl/pollux_pfe.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 0.909,
      "target_ns": 0.909
    },
    {
      "port": "clk_reg",
      "period_ns": 4.0,
      "target_ns": 4.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_reg_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "pollux_pfe_tb",
    "files": [
      "tb/pfe_ref_model.sv",
      "tb/pollux_pfe_tb.sv"
    ],
    "inc": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload +seed=1",
      "+test=coalesce +seed=2",
      "+test=qp_order+wrap_choice +seed=3",
      "+test=join_burst+walk_stall +seed=4",
      "+test=ack_race+stale_ack +seed=5",
      "+test=reg_reset+reset_access +seed=6",
      "+test=pair_conflict +seed=7",
      "+test=reset_phase +seed=8 +verilator+rand+reset+2 +verilator+seed+8",
      "+test=bad_response+write_stall +seed=9",
      "+test=late_packet +seed=10",
      "+test=full_table +seed=11",
      "+test=overlap_hold +seed=12"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "tb/pfe_ref_model.sv",
  "macros": [
    "fakeram_256x128",
    "fakeram_256x64",
    "fakeram7_64x256"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "cells",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
