# Scan insertion

# Flops that stay off the chains: clock mux, reset synchronizers and spare cells
set scan_excluded_patterns {*u_clock_mux[./]* *u_reset_* spare_*}
set scan_first_stage_patterns {*sync*[./]u_first}
set scan_chain_count 12
set scan_async_ports {rst_core_n rst_fe_n rst_ring_n pwr_lp_sel}

proc scan_twin {master_name} {
  if {[regexp {^DFFHQNx([123])_(ASAP7_75t_[A-Z]+)$} $master_name -> drive suffix]} {
    return SDFHx${drive}_$suffix
  }
  if {[regexp {^DFFLQNx([123])_(ASAP7_75t_[A-Z]+)$} $master_name -> drive suffix]} {
    return SDFLx${drive}_$suffix
  }
  return ""
}

proc scan_excluded {inst_name} {
  foreach pattern $::scan_excluded_patterns {
    if {[string match $pattern $inst_name]} {
      return 1
    }
  }
  return 0
}

# Master that a flop becomes, or empty when it stays as it is
proc scan_master_for {inst} {
  set master_name [[$inst getMaster] getName]
  if {![string match DFF* $master_name] || [scan_excluded [$inst getName]]} {
    return ""
  }
  return [scan_twin $master_name]
}

proc port_net {block port_name} {
  set bterm [$block findBTerm $port_name]
  if {$bterm eq "NULL"} {
    error "port $port_name is missing"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "${port_name}_net"]
    $bterm connect $net
  }
  return $net
}

proc output_net {block inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "[$inst getName]_$pin"]
    $iterm connect $net
  }
  return $net
}

proc scan_swap_flops {} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set scan_en [port_net $block scan_en]
  set swapped 0
  set excluded {}
  set without_twin {}

  foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![string match DFF* $master_name]} {
      continue
    }
    if {[scan_excluded [$inst getName]]} {
      lappend excluded [$inst getName]
      continue
    }
    set twin_name [scan_twin $master_name]
    if {$twin_name eq ""} {
      lappend without_twin "[$inst getName] ($master_name)"
      continue
    }
    set twin [$db findMaster $twin_name]
    if {$twin eq "NULL"} {
      error "scan twin $twin_name is not in the loaded libraries"
    }

    # Rebuild the flop under its own name, because the scan twin has more pins
    set name [$inst getName]
    set nets {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL"} {
        dict set nets [[$iterm getMTerm] getName] $net
      }
    }
    odb::dbInst_destroy $inst
    set inst [odb::dbInst_create $block $twin $name]
    dict for {pin net} $nets {
      [$inst findITerm $pin] connect $net
    }
    [$inst findITerm SE] connect $scan_en
    incr swapped
  }

  # Give clock gates in front of scan flops the scan enable, so the flops shift
  set gates 0
  foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} {
      continue
    }
    set gated_net [[$inst findITerm GCLK] getNet]
    if {$gated_net eq "NULL"} {
      continue
    }
    set drives_flops 0
    foreach iterm [$gated_net getITerms] {
      if {[string match SDF* [[[$iterm getInst] getMaster] getName]]} {
        set drives_flops 1
      }
    }
    if {$drives_flops} {
      set se [$inst findITerm SE]
      $se disconnect
      $se connect $scan_en
      incr gates
    }
  }

  puts "scan swap: $swapped flops swapped, [llength $excluded] kept off scan, [llength $without_twin] without a scan twin, $gates clock gates on scan_en"
  foreach name $excluded {
    puts "  off scan: $name"
  }
  foreach name $without_twin {
    puts "  no twin: $name"
  }
}

# Net that roots the clock tree of a clock pin, through buffers and clock gates
proc clock_root {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
        break
      }
    }
    if {$driver eq ""} {
      break
    }
    set inst [$driver getInst]
    set master_name [[$inst getMaster] getName]
    if {[regexp {^(BUF|INV|CKINV|HB)} $master_name]} {
      set net [[$inst findITerm A] getNet]
    } elseif {[string match ICG* $master_name]} {
      set net [[$inst findITerm CLK] getNet]
    } else {
      break
    }
  }
  if {$net eq "NULL"} {
    return ""
  }
  return [$net getName]
}

# A first synchronizer stage samples another tree's flop or an asynchronous port
proc first_sync_stage {block inst root_of} {
  foreach pattern $::scan_first_stage_patterns {
    if {[string match $pattern [$inst getName]]} {
      return 1
    }
  }
  set net [[$inst findITerm D] getNet]
  if {$net eq "NULL"} {
    return 0
  }
  foreach bterm [$net getBTerms] {
    if {[lsearch -exact $::scan_async_ports [$bterm getName]] >= 0} {
      return 1
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set driver [$iterm getInst]
    if {[dict exists $root_of [$driver getName]] &&
        [dict get $root_of [$driver getName]] ne [dict get $root_of [$inst getName]]} {
      return 1
    }
  }
  return 0
}

proc scan_stitch_chains {chain_file} {
  global scan_chain_count primary_vt
  set db [ord::get_db]
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set core_height [expr {[$core yMax] - [$core yMin]}]

  # Collect scan flops by clock tree
  set root_of {}
  set by_root {}
  foreach inst [$block getInsts] {
    if {![string match SDF* [[$inst getMaster] getName]] || [scan_excluded [$inst getName]]} {
      continue
    }
    set root [clock_root [$inst findITerm CLK]]
    dict set root_of [$inst getName] $root
    dict lappend by_root $root $inst
  }
  set total [dict size $root_of]
  if {$total < $scan_chain_count} {
    error "only $total scan flops for $scan_chain_count chains"
  }

  # Order each tree in horizontal bands, alternating direction, largest tree first
  set roots [lsort -command [list apply {{by_root a b} {
    expr {[llength [dict get $by_root $b]] - [llength [dict get $by_root $a]]}
  }} $by_root] [dict keys $by_root]]
  set tree_order {}
  foreach root $roots {
    set members [dict get $by_root $root]
    set bands [expr {max(1, round(double($scan_chain_count) * [llength $members] / $total))}]
    set keyed {}
    foreach inst $members {
      lassign [$inst getLocation] x y
      set band [expr {min($bands - 1, int(double($y - [$core yMin]) * $bands / $core_height))}]
      set sort_x [expr {$band % 2 ? -$x : $x}]
      lappend keyed [list $band $sort_x $inst]
    }
    set ordered {}
    foreach item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
      lappend ordered [lindex $item 2]
    }
    dict set tree_order $root $ordered
    puts "scan stitch: tree $root has [llength $members] flops in $bands bands"
  }

  # Cut into chains whose lengths differ by at most one
  set base [expr {$total / $scan_chain_count}]
  set extra [expr {$total % $scan_chain_count}]
  set ends {}
  set position 0
  for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
    incr position [expr {$base + ($chain < $extra ? 1 : 0)}]
    lappend ends $position
  }

  # Put each smaller tree at the end of a chain of its own, from the last chain backward, and fill the rest with
  # the largest tree. A chain then changes trees at most once, and never between two of the smaller trees, which
  # share no functional paths and so have no timing relation in functional modes.
  set slots {}
  set end $total
  foreach root [lrange $roots 1 end] {
    set size [llength [dict get $tree_order $root]]
    set first [expr {$end - $size}]
    if {$first < 0} {
      error "scan trees do not fit in $scan_chain_count chains"
    }
    lappend slots [list $first $root]
    set end $first
    foreach chain_end [lreverse [concat 0 $ends]] {
      if {$chain_end <= $end} {
        set end $chain_end
        break
      }
    }
  }
  set order {}
  set main_tree [dict get $tree_order [lindex $roots 0]]
  foreach slot [lsort -integer -index 0 $slots] {
    lassign $slot first root
    set take [expr {$first - [llength $order]}]
    lappend order {*}[lrange $main_tree 0 [expr {$take - 1}]]
    set main_tree [lrange $main_tree $take end]
    lappend order {*}[dict get $tree_order $root]
  }
  lappend order {*}$main_tree
  if {[llength $order] != $total} {
    error "scan order holds [llength $order] of $total flops"
  }

  set latch_master [$db findMaster DLLx1_ASAP7_75t_$primary_vt]
  set start 0
  set lockups 0
  set chains {}
  for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
    set length [expr {$base + ($chain < $extra ? 1 : 0)}]
    set members [lrange $order $start [expr {$start + $length - 1}]]
    incr start $length

    # Move a first synchronizer stage away from the end of the chain, within the last flop's tree
    set last_root [dict get $root_of [[lindex $members end] getName]]
    for {set index [expr {$length - 1}]} {$index > 0} {incr index -1} {
      set inst [lindex $members $index]
      if {[dict get $root_of [$inst getName]] eq $last_root && ![first_sync_stage $block $inst $root_of]} {
        break
      }
    }
    if {$index != $length - 1} {
      set last [lindex $members end]
      lset members end [lindex $members $index]
      lset members $index $last
    }
    if {[first_sync_stage $block [lindex $members end] $root_of]} {
      error "scan chain $chain can only end on a first synchronizer stage"
    }

    # Connect scan_in, the shift path and scan_out
    set previous ""
    set shift_net [port_net $block "scan_in\[$chain\]"]
    foreach inst $members {
      if {$previous ne "" &&
          [dict get $root_of [$previous getName]] ne [dict get $root_of [$inst getName]]} {

        # A lockup latch on the launching clock holds the bit for half a cycle across trees
        set latch_name "scan_lockup_${chain}_$lockups"
        set latch [odb::dbInst_create $block $latch_master $latch_name]
        [$latch findITerm D] connect $shift_net
        [$latch findITerm CLK] connect [[$previous findITerm CLK] getNet]
        set shift_net [odb::dbNet_create $block "${latch_name}_q"]
        [$latch findITerm Q] connect $shift_net
        lassign [$previous getLocation] x y
        $latch setLocation $x $y
        $latch setPlacementStatus PLACED
        incr lockups
      }
      set si [$inst findITerm SI]
      $si disconnect
      $si connect $shift_net
      set shift_net [output_net $block $inst QN]
      set previous $inst
    }

    # Take the RTL's constant driver off scan_out
    set out_port [$block findBTerm "scan_out\[$chain\]"]
    set old_net [$out_port getNet]
    if {$old_net ne "NULL"} {
      $out_port disconnect
      remove_dead_drivers $block $old_net
    }
    $out_port connect $shift_net
    lappend chains $members
  }

  # Write the chain order for the shift test and the checks
  set channel [open $chain_file w]
  set chain 0
  foreach members $chains {
    puts $channel "chain $chain [llength $members]"
    foreach inst $members {
      puts $channel "  [$inst getName]"
    }
    incr chain
  }
  close $channel
  set lengths [lmap members $chains {llength $members}]
  puts "scan stitch: $total flops in $scan_chain_count chains of [tcl::mathfunc::min {*}$lengths] to [tcl::mathfunc::max {*}$lengths], $lockups lockup latches"
}

# Remove a net that feeds nothing, with the buffers and tie cells that drove only it
proc remove_dead_drivers {block net} {
  if {[llength [$net getBTerms]] > 0} {
    return
  }
  set drivers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return
    }
    lappend drivers [$iterm getInst]
  }
  set inputs {}
  foreach inst $drivers {
    if {![regexp {^(TIE|BUF|INV|HB)} [[$inst getMaster] getName]]} {
      return
    }
  }
  foreach inst $drivers {
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend inputs [$iterm getNet]
      }
    }
    puts "scan stitch: removing constant driver [$inst getName] ([[$inst getMaster] getName])"
    odb::dbInst_destroy $inst
  }
  odb::dbNet_destroy $net
  foreach input [lsort -unique $inputs] {
    remove_dead_drivers $block $input
  }
}

# Order each chain by clock leaf once the tree stands
# Chains stitched by location hop between leaf nets and register gates at almost every flop, and each such shift
# path meets the skew between two leaves with no common path to take it off, so most hold repair went into
# shift paths. Each run of flops of one tree keeps its first and last flop, which hold the chain's scan_in,
# lockup latch and scan_out, and its other flops are grouped by the net at their clock pin, the groups in the
# order of their members' mean place in the chain.
proc scan_order_by_leaf {chain_file tree_chain_file} {
  set block [ord::get_db_block]
  set chains {}
  set current ""
  set channel [open $chain_file]
  foreach line [split [read $channel] "\n"] {
    if {[regexp {^chain (\d+) (\d+)$} $line -> chain count]} {
      set current $chain
      dict set chains $chain {}
    } elseif {[string trim $line] ne ""} {
      dict lappend chains $current [string trim $line]
    }
  }
  close $channel

  set hops_before 0
  set hops_after 0
  set ordered_chains {}
  dict for {chain names} $chains {
    set members [lmap name $names {
      set inst [$block findInst $name]
      if {$inst eq "NULL"} {
        error "scan flop $name of chain $chain is missing"
      }
      set inst
    }]

    # Split the chain into runs of one tree
    set runs {}
    set run {}
    set run_root ""
    foreach inst $members {
      set root [clock_root [$inst findITerm CLK]]
      if {$run ne {} && $root ne $run_root} {
        lappend runs $run
        set run {}
      }
      set run_root $root
      lappend run $inst
    }
    lappend runs $run

    # Group the inner flops of each run by leaf net
    set order {}
    foreach run $runs {
      set length [llength $run]
      if {$length < 4} {
        lappend order {*}$run
        continue
      }
      set groups [dict create]
      set index 0
      foreach inst [lrange $run 1 end-1] {
        dict lappend groups [[[$inst findITerm CLK] getNet] getName] [list $index $inst]
        incr index
      }
      set keyed {}
      dict for {leaf items} $groups {
        set sum 0
        foreach item $items {
          incr sum [lindex $item 0]
        }
        lappend keyed [list [expr {double($sum) / [llength $items]}] $items]
      }
      lappend order [lindex $run 0]
      foreach group [lsort -real -index 0 $keyed] {
        foreach item [lsort -integer -index 0 [lindex $group 1]] {
          lappend order [lindex $item 1]
        }
      }
      lappend order [lindex $run end]
    }
    if {[llength $order] != [llength $members]} {
      error "chain $chain holds [llength $order] flops after ordering, [llength $members] before"
    }

    # Count the hops between leaf nets before and after
    foreach list [list $members $order] counter {hops_before hops_after} {
      set previous ""
      foreach inst $list {
        set leaf [[$inst findITerm CLK] getNet]
        if {$previous ne "" && $leaf ne $previous} {
          incr $counter
        }
        set previous $leaf
      }
    }

    # Connect each flop's SI to its new predecessor
    set dead_nets {}
    for {set index 1} {$index < [llength $order]} {incr index} {
      set inst [lindex $order $index]
      set previous [lindex $order [expr {$index - 1}]]
      if {[lindex $members $index] eq $inst && [lindex $members [expr {$index - 1}]] eq $previous} {
        continue
      }
      if {[clock_root [$inst findITerm CLK]] ne [clock_root [$previous findITerm CLK]]} {
        continue
      }
      set si [$inst findITerm SI]
      set old_net [$si getNet]
      $si disconnect
      $si connect [output_net $block $previous QN]
      if {$old_net ne "NULL"} {
        lappend dead_nets $old_net
      }
    }
    foreach net [lsort -unique $dead_nets] {
      remove_dead_drivers $block $net
    }
    dict set ordered_chains $chain $order
  }

  # Write the chain order for the shift test
  set channel [open $tree_chain_file w]
  dict for {chain order} $ordered_chains {
    puts $channel "chain $chain [llength $order]"
    foreach inst $order {
      puts $channel "  [$inst getName]"
    }
  }
  close $channel
  puts "scan order: $hops_before hops between leaf nets before, $hops_after after"
}
