# Global placement and scan stitching
source [file join [file dirname [info script]] common.tcl]

load_checkpoint $::env(GPL_INPUT_ODB)
read_checked_sdc $flow_sdc

# Wire RC
# The platform estimates clock wires at 51 ohm/um; placement estimates them
# with M5's RC, and clock nets are routed on M4 to M7.
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer M5
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.25

# Pins against a first placement
set density $::env(PLACE_DENSITY)
global_placement -skip_io -density $density
place_data_pins

# Placement
global_placement -timing_driven -routability_driven -density $density

# Scan chains
source [file join [file dirname [info script]] scan_stitch.tcl]
connect_supplies
check_supply_pins

estimate_parasitics -placement
report_worst_slack -max -digits 1 > $report_dir/gpl_wns.rpt
report_tns -digits 1 >> $report_dir/gpl_wns.rpt
write_checkpoint $::env(GPL_ODB)
