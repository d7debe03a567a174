# BIST runs at speed on core_clk with the test controls low. At the partition's pins and inside it the timed
# paths, clocks and budgets are those of functional operation, and only the values that the engine drives differ.
source constraints/brx_demod_func.sdc
