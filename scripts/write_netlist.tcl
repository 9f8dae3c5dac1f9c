# Netlist of a placed or routed database

set database $::env(CHECK_DB)
set netlist $::env(CHECK_NETLIST)

# Read the database and write its netlist
read_db $database
puts "netlist: read $database"
write_verilog $netlist
puts "netlist: wrote $netlist"
