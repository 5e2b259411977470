# Standard outline

# Fixed at the RTL freeze. The 4:3 die is the one that 54% utilization gave
# from the frozen cell area, so later changes move the utilization and not the
# die.
set die_width 173.34
set die_height 129.87

# Bank array
set fabric_strip 12.96
set pin_channel 17.28
set crossbar_channel 12.15
set bank_rows centred
set bank_orients {{MY R0} {MY R0}}

# Placement and spares
set place_density 0.62
set spare_pitch 22.68
