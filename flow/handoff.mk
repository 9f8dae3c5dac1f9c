# Hand-off of both revisions: GDS, abstract, Liberty for each corner,
# netlist, parasitics and plain constraints of the top and of the
# partition, the spare-cell maps and the layer-by-layer comparison of A
# against B
HANDOFF_DIR := build/handoff
HANDOFF_CORNERS := slow typical fast

# Plain constraints of each mode and corner, written by the timer from the
# level's own with the mode resolved as sign-off runs it and one corner
# loaded, held to the source's constraints line by line, read back on the
# hand-off netlist and parasitics, and compared with the flow's routed
# reports at the slow and fast corners (the flow writes none at the
# typical one); a comparison that fails must have its row in the open-item
# list
HANDOFF_MODES := func shift
HANDOFF_SDC_CORNERS := slow typical fast
HANDOFF_SDC_SCRIPTS := $(wildcard flow/common/handoff_sdc/*.tcl)

# Largest difference between a worst slack read back and the flow's, in ps.
# A file written with one corner loaded counts the port budgets from the
# register nearest that corner's mean clock arrival, as the flow's report
# of that corner does (runs/handoff.rst).
HANDOFF_SDC_TOLERANCE_PS ?= 5.0

# Rules of one level (arguments: level, level folder, its environment,
# hand-off netlist, parasitics without the corner, revision)
define handoff_sdc_level
$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_SDC_CORNERS),
$(2)/handoff/$(1)_$(mode)_$(corner).sdc $(2)/handoff/$(1)_$(mode)_$(corner)_contents.txt: $(2)/6_final.odb \
  $(5)_$(corner).spef constraints/$(1)_$(mode).sdc $(HANDOFF_SDC_SCRIPTS)
	$$(call timed,$(2)/handoff,sdc_$(mode)_$(corner),$$($(3)) SDC_FILE=constraints/$(1)_$(mode).sdc HANDOFF_MODE=$(mode) \
	  HANDOFF_CORNER=$(corner) HANDOFF_PREFIX=$(2)/handoff/$(1)_$(mode)_$(corner) HANDOFF_SPEF=$(5)_$(corner).spef \
	  $$(PNR_RUN) flow/common/handoff_sdc/write.tcl)
	tclsh flow/common/handoff_sdc/plain.tcl --raw $(2)/handoff/$(1)_$(mode)_$(corner).raw.sdc \
	  --source $(2)/handoff/$(1)_$(mode)_$(corner).source.txt --reasons $(2)/handoff/$(1)_$(mode)_$(corner).reasons.txt \
	  --from constraints/$(1)_$(mode).sdc --title "$(1) $(mode) constraints at the $(corner) corner, revision $(6)" \
	  --out $(2)/handoff/$(1)_$(mode)_$(corner).sdc --summary $(2)/handoff/$(1)_$(mode)_$(corner)_contents.txt

$(2)/handoff/$(1)_$(mode)_$(corner)_readback.txt: $(2)/handoff/$(1)_$(mode)_$(corner).sdc $(4) $(5)_$(corner).spef \
  $(HANDOFF_SDC_SCRIPTS)
	$$(call timed,$(2)/handoff,readback_$(mode)_$(corner),$$($(3)) HANDOFF_CORNER=$(corner) \
	  HANDOFF_SDC=$(2)/handoff/$(1)_$(mode)_$(corner).sdc HANDOFF_FIGURES=$$@ HANDOFF_NETLIST=$(4) \
	  HANDOFF_SPEF=$(5)_$(corner).spef $$(PNR_RUN) flow/common/handoff_sdc/read_back.tcl)
))

$(2)/handoff/sdc_compare.txt: scripts/handoff_compare.py $(foreach mode,$(HANDOFF_MODES),\
  $(foreach corner,$(HANDOFF_SDC_CORNERS),$(2)/handoff/$(1)_$(mode)_$(corner)_readback.txt) \
  $(foreach corner,slow fast,$(2)/final_$(mode)_$(corner)_setup.rpt $(2)/final_$(mode)_$(corner)_hold.rpt))
	{ python3 scripts/handoff_compare.py --level $(1) --readback-dir $(2)/handoff --report-dir $(2) \
	  --modes $(HANDOFF_MODES) --tolerance $$(HANDOFF_SDC_TOLERANCE_PS) --out $$@ \
	  || python3 scripts/open_items.py --failed --key handoff_sdc_$(1)_$(6); }
endef
$(eval $(call handoff_sdc_level,kmb_top,$(TOP_DIR),top_env,$(TOP_DIR)/handoff/kmb_top.v,$(TOP_DIR)/handoff/kmb_top,A))
$(eval $(call handoff_sdc_level,kmb_join,$(JOIN_DIR),join_env,$(JOIN_DIR)/final.v,$(JOIN_DIR)/views/kmb_join,A))
$(eval $(call handoff_sdc_level,kmb_top,$(TOP_REVB_DIR),top_revb_env,$(TOP_REVB_DIR)/handoff/kmb_top.v,$(TOP_REVB_DIR)/handoff/kmb_top,B))
$(eval $(call handoff_sdc_level,kmb_join,$(JOIN_REVB_DIR),join_revb_env,$(JOIN_REVB_DIR)/final.v,$(JOIN_REVB_DIR)/views/kmb_join,B))
HANDOFF_SDC_CHECKS := $(addsuffix /handoff/sdc_compare.txt,$(TOP_DIR) $(JOIN_DIR) $(TOP_REVB_DIR) $(JOIN_REVB_DIR))
.PHONY: handoff-sdc test-handoff
handoff-sdc: $(HANDOFF_SDC_CHECKS)

# Bad-input tests of the plain constraints and their comparison
test-handoff:
	bash tests/handoff/run_tests.sh

handoff_files = $(1)/final.gds $(addprefix $(1)/handoff/,kmb_top.lef kmb_top.v \
  $(foreach corner,$(HANDOFF_CORNERS),kmb_top_$(corner).lib kmb_top_$(corner).spef)) \
  $(2)/final.gds $(2)/views/kmb_join.lef $(2)/final.v $(foreach corner,$(HANDOFF_CORNERS),$(2)/views/kmb_join_$(corner).lib \
  $(2)/views/kmb_join_$(corner).spef)
.PHONY: handoff
handoff: $(call handoff_files,$(TOP_DIR),$(JOIN_DIR)) $(call handoff_files,$(TOP_REVB_DIR),$(JOIN_REVB_DIR)) revb-compare \
  $(HANDOFF_SDC_CHECKS)
	rm -rf $(HANDOFF_DIR)
	for revision in A B; do \
	  if [ $$revision = A ]; then top=$(TOP_DIR); join=$(JOIN_DIR); else top=$(TOP_REVB_DIR); join=$(JOIN_REVB_DIR); fi; \
	  out=$(HANDOFF_DIR)/$$revision; mkdir -p $$out/kmb_join; \
	  cp $$top/final.gds $$out/kmb_top.gds; \
	  cp $$top/handoff/kmb_top.lef $$top/handoff/kmb_top.v $$top/handoff/kmb_top_*.lib $$top/handoff/kmb_top_*.spef $$out/; \
	  cp $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_SDC_CORNERS),\
	    $$top/handoff/kmb_top_$(mode)_$(corner).sdc $$top/handoff/kmb_top_$(mode)_$(corner)_contents.txt)) \
	    $$top/handoff/sdc_compare.txt $$out/; \
	  cp $$join/final.gds $$out/kmb_join/kmb_join.gds; cp $$join/final.v $$out/kmb_join/kmb_join.v; \
	  cp $$join/views/kmb_join.lef $$join/views/kmb_join_*.lib $$join/views/kmb_join_*.spef $$out/kmb_join/; \
	  cp $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_SDC_CORNERS),\
	    $$join/handoff/kmb_join_$(mode)_$(corner).sdc $$join/handoff/kmb_join_$(mode)_$(corner)_contents.txt)) \
	    $$join/handoff/sdc_compare.txt $$out/kmb_join/; \
	done
	cp $(REVB_DIR)/xor_kmb_join.txt $(REVB_DIR)/xor_kmb_top.txt $(REVB_DIR)/spare_map_*.svg $(REVB_DIR)/spare_map_*.png \
	  $(JOIN_REVB_DIR)/revb_changes.txt $(HANDOFF_DIR)/B/
	mv $(HANDOFF_DIR)/B/revb_changes.txt $(HANDOFF_DIR)/B/kmb_join/revb_changes.txt
	cp $(TOP_REVB_DIR)/revb_changes.txt $(HANDOFF_DIR)/B/revb_changes.txt
	@echo "handoff: $$(find $(HANDOFF_DIR) -type f | wc -l) files in $(HANDOFF_DIR)"
