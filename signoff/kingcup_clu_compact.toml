# Kingcup-CLU compact derivative sign-off (release 2.0): release 1.2's
# function, resynthesised from the base RTL with ECO 1's patches (the sources
# that eco/kingcup_clu_eco1.json names), in a smaller outline with spare cells
include = "signoff/kingcup_clu.limits.toml"
design = "eco/kingcup_clu_eco1.json"
patience = 3

# Flow build folder of the variant (make VARIANT=compact); another run's
# folder can be judged with -D build=...
[vars]
build = "build/kingcup_clu_compact"

[files]
synth = "$build/1_synth.v"
odb = "$build/final.odb"
gds = "$build/final.gds"

# Outline of the derivative: 65% starting utilization of its synthesised
# netlist (7,402.8 um2 of cells with flops at scan-flop size, 72.2 um2 of
# spare cells, 5,921.2 um2 of macros), as a 2:1 core on the row and site
# grid, 203.04 x 101.52 um, with the base's 2.16 um margin: die 207.36 x
# 105.84 um = 21,947.0 um2, 15.5% below the base's 25,962.4 um2. The band
# that it leaves under the accumulator banks (15.4 um) is wider than the 9 um
# that the assignment and cluster paths need from their M4 tracks, so the
# band does not set the outline (Kingcup-CLU specification, "Compact
# derivative").
[[goal]]
figure = "die_area_um2"
max = 21947.0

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
