# Netlist of a saved stage

# Read the stage and write its netlist beside it for the equivalence check
set stage_db $::env(LAYOUT_DIR)/$::env(STAGE).odb
read_db $stage_db
write_verilog $::env(LAYOUT_DIR)/$::env(STAGE).v
puts "netlist: wrote $::env(LAYOUT_DIR)/$::env(STAGE).v"
