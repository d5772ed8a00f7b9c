[power]
workload = "test=virus,seed=1"

# Each tile counts with the power of the tile's own sign-off run, named here so that a typical
# run beside it is never taken instead.
[[macro]]
name = "kkr_tile"
lef = "build/tile/views/kkr_tile.lef"
lib = { slow = "build/tile/views/kkr_tile_ss.lib", typical = "build/tile/views/kkr_tile_tt.lib", fast = "build/tile/views/kkr_tile_ff.lib" }
gds = "build/tile/kkr_tile.gds"
report = "build/signoff/kkr_tile/report.json"
