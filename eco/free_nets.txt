# 1.0 nets that the patch route may move (ECO_FREE_NETS). Each is a held M2 wire that lies on the
# only reachable access of a new cell's pin: the route with every 1.0 wire held (run r1) ended
# with these seven shorts after 64 passes.
net6644                    # eco_word11_high, pin on u_register_crossing/_033_
u_register_port/_012_      # eco_word11_high, pin on u_register_crossing/_036_
u_register_file/net5279    # eco_bi_d_8, A and Y
u_register_file/net5443    # eco_bi_pick_14, Y
u_register_crossing/_055_  # eco_bi_read_7, A (access_rdata[7])
u_energy/net6015           # eco_word0_n, Y
