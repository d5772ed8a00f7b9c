name = "kkr_tile-loop_k7"

[power]
workload = "+test=loop_k7 +seed=3"
