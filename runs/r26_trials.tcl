# Run r26: one-factor timing trials against the sign-off's method
#
# Times one database at one corner and mode in OpenSTA (openroad), with each
# difference between the ECO timing stage of run r25 and the sign-off's
# method switched by an environment variable, and prints the worst setup and
# hold slack. Used for the trial table of run record r26; it writes no
# database. Variables:
#   C, M          corner (SS, FF) and mode (func, shift)
#   ODB, LIBDIR   database, and the folder of the flow's Liberty copies
#   LOADC         corners whose libraries are loaded ("SS", "FF", "SS FF")
#   RVT           1 also loads the RVT libraries
#   NOWHEN        1 reads the SEQ libraries from NOWHENDIR, the copies of
#                 eco/eco2_timing_libs.py
#   SPEF          "own" extracts in the session, else a SPEF file to read
#   VIAR          1 sets cut resistances before extraction
#   RSPEF         1 writes the extracted SPEF to OUT.spef and reads it back
#   PROP          1 sets the clocks propagated after the constraints
#   EXTRA         1 enables recovery, removal and clock-gating checks
#   TAG, OUT      result tag and report prefix
#   REPO          checkout whose constraints are read
#   TO, DCALC     optional: a hold endpoint to report, and drivers whose
#                 delay calculation to report
# The result line also counts the endpoints that have a hold path.
# correlation experiment: one factor at a time
set P /opt/orfs/flow/platforms/asap7
set corner $::env(C)
set mode $::env(M)
set odb $::env(ODB)
set libdir $::env(LIBDIR)
set_thread_count 2
suppress_message STA 1212
set vts {LVT SLVT}
if {$::env(RVT)} { set vts {RVT LVT SLVT} }
foreach c $::env(LOADC) {
  foreach vt $vts {
    foreach family {AO_%s_%s_nldm_211120 INVBUF_%s_%s_nldm_220122 OA_%s_%s_nldm_211120 SIMPLE_%s_%s_nldm_211120 SEQ_%s_%s_nldm_220123} {
      set f [format $family $vt $c]
      if {[string match SEQ* $f] && $::env(NOWHEN)} { read_liberty $::env(NOWHENDIR)/asap7sc7p5t_$f.lib } else { read_liberty $libdir/asap7sc7p5t_$f.lib }
    }
  }
  if {$c eq [lindex $::env(LOADC) 0]} { foreach l {fakeram7_64x256 fakeram_256x128} { read_liberty $P/lib/NLDM/$l.lib } }
}
if {[llength $::env(LOADC)] > 1} {
  set cl {}
  foreach lib [get_libs *] { set n [get_name $lib]; if {[string match *_${corner}_* $n] || ![regexp {_(SS|TT|FF)_} $n]} { lappend cl $n } }
  define_scene $corner -mode default -liberty $cl
}
read_db $odb
if {$::env(SPEF) eq "own"} {
  source $P/setRC.tcl
  if {$::env(VIAR)} {
    # Cut resistances from the kit's set_layer_rc -via lines (kohm per cut)
    set channel [open $P/setRC.tcl]
    foreach line [split [read $channel] \n] {
      if {[regexp {set_layer_rc -via (V\d) -resistance (\S+)} $line -> layer kohm]} {
        [[ord::get_db_tech] findLayer $layer] setResistance [expr {$kohm * 1000.0}]
      }
    }
    close $channel
  }
  extract_parasitics -ext_model_file $P/rcx_patterns.rules
  if {$::env(RSPEF)} { write_spef $::env(OUT).spef; read_spef $::env(OUT).spef }
} else {
  read_spef $::env(SPEF)
}
set ::clock_tree_built 1
cd $::env(REPO)
read_sdc constraints/kingcup_clu_$mode.sdc
if {$::env(PROP)} { set_propagated_clock [all_clocks] }
if {$::env(EXTRA)} {
  set sta_recovery_removal_checks_enabled 1
  set sta_gated_clock_checks_enabled 1
}
report_parasitic_annotation > $::env(OUT)_annot.rpt
set endpoints [llength [find_timing_paths -path_delay min -group_path_count 10000000 -endpoint_path_count 1]]
puts "RESULT $::env(TAG) setup [format %.3f [expr {[sta::worst_slack_cmd max]*1e12}]] hold [format %.3f [expr {[sta::worst_slack_cmd min]*1e12}]] hold_endpoints $endpoints"
report_checks -path_delay max -format full_clock_expanded -digits 4 -fields {slew cap} > $::env(OUT)_setup.rpt
report_checks -path_delay min -format full_clock_expanded -digits 4 -fields {slew cap} > $::env(OUT)_hold.rpt
report_checks -path_delay min -to [get_pins {u_normalizer.hit[22]_reg/SI}] -format full_clock_expanded -digits 4 -fields {slew cap} > $::env(OUT)_si.rpt
report_checks -path_delay max -to [get_pins {u_config.threshold[6][2]_reg/D}] -format full_clock_expanded -digits 4 -fields {slew cap} > $::env(OUT)_thr.rpt
if {[info exists ::env(TO)]} {
  # A register left unclocked has no path: the report then says so
  report_checks -path_delay min -to [get_pins $::env(TO)] -format full_clock_expanded -digits 5 -fields {slew cap input_pin net} > $::env(OUT)_to.rpt
}
if {[info exists ::env(DCALC)]} {
  foreach inst $::env(DCALC) {
    report_dcalc -from [get_pins $inst/A] -to [get_pins $inst/Y] -min -digits 5 > $::env(OUT)_dcalc_$inst.rpt
  }
  report_net -digits 5 clknet_sram_0 > $::env(OUT)_net.rpt
}
