# Netlist of a layout database

read_db $::env(ODB_FILE)

# Leave out the cells without logic
write_verilog -remove_cells {sky130_fd_sc_hd__tapvpwrvgnd_* sky130_fd_sc_hd__fill_* sky130_fd_sc_hd__decap_*} \
  $::env(NETLIST_FILE)
