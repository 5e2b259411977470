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

# irq_out: a spare flop after the register, then NOR2 with the BIST's busy
# (running or compare), which a spare NAND2 builds from the two flops' QN
set irq_flop {u_regs.irq_out$_SDFF_PP0_}
set port_buffer [get_full_name [get_cells -of_objects [get_pins -of_objects [get_nets irq_out] -filter "direction == output"]]]
set irq_value [eco_net_of $port_buffer A]
set flop [eco_spare flop $irq_flop]
set group [string range $flop 0 end-5]
set nand ${group}_nand2_0
set nor ${group}_nor2_0

eco_connect $flop CLK [eco_net_of $irq_flop CLK]
eco_connect $flop D $irq_value
eco_connect $flop QN eco_irq_late_n
eco_connect $nand A [eco_net_of {u_mbist.running$_DFFE_PP_} QN]
eco_connect $nand B [eco_net_of {u_mbist.compare$_SDFF_PP0_} QN]
eco_connect $nand Y eco_mbist_busy
eco_connect $nor A eco_irq_late_n
eco_connect $nor B eco_mbist_busy
eco_connect $nor Y eco_irq_out
eco_connect $port_buffer A eco_irq_out
