{
  "top": "sarissa",
  "files": [
    "rtl/clock_gate.v",
    "rtl/sync_cell.v",
    "rtl/reset_sync.v",
    "rtl/sram_256x32.v",
    "rtl/sram_128x64.v",
    "rtl/sram_256x64.v",
    "rtl/node_table.v",
    "rtl/legality_unit.v",
    "rtl/node_walker.v",
    "rtl/cost_lane.v",
    "rtl/cost_banks.v",
    "rtl/decision_core.v",
    "rtl/staging_fifo.v",
    "rtl/record_ingress.v",
    "rtl/chroma_rollback.v",
    "rtl/output_stage.v",
    "rtl/output_writer.v",
    "rtl/revision_tie.v",
    "rtl/reg_block.v",
    "rtl/config_sync.v",
    "rtl/sarissa.v"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 0.833, "target_ns": 0.833},
    {"port": "reg_clk", "period_ns": 10.0, "target_ns": 10.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "reg_rst_n", "active": "low", "sync": false}],
  "bench": {
    "top": "sarissa_tb",
    "files": ["tb/sarissa_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload +case=workload +period_ns=0.833 +expected_id=53504002",
      "+test=random +case=random1 +seed=1 +period_ns=0.833 +expected_id=53504002",
      "+test=random +case=random2 +seed=2 +period_ns=0.833 +expected_id=53504002",
      "+test=random +case=random3 +seed=3 +period_ns=0.833 +expected_id=53504002",
      "+test=edges +case=edges +period_ns=0.833 +expected_id=53504002",
      "+test=shapes +case=shapes +period_ns=0.833 +expected_id=53504002",
      "+test=regs +case=regs +error_count_cycles=5 +period_ns=0.833 +expected_id=53504002",
      "+test=clk_reset +case=resets +period_ns=0.833 +expected_id=53504002",
      "+test=reg_reset +case=reprogram +period_ns=0.833 +expected_id=53504002",
      "+test=held_reset +case=resets +period_ns=0.833 +expected_id=53504002",
      "+test=chroma_hold +case=resets +period_ns=0.833 +expected_id=53504002",
      "+test=idle +period_ns=0.833 +expected_id=53504002"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/reference.py",
  "macros": ["fakeram7_256x32", "fakeram7_128x64", "fakeram_256x64"],
  "platform": "asap7",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/func.sdc"]},
  "goal": {"figure": "ctu_lane_cycles", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
