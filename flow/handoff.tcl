# Hand-off timing views

source [file join [file dirname [info script]] setup.tcl]
set mode [flow_env FLOW_MODE wide]
set handoff_dir [file normalize [flow_env FLOW_HANDOFF_DIR [file join $out_dir handoff]]]
if {[llength $corners] != 1} {
  error "a timing view takes one corner a session, and FLOW_CORNERS is \"$corners\""
}
set corner [lindex $corners 0]
file mkdir $handoff_dir

# Hold back the input drivers
# A timing model counts the driving cell of a clock port into every arc, so the views are written from the
# constraints without set_driving_cell and the parent adds its own drivers. The calls are kept, with the derates,
# and given again before the constraints are written out as signed off.
rename set_driving_cell signoff_set_driving_cell
set held_drivers {}
proc set_driving_cell {args} {
  lappend ::held_drivers $args
}
rename set_timing_derate signoff_set_timing_derate
set held_derates {}
proc set_timing_derate {args} {
  lappend ::held_derates $args
  signoff_set_timing_derate {*}$args
}

# Read the routed design, its parasitics and then the constraints
# The parasitics come first, as in sign-off, so that the registers at the mean clock arrival that the port delays
# count from are picked on the extracted tree.
set ::clock_tree_built 1
set db_file [file join $out_dir final.odb]
set spef_file [file join $out_dir final.spef]
foreach file [list $db_file $spef_file $sdc_file] {
  if {![file exists $file]} {
    error "missing input $file"
  }
}
read_flow_libraries
read_db $db_file
read_spef $spef_file
read_sdc $sdc_file
set_propagated_clock [all_clocks]
puts "hand-off views of the $mode mode at $corner"
report_worst_slack -max
report_worst_slack -min

# Write the Liberty view
set view_name ammolite_fdr_${mode}_$corner
set view_file [file join $handoff_dir $view_name.lib]
write_timing_model -library_name $view_name -cell_name ammolite_fdr $view_file

# Record the port timing that the view is checked against
# Times are in ps from the clock edge at the source port, and loads in fF. A port is listed under sram when one of
# its worst paths, early or late, passes an SRAM, and a clock port when the worst path inside its clock does.
set figures_file [file join $out_dir handoff_${mode}_$corner.txt]
set figures [open $figures_file w]
puts $figures "view $view_name"

proc rests_on_sram {path_ends} {
  foreach path_end $path_ends {
    foreach point [get_property $path_end points] {
      set instance [[get_property $point pin] instance]
      if {![catch {get_property $instance ref_name} master] && $master in $::macro_masters} {
        return 1
      }
    }
  }
  return 0
}

# Note the registers that the port delays count from
foreach name [lsort [info globals]] {
  if {[array exists ::$name] || [catch {llength [set ::$name]} count] || $count != 4} {
    continue
  }
  lassign [set ::$name] option clock reference pin
  if {$option eq "-clock" && $reference eq "-reference_pin"} {
    puts $figures "reference $name $clock [get_full_name $pin]"
  }
}

# Note the derates of every cell and net, which the view's delay arcs leave out
foreach args $held_derates {
  set values [lsearch -all -inline -not -glob $args -*]
  if {[llength $values] == 1} {
    set options [lmap option [lsearch -all -inline -glob $args -*] {string range $option 1 end}]
    puts $figures "derate [join $options ,] [lindex $values 0]"
  }
}

# Take the worst path inside each source clock, which sets the view's minimum period
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
  if {![get_property $clock is_generated] &&
      [rests_on_sram [find_timing_paths -from $clock -to $clock -path_delay max]]} {
    puts $figures "sram [get_full_name [lindex [get_property $clock sources] 0]]"
  }
}

# Take the setup at the registers behind each input
# A check's setup is its data delay from the port less the capture clock's latency, plus the register's own setup.
# An input that only a set_max_delay bounds is listed under bound.
foreach port [all_inputs] {
  set name [get_full_name $port]
  puts $figures [format "slew %s %.3f %.3f" $name [get_property $port slew_max_rise] [get_property $port slew_max_fall]]
  if {$name in $clock_ports} {
    continue
  }
  set on_sram 0
  foreach edge {rise fall} {
    set path_ends [find_timing_paths -${edge}_from $port -path_delay min_max]
    set on_sram [expr {$on_sram || [rests_on_sram $path_ends]}]
    foreach path_end $path_ends {
      if {[$path_end min_max] eq "max" && [$path_end is_path_delay]} {
        puts $figures "bound $name $edge"
      }
      if {[$path_end min_max] ne "max" || ![$path_end is_check]} {
        continue
      }
      set port_arrival [get_property [lindex [get_property $path_end points] 0] arrival]
      set setup [expr {[sta::time_sta_ui [$path_end data_arrival_time]] - $port_arrival \
        - [sta::time_sta_ui [$path_end target_clk_delay]] + [sta::time_sta_ui [$path_end margin]]}]
      puts $figures [format "setup %s %s %s %.3f" $name $edge [get_name [$path_end target_clk]] $setup]
    }
  }
  if {$on_sram} {
    puts $figures "sram $name"
  }
}

# Take the arrival at each output for every launching clock edge
foreach port [all_outputs] {
  set name [get_full_name $port]
  puts $figures [format "load %s %.3f" $name \
    [expr {1e15 * ([sta::port_ext_pin_cap $port max] + [sta::port_ext_wire_cap $port max])}]]
  with_output_to_variable arrivals {report_arrival -digits 3 $port}
  foreach line [split $arrivals "\n"] {
    if {![regexp {^\((\S+) ([v^])\) r (\S+):(\S+) f (\S+):(\S+)$} $line -> clock_name edge rise_early rise_late \
      fall_early fall_late]} {
      continue
    }
    set waveform [[lindex [get_clocks $clock_name] 0] waveform]
    set edge_time [sta::time_sta_ui [lindex $waveform [expr {$edge eq "v"}]]]
    puts $figures [format "arrival %s %s %s %.3f %s %s %s %s" $name $clock_name $edge $edge_time $rise_early \
      $rise_late $fall_early $fall_late]
  }
  set path_ends {}
  foreach edge {rise fall} {
    lappend path_ends {*}[find_timing_paths -${edge}_to $port -path_delay min_max -unconstrained]
  }
  foreach path_end $path_ends {
    set start [get_property $path_end startpoint]
    if {[get_full_name $start] ne $name && [get_property $start direction] eq "input"} {
      puts $figures "feedthrough $name [get_full_name $start]"
    }
  }
  if {[rests_on_sram $path_ends]} {
    puts $figures "sram $name"
  }
}
close $figures

# Mark the view
# The SRAM views are typical-only abstracts, so every arc that passes an SRAM is an estimate at each corner.
set channel [open $figures_file]
set sram_pins [lmap line [split [read $channel] "\n"] {
  if {[lindex $line 0] ne "sram"} continue
  lindex $line 1
}]
close $channel
set header "/* Ammolite-FDR in the $mode mode at [string toupper $corner]"
append header ", from the routed layout without input drivers."
if {[llength $sram_pins]} {
  append header "\n   Estimate: the arcs of [llength $sram_pins] pins pass an SRAM,"
  append header " whose view is a typical-only abstract:"
  append header "\n   [join $sram_pins { }]"
} else {
  append header "\n   No arc passes an SRAM."
}
append header " */"
set channel [open $view_file]
set view [read $channel]
close $channel
set channel [open $view_file w]
puts $channel $header
puts -nonewline $channel $view
close $channel
puts "[llength $sram_pins] pins of $view_name rest on the SRAM views"

# Measure the core tree and the forwarded clock without derates
# The latency runs from the clock port to every clk_core sink, and the forwarded clock is compared with the mean
# arrival at the registers that drive out_*.
unset_timing_derate
set latest 0.0
set earliest inf
foreach pin [all_registers -clock_pins -clock clk_core] {
  set late [get_property $pin arrival_max_rise]
  set early [get_property $pin arrival_min_rise]
  if {$late ne "" && $early ne ""} {
    set latest [expr {max($latest, $late)}]
    set earliest [expr {min($earliest, $early)}]
  }
}
set out_clock_pins [get_fanin -to [get_ports {out_*}] -startpoints_only -flat]
set out_arrivals [lmap pin $out_clock_pins {get_property $pin arrival_max_rise}]
set out_mean [expr {[tcl::mathop::+ {*}$out_arrivals] / [llength $out_arrivals]}]
set forward_arrival [get_property [get_ports clk_core_out] arrival_max_rise]
set line [format "%-9s %-3s %9.1f %9.1f %9.1f %9.1f %9.1f" $mode $corner $latest [expr {$latest - $earliest}] \
  $out_mean $forward_arrival [expr {$forward_arrival - $out_mean}]]
puts "clocks: $line"
set channel [open [file join $handoff_dir clocks_${mode}_$corner.txt] w]
puts $channel $line
close $channel

# Write the constraints as signed off
# The sign-off helper picks the registers that the port delays count from at each corner, so each corner has its own
# written constraints.
foreach args $held_derates {
  signoff_set_timing_derate {*}$args
}
foreach args $held_drivers {
  signoff_set_driving_cell {*}$args
}
write_sdc [file join $handoff_dir ammolite_fdr_${mode}_$corner.sdc]
