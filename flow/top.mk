# TOP
TOP := $(BUILD)/ifm_top
TOP_STAMPS := $(TOP)/stamps
TOP_LOGS := $(TOP)/logs
TOP_JSON := designs/ifm_top.json
TOP_RTL ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("$(TOP_JSON)"))["files"]))' 2>/dev/null)
TOP_BENCH ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("$(TOP_JSON)"))["bench"]["files"]))' 2>/dev/null)
TOP_SDC ?= constraints/ifm_top.func.sdc
TOP_SDC_FILES := $(TOP_SDC) constraints/longlife.tcl /opt/signoff/sdc.tcl

# The partition's views. With TOP_PARTITION_TIMING = budgets the top times the
# partition's pins against the budgets in flow/top/partition_budgets.tcl; with
# views, by the partition's Liberty. Views are usable only once they come from a
# partition with its clock tree: one written from placement puts the whole
# ideal-clock latency of the view on its clock pin (run top-03).
TOP_PARTITION_TIMING ?= budgets
LANE_LEF ?= $(LANE)/ifm_lane.lef
LANE_LIB_SLOW ?= $(if $(filter views,$(TOP_PARTITION_TIMING)),$(LANE)/ifm_lane_slow.lib)
LANE_LIB_FAST ?= $(if $(filter views,$(TOP_PARTITION_TIMING)),$(LANE)/ifm_lane_fast.lib)
TOP_LANE_VIEWS := $(LANE_LEF) $(LANE_LIB_SLOW) $(LANE_LIB_FAST)

export TOP_DIR := flow/top
# The layout stages run at the thread counts of the recorded runs (top-30): the detailed router's
# result follows the count (runs top-20 and top-21 ended with different violations at 8 and 12
# threads). The ECO's routers have counts of their own below.
TOP_THREADS ?= 10
TOP_GROUTE_THREADS ?= 8
TOP_ROUTE_THREADS ?= 12
top_env = OUT_DIR=$(TOP) THREADS=$(TOP_THREADS) LANE_LEF=$(LANE_LEF) LANE_LIB_SLOW=$(LANE_LIB_SLOW) LANE_LIB_FAST=$(LANE_LIB_FAST)

# From the clock tree on, the top always reads the routed partition's views.
TREE_LIB_SLOW := $(LANE)/ifm_lane_slow.lib
TREE_LIB_FAST := $(LANE)/ifm_lane_fast.lib
TOP_TREE_VIEWS := $(LANE_LEF) $(TREE_LIB_SLOW) $(TREE_LIB_FAST)
top_tree_env = OUT_DIR=$(TOP) THREADS=$(TOP_THREADS) LANE_LEF=$(LANE_LEF) LANE_LIB_SLOW=$(TREE_LIB_SLOW) LANE_LIB_FAST=$(TREE_LIB_FAST)

# synthesis
TOP_SYNTH_VTS ?= LVT RVT
TOP_SYNTH_TARGET_PS ?= 600
export TOP_SYNTH_VTS TOP_SYNTH_TARGET_PS

# floorplan
TOP_ASPECT ?= 1.5
TOP_CHANNEL_LIMIT ?= 10
TOP_EDGE_LEAST ?= 4
export TOP_ASPECT TOP_CHANNEL_LIMIT TOP_EDGE_LEAST

# placement
TOP_PLACE_DENSITY ?= 0.55
# The crossbar's select cells fill their two blocks to this density, 14 um wide each at 0.4 (run
# top-17). A single middle block at 0.2 was 56 um wide, saturated over its whole width, and the
# overflow after placement rose from 29,841 to 88,052 and the WNS from -37.8 to -84.5 ps against
# 0.4 (runs top-14 and top-13).
TOP_CROSSBAR_DENSITY ?= 0.4
# The planned repeaters on the host and optical wires stand at most this far apart (specification,
# Port wires and repeaters). At 100 um, run top-22's stages routed 6% over their span at the median
# and 17% at the 90th percentile, and a stage read 80 ps of slew from about 92 um of routed wire:
# 75 um keeps the 90th percentile near 88 um.
TOP_REPEATER_PITCH_UM ?= 75
# A logic cell or partition pin whose farthest load lies beyond this gets a strong buffer beside it
# before the placement's electrical repair (place.tcl, STRONG DRIVERS).
TOP_STRONG_DRIVER_UM ?= 15
# Setup repair before routing aims this far above zero. Routed setup trailed the global route by
# 37 ps in top-22 (-40.5 to -77.7 ps) and by 31 ps in top-23 (-65.6 to -96.2 ps), and repair at a
# 5 ps margin left the crossbar hop and the host wires with no more than that.
TOP_SETUP_MARGIN_PS ?= 40
export TOP_PLACE_DENSITY TOP_CROSSBAR_DENSITY TOP_SDC TOP_REPEATER_PITCH_UM TOP_STRONG_DRIVER_UM TOP_SETUP_MARGIN_PS

# global route
# Extra rounds against overflow take about 30 s each at this size with the long wires high. On
# top-21's tree 20 rounds left 540 of the overflow that 5 left at 868, all at column 2's edges
# (runs/top-21-route.rst).
TOP_GROUTE_ITERATIONS ?= 20
export TOP_GROUTE_ITERATIONS

# Nets whose pins spread over more than this, on paths within the slack given of failing, take
# M4 to M7 in global routing (long_wires.tcl).
TOP_LONG_WIRE_UM ?= 40
TOP_LONG_WIRE_SLACK_PS ?= 100
export TOP_LONG_WIRE_UM TOP_LONG_WIRE_SLACK_PS

# picture
TOP_IMAGE_WIDTH ?= 800
export TOP_IMAGE_WIDTH

.PHONY: top top_synth top_floorplan top_pdn top_place top_groute top_image clean_top

top: top_final top_image

top_synth: $(TOP)/1_synth.v
top_floorplan: $(TOP)/2_floorplan.odb
top_pdn: $(TOP)/3_pdn.odb
top_place: $(TOP)/4_place.odb
top_groute: $(TOP)/5_groute.odb
top_image: $(TOP)/reports/4_place.png

$(TOP_STAMPS)/synth: FORCE
	@test -n "$(TOP_RTL)" || { echo "$(TOP_JSON) lists no files"; exit 1; }
	$(call stamp,$(TOP_RTL) $(TOP_DIR)/synth.tcl $(COMMON_FILES),TOP_SYNTH_VTS TOP_SYNTH_TARGET_PS)

$(TOP)/1_synth.v: $(TOP_STAMPS)/synth
	@mkdir -p $(TOP_LOGS)
	$(call run,env $(top_env) RTL_FILES="$(TOP_RTL)" yosys -c $(TOP_DIR)/synth.tcl,$(TOP_LOGS)/1_synth.log)

$(TOP_STAMPS)/floorplan: $(TOP)/1_synth.v $(LANE_LEF) FORCE
	$(call stamp,$< $(TOP_DIR)/floorplan.tcl $(LANE_LEF) $(COMMON_DIR)/platform.tcl $(COMMON_DIR)/tracks.tcl,TOP_ASPECT TOP_CHANNEL_LIMIT TOP_EDGE_LEAST LANE_LEF)

$(TOP)/2_floorplan.odb: $(TOP_STAMPS)/floorplan
	$(call run,env $(top_env) openroad -no_init -exit $(TOP_DIR)/floorplan.tcl,$(TOP_LOGS)/2_floorplan.log)

$(TOP_STAMPS)/pdn: $(TOP)/2_floorplan.odb FORCE
	$(call stamp,$< $(TOP_DIR)/pdn.tcl $(COMMON_DIR)/platform.tcl,)

$(TOP)/3_pdn.odb: $(TOP_STAMPS)/pdn
	$(call run,env $(top_env) openroad -no_init -exit $(TOP_DIR)/pdn.tcl,$(TOP_LOGS)/3_pdn.log)

$(TOP_STAMPS)/place: $(TOP)/3_pdn.odb $(TOP_LANE_VIEWS) FORCE
	$(call stamp,$< $(TOP_DIR)/place.tcl $(TOP_DIR)/scan_swap.tcl $(TOP_DIR)/scan_stitch.tcl $(TOP_DIR)/partition_budgets.tcl $(TOP_LANE_VIEWS) $(COMMON_FILES) \
	  $(COMMON_DIR)/sdc.tcl $(COMMON_DIR)/rc.tcl $(TOP_DIR)/layer_rc.tcl $(TOP_SDC_FILES),TOP_PLACE_DENSITY TOP_CROSSBAR_DENSITY TOP_REPEATER_PITCH_UM TOP_STRONG_DRIVER_UM TOP_SETUP_MARGIN_PS LANE_LIB_SLOW TOP_THREADS)

$(TOP)/4_place.odb: $(TOP_STAMPS)/place
	$(call run,env $(top_env) openroad -no_init -exit $(TOP_DIR)/place.tcl,$(TOP_LOGS)/4_place.log)

# The congestion map is drawn in the routing session, which therefore runs
# under the GUI, without a display.
$(TOP_STAMPS)/groute: $(TOP)/4_place.odb $(TOP_LANE_VIEWS) FORCE
	$(call stamp,$< $(TOP_DIR)/groute.tcl $(TOP_DIR)/partition_budgets.tcl $(TOP_DIR)/partition_tracks.tcl $(TOP_LANE_VIEWS) $(COMMON_FILES) \
	  $(COMMON_DIR)/sdc.tcl $(COMMON_DIR)/rc.tcl $(TOP_DIR)/layer_rc.tcl $(TOP_SDC_FILES),LANE_LIB_SLOW TOP_GROUTE_ITERATIONS)

$(TOP)/5_groute.odb: $(TOP_STAMPS)/groute
	$(call run,env $(top_env) QT_QPA_PLATFORM=offscreen openroad -no_init -gui -exit $(TOP_DIR)/groute.tcl,$(TOP_LOGS)/5_groute.log)

$(TOP_STAMPS)/image: $(TOP)/4_place.odb FORCE
	$(call stamp,$< $(TOP_DIR)/image.tcl,TOP_IMAGE_WIDTH)

$(TOP)/reports/4_place.png: $(TOP_STAMPS)/image
	$(call run,env $(top_env) QT_QPA_PLATFORM=offscreen openroad -no_init -gui -exit $(TOP_DIR)/image.tcl,$(TOP_LOGS)/4_place_image.log)

# The provisional views under $(TOP)/provisional stay.
clean_top:
	rm -rf $(TOP_STAMPS) $(TOP_LOGS) $(TOP)/reports $(TOP)/*.odb $(TOP)/*.v $(TOP)/*.guide

# CLOCK TREE
# The partition's insertion delay in ps, the mean late arrival at its flops at each corner after its
# tree, from its own timing reports: the partition pins lead the top's registers by it. A view's
# clock tree path is no substitute: its minimum is the SRAMs' early branch and it carries no derate.
# Run lane-28's final reports: 225.3 ps at SS, 145.7 ps at FF.
TOP_PARTITION_INSERTION_SLOW ?= 225
TOP_PARTITION_INSERTION_FAST ?= 146
export TOP_PARTITION_INSERTION_SLOW TOP_PARTITION_INSERTION_FAST

TOP_TIMING_FILES := $(TOP_DIR)/timing.tcl $(TOP_DIR)/partition_budgets.tcl $(TOP_DIR)/partition_clock.tcl \
  $(TOP_TREE_VIEWS) $(COMMON_FILES) $(COMMON_DIR)/sdc.tcl $(COMMON_DIR)/rc.tcl $(TOP_DIR)/layer_rc.tcl \
  constraints/ifm_top.func.sdc constraints/ifm_top.shift.sdc constraints/longlife.tcl /opt/signoff/sdc.tcl

# Each mode and corner in a session of its own: $(1) is the stage's database, $(2) its parasitics
# (none: estimated from placement). One line a session in $@.
define top_timing_reports
	@for mode in func shift; do for corner in slow fast; do \
	  $(call run,env $(top_tree_env) STAGE=$(1) SPEF=$(2) MODE=$$mode CORNER=$$corner openroad -no_init -exit $(TOP_DIR)/timing.tcl,$(TOP_LOGS)/$(1)_timing_$${mode}_$${corner}.log); \
	done; done
	@for mode in func shift; do for corner in slow fast; do \
	  printf '%s %s ' $$mode $$corner; tr '\n' ' ' < $(TOP)/reports/$(1)_$${mode}_$${corner}_views_summary.rpt; echo; \
	done; done > $@
	@cat $@
endef

.PHONY: top_cts
top_cts: $(TOP)/6_cts.odb $(TOP)/reports/6_cts_timing.rpt

$(TOP_STAMPS)/cts: $(TOP)/4_place.odb $(TOP_TREE_VIEWS) FORCE
	$(call stamp,$< $(TOP_DIR)/cts.tcl $(TOP_DIR)/partition_budgets.tcl $(TOP_DIR)/partition_clock.tcl $(TOP_TREE_VIEWS) \
	  $(COMMON_FILES) $(COMMON_DIR)/sdc.tcl $(COMMON_DIR)/rc.tcl $(TOP_DIR)/layer_rc.tcl $(TOP_SDC_FILES),TOP_PARTITION_INSERTION_SLOW TOP_PARTITION_INSERTION_FAST TOP_SETUP_MARGIN_PS TOP_THREADS)

$(TOP)/6_cts.odb: $(TOP_STAMPS)/cts
	$(call run,env $(top_tree_env) openroad -no_init -exit $(TOP_DIR)/cts.tcl,$(TOP_LOGS)/6_cts.log)

$(TOP_STAMPS)/cts_timing: $(TOP)/6_cts.odb $(TOP_TREE_VIEWS) FORCE
	$(call stamp,$< $(TOP_TIMING_FILES),TOP_PARTITION_INSERTION_SLOW TOP_PARTITION_INSERTION_FAST)

$(TOP)/reports/6_cts_timing.rpt: $(TOP_STAMPS)/cts_timing
	$(call top_timing_reports,6_cts,)

# ROUTING
# Global route is judged on its own, overflow and slack, before detailed routing starts.
# The detailed router stops after twenty rounds at most.
TOP_ROUTE_REPAIR ?= 1
TOP_ROUTE_HOLD_MARGIN_PS ?= 10
TOP_ROUTE_ITERATIONS ?= 20
export TOP_ROUTE_REPAIR TOP_ROUTE_HOLD_MARGIN_PS TOP_ROUTE_ITERATIONS
.PHONY: top_route_global top_route
top_route_global: $(TOP)/7_1_groute.odb
top_route: $(TOP)/7_2_route.odb

$(TOP_STAMPS)/route_global: $(TOP)/6_cts.odb $(TOP_TREE_VIEWS) FORCE
	$(call stamp,$< $(TOP_DIR)/route.tcl $(TOP_DIR)/eco_state.tcl $(TOP_DIR)/long_wires.tcl $(COMMON_DIR)/trunk_guides.tcl $(TOP_DIR)/partition_budgets.tcl $(TOP_DIR)/partition_clock.tcl $(TOP_DIR)/partition_tracks.tcl $(TOP_TREE_VIEWS) \
	  $(COMMON_FILES) $(COMMON_DIR)/sdc.tcl $(COMMON_DIR)/rc.tcl $(TOP_DIR)/layer_rc.tcl $(TOP_SDC_FILES),TOP_GROUTE_ITERATIONS TOP_ROUTE_REPAIR TOP_ROUTE_HOLD_MARGIN_PS TOP_LONG_WIRE_UM TOP_LONG_WIRE_SLACK_PS TOP_GROUTE_THREADS)

$(TOP)/7_1_groute.odb: $(TOP_STAMPS)/route_global
	$(call run,env $(top_tree_env) THREADS=$(TOP_GROUTE_THREADS) ROUTE_STEP=global openroad -no_init -exit $(TOP_DIR)/route.tcl,$(TOP_LOGS)/7_1_groute.log)

$(TOP_STAMPS)/route: $(TOP)/7_1_groute.odb FORCE
	$(call stamp,$< $(TOP_DIR)/route.tcl $(COMMON_DIR)/platform.tcl,TOP_ROUTE_ITERATIONS TOP_ROUTE_THREADS)

$(TOP)/7_2_route.odb: $(TOP_STAMPS)/route
	$(call run,env $(top_tree_env) THREADS=$(TOP_ROUTE_THREADS) ROUTE_STEP=detailed openroad -no_init -exit $(TOP_DIR)/route.tcl,$(TOP_LOGS)/7_2_route.log)

# THRESHOLD SWAP
# The last setup and hold misses of the detailed route, mended by a change of threshold flavour
# alone on their data paths: the cells keep their outlines and pins, so every wire stays.
.PHONY: top_eco_vt
top_eco_vt: $(TOP)/7_3_vt.odb

$(TOP_STAMPS)/eco_vt: $(TOP)/7_2_route.odb $(TOP_TREE_VIEWS) FORCE
	$(call stamp,$< $(TOP_DIR)/eco_vt.tcl $(TOP_DIR)/eco_vt_apply.tcl $(TOP_DIR)/eco_state.tcl $(TOP_TREE_VIEWS) $(COMMON_FILES) $(COMMON_DIR)/sdc.tcl $(TOP_SDC_FILES),)

$(TOP)/7_3_vt.odb: $(TOP_STAMPS)/eco_vt
	$(call run,env $(top_tree_env) ECO_INPUT=7_2_route ECO_OUTPUT=7_3_vt openroad -no_init -exit $(TOP_DIR)/eco_vt.tcl,$(TOP_LOGS)/7_3_vt.log)
	$(call run,env $(top_tree_env) ECO_INPUT=7_2_route ECO_OUTPUT=7_3_vt openroad -no_init -exit $(TOP_DIR)/eco_vt_apply.tcl,$(TOP_LOGS)/7_3_vt_apply.log)

# ECO
# Repair on the routed database with its extracted wires: clock drivers, slew, setup at SS and
# hold at both corners, legalisation of the new and resized cells only, fillers, then a fresh
# global route of the whole top. Detailed routing is a step of its own, so that it can start again
# from the global route. Its fresh route undid its own hold repair on top-29 (+8.0 ps on the old
# wires, -27.0 ps at FF on the new), and its slew buffers, sized for nets with no parasitics yet,
# took setup to -234.4 ps. Since top-30 the global route's repair does that work before detailed
# routing, and the final stage reads the threshold swap unless TOP_ECO = 1.
.PHONY: top_eco
top_eco: $(TOP)/7_3_eco.odb
TOP_ECO_HOLD_MARGIN_PS ?= 8
export TOP_ECO_HOLD_MARGIN_PS

$(TOP_STAMPS)/eco: $(TOP)/7_2_route.odb $(TOP_TREE_VIEWS) FORCE
	$(call stamp,$< $(TOP_DIR)/eco.tcl $(TOP_DIR)/eco_state.tcl $(TOP_DIR)/long_wires.tcl $(TOP_DIR)/partition_tracks.tcl $(COMMON_DIR)/trunk_guides.tcl $(TOP_TREE_VIEWS) \
	  $(COMMON_FILES) $(COMMON_DIR)/sdc.tcl $(COMMON_DIR)/rc.tcl $(TOP_DIR)/layer_rc.tcl $(TOP_SDC_FILES),TOP_GROUTE_ITERATIONS TOP_LONG_WIRE_UM TOP_LONG_WIRE_SLACK_PS TOP_ECO_HOLD_MARGIN_PS)

$(TOP)/7_3_eco_groute.odb: $(TOP_STAMPS)/eco
	$(call run,env $(top_tree_env) ECO_INPUT=7_2_route ECO_OUTPUT=7_3_eco openroad -no_init -exit $(TOP_DIR)/eco.tcl,$(TOP_LOGS)/7_3_eco.log)

# The router's stubborn-tile rounds after the ECO grow with the thread count: at 12 threads they
# reached 45.4 GB and were killed on this 48 GB machine (run top-23), and top-22's peaked at
# 46.9 GB at 10 threads. The ECO's router therefore runs at a thread count of its own.
TOP_ECO_ROUTE_THREADS ?= 8
$(TOP_STAMPS)/eco_route: $(TOP)/7_3_eco_groute.odb FORCE
	$(call stamp,$< $(TOP_DIR)/eco_route.tcl $(COMMON_DIR)/platform.tcl,TOP_ROUTE_ITERATIONS TOP_ECO_ROUTE_THREADS)

$(TOP)/7_3_eco.odb: $(TOP_STAMPS)/eco_route
	$(call run,env OUT_DIR=$(TOP) THREADS=$(TOP_ECO_ROUTE_THREADS) ECO_OUTPUT=7_3_eco openroad -no_init -exit $(TOP_DIR)/eco_route.tcl,$(TOP_LOGS)/7_3_eco_route.log)

# LAST HOLD ROUND
# Hold repair once more on the ECO's routed and extracted wires, legalisation of the new cells
# alone, and routing of the nets on their pins among the wires that stay. The router does not yet
# keep the other wires: on top-25's hold round it took up the whole die again, over 3 million
# violations in its 0th round, with and without the untouched nets' guides. So the round stays out
# of the final stage's path unless TOP_HOLD_ROUND = 1 (with TOP_ECO = 1).
.PHONY: top_eco_hold
top_eco_hold: $(TOP)/7_4_hold.odb
TOP_HOLD_ECO_MARGIN_PS ?= 8
TOP_HOLD_ROUND ?= 0
export TOP_HOLD_ECO_MARGIN_PS
TOP_ECO ?= 0
TOP_WIRE_ECO ?= 1
TOP_FINAL_INPUT := $(if $(filter 1,$(TOP_ECO)),$(if $(filter 1,$(TOP_HOLD_ROUND)),7_4_hold,7_3_eco),$(if $(filter 1,$(TOP_WIRE_ECO)),7_5_vt,7_3_vt))

$(TOP_STAMPS)/eco_hold: $(TOP)/7_3_eco.odb $(TOP_TREE_VIEWS) FORCE
	$(call stamp,$< $(TOP_DIR)/eco_hold.tcl $(TOP_DIR)/eco_state.tcl $(TOP_DIR)/partition_tracks.tcl $(TOP_TREE_VIEWS) \
	  $(COMMON_FILES) $(COMMON_DIR)/sdc.tcl $(COMMON_DIR)/rc.tcl $(TOP_DIR)/layer_rc.tcl $(TOP_SDC_FILES),TOP_HOLD_ECO_MARGIN_PS)

$(TOP)/7_4_hold_groute.odb: $(TOP_STAMPS)/eco_hold
	$(call run,env $(top_tree_env) ECO_INPUT=7_3_eco ECO_OUTPUT=7_4_hold openroad -no_init -exit $(TOP_DIR)/eco_hold.tcl,$(TOP_LOGS)/7_4_hold.log)

$(TOP_STAMPS)/hold_route: $(TOP)/7_4_hold_groute.odb FORCE
	$(call stamp,$< $(TOP_DIR)/eco_route.tcl $(COMMON_DIR)/platform.tcl,TOP_ROUTE_ITERATIONS TOP_ECO_ROUTE_THREADS)

$(TOP)/7_4_hold.odb: $(TOP_STAMPS)/hold_route
	$(call run,env OUT_DIR=$(TOP) THREADS=$(TOP_ECO_ROUTE_THREADS) ECO_OUTPUT=7_4_hold openroad -no_init -exit $(TOP_DIR)/eco_route.tcl,$(TOP_LOGS)/7_4_hold_route.log)

# WIRE ECO
# On the threshold swap's routed database: the nets over a tighter slew bar at SS are split by a
# buffer or repaired, hold is repaired with a small margin, the new and resized cells alone are
# legalised, the changed nets get new guides from the incremental global route, and the router
# routes the top again from the guides (flow/top/eco_wires.tcl). The router's last rounds and a
# threshold swap on the new route follow. TOP_WIRE_ECO = 0 leaves the wire ECO out of the final stage's path.
.PHONY: top_eco_wires
top_eco_wires: $(TOP)/7_5_vt.odb
TOP_WIRE_SLEW_PS ?= 75
TOP_WIRE_HOLD_MARGIN_PS ?= 4
TOP_WIRE_ROUTE_THREADS ?= 10
export TOP_WIRE_SLEW_PS TOP_WIRE_HOLD_MARGIN_PS

$(TOP_STAMPS)/eco_wires: $(TOP)/7_3_vt.odb $(TOP_TREE_VIEWS) FORCE
	$(call stamp,$< $(TOP_DIR)/eco_wires.tcl $(TOP_DIR)/eco_state.tcl $(TOP_DIR)/partition_tracks.tcl $(COMMON_DIR)/trunk_guides.tcl $(TOP_TREE_VIEWS) \
	  $(COMMON_FILES) $(COMMON_DIR)/sdc.tcl $(COMMON_DIR)/rc.tcl $(TOP_DIR)/layer_rc.tcl $(TOP_SDC_FILES),TOP_WIRE_SLEW_PS TOP_WIRE_HOLD_MARGIN_PS)

$(TOP)/7_4_wires_groute.odb: $(TOP_STAMPS)/eco_wires
	$(call run,env $(top_tree_env) ECO_INPUT=7_3_vt ECO_OUTPUT=7_4_wires openroad -no_init -exit $(TOP_DIR)/eco_wires.tcl,$(TOP_LOGS)/7_4_wires.log)

$(TOP_STAMPS)/wires_route: $(TOP)/7_4_wires_groute.odb FORCE
	$(call stamp,$< $(TOP_DIR)/eco_route.tcl $(COMMON_DIR)/platform.tcl,TOP_ROUTE_ITERATIONS TOP_WIRE_ROUTE_THREADS)

# The route's and the check pass's DRC reports come out of the same sessions as their databases.
$(TOP)/reports/7_4_wires_drc.rpt: $(TOP)/7_4_wires.odb ;
$(TOP)/reports/7_4_check_drc.rpt: $(TOP)/7_4_check.odb ;

$(TOP)/7_4_wires.odb: $(TOP_STAMPS)/wires_route
	$(call run,env OUT_DIR=$(TOP) THREADS=$(TOP_WIRE_ROUTE_THREADS) ECO_OUTPUT=7_4_wires openroad -no_init -exit $(TOP_DIR)/eco_route.tcl,$(TOP_LOGS)/7_4_wires_route.log)

# The router's last rounds on the routed database (flow/top/eco_clean.tcl): a check pass that keeps
# every wire, then the nets in its violations routed again among the others.
TOP_CLEAN_CHECK_THREADS ?= 5
TOP_CLEAN_THREADS ?= 10
$(TOP_STAMPS)/wires_check: $(TOP)/7_4_wires.odb $(TOP)/reports/7_4_wires_drc.rpt FORCE
	$(call stamp,$< $(TOP)/reports/7_4_wires_drc.rpt $(TOP_DIR)/eco_clean.tcl $(COMMON_DIR)/platform.tcl,TOP_CLEAN_CHECK_THREADS)

$(TOP)/7_4_check.odb: $(TOP_STAMPS)/wires_check
	$(call run,env OUT_DIR=$(TOP) THREADS=$(TOP_CLEAN_CHECK_THREADS) ECO_INPUT=7_4_wires ECO_OUTPUT=7_4_check CLEAN_REPORT=$(TOP)/reports/7_4_wires_drc.rpt \
	  CLEAN_RIP=0 CLEAN_ITERATIONS=3 openroad -no_init -exit $(TOP_DIR)/eco_clean.tcl,$(TOP_LOGS)/7_4_check.log)

$(TOP_STAMPS)/wires_clean: $(TOP)/7_4_check.odb $(TOP)/reports/7_4_check_drc.rpt FORCE
	$(call stamp,$< $(TOP)/reports/7_4_check_drc.rpt $(TOP_DIR)/eco_clean.tcl $(COMMON_DIR)/platform.tcl,TOP_CLEAN_THREADS)

$(TOP)/7_4_clean.odb: $(TOP_STAMPS)/wires_clean
	$(call run,env OUT_DIR=$(TOP) THREADS=$(TOP_CLEAN_THREADS) ECO_INPUT=7_4_check ECO_OUTPUT=7_4_clean CLEAN_REPORT=$(TOP)/reports/7_4_check_drc.rpt \
	  CLEAN_RIP=1 CLEAN_ITERATIONS=20 openroad -no_init -exit $(TOP_DIR)/eco_clean.tcl,$(TOP_LOGS)/7_4_clean.log)

$(TOP_STAMPS)/eco_vt_wires: $(TOP)/7_4_clean.odb $(TOP_TREE_VIEWS) FORCE
	$(call stamp,$< $(TOP_DIR)/eco_vt.tcl $(TOP_DIR)/eco_vt_apply.tcl $(TOP_DIR)/eco_state.tcl $(TOP_TREE_VIEWS) $(COMMON_FILES) $(COMMON_DIR)/sdc.tcl $(TOP_SDC_FILES),)

$(TOP)/7_5_vt.odb: $(TOP_STAMPS)/eco_vt_wires
	$(call run,env $(top_tree_env) ECO_INPUT=7_4_clean ECO_OUTPUT=7_5_vt openroad -no_init -exit $(TOP_DIR)/eco_vt.tcl,$(TOP_LOGS)/7_5_vt.log)
	$(call run,env $(top_tree_env) ECO_INPUT=7_4_clean ECO_OUTPUT=7_5_vt openroad -no_init -exit $(TOP_DIR)/eco_vt_apply.tcl,$(TOP_LOGS)/7_5_vt_apply.log)

# FINAL
# The GDS holds each partition's own layout, copied from its GDS.
.PHONY: top_final
top_final: $(TOP)/6_final.odb $(TOP)/6_final.gds

$(TOP_STAMPS)/final: $(TOP)/$(TOP_FINAL_INPUT).odb $(LANE_LEF) $(LANE)/6_final.gds FORCE
	$(call stamp,$< $(TOP_DIR)/final.tcl $(TOP_DIR)/eco_state.tcl $(LANE_DIR)/gds.py $(COMMON_DIR)/platform.tcl $(LANE_LEF) $(LANE)/6_final.gds,FLOW_VTS)

$(TOP)/6_final.odb: $(TOP_STAMPS)/final
	$(call run,env $(top_tree_env) FINAL_INPUT=$(TOP_FINAL_INPUT) openroad -no_init -exit $(TOP_DIR)/final.tcl,$(TOP_LOGS)/6_final.log)

# The final session's other outputs.
$(TOP)/6_final.v $(TOP)/6_final.def $(TOP)/6_final.spef: $(TOP)/6_final.odb ;

$(TOP)/6_final.gds: $(TOP)/6_final.odb
	$(call run,$(PYTHON_EXE) $(LANE_DIR)/gds.py --design ifm_top --def $(TOP)/6_final.def --out $@ --vts $(FLOW_VTS) \
	  --block ifm_lane $(LANE_LEF) $(LANE)/6_final.gds,$(TOP_LOGS)/6_gds.log)

# SIGN-OFF
TOP_SIGNOFF := $(BUILD)/signoff/ifm_top
.PHONY: top_signoff
top_signoff: $(TOP_SIGNOFF)/report.json $(TOP_SIGNOFF)/verdict

$(TOP_STAMPS)/signoff: $(TOP)/6_final.odb $(TOP)/6_final.gds $(TOP)/1_synth.v $(LANE)/6_final.gds $(LANE_LEF) \
  $(LANE)/ifm_lane_slow.lib $(LANE)/ifm_lane_typical.lib $(LANE)/ifm_lane_fast.lib $(LANE_SIGNOFF)/report.json FORCE
	$(call stamp,$< $(TOP)/6_final.gds $(TOP)/1_synth.v $(LANE)/6_final.gds $(LANE_LEF) $(LANE)/ifm_lane_slow.lib $(LANE)/ifm_lane_typical.lib \
	  $(LANE)/ifm_lane_fast.lib signoff/ifm_top.toml signoff/ifm_top.limits.toml signoff/pending $(TOP_JSON) $(TOP_RTL) $(TOP_BENCH) rtl/models/fakeregfile_128x64.sv \
	  constraints/ifm_top.func.sdc constraints/ifm_top.shift.sdc constraints/longlife.tcl,)

# As at the partition, a failed run goes on, and its verdict line goes to verdict beside the report.
# TOP_SIGNOFF_ARGS = --record renews the top's row of runs/signoff.csv.
TOP_SIGNOFF_ARGS ?=
$(TOP_SIGNOFF)/report.json $(TOP_SIGNOFF)/verdict &: $(TOP_STAMPS)/signoff
	signoff run signoff/ifm_top.toml -D build=$(BUILD) --out $(TOP_SIGNOFF) $(TOP_SIGNOFF_ARGS) > $(TOP_LOGS)/8_signoff.log 2>&1 || true
	@mkdir -p $(TOP_SIGNOFF)
	@tail -1 $(TOP_LOGS)/8_signoff.log > $(TOP_SIGNOFF)/verdict
	@tail -3 $(TOP_LOGS)/8_signoff.log
	@test -f $(TOP_SIGNOFF)/report.json
