# Metal-only functional ECO on the finished layout

source [file join [file dirname [info script]] setup.tcl]
set base_dir [flow_env FLOW_BASE_DIR ""]
set patch_file [flow_env FLOW_PATCH ""]
if {$base_dir eq "" || $patch_file eq ""} {
  error "FLOW_BASE_DIR and FLOW_PATCH must be set"
}
set base_dir [file normalize $base_dir]
set patch_file [file normalize $patch_file]
set route_mode [flow_env FLOW_ECO_ROUTE held]
if {$route_mode ni {held plain}} {
  error "FLOW_ECO_ROUTE must be held or plain, not $route_mode"
}
set bottom_layer M2
set top_layer M7
set patched_def [file join $out_dir eco_patched.def]
set routed_def [file join $out_dir eco_routed.def]
set touched_file [file join $out_dir eco_touched_nets.txt]

# Scratch session of the held route
# It reads the patched DEF (the conversion below crashed when it read the .odb), makes every routed net but the
# changed ones special, with each wire shape as a special box, so that the router can neither move nor rip them,
# routes the changed nets and writes the result. Antennas are cured with metal alone, since no cell may be added.
if {[flow_env FLOW_ECO_PHASE ""] eq "route"} {
  set start [clock milliseconds]
  set_thread_count $thread_count
  read_flow_lefs
  read_def $patched_def
  set block [ord::get_db_block]
  set channel [open $touched_file]
  set touched [dict create]
  foreach name [split [string trim [read $channel]] "\n"] {
    dict set touched $name 1
  }
  close $channel
  set instances_before [llength [$block getInsts]]
  set held 0
  set shapes 0
  foreach net [$block getNets] {
    if {[$net isSpecial] || [dict exists $touched [$net getName]]} {
      continue
    }
    set wire [$net getWire]
    if {$wire eq "NULL"} {
      continue
    }
    set special_wire [odb::dbSWire_create $net ROUTED]
    set iterator [odb::dbWireShapeItr]
    $iterator begin $wire
    set shape [odb::dbShape]
    while {[$iterator next $shape]} {
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          error "route: net [$net getName] has a block via"
        }
        odb::dbSBox_create $special_wire $via [expr {([$shape xMin] + [$shape xMax]) / 2}] \
          [expr {([$shape yMin] + [$shape yMax]) / 2}] NONE
      } else {
        odb::dbSBox_create $special_wire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] \
          [$shape yMax] NONE
      }
      incr shapes
    }
    odb::dbWire_destroy $wire
    $net setSpecial
    incr held
  }
  puts [format "route: %d nets held with %d shapes, %d nets to route, %.1f s" $held $shapes [dict size $touched] \
    [expr {([clock milliseconds] - $start) / 1000.0}]]
  set_routing_layers -signal $signal_layers -clock $trunk_layers
  global_route
  detailed_route -output_drc [file join $out_dir eco_route_drc.rpt] -bottom_routing_layer $bottom_layer \
    -top_routing_layer $top_layer -bridge_antennas -verbose 1
  if {[llength [$block getInsts]] != $instances_before} {
    error "route: the router added [expr {[llength [$block getInsts]] - $instances_before}] cells"
  }
  write_def $routed_def
  puts [format "route: done in %.1f s" [expr {([clock milliseconds] - $start) / 1000.0}]]
  exit
}

set stage_start [clock milliseconds]
proc elapsed {} {
  format "%.0f s" [expr {([clock milliseconds] - $::stage_start) / 1000.0}]
}

# Modes and their scenes
# With several corners, read_flow_modes gives the first mode the corners' own scenes. With one corner (a session a
# corner, the most faithful timing), every mode gets a scene MODE_CORNER here, since the first mode would otherwise
# lose the session's only scene to the others.
proc read_eco_modes {} {
  global flow_modes corners sdc_file
  if {[llength $corners] > 1} {
    read_flow_modes
    return
  }
  set corner [lindex $corners 0]
  set ::clock_tree_built 1
  foreach mode $flow_modes {
    read_sdc -mode $mode [file join [file dirname $sdc_file] $mode.sdc]
  }
  foreach mode $flow_modes {
    define_scene ${mode}_$corner -mode $mode -liberty [corner_libraries $corner]
  }
  foreach pass {1 2} {
    foreach mode $flow_modes {
      set_mode $mode
      if {$pass == 2} {
        read_sdc -mode $mode [file join [file dirname $sdc_file] $mode.sdc]
      }
      set_propagated_clock [all_clocks]
    }
  }
  set_mode [lindex $flow_modes 0]
}

# Scenes as {scene label}
proc eco_scenes {} {
  if {[llength $::corners] > 1} {
    return [lmap scene [flow_scenes] {
      list $scene [expr {$scene in $::corners ? "[lindex $::flow_modes 0]_$scene" : $scene}]
    }]
  }
  return [lmap mode $::flow_modes {list ${mode}_[lindex $::corners 0] ${mode}_[lindex $::corners 0]}]
}

proc report_eco_timing {label} {
  puts "timing $label:"
  puts [format "  %-12s %10s %12s %10s %12s" scene setup_wns setup_tns hold_wns hold_tns]
  foreach entry [eco_scenes] {
    lassign $entry scene name
    puts [format "  %-12s %10.1f %12.1f %10.1f %12.1f" $name [worst_slack -max -scene $scene] \
      [total_negative_slack -max -scene $scene] [worst_slack -min -scene $scene] \
      [total_negative_slack -min -scene $scene]]
  }
}

# The base
set ::env(FLOW_IN_DB) [file join $base_dir final.odb]
read_flow_db final
read_eco_modes
set_flow_rc
set_routing_layers -signal $signal_layers -clock $trunk_layers
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
read_spef [file join $base_dir final.spef]
report_eco_timing "of the base"
puts "metal ECO: base read, [elapsed]"

# Note every cell of the base: master, place, orientation and status
set base_cells [dict create]
foreach inst [$block getInsts] {
  dict set base_cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] \
    [$inst getPlacementStatus]]
}
puts "metal ECO: base of [dict size $base_cells] cells, fill and decaps included"

# Note the connections of every net, to find the nets that the patch changed
proc net_connections {net} {
  lsort [lmap iterm [$net getITerms] {list [[$iterm getInst] getName] [[$iterm getMTerm] getName]}]
}
set base_connections [dict create]
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    dict set base_connections [$net getName] [net_connections $net]
  }
}

# Apply the patch
global_route -start_incremental
set eco_chain_file [file join $base_dir scan_chains_tree.txt]
source $patch_file
puts "metal ECO: patch applied, [elapsed]"

# The changed nets: those whose connections changed, and the new ones
set changed_nets [dict create]
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set name [$net getName]
  if {![dict exists $base_connections $name] || [dict get $base_connections $name] ne [net_connections $net]} {
    dict set changed_nets $name 1
  }
}
foreach name [dict keys $changed_nets] {
  if {![dict exists $eco_touched_nets $name]} {
    error "metal ECO: net $name changed, but the patch did not record it"
  }
}
foreach name [dict keys $eco_touched_nets] {
  if {![dict exists $changed_nets $name]} {
    puts "metal ECO: net $name recorded by the patch has the connections of the base"
  }
}
set touched_nets [lsort [dict keys $eco_touched_nets]]
puts "metal ECO: [llength $touched_nets] nets to route: $touched_nets"

# Check the cells against the base
proc check_cells {label} {
  set moved {}
  set changed {}
  set removed {}
  dict for {name record} $::base_cells {
    set inst [$::block findInst $name]
    if {$inst eq "NULL"} {
      lappend removed $name
      continue
    }
    lassign $record master location orient status
    if {[[$inst getMaster] getName] ne $master} {
      lappend changed $name
    }
    if {[$inst getLocation] ne $location || [$inst getOrient] ne $orient || [$inst getPlacementStatus] ne $status} {
      lappend moved $name
    }
  }
  set added [expr {[llength [$::block getInsts]] - [dict size $::base_cells] + [llength $removed]}]
  puts "metal ECO: cells $label: [llength $moved] moved, [llength $changed] resized or swapped,\
    [llength $removed] removed, $added added"
  if {[llength $moved] || [llength $changed] || [llength $removed] || $added} {
    error "metal ECO: base cells changed $label: moved [lrange $moved 0 9], swapped [lrange $changed 0 9],\
      removed [lrange $removed 0 9], $added added"
  }
}
check_cells "after the patch"

# Take the changed nets' wires off and route them globally
foreach name $touched_nets {
  set net [$block findNet $name]
  if {$net ne "NULL" && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental
puts "metal ECO: global route of the changed nets, [elapsed]"

# Timing of the new and changed endpoints
proc endpoint_timing {label} {
  set rows {}
  foreach endpoint $::eco_new_endpoints {
    lassign $endpoint inst pin
    set sta_pin [sta::db_to_sta_pin [$inst findITerm $pin]]
    foreach entry [eco_scenes] {
      lassign $entry scene scene_name
      set setup inf
      set hold inf
      foreach path_end [find_timing_paths -to $sta_pin -path_delay max -scenes $scene] {
        set setup [expr {min($setup, [get_property $path_end slack])}]
      }
      foreach path_end [find_timing_paths -to $sta_pin -path_delay min -scenes $scene] {
        set hold [expr {min($hold, [get_property $path_end slack])}]
      }
      lappend rows [list [get_full_name $sta_pin] $scene_name $setup $hold]
      puts [format "timing %s: %-48s %-12s setup %8.1f hold %7.1f ps" $label [get_full_name $sta_pin] $scene_name \
        $setup $hold]
    }
  }
  return $rows
}
estimate_parasitics -global_routing
set estimate_rows [endpoint_timing "at global route"]

# Route the changed nets
set routed_count 0
if {$route_mode eq "plain"} {
  detailed_route -output_drc [file join $out_dir eco_route_drc.rpt] -bottom_routing_layer $bottom_layer \
    -top_routing_layer $top_layer -verbose 1
} else {
  # Write the patched layout and the list of changed nets, route them in the scratch session
  write_def $patched_def
  set channel [open $touched_file w]
  puts $channel [join $touched_nets "\n"]
  close $channel
  set ::env(FLOW_ECO_PHASE) route
  set route_log [file join $out_dir eco_route.log]
  if {[catch {exec [info nameofexecutable] -no_init -no_splash -exit -threads $thread_count [info script] \
      >& $route_log} message]} {
    unset ::env(FLOW_ECO_PHASE)
    error "metal ECO: the scratch route failed ($message), see $route_log"
  }
  unset ::env(FLOW_ECO_PHASE)
  set channel [open $route_log]
  foreach line [split [read $channel] "\n"] {
    if {[string match "route: *" $line] || [string match "*Number of violations*" $line]} {
      puts $line
    }
  }
  close $channel

  # Splice: take each changed net's wiring from the scratch session's DEF and encode it on the net here
  proc def_routing {def_file names} {
    set result [dict create]
    set channel [open $def_file]
    set in_nets 0
    set current ""
    while {[gets $channel line] >= 0} {
      if {!$in_nets} {
        set in_nets [regexp {^NETS \d+ ;} $line]
        continue
      }
      if {$line eq "END NETS"} {
        break
      }
      if {$current eq "" && [regexp {^\s*- (\S+)} $line -> name]} {
        set current $name
        set text ""
      }
      if {$current ne ""} {
        append text " " $line
        if {[string index [string trimright $line] end] eq ";"} {
          if {[dict exists $names $current]} {
            dict set result $current $text
          }
          set current ""
        }
      }
    }
    close $channel
    return $result
  }

  # Encode one net's DEF routing: paths of layer, points (x y [ext]) with * for a repeated value, vias and RECT
  # patches, as the DEF reader does
  proc encode_routing {net text} {
    set start [string first "+ ROUTED" $text]
    if {$start < 0} {
      return 0
    }
    set routing [string trimright [string range $text [expr {$start + 8}] end]]
    if {[string index $routing end] ne ";"} {
      error "splice: net [$net getName]: routing does not end the statement"
    }
    set routing [string range $routing 0 end-1]
    if {[string first "+" $routing] >= 0} {
      error "splice: net [$net getName]: an option follows the routing"
    }
    set tokens [regexp -all -inline {\S+} [string map {( " ( " ) " ) "} $routing]]
    set tech [[ord::get_db] getTech]
    set encoder [odb::dbWireEncoder]
    set wire [odb::dbWire_create $net]
    $encoder begin $wire
    set x ""
    set y ""
    set layer_next 1
    set index 0
    set count [llength $tokens]
    while {$index < $count} {
      set token [lindex $tokens $index]
      if {$layer_next} {
        set layer [$tech findLayer $token]
        if {$layer eq "NULL"} {
          error "splice: net [$net getName]: no layer $token"
        }
        $encoder newPath $layer ROUTED
        set layer_next 0
        incr index
        if {[lindex $tokens $index] eq "TAPER"} {
          incr index
        }
        continue
      }
      switch -- $token {
        NEW {
          set layer_next 1
          incr index
        }
        ( {
          set close [lsearch -start $index -exact $tokens )]
          set values [lrange $tokens [expr {$index + 1}] [expr {$close - 1}]]
          if {[lindex $values 0] ne "*"} {
            set x [lindex $values 0]
          }
          if {[lindex $values 1] ne "*"} {
            set y [lindex $values 1]
          }
          if {[llength $values] == 3} {
            $encoder addPoint $x $y [lindex $values 2]
          } else {
            $encoder addPoint $x $y
          }
          set index [expr {$close + 1}]
        }
        RECT {
          lassign [lrange $tokens [expr {$index + 2}] [expr {$index + 5}]] x1 y1 x2 y2
          $encoder addRect $x1 $y1 $x2 $y2
          set index [expr {$index + 7}]
        }
        default {
          set via [$tech findVia $token]
          if {$via ne "NULL"} {
            $encoder addTechVia $via
          } else {
            set block_via [$::block findVia $token]
            if {$block_via eq "NULL"} {
              error "splice: net [$net getName]: unknown word $token"
            }
            $encoder addVia $block_via
          }
          incr index
        }
      }
    }
    $encoder end
    return 1
  }

  set names [dict create]
  foreach name $touched_nets {
    dict set names $name 1
  }
  set routings [def_routing $routed_def $names]
  foreach name $touched_nets {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      continue
    }
    if {![dict exists $routings $name]} {
      error "splice: net $name is missing from $routed_def"
    }
    incr routed_count [encode_routing $net [dict get $routings $name]]
  }
  puts "metal ECO: wiring of $routed_count nets spliced from $routed_def, [elapsed]"
}
check_cells "after routing"

# Check the routes, the antennas and the grid
set drc_report [file join $out_dir final_drc.rpt]
drt::check_drc -output_file $drc_report
set channel [open $drc_report]
set rule_count [regexp -all -line {^violation type:} [read $channel]]
close $channel
set antenna_count [check_antennas]
set wiring_faults [check_wiring]
set grid_faults 0
foreach net_name {VDD VSS} {
  if {[catch {check_power_grid -net $net_name} message]} {
    puts "power grid $net_name: $message"
    incr grid_faults
  }
}
puts "final checks: $rule_count rule violations in $drc_report, $antenna_count antenna violations,\
  $wiring_faults wiring faults, $grid_faults power grid faults"

# Write the layout, the netlists and the abstract
write_flow_stage final
write_verilog [file join $out_dir final.v]
write_verilog -include_pwr_gnd [file join $out_dir final_pg.v]
write_abstract_lef -bloat_occupied_layers [file join $out_dir ammolite_fdr.lef]
set channel [open [file join $out_dir scan_chains_tree.txt] w]
dict for {chain members} $eco_chains {
  puts $channel "chain $chain [llength $members]"
  foreach member $members {
    puts $channel "  $member"
  }
}
close $channel
puts "metal ECO: layout written, [elapsed]"

# Extract and time the routed design
set spef_file [file join $out_dir final.spef]
extract_parasitics -ext_model_file [file join $platform_dir rcx_patterns.rules]
write_spef $spef_file
read_spef $spef_file
set extracted_rows [endpoint_timing "extracted"]
report_eco_timing "of the ECO layout"
report_check_types -max_slew -max_capacitance -max_fanout -violators

# Figures
proc worst_by_scene {rows} {
  set worst [dict create]
  foreach row $rows {
    lassign $row pin scene setup hold
    if {![dict exists $worst $scene]} {
      dict set worst $scene [list $setup $pin $hold $pin]
      continue
    }
    lassign [dict get $worst $scene] worst_setup setup_pin worst_hold hold_pin
    if {$setup < $worst_setup} {
      set worst_setup $setup
      set setup_pin $pin
    }
    if {$hold < $worst_hold} {
      set worst_hold $hold
      set hold_pin $pin
    }
    dict set worst $scene [list $worst_setup $setup_pin $worst_hold $hold_pin]
  }
  return $worst
}
set figures [open [file join $out_dir eco_figures.txt] w]
puts $figures "Metal-only ECO: [file tail $patch_file] on $base_dir"
puts $figures "route: $route_mode, layers $bottom_layer to $top_layer"
puts $figures ""
puts $figures "Spares used, by cluster ([llength $eco_spares_used] cells)"
set used_by_cluster [dict create]
foreach entry $eco_spares_used {
  lassign $entry name function
  regexp {^(spare_r\d+_c\d+)_} $name -> cluster
  dict lappend used_by_cluster $cluster [list $name $function]
}
foreach cluster [lsort -dictionary [dict keys $used_by_cluster]] {
  foreach entry [lsort -index 0 [dict get $used_by_cluster $cluster]] {
    lassign $entry name function
    set master [[[$block findInst $name] getMaster] getName]
    puts $figures [format "  %-12s %-24s %-22s %s" $cluster $name $master $function]
  }
}
puts $figures ""
puts $figures "Spare cells left usable, by cluster (INV NAND2 NOR2 AO22 DFF)"
set total_left 0
foreach cluster [lsort -dictionary [dict keys $eco_clusters]] {
  set left [dict create INV 0 NAND2 0 NOR2 0 AO22 0 DFF 0]
  foreach inst [dict get $eco_clusters $cluster] {
    if {[eco_usable $inst]} {
      dict incr left [eco_kind $inst]
      incr total_left
    }
  }
  puts $figures [format "  %-12s %d %d %d %d %d" $cluster {*}[dict values $left]]
}
puts $figures "  total $total_left"
puts $figures ""
puts $figures "Scan: chains of [join [lsort -integer -unique [lmap {chain members} $eco_chains {llength $members}]] {, }] flops"
foreach entry $eco_scan_inserted {
  lassign $entry flop chain previous next
  puts $figures "  $flop into chain $chain between $previous and $next"
}
puts $figures ""
puts $figures "Nets routed: [llength $touched_nets] changed nets ($routed_count with wire)"
foreach name $touched_nets {
  puts $figures "  $name"
}
puts $figures ""
puts $figures "Checks: $rule_count rule violations, $antenna_count antenna violations, $wiring_faults wiring faults,\
  $grid_faults power grid faults; base cells unchanged"
puts $figures ""
foreach {label rows} [list "at global route (estimate)" $estimate_rows "extracted" $extracted_rows] {
  puts $figures "Worst slack of the new and changed endpoints $label, ps"
  dict for {scene worst} [worst_by_scene $rows] {
    lassign $worst setup setup_pin hold hold_pin
    puts $figures [format "  %-12s setup %8.1f (%s)  hold %7.1f (%s)" $scene $setup $setup_pin $hold $hold_pin]
  }
  puts $figures ""
}
puts $figures "Endpoints, extracted, ps"
foreach row $extracted_rows {
  puts $figures [format "  %-48s %-12s setup %8.1f hold %7.1f" {*}$row]
}
puts $figures ""
puts $figures "Run time: [elapsed]"
close $figures
puts "metal ECO: figures in [file join $out_dir eco_figures.txt], [elapsed]"

if {$rule_count > 0 || $antenna_count > 0 || $wiring_faults > 0} {
  error "metal ECO: $rule_count rule violations, $antenna_count antenna violations and $wiring_faults wiring faults remain"
}
