# the base lane's own power bound, 10% below release 1.1's 18.46 mW (run 11)
[[goal]]
figure = "power_mw"
max = 16.61

# leakage at TT no higher than release 1.1's (0.2701 mW, run 12)
[[goal]]
figure = "leakage_power_mw"
max = 0.2701
