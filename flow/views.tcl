# Hand-off views of the final block: abstract LEF, or the timing model of one corner
set platform_dir $::env(PLATFORM_DIR)
set lib_dir      $::env(LIB_DIR)
set views_dir    $::env(VIEWS_DIR)
set view         $::env(VIEW)
file mkdir $views_dir
set_thread_count $::env(THREADS)
suppress_message STA 1212

# Physical views
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] { read_lef $lef }

if {$view eq "LEF"} {
    read_db $::env(FINAL_ODB)
    write_abstract_lef -bloat_occupied_layers $views_dir/$::env(TOP).lef
    puts "views: $views_dir/$::env(TOP).lef"
    exit
}

# Timing views of this corner only
# With several corners loaded, the fast model gets the slow clock-to-output.
foreach vt {LVT SLVT} {
    foreach family {AO_%s_%s_nldm_211120 INVBUF_%s_%s_nldm_220122 OA_%s_%s_nldm_211120
                    SIMPLE_%s_%s_nldm_211120 SEQ_%s_%s_nldm_220123} {
        read_liberty $lib_dir/asap7sc7p5t_[format $family $vt $view].lib
    }
}
foreach lib $::env(MACRO_LIBS) { read_liberty $lib }
read_db $::env(FINAL_ODB)
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)
write_sdc $views_dir/$::env(TOP)_$view.sdc

# The model is written with ideal drivers on the inputs. A driving cell on
# the clock port would be counted into every arc of the model.
set_drive 0 [all_inputs]
read_spef $::env(VIEW_SPEF)
write_timing_model -library_name $::env(TOP)_$view $views_dir/$::env(TOP)_$view.lib
puts "views: $views_dir/$::env(TOP)_$view.lib"
