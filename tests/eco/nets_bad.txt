eco_hold_net_0
_081566_
