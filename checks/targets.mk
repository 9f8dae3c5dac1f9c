# Targets that sign-off leaves to the project: flat timing, clocks and layout

TARGETS_DIR := build/checks/targets

# Database of the top that the checks read. The top is routed globally
# for now, so its wires are estimated from the global routes until a
# detailed route can be extracted. The partition enters with its final
# netlist and the parasitics that its routed timing extracted, one file a
# corner, and these must not be older than its final database.
TARGETS_TOP_STAGE ?= 6_final
TARGETS_TOP_DB := $(TOP_DIR)/$(TARGETS_TOP_STAGE).odb
TARGETS_TOP_OUT := $(TARGETS_DIR)/kmb_top/$(TARGETS_TOP_STAGE)
TARGETS_JOIN_DB := $(JOIN_DIR)/6_final.odb
TARGETS_JOIN_OUT := $(TARGETS_DIR)/kmb_join/6_final
TARGETS_PARTITIONS := u_join0 u_join1 u_join2 u_join3
TARGETS_MODES := func shift
TARGETS_CORNERS := slow fast
targets_libs = $(if $(filter slow,$(1)),$(SLOW_LIBS),$(JOIN_FAST_LIBS))

# The checks read other levels' build folders and never rebuild them, so
# their inputs are no prerequisites here. Every run starts afresh and
# fails on a missing or stale input.
.PHONY: targets targets-timing targets-clock targets-layout targets-top-netlist test-targets targets-force
targets: targets-timing targets-clock targets-layout
targets-force:

# Run one session, keep its log and its run time. The verdict is read
# from the log afterwards, so a failed session does not stop the others.
define targets_run
	@mkdir -p $(dir $(1))
	@echo "== $(1)"
	@start=$$(date +%s); { $(2) 2>&1 | tee $(1); } || true; \
	  echo "$(1) $$(( $$(date +%s) - start )) s" >> $(TARGETS_DIR)/run_times.txt
endef

# Judge each log against the open items; status is 1 once one fails
targets_gate = for log in $(2); do python3 scripts/open_items.py --log $$log --key $(1) || status=1; done

# Top netlist and parasitics from the chosen database
targets-top-netlist: $(TARGETS_TOP_OUT)/netlist.v
$(TARGETS_TOP_OUT)/netlist.v $(TARGETS_TOP_OUT)/parasitics.spef &: scripts/targets/top_parasitics.tcl targets-force
	@mkdir -p $(@D)
	TARGETS_DB=$(TARGETS_TOP_DB) TARGETS_NETLIST=$(@D)/netlist.v TARGETS_SPEF=$(@D)/parasitics.spef \
	  $(CHECK_PNR_RUN) scripts/targets/top_parasitics.tcl 2>&1 | tee $(@D)/parasitics.log

# One timing session: the top with its partitions, or the partition alone
# (arguments: level, mode, corner)
targets_env = LEVEL=$(1) BUILD_DIR=$(TARGETS_DIR) TARGETS_MODE=$(2) TARGETS_CORNER=$(3) \
  TARGETS_LIBS="$(call targets_libs,$(3))" TARGETS_SDC=constraints/$(1)_$(2).sdc TARGETS_TOP=$(1) \
  $(if $(filter kmb_top,$(1)),\
    TARGETS_DB=$(TARGETS_TOP_DB) TARGETS_NETLIST=$(TARGETS_TOP_OUT)/netlist.v TARGETS_SPEF=$(TARGETS_TOP_OUT)/parasitics.spef \
    TARGETS_PARTITION_NETLIST=$(JOIN_DIR)/final.v TARGETS_PARTITION_SPEF=$(JOIN_DIR)/final_func_$(3).spef \
    TARGETS_PARTITION_DB=$(TARGETS_JOIN_DB) TARGETS_PARTITIONS="$(TARGETS_PARTITIONS)",\
    TARGETS_NETLIST=$(JOIN_DIR)/final.v TARGETS_SPEF=$(JOIN_DIR)/final_func_$(3).spef \
    TARGETS_PARTITION_DB=$(TARGETS_JOIN_DB))

# Flat timing of the top in both modes at both corners
TARGETS_TIMING_LOGS := $(foreach mode,$(TARGETS_MODES),$(foreach corner,$(TARGETS_CORNERS),$(TARGETS_TOP_OUT)/flat_$(mode)_$(corner).log))
targets-timing: $(TARGETS_TIMING_LOGS)
	@status=0; $(call targets_gate,flat_timing_kmb_top,$^); exit $$status
$(TARGETS_TOP_OUT)/flat_%.log: $(TARGETS_TOP_OUT)/netlist.v scripts/targets/flat_timing.tcl scripts/targets/level_session.tcl targets-force
	$(call targets_run,$@,$(call targets_env,kmb_top,$(word 1,$(subst _, ,$*)),$(word 2,$(subst _, ,$*))) \
	  TARGETS_CHECK=flat_timing TARGETS_OUT=$(@D)/flat_$* $(CHECK_PNR_RUN) scripts/targets/flat_timing.tcl)

# Clock insertion and port registers, the partition alone and the top
# with its partitions, in functional mode at both corners
TARGETS_JOIN_CLOCK_LOGS := $(foreach corner,$(TARGETS_CORNERS),$(TARGETS_JOIN_OUT)/clock_$(corner).log)
TARGETS_TOP_CLOCK_LOGS := $(foreach corner,$(TARGETS_CORNERS),$(TARGETS_TOP_OUT)/clock_$(corner).log)
targets-clock: $(TARGETS_JOIN_CLOCK_LOGS) $(TARGETS_TOP_CLOCK_LOGS)
	@status=0; $(call targets_gate,clock_targets_kmb_join,$(TARGETS_JOIN_CLOCK_LOGS)); \
	  $(call targets_gate,clock_targets_kmb_top,$(TARGETS_TOP_CLOCK_LOGS)); exit $$status
$(TARGETS_JOIN_OUT)/clock_%.log: scripts/targets/clock_targets.tcl scripts/targets/level_session.tcl targets-force
	$(call targets_run,$@,$(call targets_env,kmb_join,func,$*) TARGETS_CHECK=clock $(CHECK_PNR_RUN) scripts/targets/clock_targets.tcl)
$(TARGETS_TOP_OUT)/clock_%.log: $(TARGETS_TOP_OUT)/netlist.v scripts/targets/clock_targets.tcl scripts/targets/level_session.tcl targets-force
	$(call targets_run,$@,$(call targets_env,kmb_top,func,$*) TARGETS_CHECK=clock $(CHECK_PNR_RUN) scripts/targets/clock_targets.tcl)

# Layout targets of each level, with the floorplan check's own items on
# the same database. The drop of each rail comes from the flow's analysis
# of the placed level, which must not be older than that placement.
TARGETS_LAYOUT_LOGS := $(TARGETS_JOIN_OUT)/layout.log $(TARGETS_TOP_OUT)/layout.log
targets-layout: $(TARGETS_LAYOUT_LOGS)
	@status=0; $(call targets_gate,layout_targets_kmb_join,$(TARGETS_JOIN_OUT)/layout.log); \
	  $(call targets_gate,layout_targets_kmb_top,$(TARGETS_TOP_OUT)/layout.log); exit $$status
$(TARGETS_DIR)/%/floorplan.log: scripts/floorplan_check.tcl targets-force
	$(call targets_run,$@,$(call check_floorplan,$(word 1,$(subst /, ,$*)),$(word 2,$(subst /, ,$*))))
targets_layout = CHECK_LEVEL=$(1) CHECK_DB=build/$(1)/$(2).odb TARGETS_FLOORPLAN_LOG=$(TARGETS_DIR)/$(1)/$(2)/floorplan.log \
  TARGETS_DROP_REPORTS="$(3)" TARGETS_SIGNOFF_REPORTS="$(4)" $(CHECK_PNR_RUN) scripts/targets/layout_targets.tcl
$(TARGETS_JOIN_OUT)/layout.log: $(TARGETS_JOIN_OUT)/floorplan.log scripts/targets/layout_targets.tcl targets-force
	$(call targets_run,$@,$(call targets_layout,kmb_join,6_final,kmb_join $(JOIN_DIR)/place_summary.txt $(JOIN_DIR)/3_place.odb,\
	  kmb_join build/signoff/kmb_join/report.json))
$(TARGETS_TOP_OUT)/layout.log: $(TARGETS_TOP_OUT)/floorplan.log scripts/targets/layout_targets.tcl targets-force
	$(call targets_run,$@,$(call targets_layout,kmb_top,$(TARGETS_TOP_STAGE),kmb_top $(TOP_DIR)/place_summary.txt $(TOP_DIR)/3_place.odb \
	  kmb_join $(JOIN_DIR)/place_summary.txt $(JOIN_DIR)/3_place.odb,kmb_top build/signoff/kmb_top/report.json kmb_join build/signoff/kmb_join/report.json))

# Each check fed a bad input must fail
test-targets:
	TARGETS_RUN="$(CHECK_PNR_RUN)" TARGETS_LIBS="$(SLOW_LIBS)" tests/targets/run_tests.sh
