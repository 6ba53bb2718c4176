# Run r28 trials: the flow's own static drop estimate at SS on a placed
# database, with the power grid rebuilt at other strap pitches.
# Not part of the flow or of any check. Power is OpenSTA's at SS with a flat
# input activity of 0.2 (about 171 mW, 3.6 times the workload's), each SRAM
# set to 4 mW, and the grid fed over its M9 straps. Only the ratios between
# trials are meant; the sign-off's figure is the one that counts.
# Environment: the flow's (flow/common.tcl), IR_ODB, IR_OUT, and
# M5_PITCH, M7_PITCH, M89_PITCH for the trial grid.
source [file join [file dirname [info script]] .. flow common.tcl]
read_db $::env(IR_ODB)

pdngen -ripup
set_voltage_domain -name CORE -power VDD -ground VSS
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch $::env(M5_PITCH) -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.096 -pitch $::env(M7_PITCH) -offset 2.0
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.2 -pitch $::env(M89_PITCH) -offset 3.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.2 -pitch $::env(M89_PITCH) -offset 3.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114
set sram_masters {}
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] && [$master getName] ni $sram_masters} { lappend sram_masters [$master getName] }
}
define_pdn_grid -name sram -macro -cells $sram_masters -voltage_domains CORE -halo {2 2 2 2}
add_pdn_connect -grid sram -layers {M4 M5}
pdngen

connect_supplies
read_sdc $::env(FUNC_SDC)
source $platform_dir/setRC.tcl
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
set_power_activity -input -activity 0.2
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} { set_pdnsim_inst_power -inst [$inst getName] -power 0.004 }
}
report_power
foreach net {VDD VSS} {
    analyze_power_grid -net $net -source_type STRAPS -voltage_file $::env(IR_OUT)_$net.csv
}
