# the base top's own power bound with its lanes at 0.909 ns: release 1.2's 66.75 mW (run 14) with
# 10% more energy a tile, at 1.1 times the tiles a second
[[goal]]
figure = "power_mw"
max = 80.77
