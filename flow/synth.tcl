# Synthesis of kingcup_clu for the flat ASAP7 macro (Yosys)
yosys -import

set top        $::env(TOP)
set lib_dir    $::env(LIB_DIR)
set netlist    $::env(SYNTH_NETLIST)
set report_dir $::env(REPORT_DIR)
set period     $::env(CLOCK_PERIOD_PS)
file mkdir $report_dir [file dirname $netlist]

# Libraries
set seq_lib   $lib_dir/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib
set logic_libs [list \
    $lib_dir/asap7sc7p5t_AO_LVT_SS_nldm_211120.lib \
    $lib_dir/asap7sc7p5t_OA_LVT_SS_nldm_211120.lib \
    $lib_dir/asap7sc7p5t_INVBUF_LVT_SS_nldm_220122.lib \
    $lib_dir/asap7sc7p5t_SIMPLE_LVT_SS_nldm_211120.lib]

foreach lib [concat $logic_libs [list $seq_lib]] {
    read_liberty -lib $lib
}
foreach lib $::env(MACRO_LIBS) {
    read_liberty -lib $lib
}

# Elaboration
set slang_args [list --top $top]
if {$::env(KEY_DIMS) ne ""} { lappend slang_args -G KEY_DIMS=$::env(KEY_DIMS) }
foreach dir $::env(RTL_INCDIRS) { lappend slang_args -I $dir }
foreach define $::env(RTL_DEFINES) { lappend slang_args -D $define }
read_slang {*}$slang_args {*}$::env(RTL_FILES)
hierarchy -check -top $top

# Arrays of registers
# Each word of an unpacked register array is mapped to its own flops here.
# Left to synth, memory_share packs the words of an array into a few wide
# ones, and the flops come out named by the wide word (product[1][223]), so
# the register names no longer match the RTL's.
yosys proc -norom
memory_collect
memory_map

# Generic synthesis
# Flops are named inside their modules, before flattening, so each register
# keeps its module's path (u_score.*) even where it drives an output port.
synth -top $top -booth -noabc -run :fine
synth -top $top -booth -noabc -run fine:check
splitnets
yosys rename -wire -suffix _reg t:*DFF*

# Accumulator write data and products
# ABC's script below rewrites the Brent-Kung carry tree of the energy sums
# for area (dc2, dretime) into a ripple of MAJ cells, 10 in a row: 824 ps of
# data path at SS from the bank select to the memories' write data at the
# global route of run r11, the setup limit of runs r09 to r14. The input
# cone of the write data, back to its registers, is mapped first by a
# script without that rewriting, which keeps the tree. The same holds for
# the stage-29 products (x_energy_29, y_energy_29), whose final addition
# became a ripple too and which were the worst paths at the tree stage of
# run r15. At SS without wires (OpenSTA on the netlists, run r15a) the read
# words reach wd_in in 495 ps instead of 954, and the products take 845 ps
# instead of 1,144, for 72 um2 (1.1%) more cell area. Each cone has its own
# ABC run: mapped together, the write data came out at 666 ps. The delay
# target does not change the result.
set abc_dont_use {*x1p*_ASAP7* *xp*_ASAP7* FAx1_* SDF* ICG* DFF* DHL* DLL*}
set abc_args {}
foreach lib $logic_libs { lappend abc_args -liberty $lib }
foreach pattern $abc_dont_use { lappend abc_args -dont_use $pattern }
set tree_script {+strash;&get,-n;&fraig,-x;&put;scorr;strash;&get,-n;&dch,-f;&nf,{D};&put}
set cones [dict create \
    write_data {w:u_accumulator.mem_write_data* %ci*:-[Q] c:* %i} \
    products   {c:u_accumulator.?_energy_29*_reg %x:+[D] c:* %d %ci*:-[Q] c:* %i}]
dict for {name cone} $cones {
    yosys tee -q -o $report_dir/synth_cone_$name.rpt select -count {*}$cone
    set cone_file [open $report_dir/synth_cone_$name.rpt]
    set cone_text [read $cone_file]
    close $cone_file
    if {![regexp {(\d+) objects} $cone_text - cone_cells] || $cone_cells < 96} {
        error "synth: cone $name not found ([string trim $cone_text])"
    }
    abc -D $period -script $tree_script {*}$abc_args {*}$cone
}

flatten
opt -full
opt_clean -purge

# Flops
# Only DFFHQNx1 is allowed: it is the one flop with a scan twin (SDFHx1)
# that the scan swap after floorplanning can use.
set flop_dont_use {DFFHQx4_* DFFHQNx2_* DFFHQNx3_* DFFL* DFFASRHQNx1_* SDF* DHL* DLL* ICG*}
set dont_use_args {}
foreach pattern $flop_dont_use { lappend dont_use_args -dont_use $pattern }
dfflibmap -liberty $seq_lib {*}$dont_use_args
opt -purge

# Logic
# No adder map (FAx1, HAxp5) and no x1p/xp cells, as in the kit's own flow
# (the same arguments as for the write data above).
abc -D $period {*}$abc_args
opt_clean -purge

# Constants and assigns
hilomap -hicell TIEHIx1_ASAP7_75t_L H -locell TIELOx1_ASAP7_75t_L L
setundef -zero
insbuf -buf BUFx2_ASAP7_75t_L A Y
opt_clean -purge

check -assert -mapped
set stat_args {}
foreach lib [concat $logic_libs [list $seq_lib]] { lappend stat_args -liberty $lib }
tee -o $report_dir/synth_stat.rpt stat -top $top {*}$stat_args
write_verilog -noattr -noexpr -nohex -nodec $netlist
