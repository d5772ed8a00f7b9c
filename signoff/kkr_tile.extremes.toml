name = "kkr_tile-extremes"

[power]
workload = "+test=extremes +seed=5"
