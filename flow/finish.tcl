# Fill, final checks and the final views
source [file join [file dirname [info script]] common.tcl]

load_checkpoint $::env(ECO_ODB)

# Fill
# No decap cells: placed after routing, their metal can break spacing to the
# wires already there.
filler_placement $::env(FILL_CELLS)
connect_supplies

# Checks
check_placement -verbose -report_file_name $report_dir/final_check_placement.rpt
check_supply_pins
check_macros
check_power_grid -net VDD -error_file $report_dir/final_grid_vdd.rpt
check_power_grid -net VSS -error_file $report_dir/final_grid_vss.rpt

# Views
write_checkpoint $::env(FINAL_ODB)
write_def $::env(FINAL_DEF)
set physical {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        if {[regexp {^(FILLER|TAPCELL)} [$master getName]]} { lappend physical [$master getName] }
    }
}
write_verilog -remove_cells $physical $::env(FINAL_V)

# Static drop estimate
# The platform gives M8 and M9 no resistance, which stops the analysis, so
# they take the extraction rules' values here.
read_checked_sdc $flow_sdc
source $platform_dir/setRC.tcl
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
tee -file $report_dir/final_ir.rpt {analyze_power_grid -net VDD -source_type STRAPS}
tee -append -file $report_dir/final_ir.rpt {analyze_power_grid -net VSS -source_type STRAPS}
