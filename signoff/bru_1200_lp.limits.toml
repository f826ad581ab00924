# Baradero-BRU release 2.2: the 1.2 GHz speed grade with its power recovered. Sign-off limits of the specification:
# the speed grade's limits, and a ceiling on the power of the workload.
include = ["signoff/bru_1200.limits.toml"]

[[goal]]                           # power at TT on the workload at 833 ps: release 2.0 read 85.7 mW
figure = "power_mw"
max = 70.0
