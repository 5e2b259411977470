# Trial metal-only change, never released: minor revision 3 to 4, and
# irq_out one clk_core cycle later and held low while the memory BIST is busy

# Minor revision 3 to 4: bits 0 and 1 from 1 to 0, bit 2 from 0 to 1
foreach bit {0 1} {
  set net [eco_net_of "u_reg_bridge_aon.u_revision.g_bit\[$bit\].u_high" H]
  eco_disconnect "u_reg_bridge_aon.u_revision.g_bit\[$bit\].u_high" H
  eco_connect "u_reg_bridge_aon.u_revision.g_bit\[$bit\].u_low" L $net
}
set bit2 [eco_net_of {u_reg_bridge_aon.u_revision.g_bit[2].u_low} L]
eco_disconnect {u_reg_bridge_aon.u_revision.g_bit[2].u_low} L
eco_connect {u_reg_bridge_aon.u_revision.g_bit[2].u_high} H $bit2

# irq_out: a spare flop after the register, whose D is the register's value
# gated by the BIST's busy (running or compare), so that irq_out still comes
# straight from a flop. A spare NAND2 beside the BIST flops builds busy from
# leaf buffers of their fan-out trees (the flops' own QN pins lie on paths of
# the core and take no load), and a spare buffer carries it some 135 um to
# the NOR2 beside the spare flop.
set irq_flop {u_regs.irq_out$_SDFF_PP0_}
set port_buffer [get_full_name [get_cells -of_objects [get_pins -of_objects [get_nets irq_out] -filter "direction == output"]]]
set irq_value [eco_net_of $port_buffer A]
set running_n [eco_net_of rebuffer9836 Y]
set compare_n [eco_net_of rebuffer600 Y]
set flop [eco_spare flop $irq_flop]
set nand [eco_spare nand2_* rebuffer600]
set buffer [eco_spare buf_* $nand]
set nor [eco_spare nor2_* $flop]
set value_inverter [eco_spare inv_* $flop]

eco_connect $nand A $running_n
eco_connect $nand B $compare_n
eco_connect $nand Y eco_mbist_busy
eco_connect $buffer A eco_mbist_busy
eco_connect $buffer Y eco_mbist_busy_east
eco_connect $value_inverter A $irq_value
eco_connect $value_inverter Y eco_irq_value_n
set output_inverter [eco_spare inv_* $flop]
eco_connect $nor A eco_irq_value_n
eco_connect $nor B eco_mbist_busy_east
eco_connect $nor Y eco_irq_late_d
eco_connect $flop CLK [eco_net_of $irq_flop CLK]
eco_connect $flop D eco_irq_late_d
eco_connect $flop QN eco_irq_late_n
eco_connect $output_inverter A eco_irq_late_n
eco_connect $output_inverter Y eco_irq_out
eco_connect $port_buffer A eco_irq_out

# Names as synthesis gives them for the patched RTL, so that the sign-off
# pairs each register with its own flop: the release flop now holds irq_level
# and the spare flop holds irq_late.
eco_rename $irq_flop {u_regs.irq_level$_SDFF_PP0_}
eco_rename $flop {u_regs.irq_late$_SDFF_PP0_}
