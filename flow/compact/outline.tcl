# Compact outline

# 443 rows and 2,953 sites: the largest 4:3 die within 85% of the standard
# outline's area.
set die_width 159.462
set die_height 119.61

# Bank array
# The bank rows stand against the north and south core edges, and all the
# height between them is the crossbar channel.
set fabric_strip 10.80
set pin_channel 15.12
set crossbar_channel 0
set bank_rows edges
set bank_orients {{MY R0} {MY R0}}

# Scan enable
# The tree's top level read 331 ps of slew at SS at the farthest first-level
# buffer against 320 ps, driven from the pin by the tester's BUFx2, so a strong
# buffer at the pin drives it here.
set scan_enable_root_buffer BUFx12f_ASAP7_75t_R

# Placement and spares
# The cells fill about 61% of the free core outside the macros here, against
# 48% on the standard outline. The spare pitch (75 rows) keeps about 1% of the
# instances on the smaller area.
set place_density 0.70
set spare_pitch 20.25
