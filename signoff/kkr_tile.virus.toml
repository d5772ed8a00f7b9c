[power]
workload = "test=virus,seed=1"
