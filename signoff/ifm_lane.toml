include = "signoff/ifm_lane.limits.toml"
design = "designs/ifm_lane.json"

# The flow's build folder, for a build elsewhere: signoff run ... -D build=FOLDER
[vars]
build = "build"

[files]
synth = "$build/ifm_lane/1_synth.v"
odb = "$build/ifm_lane/6_final.odb"
gds = "$build/ifm_lane/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/ifm_lane.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ifm_lane.shift.sdc"]

# The deskew runs of the top-level testbench beyond the twelve that a bench may list; they
# count for mutants and coverage, but not at a release.
[[extra_bench]]
top = "ifm_tb"
files = ["rtl/sync_bit.sv", "rtl/sync_reset.sv", "rtl/deskew_ctrl.sv", "rtl/event_counter.sv", "rtl/ring_pipeline.sv",
  "rtl/global_node.sv", "rtl/lane_map_node.sv", "rtl/lane_node.sv", "rtl/config_snapshot.sv", "rtl/status_snapshot.sv",
  "rtl/reg_ring.sv", "rtl/lane_map.sv", "rtl/xbar.sv", "rtl/ifm_top.sv", "model/ifm_model.sv", "tb/ifm_stimulus.sv",
  "tb/ifm_checker.sv", "tb/ifm_tb.sv"]
plusargs = ["+test=skew_range +seed=1", "+test=quiet_lane +seed=1", "+test=stale_mark +seed=1", "+test=unused_late +seed=1",
  "+test=rejoin +seed=1", "+test=gap_join +seed=1", "+test=late_slice +seed=1 +late_lane=6 +late_slice=2",
  "+test=map_retain +seed=1", "+test=withdraw_stall +seed=1", "+test=first_unused +seed=1 +switch_ahead=6",
  "+test=late_slice +seed=1 +late_lane=0 +late_slice=2", "+test=late_slice +seed=1 +late_lane=1 +late_slice=2",
  "+test=withdraw_stall +seed=1 +start_lane=3", "+test=first_stall +seed=1", "+test=first_stall_zero +seed=1",
  "+test=first_marked +seed=1 +commit_at=0"]

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/models/fakeregfile_128x64.sv"]

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and the four chains stitched by location after placement"

[[timing.port]]
name = ["host_valid"]
input_ns = [0.040, 0.680]
[[timing.port]]
name = ["host_data*"]
input_ns = [0.040, 0.780]
[[timing.port]]
name = ["opt_*"]
output_ns = [0.0, 0.760]
[[timing.port]]
name = ["xbar_out_*"]
output_ns = [0.0, 0.760]
[[timing.port]]
name = ["core_rst_n"]
input_ns = [0.0, 0.350]
[[timing.port]]
name = ["cfg_*"]
input_ns = [0.040, 0.500]
[[timing.port]]
name = ["xbar_in_*"]
input_ns = [0.0, 0.400]
[[timing.port]]
name = ["dsk_wr_valid", "dsk_am_mark", "dsk_mark_epoch", "dsk_candidate"]
output_ns = [0.0, 0.600]
[[timing.port]]
name = ["scan_*"]
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
[[timing.port]]
name = ["*"]
input_ns = [0.0, 0.500]
output_ns = [0.0, 0.500]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 3

[[corner]]
name = "SS"
extra_lib = ["$FLOW_HOME/platforms/asap7/lib/NLDM/asap7sc7p5t_INVBUF_LVT_SS_nldm_220122.lib.gz"]
[[corner]]
name = "TT"
extra_lib = ["$FLOW_HOME/platforms/asap7/lib/NLDM/asap7sc7p5t_INVBUF_LVT_TT_nldm_220122.lib.gz"]
[[corner]]
name = "FF"
extra_lib = ["$FLOW_HOME/platforms/asap7/lib/NLDM/asap7sc7p5t_INVBUF_LVT_FF_nldm_220122.lib.gz"]

# HAND-OFF VIEWS
# Committed generated files, equal to those that make handoff writes from the final layout.
[[rebuilt]]
committed = "views/ifm_lane.lef"
built = "$build/handoff/ifm_lane/ifm_lane.lef"

[[rebuilt]]
committed = "views/ifm_lane_*.lib"
built = "$build/handoff/ifm_lane/ifm_lane_*.lib"
