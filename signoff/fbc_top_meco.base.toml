# the base top's own power bound with its lanes, 10% below release 1.1's 92.28 mW (run 11)
[[goal]]
figure = "power_mw"
max = 83.05

# the top's own leakage at TT no higher than release 1.1's (0.2651 mW, run 12)
[[goal]]
figure = "leakage_power_mw"
max = 0.2651
