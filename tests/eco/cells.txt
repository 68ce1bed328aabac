eco_hold_0 120.000 50.000 120.648 50.270
