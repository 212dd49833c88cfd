{
 "top": "subcarrier_partition",
 "files": [
  "rtl/lib/clock_gate.v",
  "rtl/lib/symbol_buffer_ram.v",
  "rtl/partition/symbol_buffer.v",
  "rtl/partition/correction_table.v",
  "rtl/partition/rotator.v",
  "rtl/partition/slip_window.v",
  "rtl/partition/phase_tracker.v",
  "rtl/partition/subcarrier_partition.v"
 ],
 "inc": [],
 "defines": [
  "KANTELE_COUNT_STAGE"
 ],
 "clocks": [
  {
   "port": "clk",
   "period_ns": 0.889,
   "target_ns": 0.889
  }
 ],
 "reset": {
  "port": "rst_n",
  "active": "low",
  "sync": true
 },
 "bench": {
  "top": "kantele_csd_tb",
  "files": [
   "rtl/lib/synchronizer.v",
   "rtl/lib/reset_sync.v",
   "rtl/top/cordic_atan.v",
   "rtl/top/common_phase.v",
   "rtl/top/slip_vote.v",
   "rtl/top/apb_bridge.v",
   "rtl/top/csr.v",
   "rtl/top/monitor_if.v",
   "views/thermal_monitor_model.v",
   "rtl/top/kantele_csd.v",
   "tb/kantele_csd_tb.sv"
  ],
  "inc": [],
  "data": [
   "tests/cases"
  ],
  "seconds": 40,
  "instance": "dut.partition_0",
  "plusargs": [
   "+case=workload +then=turn_fast",
   "+case=slip90 +then=turn_jump,turn_pair,step_pair",
   "+case=slip90_w16 +then=turn_flag_low",
   "+case=slip180",
   "+case=bubbles +then=turn_start",
   "+case=offsets +then=offsets_cancel,offsets_spread,offsets_45,offsets_cancel_x",
   "+case=table_full +then=flag_recover,flag_zero,flag_zero_y,reset_common,flag_drift,fade",
   "+case=noise_start +then=common_turn",
   "+case=vote_split +then=split_four,split_four_high,cordic_edge,cordic_threshold",
   "+test=resets +case=slip90",
   "+test=apb +case=bubbles",
   "+test=disable +case=deep_start +after=held_start"
  ],
  "timescale": "1ns/1ps"
 },
 "spec": "doc/specification.rst",
 "model": "model/kantele_model.py",
 "macros": [
  "fakeregfile_128x64"
 ],
 "platform": "asap7",
 "flow": {
  "config": "flow/settings.mk",
  "sdc": [
   "flow/sdc/subcarrier_partition.func.sdc"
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
