name = "kkr_tile-typical"

[power]
workload = "+test=typical +seed=13"
