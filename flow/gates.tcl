# Register bank clock gates

# Find the register gates
# Each u_cg_* wrapper holds one gate, u_icg, which drives the clock pins of its bank and nothing else.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set register_gates {}
foreach inst [$block getInsts] {
  if {[regexp {(^|\.)u_cg_[^.]+\.u_icg$} [$inst getName]] && [string match ICG* [[$inst getMaster] getName]]} {
    lappend register_gates $inst
  }
}
puts "register gates: [llength $register_gates]"

proc gate_output {gate} {
  foreach iterm [$gate getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  error "register gate [$gate getName] has no output"
}

proc bank_loads {gate} {
  set net [[gate_output $gate] getNet]
  if {$net eq "NULL"} {
    error "register gate [$gate getName] drives nothing"
  }
  lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}
}

proc cell_centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]
}

proc load_centre {loads} {
  set sum_x 0.0
  set sum_y 0.0
  foreach iterm $loads {
    lassign [cell_centre [$iterm getInst]] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  list [expr {$sum_x / [llength $loads]}] [expr {$sum_y / [llength $loads]}]
}

# Draw each bank round its centre
# Global placement spreads a bank along its data paths. A flop farther than gate_reach from the bank's centre is
# moved in to that distance, so the leaf net stays short, and detailed placement legalizes it later.
# The banks of the configuration registers and of the loops are drawn to 20 um only. Drawn to 8 um, they packed the
# column where their wide buses meet, and the first global route overflowed by 185 tracks there (176 after the tree
# stage). Left where global placement put them, they spanned up to 128 um, and their gates drove the far clock pins
# at 66 ps of slew at TT, over the 60 ps limit (runs overflow-trials and first-pass). The other banks are drawn to
# 12 um, not 8 as in release 1.2, which leaves fewer of the single-track crowds at the M5 straps.
set gate_reach [expr {12.0 * $dbu}]
set free_reach [expr {20.0 * $dbu}]
set free_banks {u_config_regs.* u_bias_loops.*}
set moved 0
set widest 0.0
proc free_bank {gate} {
  foreach pattern $::free_banks {
    if {[string match $pattern [$gate getName]]} {
      return 1
    }
  }
  return 0
}
foreach gate $register_gates {
  set reach [expr {[free_bank $gate] ? $free_reach : $gate_reach}]
  set loads [bank_loads $gate]
  lassign [load_centre $loads] centre_x centre_y
  foreach iterm $loads {
    set flop [$iterm getInst]
    if {[$flop isFixed]} {
      continue
    }
    lassign [cell_centre $flop] x y
    set distance [expr {abs($x - $centre_x) + abs($y - $centre_y)}]
    set widest [expr {max($widest, $distance / $dbu)}]
    if {$distance > $reach} {
      set share [expr {$reach / $distance}]
      lassign [$flop getLocation] left bottom
      set shift_x [expr {($centre_x + $share * ($x - $centre_x)) - $x}]
      set shift_y [expr {($centre_y + $share * ($y - $centre_y)) - $y}]
      $flop setLocation [expr {round($left + $shift_x)}] [expr {round($bottom + $shift_y)}]
      incr moved
    }
  }
}
puts [format "register banks: %d flops moved in to %.1f um of their centre, the farthest was %.1f um out" \
  $moved [expr {$gate_reach / $dbu}] $widest]

# Put each gate at the centre of its bank
foreach gate $register_gates {
  lassign [load_centre [bank_loads $gate]] centre_x centre_y
  set master [$gate getMaster]
  $gate setLocation [expr {round($centre_x - [$master getWidth] / 2.0)}] \
    [expr {round($centre_y - [$master getHeight] / 2.0)}]
  $gate setPlacementStatus PLACED
}

# Size each gate to its leaf load
# The gate drives its bank's leaf net in a leaf buffer's place, so every gate is sized to the delay of a leaf buffer
# at the slow corner (about 38 ps), which keeps the gate stage even across the banks. The size that comes nearest the
# aim is kept, the smallest on a tie. Clocks are still ideal here, so the gates are timed with the slew that the
# tree's upper levels give (about 30 ps) and the ideal slew is put back afterwards. Gates below ICGx4 are left out:
# an ICGx1 picked here took 78 ps in the built tree, and the tree builder hangs a gate early by its delay, which
# delayed the whole tree.
set gate_sizes {ICGx4 ICGx5 ICGx5p33DC ICGx6p67DC ICGx8DC}
set gate_delay_aim 38.0
set_clock_transition 30.0 [all_clocks]
estimate_parasitics -placement

proc gate_delay {gate} {
  set name [$gate getName]
  set delays [lmap edge [get_timing_edges -from [get_pins $name/CLK] -to [get_pins $name/GCLK]] {
    get_property $edge delay_max_rise
  }]
  tcl::mathfunc::max {*}$delays
}

array set size_count {}
set too_heavy 0
foreach gate $register_gates {
  set best ""
  set best_miss inf
  foreach size $gate_sizes {
    set master [[ord::get_db] findMaster ${size}_ASAP7_75t_SL]
    if {$master eq "NULL"} {
      error "missing master ${size}_ASAP7_75t_SL"
    }
    $gate swapMaster $master
    set delay [gate_delay $gate]
    set miss [expr {abs($delay - $gate_delay_aim)}]
    if {$miss < $best_miss - 0.5} {
      set best $master
      set best_miss $miss
      set best_delay $delay
    }
  }
  $gate swapMaster $best
  if {$best_delay > $gate_delay_aim + 0.5} {
    incr too_heavy
    puts [format "register gate %s: %s takes %.1f ps for its bank of %d" \
      [$gate getName] [$best getName] $best_delay [llength [bank_loads $gate]]]
  }
  incr size_count([$best getName])
}
unset_clock_transition [all_clocks]
foreach name [lsort [array names size_count]] {
  puts "register gates of $name: $size_count($name)"
}
puts "register gates over the delay aim of $gate_delay_aim ps: $too_heavy"
