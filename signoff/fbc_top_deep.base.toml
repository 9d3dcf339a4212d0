# the base top's own power bound with its lanes at 0.909 ns: release 2.0's 80.77 mW and the
# specification's figure for each of the two added memories, 4.4 mW at 1.1 GHz
[[goal]]
figure = "power_mw"
max = 89.57
