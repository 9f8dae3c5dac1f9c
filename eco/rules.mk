# Revision B

REVB_DIR := build/revb
REVB_RTL_DIR := $(REVB_DIR)/rtl

# Patched copy of the RTL
.PHONY: revb-rtl
revb-rtl: $(REVB_RTL_DIR)/patched.ok $(REVB_DIR)/kmb_top.json $(REVB_DIR)/kmb_join.json
$(REVB_RTL_DIR)/patched.ok: $(wildcard rtl/*.sv) eco/revb.patch
	rm -rf $(REVB_RTL_DIR)
	mkdir -p $(REVB_RTL_DIR)
	cp rtl/*.sv $(REVB_RTL_DIR)/
	patch -p1 -d $(REVB_RTL_DIR) < eco/revb.patch
	touch $@

# Design descriptions for sign-off, from revision A's
$(REVB_DIR)/kmb_top.json: design.json eco/revb_design.py $(REVB_RTL_DIR)/patched.ok
	python3 eco/revb_design.py $< $(REVB_RTL_DIR) $@
$(REVB_DIR)/kmb_join.json: designs/kmb_join.json eco/revb_design.py $(REVB_RTL_DIR)/patched.ok
	python3 eco/revb_design.py $< $(REVB_RTL_DIR) $@

# Bench runs on the patched RTL, as sign-off judges them
.PHONY: bench-revb bench-kmb_top_revb bench-kmb_join_revb
bench-revb: bench-kmb_top_revb bench-kmb_join_revb
bench-kmb_top_revb bench-kmb_join_revb: bench-%_revb: revb-rtl
	$(SIGNOFF) run signoff/$*_revb.toml --only lock,design,bench --out build/signoff/$*_revb.bench

# Join partition, revision B: the metal change on revision A's routed
# database, then the same GDS, views and routed timing as revision A
JOIN_REVB_DIR := build/kmb_join_revb
JOIN_REVB_RTL = $(patsubst rtl/%,$(REVB_RTL_DIR)/%,$(JOIN_RTL))
join_revb_env = $(join_env) BUILD_DIR=$(JOIN_REVB_DIR)

.PHONY: kmb_join_revb
kmb_join_revb: $(JOIN_REVB_DIR)/final.gds $(JOIN_REVB_DIR)/final.png $(JOIN_REVB_DIR)/synth.v $(JOIN_REVB_DIR)/final_summary.txt \
  $(foreach corner,slow typical fast,$(JOIN_REVB_DIR)/views/kmb_join_$(corner).lib) \
  $(foreach mode,func shift,$(foreach corner,slow fast,$(JOIN_REVB_DIR)/final_$(mode)_$(corner).txt))

# Patched RTL, synthesized for sign-off's equivalence check alone
$(JOIN_REVB_DIR)/synth.v: $(REVB_RTL_DIR)/patched.ok $(JOIN_SDC) $(SYNTH_SCRIPT)
	mkdir -p $(JOIN_REVB_DIR)
	$(call timed,$(JOIN_REVB_DIR),synth,\
	  SYNTH_TOP=kmb_join SYNTH_OUT_DIR=$(JOIN_REVB_DIR) SYNTH_RTL="$(JOIN_REVB_RTL)" SYNTH_SDC=$(JOIN_SDC) \
	  SYNTH_SDC_DIR=/opt/signoff SYNTH_LIBS="$(SLOW_LIBS)" SYNTH_DONT_USE="$(DONT_USE)" \
	  SYNTH_KEEP_CELLS="$(KEEP_CELLS)" $(SYNTH_RUN))

# The metal change
$(JOIN_REVB_DIR)/6_final.odb $(JOIN_REVB_DIR)/final.def $(JOIN_REVB_DIR)/final.v $(JOIN_REVB_DIR)/revb_changes.txt &: $(JOIN_DIR)/6_final.odb \
  flow/kmb_join/revb.tcl $(JOIN_COMMON)
	mkdir -p $(JOIN_REVB_DIR)
	$(call timed,$(JOIN_REVB_DIR),6_final,$(join_revb_env) REVB_FROM=$(JOIN_DIR)/6_final.odb \
	  $(PNR_RUN) flow/kmb_join/revb.tcl)

# Router markers and antennas of the changed partition, for the flow gate
$(JOIN_REVB_DIR)/final_summary.txt: $(JOIN_REVB_DIR)/6_final.odb flow/kmb_join/revb_summary.tcl
	$(call timed,$(JOIN_REVB_DIR),final_summary,$(join_revb_env) $(PNR_RUN) flow/kmb_join/revb_summary.tcl)

$(JOIN_REVB_DIR)/final.png: $(JOIN_REVB_DIR)/final.def flow/common/picture.tcl
	$(call timed,$(JOIN_REVB_DIR),final_picture,$(join_revb_env) PICTURE_DEF=$< PICTURE_FILE=$@ \
	  $(PICTURE_RUN) flow/common/picture.tcl)

$(JOIN_REVB_DIR)/final.gds: $(JOIN_REVB_DIR)/final.def flow/common/gds.py
	$(call timed,$(JOIN_REVB_DIR),gds,$(KLAYOUT) -zz -rd lyt=$(PLATFORM_DIR)/KLayout/asap7.lyt \
	  -rd lefs="$(TECH_LEF) $(CELL_LEFS) $(SRAM_LEFS)" -rd def_file=$< -rd gds_files="$(JOIN_CELL_GDS)" \
	  -rd allow_empty='fakeram_256x128' -rd pin_datatype=251 -rd out_file=$@ -r flow/common/gds.py)

# Views, one corner a run
$(JOIN_REVB_DIR)/views/kmb_join_%.lib $(JOIN_REVB_DIR)/views/kmb_join_%.spef: $(JOIN_REVB_DIR)/6_final.odb flow/kmb_join/views.tcl $(JOIN_SDC) $(JOIN_COMMON)
	$(call timed,$(JOIN_REVB_DIR),views_$*,$(join_revb_env) VIEW_CORNER=$* $(PNR_RUN) flow/kmb_join/views.tcl)
$(JOIN_REVB_DIR)/views/kmb_join.lef: $(JOIN_REVB_DIR)/views/kmb_join_slow.lib

# Routed timing, one mode and corner a run
$(JOIN_REVB_DIR)/final_func_%.txt: $(JOIN_REVB_DIR)/6_final.odb flow/kmb_join/final_report.tcl $(JOIN_SDC) $(JOIN_COMMON)
	$(call timed,$(JOIN_REVB_DIR),final_func_$*,$(join_revb_env) REPORT_MODE=func REPORT_CORNER=$* \
	  $(PNR_RUN) flow/kmb_join/final_report.tcl)
$(JOIN_REVB_DIR)/final_shift_%.txt: $(JOIN_REVB_DIR)/6_final.odb flow/kmb_join/final_report.tcl $(JOIN_SHIFT_SDC) $(JOIN_COMMON)
	$(call timed,$(JOIN_REVB_DIR),final_shift_$*,$(join_revb_env) SDC_FILE=$(JOIN_SHIFT_SDC) REPORT_MODE=shift \
	  REPORT_CORNER=$* $(PNR_RUN) flow/kmb_join/final_report.tcl)

# Top level, revision B: the overflow status from spare cells on revision
# A's routed database, timed on the partition's revision B views
TOP_REVB_DIR := build/kmb_top_revb
TOP_REVB_HANDOFF := $(TOP_REVB_DIR)/partition
TOP_REVB_RTL = $(patsubst rtl/%,$(REVB_RTL_DIR)/%,$(TOP_RTL))
TOP_REVB_VIEWS := $(addprefix $(TOP_REVB_HANDOFF)/,kmb_join.lef kmb_join_slow.lib kmb_join_typical.lib kmb_join_fast.lib)
top_revb_env = $(top_env) BUILD_DIR=$(TOP_REVB_DIR) \
  SRAM_LEFS="$(SRAM_LEFS) $(TOP_REVB_HANDOFF)/kmb_join.lef" SLOW_LIBS="$(SLOW_LIBS) $(TOP_REVB_HANDOFF)/kmb_join_slow.lib" \
  TYPICAL_LIBS="$(call top_corner_libs,TT) $(TOP_REVB_HANDOFF)/kmb_join_typical.lib" \
  FAST_LIBS="$(call top_corner_libs,FF) $(TOP_REVB_HANDOFF)/kmb_join_fast.lib"

.PHONY: kmb_top_revb
kmb_top_revb: $(TOP_REVB_DIR)/final.gds $(TOP_REVB_DIR)/final.png $(TOP_REVB_DIR)/synth.v \
  $(foreach mode,func shift,$(foreach corner,slow fast,$(TOP_REVB_DIR)/final_$(mode)_$(corner).txt))

# The partition's revision B views and GDS, copied as for revision A
$(TOP_REVB_HANDOFF)/%: $(JOIN_REVB_DIR)/views/%
	@mkdir -p $(@D)
	cp $< $@
$(TOP_REVB_HANDOFF)/kmb_join.gds: $(JOIN_REVB_DIR)/final.gds
	@mkdir -p $(@D)
	cp $< $@

# Patched RTL, synthesized for sign-off's equivalence check alone
$(TOP_REVB_DIR)/synth.v: $(REVB_RTL_DIR)/patched.ok $(TOP_SDC) $(SYNTH_SCRIPT) $(TOP_REVB_VIEWS)
	mkdir -p $(TOP_REVB_DIR)
	$(call timed,$(TOP_REVB_DIR),synth,\
	  SYNTH_TOP=kmb_top SYNTH_OUT_DIR=$(TOP_REVB_DIR) SYNTH_RTL="$(TOP_REVB_RTL)" SYNTH_SDC=$(TOP_SDC) \
	  SYNTH_SDC_DIR=/opt/signoff SYNTH_LIBS="$(SLOW_LIBS) $(TOP_REVB_HANDOFF)/kmb_join_slow.lib" SYNTH_DONT_USE="$(DONT_USE)" \
	  SYNTH_KEEP_CELLS="$(TOP_KEEP_CELLS)" $(SYNTH_RUN))

# The metal change, then the final database as for revision A
$(TOP_REVB_DIR)/7_revb.odb $(TOP_REVB_DIR)/revb_changes.txt $(TOP_REVB_DIR)/scan_chains.txt &: $(TOP_DIR)/6_final.odb $(TOP_DIR)/scan_chains.txt flow/kmb_top/revb.tcl $(TOP_COMMON) $(TOP_REVB_VIEWS)
	mkdir -p $(TOP_REVB_DIR)
	$(call timed,$(TOP_REVB_DIR),7_revb,$(top_revb_env) REVB_FROM=$(TOP_DIR)/6_final.odb \
	  REVB_CHAINS_FROM=$(TOP_DIR)/scan_chains.txt $(PNR_RUN) flow/kmb_top/revb.tcl)
$(TOP_REVB_DIR)/floorplan.txt: $(TOP_DIR)/floorplan.txt
	@mkdir -p $(@D)
	cp $< $@
$(TOP_REVB_DIR)/6_final.odb $(TOP_REVB_DIR)/final.def $(TOP_REVB_DIR)/final.v &: $(TOP_REVB_DIR)/7_revb.odb \
  $(TOP_REVB_DIR)/floorplan.txt flow/kmb_top/final.tcl $(TOP_COMMON)
	$(call timed,$(TOP_REVB_DIR),6_final,$(top_revb_env) FINAL_FROM=7_revb $(PNR_RUN) flow/kmb_top/final.tcl)

$(TOP_REVB_DIR)/final.png: $(TOP_REVB_DIR)/final.def flow/common/picture.tcl
	$(call timed,$(TOP_REVB_DIR),final_picture,$(top_revb_env) PICTURE_DEF=$< PICTURE_FILE=$@ \
	  $(PICTURE_RUN) flow/common/picture.tcl)

$(TOP_REVB_DIR)/final.gds: $(TOP_REVB_DIR)/final.def $(TOP_REVB_HANDOFF)/kmb_join.gds flow/kmb_top/gds.py
	$(call timed,$(TOP_REVB_DIR),gds,$(KLAYOUT) -zz -rd lyt=$(PLATFORM_DIR)/KLayout/asap7.lyt \
	  -rd lefs="$(TECH_LEF) $(CELL_LEFS) $(SRAM_LEFS) $(TOP_REVB_HANDOFF)/kmb_join.lef" -rd def_file=$< \
	  -rd gds_files="$(TOP_CELL_GDS)" -rd block_gds_files="$(TOP_REVB_HANDOFF)/kmb_join.gds" \
	  -rd allow_empty='fakeram_256x128' -rd pin_datatype=251 -rd out_file=$@ -r flow/kmb_top/gds.py)

# Routed timing, one mode and corner a run
$(TOP_REVB_DIR)/final_func_%.txt: $(TOP_REVB_DIR)/6_final.odb flow/kmb_top/final_report.tcl flow/kmb_top/procs.tcl $(TOP_SDC) $(TOP_COMMON)
	$(call timed,$(TOP_REVB_DIR),final_func_$*,$(top_revb_env) REPORT_MODE=func REPORT_CORNER=$* \
	  $(PNR_RUN) flow/kmb_top/final_report.tcl)
$(TOP_REVB_DIR)/final_shift_%.txt: $(TOP_REVB_DIR)/6_final.odb flow/kmb_top/final_report.tcl flow/kmb_top/procs.tcl $(TOP_SHIFT_SDC) $(TOP_COMMON)
	$(call timed,$(TOP_REVB_DIR),final_shift_$*,$(top_revb_env) SDC_FILE=$(TOP_SHIFT_SDC) REPORT_MODE=shift \
	  REPORT_CORNER=$* $(PNR_RUN) flow/kmb_top/final_report.tcl)

$(TOP_REVB_DIR)/handoff/kmb_top_%.lib $(TOP_REVB_DIR)/handoff/kmb_top_%.spef: $(TOP_REVB_DIR)/6_final.odb flow/kmb_top/handoff.tcl $(TOP_SDC) $(TOP_COMMON)
	$(call timed,$(TOP_REVB_DIR),handoff_$*,$(top_revb_env) VIEW_CORNER=$* VIEW_DIR=$(TOP_REVB_DIR)/handoff \
	  $(PNR_RUN) flow/kmb_top/handoff.tcl)
$(TOP_REVB_DIR)/handoff/kmb_top.lef $(TOP_REVB_DIR)/handoff/kmb_top.v: $(TOP_REVB_DIR)/handoff/kmb_top_slow.lib

# Layer-by-layer comparison of each level's GDS, revision A against B
XOR_TILE_UM ?= 25
$(REVB_DIR)/xor_%.txt: build/%/final.gds build/%_revb/final.gds flow/common/xor.py
	@mkdir -p $(@D)
	$(call timed,$(REVB_DIR),xor_$*,$(KLAYOUT) -zz -rd lyt=$(PLATFORM_DIR)/KLayout/asap7.lyt -rd gds_a=$< \
	  -rd gds_b=build/$*_revb/final.gds -rd top=$* -rd report=$@ -rd tile_um=$(XOR_TILE_UM) -rd threads=$(THREADS) \
	  -r flow/common/xor.py)

# Spare-cell map of each level: what revision B took
SPARE_MAP_FONT ?= /usr/share/fonts/truetype/dejavu/DejaVuSans.ttf
$(REVB_DIR)/spare_map_kmb_join.svg: $(JOIN_REVB_DIR)/final.def $(JOIN_REVB_DIR)/revb_changes.txt scripts/spare_map.py
	@mkdir -p $(@D)
	python3 scripts/spare_map.py --def $< --lef $(SRAM_LEFS) --changes $(JOIN_REVB_DIR)/revb_changes.txt \
	  --title "kmb_join revision B: spare cells" --out $@
$(REVB_DIR)/spare_map_kmb_top.svg: $(TOP_REVB_DIR)/final.def $(TOP_REVB_DIR)/revb_changes.txt scripts/spare_map.py
	@mkdir -p $(@D)
	python3 scripts/spare_map.py --def $< --lef $(SRAM_LEFS) $(TOP_REVB_HANDOFF)/kmb_join.lef \
	  --changes $(TOP_REVB_DIR)/revb_changes.txt --title "kmb_top revision B: spare cells" --out $@
$(REVB_DIR)/%.png: $(REVB_DIR)/%.svg
	convert -font $(SPARE_MAP_FONT) $< $@

.PHONY: revb-compare
revb-compare: $(REVB_DIR)/xor_kmb_join.txt $(REVB_DIR)/xor_kmb_top.txt \
  $(foreach level,kmb_join kmb_top,$(REVB_DIR)/spare_map_$(level).svg $(REVB_DIR)/spare_map_$(level).png)

# The partition's chains are those of revision A
$(JOIN_REVB_DIR)/scan_chains.txt: $(JOIN_DIR)/scan_chains.txt
	@mkdir -p $(@D)
	cp $< $@

# Scan shift through every chain of each level's revision B netlist
JOIN_REVB_CHECK := $(CHECK_DIR)/kmb_join_revb/6_final
TOP_REVB_CHECK := $(CHECK_DIR)/kmb_top_revb/6_final
.PHONY: check-scan-revb
check-scan-revb: $(JOIN_REVB_CHECK)/scan_shift.ok $(TOP_REVB_CHECK)/scan_shift.ok
$(JOIN_REVB_CHECK)/netlist.v: $(JOIN_REVB_DIR)/6_final.odb scripts/write_netlist.tcl
	@mkdir -p $(@D)
	$(call timed,$(@D),netlist,CHECK_DB=$< CHECK_NETLIST=$@ $(CHECK_PNR_RUN) scripts/write_netlist.tcl)
$(TOP_REVB_CHECK)/netlist.v: $(TOP_REVB_DIR)/6_final.odb scripts/write_netlist.tcl
	@mkdir -p $(@D)
	$(call timed,$(@D),netlist,CHECK_DB=$< CHECK_NETLIST=$@ $(CHECK_PNR_RUN) scripts/write_netlist.tcl)
$(JOIN_REVB_CHECK)/scan_shift.ok: $(JOIN_REVB_CHECK)/netlist.v $(JOIN_REVB_DIR)/scan_chains.txt $(CHECK_CELLS) \
  scripts/scan_chains.py scripts/netlist.py
	rm -f $@
	$(call timed,$(@D),scan_trace,$(call check_trace,$(@D),kmb_join,,$(JOIN_REVB_DIR)))
	$(call timed,$(@D),scan_shift,$(call check_shift,$(@D),))
	grep -q -x '16 passed, 0 failed' $(@D)/scan_shift.log
	touch $@
$(TOP_REVB_CHECK)/scan_shift.ok: $(TOP_REVB_CHECK)/netlist.v $(TOP_REVB_DIR)/scan_chains.txt $(JOIN_REVB_CHECK)/scan_shift.ok \
  $(CHECK_CELLS) scripts/scan_chains.py scripts/netlist.py
	rm -f $@
	$(call timed,$(@D),scan_trace,$(call check_trace,$(@D),kmb_top,\
	  $(JOIN_REVB_CHECK)/netlist.v --partition kmb_join $(JOIN_REVB_CHECK)/chains.txt,$(TOP_REVB_DIR)))
	$(call timed,$(@D),scan_shift,$(call check_shift,$(@D),$(JOIN_REVB_CHECK)/netlist.v))
	grep -q -x '16 passed, 0 failed' $(@D)/scan_shift.log
	touch $@

# Revision B's own limits at each level: spare cells used, cells added,
# removed, moved, resized or swapped, and the clock leaves and scan chains
# of the flops put to use, from the change list and both revisions'
# routed databases
REVB_LIMITS_DIR := build/revb_limits
REVB_LIMITS_CLOCKS := core_clk fabric_clk

# The specification's ceiling on the spare cells of one change
REVB_MAX_CELLS := 30

# Lines that each level's change list must hold, and revision A's own
# record of its spare clusters
revb_limits_kmb_join := --sections net,released,used --spare-summary $(JOIN_DIR)/place_summary.txt
revb_limits_kmb_top := --sections clusters,used,rewired,nets_rerouted \
  --spare-list $(TOP_DIR)/spares.txt $(TOP_DIR)/strip_spares.txt

# The databases and lists are named by their absolute paths, which no rule
# makes, so that make reads them as they stand and never starts a stage of
# either revision's flow
revb_built = $(addprefix $(CURDIR)/,$(1))

.PHONY: check-revb-limits test-revb-limits
.PRECIOUS: $(REVB_LIMITS_DIR)/%_a.dump $(REVB_LIMITS_DIR)/%_b.dump
check-revb-limits: $(REVB_DIR)/limits_kmb_join.txt $(REVB_DIR)/limits_kmb_top.txt

$(REVB_LIMITS_DIR)/%_a.dump: $(CURDIR)/build/%/6_final.odb scripts/revb_limits_dump.tcl
	$(call timed,$(REVB_LIMITS_DIR),dump_$*_a,LIMITS_DB=build/$*/6_final.odb LIMITS_DUMP=$@ \
	  $(CHECK_PNR_RUN) scripts/revb_limits_dump.tcl)
$(REVB_LIMITS_DIR)/%_b.dump: $(CURDIR)/build/%_revb/6_final.odb scripts/revb_limits_dump.tcl
	$(call timed,$(REVB_LIMITS_DIR),dump_$*_b,LIMITS_DB=build/$*_revb/6_final.odb LIMITS_DUMP=$@ \
	  $(CHECK_PNR_RUN) scripts/revb_limits_dump.tcl)

# Arguments of the check at one level, with the folder of its dumps
revb_limits_args = --a-dump $(2)/$(1)_a.dump --b-dump $(2)/$(1)_b.dump --chains build/$(1)_revb/scan_chains.txt \
  --clocks $(REVB_LIMITS_CLOCKS) --max-cells $(REVB_MAX_CELLS) $(revb_limits_$(1))

$(REVB_DIR)/limits_%.txt: $(REVB_LIMITS_DIR)/%_a.dump $(REVB_LIMITS_DIR)/%_b.dump \
  $(CURDIR)/build/%_revb/revb_changes.txt $(CURDIR)/build/%_revb/scan_chains.txt scripts/revb_limits.py
	@mkdir -p $(@D)
	$(call timed,$(REVB_LIMITS_DIR),limits_$*,python3 scripts/revb_limits.py \
	  --changes build/$*_revb/revb_changes.txt $(call revb_limits_args,$*,$(REVB_LIMITS_DIR)) --out $@)
$(REVB_DIR)/limits_kmb_join.txt: $(call revb_built,$(JOIN_DIR)/place_summary.txt)
$(REVB_DIR)/limits_kmb_top.txt: $(call revb_built,$(TOP_DIR)/spares.txt $(TOP_DIR)/strip_spares.txt)

# Bad inputs, each of which must fail, then both levels as they stand,
# which must pass, and two of their change lists spoiled, which must not
test-revb-limits:
	REVB_LIMITS_PNR="$(CHECK_PNR_RUN)" REVB_LIMITS_LEVELS="kmb_join kmb_top" \
	  REVB_LIMITS_ARGS_kmb_join="$(call revb_limits_args,kmb_join,$(REVB_LIMITS_DIR)/tests/real)" \
	  REVB_LIMITS_ARGS_kmb_top="$(call revb_limits_args,kmb_top,$(REVB_LIMITS_DIR)/tests/real)" \
	  python3 tests/revb_limits/run_tests.py
