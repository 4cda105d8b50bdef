# Netlist from a layout database

# Write every instance, pad ring and fillers included
# The simulation models give the cells without logic an empty body.
read_db $::env(DB)
write_verilog $::env(NETLIST)
puts "wrote $::env(NETLIST) from $::env(DB)"
