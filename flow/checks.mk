# OWN CHECKS
# What signoff does not measure. Each target reads the files that its variables name, so that it
# runs on any build folder, keeps its full report in CHECKS and prints its PASS and FAIL lines.
BUILD ?= build
CHECKS ?= $(BUILD)/checks
LEVEL ?= ifm_lane
MODES ?= func shift
CORNERS ?= slow typical fast
FLAT_CORNERS ?= SS TT FF
SIGNOFF_OUT ?= $(BUILD)/signoff

.PHONY: check_vt_share check_aging_derate check_reset_x check_scan_shift check_clock_trunks \
  check_reserved_tracks check_flat_timing check_clock_slew check_faults check_floorplan

# PENDING ROWS
# A miss whose key has a row in signoff/pending prints FAIL with "(pending: KEY)" but leaves the
# script's status at 0, which CI relies on. With PENDING=fail, as make signoff sets it, such a miss
# fails its check too.
PENDING ?= accept
$(if $(filter-out accept fail,$(PENDING)),$(error PENDING is accept or fail, not $(PENDING)))
pending_mark := (pending:
pending_miss = $(if $(filter fail,$(PENDING)),grep -q '^FAIL .*$(pending_mark) ' $(1),false)

# A check's report goes to its file; the run stops on a failure, after its lines are shown.
define check_run
	@mkdir -p $(CHECKS)
	@$(1) > $(2) 2>&1 && ! $(call pending_miss,$(2)); status=$$?; grep -E '^(PASS|FAIL|note)|checks,' $(2); \
	if [ $$status -ne 0 ]; then echo "see $(2)"; exit 1; fi
endef

sta_env = LANE_M6_POWER_TRIPLES=$(LANE_M6_POWER_TRIPLES) LANE_M5_STRAP_PITCH=$(LANE_M5_STRAP_PITCH) \
  LANE_M5_STRAP_WIDTH=$(LANE_M5_STRAP_WIDTH)

# SLVT SHARE
check_vt_share: DB ?= $(BUILD)/$(LEVEL)/4_place.odb
check_vt_share:
	$(call check_run,env LEVEL=$(LEVEL) DB=$(DB) openroad -no_init -exit scripts/check_vt_share.tcl,$(CHECKS)/vt_share_$(LEVEL).txt)

# AGING DERATE
# One session for each mode and corner; every pair runs, and the target fails if any failed.
check_aging_derate: DB ?= $(BUILD)/$(LEVEL)/4_place.odb
check_aging_derate:
	@mkdir -p $(CHECKS)
	@for mode in $(MODES); do for corner in $(CORNERS); do \
	  report=$(CHECKS)/aging_derate_$(LEVEL)_$${mode}_$$corner.txt; \
	  lane_lib=$(if $(filter ifm_top,$(LEVEL)),$(BUILD)/ifm_lane/ifm_lane_$$corner.lib); \
	  env LEVEL=$(LEVEL) DB=$(DB) MODE=$$mode CORNER=$$corner LANE_LIB=$$lane_lib \
	    openroad -no_init -exit scripts/check_aging_derate.tcl > $$report 2>&1 && ! $(call pending_miss,$$report) \
	    || failed="$$failed $$report"; \
	  grep -E '^(PASS|FAIL|note)|checks,' $$report; \
	done; done; if [ -n "$$failed" ]; then echo "see$$failed"; exit 1; fi

# FOUR-STATE RESET
TOP_NETLIST ?= $(BUILD)/ifm_top/1_synth.v
LANE_NETLIST ?= $(BUILD)/ifm_lane/1_synth.v
check_reset_x:
	$(call check_run,env TOP_NETLIST=$(TOP_NETLIST) LANE_NETLIST=$(LANE_NETLIST) WORK=$(CHECKS)/reset_x \
	  python3 scripts/check_reset_x.py,$(CHECKS)/reset_x.txt)

# SCAN SHIFT
# NETLIST is the level's scan-stitched netlist; the top's also needs the partition's.
SCAN_LANE_NETLIST ?= $(BUILD)/ifm_lane/4_place.v
check_scan_shift: NETLIST ?= $(BUILD)/$(LEVEL)/4_place.v
check_scan_shift:
	$(call check_run,env LEVEL=$(LEVEL) NETLIST=$(NETLIST) LANE_NETLIST=$(SCAN_LANE_NETLIST) WORK=$(CHECKS)/scan_$(LEVEL) \
	  python3 scripts/check_scan_shift.py,$(CHECKS)/scan_shift_$(LEVEL).txt)

# CLOCK TRUNKS AND RESERVED TRACKS
# Both need a database after detailed routing; the reserved tracks are the partition's.
check_clock_trunks: DB ?= $(BUILD)/$(LEVEL)/6_route.odb
check_clock_trunks:
	$(call check_run,env LEVEL=$(LEVEL) DB=$(DB) openroad -no_init -exit scripts/check_clock_trunks.tcl,$(CHECKS)/clock_trunks_$(LEVEL).txt)

check_reserved_tracks: DB ?= $(BUILD)/ifm_lane/6_route.odb
check_reserved_tracks:
	$(call check_run,env $(sta_env) DB=$(DB) openroad -no_init -exit scripts/check_reserved_tracks.tcl,$(CHECKS)/reserved_tracks.txt)

# FLAT TIMING
# Both levels' final netlists and parasitics as signoff writes them; % in a SPEF name stands for
# the corner. Empty SPEF names give a dry run with ideal nets.
FLAT_TOP_NETLIST ?= $(SIGNOFF_OUT)/ifm_top/layout/final.v
FLAT_LANE_NETLIST ?= $(SIGNOFF_OUT)/ifm_lane/layout/final.v
TOP_SPEF ?= $(SIGNOFF_OUT)/ifm_top/parasitics/%.spef
LANE_SPEF ?= $(SIGNOFF_OUT)/ifm_lane/parasitics/%.spef
check_flat_timing:
	@mkdir -p $(CHECKS)
	@for mode in $(MODES); do for corner in $(FLAT_CORNERS); do \
	  report=$(CHECKS)/flat_timing_$${mode}_$$corner.txt; \
	  env MODE=$$mode CORNER=$$corner WORK=$(CHECKS)/flat_liberty TOP_NETLIST=$(FLAT_TOP_NETLIST) LANE_NETLIST=$(FLAT_LANE_NETLIST) \
	    TOP_SPEF=$(subst %,$$corner,$(TOP_SPEF)) LANE_SPEF=$(subst %,$$corner,$(LANE_SPEF)) \
	    sta -no_init -exit scripts/check_flat_timing.tcl > $$report 2>&1 && ! $(call pending_miss,$$report) \
	    || failed="$$failed $$report"; \
	  grep -E '^(PASS|FAIL|note)|checks,' $$report; \
	done; done; if [ -n "$$failed" ]; then echo "see$$failed"; exit 1; fi

# FLOORPLAN
# The partition's check also reads its database before placement, the top's the partition's LEF.
check_floorplan: DB ?= $(BUILD)/$(LEVEL)/4_place.odb
check_floorplan:
	$(call check_run,env LEVEL=$(LEVEL) DB=$(DB) \
	  $(if $(filter ifm_top,$(LEVEL)),LANE_LEF=$(LANE_LEF),FLOORPLAN_DB=$(BUILD)/ifm_lane/2_floorplan.odb) \
	  openroad -no_init -exit scripts/check_floorplan.tcl,$(CHECKS)/floorplan_$(LEVEL).txt)

# PLANTED FAULTS
# Each check must fail on its own planted fault, on the item that the fault breaks. The inputs
# are the variables above; FAULT_DB is a partition database after placement, FAULT_ROUTED_DB one
# after detailed routing.
FAULT_DB ?= $(BUILD)/ifm_lane/4_place.odb
FAULT_ROUTED_DB ?= $(BUILD)/ifm_lane/6_route.odb
FAULT_SCAN_NETLIST ?= $(BUILD)/ifm_lane/4_place.v
FAULT_FINAL_DB ?= $(BUILD)/ifm_lane/6_final.odb
FAULT_FINAL_SPEF ?= $(BUILD)/ifm_lane/6_final.spef

define expect_failure
	@mkdir -p $(CHECKS)
	@env BREAK=$(1) $(2) > $(CHECKS)/fault_$(1).txt 2>&1; status=$$?; \
	if [ $$status -ne 0 ] && grep -q '^FAIL $(3)' $(CHECKS)/fault_$(1).txt; then \
	  echo "$(1): fails on $(3), as it must"; \
	else echo "$(1): did not fail on $(3), see $(CHECKS)/fault_$(1).txt"; exit 1; fi
endef

check_faults:
	$(call expect_failure,slvt,LEVEL=ifm_lane DB=$(FAULT_DB) openroad -no_init -exit scripts/check_vt_share.tcl,slvt)
	$(call expect_failure,no_aging,LEVEL=ifm_lane DB=$(FAULT_DB) MODE=func CORNER=slow SCRATCH=$(CHECKS)/no_aging \
	  openroad -no_init -exit scripts/check_aging_derate.tcl,cell_late_data)
	$(call expect_failure,closed_gate,TOP_NETLIST=$(TOP_NETLIST) LANE_NETLIST=$(LANE_NETLIST) WORK=$(CHECKS)/closed_gate \
	  python3 scripts/check_reset_x.py,gated_registers)
	$(call expect_failure,short_reset,TOP_NETLIST=$(TOP_NETLIST) LANE_NETLIST=$(LANE_NETLIST) WORK=$(CHECKS)/short_reset \
	  python3 scripts/check_reset_x.py,opt_valid)
	$(call expect_failure,cut_chain,LEVEL=ifm_lane NETLIST=$(FAULT_SCAN_NETLIST) WORK=$(CHECKS)/cut_chain \
	  python3 scripts/check_scan_shift.py,chain_1_traced)
	$(call expect_failure,gate_off,LEVEL=ifm_lane NETLIST=$(FAULT_SCAN_NETLIST) WORK=$(CHECKS)/gate_off \
	  python3 scripts/check_scan_shift.py,chain_[0-9]*_shift)
	$(call expect_failure,power_wire,$(sta_env) DB=$(FAULT_DB) openroad -no_init -exit scripts/check_reserved_tracks.tcl,clear_power)
	$(call expect_failure,m3_trunk,LEVEL=ifm_lane DB=$(FAULT_ROUTED_DB) openroad -no_init -exit scripts/check_clock_trunks.tcl,layers)
	$(call expect_failure,weak_buffer,LEVEL=ifm_lane DB=$(FAULT_FINAL_DB) SPEF=$(FAULT_FINAL_SPEF) MODE=func CORNER=slow \
	  openroad -no_init -exit scripts/check_clock_slew.tcl,slew)
	$(call expect_failure,lane_spef,MODE=func CORNER=SS WORK=$(CHECKS)/flat_liberty TOP_NETLIST=$(FLAT_TOP_NETLIST) LANE_NETLIST=$(FLAT_LANE_NETLIST) \
	  TOP_SPEF=$(subst %,SS,$(TOP_SPEF)) LANE_SPEF=$(subst %,SS,$(LANE_SPEF)) sta -no_init -exit scripts/check_flat_timing.tcl,parasitics)

# CLOCK SLEW
# Every pin of every clock tree on the final layout, each mode and corner in a session of its own,
# with the flow's extracted parasitics; over 50 ps fails.
check_clock_slew: DB ?= $(BUILD)/$(LEVEL)/6_final.odb
check_clock_slew: SPEF ?= $(BUILD)/$(LEVEL)/6_final.spef
check_clock_slew:
	@mkdir -p $(CHECKS)
	@for mode in $(MODES); do for corner in $(CORNERS); do \
	  report=$(CHECKS)/clock_slew_$(LEVEL)_$${mode}_$$corner.txt; \
	  lane_lib=$(if $(filter ifm_top,$(LEVEL)),$(BUILD)/ifm_lane/ifm_lane_$$corner.lib); \
	  env LEVEL=$(LEVEL) DB=$(DB) SPEF=$(SPEF) MODE=$$mode CORNER=$$corner LANE_LIB=$$lane_lib \
	    openroad -no_init -exit scripts/check_clock_slew.tcl > $$report 2>&1 && ! $(call pending_miss,$$report) \
	    || failed="$$failed $$report"; \
	  grep -E '^(PASS|FAIL|note)|checks,' $$report; \
	done; done; if [ -n "$$failed" ]; then echo "see$$failed"; exit 1; fi
