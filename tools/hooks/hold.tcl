# Without -hold_missed_only the router's hold repair goes on padding ends that already meet
# the margin. At the top of release 1.0 that put 2,955 delay cells in at global route, and
# sign-off read the core load data outputs over 100 ps past the margin at FF.
repair_timing -hold -hold_margin $::hold_repair_margin -hold_missed_only
