name = "kkr_tile-loop_k0"

[power]
workload = "+test=loop_k0 +seed=2"
