# Release 1.3's port cells and pin wiring stay, so that the abstract's antenna
# figures stay release 1.3's.
set port_cell_table flow/slowtime/port_cells_1.3.tsv
