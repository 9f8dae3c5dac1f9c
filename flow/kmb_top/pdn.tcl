# Top level power grid

source flow/common/setup.tcl
open_step 1_floorplan
set_routing_layers -signal M2-M7 -clock M4-M7

# Connect the supplies of every cell, SRAM and partition
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Rails on M1 and M2, upright M5 and level M6 straps over the columns,
# and upright M7 straps over the whole die, which carry the supply pins.
# The M5 straps stand at half the partition's pitch: at 2.16 um the rails
# beside the channels' mouths dropped just over 1%, at 1.08 um about 0.6%.
define_pdn_grid -name core -voltage_domains CORE -pins M7
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch $::env(M5_PITCH) -offset 1.5
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 4.32 -offset 1.5
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.48 -pitch 8.64 -offset 2.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Space the V6 cuts 78 nm apart, since pdngen's default array breaks the
# kit's V6 spacing rule
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}

# Join each partition's M6 supply straps to the M7 straps above it. Keep
# the columns' straps 1 um clear of the partitions' sides, as far as the
# rows reach, since M5 and M6 straps that ran up to the edge shorted the
# wires to the pair pins.
define_pdn_grid -name partition -voltage_domains CORE -macro -cells kmb_join -grid_over_boundary -halo {1.0 0 1.0 0}
add_pdn_connect -grid partition -layers {M6 M7} -cut_pitch {0.078 0.078}

# Cross the SRAMs' M4 supply bars with M5 straps, tied to the M6 straps
define_pdn_grid -name sram -voltage_domains CORE -macro -cells fakeram_256x128 -halo {0.2 0.2 0.2 0.2} -grid_over_boundary
add_pdn_stripe -grid sram -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 1.0
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}

pdngen

save_step 2_pdn
