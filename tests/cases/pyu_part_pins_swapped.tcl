source flow/settings/pyu_part.tcl

# The first two core link pins change places in the order, so that the placed north edge no
# longer follows it.
set core_edge_order [lreplace $core_edge_order 0 1 core_yield_ready core_yield_valid]
