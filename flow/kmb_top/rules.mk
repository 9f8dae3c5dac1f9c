# Top level

LEVELS += kmb_top
TOP_DIR := build/kmb_top
TOP_VIEW_DIR := $(TOP_DIR)/views
TOP_HANDOFF_DIR := $(TOP_DIR)/partition

# Sources, the package first; the partitions enter by their views
TOP_RTL ?= rtl/kmb_pkg.sv $(filter-out rtl/kmb_pkg.sv rtl/kmb_join% rtl/kmb_revb_tie.sv,$(sort $(wildcard rtl/kmb_*.sv)))
TOP_SDC := constraints/kmb_top_func.sdc
TOP_SHIFT_SDC := constraints/kmb_top_shift.sdc
TOP_COMMON := $(wildcard flow/common/*.tcl)
# The top also keeps the reset synchronizer's bypass multiplexers
TOP_KEEP_CELLS := $(KEEP_CELLS) *u_bypass

# Partition views: the routed partition's hand-off views (TOP_VIEWS =
# partition), or views that this level writes from the partition's placed
# database (TOP_VIEWS = own) while the hand-off views are missing. The
# partition's power, for the IR drop, comes from the same database.
TOP_VIEWS ?= partition
TOP_PARTITION_SDC := constraints/kmb_join_func.sdc
TOP_VIEW_CORNERS := SS TT FF
TOP_OWN_VIEW_DB ?= $(JOIN_DIR)/3_place.odb
ifeq ($(TOP_VIEWS),own)
TOP_PARTITION_DB := $(TOP_OWN_VIEW_DB)
TOP_PARTITION_LEF := $(TOP_VIEW_DIR)/kmb_join.lef
TOP_PARTITION_LIB := $(TOP_VIEW_DIR)/kmb_join_SS.lib
TOP_PARTITION_TYPICAL_LIB := $(TOP_VIEW_DIR)/kmb_join_TT.lib
TOP_PARTITION_FAST_LIB := $(TOP_VIEW_DIR)/kmb_join_FF.lib
TOP_PARTITION_POWER := $(TOP_VIEW_DIR)/kmb_join_SS_power.txt
else ifeq ($(TOP_VIEWS),partition)
TOP_PARTITION_DB := $(JOIN_DIR)/6_final.odb
TOP_PARTITION_LEF := $(TOP_HANDOFF_DIR)/kmb_join.lef
TOP_PARTITION_LIB := $(TOP_HANDOFF_DIR)/kmb_join_slow.lib
TOP_PARTITION_TYPICAL_LIB := $(TOP_HANDOFF_DIR)/kmb_join_typical.lib
TOP_PARTITION_FAST_LIB := $(TOP_HANDOFF_DIR)/kmb_join_fast.lib
TOP_PARTITION_POWER := $(TOP_DIR)/kmb_join_power.txt
else
$(error TOP_VIEWS is $(TOP_VIEWS), not partition or own)
endif
TOP_PARTITION_GDS := $(TOP_HANDOFF_DIR)/kmb_join.gds

# Copy the partition's hand-off views and GDS, so that every step of one
# run reads the same partition while the partition is rebuilt beside it.
# Pass the partition's own files with -o, so that make takes them as they
# stand and never rebuilds the partition from here:
#   make $(addprefix -o ,$(TOP_PARTITION_FILES)) kmb_top-route
# A new hand-off is taken by removing the copies.
TOP_PARTITION_FILES = $(TOP_PARTITION_DB) $(addprefix $(JOIN_DIR)/views/,kmb_join.lef kmb_join_slow.lib \
  kmb_join_typical.lib kmb_join_fast.lib) $(JOIN_DIR)/final.gds
$(TOP_HANDOFF_DIR)/%: $(JOIN_DIR)/views/%
	@mkdir -p $(@D)
	cp $< $@
$(TOP_HANDOFF_DIR)/kmb_join.gds: $(JOIN_DIR)/final.gds
	@mkdir -p $(@D)
	cp $< $@
.PHONY: kmb_top-partition-files
kmb_top-partition-files:
	@echo $(TOP_PARTITION_FILES)

# Liberty of one corner, standard cells first and the SRAM last
top_corner_libs = $(foreach vt,$(VT_FLAVOURS),\
  $(LIB_DIR)/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib \
  $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz) $(SRAM_LIBS)

# Floorplan: channel between partitions, strip above and below the stack,
# egress column and the strip west of the SRAMs, in um; the front-end
# column takes the rest. The egress block is sized at a cell density and
# spans the pair pins of u_join1 and u_join2 (EGRESS_SPAN 1) or the gap
# between them (0), and is spread at a lower density. The M5 straps' pitch
# is in um. Spreading ends at a low overflow, so that no cell stays over a
# partition.
TOP_CHANNEL ?= 8.0
TOP_END_STRIP ?= 40.0
TOP_EGRESS_WIDTH ?= 50.0
TOP_EGRESS_DENSITY ?= 0.3
TOP_EGRESS_SPAN ?= 1
TOP_EGRESS_PLACE_DENSITY ?= 55
TOP_M5_PITCH ?= 2.16
TOP_WEST_WIDTH ?= 6.0
TOP_SRAM_CHANNEL ?= 5.0
# Gap between the SRAMs of a column, um, rounded to whole M4 pitches
TOP_SRAM_GAP ?= 0.96
TOP_CHANNEL_DENSITY ?= 40
TOP_PLACE_DENSITY ?= 0.80
TOP_PLACE_OVERFLOW ?= 0.03

# Clock tree skew bound in ps, at the clock check's window for port
# registers (5% of the period about the mean arrival). An earlier tree
# balanced worse with less room (25 ps gave 190 ps of skew, 80 ps 133 ps);
# on the present floorplan 80 ps left the egress output registers 73 ps
# ahead of the mean after routing, and 45 ps gave 80 ps of routed skew
# at SS with every port register within 35 ps of the mean.
TOP_CTS_MAX_SKEW ?= 45
TOP_CTS_SINK_SLEW ?= 0
TOP_CTS_CLUSTER_DIAMETER ?= 0

# Let a global route with crowded grid edges stand (1) rather than stop,
# and the router's passes at most
TOP_ALLOW_OVERFLOW ?= 0
TOP_ROUTE_ITERATIONS ?= 64

# Layout may size scan flops, which synthesis must not pick
TOP_LAYOUT_DONT_USE := $(filter-out SDF*,$(DONT_USE))

# Settings that every layout step reads. The partition's views join the
# kit's abstracts and the slow corner.
top_env = DONT_USE="$(TOP_LAYOUT_DONT_USE)" LEVEL=kmb_top BUILD_DIR=$(TOP_DIR) SDC_FILE=$(TOP_SDC) SHIFT_SDC_FILE=$(TOP_SHIFT_SDC) \
  SRAM_LEFS="$(SRAM_LEFS) $(TOP_PARTITION_LEF)" SLOW_LIBS="$(SLOW_LIBS) $(TOP_PARTITION_LIB)" \
  CHANNEL=$(TOP_CHANNEL) END_STRIP=$(TOP_END_STRIP) EGRESS_WIDTH=$(TOP_EGRESS_WIDTH) EGRESS_DENSITY=$(TOP_EGRESS_DENSITY) EGRESS_SPAN=$(TOP_EGRESS_SPAN) EGRESS_PLACE_DENSITY=$(TOP_EGRESS_PLACE_DENSITY) M5_PITCH=$(TOP_M5_PITCH) WEST_WIDTH=$(TOP_WEST_WIDTH) \
  SRAM_CHANNEL=$(TOP_SRAM_CHANNEL) SRAM_GAP=$(TOP_SRAM_GAP) CHANNEL_DENSITY=$(TOP_CHANNEL_DENSITY) PLACE_DENSITY=$(TOP_PLACE_DENSITY) PLACE_OVERFLOW=$(TOP_PLACE_OVERFLOW) \
  PARTITION_POWER=$(TOP_PARTITION_POWER) TYPICAL_LIBS="$(call top_corner_libs,TT) $(TOP_PARTITION_TYPICAL_LIB)" \
  FAST_LIBS="$(call top_corner_libs,FF) $(TOP_PARTITION_FAST_LIB)" CTS_MAX_SKEW=$(TOP_CTS_MAX_SKEW) CTS_SINK_SLEW=$(TOP_CTS_SINK_SLEW) CTS_CLUSTER_DIAMETER=$(TOP_CTS_CLUSTER_DIAMETER) \
  ALLOW_OVERFLOW=$(TOP_ALLOW_OVERFLOW) ROUTE_ITERATIONS=$(TOP_ROUTE_ITERATIONS)

.PHONY: kmb_top kmb_top-views kmb_top-synth kmb_top-floorplan kmb_top-pdn kmb_top-place kmb_top-early
kmb_top: kmb_top-place kmb_top-cts kmb_top-route kmb_top-gds kmb_top-timing
kmb_top-views: $(TOP_VIEW_DIR)/kmb_join.lef $(foreach corner,$(TOP_VIEW_CORNERS),$(TOP_VIEW_DIR)/kmb_join_$(corner).lib)
kmb_top-synth: $(TOP_DIR)/synth.v
kmb_top-floorplan: $(TOP_DIR)/1_floorplan.odb
kmb_top-pdn: $(TOP_DIR)/2_pdn.odb
kmb_top-place: $(TOP_DIR)/3_place.def $(TOP_DIR)/place_summary.txt $(TOP_DIR)/place_shift_summary.txt $(TOP_DIR)/place.png

# Partition constraints without driving cells, for its views
$(TOP_VIEW_DIR)/kmb_join_view.sdc: $(TOP_PARTITION_SDC)
	@mkdir -p $(@D)
	grep -v set_driving_cell $< > $@

# Partition views, one corner a session, each with the partition's power;
# the slow session also writes the abstract
$(TOP_VIEW_DIR)/kmb_join.lef $(TOP_VIEW_DIR)/kmb_join_SS.lib $(TOP_VIEW_DIR)/kmb_join_SS_power.txt &: $(TOP_OWN_VIEW_DB) $(TOP_VIEW_DIR)/kmb_join_view.sdc flow/kmb_top/views.tcl
	$(call timed,$(TOP_DIR),views_SS,VIEW_CORNER=SS VIEW_DIR=$(TOP_VIEW_DIR) PARTITION_DB=$(TOP_OWN_VIEW_DB) \
	  VIEW_SDC=$(TOP_VIEW_DIR)/kmb_join_view.sdc VIEW_LIBS="$(call top_corner_libs,SS)" VIEW_LEF=$(TOP_VIEW_DIR)/kmb_join.lef \
	  $(PNR_RUN) flow/kmb_top/views.tcl)

$(TOP_VIEW_DIR)/kmb_join_%.lib: $(TOP_VIEW_DIR)/kmb_join_SS.lib
	$(call timed,$(TOP_DIR),views_$*,VIEW_CORNER=$* VIEW_DIR=$(TOP_VIEW_DIR) PARTITION_DB=$(TOP_OWN_VIEW_DB) \
	  VIEW_SDC=$(TOP_VIEW_DIR)/kmb_join_view.sdc VIEW_LIBS="$(call top_corner_libs,$*)" VIEW_LEF= \
	  $(PNR_RUN) flow/kmb_top/views.tcl)

# Partition power at the slow corner, from its routed database
$(TOP_DIR)/kmb_join_power.txt: $(TOP_PARTITION_DB) flow/kmb_top/views.tcl
	$(call timed,$(TOP_DIR),partition_power,VIEW_CORNER=SS VIEW_DIR=$(TOP_VIEW_DIR) PARTITION_DB=$(TOP_PARTITION_DB) \
	  VIEW_SDC=$(TOP_PARTITION_SDC) VIEW_LIBS="$(call top_corner_libs,SS)" VIEW_LEF= VIEW_POWER=$@ VIEW_LIB=0 \
	  $(PNR_RUN) flow/kmb_top/views.tcl)

# Synthesis, the partitions as black boxes bound to their slow view
$(TOP_DIR)/synth.v $(TOP_DIR)/synth_cells.txt &: $(TOP_RTL) $(TOP_SDC) $(SYNTH_SCRIPT) $(TOP_PARTITION_LIB) \
  $(TOP_PARTITION_TYPICAL_LIB) $(TOP_PARTITION_FAST_LIB)
	$(call timed,$(TOP_DIR),synth,\
	  SYNTH_TOP=kmb_top SYNTH_OUT_DIR=$(TOP_DIR) SYNTH_RTL="$(TOP_RTL)" SYNTH_SDC=$(TOP_SDC) \
	  SYNTH_SDC_DIR=/opt/signoff SYNTH_LIBS="$(SLOW_LIBS) $(TOP_PARTITION_LIB)" SYNTH_DONT_USE="$(DONT_USE)" \
	  SYNTH_KEEP_CELLS="$(TOP_KEEP_CELLS)" $(SYNTH_RUN))

# Floorplan, partitions, SRAMs, pins, regions, taps and scan flops
# Settings that shape the layout, recorded so that a change redoes it
TOP_SETTINGS := $(TOP_DIR)/layout_settings.txt
$(TOP_SETTINGS): FORCE
	$(call settings_stamp,CHANNEL=$(TOP_CHANNEL) END_STRIP=$(TOP_END_STRIP) EGRESS_WIDTH=$(TOP_EGRESS_WIDTH) \
	  EGRESS_DENSITY=$(TOP_EGRESS_DENSITY) EGRESS_SPAN=$(TOP_EGRESS_SPAN) EGRESS_PLACE_DENSITY=$(TOP_EGRESS_PLACE_DENSITY) \
	  M5_PITCH=$(TOP_M5_PITCH) WEST_WIDTH=$(TOP_WEST_WIDTH) SRAM_CHANNEL=$(TOP_SRAM_CHANNEL) SRAM_GAP=$(TOP_SRAM_GAP) CHANNEL_DENSITY=$(TOP_CHANNEL_DENSITY) \
	  PLACE_DENSITY=$(TOP_PLACE_DENSITY) PLACE_OVERFLOW=$(TOP_PLACE_OVERFLOW) CTS_MAX_SKEW=$(TOP_CTS_MAX_SKEW) \
	  CTS_SINK_SLEW=$(TOP_CTS_SINK_SLEW) CTS_CLUSTER_DIAMETER=$(TOP_CTS_CLUSTER_DIAMETER) DONT_USE=$(TOP_LAYOUT_DONT_USE))

$(TOP_DIR)/1_floorplan.odb: $(TOP_DIR)/synth.v flow/kmb_top/floorplan.tcl $(TOP_COMMON) $(TOP_PARTITION_LEF) $(TOP_PARTITION_LIB) $(TOP_SETTINGS)
	$(call timed,$(TOP_DIR),1_floorplan,$(top_env) $(PNR_RUN) flow/kmb_top/floorplan.tcl)

# Power grid up to M7
$(TOP_DIR)/2_pdn.odb: $(TOP_DIR)/1_floorplan.odb flow/kmb_top/pdn.tcl $(TOP_COMMON)
	$(call timed,$(TOP_DIR),2_pdn,$(top_env) $(PNR_RUN) flow/kmb_top/pdn.tcl)

# First global placement, scan chains and spare cells
$(TOP_DIR)/3_1_scan.odb: $(TOP_DIR)/2_pdn.odb flow/kmb_top/scan.tcl flow/kmb_top/procs.tcl $(TOP_COMMON)
	$(call timed,$(TOP_DIR),3_1_scan,$(top_env) $(PNR_RUN) flow/kmb_top/scan.tcl)

# Timing-driven placement and repair
$(TOP_DIR)/3_place.odb $(TOP_DIR)/3_place.def &: $(TOP_DIR)/3_1_scan.odb flow/kmb_top/place.tcl flow/kmb_top/procs.tcl $(TOP_COMMON)
	$(call timed,$(TOP_DIR),3_place,$(top_env) $(PNR_RUN) flow/kmb_top/place.tcl)

# Placed timing at the slow corner and the layout checks
$(TOP_DIR)/place_summary.txt: $(TOP_DIR)/3_place.odb flow/kmb_top/place_report.tcl $(TOP_COMMON) $(TOP_PARTITION_POWER)
	$(call timed,$(TOP_DIR),place_report,$(top_env) $(PNR_RUN) flow/kmb_top/place_report.tcl)

# Placed timing in the shift mode
$(TOP_DIR)/place_shift_summary.txt: $(TOP_DIR)/3_place.odb $(TOP_SHIFT_SDC) flow/kmb_top/shift_report.tcl $(TOP_COMMON)
	$(call timed,$(TOP_DIR),shift_report,$(top_env) SDC_FILE=$(TOP_SHIFT_SDC) $(PNR_RUN) flow/kmb_top/shift_report.tcl)

# Picture of the placed design
$(TOP_DIR)/place.png: $(TOP_DIR)/3_place.def flow/common/picture.tcl
	$(call timed,$(TOP_DIR),picture,$(top_env) PICTURE_DEF=$< PICTURE_FILE=$@ $(PICTURE_RUN) flow/common/picture.tcl)

# Constraints and taps of the placed design, as sign-off reads them; a
# check that fails must have its row in the open-item list
kmb_top-early: $(TOP_DIR)/3_place.def
	$(SIGNOFF) run signoff/kmb_top.toml --early $< --out build/signoff/kmb_top.early \
	  || python3 scripts/signoff_gate.py build/signoff/kmb_top.early/report.json --level kmb_top

# Clock trees and timing repair at the slow and fast corners
.PHONY: kmb_top-cts
kmb_top-cts: $(TOP_DIR)/4_cts.odb
$(TOP_DIR)/4_1_tree.odb: $(TOP_DIR)/3_place.odb flow/kmb_top/cts.tcl $(TOP_COMMON) $(TOP_PARTITION_FAST_LIB) $(TOP_PARTITION_TYPICAL_LIB)
	$(call timed,$(TOP_DIR),4_1_tree,$(top_env) $(PNR_RUN) flow/kmb_top/cts.tcl)
$(TOP_DIR)/4_cts.odb: $(TOP_DIR)/4_1_tree.odb flow/kmb_top/cts_repair.tcl flow/kmb_top/procs.tcl $(TOP_COMMON)
	$(call timed,$(TOP_DIR),4_cts,$(top_env) $(PNR_RUN) flow/kmb_top/cts_repair.tcl)

# Global route, with timing repaired on its parasitics
.PHONY: kmb_top-groute kmb_top-route kmb_top-gds kmb_top-timing
kmb_top-groute: $(TOP_DIR)/5_1_global_route.odb
kmb_top-route: $(TOP_DIR)/final.def $(TOP_DIR)/final.png
$(TOP_DIR)/5_1_global_route.odb: $(TOP_DIR)/4_cts.odb flow/kmb_top/global_route.tcl flow/kmb_top/procs.tcl $(TOP_COMMON)
	$(call timed,$(TOP_DIR),5_1_global_route,$(top_env) $(PNR_RUN) flow/kmb_top/global_route.tcl)

# Fill and detailed route
$(TOP_DIR)/5_2_route.odb: $(TOP_DIR)/5_1_global_route.odb flow/kmb_top/route.tcl $(TOP_COMMON)
	$(call timed,$(TOP_DIR),5_2_route,$(top_env) $(PNR_RUN) flow/kmb_top/route.tcl)

# egress_tready's port buffer beside its pin, where it stands farther
# than this many um from it
TOP_READY_BUFFER_REACH ?= 10
$(TOP_DIR)/5_2_ready_buffer.odb: $(TOP_DIR)/5_2_route.odb flow/kmb_top/ready_buffer.tcl $(TOP_COMMON)
	$(call timed,$(TOP_DIR),5_2_ready_buffer,$(top_env) READY_FROM=5_2_route READY_TO=5_2_ready_buffer \
	  READY_BUFFER_REACH=$(TOP_READY_BUFFER_REACH) $(PNR_RUN) flow/kmb_top/ready_buffer.tcl)

# A buffer ahead of the clock pins of the port registers of each leaf
# that the routed tree left more than this many ps ahead of the mean
# arrival at SS, sized to bring them nearest the mean
TOP_PORT_SKEW_LIMIT ?= 15
$(TOP_DIR)/5_2_port_skew.odb: $(TOP_DIR)/5_2_ready_buffer.odb flow/kmb_top/port_skew.tcl flow/kmb_top/procs.tcl $(TOP_COMMON)
	$(call timed,$(TOP_DIR),5_2_port_skew,$(top_env) PORT_SKEW_FROM=5_2_ready_buffer PORT_SKEW_TO=5_2_port_skew \
	  PORT_SKEW_LIMIT=$(TOP_PORT_SKEW_LIMIT) $(PNR_RUN) flow/kmb_top/port_skew.tcl)

# Timing repair on the routed database: setup at SS, hold at FF, and
# setup at SS once more for what the hold buffers took
$(TOP_DIR)/5_3_eco_slow.odb: $(TOP_DIR)/5_2_port_skew.odb flow/kmb_top/eco.tcl $(TOP_COMMON)
	$(call timed,$(TOP_DIR),5_3_eco_slow,$(top_env) ECO_CORNER=slow ECO_FROM=5_2_port_skew ECO_TO=5_3_eco_slow \
	  $(PNR_RUN) flow/kmb_top/eco.tcl)
$(TOP_DIR)/5_4_eco_fast.odb: $(TOP_DIR)/5_3_eco_slow.odb flow/kmb_top/eco.tcl $(TOP_COMMON)
	$(call timed,$(TOP_DIR),5_4_eco_fast,$(top_env) ECO_CORNER=fast ECO_FROM=5_3_eco_slow ECO_TO=5_4_eco_fast \
	  $(PNR_RUN) flow/kmb_top/eco.tcl)
$(TOP_DIR)/5_5_eco_slow.odb: $(TOP_DIR)/5_4_eco_fast.odb flow/kmb_top/eco.tcl $(TOP_COMMON)
	$(call timed,$(TOP_DIR),5_5_eco_slow,$(top_env) ECO_CORNER=slow ECO_FROM=5_4_eco_fast ECO_TO=5_5_eco_slow \
	  $(PNR_RUN) flow/kmb_top/eco.tcl)

# Hold buffers on egress_tready's tree that the fast corner no longer needs
$(TOP_DIR)/5_6_trim.odb: $(TOP_DIR)/5_5_eco_slow.odb flow/kmb_top/trim.tcl $(TOP_COMMON)
	$(call timed,$(TOP_DIR),5_6_trim,$(top_env) TRIM_FROM=5_5_eco_slow TRIM_TO=5_6_trim \
	  $(PNR_RUN) flow/kmb_top/trim.tcl)

# Spare clusters in the strips above and below the partition stack
$(TOP_DIR)/5_7_spares.odb: $(TOP_DIR)/5_6_trim.odb flow/kmb_top/strip_spares.tcl flow/kmb_top/procs.tcl $(TOP_COMMON)
	$(call timed,$(TOP_DIR),5_7_spares,$(top_env) SPARES_FROM=5_6_trim SPARES_TO=5_7_spares \
	  $(PNR_RUN) flow/kmb_top/strip_spares.tcl)

# Port registers held within 35 ps of the mean clock arrival at SS (the
# specification's limit is 45.45 ps), by moving a clock pin to a leaf
# within 40 um
TOP_PORT_CLOCK_TARGET ?= 35
TOP_PORT_CLOCK_REACH ?= 40
$(TOP_DIR)/5_8_port_clocks.odb: $(TOP_DIR)/5_7_spares.odb flow/kmb_top/port_clocks.tcl flow/kmb_top/procs.tcl $(TOP_COMMON)
	$(call timed,$(TOP_DIR),5_8_port_clocks,$(top_env) PORT_CLOCKS_FROM=5_7_spares PORT_CLOCKS_TO=5_8_port_clocks \
	  PORT_CLOCK_TARGET=$(TOP_PORT_CLOCK_TARGET) PORT_CLOCK_REACH=$(TOP_PORT_CLOCK_REACH) $(PNR_RUN) flow/kmb_top/port_clocks.tcl)

# A VSS strap on M7 0.512 um from the partitions' centre line, mirroring
# the VDD strap there
$(TOP_DIR)/5_9_centre_strap.odb: $(TOP_DIR)/5_8_port_clocks.odb flow/kmb_top/centre_strap.tcl $(TOP_COMMON)
	$(call timed,$(TOP_DIR),5_9_centre_strap,$(top_env) STRAP_FROM=5_8_port_clocks STRAP_TO=5_9_centre_strap \
	  $(PNR_RUN) flow/kmb_top/centre_strap.tcl)

# Hold repair in the shift mode at FF. No earlier stage times that mode,
# and core_rst_n reached the reset synchronizer's clearing flops 22.6 ps
# inside their removal window there, because those flops sit on a late
# leaf (the functional mode takes no hold check from the port).
$(TOP_DIR)/5_10_eco_shift.odb: $(TOP_DIR)/5_9_centre_strap.odb flow/kmb_top/eco.tcl $(TOP_SHIFT_SDC) $(TOP_COMMON)
	$(call timed,$(TOP_DIR),5_10_eco_shift,$(top_env) ECO_CORNER=fast ECO_MODE=shift ECO_FROM=5_9_centre_strap \
	  ECO_TO=5_10_eco_shift $(PNR_RUN) flow/kmb_top/eco.tcl)

# Functional setup at SS once more, last, keeping every buffer: the
# shift-mode hold repair and the moved clock pins since the last repair
# at SS left the functional setup short.
$(TOP_DIR)/5_11_eco_setup.odb: $(TOP_DIR)/5_10_eco_shift.odb flow/kmb_top/eco.tcl $(TOP_COMMON)
	$(call timed,$(TOP_DIR),5_11_eco_setup,$(top_env) ECO_CORNER=slow ECO_SETUP_ONLY=1 ECO_FROM=5_10_eco_shift \
	  ECO_TO=5_11_eco_setup $(PNR_RUN) flow/kmb_top/eco.tcl)

# The last hold misses at FF, under this many ps, mended at the endpoint's
# data pin (a slower threshold voltage for its driver, or a buffer) as far
# as setup at SS keeps more than this many ps
TOP_HOLD_PINS_TARGET ?= 3
TOP_HOLD_PINS_SETUP ?= 10
$(TOP_DIR)/5_12_hold_pins.odb: $(TOP_DIR)/5_11_eco_setup.odb flow/kmb_top/hold_pins.tcl $(TOP_COMMON)
	$(call timed,$(TOP_DIR),5_12_hold_pins,{ $(top_env) HOLD_PINS_FROM=5_11_eco_setup HOLD_PINS_TO=5_12_hold_pins \
	  HOLD_PINS_TARGET=$(TOP_HOLD_PINS_TARGET) HOLD_PINS_SETUP=$(TOP_HOLD_PINS_SETUP) HOLD_PINS_STEP=setup \
	  $(PNR_RUN) flow/kmb_top/hold_pins.tcl && \
	  $(top_env) HOLD_PINS_FROM=5_11_eco_setup HOLD_PINS_TO=5_12_hold_pins \
	  HOLD_PINS_TARGET=$(TOP_HOLD_PINS_TARGET) HOLD_PINS_SETUP=$(TOP_HOLD_PINS_SETUP) HOLD_PINS_STEP=insert \
	  $(PNR_RUN) flow/kmb_top/hold_pins.tcl; })

# Slew and load on the nets that the modes hold constant
$(TOP_DIR)/5_13_slew.odb: $(TOP_DIR)/5_12_hold_pins.odb flow/kmb_top/slew.tcl $(TOP_COMMON)
	$(call timed,$(TOP_DIR),5_13_slew,$(top_env) SLEW_FROM=5_12_hold_pins SLEW_TO=5_13_slew \
	  $(PNR_RUN) flow/kmb_top/slew.tcl)

# Final database, DEF and netlist, from the routed database or from the
# repair on it (TOP_FINAL_FROM = 5_2_route)
TOP_FINAL_FROM ?= 5_13_slew
$(TOP_DIR)/6_final.odb $(TOP_DIR)/final.def $(TOP_DIR)/final.v &: $(TOP_DIR)/$(TOP_FINAL_FROM).odb flow/kmb_top/final.tcl $(TOP_COMMON)
	$(call timed,$(TOP_DIR),6_final,$(top_env) FINAL_FROM=$(TOP_FINAL_FROM) $(PNR_RUN) flow/kmb_top/final.tcl)

# Picture of the routed design
$(TOP_DIR)/final.png: $(TOP_DIR)/final.def flow/common/picture.tcl
	$(call timed,$(TOP_DIR),final_picture,$(top_env) PICTURE_DEF=$< PICTURE_FILE=$@ $(PICTURE_RUN) flow/common/picture.tcl)

# GDS from the kit's cell layouts, with the partition's own GDS over its
# cell. The kit has no layout of the SRAM, so its cell stays empty.
KLAYOUT ?= klayout
TOP_CELL_GDS := $(foreach vt,R L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
kmb_top-gds: $(TOP_DIR)/final.gds
$(TOP_DIR)/final.gds: $(TOP_DIR)/final.def $(TOP_PARTITION_GDS) flow/kmb_top/gds.py
	$(call timed,$(TOP_DIR),gds,$(KLAYOUT) -zz -rd lyt=$(PLATFORM_DIR)/KLayout/asap7.lyt \
	  -rd lefs="$(TECH_LEF) $(CELL_LEFS) $(SRAM_LEFS) $(TOP_PARTITION_LEF)" -rd def_file=$< -rd gds_files="$(TOP_CELL_GDS)" \
	  -rd block_gds_files="$(TOP_PARTITION_GDS)" -rd allow_empty='fakeram_256x128' -rd pin_datatype=251 \
	  -rd out_file=$@ -r flow/kmb_top/gds.py)

# Routed timing at the slow and fast corners in both modes, one a run
TOP_TIMING := $(foreach mode,func shift,$(foreach corner,slow fast,$(TOP_DIR)/final_$(mode)_$(corner).txt))
kmb_top-timing: $(TOP_TIMING)
$(TOP_DIR)/final_func_%.txt: $(TOP_DIR)/6_final.odb flow/kmb_top/final_report.tcl flow/kmb_top/procs.tcl $(TOP_SDC) $(TOP_COMMON)
	$(call timed,$(TOP_DIR),final_func_$*,$(top_env) REPORT_MODE=func REPORT_CORNER=$* $(PNR_RUN) flow/kmb_top/final_report.tcl)
$(TOP_DIR)/final_shift_%.txt: $(TOP_DIR)/6_final.odb flow/kmb_top/final_report.tcl flow/kmb_top/procs.tcl $(TOP_SHIFT_SDC) $(TOP_COMMON)
	$(call timed,$(TOP_DIR),final_shift_$*,$(top_env) SDC_FILE=$(TOP_SHIFT_SDC) REPORT_MODE=shift REPORT_CORNER=$* \
	  $(PNR_RUN) flow/kmb_top/final_report.tcl)

# Run a script of your own on the top's databases, in the flow's
# environment (make kmb_top-script SCRIPT=path)
.PHONY: kmb_top-script
kmb_top-script:
	$(top_env) $(PNR_RUN) $(SCRIPT)

# Hand-off views of the routed top: Liberty and parasitics one corner a
# run, the abstract and the netlist with the slow corner
$(TOP_DIR)/handoff/kmb_top_%.lib $(TOP_DIR)/handoff/kmb_top_%.spef: $(TOP_DIR)/6_final.odb flow/kmb_top/handoff.tcl $(TOP_SDC) $(TOP_COMMON)
	$(call timed,$(TOP_DIR),handoff_$*,$(top_env) VIEW_CORNER=$* VIEW_DIR=$(TOP_DIR)/handoff $(PNR_RUN) flow/kmb_top/handoff.tcl)
$(TOP_DIR)/handoff/kmb_top.lef $(TOP_DIR)/handoff/kmb_top.v: $(TOP_DIR)/handoff/kmb_top_slow.lib
