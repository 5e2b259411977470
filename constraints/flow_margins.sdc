# Layout margins that sign-off does not read

# Canary compare
# The compare from each canary and main flop through its XOR and the OR
# reduction to the commit hold enables must keep the resolution floor of
# 403 ps of setup slack at SS, which placement and repair would otherwise
# treat as an ordinary path. A bound of the floor plus the setup uncertainty
# again left one canary block with no room in placement.
set compare_period [get_property [get_clocks clk_core] period]
set compare_pins [get_pins -quiet *u_canary_*.g_compare*.u_compare/Y]
if {[llength $compare_pins] == 0} {
  error "no canary compare cells found"
}
set_max_delay [expr {$compare_period - 403}] -through $compare_pins
