# Timing exception report

source [file join [file dirname [info script]] .. flow setup.tcl]
set mode [flow_env FLOW_MODE [file rootname [file tail $sdc_file]]]
set report_dir [file normalize [flow_env FLOW_REPORT_DIR [file join $out_dir reports]]]
if {[llength $corners] != 1} {
  error "an exception report takes one corner a session, and FLOW_CORNERS is \"$corners\""
}
set corner [lindex $corners 0]
file mkdir $report_dir
set failures 0

proc fail {text} {
  global failures
  puts "FAIL $text"
  incr failures
}

# Record constraint commands as the constraints are read
# Each wrapper keeps the caller's file, line and arguments and then runs the original command. Commands of the file
# that read_sdc reads carry no file in their frame, so they are found in that file by their text.
set recorded {}
set port_clocks {}
foreach command {set_max_delay set_min_delay set_false_path set_multicycle_path set_disable_timing set_clock_groups
    set_case_analysis set_input_delay set_output_delay} {
  rename ::$command ::original_$command
  proc ::$command {args} [format {
    record_command %1$s [info frame [expr {[info frame] - 1}]] $args
    uplevel 1 [list ::original_%1$s {*}$args]
  } $command]
}

proc record_command {command frame arguments} {
  global recorded port_clocks
  set text [string trim [lindex [split [dict get $frame cmd] "\n"] 0]]
  if {[dict exists $frame file]} {
    set file [dict get $frame file]
    set line [dict get $frame line]
  } else {
    set file $::sdc_file
    set line [find_command_line $file $text]
  }
  if {$command in {set_input_delay set_output_delay}} {
    set clock [option_value $arguments -clock]
    if {$clock ne ""} {
      if {[handle_type $clock] eq ""} {
        set clock [get_clocks $clock]
      }
      set clock [get_name $clock]
      foreach port [lindex $arguments end] {
        dict lappend port_clocks $clock [get_full_name $port]
      }
    }
    return
  }
  lappend recorded [dict create command $command file $file line $line text $text arguments $arguments]
}

proc handle_type {object} {
  if {[regexp {^_[0-9a-f]+_p_(\w+)$} $object -> type]} {
    return $type
  }
  return ""
}

proc option_value {arguments option} {
  set index [lsearch -exact $arguments $option]
  if {$index < 0} {
    return ""
  }
  lindex $arguments [expr {$index + 1}]
}

# Find the line of a command in the top file, one occurrence after another
proc find_command_line {file text} {
  global seen_lines
  if {![info exists seen_lines($file,$text)]} {
    set seen_lines($file,$text) 0
  }
  set channel [open $file]
  set lines [split [read $channel] "\n"]
  close $channel
  set matches [lsearch -all -exact [lmap line $lines {string trim $line}] $text]
  set index [lindex $matches $seen_lines($file,$text)]
  incr seen_lines($file,$text)
  if {$index eq ""} {
    return 0
  }
  expr {$index + 1}
}

# Read the routed design with its parasitics
set ::clock_tree_built 1
read_flow_db final
set spef_file [file join $out_dir final.spef]
if {![file exists $spef_file]} {
  error "missing parasitics $spef_file"
}
read_spef $spef_file
set_propagated_clock [all_clocks]
puts "exception report of the $mode mode at $corner, [llength $recorded] commands recorded"

# Read the written reason above a command
# The reason is the comment block right above the command, without a leading label of a few words.
proc written_reason {file line} {
  set channel [open $file]
  set lines [split [read $channel] "\n"]
  close $channel
  set block {}
  for {set index [expr {$line - 2}]} {$index >= 0} {incr index -1} {
    set text [string trim [lindex $lines $index]]
    if {![string match #* $text]} {
      break
    }
    set block [linsert $block 0 [string trim [string range $text 1 end]]]
  }
  set first [lindex $block 0]
  if {[llength $block] > 1 && [llength $first] <= 6 && ![string match *. $first]} {
    set block [lrange $block 1 end]
  }
  join $block " "
}

# Sort constraint arguments into options, flags and values
proc parse_arguments {command arguments} {
  set value_options {-from -to -through -rise_from -fall_from -rise_to -fall_to -rise_through -fall_through -comment}
  set flags {-setup -hold -rise -fall -ignore_clock_latency -reset_path -start -end}
  set parsed [dict create flags {} values {}]
  for {set index 0} {$index < [llength $arguments]} {incr index} {
    set argument [lindex $arguments $index]
    if {$argument in $value_options} {
      incr index
      dict set parsed $argument [lindex $arguments $index]
    } elseif {$argument in $flags} {
      dict lappend parsed flags $argument
    } else {
      dict lappend parsed values $argument
    }
  }
  set parsed
}

# Sort the objects of an option by type
proc object_groups {objects} {
  set groups [dict create Clock {} Port {} Pin {} Instance {}]
  foreach object $objects {
    set type [handle_type $object]
    if {$type eq ""} {
      set object_found 0
      foreach {type finder} {Clock get_clocks Port get_ports Instance get_cells Pin get_pins} {
        set found [$finder -quiet $object]
        if {[llength $found] > 0} {
          foreach item $found {
            dict lappend groups $type $item
          }
          set object_found 1
          break
        }
      }
      if {!$object_found} {
        error "names no object: $object"
      }
    } elseif {[dict exists $groups $type]} {
      dict lappend groups $type $object
    } else {
      error "takes no object of type $type"
    }
  }
  set groups
}

proc object_names {groups} {
  set names {}
  dict for {type objects} $groups {
    foreach object $objects {
      lappend names [get_full_name $object]
    }
  }
  if {[llength $names] > 4} {
    set names [concat [lrange $names 0 2] "and [expr {[llength $names] - 3}] more"]
  }
  join $names " "
}

# Collect the timing endpoints
foreach pin [concat [all_registers -data_pins] [all_registers -async_pins] [all_outputs]] {
  set endpoint([get_full_name $pin]) 1
}
set path_count [expr {[array size endpoint] + 1}]
puts "[array size endpoint] timing endpoints"

proc endpoint_names {pins} {
  global endpoint
  set names {}
  foreach pin $pins {
    set name [get_full_name $pin]
    if {[info exists endpoint($name)]} {
      dict set names $name 1
    }
  }
  dict keys $names
}

# Sort register pins by the clocks that reach them
# all_registers -clock follows the clock network past case analysis and generated clocks, and it gives one clock
# pin of an SRAM with a read and a write clock. Each register pin takes the clocks that the timer finds at the clock
# pin of its own timing arcs instead.
set clock_register_pins {}
foreach role {output data async} option {-output_pins -data_pins -async_pins} {
  foreach pin [all_registers $option] {
    set clock_pins {}
    foreach edge [get_timing_edges -to $pin] {
      if {[$edge role] in {setup recovery "Reg Clk to Q" "Latch En to Q"}} {
        lappend clock_pins [get_full_name [$edge from_pin]]
      }
    }
    foreach clock_pin [lsort -unique $clock_pins] {
      if {![info exists pin_clocks($clock_pin)]} {
        set pin_clocks($clock_pin) [lmap clock [get_property [get_pins $clock_pin] clocks] {get_name $clock}]
      }
      foreach clock $pin_clocks($clock_pin) {
        dict lappend clock_register_pins $clock,$role $pin
      }
    }
  }
}

proc clock_pins {clock roles} {
  global clock_register_pins port_clocks
  set name [get_name $clock]
  set pins {}
  foreach role $roles {
    if {[dict exists $clock_register_pins $name,$role]} {
      lappend pins {*}[dict get $clock_register_pins $name,$role]
    }
  }
  if {[dict exists $port_clocks $name]} {
    set direction [expr {"output" in $roles ? "input" : "output"}]
    lappend pins {*}[get_ports -quiet [dict get $port_clocks $name] -filter "direction == $direction"]
  }
  set pins
}

# Find where the paths of -from objects start
proc start_pins {groups} {
  set pins {}
  foreach clock [dict get $groups Clock] {
    lappend pins {*}[clock_pins $clock output]
  }
  lappend pins {*}[dict get $groups Port] {*}[dict get $groups Pin]
  foreach cell [dict get $groups Instance] {
    lappend pins {*}[get_pins -of_objects $cell -filter "direction == output"]
  }
  set pins
}

# Find the endpoints that -to objects name
proc end_names {groups} {
  set pins {}
  foreach clock [dict get $groups Clock] {
    lappend pins {*}[clock_pins $clock {data async}]
  }
  lappend pins {*}[dict get $groups Port] {*}[dict get $groups Pin]
  foreach cell [dict get $groups Instance] {
    lappend pins {*}[get_pins -of_objects $cell]
  }
  endpoint_names $pins
}

# Find the worst timed path to each endpoint between the exception's points
# Each endpoint is kept with whether that path carries a max or min delay.
proc timed_endpoints {from to delay} {
  global path_count
  set options [list -path_delay $delay -group_path_count $path_count -endpoint_path_count 1 -unique_paths_to_endpoint]
  if {$from ne ""} {
    lappend options -from $from
  }
  if {$to ne ""} {
    lappend options -to $to
  }
  set timed {}
  foreach path_end [find_timing_paths {*}$options] {
    if {[get_property $path_end slack] eq "INF"} {
      continue
    }
    dict set timed [get_full_name [get_property $path_end endpoint]] [$path_end is_path_delay]
  }
  set timed
}

# Count the endpoints of each exception
# An exception covers the endpoints (register data and asynchronous pins and output ports) that its -from points
# reach in the netlist and that its -to objects name. A clock's points are its registers and the ports whose delays
# count from it. It governs a covered endpoint when the worst path from its -from to that endpoint, found by the timer
# for each check it sets, carries it: a path delay for set_max_delay and set_min_delay, a path without one for
# set_multicycle_path (false paths and path delays take precedence), and for a false path no path in the checks that
# it removes while the other check keeps one.
set rows {}
set exception_count 0
foreach entry $recorded {
  set command [dict get $entry command]
  if {[dict get $entry line] == 0} {
    fail "$command in [file tail [dict get $entry file]] not found in the file: [dict get $entry text]"
    continue
  }
  set place "[file tail [dict get $entry file]]:[dict get $entry line]"
  set reason [written_reason [dict get $entry file] [dict get $entry line]]
  if {$reason eq ""} {
    fail "$place: $command has no written reason above it"
  }
  set parsed [parse_arguments $command [dict get $entry arguments]]

  # List case analysis apart
  if {$command eq "set_case_analysis"} {
    lassign [dict get $parsed values] value objects
    if {[catch {object_names [object_groups $objects]} names]} {
      fail "$place: set_case_analysis $names"
      continue
    }
    lappend rows [list case $place "case $value $names" "" "" $reason ""]
    continue
  }
  incr exception_count

  # Refuse what this report can't count
  set unsupported {}
  foreach option [dict keys $parsed] {
    if {$option ni {flags values -from -to -comment}} {
      lappend unsupported $option
    }
  }
  foreach flag [dict get $parsed flags] {
    if {$flag ni {-setup -hold -ignore_clock_latency -start -end}} {
      lappend unsupported $flag
    }
  }
  if {$command in {set_disable_timing set_clock_groups}} {
    lappend unsupported $command
  }
  if {[llength $unsupported] > 0} {
    fail "$place: the report can't count $command with [join $unsupported {, }]: [dict get $entry text]"
    continue
  }
  set from [expr {[dict exists $parsed -from] ? [dict get $parsed -from] : ""}]
  set to [expr {[dict exists $parsed -to] ? [dict get $parsed -to] : ""}]
  if {[catch {
    set from_groups [object_groups $from]
    set to_groups [object_groups $to]
  } message]} {
    fail "$place: $command $message"
    continue
  }

  # Name the exception
  set kind [string map {set_ "" _path "" _delay " delay"} $command]
  set flags [dict get $parsed flags]
  if {"-setup" in $flags && "-hold" ni $flags} {
    append kind " setup"
  } elseif {"-hold" in $flags && "-setup" ni $flags} {
    append kind " hold"
  }
  if {[llength [dict get $parsed values]] > 0} {
    append kind " [join [dict get $parsed values]]"
  }
  set name "$kind from [expr {$from eq "" ? "any" : [object_names $from_groups]}] to [expr {$to eq "" ? "any" : [object_names $to_groups]}]"

  # Count covered endpoints
  if {$from ne ""} {
    set covered [endpoint_names [get_fanout -from [start_pins $from_groups] -endpoints_only -flat]]
    if {$to ne ""} {
      set named [dict create {*}[concat {*}[lmap pin [end_names $to_groups] {list $pin 1}]]]
      set covered [lmap pin $covered {expr {[dict exists $named $pin] ? $pin : [continue]}}]
    }
  } else {
    set covered [end_names $to_groups]
  }

  # Count governed endpoints
  set timed_max [timed_endpoints $from $to max]
  set timed_min [timed_endpoints $from $to min]
  set governed {}
  foreach pin $covered {
    set max_path [dict exists $timed_max $pin]
    set min_path [dict exists $timed_min $pin]
    switch -- $command {
      set_max_delay {
        set carries [expr {$max_path && [dict get $timed_max $pin]}]
      }
      set_min_delay {
        set carries [expr {$min_path && [dict get $timed_min $pin]}]
      }
      set_multicycle_path {
        if {"-hold" in $flags} {
          set carries [expr {$min_path && ![dict get $timed_min $pin]}]
        } else {
          set carries [expr {$max_path && ![dict get $timed_max $pin]}]
        }
      }
      set_false_path {
        if {"-hold" in $flags && "-setup" ni $flags} {
          set carries [expr {$max_path && !$min_path}]
        } elseif {"-setup" in $flags && "-hold" ni $flags} {
          set carries [expr {$min_path && !$max_path}]
        } else {
          set carries [expr {!$max_path && !$min_path}]
        }
      }
    }
    if {$carries} {
      lappend governed $pin
    }
  }

  # Check the counts
  set outside [dict merge $timed_max $timed_min]
  foreach pin $covered {
    dict unset outside $pin
  }
  set missed {}
  set internal {}
  foreach pin [dict keys $outside] {
    if {[info exists endpoint($pin)]} {
      lappend missed $pin
    } else {
      lappend internal $pin
    }
  }
  if {[llength $missed] > 0} {
    fail "$place: $name has timed paths to [llength $missed] endpoints it does not cover, [lrange $missed 0 4]"
  }
  if {[llength $covered] == 0} {
    fail "$place: $name covers no endpoint and is dead"
  } elseif {[llength $governed] == 0} {
    fail "$place: $name governs no timed path"
  }
  puts [format "%-22s %6d covered %6d governed  %s" $place [llength $covered] [llength $governed] $name]
  set groups {}
  foreach pin $covered {
    dict incr groups [regsub -all {\[[0-9]+\]} $pin {[*]}]
  }
  dict for {group count} $groups {
    puts [format "  %5d %s" $count $group]
  }

  # Note paths that end inside the logic
  # A path delay without -to ends where case analysis stops its path, and the timer checks it there.
  set note ""
  if {[llength $internal] > 0} {
    set note "also times [llength $internal] pins where case analysis stops its paths: [join [lrange $internal 0 3] {, }]"
    puts "  $note"
  }
  lappend rows [list exception $place $name [llength $covered] [llength $governed] $reason $note]
}
if {$exception_count == 0} {
  fail "[file tail $sdc_file] sets no exception"
}

# Write the mode's rows
set channel [open [file join $report_dir exceptions_$mode.txt] w]
foreach row $rows {
  lassign $row type place name covered governed reason note
  puts $channel [format "%-9s %-22s %7s %8s  %s" $mode $place $covered $governed $name]
  puts $channel [format "%-50s %s" "" $reason]
  if {$note ne ""} {
    puts $channel [format "%-50s %s" "" "Note: $note."]
  }
}
close $channel
if {$failures > 0} {
  puts "$failures exception checks failed in the $mode mode"
  exit 1
}
puts "pass $exception_count exceptions of the $mode mode each govern a timed path"
