# Project checks: scan shift, reset, equivalence, floorplan and scan targets

include tools/checks.mk

CHECK_DIR := build/checks

# Database that the checks read at each level: the routed one that the
# flow writes last
JOIN_CHECK_STAGE ?= 6_final
TOP_CHECK_STAGE ?= 6_final
JOIN_CHECK := $(CHECK_DIR)/kmb_join/$(JOIN_CHECK_STAGE)
TOP_CHECK := $(CHECK_DIR)/kmb_top/$(TOP_CHECK_STAGE)

# Kit cell models for simulation, one copy a threshold voltage, since the
# kit models only its regular cells
KIT_MODEL_DIR := $(PLATFORM_DIR)/verilog/stdcell
KIT_MODELS := $(foreach group,AO_RVT_TT_201020 INVBUF_RVT_TT_201020 OA_RVT_TT_201020 SEQ_RVT_TT_220101 SIMPLE_RVT_TT_201020,\
  $(KIT_MODEL_DIR)/asap7sc7p5t_$(group).v) $(KIT_MODEL_DIR)/empty.v
CHECK_CELLS := $(foreach vt,R L SL,$(CHECK_DIR)/cells/cells_$(vt).v)
SRAM_MODEL := tb/models/fakeram_256x128.sv

.PHONY: checks check-scan check-reset check-equiv check-floorplan \
  check-scan-kmb_join check-scan-kmb_top check-equiv-kmb_join check-equiv-kmb_top \
  check-floorplan-kmb_join check-floorplan-kmb_top
checks: check-scan check-reset check-equiv check-floorplan
check-scan: check-scan-kmb_join check-scan-kmb_top
check-equiv: check-equiv-kmb_join check-equiv-kmb_top
check-floorplan: check-floorplan-kmb_join check-floorplan-kmb_top

$(CHECK_DIR)/cells/cells_R.v: $(KIT_MODELS)
	@mkdir -p $(@D)
	cat $^ > $@
$(CHECK_DIR)/cells/cells_%.v: $(CHECK_DIR)/cells/cells_R.v
	sed 's/_ASAP7_75t_R\b/_ASAP7_75t_$*/g' $< > $@

# Netlist of each level's database
$(JOIN_CHECK)/netlist.v: $(JOIN_DIR)/$(JOIN_CHECK_STAGE).odb scripts/write_netlist.tcl
	@mkdir -p $(@D)
	$(call timed,$(@D),netlist,CHECK_DB=$< CHECK_NETLIST=$@ $(CHECK_PNR_RUN) scripts/write_netlist.tcl)
$(TOP_CHECK)/netlist.v: $(TOP_DIR)/$(TOP_CHECK_STAGE).odb scripts/write_netlist.tcl
	@mkdir -p $(@D)
	$(call timed,$(@D),netlist,CHECK_DB=$< CHECK_NETLIST=$@ $(CHECK_PNR_RUN) scripts/write_netlist.tcl)

# The scan step writes each level's chain list beside its database
$(JOIN_DIR)/scan_chains.txt: $(JOIN_DIR)/3_1_scan.odb ;
$(TOP_DIR)/scan_chains.txt: $(TOP_DIR)/3_1_scan.odb ;

# Scan shift: trace each chain, then shift a pattern through all sixteen.
# The chain list is the level's own, or that of the build folder given.
check_trace = python3 scripts/scan_chains.py --netlist $(1)/netlist.v --top $(2) \
  --models $(CHECK_CELLS) $(SRAM_MODEL) $(3) --chain-file $(if $(4),$(4),build/$(2))/scan_chains.txt \
  --table $(1)/chains.txt --testbench $(1)/scan_shift_tb.sv
check_shift = $(CHECK_GATE_SIM) $(CHECK_CELLS) $(SRAM_MODEL) $(2) $(1)/netlist.v $(1)/scan_shift_tb.sv \
  --top scan_shift_tb

check-scan-kmb_join: $(JOIN_CHECK)/scan_shift.ok
$(JOIN_CHECK)/scan_shift.ok: $(JOIN_CHECK)/netlist.v $(JOIN_DIR)/scan_chains.txt $(CHECK_CELLS) \
  scripts/scan_chains.py scripts/netlist.py
	rm -f $@
	$(call timed,$(@D),scan_trace,$(call check_trace,$(@D),kmb_join,))
	$(call timed,$(@D),scan_shift,$(call check_shift,$(@D),))
	grep -q -x '16 passed, 0 failed' $(@D)/scan_shift.log
	touch $@

# The top shifts through the partitions' own netlists
check-scan-kmb_top: $(TOP_CHECK)/scan_shift.ok
$(TOP_CHECK)/scan_shift.ok: $(TOP_CHECK)/netlist.v $(TOP_DIR)/scan_chains.txt $(JOIN_CHECK)/scan_shift.ok \
  $(CHECK_CELLS) scripts/scan_chains.py scripts/netlist.py
	rm -f $@
	$(call timed,$(@D),scan_trace,$(call check_trace,$(@D),kmb_top,\
	  $(JOIN_CHECK)/netlist.v --partition kmb_join $(JOIN_CHECK)/chains.txt))
	$(call timed,$(@D),scan_shift,$(call check_shift,$(@D),$(JOIN_CHECK)/netlist.v))
	grep -q -x '16 passed, 0 failed' $(@D)/scan_shift.log
	touch $@

# Reset of unknown state: RTL of both levels, then their synthesized netlists
CHECK_RTL := $(JOIN_RTL) $(filter-out $(JOIN_RTL),$(TOP_RTL))
check-reset: $(CHECK_DIR)/reset/reset.ok
$(CHECK_DIR)/reset/reset.ok: $(CHECK_RTL) $(JOIN_DIR)/synth.v $(TOP_DIR)/synth.v $(CHECK_CELLS) scripts/reset_x_tb.sv
	@mkdir -p $(@D)
	rm -f $@
	$(call timed,$(@D),join_rtl,$(CHECK_RTL_SIM) $(CHECK_DIR)/cells/cells_R.v $(JOIN_RTL) $(SRAM_MODEL) \
	  scripts/reset_x_tb.sv --top reset_x_join_tb)
	$(call timed,$(@D),top_rtl,$(CHECK_RTL_SIM) $(CHECK_DIR)/cells/cells_R.v $(CHECK_RTL) $(SRAM_MODEL) \
	  scripts/reset_x_tb.sv --top reset_x_top_tb)
	$(call timed,$(@D),join_synth,$(CHECK_GATE_SIM) $(CHECK_CELLS) $(SRAM_MODEL) $(JOIN_DIR)/synth.v \
	  scripts/reset_x_tb.sv --top reset_x_join_tb)
	$(call timed,$(@D),top_synth,$(CHECK_GATE_SIM) $(CHECK_CELLS) $(SRAM_MODEL) $(JOIN_DIR)/synth.v $(TOP_DIR)/synth.v \
	  scripts/reset_x_tb.sv --top reset_x_top_tb)
	grep -q -x '2 passed, 0 failed' $(@D)/join_rtl.log
	grep -q -x '6 passed, 0 failed' $(@D)/top_rtl.log
	grep -q -x '2 passed, 0 failed' $(@D)/join_synth.log
	grep -q -x '6 passed, 0 failed' $(@D)/top_synth.log
	touch $@

# Equivalence of each level's last netlist with its RTL, the partition
# first; at the top the partitions are compared at their pins
check_equiv = EQUIV_TOP=$(1) EQUIV_DIR=$(2)/equiv EQUIV_NETLIST=$(2)/netlist.v \
  EQUIV_RTL="$(3)" EQUIV_LIBS="$(SLOW_LIBS)" EQUIV_CLOCKS="$(4)" EQUIV_BOXES="$(5)" EQUIV_RESET="$(6)" \
  EQUIV_WALL_S=$(CHECK_EQUIV_WALL_S) EQUIV_THREADS=4 $(CHECK_EQUIV)

check-equiv-kmb_join: $(JOIN_CHECK)/equiv.ok
$(JOIN_CHECK)/equiv.ok: $(JOIN_CHECK)/netlist.v $(JOIN_RTL) $(CHECK_EQUIV) scripts/drop_port.py
	rm -f $@
	$(call timed,$(@D),equiv,{ $(call check_equiv,kmb_join,$(@D),$(JOIN_RTL),core_clk,,core_rst_n: 0) \
	  || python3 scripts/open_items.py --failed --key equiv_kmb_join; })
	touch $@

# The top's proof takes the stages of a second synthesis run, with the
# settings of the top's own, as hints. They pair the registers that
# synthesis removed as unread, which the proof finds no partner for alone.
# With them it needs no reset, so the netlist is proved from every
# power-up. A reset named here is held for rounds of both clocks.
TOP_EQUIV_RESET ?=
top_equiv_synth = EQUIV_SYNTH_NETLIST=$(TOP_DIR)/synth.v EQUIV_SYNTH_SCRIPT=$(SYNTH_SCRIPT) \
  SYNTH_TOP=kmb_top SYNTH_RTL="$(TOP_RTL)" SYNTH_SDC=$(TOP_SDC) SYNTH_SDC_DIR=/opt/signoff \
  SYNTH_LIBS="$(SLOW_LIBS) $(TOP_PARTITION_LIB)" SYNTH_DONT_USE="$(DONT_USE)" SYNTH_KEEP_CELLS="$(TOP_KEEP_CELLS)"
check-equiv-kmb_top: $(TOP_CHECK)/equiv.ok
$(TOP_CHECK)/equiv.ok: $(TOP_CHECK)/netlist.v $(CHECK_RTL) $(CHECK_EQUIV) scripts/drop_port.py $(JOIN_CHECK)/equiv.ok \
  $(TOP_DIR)/synth.v $(SYNTH_SCRIPT) $(TOP_SDC) $(TOP_PARTITION_LIB)
	rm -f $@
	$(call timed,$(@D),equiv,{ $(top_equiv_synth) \
	  $(call check_equiv,kmb_top,$(@D),$(CHECK_RTL),core_clk fabric_clk,kmb_join,$(TOP_EQUIV_RESET)) \
	  || python3 scripts/open_items.py --failed --key equiv_kmb_top; })
	touch $@

# Floorplan and scan targets of each level's database and the flow's settings.
# The check's own exit status is not the verdict: the open-item gate reads
# its log, fails each FAIL line that signoff/pending does not list, and
# fails a log without its closing line, as after a crash.
check_floorplan = CHECK_LEVEL=$(1) CHECK_DB=build/$(1)/$(2).odb CHECK_SYNTH_NETLIST=build/$(1)/synth.v \
  CHECK_FLOW_SCRIPTS="flow/common/setup.tcl $(wildcard flow/$(1)/*.tcl)" $(CHECK_PNR_RUN) scripts/floorplan_check.tcl

check-floorplan-kmb_join: $(JOIN_CHECK)/floorplan.ok
$(JOIN_CHECK)/floorplan.ok: $(JOIN_DIR)/$(JOIN_CHECK_STAGE).odb $(JOIN_DIR)/synth.v scripts/floorplan_check.tcl
	@mkdir -p $(@D)
	rm -f $@
	$(call timed,$(@D),floorplan,{ $(call check_floorplan,kmb_join,$(JOIN_CHECK_STAGE)) || true; })
	python3 scripts/open_items.py --log $(@D)/floorplan.log --key floorplan_kmb_join
	touch $@

check-floorplan-kmb_top: $(TOP_CHECK)/floorplan.ok
$(TOP_CHECK)/floorplan.ok: $(TOP_DIR)/$(TOP_CHECK_STAGE).odb $(TOP_DIR)/synth.v scripts/floorplan_check.tcl
	@mkdir -p $(@D)
	rm -f $@
	$(call timed,$(@D),floorplan,{ $(call check_floorplan,kmb_top,$(TOP_CHECK_STAGE)) || true; })
	python3 scripts/open_items.py --log $(@D)/floorplan.log --key floorplan_kmb_top
	touch $@
include checks/targets.mk
