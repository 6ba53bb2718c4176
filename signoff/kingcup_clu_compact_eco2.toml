# Kingcup-CLU ECO 2 sign-off (release 2.1): a hit with energy zero touches no
# cluster, made by metal only on the compact derivative's signed-off database
include = "signoff/kingcup_clu.limits.toml"
design = "eco/kingcup_clu_eco2.json"
patience = 3

# The derivative's build is the frozen start; another run's folders can be
# judged with -D base=... -D build=...
[vars]
base = "build/kingcup_clu_compact"
build = "build/eco2"

[files]
synth = "$build/synth/1_synth.v"
odb = "$build/final.odb"
gds = "$build/final.gds"

# Base layers of the derivative, and its masks above M6. The change's global
# routes stay on M4 and below, and the detailed router takes some of them up
# to M6 beside the spare clusters (eco/eco2_edit.tcl), so the change may touch
# M1 to M6 and V1 to V5. The layers listed here are those that the frozen
# check holds unchanged: every layer from V6 up, the power layers M8 and M9
# among them.
[frozen]
start = "$base/final.odb"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement", "base_layers"]
layers = ["V6", "M7", "V7", "M8", "V8", "M9", "V9", "Pad"]

# The derivative's outline (Kingcup-CLU specification, "Compact derivative")
[[goal]]
figure = "die_area_um2"
max = 21947.0

# Metal only: no cell is added, removed, moved or resized
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

# Nets of the change, counted from the netlist difference: 14 new nets (the
# spare outputs), 17 nets whose pins change (14 QN nets and 2 true nets of
# energy_25 that gain a spare input, and the old D net of valid_26, which
# loses the register and gains the spare inverter), and the tie nets of the 3
# clusters used, 34 in all. The router also moves neighbours' wires (2 in the
# trial on run r23's database), so 4 more are allowed.
[[goal]]
figure = "nets_rerouted"
max = 38

# Functional mode at 891 ps, scan held off
[[mode]]
name = "func"
sdc = ["constraints/kingcup_clu_func.sdc"]

# Scan shift at 100 MHz
[[mode]]
name = "shift"
sdc = ["constraints/kingcup_clu_shift.sdc"]

# The kit ships no usable behavioural model for either memory
[[macro]]
name = "fakeram7_64x256"
model = ["tb/models/fakeram7_64x256.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

# Scan is stitched after global placement
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flip-flops become scan flops after the floorplan and the chains are stitched by placement"

# Clock, reset and scan ports on the south edge, driven like the hit link
[[timing.port]]
name = "clk"
driver = "BUFx4_ASAP7_75t_L"

[[timing.port]]
name = "rst_n"
input_ns = [0.0, 0.4]
driver = "BUFx4_ASAP7_75t_L"
modes = ["func"]

[[timing.port]]
name = "scan_in*"
input_ns = [0.0, 0.2]
driver = "BUFx4_ASAP7_75t_L"
modes = ["func"]

[[timing.port]]
name = "scan_out*"
output_ns = [0.0, 0.36]
load_ff = 4
modes = ["func"]

# Scan shift at 10 ns: every port at 40% of the period
[[timing.port]]
name = "hit_*"
input_ns = [0.0, 4.0]
driver = "BUFx4_ASAP7_75t_L"
modes = ["shift"]

[[timing.port]]
name = "rst_n"
input_ns = [0.0, 4.0]
driver = "BUFx4_ASAP7_75t_L"
modes = ["shift"]

[[timing.port]]
name = "scan_in*"
input_ns = [0.0, 4.0]
driver = "BUFx4_ASAP7_75t_L"
modes = ["shift"]

[[timing.port]]
name = "asg_*"
output_ns = [0.0, 4.0]
load_ff = 4
modes = ["shift"]

[[timing.port]]
name = "clu_*"
output_ns = [0.0, 4.0]
load_ff = 4
modes = ["shift"]

[[timing.port]]
name = "scan_out*"
output_ns = [0.0, 4.0]
load_ff = 4
modes = ["shift"]

# Spare bits of the assignment word
[[allow]]
what = "constant_output"
names = ["asg_data[62]", "asg_data[63]"]
reason = "bits 63:62 of the assignment word are specified as zero"
