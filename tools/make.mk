# Tool settings for the make flow

# Thread count, pinned so that every run repeats exactly
THREADS ?= 8

# Synthesis
SYNTH ?= gatesyn
SYNTH_SCRIPT := tools/synth.tcl
SYNTH_RUN = $(SYNTH) $(SYNTH_SCRIPT)

# Place and route, running OpenROAD scripts
PNR ?= laypnr
PNR_RUN = $(PNR) -no_init -no_splash -exit -threads $(THREADS)

# Pictures and other steps that need the open tool itself
OPENROAD ?= openroad
PICTURE_RUN = QT_QPA_PLATFORM=offscreen $(OPENROAD) -no_init -no_splash -exit -threads $(THREADS)

# Simulation and equivalence
SIM ?= poppy
SIM_RUN = $(SIM) sim
EQUIV ?= eqcheck
EQUIV_RUN = $(EQUIV) --threads $(THREADS)

# Sign-off
SIGNOFF ?= signoff

# Commands of the place and route tool's own, which the layout scripts
# reach through hooks
export PNR_HOOKS := tools/pnr_hooks.tcl

# Run a self-checking simulation: files, top module, seed
sim_check = $(SIM) sim $(1) --top $(2) --seed $(3)
