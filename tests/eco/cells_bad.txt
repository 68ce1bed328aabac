eco_hold_0 136.000 18.000 136.648 18.270
