include = ["signoff/kkr_lane.limits.toml", "signoff/kkr_lane.$workload.toml"]
design = "designs/kkr_lane.json"

# The workload file names the bench run that gives power and the tile run whose power each tile
# counts with. The virus is the signed-off one, and -D workload=typical measures the typical load.
[vars]
workload = "virus"

# FUNCTION
[power]
from_ns = "steady_start_ns"
to_ns = "steady_end_ns"

[[inserted]]
hold = { scan_en = 0, "u_tile*/scan_in*" = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "The scan chains are stitched after placement, and scan_en is held at 0 in functional mode. The tiles' scan inputs are tied low in the RTL and joined into the lane's chains by the stitch, so they are held at the RTL's value."

# LAYOUT
# The signed-off lane is the base of spare cells (build/lane) with the functional ECO of
# STATUS.BIAS_RAIL on its metal layers (build/lane_eco). The synthesis is the changed RTL's.
[files]
synth = "build/lane_eco/synth/kkr_lane.v"
def = "build/lane_eco/14_final.def"
gds = "build/lane_eco/kkr_lane.gds"

[frozen]
start = "build/lane/12_final.def"
keep = ["base_layers", "pins", "outline", "ports"]
reason = "Release 1.3's change goes in on the metal layers of the signed-off base alone: the patch uses placed spare cells and moves only pins and wires, so every cell, its place and the fill stay, and so do the pins, the outline and the ports."

[[mode]]
name = "func"
sdc = ["constraints/kkr_lane.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/kkr_lane.shift.sdc"]


# PORTS BEYOND THE SPECIFICATION'S
# Scan ends get half the period of their chain's clock, and the clock, reset and scan enable
# inputs the same driver as the data ports. In shift mode the data ports keep their budgets.
[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 0.4705]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 0.4705]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "scan_in*"
modes = ["shift"]
input_ns = [0.0, 5.0]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "scan_out*"
modes = ["shift"]
output_ns = [0.0, 5.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "clk"
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "pclk"
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "rst_n"
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "presetn"
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "scan_en"
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "adc_*"
modes = ["shift"]
input_ns = [0.0, 0.424]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "fld_*"
modes = ["shift"]
output_ns = [0.0, 0.376]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "frm_in*"
modes = ["shift"]
input_ns = [0.0, 0.470]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "frm_out*"
modes = ["shift"]
output_ns = [0.0, 0.470]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "apb_*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

# Supply enters only at the M9 bumps: feed points spread over each bump's landing pad, on the
# straps of its rail (scripts/ir_estimate.py --sources writes them from the grid's settings).
[power.sources]
VDD = [
    ["M9", 18.850, 19.000], ["M9", 18.850, 23.000], ["M9", 18.850, 27.000], ["M9", 18.850, 31.000],
    ["M9", 27.050, 19.000], ["M9", 27.050, 23.000], ["M9", 27.050, 27.000], ["M9", 27.050, 31.000],
    ["M9", 18.850, 119.000], ["M9", 18.850, 123.000], ["M9", 18.850, 127.000], ["M9", 18.850, 131.000],
    ["M9", 27.050, 119.000], ["M9", 27.050, 123.000], ["M9", 27.050, 127.000], ["M9", 27.050, 131.000],
    ["M9", 68.850, 69.000], ["M9", 68.850, 73.000], ["M9", 68.850, 77.000], ["M9", 68.850, 81.000],
    ["M9", 77.050, 69.000], ["M9", 77.050, 73.000], ["M9", 77.050, 77.000], ["M9", 77.050, 81.000],
    ["M9", 118.850, 19.000], ["M9", 118.850, 23.000], ["M9", 118.850, 27.000], ["M9", 118.850, 31.000],
    ["M9", 127.050, 19.000], ["M9", 127.050, 23.000], ["M9", 127.050, 27.000], ["M9", 127.050, 31.000],
    ["M9", 118.850, 119.000], ["M9", 118.850, 123.000], ["M9", 118.850, 127.000], ["M9", 118.850, 131.000],
    ["M9", 127.050, 119.000], ["M9", 127.050, 123.000], ["M9", 127.050, 127.000], ["M9", 127.050, 131.000],
    ["M9", 168.850, 69.000], ["M9", 168.850, 73.000], ["M9", 168.850, 77.000], ["M9", 168.850, 81.000],
    ["M9", 177.050, 69.000], ["M9", 177.050, 73.000], ["M9", 177.050, 77.000], ["M9", 177.050, 81.000],
    ["M9", 218.850, 19.000], ["M9", 218.850, 23.000], ["M9", 218.850, 27.000], ["M9", 218.850, 31.000],
    ["M9", 227.050, 19.000], ["M9", 227.050, 23.000], ["M9", 227.050, 27.000], ["M9", 227.050, 31.000],
    ["M9", 218.850, 119.000], ["M9", 218.850, 123.000], ["M9", 218.850, 127.000], ["M9", 218.850, 131.000],
    ["M9", 227.050, 119.000], ["M9", 227.050, 123.000], ["M9", 227.050, 127.000], ["M9", 227.050, 131.000],
    ["M9", 268.850, 69.000], ["M9", 268.850, 73.000], ["M9", 268.850, 77.000], ["M9", 268.850, 81.000],
    ["M9", 277.050, 69.000], ["M9", 277.050, 73.000], ["M9", 277.050, 77.000], ["M9", 277.050, 81.000],
    ["M9", 318.850, 19.000], ["M9", 318.850, 23.000], ["M9", 318.850, 27.000], ["M9", 318.850, 31.000],
    ["M9", 327.050, 19.000], ["M9", 327.050, 23.000], ["M9", 327.050, 27.000], ["M9", 327.050, 31.000],
    ["M9", 318.850, 119.000], ["M9", 318.850, 123.000], ["M9", 318.850, 127.000], ["M9", 318.850, 131.000],
    ["M9", 327.050, 119.000], ["M9", 327.050, 123.000], ["M9", 327.050, 127.000], ["M9", 327.050, 131.000],
    ["M9", 368.850, 69.000], ["M9", 368.850, 73.000], ["M9", 368.850, 77.000], ["M9", 368.850, 81.000],
    ["M9", 377.050, 69.000], ["M9", 377.050, 73.000], ["M9", 377.050, 77.000], ["M9", 377.050, 81.000],
    ["M9", 418.850, 19.000], ["M9", 418.850, 23.000], ["M9", 418.850, 27.000], ["M9", 418.850, 31.000],
    ["M9", 427.050, 19.000], ["M9", 427.050, 23.000], ["M9", 427.050, 27.000], ["M9", 427.050, 31.000],
    ["M9", 418.850, 119.000], ["M9", 418.850, 123.000], ["M9", 418.850, 127.000], ["M9", 418.850, 131.000],
    ["M9", 427.050, 119.000], ["M9", 427.050, 123.000], ["M9", 427.050, 127.000], ["M9", 427.050, 131.000],
    ["M9", 468.850, 69.000], ["M9", 468.850, 73.000], ["M9", 468.850, 77.000], ["M9", 468.850, 81.000],
    ["M9", 477.050, 69.000], ["M9", 477.050, 73.000], ["M9", 477.050, 77.000], ["M9", 477.050, 81.000],
    ["M9", 518.850, 19.000], ["M9", 518.850, 23.000], ["M9", 518.850, 27.000], ["M9", 518.850, 31.000],
    ["M9", 527.050, 19.000], ["M9", 527.050, 23.000], ["M9", 527.050, 27.000], ["M9", 527.050, 31.000],
    ["M9", 518.850, 119.000], ["M9", 518.850, 123.000], ["M9", 518.850, 127.000], ["M9", 518.850, 131.000],
    ["M9", 527.050, 119.000], ["M9", 527.050, 123.000], ["M9", 527.050, 127.000], ["M9", 527.050, 131.000],
    ["M9", 568.850, 69.000], ["M9", 568.850, 73.000], ["M9", 568.850, 77.000], ["M9", 568.850, 81.000],
    ["M9", 577.050, 69.000], ["M9", 577.050, 73.000], ["M9", 577.050, 77.000], ["M9", 577.050, 81.000],
    ["M9", 618.850, 19.000], ["M9", 618.850, 23.000], ["M9", 618.850, 27.000], ["M9", 618.850, 31.000],
    ["M9", 627.050, 19.000], ["M9", 627.050, 23.000], ["M9", 627.050, 27.000], ["M9", 627.050, 31.000],
    ["M9", 618.850, 119.000], ["M9", 618.850, 123.000], ["M9", 618.850, 127.000], ["M9", 618.850, 131.000],
    ["M9", 627.050, 119.000], ["M9", 627.050, 123.000], ["M9", 627.050, 127.000], ["M9", 627.050, 131.000],
    ["M9", 668.850, 69.000], ["M9", 668.850, 73.000], ["M9", 668.850, 77.000], ["M9", 668.850, 81.000],
    ["M9", 677.050, 69.000], ["M9", 677.050, 73.000], ["M9", 677.050, 77.000], ["M9", 677.050, 81.000],
    ["M9", 718.850, 19.000], ["M9", 718.850, 23.000], ["M9", 718.850, 27.000], ["M9", 718.850, 31.000],
    ["M9", 727.050, 19.000], ["M9", 727.050, 23.000], ["M9", 727.050, 27.000], ["M9", 727.050, 31.000],
    ["M9", 718.850, 119.000], ["M9", 718.850, 123.000], ["M9", 718.850, 127.000], ["M9", 718.850, 131.000],
    ["M9", 727.050, 119.000], ["M9", 727.050, 123.000], ["M9", 727.050, 127.000], ["M9", 727.050, 131.000],
    ["M9", 768.850, 69.000], ["M9", 768.850, 73.000], ["M9", 768.850, 77.000], ["M9", 768.850, 81.000],
    ["M9", 777.050, 69.000], ["M9", 777.050, 73.000], ["M9", 777.050, 77.000], ["M9", 777.050, 81.000],
    ["M9", 818.850, 19.000], ["M9", 818.850, 23.000], ["M9", 818.850, 27.000], ["M9", 818.850, 31.000],
    ["M9", 827.050, 19.000], ["M9", 827.050, 23.000], ["M9", 827.050, 27.000], ["M9", 827.050, 31.000],
    ["M9", 818.850, 119.000], ["M9", 818.850, 123.000], ["M9", 818.850, 127.000], ["M9", 818.850, 131.000],
    ["M9", 827.050, 119.000], ["M9", 827.050, 123.000], ["M9", 827.050, 127.000], ["M9", 827.050, 131.000],
    ["M9", 868.850, 69.000], ["M9", 868.850, 73.000], ["M9", 868.850, 77.000], ["M9", 868.850, 81.000],
    ["M9", 877.050, 69.000], ["M9", 877.050, 73.000], ["M9", 877.050, 77.000], ["M9", 877.050, 81.000],
    ["M9", 918.850, 19.000], ["M9", 918.850, 23.000], ["M9", 918.850, 27.000], ["M9", 918.850, 31.000],
    ["M9", 927.050, 19.000], ["M9", 927.050, 23.000], ["M9", 927.050, 27.000], ["M9", 927.050, 31.000],
    ["M9", 918.850, 119.000], ["M9", 918.850, 123.000], ["M9", 918.850, 127.000], ["M9", 918.850, 131.000],
    ["M9", 927.050, 119.000], ["M9", 927.050, 123.000], ["M9", 927.050, 127.000], ["M9", 927.050, 131.000],
    ["M9", 968.850, 69.000], ["M9", 968.850, 73.000], ["M9", 968.850, 77.000], ["M9", 968.850, 81.000],
    ["M9", 977.050, 69.000], ["M9", 977.050, 73.000], ["M9", 977.050, 77.000], ["M9", 977.050, 81.000],
    ["M9", 1018.850, 19.000], ["M9", 1018.850, 23.000], ["M9", 1018.850, 27.000], ["M9", 1018.850, 31.000],
    ["M9", 1027.050, 19.000], ["M9", 1027.050, 23.000], ["M9", 1027.050, 27.000], ["M9", 1027.050, 31.000],
    ["M9", 1018.850, 119.000], ["M9", 1018.850, 123.000], ["M9", 1018.850, 127.000], ["M9", 1018.850, 131.000],
    ["M9", 1027.050, 119.000], ["M9", 1027.050, 123.000], ["M9", 1027.050, 127.000], ["M9", 1027.050, 131.000],
    ["M9", 1068.850, 69.000], ["M9", 1068.850, 73.000], ["M9", 1068.850, 77.000], ["M9", 1068.850, 81.000],
    ["M9", 1077.050, 69.000], ["M9", 1077.050, 73.000], ["M9", 1077.050, 77.000], ["M9", 1077.050, 81.000],
]
VSS = [
    ["M9", 22.950, 69.000], ["M9", 22.950, 73.000], ["M9", 22.950, 77.000], ["M9", 22.950, 81.000],
    ["M9", 31.150, 69.000], ["M9", 31.150, 73.000], ["M9", 31.150, 77.000], ["M9", 31.150, 81.000],
    ["M9", 72.950, 19.000], ["M9", 72.950, 23.000], ["M9", 72.950, 27.000], ["M9", 72.950, 31.000],
    ["M9", 81.150, 19.000], ["M9", 81.150, 23.000], ["M9", 81.150, 27.000], ["M9", 81.150, 31.000],
    ["M9", 72.950, 119.000], ["M9", 72.950, 123.000], ["M9", 72.950, 127.000], ["M9", 72.950, 131.000],
    ["M9", 81.150, 119.000], ["M9", 81.150, 123.000], ["M9", 81.150, 127.000], ["M9", 81.150, 131.000],
    ["M9", 122.950, 69.000], ["M9", 122.950, 73.000], ["M9", 122.950, 77.000], ["M9", 122.950, 81.000],
    ["M9", 131.150, 69.000], ["M9", 131.150, 73.000], ["M9", 131.150, 77.000], ["M9", 131.150, 81.000],
    ["M9", 172.950, 19.000], ["M9", 172.950, 23.000], ["M9", 172.950, 27.000], ["M9", 172.950, 31.000],
    ["M9", 181.150, 19.000], ["M9", 181.150, 23.000], ["M9", 181.150, 27.000], ["M9", 181.150, 31.000],
    ["M9", 172.950, 119.000], ["M9", 172.950, 123.000], ["M9", 172.950, 127.000], ["M9", 172.950, 131.000],
    ["M9", 181.150, 119.000], ["M9", 181.150, 123.000], ["M9", 181.150, 127.000], ["M9", 181.150, 131.000],
    ["M9", 222.950, 69.000], ["M9", 222.950, 73.000], ["M9", 222.950, 77.000], ["M9", 222.950, 81.000],
    ["M9", 231.150, 69.000], ["M9", 231.150, 73.000], ["M9", 231.150, 77.000], ["M9", 231.150, 81.000],
    ["M9", 272.950, 19.000], ["M9", 272.950, 23.000], ["M9", 272.950, 27.000], ["M9", 272.950, 31.000],
    ["M9", 281.150, 19.000], ["M9", 281.150, 23.000], ["M9", 281.150, 27.000], ["M9", 281.150, 31.000],
    ["M9", 272.950, 119.000], ["M9", 272.950, 123.000], ["M9", 272.950, 127.000], ["M9", 272.950, 131.000],
    ["M9", 281.150, 119.000], ["M9", 281.150, 123.000], ["M9", 281.150, 127.000], ["M9", 281.150, 131.000],
    ["M9", 322.950, 69.000], ["M9", 322.950, 73.000], ["M9", 322.950, 77.000], ["M9", 322.950, 81.000],
    ["M9", 331.150, 69.000], ["M9", 331.150, 73.000], ["M9", 331.150, 77.000], ["M9", 331.150, 81.000],
    ["M9", 372.950, 19.000], ["M9", 372.950, 23.000], ["M9", 372.950, 27.000], ["M9", 372.950, 31.000],
    ["M9", 381.150, 19.000], ["M9", 381.150, 23.000], ["M9", 381.150, 27.000], ["M9", 381.150, 31.000],
    ["M9", 372.950, 119.000], ["M9", 372.950, 123.000], ["M9", 372.950, 127.000], ["M9", 372.950, 131.000],
    ["M9", 381.150, 119.000], ["M9", 381.150, 123.000], ["M9", 381.150, 127.000], ["M9", 381.150, 131.000],
    ["M9", 422.950, 69.000], ["M9", 422.950, 73.000], ["M9", 422.950, 77.000], ["M9", 422.950, 81.000],
    ["M9", 431.150, 69.000], ["M9", 431.150, 73.000], ["M9", 431.150, 77.000], ["M9", 431.150, 81.000],
    ["M9", 472.950, 19.000], ["M9", 472.950, 23.000], ["M9", 472.950, 27.000], ["M9", 472.950, 31.000],
    ["M9", 481.150, 19.000], ["M9", 481.150, 23.000], ["M9", 481.150, 27.000], ["M9", 481.150, 31.000],
    ["M9", 472.950, 119.000], ["M9", 472.950, 123.000], ["M9", 472.950, 127.000], ["M9", 472.950, 131.000],
    ["M9", 481.150, 119.000], ["M9", 481.150, 123.000], ["M9", 481.150, 127.000], ["M9", 481.150, 131.000],
    ["M9", 522.950, 69.000], ["M9", 522.950, 73.000], ["M9", 522.950, 77.000], ["M9", 522.950, 81.000],
    ["M9", 531.150, 69.000], ["M9", 531.150, 73.000], ["M9", 531.150, 77.000], ["M9", 531.150, 81.000],
    ["M9", 572.950, 19.000], ["M9", 572.950, 23.000], ["M9", 572.950, 27.000], ["M9", 572.950, 31.000],
    ["M9", 581.150, 19.000], ["M9", 581.150, 23.000], ["M9", 581.150, 27.000], ["M9", 581.150, 31.000],
    ["M9", 572.950, 119.000], ["M9", 572.950, 123.000], ["M9", 572.950, 127.000], ["M9", 572.950, 131.000],
    ["M9", 581.150, 119.000], ["M9", 581.150, 123.000], ["M9", 581.150, 127.000], ["M9", 581.150, 131.000],
    ["M9", 622.950, 69.000], ["M9", 622.950, 73.000], ["M9", 622.950, 77.000], ["M9", 622.950, 81.000],
    ["M9", 631.150, 69.000], ["M9", 631.150, 73.000], ["M9", 631.150, 77.000], ["M9", 631.150, 81.000],
    ["M9", 672.950, 19.000], ["M9", 672.950, 23.000], ["M9", 672.950, 27.000], ["M9", 672.950, 31.000],
    ["M9", 681.150, 19.000], ["M9", 681.150, 23.000], ["M9", 681.150, 27.000], ["M9", 681.150, 31.000],
    ["M9", 672.950, 119.000], ["M9", 672.950, 123.000], ["M9", 672.950, 127.000], ["M9", 672.950, 131.000],
    ["M9", 681.150, 119.000], ["M9", 681.150, 123.000], ["M9", 681.150, 127.000], ["M9", 681.150, 131.000],
    ["M9", 722.950, 69.000], ["M9", 722.950, 73.000], ["M9", 722.950, 77.000], ["M9", 722.950, 81.000],
    ["M9", 731.150, 69.000], ["M9", 731.150, 73.000], ["M9", 731.150, 77.000], ["M9", 731.150, 81.000],
    ["M9", 772.950, 19.000], ["M9", 772.950, 23.000], ["M9", 772.950, 27.000], ["M9", 772.950, 31.000],
    ["M9", 781.150, 19.000], ["M9", 781.150, 23.000], ["M9", 781.150, 27.000], ["M9", 781.150, 31.000],
    ["M9", 772.950, 119.000], ["M9", 772.950, 123.000], ["M9", 772.950, 127.000], ["M9", 772.950, 131.000],
    ["M9", 781.150, 119.000], ["M9", 781.150, 123.000], ["M9", 781.150, 127.000], ["M9", 781.150, 131.000],
    ["M9", 822.950, 69.000], ["M9", 822.950, 73.000], ["M9", 822.950, 77.000], ["M9", 822.950, 81.000],
    ["M9", 831.150, 69.000], ["M9", 831.150, 73.000], ["M9", 831.150, 77.000], ["M9", 831.150, 81.000],
    ["M9", 872.950, 19.000], ["M9", 872.950, 23.000], ["M9", 872.950, 27.000], ["M9", 872.950, 31.000],
    ["M9", 881.150, 19.000], ["M9", 881.150, 23.000], ["M9", 881.150, 27.000], ["M9", 881.150, 31.000],
    ["M9", 872.950, 119.000], ["M9", 872.950, 123.000], ["M9", 872.950, 127.000], ["M9", 872.950, 131.000],
    ["M9", 881.150, 119.000], ["M9", 881.150, 123.000], ["M9", 881.150, 127.000], ["M9", 881.150, 131.000],
    ["M9", 922.950, 69.000], ["M9", 922.950, 73.000], ["M9", 922.950, 77.000], ["M9", 922.950, 81.000],
    ["M9", 931.150, 69.000], ["M9", 931.150, 73.000], ["M9", 931.150, 77.000], ["M9", 931.150, 81.000],
    ["M9", 972.950, 19.000], ["M9", 972.950, 23.000], ["M9", 972.950, 27.000], ["M9", 972.950, 31.000],
    ["M9", 981.150, 19.000], ["M9", 981.150, 23.000], ["M9", 981.150, 27.000], ["M9", 981.150, 31.000],
    ["M9", 972.950, 119.000], ["M9", 972.950, 123.000], ["M9", 972.950, 127.000], ["M9", 972.950, 131.000],
    ["M9", 981.150, 119.000], ["M9", 981.150, 123.000], ["M9", 981.150, 127.000], ["M9", 981.150, 131.000],
    ["M9", 1022.950, 69.000], ["M9", 1022.950, 73.000], ["M9", 1022.950, 77.000], ["M9", 1022.950, 81.000],
    ["M9", 1031.150, 69.000], ["M9", 1031.150, 73.000], ["M9", 1031.150, 77.000], ["M9", 1031.150, 81.000],
    ["M9", 1072.950, 19.000], ["M9", 1072.950, 23.000], ["M9", 1072.950, 27.000], ["M9", 1072.950, 31.000],
    ["M9", 1081.150, 19.000], ["M9", 1081.150, 23.000], ["M9", 1081.150, 27.000], ["M9", 1081.150, 31.000],
    ["M9", 1072.950, 119.000], ["M9", 1072.950, 123.000], ["M9", 1072.950, 127.000], ["M9", 1072.950, 131.000],
    ["M9", 1081.150, 119.000], ["M9", 1081.150, 123.000], ["M9", 1081.150, 127.000], ["M9", 1081.150, 131.000],
]

# CLOCK-DOMAIN CROSSINGS
[[crossing]]
scheme = "reset"
from = ["rst_n", "presetn"]
reason = "Each reset port is asynchronous and enters only its own domain's two-flop synchronizer, then a stretch counter."

[[crossing]]
scheme = "synchroniser"
from = ["u_config_crossing.request", "u_config_crossing.ack", "u_config_crossing.alive", "u_config_crossing.core_ready"]
reason = "The four-phase handshake's request and acknowledge, and the core's out-of-reset and configuration-valid flags, each pass a kkr_sync into the other domain."

[[crossing]]
scheme = "qualified"
from = ["u_config_crossing.hold_*"]
reason = "The forward bundle, hold_rail_ack included, is held stable while the request is up and is taken in the core only after the synchronized request is seen. hold_rail_ack is a plain pclk flop that loads with the other hold registers when a round starts."

[[crossing]]
scheme = "qualified"
from = ["u_config_crossing.readback_*"]
reason = "The readback, readback_rail included, is held stable while the acknowledge is up and is taken on pclk only after the synchronized acknowledge is seen. readback_rail is a plain clk flop without a reset that loads only when the core takes a round, so a core reset in mid-round leaves it stable too."

# The ECO's spare flops keep their own names, so the two that carry the saturation report across
# are listed by name, as flow/lane/patch/spare_assignment.csv assigns them.
[[crossing]]
scheme = "qualified"
from = ["spare_s06_SDFHx1_clk_2"]
to = ["spare_s06_SDFHx1_pclk_1"]
reason = "The spare flop that the ECO made u_config_crossing.readback_rail loads only when the core takes a round and is held while the acknowledge is up; the one made u_apb_regs.bias_rail reads it only at a capture, after the synchronized acknowledge is seen, as the rest of the readback."

[[crossing]]
scheme = "qualified"
from = ["spare_s06_SDFHx1_pclk_3"]
to = ["spare_s06_SDFHx1_clk_2"]
reason = "The spare flop that the ECO made u_config_crossing.hold_rail_ack loads only as a round starts and is held with the bundle while the request is up; the core reads it only when it takes the round, after the synchronized request is seen."

# STRUCTURE
[[allow]]
what = "unread_input"
names = ["apb_pwdata[24]", "apb_pwdata[25]", "apb_pwdata[26]", "apb_pwdata[27]", "apb_pwdata[28]", "apb_pwdata[29]", "apb_pwdata[30]", "apb_pwdata[31]"]
reason = "No register has bits 31 to 24, and APB writes them as part of every 32-bit word."
