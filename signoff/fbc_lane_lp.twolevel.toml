# leakage at TT no higher than release 1.1's (0.2783 mW, run 12)
[[goal]]
figure = "leakage_power_mw"
max = 0.2783
