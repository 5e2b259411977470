# Options of laypnr's own tree builder, added to clock_tree_synthesis in flow/cts.tcl

# laypnr spends skew on data paths unless -max_skew bounds it, so the bound
# is set here (30 ps, in the libraries' time unit). -max_slew is its aim at
# the register clock pins at the slow corner, which leaves the typical
# corner under its 60 ps limit: 58 ps gave at most 48.3 ps at TT and took
# 0.6 mW off the workload's clock network against 50 ps (65 ps gave 62.5 ps
# at TT on a gate's clock pin).
set clock_tree_options {-max_slew 58 -max_skew 30}
