name = "kkr_lane-loop_k0"

[power]
workload = "+test=loop_k0 +seed=2"

# Each tile counts with the power of the tile's own run of the same workload.
[[macro]]
name = "kkr_tile"
lef = "build/tile/views/kkr_tile.lef"
lib = { slow = "build/tile/views/kkr_tile_ss.lib", typical = "build/tile/views/kkr_tile_tt.lib", fast = "build/tile/views/kkr_tile_ff.lib" }
gds = "build/tile/kkr_tile.gds"
report = "build/signoff/kkr_tile_loop_k0/report.json"
