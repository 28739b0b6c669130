# Netlist of a saved stage, without fill or tap cells, for the equivalence check
read_db $::env(NETLIST_ODB)
write_verilog -remove_cells {sg13g2_fill_* sg13g2_decap_*} $::env(NETLIST_OUT)
