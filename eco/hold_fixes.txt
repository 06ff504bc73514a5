# Hold cells ahead of 1.0 pins (ECO_HOLD_FIXES): "instance/pin master", by name without escapes.
# Flat timing of run e10 in shift mode at the slow corner: reg_wdata[17] to request_wdata[17]
# missed hold by 1.41 ps (t8: +6.65 ps). The capture clock came 8.3 ps later, 5.3 ps of it in
# u_register_gate's ICG, whose output net register_clock (a clock net with double spacing) kept
# its wires but gained 0.83 fF from patch wires routed at single spacing beside it.
u_register_port/request_wdata[17]$_DFF_P_/D HB1xp67_ASAP7_75t_L
