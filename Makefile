# Frostline-KMB build

include tools/make.mk

.DEFAULT_GOAL := all
.DELETE_ON_ERROR:
SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c

# ASAP7 kit
FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
LIB_DIR := $(PLATFORM_DIR)/lib/NLDM
LEF_DIR := $(PLATFORM_DIR)/lef
VT_FLAVOURS := RVT LVT SLVT

# Slow corner Liberty, standard cells first and the SRAM last
slow_libs = $(foreach vt,$(VT_FLAVOURS),\
  $(LIB_DIR)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib \
  $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz)
SRAM_LIBS := $(LIB_DIR)/fakeram_256x128.lib
SLOW_LIBS := $(slow_libs) $(SRAM_LIBS)

# Technology, cell and SRAM abstracts
TECH_LEF := $(LEF_DIR)/asap7_tech_1x_201209.lef
CELL_LEFS := $(LEF_DIR)/asap7sc7p5t_28_R_1x_220121a.lef $(LEF_DIR)/asap7sc7p5t_28_L_1x_220121a.lef \
  $(LEF_DIR)/asap7sc7p5t_28_SL_1x_220121a.lef
SRAM_LEFS := $(LEF_DIR)/fakeram_256x128.lef
RC_SETTINGS := $(PLATFORM_DIR)/setRC.tcl
TRACKS := $(PLATFORM_DIR)/openRoad/make_tracks.tcl

# Cells kept out of synthesis: flops without a scan twin, falling-edge and
# scan flops, latches, and the kit's smallest cells, which crowd the pins
DONT_USE := DFFHQx4_* DFFLQ* SDF* DHL* DLL* *x1p*_ASAP7* *xp*_ASAP7*

# Kit cells that the RTL instantiates and layout must keep
KEEP_CELLS := *u_icg *u_tie

export THREADS PLATFORM_DIR TECH_LEF CELL_LEFS SRAM_LEFS RC_SETTINGS TRACKS SLOW_LIBS DONT_USE

# Run one step, keep its log and add its run time to the level's record
# (arguments: level folder, step name, command)
define timed
	@mkdir -p $(1)
	@echo "== $(2)"
	@start=$$(date +%s); \
	$(3) 2>&1 | tee $(1)/$(2).log; \
	status=$$?; \
	echo "$(2) $$(( $$(date +%s) - start )) s" >> $(1)/run_times.txt; \
	exit $$status
endef

# Give each source file the date at which its content last changed, so
# that a new checkout redoes only the stages whose inputs differ
DATES_KEPT := $(shell mkdir -p build && python3 scripts/keep_dates.py build 2>&1 || echo "keep_dates failed")
ifneq ($(DATES_KEPT),)
$(error $(DATES_KEPT))
endif

# Write a level's layout settings, one to a line, to a file whose date
# changes only when they do, so that a changed setting redoes the level
.PHONY: FORCE
FORCE:
empty :=
space := $(empty) $(empty)
define settings_stamp
	@mkdir -p $(@D)
	@tmp=$$(mktemp $@.XXXXXX) && echo '$(1)' | tr ' ' '\n' > $$tmp && \
	  if cmp -s $$tmp $@; then rm -f $$tmp; else chmod 644 $$tmp && mv -f $$tmp $@; fi
endef

# Levels
LEVELS :=
include $(sort $(wildcard flow/*/rules.mk))

# Reference model and bench
include tests/rules.mk

# The project's own checks
include checks/rules.mk

# Revision B
include eco/rules.mk

# Bad-input tests of the project's own checks and of the unit benches,
# revision B's own limits and the cell breakdown, one include each
-include tests/scan/rules.mk tests/checks/rules.mk tests/mutants/rules.mk tests/unit/rules.mk scripts/size.mk

# Hand-off of both revisions
include flow/handoff.mk

# Sign-off of the whole design: every level from its sources to GDS, a
# whole sign-off run at each level, the partition first, then revision B's
# metal change and its sign-off at each level, the project's own checks and
# the hand-off. Every part runs even where an earlier one fails, and the
# target fails if any did. It runs outside CI.
SIGNOFF_PARTS := kmb_join signoff-kmb_join kmb_top signoff-kmb_top kmb_join_revb signoff-kmb_join_revb \
  kmb_top_revb signoff-kmb_top_revb checks check-scan-revb targets handoff
# Cores for each sign-off run. The top's whole run peaked at 46.7 GB with six
# (runs/top-signoff.rst, run 3); with eight it ran out of a 47 GB machine's
# memory and was stopped.
SIGNOFF_JOBS ?= 6
# More options for each run, such as --record
SIGNOFF_FLAGS ?=
.PHONY: signoff signoff-kmb_join signoff-kmb_top signoff-kmb_join_revb signoff-kmb_top_revb
signoff:
	@failed=""; \
	for part in $(SIGNOFF_PARTS); do \
	  $(MAKE) --no-print-directory $$part || failed="$$failed $$part"; \
	done; \
	echo "signoff: failed:$${failed:- none}"; \
	[ -z "$$failed" ]
# Revision B's configurations name the patched RTL and its design files,
# which its flows don't write
signoff-kmb_join_revb signoff-kmb_top_revb: revb-rtl
signoff-kmb_join signoff-kmb_top signoff-kmb_join_revb signoff-kmb_top_revb: signoff-%:
	$(SIGNOFF) run signoff/$*.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out build/signoff/$*

.PHONY: all clean $(LEVELS) $(addprefix clean-,$(LEVELS))
all: $(LEVELS)

# Remove every level's build folder, or one level's (make clean-kmb_join)
clean: $(addprefix clean-,$(LEVELS))
$(addprefix clean-,$(LEVELS)): clean-%:
	rm -rf build/$*
