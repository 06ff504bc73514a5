# 1.0 nets that the patch route may move (ECO_FREE_NETS), by name without escapes, each with the
# violation that names it. Runs e8 and e9 routed the patch with these nets held as special wires.
# e8 (every 1.0 wire held): seven M2 shorts after 64 passes, each a held M2 wire on the only
# reachable access of a new cell's pin:
net6644                    # e8: eco_word11_high, pin on u_register_crossing/_033_
u_register_port/_012_      # e8: eco_word11_high, pin on u_register_crossing/_036_
u_register_file/net5279    # e8: eco_bi_d_8, A and Y
u_register_file/net5443    # e8: eco_bi_pick_14, Y
u_register_crossing/_055_  # e8: eco_bi_read_7, A (access_rdata[7])
u_energy/net6015           # e8: eco_word0_n, Y
# e9 (the six above freed): the router reported no violation, but sign-off's routing check named
# these nets against the patch's wires or new cells, in rules the router does not apply to special
# wires (a new cell's own M2 on a held wire; corner spacing and end-of-line rules). Listed by
# flow/scripts/eco_free_from_violations.py from that check's violations.txt:
best_state[105]                              # Lef58EolKeepOut M2 with inst:u_energy/best_iteration[19]$_DFF_P_ at 293.652 179.460 (e9)
clknet_0_u_energy/mirror_words[14].mirror_clock # Corner Spacing M4 with eco_bi_qn_11 at 282.649 155.556 (e9)
clknet_0_u_energy/mirror_words[6].mirror_clock # Corner Spacing M4 with eco_bi_d_0_y at 280.819 171.060 (e9)
clknet_2_0__leaf_u_energy/mirror_words[11].mirror_clock # Short M2 with net6717 at 260.406 151.785 (e9)
clknet_2_0__leaf_u_energy/mirror_words[15].mirror_clock # Short M2 with net6717 at 260.082 150.165 (e9)
clknet_2_0__leaf_u_energy/mirror_words[2].mirror_clock # Short M2 with net6638 at 248.202 160.425 (e9)
clknet_2_1__leaf_u_energy/mirror_words[2].mirror_clock # Short M2 with eco_bi_d_15_y at 238.284 173.223 (e9)
clknet_2_2__leaf_u_energy/mirror_words[1].mirror_clock # Short M2 with eco_bi_d_8_y at 287.154 156.177 (e9)
clknet_2_2__leaf_u_energy/mirror_words[4].mirror_clock # Short M2 with inst:u_energy/best_iteration[11]$_DFF_P_ at 287.252 156.447 (e9)
clknet_2_2__leaf_u_energy/mirror_words[5].mirror_clock # Corner Spacing M2 with eco_word0_high_y at 288.570 152.487 (e9)
clknet_2_2__leaf_u_energy/mirror_words[6].mirror_clock # Corner Spacing M3 with eco_bi_d_4_y at 282.267 158.281 (e9)
clknet_2_3__leaf_u_energy/best_clock         # Corner Spacing M4 with u_run_counters/_028_ at 295.127 173.652 (e9)
clknet_2_3__leaf_u_energy/mirror_words[14].mirror_clock # Short M2 with inst:u_energy/best_iteration[18]$_DFF_P_ at 293.787 181.629 (e9)
clknet_leaf_25_u_energy/best_clock           # Corner Spacing M3 with eco_word11_n2_y at 286.587 152.147 (e9)
net5663                                      # Corner Spacing M3 with clknet_leaf_15_u_energy/best_clock at 292.455 179.741 (e9)
net5664                                      # Short M2 with net6712 at 294.705 179.325 (e9)
net6028                                      # Short M2 with inst:u_energy/best_iteration[13]$_DFF_P_ at 237.573 174.609 (e9)
net6631                                      # Corner Spacing M2 with net6638 at 257.645 170.973 (e9)
net6716                                      # Corner Spacing M4 with eco_bi_d_20_y at 265.458 165.012 (e9)
net6787                                      # Short M2 with inst:u_energy/best_iteration[0]$_DFF_P_ at 265.950 171.099 (e9)
net7022                                      # Short M2 with inst:u_energy/best_iteration[13]$_DFF_P_ at 237.572 174.573 (e9)
state[20]                                    # Short M2 with inst:u_energy/best_iteration[23]$_DFF_P_ at 248.364 160.461 (e9)
state[468]                                   # Short M2 with eco_bi_d_22_y at 249.192 162.117 (e9)
state[52]                                    # Short M2 with eco_bi_d_21_y at 248.166 162.423 (e9)
state[73]                                    # Short M2 with net6712 at 293.697 181.485 (e9)
u_bias_memory/net6933                        # Corner Spacing M3 with eco_bi_d_22_y at 254.547 166.692 (e9)
u_energy/_0027_                              # Short M2 with net6638 at 248.904 160.965 (e9)
u_energy/_0072_                              # Short M2 with net6635 at 237.501 174.465 (e9)
u_energy/_0103_                              # Corner Spacing M2 with inst:u_energy/best_iteration[13]$_DFF_P_ at 237.125 174.555 (e9)
u_energy/_0145_                              # Corner Spacing M3 with eco_bi_qn_3 at 294.147 165.647 (e9)
u_energy/_0146_                              # Short M2 with net6648 at 288.090 158.265 (e9)
u_energy/_0155_                              # Corner Spacing M3 with eco_word11_n2_y at 263.259 153.834 (e9)
u_energy/_0215_                              # Short M2 with inst:u_energy/best_iteration[9]$_DFF_P_ at 287.613 158.373 (e9)
u_energy/_0217_                              # Short M2 with eco_bi_d_5_y at 259.722 150.543 (e9)
u_energy/_0401_                              # Short M2 with net6648 at 287.514 156.645 (e9)
u_energy/_0458_                              # Corner Spacing M3 with eco_bi_qn_14 at 243.639 170.399 (e9)
u_energy/_0493_                              # Corner Spacing M3 with net6712 at 293.751 174.319 (e9)
u_energy/_0496_                              # Short M2 with inst:u_energy/best_iteration[4]$_DFF_P_ at 259.820 151.047 (e9)
u_energy/_0499_                              # Short M2 with inst:u_energy/best_iteration[4]$_DFF_P_ at 259.974 151.011 (e9)
u_energy/_0509_                              # Short M2 with eco_bi_d_16_y at 292.581 180.783 (e9)
u_energy/_0536_                              # Corner Spacing M3 with eco_bi_d_4_y at 278.199 158.281 (e9)
u_energy/_0555_                              # Corner Spacing M3 with u_run_counters/_027_ at 294.075 172.740 (e9)
u_energy/_0669_                              # Short M2 with net6638 at 248.526 162.495 (e9)
u_energy/_0804_                              # Corner Spacing M3 with eco_bi_qn_10 at 263.367 154.339 (e9)
u_energy/_0835_                              # Short M2 with inst:u_energy/best_iteration[21]$_DFF_P_ at 247.986 162.351 (e9)
u_energy/_0970_                              # Corner Spacing M3 with eco_bi_qn_14 at 265.203 170.341 (e9)
u_energy/_1267_                              # Corner Spacing M3 with u_run_counters/_037_ at 292.455 176.142 (e9)
u_energy/_1304_                              # Corner Spacing M3 with eco_bi_d_11_y at 288.891 165.540 (e9)
u_energy/_1691_                              # Corner Spacing M3 with eco_word0_low_y at 280.899 149.952 (e9)
u_energy/net5141                             # Corner Spacing M3 with u_run_counters/_040_ at 290.151 174.120 (e9)
u_energy/net5428                             # Corner Spacing M3 with eco_bi_d_6_y at 284.211 164.639 (e9)
u_energy/net5434                             # Corner Spacing M3 with eco_bi_read_12_y at 263.403 154.891 (e9)
u_energy/net5436                             # Short M2 with inst:u_energy/best_iteration[15]$_DFF_P_ at 238.680 173.259 (e9)
u_flip_pick/net6440                          # Short M2 with inst:u_energy/best_iteration[15]$_DFF_P_ at 238.382 173.187 (e9)
u_flip_pick/net7102                          # Short M2 with net6712 at 292.911 180.855 (e9)
u_load_engine/net9395                        # Lef58EolKeepOut M4 with eco_bi_qn_8 at 294.133 153.696 (e9)
u_memory_access/net7079                      # Corner Spacing M3 with u_register_file/net5279 at 292.203 146.491 (e9)
u_register_file/_1647_                       # Short M2 with net6630 at 265.914 170.595 (e9)
u_register_file/_2014_                       # Corner Spacing M3 with eco_bi_d_5_y at 282.303 162.557 (e9)
u_register_file/_2454_                       # Corner Spacing M3 with u_run_counters/_032_ at 307.755 175.871 (e9)
u_register_file/_2607_                       # Corner Spacing M2 with eco_bi_d_5_y at 282.522 162.603 (e9)
u_register_file/_2973_                       # Corner Spacing M2 with u_register_file/net5279 at 297.636 166.725 (e9)
u_register_file/_3278_                       # Corner Spacing M3 with u_run_counters/_029_ at 306.171 174.331 (e9)
u_register_file/_3387_                       # Corner Spacing M3 with eco_bi_d_22_y at 250.335 166.926 (e9)
u_register_file/_3517_                       # Corner Spacing M3 with access_rdata[11] at 266.175 154.507 (e9)
u_register_file/_3776_                       # Short M2 with inst:u_energy/best_iteration[1]$_DFF_P_ at 265.652 170.793 (e9)
u_register_file/_3815_                       # Corner Spacing M3 with eco_bi_d_14_y at 259.443 174.553 (e9)
u_register_file/_3820_                       # Short M2 with inst:u_energy/best_iteration[3]$_DFF_P_ at 265.950 170.559 (e9)
u_register_file/_3874_                       # Short M2 with net6635 at 237.834 172.305 (e9)
u_register_file/_4579_                       # Corner Spacing M3 with access_rdata[14] at 308.403 153.150 (e9)
u_register_file/net5148                      # Corner Spacing M2 with eco_word0_y at 307.865 153.999 (e9)
u_register_file/net5150                      # Short M2 with inst:u_energy/best_iteration[2]$_DFF_P_ at 265.329 171.531 (e9)
u_register_file/net5151                      # Short M2 with inst:u_energy/best_iteration[0]$_DFF_P_ at 265.776 171.027 (e9)
u_register_file/net5190                      # Short M2 with net6717 at 260.010 150.615 (e9)
u_register_file/net5191                      # Short M2 with eco_bi_d_9_y at 287.316 158.337 (e9)
u_register_file/net5272                      # Short M2 with inst:u_energy/best_iteration[9]$_DFF_P_ at 288.063 158.373 (e9)
u_register_file/net5278                      # Short M2 with eco_bi_d_14_y at 237.403 172.377 (e9)
u_register_file/net5449                      # Corner Spacing M3 with access_rdata[7] at 306.747 155.856 (e9)
u_register_file/net5452                      # Short M2 with eco_bi_d_7_y at 259.722 150.237 (e9)
u_register_file/net5468                      # Short M2 with inst:u_energy/best_iteration[7]$_DFF_P_ at 260.037 150.201 (e9)
u_register_file/net5471                      # Short M2 with inst:u_energy/best_iteration[14]$_DFF_P_ at 237.142 172.413 (e9)
u_register_file/net5474                      # Short M2 with net6630 at 265.914 171.135 (e9)
u_register_file/net5476                      # Corner Spacing M2 with eco_bi_qn_2 at 266.173 171.621 (e9)
u_register_file/net5477                      # Corner Spacing M3 with eco_bi_qn_5 at 270.927 151.530 (e9)
u_register_file/net5480                      # Short M2 with net6712 at 293.814 179.325 (e9)
u_register_file/net5489                      # Short M2 with inst:u_energy/best_iteration[7]$_DFF_P_ at 259.821 150.309 (e9)
u_register_file/net7027                      # Corner Spacing M3 with eco_bi_d_0_y at 284.679 171.115 (e9)
u_run_counters/_136_                         # Corner Spacing M2 with u_run_counters/_044_ at 301.164 175.941 (e9)
u_run_counters/_180_                         # Corner Spacing M2 with u_run_counters/_027_ at 308.046 173.979 (e9)
u_run_counters/net5124                       # Corner Spacing M2 with u_run_counters/_039_ at 304.285 176.445 (e9)
# e10 (the e9 nets freed as well): the routing check named these nets in corner spacing against
# the patch's wires or freed nets' new wires:
access_address[6]                            # Corner Spacing M3 with u_energy/_1691_ at 279.171 151.572 (e10)
best_state[411]                              # Corner Spacing M3 with u_register_file/net5477 at 264.987 149.227 (e10)
state[336]                                   # Corner Spacing M3 with eco_bi_d_22_y at 263.511 166.794 (e10)
u_energy/_0216_                              # Corner Spacing M3 with u_energy/_1691_ at 281.007 148.201 (e10)
u_energy/_0250_                              # Corner Spacing M3 with u_register_crossing/_033_ at 288.243 147.481 (e10)
u_energy/_0587_                              # Corner Spacing M3 with eco_bi_qn_12 at 238.707 171.355 (e10)
u_energy/_1710_                              # Corner Spacing M3 with eco_bi_d_23_y at 274.995 165.103 (e10)
u_energy/net5176                             # Corner Spacing M2 with eco_bi_qn_2 at 266.213 171.657 (e10)
u_energy/net5518                             # Corner Spacing M3 with net6648 at 284.103 157.812 (e10)
u_register_file/_2483_                       # Corner Spacing M2 with u_register_file/net5476 at 263.261 170.469 (e10)
u_register_file/_2700_                       # Corner Spacing M3 with u_run_counters/net5124 at 308.151 176.370 (e10)
u_register_file/_3098_                       # Corner Spacing M2 with u_register_file/net5476 at 271.793 164.025 (e10)
u_register_file/_3453_                       # Corner Spacing M3 with u_register_file/net5474 at 263.367 178.608 (e10)
u_register_file/_3779_                       # Corner Spacing M2 with eco_bi_qn_2 at 266.213 171.621 (e10)
# e11 (the e10 nets freed as well): named in corner spacing and end-of-line rules:
clknet_2_0__leaf_u_energy/mirror_words[14].mirror_clock # Corner Spacing M3 with eco_bi_qn_22 at 262.071 159.541 (e11)
clknet_2_0__leaf_u_energy/mirror_words[3].mirror_clock # Corner Spacing M2 with u_register_file/net5477 at 255.337 159.201 (e11)
net6714                                      # Corner Spacing M4 with u_register_file/net5476 at 271.124 165.876 (e11)
read_hold[18]                                # Corner Spacing M4 with net6717 at 286.822 146.196 (e11)
u_bias_memory/net6935                        # Lef58EolKeepOut M5 with clknet_0_u_energy/mirror_words[14].mirror_clock at 281.424 166.175 (e11)
u_energy/_0343_                              # Corner Spacing M3 with eco_word11_n1_y at 289.035 152.688 (e11)
u_energy/_1303_                              # Corner Spacing M3 with eco_bi_qn_14 at 287.343 170.399 (e11)
u_energy/_2339_                              # Corner Spacing M3 with u_energy/_1710_ at 267.507 163.531 (e11)
u_energy/net5432                             # Corner Spacing M3 with u_register_file/_2014_ at 266.787 163.919 (e11)
u_memory_access/net5542                      # Corner Spacing M3 with net6716 at 265.023 164.285 (e11)
u_register_crossing/net8956                  # Corner Spacing M2 with access_rdata[4] at 307.073 153.423 (e11)
u_register_file/_2572_                       # Corner Spacing M3 with eco_bi_qn_0 at 285.903 161.161 (e11)
u_register_file/_3095_                       # Corner Spacing M3 with u_register_file/net5476 at 270.819 166.253 (e11)
u_register_file/_4168_                       # Corner Spacing M3 with eco_word0_y at 298.143 153.870 (e11)
# e13 (the e11 nets freed as well): named in corner spacing:
state[360]                                   # Corner Spacing M2 with eco_word11_high_y at 288.457 153.153 (e13)
u_energy/_0088_                              # Corner Spacing M3 with eco_bi_qn_0 at 281.619 160.981 (e13)
u_energy/_0737_                              # Corner Spacing M3 with net6714 at 267.363 167.070 (e13)
u_register_file/_3052_                       # Corner Spacing M3 with net6714 at 267.327 167.070 (e13)
# e14 (the e13 nets freed as well): named in corner spacing:
clknet_leaf_42_top_clock_regs                # Corner Spacing M3 with eco_bi_qn_14 at 306.459 154.110 (e14)
# e15 (the e14 nets freed as well): named in corner spacing:
u_register_file/net5462                      # Corner Spacing M3 with eco_word0_n_y at 288.747 152.579 (e15)
