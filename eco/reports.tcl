# worst setup and hold slack of the paths that the revision changes, by corner
proc report_eco_paths {file} {
  set groups [list \
    redirect_in [list -from [get_ports redirect_*]] \
    prediction_out [list -to [get_ports pred_*]] \
    refill_out [list -to [get_ports refill_out*]]]
  set channel [open $file w]
  foreach scene [sta::scenes] {
    set corner [$scene name]
    foreach {name selection} $groups {
      foreach {side check} {max setup min hold} {
        set path [lindex [find_timing_paths {*}$selection -path_delay $side -corner $corner -sort_by_slack \
          -group_path_count 1] 0]
        set line [format "%-5s %-15s %-5s slack %8.1f ps  %s -> %s" $corner $name $check [get_property $path slack] \
          [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
        puts $line
        puts $channel $line
      }
    }
  }
  close $channel
}

# the layout as a DEF, read with the libraries and the final budgets
proc read_eco_def {def} {
  global platform
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  read_lef $platform/lef/fakeregfile_128x64.lef
  read_def $def
  set ::clock_tree_built 1
  read_constraints
  add_global_connection -net VDD -pin_pattern {^VDD$} -power
  add_global_connection -net VSS -pin_pattern {^VSS$} -ground
}

# extracted parasitics for the timer, from a SPEF written and read back
proc annotate_extracted {spef} {
  global platform
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $spef
  read_spef $spef
}
