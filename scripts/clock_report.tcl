# Core clock insertion and skew

set script [file normalize [info script]]
set project_dir [file dirname [file dirname $script]]
set modes {wide lowpower}
set corners {ss tt ff}
set insertion_limit 350.0
set skew_limit 80.0

# Measure one mode at one corner in this session
if {[info exists env(CLOCK_REPORT_MODE)]} {
  set mode $env(CLOCK_REPORT_MODE)
  set env(FLOW_CORNERS) $env(CLOCK_REPORT_CORNER)
  set sdc_dir [expr {[info exists env(FLOW_SDC_DIR)] ? $env(FLOW_SDC_DIR) : [file join $project_dir constraints]}]
  set env(FLOW_SDC) [file join $sdc_dir $mode.sdc]
  source [file join $project_dir flow setup.tcl]
  read_flow_db cts
  set_flow_rc
  set_propagated_clock [all_clocks]

  # Take the derates off, so the figures are those of the tree itself
  unset_timing_derate
  estimate_parasitics -placement

  set latest 0.0
  set earliest inf
  set latest_pin ""
  set earliest_pin ""
  set sinks 0
  foreach pin [all_registers -clock_pins -clock clk_core] {
    set late [get_property $pin arrival_max_rise]
    set early [get_property $pin arrival_min_rise]
    if {$late eq "" || $early eq ""} {
      continue
    }
    incr sinks
    if {$late > $latest} {
      set latest $late
      set latest_pin [get_full_name $pin]
    }
    if {$early < $earliest} {
      set earliest $early
      set earliest_pin [get_full_name $pin]
    }
  }
  if {$sinks == 0} {
    error "no clk_core sink has an arrival"
  }
  puts [format "RESULT %s %s %d %.1f %.1f %s %s" $mode $env(CLOCK_REPORT_CORNER) $sinks \
    $latest $earliest $latest_pin $earliest_pin]
  exit 0
}

# Run every mode and corner in a session of its own, so generated clocks see one corner
set failures 0
set rows {}
foreach mode $modes {
  foreach corner $corners {
    puts "clock report: $mode at $corner"
    set env(CLOCK_REPORT_MODE) $mode
    set env(CLOCK_REPORT_CORNER) $corner
    if {[catch {exec [info nameofexecutable] -exit $script 2>@1} output]} {
      puts $output
      puts "clock report: the $mode $corner session failed"
      incr failures
      continue
    }
    set line [lsearch -inline -regexp [split $output \n] {^RESULT }]
    if {$line eq ""} {
      puts $output
      puts "clock report: no result for $mode at $corner"
      incr failures
      continue
    }
    lassign $line - - - sinks latest earliest latest_pin earliest_pin
    set skew [expr {$latest - $earliest}]
    set verdict pass
    if {$latest > $insertion_limit || $skew > $skew_limit} {
      set verdict FAIL
      incr failures
    }
    lappend rows [format "%-9s %-6s %6d %10.1f %9.1f %8.1f  %s" $mode $corner $sinks $latest $earliest $skew $verdict]
    puts "  latest $latest_pin, earliest $earliest_pin"
  }
}
unset env(CLOCK_REPORT_MODE)

# Summary against the limits
puts [format "%-9s %-6s %6s %10s %9s %8s" mode corner sinks "insertion" earliest skew]
foreach row $rows {
  puts $row
}
puts "limits: insertion $insertion_limit ps, skew $skew_limit ps, from the clock port to every clk_core sink"
if {$failures > 0 || [llength $rows] != [llength $modes] * [llength $corners]} {
  puts "clock report: FAIL"
  exit 1
}
puts "clock report: pass"
