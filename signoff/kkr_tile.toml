include = ["signoff/kkr_tile.limits.toml", "signoff/kkr_tile.$workload.toml"]
design = "designs/kkr_tile.json"

# The workload file names the bench run that gives power. The virus is the signed-off one, and
# -D workload=typical measures the typical load on the same layout.
[vars]
workload = "virus"

# FUNCTION
[power]
from_ns = "steady_start_ns"
to_ns = "steady_end_ns"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "The scan chains are stitched after placement, and scan_en is held at 0 in functional mode."

# LAYOUT
[files]
synth = "build/tile/synth/kkr_tile.v"
def = "build/tile/13_final.def"
gds = "build/tile/kkr_tile.gds"

[[mode]]
name = "func"
sdc = ["constraints/kkr_tile.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/kkr_tile.shift.sdc"]

# PARTITION BUDGETS
# The pass-through crosses two tile edges and a channel, so each side gets half the period.
[[timing.port]]
name = "frm_*"
input_pct = [0, 50]
output_pct = [0, 50]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

# Every other tile port is registered at the tile edge, so most of the period is outside.
[[timing.port]]
name = "*"
input_pct = [0, 65]
output_pct = [0, 65]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[power.sources]
# Written by scripts/tile_ir_sources.py from the M7 landings and the M6 straps of the routed tile.
# The lane's M7 straps cross the tile's M6 straps only at these points.
VDD = [
    ["M6", 2.538, 1.977],
    ["M6", 2.538, 7.377],
    ["M6", 2.538, 12.777],
    ["M6", 2.538, 18.177],
    ["M6", 2.538, 23.577],
    ["M6", 2.538, 28.977],
    ["M6", 2.538, 34.377],
    ["M6", 2.538, 39.777],
    ["M6", 2.538, 45.177],
    ["M6", 2.538, 50.577],
    ["M6", 2.538, 55.977],
    ["M6", 2.538, 61.377],
    ["M6", 13.662, 1.977],
    ["M6", 13.662, 7.377],
    ["M6", 13.662, 12.777],
    ["M6", 13.662, 18.177],
    ["M6", 13.662, 23.577],
    ["M6", 13.662, 28.977],
    ["M6", 13.662, 34.377],
    ["M6", 13.662, 39.777],
    ["M6", 13.662, 45.177],
    ["M6", 13.662, 50.577],
    ["M6", 13.662, 55.977],
    ["M6", 13.662, 61.377],
    ["M6", 24.786, 1.977],
    ["M6", 24.786, 7.377],
    ["M6", 24.786, 12.777],
    ["M6", 24.786, 18.177],
    ["M6", 24.786, 23.577],
    ["M6", 24.786, 28.977],
    ["M6", 24.786, 34.377],
    ["M6", 24.786, 39.777],
    ["M6", 24.786, 45.177],
    ["M6", 24.786, 50.577],
    ["M6", 24.786, 55.977],
    ["M6", 24.786, 61.377],
    ["M6", 35.910, 1.977],
    ["M6", 35.910, 7.377],
    ["M6", 35.910, 12.777],
    ["M6", 35.910, 18.177],
    ["M6", 35.910, 23.577],
    ["M6", 35.910, 28.977],
    ["M6", 35.910, 34.377],
    ["M6", 35.910, 39.777],
    ["M6", 35.910, 45.177],
    ["M6", 35.910, 50.577],
    ["M6", 35.910, 55.977],
    ["M6", 35.910, 61.377],
    ["M6", 47.034, 1.977],
    ["M6", 47.034, 7.377],
    ["M6", 47.034, 12.777],
    ["M6", 47.034, 18.177],
    ["M6", 47.034, 23.577],
    ["M6", 47.034, 28.977],
    ["M6", 47.034, 34.377],
    ["M6", 47.034, 39.777],
    ["M6", 47.034, 45.177],
    ["M6", 47.034, 50.577],
    ["M6", 47.034, 55.977],
    ["M6", 47.034, 61.377],
    ["M6", 58.158, 1.977],
    ["M6", 58.158, 7.377],
    ["M6", 58.158, 12.777],
    ["M6", 58.158, 18.177],
    ["M6", 58.158, 23.577],
    ["M6", 58.158, 28.977],
    ["M6", 58.158, 34.377],
    ["M6", 58.158, 39.777],
    ["M6", 58.158, 45.177],
    ["M6", 58.158, 50.577],
    ["M6", 58.158, 55.977],
    ["M6", 58.158, 61.377],
    ["M6", 62.676, 1.977],
    ["M6", 62.676, 7.377],
    ["M6", 62.676, 12.777],
    ["M6", 62.676, 18.177],
    ["M6", 62.676, 23.577],
    ["M6", 62.676, 28.977],
    ["M6", 62.676, 34.377],
    ["M6", 62.676, 39.777],
    ["M6", 62.676, 45.177],
    ["M6", 62.676, 50.577],
    ["M6", 62.676, 55.977],
    ["M6", 62.676, 61.377],
    ["M6", 64.764, 1.977],
    ["M6", 64.764, 7.377],
    ["M6", 64.764, 12.777],
    ["M6", 64.764, 18.177],
    ["M6", 64.764, 23.577],
    ["M6", 64.764, 28.977],
    ["M6", 64.764, 34.377],
    ["M6", 64.764, 39.777],
    ["M6", 64.764, 45.177],
    ["M6", 64.764, 50.577],
    ["M6", 64.764, 55.977],
    ["M6", 64.764, 61.377],
    ["M6", 69.282, 1.977],
    ["M6", 69.282, 7.377],
    ["M6", 69.282, 12.777],
    ["M6", 69.282, 18.177],
    ["M6", 69.282, 23.577],
    ["M6", 69.282, 28.977],
    ["M6", 69.282, 34.377],
    ["M6", 69.282, 39.777],
    ["M6", 69.282, 45.177],
    ["M6", 69.282, 50.577],
    ["M6", 69.282, 55.977],
    ["M6", 69.282, 61.377],
    ["M6", 80.406, 1.977],
    ["M6", 80.406, 7.377],
    ["M6", 80.406, 12.777],
    ["M6", 80.406, 18.177],
    ["M6", 80.406, 23.577],
    ["M6", 80.406, 28.977],
    ["M6", 80.406, 34.377],
    ["M6", 80.406, 39.777],
    ["M6", 80.406, 45.177],
    ["M6", 80.406, 50.577],
    ["M6", 80.406, 55.977],
    ["M6", 80.406, 61.377],
    ["M6", 91.530, 1.977],
    ["M6", 91.530, 7.377],
    ["M6", 91.530, 12.777],
    ["M6", 91.530, 18.177],
    ["M6", 91.530, 23.577],
    ["M6", 91.530, 28.977],
    ["M6", 91.530, 34.377],
    ["M6", 91.530, 39.777],
    ["M6", 91.530, 45.177],
    ["M6", 91.530, 50.577],
    ["M6", 91.530, 55.977],
    ["M6", 91.530, 61.377],
    ["M6", 102.654, 1.977],
    ["M6", 102.654, 7.377],
    ["M6", 102.654, 12.777],
    ["M6", 102.654, 18.177],
    ["M6", 102.654, 23.577],
    ["M6", 102.654, 28.977],
    ["M6", 102.654, 34.377],
    ["M6", 102.654, 39.777],
    ["M6", 102.654, 45.177],
    ["M6", 102.654, 50.577],
    ["M6", 102.654, 55.977],
    ["M6", 102.654, 61.377],
    ["M6", 113.778, 1.977],
    ["M6", 113.778, 7.377],
    ["M6", 113.778, 12.777],
    ["M6", 113.778, 18.177],
    ["M6", 113.778, 23.577],
    ["M6", 113.778, 28.977],
    ["M6", 113.778, 34.377],
    ["M6", 113.778, 39.777],
    ["M6", 113.778, 45.177],
    ["M6", 113.778, 50.577],
    ["M6", 113.778, 55.977],
    ["M6", 113.778, 61.377],
    ["M6", 124.902, 1.977],
    ["M6", 124.902, 7.377],
    ["M6", 124.902, 12.777],
    ["M6", 124.902, 18.177],
    ["M6", 124.902, 23.577],
    ["M6", 124.902, 28.977],
    ["M6", 124.902, 34.377],
    ["M6", 124.902, 39.777],
    ["M6", 124.902, 45.177],
    ["M6", 124.902, 50.577],
    ["M6", 124.902, 55.977],
    ["M6", 124.902, 61.377],
]
VSS = [
    ["M6", 8.100, 1.593],
    ["M6", 8.100, 6.993],
    ["M6", 8.100, 12.393],
    ["M6", 8.100, 17.793],
    ["M6", 8.100, 23.193],
    ["M6", 8.100, 28.593],
    ["M6", 8.100, 33.993],
    ["M6", 8.100, 39.393],
    ["M6", 8.100, 44.793],
    ["M6", 8.100, 50.193],
    ["M6", 8.100, 55.593],
    ["M6", 8.100, 60.993],
    ["M6", 19.224, 1.593],
    ["M6", 19.224, 6.993],
    ["M6", 19.224, 12.393],
    ["M6", 19.224, 17.793],
    ["M6", 19.224, 23.193],
    ["M6", 19.224, 28.593],
    ["M6", 19.224, 33.993],
    ["M6", 19.224, 39.393],
    ["M6", 19.224, 44.793],
    ["M6", 19.224, 50.193],
    ["M6", 19.224, 55.593],
    ["M6", 19.224, 60.993],
    ["M6", 30.348, 1.593],
    ["M6", 30.348, 6.993],
    ["M6", 30.348, 12.393],
    ["M6", 30.348, 17.793],
    ["M6", 30.348, 23.193],
    ["M6", 30.348, 28.593],
    ["M6", 30.348, 33.993],
    ["M6", 30.348, 39.393],
    ["M6", 30.348, 44.793],
    ["M6", 30.348, 50.193],
    ["M6", 30.348, 55.593],
    ["M6", 30.348, 60.993],
    ["M6", 41.472, 1.593],
    ["M6", 41.472, 6.993],
    ["M6", 41.472, 12.393],
    ["M6", 41.472, 17.793],
    ["M6", 41.472, 23.193],
    ["M6", 41.472, 28.593],
    ["M6", 41.472, 33.993],
    ["M6", 41.472, 39.393],
    ["M6", 41.472, 44.793],
    ["M6", 41.472, 50.193],
    ["M6", 41.472, 55.593],
    ["M6", 41.472, 60.993],
    ["M6", 52.596, 1.593],
    ["M6", 52.596, 6.993],
    ["M6", 52.596, 12.393],
    ["M6", 52.596, 17.793],
    ["M6", 52.596, 23.193],
    ["M6", 52.596, 28.593],
    ["M6", 52.596, 33.993],
    ["M6", 52.596, 39.393],
    ["M6", 52.596, 44.793],
    ["M6", 52.596, 50.193],
    ["M6", 52.596, 55.593],
    ["M6", 52.596, 60.993],
    ["M6", 63.720, 1.593],
    ["M6", 63.720, 6.993],
    ["M6", 63.720, 12.393],
    ["M6", 63.720, 17.793],
    ["M6", 63.720, 23.193],
    ["M6", 63.720, 28.593],
    ["M6", 63.720, 33.993],
    ["M6", 63.720, 39.393],
    ["M6", 63.720, 44.793],
    ["M6", 63.720, 50.193],
    ["M6", 63.720, 55.593],
    ["M6", 63.720, 60.993],
    ["M6", 74.844, 1.593],
    ["M6", 74.844, 6.993],
    ["M6", 74.844, 12.393],
    ["M6", 74.844, 17.793],
    ["M6", 74.844, 23.193],
    ["M6", 74.844, 28.593],
    ["M6", 74.844, 33.993],
    ["M6", 74.844, 39.393],
    ["M6", 74.844, 44.793],
    ["M6", 74.844, 50.193],
    ["M6", 74.844, 55.593],
    ["M6", 74.844, 60.993],
    ["M6", 85.968, 1.593],
    ["M6", 85.968, 6.993],
    ["M6", 85.968, 12.393],
    ["M6", 85.968, 17.793],
    ["M6", 85.968, 23.193],
    ["M6", 85.968, 28.593],
    ["M6", 85.968, 33.993],
    ["M6", 85.968, 39.393],
    ["M6", 85.968, 44.793],
    ["M6", 85.968, 50.193],
    ["M6", 85.968, 55.593],
    ["M6", 85.968, 60.993],
    ["M6", 97.092, 1.593],
    ["M6", 97.092, 6.993],
    ["M6", 97.092, 12.393],
    ["M6", 97.092, 17.793],
    ["M6", 97.092, 23.193],
    ["M6", 97.092, 28.593],
    ["M6", 97.092, 33.993],
    ["M6", 97.092, 39.393],
    ["M6", 97.092, 44.793],
    ["M6", 97.092, 50.193],
    ["M6", 97.092, 55.593],
    ["M6", 97.092, 60.993],
    ["M6", 108.216, 1.593],
    ["M6", 108.216, 6.993],
    ["M6", 108.216, 12.393],
    ["M6", 108.216, 17.793],
    ["M6", 108.216, 23.193],
    ["M6", 108.216, 28.593],
    ["M6", 108.216, 33.993],
    ["M6", 108.216, 39.393],
    ["M6", 108.216, 44.793],
    ["M6", 108.216, 50.193],
    ["M6", 108.216, 55.593],
    ["M6", 108.216, 60.993],
    ["M6", 119.340, 1.593],
    ["M6", 119.340, 6.993],
    ["M6", 119.340, 12.393],
    ["M6", 119.340, 17.793],
    ["M6", 119.340, 23.193],
    ["M6", 119.340, 28.593],
    ["M6", 119.340, 33.993],
    ["M6", 119.340, 39.393],
    ["M6", 119.340, 44.793],
    ["M6", 119.340, 50.193],
    ["M6", 119.340, 55.593],
    ["M6", 119.340, 60.993],
]
