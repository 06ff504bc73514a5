# Round 01: the nets that the routing check of run e16 names, each with the patch or 1.0 net beside it
eco_word11_n1_y                              # Corner Spacing M3 with state[168] at 281.403 152.250 (e16)
eco_word11_n3_y                              # Corner Spacing M2 with state[296] at 288.570 153.297 (e16)
state[168]                                   # Corner Spacing M3 with eco_word11_n1_y at 281.403 152.250 (e16)
state[296]                                   # Corner Spacing M2 with eco_word11_n3_y at 288.570 153.297 (e16)
state[346]                                   # Corner Spacing M3 with eco_word11_n3_y at 276.291 152.688 (e16)
u_register_file/_2232_                       # Corner Spacing M2 with u_register_file/net5462 at 278.582 147.051 (e16)
u_register_file/net5462                      # Corner Spacing M2 with u_register_file/_2232_ at 278.582 147.051 (e16)
