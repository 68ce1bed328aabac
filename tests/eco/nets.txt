eco_hold_net_0
eco_hold_net_1
