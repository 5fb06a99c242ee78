include = "signoff/ifm_top.limits.toml"
design = "designs/ifm_top.json"
patience = 4

# The flow's build folder, for a build elsewhere: signoff run ... -D build=FOLDER
[vars]
build = "build"

[files]
synth = "$build/ifm_top/1_synth.v"
odb = "$build/ifm_top/6_final.odb"
gds = "$build/ifm_top/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/ifm_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ifm_top.shift.sdc"]

# The deskew runs beyond the twelve that the design's bench may list: the same top-level
# testbench, so they count for mutants and coverage, but not at a release.
[[extra_bench]]
top = "ifm_tb"
files = ["model/ifm_model.sv", "tb/ifm_stimulus.sv", "tb/ifm_checker.sv", "tb/ifm_tb.sv"]
plusargs = ["+test=skew_range +seed=1", "+test=quiet_lane +seed=1", "+test=stale_mark +seed=1", "+test=unused_late +seed=1",
  "+test=rejoin +seed=1", "+test=gap_join +seed=1", "+test=late_slice +seed=1 +late_lane=6 +late_slice=2",
  "+test=map_retain +seed=1", "+test=withdraw_stall +seed=1", "+test=first_unused +seed=1 +switch_ahead=6",
  "+test=late_slice +seed=1 +late_lane=0 +late_slice=2", "+test=late_slice +seed=1 +late_lane=1 +late_slice=2",
  "+test=withdraw_stall +seed=1 +start_lane=3", "+test=first_stall +seed=1", "+test=first_stall_zero +seed=1",
  "+test=first_marked +seed=1 +commit_at=0"]

[[macro]]
name = "ifm_lane"
lef = "$build/ifm_lane/ifm_lane.lef"
gds = "$build/ifm_lane/6_final.gds"
lib = { slow = "$build/ifm_lane/ifm_lane_slow.lib", typical = "$build/ifm_lane/ifm_lane_typical.lib", fast = "$build/ifm_lane/ifm_lane_fast.lib" }
report = "$build/signoff/ifm_lane/report.json"

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/models/fakeregfile_128x64.sv"]

[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
to = ["u_core_reset.stage"]
modes = ["func"]
reason = "asynchronous at the pin, synchronised by sync_reset in core_clk (specification, Resets and modes)"

[[crossing]]
scheme = "reset"
from = ["ring_rst_n"]
to = ["u_ring_reset.stage"]
modes = ["func"]
reason = "asynchronous at the pin, synchronised by sync_reset in ring_clk (specification, Resets and modes)"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring.u_config_snapshot.acknowledge", "u_ring.u_config_snapshot.change_mark", "u_ring.u_config_snapshot.loaded", "u_ring.u_config_snapshot.request", "u_ring.u_status_snapshot.acknowledge", "u_ring.u_status_snapshot.request"]
reason = "request, acknowledge, change mark and loaded flag of the snapshot handshakes, each a level through a two-stage sync_bit (specification, Register ring)"

[[crossing]]
scheme = "qualified"
from = ["u_ring.u_config_snapshot.hold"]
to = ["u_ring.u_config_snapshot.snapshot"]
reason = "the configuration hold register stays stable from the acknowledge until the request drops, and the core loads it on the synchronised acknowledge (specification, Register ring)"

[[crossing]]
scheme = "qualified"
from = ["u_ring.u_status_snapshot.hold"]
to = ["u_ring.u_status_snapshot.snapshot"]
reason = "the status hold register stays stable from the acknowledge until the request drops, and the ring loads it on the synchronised acknowledge (specification, Register ring)"

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_out[32]", "scan_out[33]", "scan_out[34]", "scan_out[35]"]
stage = "layout"
reason = "scan flops are swapped in before global placement and the top's four chains stitched by location after it, 32 and 33 on core_clk and 34 and 35 on ring_clk"

[[timing.port]]
name = ["scan_*"]
modes = ["shift"]
input_ns = [0.0, 1.8]
output_ns = [0.0, 1.8]
[[timing.port]]
name = ["scan_in[34]", "scan_in[35]", "scan_out[34]", "scan_out[35]"]
modes = ["func"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
[[timing.port]]
name = ["scan_*"]
modes = ["func"]
input_ns = [0.0, 0.3]
output_ns = [0.0, 0.3]
[[timing.port]]
name = ["ring_*", "status_*"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
[[timing.port]]
name = ["host_*"]
input_ns = [0.0, 0.425]
[[timing.port]]
name = ["opt_*"]
output_ns = [0.0, 0.380]
[[timing.port]]
name = ["*"]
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
committed = "views/ifm_top.lef"
built = "$build/handoff/ifm_top/ifm_top.lef"

[[rebuilt]]
committed = "views/ifm_top_*.lib"
built = "$build/handoff/ifm_top/ifm_top_*.lib"
