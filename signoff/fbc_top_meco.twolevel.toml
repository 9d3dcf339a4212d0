# the top's own leakage at TT no higher than release 1.1's (0.2638 mW, run 12)
[[goal]]
figure = "leakage_power_mw"
max = 0.2638
