THREADS ?= 4
BUILD ?= build

export TMPDIR := /tmp
export THREADS
export COMMON_DIR := flow/common

.DELETE_ON_ERROR:
.PHONY: all ci pictures lane lane_synth lane_floorplan lane_pdn lane_place lane_cts lane_groute lane_route lane_eco lane_eco_2 lane_eco_3 lane_eco_slew lane_final \
  lane_lef lane_views lane_abstract lane_signoff lane_reports clean_lane FORCE

# The top's makefile reads the partition's views when it is parsed, so it runs once they exist.
all: lane
	$(if $(wildcard flow/top.mk),$(MAKE) top)

# STAGE STAMPS
# A stamp holds the hashes of a stage's input files and the values of its settings. It is
# rewritten only when that content changes, so a stage reruns on a changed input and never on a
# newer date alone.
# A build file that a stamp hashes must also be one of its prerequisites, so that make builds it
# first: a clean build or a dry run (make -n) stops here on a stamp that breaks this.
stamp_undeclared = $(filter-out $^,$(filter $(BUILD)/%,$(1)))
define stamp
	$(if $(stamp_undeclared),$(error $@ hashes $(stamp_undeclared), which is not among its prerequisites))
	@mkdir -p $(@D)
	@{ printf '%s\n' $(foreach v,$(2),'$(v)=$($(v))'); sha256sum $(1); } > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; echo "$(@F): inputs changed"; fi
endef

# The planted fault for that rule (make ci): a stamp that hashes a build file without depending on it.
$(BUILD)/planted/stamps/undeclared: FORCE
	$(call stamp,$(BUILD)/planted/undeclared.v,)

# Each tool run keeps its log, and its time and peak memory beside it.
run = /usr/bin/time -f '%e s, %M kB' -o $(2).time $(1) > $(2) 2>&1 || { tail -40 $(2); exit 1; }

# LANE
LANE := $(BUILD)/ifm_lane
LANE_STAMPS := $(LANE)/stamps
LANE_LOGS := $(LANE)/logs
LANE_JSON := designs/ifm_lane.json
LANE_RTL ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("$(LANE_JSON)"))["files"]))' 2>/dev/null)
LANE_BENCH ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("$(LANE_JSON)"))["bench"]["files"]))' 2>/dev/null)
LANE_SDC ?= constraints/ifm_lane.func.sdc
LANE_SDC_FILES := $(LANE_SDC) constraints/longlife.tcl /opt/signoff/sdc.tcl
COMMON_FILES := $(COMMON_DIR)/platform.tcl $(COMMON_DIR)/libraries.tcl

export DESIGN := ifm_lane
export LANE_DIR := flow/lane
# The layout stages run at a fixed thread count: the detailed router's result follows it (runs
# top-20 and top-21 ended with different violations at 8 and 12 threads), and the partition's
# recorded runs used four. THREADS serves the other tools.
LANE_THREADS ?= 4
lane_env = OUT_DIR=$(LANE) THREADS=$(LANE_THREADS)

# synthesis
# The "speed" script gave 9% fewer cells and 20 ps more slack at placement than "delay".
SYNTH_VTS ?= LVT RVT
SYNTH_ABC ?= speed
SYNTH_TARGET_PS ?= 700
SYNTH_KEEP_MODULES ?= ingress_rotator egress_rotator
export SYNTH_VTS SYNTH_ABC SYNTH_TARGET_PS SYNTH_KEEP_MODULES

# floorplan and power grid
LANE_UTILIZATION ?= 0.52
# 99.36 by 64.8 um gives the synthesized partition 52.2% at the floorplan, as 88.56 by 73.44 did,
# and its lower height raises the top's spine from 108 to 151.2 um: the top's global route after
# placement overflowed by 6,861 on the 108 um spine and by 95 on this one (runs top-18 and top-19).
# Empty: the width follows LANE_UTILIZATION at a height of 82.08 um.
LANE_DIE ?= 99.36 64.8
# The supply pitches hold the static drop under the specification's 0.7% with the M6 wires fed
# every 10 um (flow/lane/ir.tcl): about 0.45% at placement, most of it at the SRAMs.
LANE_M6_POWER_TRIPLES ?= 2
LANE_M5_STRAP_PITCH ?= 2.16
LANE_M5_STRAP_WIDTH ?= 0.12
export LANE_UTILIZATION LANE_DIE LANE_M6_POWER_TRIPLES LANE_M5_STRAP_PITCH LANE_M5_STRAP_WIDTH

# placement
FLOW_VTS ?= LVT RVT SLVT
LANE_PLACE_DENSITY ?= 0.6
export FLOW_VTS LANE_PLACE_DENSITY LANE_SDC

# routing
LANE_ROUTE_ADJUSTMENT ?= 0.25
export LANE_ROUTE_ADJUSTMENT

# sign-off
PYTHON_EXE ?= python3
LANE_SIGNOFF := $(BUILD)/signoff/ifm_lane

lane: lane_abstract lane_reports

# CONTINUOUS INTEGRATION
# Synthesis to detailed placement of the partition. A stage stops on an SDC warning (a get_* that
# matches nothing), an unconstrained endpoint, an illegal macro or cell placement, a pin off its
# track, or a supply net in pieces or a supply pin on no net. Then the sign-off groups that need
# no layout, the early runs of both levels, and the floorplan check, which must also fail on each
# planted fault.
CI := $(BUILD)/ci
floorplan_check = openroad -no_init -exit scripts/check_floorplan.tcl

ci: lane_place lane_lef top_pdn
	@mkdir -p $(CI)
	@# A dry run of make signoff on an empty build folder stops on a stamp that hashes a build file
	@# that it does not depend on, and must stop on the planted one.
	$(MAKE) --no-print-directory -n signoff BUILD=$(CI)/dry > $(CI)/dry_run.log 2>&1 || { tail -3 $(CI)/dry_run.log; exit 1; }
	@$(MAKE) --no-print-directory -n $(CI)/dry/planted/stamps/undeclared BUILD=$(CI)/dry > $(CI)/dry_fault.log 2>&1; status=$$?; \
	if [ $$status -eq 0 ] || ! grep -q 'not among its prerequisites' $(CI)/dry_fault.log; then \
	  echo "the dry run did not stop on the planted stamp"; cat $(CI)/dry_fault.log; exit 1; \
	else echo "the dry run stops on the planted stamp, as it must"; fi
	@# The two levels' function checks run side by side: the mutant draws take most of CI's time.
	@# The goals wait for a whole run, since the die-area goal needs the final layout.
	signoff run signoff/ifm_lane.toml --only lock,design,bench,mutants,coverage --out $(CI)/ifm_lane > $(CI)/signoff_lane.log 2>&1 & lane=$$!; \
	signoff run signoff/ifm_top.toml --only lock,design,bench,mutants,coverage --out $(CI)/ifm_top > $(CI)/signoff_top.log 2>&1; top=$$?; \
	wait $$lane; lane=$$?; tail -3 $(CI)/signoff_lane.log $(CI)/signoff_top.log; \
	if [ $$lane -ne 0 ] || [ $$top -ne 0 ]; then cat $(CI)/signoff_lane.log $(CI)/signoff_top.log; exit 1; fi
	signoff run signoff/ifm_lane.toml --early $(LANE)/4_place.odb --out $(CI)/early_lane
	signoff run signoff/ifm_top.toml --early $(TOP)/1_synth.v --out $(CI)/early_top
	LEVEL=ifm_lane DB=$(LANE)/4_place.odb FLOORPLAN_DB=$(LANE)/2_floorplan.odb $(floorplan_check) > $(CI)/floorplan_lane.txt 2>&1 || { cat $(CI)/floorplan_lane.txt; exit 1; }
	@grep -E '^(PASS|FAIL)|checks,' $(CI)/floorplan_lane.txt
	LEVEL=ifm_top DB=$(TOP)/3_pdn.odb LANE_LEF=$(LANE_LEF) $(floorplan_check) > $(CI)/floorplan_top.txt 2>&1 || { cat $(CI)/floorplan_top.txt; exit 1; }
	@grep -E '^(PASS|FAIL)|checks,' $(CI)/floorplan_top.txt
	@for fault in macro_orientation pin_side; do \
	  BREAK=$$fault LEVEL=ifm_lane DB=$(LANE)/4_place.odb FLOORPLAN_DB=$(LANE)/2_floorplan.odb $(floorplan_check) > $(CI)/fault_$$fault.txt 2>&1; \
	  if ! grep -q 'checks, [1-9][0-9]* failed' $(CI)/fault_$$fault.txt; then \
	    echo "floorplan check did not fail on the planted fault $$fault"; exit 1; \
	  else echo "floorplan check fails on the planted fault $$fault, as it must"; fi; \
	done
	@for fault in partition_orientation clock_pin_strap; do \
	  BREAK=$$fault LEVEL=ifm_top DB=$(TOP)/3_pdn.odb LANE_LEF=$(LANE_LEF) $(floorplan_check) > $(CI)/fault_$$fault.txt 2>&1; \
	  if ! grep -q 'checks, [1-9][0-9]* failed' $(CI)/fault_$$fault.txt; then \
	    echo "floorplan check did not fail on the planted fault $$fault"; exit 1; \
	  else echo "floorplan check fails on the planted fault $$fault, as it must"; fi; \
	done

lane_synth: $(LANE)/1_synth.v
lane_floorplan: $(LANE)/2_floorplan.odb
lane_pdn: $(LANE)/3_pdn.odb
lane_place: $(LANE)/4_place.odb
lane_cts: $(LANE)/5_cts.odb $(LANE)/reports/5_cts_timing.rpt
lane_groute: $(LANE)/6_1_groute.odb $(LANE)/reports/6_1_groute_timing.rpt
lane_route: $(LANE)/6_route.odb
lane_eco: $(LANE)/6_eco.odb
lane_eco_2: $(LANE)/6_eco_2.odb
lane_eco_3: $(LANE)/6_eco_3.odb
lane_eco_slew: $(LANE)/6_eco_slew.odb
lane_final: $(LANE)/6_final.odb $(LANE)/6_final.gds $(LANE)/reports/6_final_timing.rpt
lane_lef: $(LANE)/ifm_lane.lef
lane_views: $(LANE)/ifm_lane_slow.lib $(LANE)/ifm_lane_typical.lib $(LANE)/ifm_lane_fast.lib
lane_abstract: lane_lef lane_views
lane_signoff: $(LANE_SIGNOFF)/report.json $(LANE_SIGNOFF)/verdict
lane_reports: $(LANE)/reports/4_place.png $(LANE)/reports/4_place_ir.rpt

$(LANE_STAMPS)/synth: FORCE
	@test -n "$(LANE_RTL)" || { echo "$(LANE_JSON) lists no files"; exit 1; }
	$(call stamp,$(LANE_RTL) $(LANE_DIR)/synth.tcl $(COMMON_FILES),SYNTH_VTS SYNTH_ABC SYNTH_TARGET_PS SYNTH_KEEP_MODULES)

$(LANE)/1_synth.v: $(LANE_STAMPS)/synth
	@mkdir -p $(LANE_LOGS)
	$(call run,env $(lane_env) RTL_FILES="$(LANE_RTL)" yosys -c $(LANE_DIR)/synth.tcl,$(LANE_LOGS)/1_synth.log)

$(LANE_STAMPS)/floorplan: $(LANE)/1_synth.v FORCE
	$(call stamp,$< $(LANE_DIR)/floorplan.tcl $(LANE_DIR)/pins.tcl $(LANE_DIR)/grid.tcl $(COMMON_FILES) $(COMMON_DIR)/tracks.tcl,FLOW_VTS LANE_UTILIZATION LANE_DIE LANE_M6_POWER_TRIPLES LANE_M5_STRAP_PITCH LANE_M5_STRAP_WIDTH)

$(LANE)/2_floorplan.odb: $(LANE_STAMPS)/floorplan
	$(call run,env $(lane_env) openroad -no_init -exit $(LANE_DIR)/floorplan.tcl,$(LANE_LOGS)/2_floorplan.log)

$(LANE_STAMPS)/pdn: $(LANE)/2_floorplan.odb FORCE
	$(call stamp,$< $(LANE_DIR)/pdn.tcl $(LANE_DIR)/grid.tcl $(COMMON_DIR)/platform.tcl,LANE_M6_POWER_TRIPLES LANE_M5_STRAP_PITCH LANE_M5_STRAP_WIDTH)

$(LANE)/3_pdn.odb: $(LANE_STAMPS)/pdn
	$(call run,env $(lane_env) openroad -no_init -exit $(LANE_DIR)/pdn.tcl,$(LANE_LOGS)/3_pdn.log)

$(LANE_STAMPS)/place: $(LANE)/3_pdn.odb FORCE
	$(call stamp,$< $(LANE_DIR)/place.tcl $(LANE_DIR)/gate_enables.tcl $(LANE_DIR)/scan_swap.tcl $(LANE_DIR)/scan_stitch.tcl $(LANE_DIR)/reports.tcl $(COMMON_FILES) $(COMMON_DIR)/sdc.tcl $(COMMON_DIR)/rc.tcl $(LANE_SDC_FILES),FLOW_VTS LANE_PLACE_DENSITY SYNTH_KEEP_MODULES LANE_THREADS)

$(LANE)/4_place.odb: $(LANE_STAMPS)/place
	$(call run,env $(lane_env) openroad -no_init -exit $(LANE_DIR)/place.tcl,$(LANE_LOGS)/4_place.log)

# CLOCK TREE
LANE_TIMING_FILES := $(LANE_DIR)/timing.tcl $(COMMON_FILES) $(COMMON_DIR)/sdc.tcl $(COMMON_DIR)/rc.tcl \
  constraints/ifm_lane.func.sdc constraints/ifm_lane.shift.sdc constraints/longlife.tcl /opt/signoff/sdc.tcl

# Each mode and corner in a session of its own, as sign-off times them: $(1) is the stage's
# database, $(2) its parasitics without the ending (none: estimated from placement). One line a
# session in $@.
define timing_reports
	@for mode in func shift; do for corner in slow fast; do \
	  $(call run,env $(lane_env) STAGE=$(1) SPEF=$(2) MODE=$$mode CORNER=$$corner openroad -no_init -exit $(LANE_DIR)/timing.tcl,$(LANE_LOGS)/$(1)_timing_$${mode}_$${corner}.log); \
	done; done
	@for mode in func shift; do for corner in slow fast; do \
	  printf '%s %s ' $$mode $$corner; tr '\n' ' ' < $(LANE)/reports/$(1)_$${mode}_$${corner}_summary.rpt; echo; \
	done; done > $@
	@cat $@
endef

$(LANE_STAMPS)/cts: $(LANE)/4_place.odb FORCE
	$(call stamp,$< $(LANE_DIR)/cts.tcl $(LANE_DIR)/gate_enables.tcl $(LANE_DIR)/reports.tcl $(COMMON_FILES) $(COMMON_DIR)/sdc.tcl $(COMMON_DIR)/rc.tcl $(LANE_SDC_FILES),FLOW_VTS)

$(LANE)/5_cts.odb: $(LANE_STAMPS)/cts
	$(call run,env $(lane_env) openroad -no_init -exit $(LANE_DIR)/cts.tcl,$(LANE_LOGS)/5_cts.log)

$(LANE_STAMPS)/cts_timing: $(LANE)/5_cts.odb FORCE
	$(call stamp,$< $(LANE_TIMING_FILES),)

$(LANE)/reports/5_cts_timing.rpt: $(LANE_STAMPS)/cts_timing
	$(call timing_reports,5_cts,)

# ROUTING
# Global route is judged on its own, overflow and slack, before detailed routing starts.
$(LANE_STAMPS)/groute: $(LANE)/5_cts.odb FORCE
	$(call stamp,$< $(LANE_DIR)/groute.tcl $(LANE_DIR)/sram_crossings.tcl $(COMMON_DIR)/trunk_guides.tcl $(LANE_DIR)/gate_enables.tcl $(LANE_DIR)/reports.tcl $(COMMON_FILES) $(COMMON_DIR)/sdc.tcl $(COMMON_DIR)/rc.tcl $(LANE_SDC_FILES),FLOW_VTS LANE_ROUTE_ADJUSTMENT LANE_THREADS)

$(LANE)/6_1_groute.odb: $(LANE_STAMPS)/groute
	$(call run,env $(lane_env) openroad -no_init -exit $(LANE_DIR)/groute.tcl,$(LANE_LOGS)/6_1_groute.log)

# The global route session writes the parasitics that it estimates, a file a corner.
$(LANE)/6_1_groute_slow.spef $(LANE)/6_1_groute_fast.spef: $(LANE)/6_1_groute.odb ;

$(LANE_STAMPS)/groute_timing: $(LANE)/6_1_groute.odb $(LANE)/6_1_groute_slow.spef $(LANE)/6_1_groute_fast.spef FORCE
	$(call stamp,$< $(LANE)/6_1_groute_slow.spef $(LANE)/6_1_groute_fast.spef $(LANE_TIMING_FILES),)

$(LANE)/reports/6_1_groute_timing.rpt: $(LANE_STAMPS)/groute_timing
	$(call timing_reports,6_1_groute,$(LANE)/6_1_groute)

$(LANE_STAMPS)/route: $(LANE)/6_1_groute.odb FORCE
	$(call stamp,$< $(LANE_DIR)/route.tcl $(COMMON_DIR)/platform.tcl,FLOW_VTS LANE_THREADS)

$(LANE)/6_route.odb: $(LANE_STAMPS)/route
	$(call run,env $(lane_env) openroad -no_init -exit $(LANE_DIR)/route.tcl,$(LANE_LOGS)/6_2_route.log)

# ECO
# The last repairs on the routed database with its extracted wires, and the partition routed
# again, in two rounds: the first round's new nets are sized for bare pins, and after its route 9
# pins over the slew limit and 3.2 ps of setup remained (run lane-16), which the second round
# reads on their extracted wires.
LANE_ECO_FILES = $(LANE_DIR)/eco.tcl $(LANE_DIR)/sram_crossings.tcl $(COMMON_DIR)/trunk_guides.tcl $(LANE_DIR)/gate_enables.tcl $(COMMON_FILES) \
  $(COMMON_DIR)/sdc.tcl $(COMMON_DIR)/rc.tcl $(LANE_SDC_FILES)

$(LANE_STAMPS)/eco: $(LANE)/6_route.odb FORCE
	$(call stamp,$< $(LANE_ECO_FILES),FLOW_VTS LANE_THREADS)

$(LANE)/6_eco.odb: $(LANE_STAMPS)/eco
	$(call run,env $(lane_env) ECO_INPUT=6_route ECO_OUTPUT=6_eco ECO_TWINS=1 openroad -no_init -exit $(LANE_DIR)/eco.tcl,$(LANE_LOGS)/6_3_eco.log)

$(LANE_STAMPS)/eco_2: $(LANE)/6_eco.odb FORCE
	$(call stamp,$< $(LANE_ECO_FILES),FLOW_VTS LANE_THREADS)

$(LANE)/6_eco_2.odb: $(LANE_STAMPS)/eco_2
	$(call run,env $(lane_env) ECO_INPUT=6_eco ECO_OUTPUT=6_eco_2 ECO_TWINS=0 openroad -no_init -exit $(LANE_DIR)/eco.tcl,$(LANE_LOGS)/6_3_eco_2.log)

# A third round: after two, one pin still read 81.4 ps at SS behind a driver at its largest size,
# on a net that the second round's route had made (run lane-27).
$(LANE_STAMPS)/eco_3: $(LANE)/6_eco_2.odb FORCE
	$(call stamp,$< $(LANE_ECO_FILES),FLOW_VTS LANE_THREADS)

$(LANE)/6_eco_3.odb: $(LANE_STAMPS)/eco_3
	$(call run,env $(lane_env) ECO_INPUT=6_eco_2 ECO_OUTPUT=6_eco_3 ECO_TWINS=0 openroad -no_init -exit $(LANE_DIR)/eco.tcl,$(LANE_LOGS)/6_3_eco_3.log)

# The last slew misses of the ECO's route, by flavour swaps that move no wire.
$(LANE_STAMPS)/eco_slew: $(LANE)/6_eco_3.odb FORCE
	$(call stamp,$< $(LANE_DIR)/eco_slew.tcl $(COMMON_FILES) $(COMMON_DIR)/sdc.tcl $(COMMON_DIR)/rc.tcl $(LANE_SDC_FILES),FLOW_VTS)

$(LANE)/6_eco_slew.odb: $(LANE_STAMPS)/eco_slew
	$(call run,env $(lane_env) ECO_SLEW_INPUT=6_eco_3 STEP=find openroad -no_init -exit $(LANE_DIR)/eco_slew.tcl,$(LANE_LOGS)/6_4_eco_slew.log)
	$(call run,env $(lane_env) ECO_SLEW_INPUT=6_eco_3 STEP=apply openroad -no_init -exit $(LANE_DIR)/eco_slew.tcl,$(LANE_LOGS)/6_4_eco_slew_apply.log)

# FINAL
$(LANE_STAMPS)/final: $(LANE)/6_eco_slew.odb FORCE
	$(call stamp,$< $(LANE_DIR)/final.tcl $(LANE_DIR)/grid.tcl $(LANE_DIR)/gds.py $(COMMON_DIR)/platform.tcl,FLOW_VTS LANE_M6_POWER_TRIPLES LANE_M5_STRAP_PITCH LANE_M5_STRAP_WIDTH)

$(LANE)/6_final.odb: $(LANE_STAMPS)/final
	$(call run,env $(lane_env) openroad -no_init -exit $(LANE_DIR)/final.tcl,$(LANE_LOGS)/6_final.log)

# The final session's other outputs.
$(LANE)/6_final.v $(LANE)/6_final.def $(LANE)/6_final.spef: $(LANE)/6_final.odb ;

$(LANE)/6_final.gds: $(LANE)/6_final.odb
	$(call run,$(PYTHON_EXE) $(LANE_DIR)/gds.py --design $(DESIGN) --def $(LANE)/6_final.def --out $@ --vts $(FLOW_VTS),$(LANE_LOGS)/6_gds.log)

$(LANE_STAMPS)/final_timing: $(LANE)/6_final.odb $(LANE)/6_final.spef FORCE
	$(call stamp,$< $(LANE)/6_final.spef $(LANE_TIMING_FILES),)

$(LANE)/reports/6_final_timing.rpt: $(LANE_STAMPS)/final_timing
	$(call timing_reports,6_final,$(LANE)/6_final)

# ABSTRACT
# The LEF follows the outline, pins and supply wires, all fixed before placement; the Liberty
# views time the routed partition with its extracted parasitics and propagated clock.
$(LANE_STAMPS)/lef: $(LANE)/4_place.odb FORCE
	$(call stamp,$< $(LANE_DIR)/write_lef.tcl $(LANE_DIR)/grid.tcl $(COMMON_FILES),LANE_M6_POWER_TRIPLES LANE_M5_STRAP_PITCH LANE_M5_STRAP_WIDTH)

$(LANE)/ifm_lane.lef: $(LANE_STAMPS)/lef
	$(call run,env $(lane_env) openroad -no_init -exit $(LANE_DIR)/write_lef.tcl,$(LANE_LOGS)/5_lef.log)

$(LANE_STAMPS)/views: $(LANE)/6_final.odb $(LANE)/6_final.spef FORCE
	$(call stamp,$< $(LANE)/6_final.spef $(LANE_DIR)/abstract.tcl flow/handoff/port_timing.tcl $(COMMON_FILES) $(COMMON_DIR)/sdc.tcl $(COMMON_DIR)/rc.tcl $(LANE_SDC_FILES),)

# One session a corner: with both loaded, the fast view would get the slow clock-to-output.
$(LANE)/ifm_lane_%.lib: $(LANE_STAMPS)/views
	$(call run,env $(lane_env) CORNER=$* openroad -no_init -exit $(LANE_DIR)/abstract.tcl,$(LANE_LOGS)/7_abstract_$*.log)

# SIGN-OFF
# The configuration's files follow BUILD through its variable build. A run that fails still
# writes its report, so the rule goes on after a FAIL and keeps the run's last line, its verdict,
# in the file verdict beside the report. make signoff reads it from there.
$(LANE_STAMPS)/signoff: $(LANE)/6_final.odb $(LANE)/6_final.gds $(LANE)/1_synth.v FORCE
	$(call stamp,$< $(LANE)/6_final.gds $(LANE)/1_synth.v signoff/ifm_lane.toml signoff/ifm_lane.limits.toml signoff/pending $(LANE_JSON) $(LANE_RTL) $(LANE_BENCH) rtl/models/fakeregfile_128x64.sv $(LANE_SDC_FILES) constraints/ifm_lane.shift.sdc,)

$(LANE_SIGNOFF)/report.json $(LANE_SIGNOFF)/verdict &: $(LANE_STAMPS)/signoff
	signoff run signoff/ifm_lane.toml -D build=$(BUILD) --out $(LANE_SIGNOFF) > $(LANE_LOGS)/8_signoff.log 2>&1 || true
	@mkdir -p $(LANE_SIGNOFF)
	@tail -1 $(LANE_LOGS)/8_signoff.log > $(LANE_SIGNOFF)/verdict
	@tail -3 $(LANE_LOGS)/8_signoff.log
	@test -f $(LANE_SIGNOFF)/report.json

# REPORTS
$(LANE_STAMPS)/image: $(LANE)/4_place.odb FORCE
	$(call stamp,$< $(LANE_DIR)/image.tcl,)

$(LANE)/reports/4_place.png: $(LANE_STAMPS)/image
	$(call run,env $(lane_env) QT_QPA_PLATFORM=offscreen openroad -no_init -gui -exit $(LANE_DIR)/image.tcl,$(LANE_LOGS)/4_place_image.log)

# The README's picture: the same view at 400 pixels, reduced to a few colours.
pictures: doc/images/ifm_lane_place.png

doc/images/ifm_lane_place.png: $(LANE_STAMPS)/image
	$(call run,env $(lane_env) IMAGE_WIDTH=400 IMAGE_FILE=$(abspath $(LANE)/reports/4_place_small.png) QT_QPA_PLATFORM=offscreen openroad -no_init -gui -exit $(LANE_DIR)/image.tcl,$(LANE_LOGS)/4_place_small.log)
	pngquant --force --quality 40-70 --output $@ -- $(LANE)/reports/4_place_small.png

LANE_IR_FEED_PITCH ?= 10
export LANE_IR_FEED_PITCH
$(LANE_STAMPS)/ir: $(LANE)/4_place.odb FORCE
	$(call stamp,$< $(LANE_DIR)/ir.tcl $(COMMON_FILES) $(COMMON_DIR)/rc.tcl $(LANE_SDC_FILES),LANE_IR_FEED_PITCH)

$(LANE)/reports/4_place_ir.rpt: $(LANE_STAMPS)/ir
	$(call run,env $(lane_env) openroad -no_init -exit $(LANE_DIR)/ir.tcl,$(LANE_LOGS)/4_place_ir.log)

clean_lane:
	rm -rf $(LANE)

FORCE:

# TOP
-include flow/top.mk

# OWN CHECKS
include flow/checks.mk

# SIGN-OFF OF BOTH LEVELS
# Every level from its sources to GDS, the sign-off command at each level, then the project's own
# checks on the final layouts. It takes hours and runs outside CI. Every level and check runs, and
# the target fails at the end unless both levels read SIGNOFF PASS and every own check passes.
# A miss with a row in signoff/pending fails its check here (PENDING=fail), although CI accepts it.
.PHONY: signoff signoff_summary own_checks
signoff: lane_signoff top_signoff
	-$(MAKE) --no-print-directory own_checks PENDING=fail
	@$(MAKE) --no-print-directory signoff_summary

# Each level's verdict and the own checks' results, as the last runs left them.
signoff_summary:
	@echo "SIGN-OFF SUMMARY"; failed=; \
	for report in $(LANE_SIGNOFF) $(TOP_SIGNOFF); do \
	  level=$$(basename $$report); verdict=$$(cat $$report/verdict 2>/dev/null); \
	  printf '%-12s %s\n' $$level "$${verdict:-no verdict in $$report}"; \
	  [ "$$(echo $$verdict | cut -d' ' -f1,2)" = "SIGNOFF PASS" ] || failed="$$failed $$level"; \
	done; \
	results=$(CHECKS)/own_checks.txt; \
	passed=$$(grep -c '^PASS ' $$results 2>/dev/null); misses=$$(sed -n 's/^FAIL //p' $$results 2>/dev/null | xargs); \
	if [ "$$(tail -1 $$results 2>/dev/null)" = "own checks passed" ]; then \
	  printf '%-12s %s passed\n' "own checks" $$passed; \
	elif [ -f $$results ]; then \
	  printf '%-12s %s passed, failed: %s\n' "own checks" $${passed:-0} "$${misses:-none, but the run did not finish}"; \
	  failed="$$failed own_checks"; \
	else \
	  printf '%-12s %s\n' "own checks" "no results in $$results"; failed="$$failed own_checks"; \
	fi; \
	if [ -n "$$failed" ]; then echo "not signed off:$$failed"; exit 1; fi; \
	echo "signed off"

# Each check runs as a make target of its own, so that one failure stops none of the others, and
# its result goes to own_checks.txt in CHECKS. A dry run (make -n) still runs this recipe for its
# calls of make, so it keeps no results.
own_results = $(if $(findstring n,$(firstword -$(MAKEFLAGS))),/dev/null,$(CHECKS)/own_checks.txt)

own_checks:
	@mkdir -p $(CHECKS); : > $(own_results); failed=; \
	run_check() { name=$$1; shift; \
	  if $(MAKE) --no-print-directory "$$@"; then result=PASS; else result=FAIL; failed="$$failed $$name"; fi; \
	  echo "$$result $$name" >> $(own_results); }; \
	for level in ifm_lane ifm_top; do \
	  run_check vt_share_$$level check_vt_share LEVEL=$$level DB=$(BUILD)/$$level/6_final.odb; \
	  run_check aging_derate_$$level check_aging_derate LEVEL=$$level DB=$(BUILD)/$$level/6_final.odb; \
	  run_check clock_trunks_$$level check_clock_trunks LEVEL=$$level DB=$(BUILD)/$$level/6_final.odb; \
	  run_check clock_slew_$$level check_clock_slew LEVEL=$$level; \
	  run_check scan_shift_$$level check_scan_shift LEVEL=$$level NETLIST=$(BUILD)/$$level/6_final.v \
	    SCAN_LANE_NETLIST=$(LANE)/6_final.v; \
	  run_check floorplan_$$level check_floorplan LEVEL=$$level DB=$(BUILD)/$$level/6_final.odb; \
	done; \
	run_check reserved_tracks check_reserved_tracks DB=$(LANE)/6_final.odb; \
	run_check reset_x check_reset_x; \
	run_check flat_timing check_flat_timing; \
	run_check timing_model check_timing_model; \
	run_check timing_model_fault check_timing_model_fault; \
	run_check faults check_faults FAULT_ROUTED_DB=$(LANE)/6_final.odb; \
	if [ -n "$$failed" ]; then echo "own checks failed:$$failed" | tee -a $(own_results); exit 1; fi; \
	echo "own checks passed" | tee -a $(own_results)
include flow/reports.mk
include flow/handoff.mk
