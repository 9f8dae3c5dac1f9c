# Small placed database of the test partition

read_lef $::env(TECH_LEF)
foreach lef $::env(CELL_LEFS) {
  read_lef $lef
}
foreach lib $::env(TARGETS_LIBS) {
  read_liberty $lib
}
read_verilog tests/cases/targets/partition.v
link_design kmb_join

# Floorplan and pins on the given horizontal layers, west and east only
initialize_floorplan -die_area {0 0 30 30} -core_area {2.16 2.16 27.84 27.84} -site asap7sc7p5t
source $::env(TRACKS)
place_pins -hor_layers $::env(TEST_PIN_LAYERS) -ver_layers M5 -exclude top:* -exclude bottom:* -min_distance 0.5
write_db $::env(TEST_DB)
puts "database: wrote $::env(TEST_DB) with pins on $::env(TEST_PIN_LAYERS)"
