# Join partition

KLAYOUT ?= klayout

LEVELS += kmb_join
JOIN_DIR := build/kmb_join

# Sources, the packages first
JOIN_RTL ?= rtl/kmb_pkg.sv rtl/kmb_join_pkg.sv $(filter-out rtl/kmb_join_pkg.sv,$(sort $(wildcard rtl/kmb_join*.sv))) \
  rtl/kmb_sram_256x128.sv rtl/kmb_clock_gate.sv rtl/kmb_revb_tie.sv
JOIN_SDC := constraints/kmb_join_func.sdc
JOIN_SHIFT_SDC := constraints/kmb_join_shift.sdc
JOIN_COMMON := $(wildcard flow/common/*.tcl)

# Core of the outline fixed at RTL freeze in um (the die adds 20 sites and
# 8 rows on each side), the channel beside each SRAM's pins in um, the
# channel's highest cell densities in percent from its mouth to its
# closed end, and the placement density. A single density of 40 over the
# whole channel left the mouths crowded at 58%, so the mouth now takes
# fewer cells and the closed end more.
JOIN_CORE_SIZE ?= 193.590 130.140
JOIN_SRAM_CHANNEL ?= 7.0
JOIN_CHANNEL_DENSITY ?= 20 45 75
JOIN_PLACE_DENSITY ?= 0.85

# Typical and fast corner Liberty, in the slow corner's order
corner_libs = $(foreach vt,$(VT_FLAVOURS),\
  $(LIB_DIR)/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib \
  $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz) $(SRAM_LIBS)
JOIN_TYPICAL_LIBS := $(call corner_libs,TT)
JOIN_FAST_LIBS := $(call corner_libs,FF)

# Settings that every layout step reads
join_env = LEVEL=kmb_join BUILD_DIR=$(JOIN_DIR) SDC_FILE=$(JOIN_SDC) SHIFT_SDC_FILE=$(JOIN_SHIFT_SDC) \
  CORE_SIZE="$(JOIN_CORE_SIZE)" SRAM_CHANNEL=$(JOIN_SRAM_CHANNEL) PLACE_DENSITY=$(JOIN_PLACE_DENSITY) \
  CHANNEL_DENSITY="$(JOIN_CHANNEL_DENSITY)" TYPICAL_LIBS="$(JOIN_TYPICAL_LIBS)" FAST_LIBS="$(JOIN_FAST_LIBS)"

.PHONY: kmb_join kmb_join-synth kmb_join-floorplan kmb_join-pdn kmb_join-place kmb_join-early kmb_join-cts \
  kmb_join-route kmb_join-gds kmb_join-views kmb_join-timing
kmb_join: kmb_join-place kmb_join-cts kmb_join-route kmb_join-gds kmb_join-views kmb_join-timing
kmb_join-synth: $(JOIN_DIR)/synth.v
kmb_join-floorplan: $(JOIN_DIR)/1_floorplan.odb
kmb_join-pdn: $(JOIN_DIR)/2_pdn.odb
kmb_join-place: $(JOIN_DIR)/3_place.def $(JOIN_DIR)/place_checks.ok $(JOIN_DIR)/place_shift_summary.txt \
  $(JOIN_DIR)/place.png

# Synthesis
$(JOIN_DIR)/synth.v: $(JOIN_RTL) $(JOIN_SDC) $(SYNTH_SCRIPT)
	rm -f $(JOIN_DIR)/run_times.txt
	$(call timed,$(JOIN_DIR),synth,\
	  SYNTH_TOP=kmb_join SYNTH_OUT_DIR=$(JOIN_DIR) SYNTH_RTL="$(JOIN_RTL)" SYNTH_SDC=$(JOIN_SDC) \
	  SYNTH_SDC_DIR=/opt/signoff SYNTH_LIBS="$(SLOW_LIBS)" SYNTH_DONT_USE="$(DONT_USE)" \
	  SYNTH_KEEP_CELLS="$(KEEP_CELLS)" $(SYNTH_RUN))

# Floorplan, macros, pins, taps and scan flops
# Settings that shape the layout, recorded so that a change redoes it
JOIN_SETTINGS := $(JOIN_DIR)/layout_settings.txt
$(JOIN_SETTINGS): FORCE
	$(call settings_stamp,CORE_SIZE=$(subst $(space),_,$(JOIN_CORE_SIZE)) SRAM_CHANNEL=$(JOIN_SRAM_CHANNEL) PLACE_DENSITY=$(JOIN_PLACE_DENSITY) \
	  CHANNEL_DENSITY=$(subst $(space),_,$(JOIN_CHANNEL_DENSITY)) DONT_USE=$(DONT_USE))

$(JOIN_DIR)/1_floorplan.odb: $(JOIN_DIR)/synth.v flow/kmb_join/floorplan.tcl $(JOIN_COMMON) $(JOIN_SETTINGS)
	$(call timed,$(JOIN_DIR),1_floorplan,$(join_env) $(PNR_RUN) flow/kmb_join/floorplan.tcl)

# Power grid
$(JOIN_DIR)/2_pdn.odb: $(JOIN_DIR)/1_floorplan.odb flow/kmb_join/pdn.tcl $(JOIN_COMMON)
	$(call timed,$(JOIN_DIR),2_pdn,$(join_env) $(PNR_RUN) flow/kmb_join/pdn.tcl)

# First global placement, scan chains and spare cells
$(JOIN_DIR)/3_1_scan.odb: $(JOIN_DIR)/2_pdn.odb flow/kmb_join/scan.tcl $(JOIN_COMMON)
	$(call timed,$(JOIN_DIR),3_1_scan,$(join_env) $(PNR_RUN) flow/kmb_join/scan.tcl)

# Timing-driven placement and repair
$(JOIN_DIR)/3_place.odb $(JOIN_DIR)/3_place.def &: $(JOIN_DIR)/3_1_scan.odb flow/kmb_join/place.tcl $(JOIN_COMMON)
	$(call timed,$(JOIN_DIR),3_place,$(join_env) $(PNR_RUN) flow/kmb_join/place.tcl)

# Placed timing at the slow corner, both revisions, and the layout checks
$(JOIN_DIR)/place_checks.ok: $(JOIN_DIR)/3_place.odb flow/kmb_join/place_report.tcl $(JOIN_COMMON)
	rm -f $@
	$(call timed,$(JOIN_DIR),place_report,$(join_env) $(PNR_RUN) flow/kmb_join/place_report.tcl)

# Placed timing in the shift mode
$(JOIN_DIR)/place_shift_summary.txt: $(JOIN_DIR)/3_place.odb $(JOIN_SHIFT_SDC) flow/kmb_join/shift_report.tcl $(JOIN_COMMON)
	$(call timed,$(JOIN_DIR),shift_report,$(join_env) SDC_FILE=$(JOIN_SHIFT_SDC) $(PNR_RUN) flow/kmb_join/shift_report.tcl)

# Picture of the placed design
$(JOIN_DIR)/place.png: $(JOIN_DIR)/3_place.def flow/common/picture.tcl
	$(call timed,$(JOIN_DIR),picture,$(join_env) PICTURE_DEF=$< PICTURE_FILE=$@ $(PICTURE_RUN) flow/common/picture.tcl)

# Clock tree and timing repair at the slow and fast corners
kmb_join-cts: $(JOIN_DIR)/4_cts.odb
$(JOIN_DIR)/4_cts.odb: $(JOIN_DIR)/3_place.odb flow/kmb_join/cts.tcl $(JOIN_COMMON)
	$(call timed,$(JOIN_DIR),4_cts,$(join_env) $(PNR_RUN) flow/kmb_join/cts.tcl)

# Global route, with timing repaired on its parasitics
kmb_join-route: $(JOIN_DIR)/final.def $(JOIN_DIR)/final.png
$(JOIN_DIR)/5_1_global_route.odb: $(JOIN_DIR)/4_cts.odb flow/kmb_join/global_route.tcl $(JOIN_COMMON)
	$(call timed,$(JOIN_DIR),5_1_global_route,$(join_env) $(PNR_RUN) flow/kmb_join/global_route.tcl)

# Fill and detailed route
$(JOIN_DIR)/5_2_route.odb: $(JOIN_DIR)/5_1_global_route.odb flow/kmb_join/route.tcl $(JOIN_COMMON)
	$(call timed,$(JOIN_DIR),5_2_route,$(join_env) $(PNR_RUN) flow/kmb_join/route.tcl)

# Timing repair on the extracted wires, one corner a run, the fast one
# first, each followed by fill and a detailed route
$(JOIN_DIR)/5_3_eco_fast.odb: $(JOIN_DIR)/5_2_route.odb flow/kmb_join/eco.tcl $(JOIN_COMMON)
	$(call timed,$(JOIN_DIR),5_3_eco_fast,$(join_env) ECO_CORNER=fast ECO_FROM=5_2_route ECO_TO=5_3_eco_fast \
	  $(PNR_RUN) flow/kmb_join/eco.tcl)
$(JOIN_DIR)/5_4_eco_slow.odb: $(JOIN_DIR)/5_3_eco_fast.odb flow/kmb_join/eco.tcl $(JOIN_COMMON)
	$(call timed,$(JOIN_DIR),5_4_eco_slow,$(join_env) ECO_CORNER=slow ECO_FROM=5_3_eco_fast ECO_TO=5_4_eco_slow \
	  $(PNR_RUN) flow/kmb_join/eco.tcl)

# Final database, DEF and netlist
$(JOIN_DIR)/6_final.odb $(JOIN_DIR)/final.def $(JOIN_DIR)/final.v &: $(JOIN_DIR)/5_4_eco_slow.odb flow/kmb_join/final.tcl $(JOIN_COMMON)
	$(call timed,$(JOIN_DIR),6_final,$(join_env) $(PNR_RUN) flow/kmb_join/final.tcl)

# Picture of the routed design
$(JOIN_DIR)/final.png: $(JOIN_DIR)/final.def flow/common/picture.tcl
	$(call timed,$(JOIN_DIR),final_picture,$(join_env) PICTURE_DEF=$< PICTURE_FILE=$@ $(PICTURE_RUN) flow/common/picture.tcl)

# GDS from the kit's cell layouts. The kit has no layout of the SRAM, so
# its cell stays empty.
JOIN_CELL_GDS := $(foreach vt,R L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
kmb_join-gds: $(JOIN_DIR)/final.gds
$(JOIN_DIR)/final.gds: $(JOIN_DIR)/final.def flow/common/gds.py
	$(call timed,$(JOIN_DIR),gds,$(KLAYOUT) -zz -rd lyt=$(PLATFORM_DIR)/KLayout/asap7.lyt \
	  -rd lefs="$(TECH_LEF) $(CELL_LEFS) $(SRAM_LEFS)" -rd def_file=$< -rd gds_files="$(JOIN_CELL_GDS)" \
	  -rd allow_empty='fakeram_256x128' -rd pin_datatype=251 -rd out_file=$@ -r flow/common/gds.py)

# Abstract and timing views, one corner a run
JOIN_VIEWS := $(JOIN_DIR)/views/kmb_join_slow.lib $(JOIN_DIR)/views/kmb_join_typical.lib $(JOIN_DIR)/views/kmb_join_fast.lib
kmb_join-views: $(JOIN_VIEWS) $(JOIN_DIR)/views/kmb_join.lef
$(JOIN_DIR)/views/kmb_join_%.lib $(JOIN_DIR)/views/kmb_join_%.spef: $(JOIN_DIR)/6_final.odb flow/kmb_join/views.tcl $(JOIN_SDC) $(JOIN_COMMON)
	$(call timed,$(JOIN_DIR),views_$*,$(join_env) VIEW_CORNER=$* $(PNR_RUN) flow/kmb_join/views.tcl)
$(JOIN_DIR)/views/kmb_join.lef: $(JOIN_DIR)/views/kmb_join_slow.lib

# Routed timing at the slow and fast corners in both modes, one a run
JOIN_TIMING := $(foreach mode,func shift,$(foreach corner,slow fast,$(JOIN_DIR)/final_$(mode)_$(corner).txt))
kmb_join-timing: $(JOIN_TIMING)
$(JOIN_DIR)/final_func_%.txt: $(JOIN_DIR)/6_final.odb flow/kmb_join/final_report.tcl $(JOIN_SDC) $(JOIN_COMMON)
	$(call timed,$(JOIN_DIR),final_func_$*,$(join_env) REPORT_MODE=func REPORT_CORNER=$* $(PNR_RUN) flow/kmb_join/final_report.tcl)
$(JOIN_DIR)/final_shift_%.txt: $(JOIN_DIR)/6_final.odb flow/kmb_join/final_report.tcl $(JOIN_SHIFT_SDC) $(JOIN_COMMON)
	$(call timed,$(JOIN_DIR),final_shift_$*,$(join_env) SDC_FILE=$(JOIN_SHIFT_SDC) REPORT_MODE=shift REPORT_CORNER=$* \
	  $(PNR_RUN) flow/kmb_join/final_report.tcl)

# Constraints and taps of the placed design, as sign-off reads them; a
# check that fails must have its row in the open-item list
kmb_join-early: $(JOIN_DIR)/3_place.def
	$(SIGNOFF) run signoff/kmb_join.toml --early $< --out build/signoff/kmb_join.early \
	  || python3 scripts/signoff_gate.py build/signoff/kmb_join.early/report.json --level kmb_join

# Run a script of your own on the partition's databases, in the flow's
# environment (make kmb_join-script SCRIPT=path)
.PHONY: kmb_join-script
kmb_join-script:
	$(join_env) $(PNR_RUN) $(SCRIPT)
