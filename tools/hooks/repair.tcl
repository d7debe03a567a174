# The router's timing repair also moves cells along late paths and places crowded rows again. The shift mode's
# repair does neither, since that mode leaves the functional data paths untimed.
set ::shift_repair_options {-skip_cell_moves -skip_placing_again}
