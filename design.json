{
  "top": "kelibia_det",
  "files": [
    "rtl/kd_clock_gate.sv",
    "rtl/kd_clock_node.sv",
    "rtl/kd_sync.sv",
    "rtl/kd_regfile_128x64.sv",
    "rtl/kd_regfile_64x64.sv",
    "rtl/kd_ram_128x64.sv",
    "rtl/kd_clocks.sv",
    "rtl/kd_input.sv",
    "rtl/kd_align.sv",
    "rtl/kd_delay.sv",
    "rtl/kd_joint.sv",
    "rtl/kd_pattern.sv",
    "rtl/kd_bank.sv",
    "rtl/kd_pairing.sv",
    "rtl/kd_trellis.sv",
    "rtl/kd_output.sv",
    "rtl/kd_hold.sv",
    "rtl/kd_stats.sv",
    "rtl/kd_params.sv",
    "rtl/kd_command.sv",
    "rtl/kelibia_det.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "ck_in",
      "period_ns": 0.679,
      "target_ns": 0.679
    }
  ],
  "reset": {
    "port": "rst_ck_in_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_ck_div2_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_ck_div4_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "kelibia_det_tb",
    "files": [
      "tb/models/ICGx2_ASAP7_75t_L.sv",
      "tb/kelibia_det_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=delays",
      "+test=sync_slots",
      "+test=commands +seed=1",
      "+test=collisions",
      "+test=reset_in",
      "+test=reset_div2",
      "+test=reset_div4",
      "+test=reset_all",
      "+test=div_sync",
      "+test=metrics",
      "+test=reset_stats"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/kd_model.py",
  "macros": [
    "fakeregfile_128x64",
    "fakeregfile_64x64",
    "fakeram7_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}