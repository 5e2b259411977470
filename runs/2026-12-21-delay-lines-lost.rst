Delay lines lost in placement
=============================

With the shortened core paths, placement met setup at SS in func by +44.7 ps
(+0.7 ps in an earlier draw), and hold at FF was -7.3 ps before any hold
repair. The result did not stand.

The own canary-window check found that the windows barely moved with the
setting and differed widely between canaries. The synthesized netlist and the
floorplan held all 1,792 delay cells, but after timing-driven placement and
repair none were left, and the tap muxes had been folded into other logic.
Synthesis had marked the delay lines dont_touch, and that mark does not reach
the layout tool.

Two changes followed. The tap mux is now built from kit cells (three
inverters and seven AO22 cells) in ``gable_delay_line``, so no tool can merge
its taps, and the layout setup marks every cell under ``u_delay_line``
dont_touch and stops if it finds none.
