# HAND-OFF
# Both levels' views for the chip, from the final layouts: each level's final database, netlist
# and GDS are prerequisites of a stamp of their own, which hashes them, so that a clean build makes
# the layouts first and the views follow a changed layout, never a newer date alone.
HANDOFF ?= $(BUILD)/handoff
HANDOFF_WORK ?= $(BUILD)/handoff_work
HANDOFF_LOGS := $(HANDOFF_WORK)/logs
export HANDOFF_DIR := flow/handoff
HANDOFF_CORNERS := slow typical fast
HANDOFF_LANE := $(HANDOFF)/ifm_lane
HANDOFF_TOP := $(HANDOFF)/ifm_top

HANDOFF_VIEWS = $(foreach level,ifm_lane ifm_top,$(addprefix $(HANDOFF)/$(level)/$(level),.gds .v .lef \
  $(foreach corner,$(HANDOFF_CORNERS),_$(corner).lib _$(corner).spef) .func.sdc .shift.sdc) $(HANDOFF)/$(level)/longlife.tcl) \
  $(HANDOFF)/setup.tcl $(HANDOFF)/partition_tracks.tcl $(HANDOFF)/trunk_guides.tcl

.PHONY: handoff check_timing_model check_timing_model_fault
handoff: $(HANDOFF_VIEWS)
	@cd $(HANDOFF) && find . -type f | sort | xargs ls -l | awk '{ printf "%12d  %s\n", $$5, $$9 }'

# A generated view names its generator on its first line.
define named_view
	@{ printf '%s %s%s\n' '$(1)' '$(3)' '$(2)'; cat $(4); } > $@.tmp && mv -f $@.tmp $@
endef

# LAYOUTS, NETLISTS AND PARASITICS
# The kit has one set of extraction rules: each level's final database is extracted once, and
# the SPEF goes out under each corner's name.
define handoff_level
$(HANDOFF_WORK)/stamps/$(1): $(BUILD)/$(1)/6_final.odb $(BUILD)/$(1)/6_final.v $(BUILD)/$(1)/6_final.gds FORCE
	$$(call stamp,$(BUILD)/$(1)/6_final.odb $(BUILD)/$(1)/6_final.v $(BUILD)/$(1)/6_final.gds,)

$(HANDOFF)/$(1)/$(1).gds: $(HANDOFF_WORK)/stamps/$(1)
	@mkdir -p $$(@D)
	cp $(BUILD)/$(1)/6_final.gds $$@

$(HANDOFF)/$(1)/$(1).v: $(HANDOFF_WORK)/stamps/$(1)
	@mkdir -p $$(@D)
	cp $(BUILD)/$(1)/6_final.v $$@

$(HANDOFF_WORK)/$(1)/extracted.spef: $(HANDOFF_WORK)/stamps/$(1) $(HANDOFF_DIR)/spef.tcl $(COMMON_DIR)/platform.tcl
	@mkdir -p $$(@D) $(HANDOFF_LOGS)
	$$(call run,env DB=$(BUILD)/$(1)/6_final.odb SPEF=$$@ openroad -no_init -exit $(HANDOFF_DIR)/spef.tcl,$(HANDOFF_LOGS)/$(1)_spef.log)

$(HANDOFF)/$(1)/$(1)_%.spef: $(HANDOFF_WORK)/$(1)/extracted.spef
	@mkdir -p $$(@D)
	cp $$< $$@

$(addprefix $(HANDOFF)/$(1)/,$(1).func.sdc $(1).shift.sdc longlife.tcl): $(HANDOFF)/$(1)/%: constraints/%
	@mkdir -p $$(@D)
	cp $$< $$@
endef
$(foreach level,ifm_lane ifm_top,$(eval $(call handoff_level,$(level))))

# CHIP SET-UP
$(HANDOFF)/setup.tcl: $(HANDOFF_DIR)/setup.tcl
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF)/partition_tracks.tcl: $(TOP_DIR)/partition_tracks.tcl
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF)/trunk_guides.tcl: $(COMMON_DIR)/trunk_guides.tcl
	@mkdir -p $(@D)
	cp $< $@

# PARTITION VIEWS
# The flow's own writers, in a folder whose database links name the final one: write_lef.tcl
# reads the placed database by name, and the final database has the same outline, pins and
# supply wires.
HANDOFF_LANE_WORK := $(HANDOFF_WORK)/ifm_lane
# The links are made once, ahead of the writers, which make -j may run side by side.
$(HANDOFF_LANE_WORK)/links: $(HANDOFF_WORK)/stamps/ifm_lane
	@mkdir -p $(HANDOFF_LANE_WORK) $(HANDOFF_LOGS)
	ln -sfn $(abspath $(LANE))/6_final.odb $(HANDOFF_LANE_WORK)/6_final.odb
	ln -sfn $(abspath $(LANE))/6_final.odb $(HANDOFF_LANE_WORK)/4_place.odb
	ln -sfn extracted.spef $(HANDOFF_LANE_WORK)/6_final.spef
	@touch $@

$(HANDOFF_LANE)/ifm_lane.lef: $(HANDOFF_LANE_WORK)/links $(HANDOFF_WORK)/stamps/ifm_lane $(LANE_DIR)/write_lef.tcl $(LANE_DIR)/grid.tcl $(COMMON_FILES)
	$(call run,env OUT_DIR=$(HANDOFF_LANE_WORK) openroad -no_init -exit $(LANE_DIR)/write_lef.tcl,$(HANDOFF_LOGS)/ifm_lane_lef.log)
	@mkdir -p $(@D)
	$(call named_view,#,,Written by flow/lane/write_lef.tcl from the final layout (make handoff).,$(HANDOFF_LANE_WORK)/ifm_lane.lef)

# One session a corner: with several loaded, the fast view would get the slow clock-to-output.
$(HANDOFF_LANE)/ifm_lane_%.lib: $(HANDOFF_LANE_WORK)/links $(HANDOFF_WORK)/stamps/ifm_lane $(HANDOFF_LANE_WORK)/extracted.spef $(LANE_DIR)/abstract.tcl \
  $(COMMON_FILES) $(COMMON_DIR)/sdc.tcl $(LANE_SDC_FILES)
	$(call run,env OUT_DIR=$(HANDOFF_LANE_WORK) CORNER=$* openroad -no_init -exit $(LANE_DIR)/abstract.tcl,$(HANDOFF_LOGS)/ifm_lane_$*_lib.log)
	@mkdir -p $(@D)
	$(call named_view,/*, */,Written by flow/lane/abstract.tcl from the final layout and its extracted parasitics (make handoff).,$(HANDOFF_LANE_WORK)/ifm_lane_$*.lib)

# TOP VIEWS
$(HANDOFF_TOP)/ifm_top.lef: $(HANDOFF_WORK)/stamps/ifm_top $(HANDOFF_DIR)/top_lef.tcl $(COMMON_DIR)/platform.tcl
	@mkdir -p $(HANDOFF_WORK)/ifm_top $(HANDOFF_LOGS) $(@D)
	$(call run,env DB=$(TOP)/6_final.odb LEF=$(HANDOFF_WORK)/ifm_top/ifm_top.lef openroad -no_init -exit $(HANDOFF_DIR)/top_lef.tcl,$(HANDOFF_LOGS)/ifm_top_lef.log)
	$(call named_view,#,,Written by flow/handoff/top_lef.tcl from the final layout (make handoff).,$(HANDOFF_WORK)/ifm_top/ifm_top.lef)

$(HANDOFF_TOP)/ifm_top_%.lib: $(HANDOFF_WORK)/stamps/ifm_top $(HANDOFF_TOP)/ifm_top_%.spef $(HANDOFF_LANE)/ifm_lane_%.lib \
  $(HANDOFF_DIR)/top_abstract.tcl $(HANDOFF_DIR)/port_timing.tcl $(COMMON_FILES) $(COMMON_DIR)/sdc.tcl $(TOP_SDC_FILES)
	@mkdir -p $(HANDOFF_WORK)/ifm_top $(HANDOFF_LOGS) $(@D)
	$(call run,env DB=$(TOP)/6_final.odb SPEF=$(HANDOFF_TOP)/ifm_top_$*.spef LANE_LIB=$(HANDOFF_LANE)/ifm_lane_$*.lib CORNER=$* \
	  LIB=$(HANDOFF_WORK)/ifm_top/ifm_top_$*.lib WORK=$(HANDOFF_WORK)/ifm_top openroad -no_init -exit $(HANDOFF_DIR)/top_abstract.tcl,$(HANDOFF_LOGS)/ifm_top_$*_lib.log)
	$(call named_view,/*, */,Written by flow/handoff/top_abstract.tcl from the final layout and its extracted parasitics with the partition views (make handoff).,$(HANDOFF_WORK)/ifm_top/ifm_top_$*.lib)

# TIMING MODELS AGAINST THEIR NETLISTS
# Each level's Liberty at each corner against its routed netlist and SPEF, the top's with the
# partition's views; every pair runs, and the target fails if any failed.
timing_model_env = LEVEL=$(1) CORNER=$(2) WORK=$(CHECKS)/timing_model/$(1)_$(2) NETLIST=$(HANDOFF)/$(1)/$(1).v \
  SPEF=$(HANDOFF)/$(1)/$(1)_$(2).spef MODEL=$(HANDOFF)/$(1)/$(1)_$(2).lib LANE_LIB=$(3)

check_timing_model: $(HANDOFF_VIEWS)
	@mkdir -p $(CHECKS)
	@for level in ifm_lane ifm_top; do for corner in $(HANDOFF_CORNERS); do \
	  report=$(CHECKS)/timing_model_$${level}_$$corner.txt; \
	  lane_lib=$$([ $$level = ifm_top ] && echo $(HANDOFF_LANE)/ifm_lane_$$corner.lib); \
	  env $(call timing_model_env,$${level},$${corner},$${lane_lib}) sta -no_init -exit scripts/check_timing_model.tcl > $$report 2>&1 \
	    && ! $(call pending_miss,$$report) || failed="$$failed $$report"; \
	  grep -E '^(PASS|FAIL|planting)|groups,' $$report; \
	done; done; if [ -n "$$failed" ]; then echo "see$$failed"; exit 1; fi

# The planted fault moves the top's largest setup arc of host_data at FF by 12 ps, in a copy.
TIMING_MODEL_FAULT ?= setup:host_data
check_timing_model_fault: $(HANDOFF_VIEWS)
	@mkdir -p $(CHECKS)
	@report=$(CHECKS)/fault_timing_model.txt; \
	env $(call timing_model_env,ifm_top,fast,$(HANDOFF_LANE)/ifm_lane_fast.lib) BREAK=$(TIMING_MODEL_FAULT) sta -no_init -exit scripts/check_timing_model.tcl > $$report 2>&1; status=$$?; \
	grep -E '^planting|^FAIL $(lastword $(subst :, ,$(TIMING_MODEL_FAULT))) ' $$report; \
	if [ $$status -ne 0 ] && grep -q '^FAIL $(lastword $(subst :, ,$(TIMING_MODEL_FAULT))) FF' $$report && tail -1 $$report | grep -q '^FAIL$$'; then \
	  echo "check_timing_model fails on the planted fault $(TIMING_MODEL_FAULT), as it must"; \
	else echo "check_timing_model did not fail on the planted fault $(TIMING_MODEL_FAULT), see $$report"; exit 1; fi

# SIGN-OFF
# Both configurations compare the committed views with these, so they are built first.
$(LANE_STAMPS)/signoff: $(HANDOFF_LANE)/ifm_lane.lef $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_LANE)/ifm_lane_$(corner).lib)
$(TOP_STAMPS)/signoff: $(HANDOFF_TOP)/ifm_top.lef $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_TOP)/ifm_top_$(corner).lib)
