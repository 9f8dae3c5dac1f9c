# Tool settings for the project's own checks

# Netlist of a placed or routed database
CHECK_PNR_RUN = $(PNR) -no_init -no_splash -exit -threads 4

# Gate-level simulation with the kit's cell models and no timing, and
# four-state RTL simulation
CHECK_GATE_SIM = $(SIM_RUN) -nospecify --threads 4
CHECK_RTL_SIM = $(SIM_RUN) -nospecify --threads 4

# Equivalence, the reference written from the RTL
CHECK_EQUIV = tools/equiv.sh
CHECK_EQUIV_WALL_S ?= 3600
