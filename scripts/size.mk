# Top size by unit

SIZE_DIR := build/size
SIZE_THREADS ?= 4

# Commits whose RTL is synthesized again: the first of this history and
# every later one that changed rtl/
SIZE_COMMITS ?= 0c7629d ebfb78e

# Cell abstracts give the pin directions, the partition's included
SIZE_LEFS = $(CELL_LEFS) $(SRAM_LEFS) $(TOP_PARTITION_LEF)
size_breakdown = python3 scripts/cell_breakdown.py --lef $(SIZE_LEFS)

.PHONY: size-breakdown size-growth test-size

# Break down the top's netlists as they stand. Neither is a prerequisite,
# so that this target never starts a synthesis or a layout of the level.
size-breakdown:
	@mkdir -p $(SIZE_DIR)/main
	$(size_breakdown) --csv $(SIZE_DIR)/main/synth.csv $(TOP_DIR)/synth.v | tee $(SIZE_DIR)/main/synth.txt
	$(size_breakdown) --routed --csv $(SIZE_DIR)/main/final.csv $(TOP_DIR)/final.v | tee $(SIZE_DIR)/main/final.txt

# Take the RTL of one commit into a folder of its own
.PRECIOUS: $(SIZE_DIR)/%/rtl/kmb_top.sv $(SIZE_DIR)/%/synth.v
$(SIZE_DIR)/%/rtl/kmb_top.sv:
	rm -rf $(SIZE_DIR)/$*/rtl
	@mkdir -p $(SIZE_DIR)/$*
	git archive $* rtl | tar -x -C $(SIZE_DIR)/$*

# Probes: today's RTL and settings with one thing set back, to price it.
# The sorter registered after every second layer, the leaf FIFOs two
# places shorter, and synthesis free to use the kit's smallest cells.
SIZE_PROBES ?= sort-stage2 leaf-depth3 all-sizes
probe_file_sort-stage2 := rtl/kmb_run_sort.sv
probe_edit_sort-stage2 := s/parameter int STAGE_LAYERS = 1/parameter int STAGE_LAYERS = 2/
probe_file_leaf-depth3 := rtl/kmb_merge.sv
probe_edit_leaf-depth3 := s/parameter int LEAF_DEPTH = 5/parameter int LEAF_DEPTH = 3/
dont_use_probe-all-sizes := $(filter-out *x1p*_ASAP7* *xp*_ASAP7*,$(DONT_USE))
.PRECIOUS: $(SIZE_DIR)/probe-%/rtl/kmb_top.sv
$(SIZE_DIR)/probe-%/rtl/kmb_top.sv:
	rm -rf $(SIZE_DIR)/probe-$*/rtl
	@mkdir -p $(SIZE_DIR)/probe-$*
	git archive HEAD rtl | tar -x -C $(SIZE_DIR)/probe-$*
	$(if $(probe_file_$*),sed -i '$(probe_edit_$*)' $(SIZE_DIR)/probe-$*/$(probe_file_$*))
	$(if $(probe_file_$*),@git show HEAD:$(probe_file_$*) | cmp -s - $(SIZE_DIR)/probe-$*/$(probe_file_$*) \
	  && { echo "size: probe $* changed nothing"; rm -rf $(SIZE_DIR)/probe-$*/rtl; exit 1; } || true)

# Synthesize it as the top's rules do, with today's script, constraints
# and partition view, so that only the RTL differs between commits
size_rtl = $(1)/rtl/kmb_pkg.sv $(filter-out $(1)/rtl/kmb_pkg.sv $(1)/rtl/kmb_join% $(1)/rtl/kmb_revb_tie.sv,\
  $(sort $(wildcard $(1)/rtl/kmb_*.sv)))
$(SIZE_DIR)/%/synth.v: $(SIZE_DIR)/%/rtl/kmb_top.sv
	@test -f $(TOP_PARTITION_LIB) || { echo "size: $(TOP_PARTITION_LIB) is missing"; exit 1; }
	$(call timed,$(@D),synth,\
	  THREADS=$(SIZE_THREADS) SYNTH_TOP=kmb_top SYNTH_OUT_DIR=$(@D) SYNTH_RTL="$(call size_rtl,$(@D))" SYNTH_SDC=$(TOP_SDC) \
	  SYNTH_SDC_DIR=/opt/signoff SYNTH_LIBS="$(SLOW_LIBS) $(TOP_PARTITION_LIB)" SYNTH_DONT_USE="$(or $(dont_use_$(notdir $(@D))),$(DONT_USE))" \
	  SYNTH_KEEP_CELLS="$(TOP_KEEP_CELLS)" $(SYNTH_RUN))

$(SIZE_DIR)/%/synth.csv: $(SIZE_DIR)/%/synth.v scripts/cell_breakdown.py
	$(size_breakdown) --csv $@ $< | tee $(@D)/synth.txt

# Growth from each commit to the next, and from the last to the netlist
# that the layout took
size-growth: $(foreach commit,$(SIZE_COMMITS),$(SIZE_DIR)/$(commit)/synth.csv) \
  $(foreach probe,$(SIZE_PROBES),$(SIZE_DIR)/probe-$(probe)/synth.csv) size-breakdown
	python3 scripts/cell_breakdown.py --compare $(foreach commit,$(SIZE_COMMITS),$(commit)=$(SIZE_DIR)/$(commit)/synth.csv) \
	  main=$(SIZE_DIR)/main/synth.csv | tee $(SIZE_DIR)/growth.txt
	python3 scripts/cell_breakdown.py --to-last --compare $(foreach probe,$(SIZE_PROBES),$(probe)=$(SIZE_DIR)/probe-$(probe)/synth.csv) \
	  main=$(SIZE_DIR)/main/synth.csv | tee $(SIZE_DIR)/probes.txt

# Bad-input tests: every bad netlist must fail, and the good one must give
# its expected table
SIZE_CASES := tests/cases/size
test-size:
	@mkdir -p $(SIZE_DIR)/test
	python3 scripts/cell_breakdown.py $(SIZE_CASES)/good.v --lef $(CELL_LEFS) --csv $(SIZE_DIR)/test/good.csv
	diff $(SIZE_CASES)/good.csv $(SIZE_DIR)/test/good.csv
	@for netlist in $(sort $(wildcard $(SIZE_CASES)/bad_*.v)); do \
	  echo "size test: $$netlist"; \
	  if python3 scripts/cell_breakdown.py $$netlist --lef $(CELL_LEFS) > $(SIZE_DIR)/test/out.txt 2>&1; then \
	    cat $(SIZE_DIR)/test/out.txt; echo "size test: $$netlist passed but must fail"; exit 1; fi; \
	  grep -q '^size: FAIL: ' $(SIZE_DIR)/test/out.txt || { cat $(SIZE_DIR)/test/out.txt; echo "size test: $$netlist failed without a reason"; exit 1; }; \
	  grep '^size: FAIL: ' $(SIZE_DIR)/test/out.txt; \
	done
	@echo "size test: $(words $(wildcard $(SIZE_CASES)/bad_*.v)) bad netlists fail, the good one passes"
