# Hand-off of both revisions: GDS, abstract, Liberty for each corner,
# netlist, parasitics and constraints of the top and of the partition, the
# spare-cell maps and the layer-by-layer comparison of A against B
HANDOFF_DIR := build/handoff
HANDOFF_CORNERS := slow typical fast
handoff_files = $(1)/final.gds $(addprefix $(1)/handoff/,kmb_top.lef kmb_top.v \
  $(foreach corner,$(HANDOFF_CORNERS),kmb_top_$(corner).lib kmb_top_$(corner).spef)) \
  $(2)/final.gds $(2)/views/kmb_join.lef $(2)/final.v $(foreach corner,$(HANDOFF_CORNERS),$(2)/views/kmb_join_$(corner).lib \
  $(2)/views/kmb_join_$(corner).spef)
.PHONY: handoff
handoff: $(call handoff_files,$(TOP_DIR),$(JOIN_DIR)) $(call handoff_files,$(TOP_REVB_DIR),$(JOIN_REVB_DIR)) revb-compare
	rm -rf $(HANDOFF_DIR)
	for revision in A B; do \
	  if [ $$revision = A ]; then top=$(TOP_DIR); join=$(JOIN_DIR); else top=$(TOP_REVB_DIR); join=$(JOIN_REVB_DIR); fi; \
	  out=$(HANDOFF_DIR)/$$revision; mkdir -p $$out/kmb_join; \
	  cp $$top/final.gds $$out/kmb_top.gds; \
	  cp $$top/handoff/kmb_top.lef $$top/handoff/kmb_top.v $$top/handoff/kmb_top_*.lib $$top/handoff/kmb_top_*.spef $$out/; \
	  cp $(TOP_SDC) $(TOP_SHIFT_SDC) $$out/; \
	  cp $$join/final.gds $$out/kmb_join/kmb_join.gds; cp $$join/final.v $$out/kmb_join/kmb_join.v; \
	  cp $$join/views/kmb_join.lef $$join/views/kmb_join_*.lib $$join/views/kmb_join_*.spef $$out/kmb_join/; \
	  cp $(JOIN_SDC) $(JOIN_SHIFT_SDC) $$out/kmb_join/; \
	done
	cp $(REVB_DIR)/xor_kmb_join.txt $(REVB_DIR)/xor_kmb_top.txt $(REVB_DIR)/spare_map_*.svg $(REVB_DIR)/spare_map_*.png \
	  $(JOIN_REVB_DIR)/revb_changes.txt $(HANDOFF_DIR)/B/
	mv $(HANDOFF_DIR)/B/revb_changes.txt $(HANDOFF_DIR)/B/kmb_join/revb_changes.txt
	cp $(TOP_REVB_DIR)/revb_changes.txt $(HANDOFF_DIR)/B/revb_changes.txt
	@echo "handoff: $$(find $(HANDOFF_DIR) -type f | wc -l) files in $(HANDOFF_DIR)"
