# Release 1.3 metal-only patch

set eco_block [ord::get_db_block]
set eco_dbu [$eco_block getDbUnitsPerMicron]
set eco_touched_nets [dict create]
set eco_spares_used {}
set eco_new_endpoints {}

# Index the registers by name
# Synthesis appends the flop's kind to each register name (state[0]$_DFFE_PP_), so the index strips it. The
# database keeps bus brackets escaped.
set eco_registers [dict create]
foreach inst [$eco_block getInsts] {
  set name [string map {\\\[ \[ \\\] \]} [$inst getName]]
  set dollar [string first {$} $name]
  if {$dollar > 0} {
    dict set eco_registers [string range $name 0 [expr {$dollar - 1}]] $inst
  } else {
    dict set eco_registers $name $inst
  }
}

proc eco_register {name} {
  if {![dict exists $::eco_registers $name]} {
    error "patch: no register $name in the netlist"
  }
  return [dict get $::eco_registers $name]
}

proc eco_pin_net {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    error "patch: [$inst getName]/$pin has no net"
  }
  return [$iterm getNet]
}

proc eco_register_net {name} {
  eco_pin_net [eco_register $name] QN
}

proc eco_touch {net} {
  if {$net ne "NULL" && $net ne "" && ![$net isSpecial]} {
    dict set ::eco_touched_nets [$net getName] 1
  }
}

proc eco_new_net {name} {
  if {[$::eco_block findNet $name] ne "NULL"} {
    error "patch: net $name exists already"
  }
  set net [odb::dbNet_create $::eco_block $name]
  eco_touch $net
  return $net
}

# Connect a pin, noting the nets that it leaves and joins
# place.tcl keeps the spare gates and their tie nets from repair with dont_touch, which also bars a new connection:
# the mark is lifted for the edit and put back after it, so that later repairs leave the patch alone too.
proc eco_connect {iterm net} {
  set inst [$iterm getInst]
  set old [$iterm getNet]
  set marked {}
  foreach object [list $inst $old $net] {
    if {$object ne "NULL" && [$object isDoNotTouch]} {
      $object setDoNotTouch 0
      lappend marked $object
    }
  }
  eco_touch $old
  if {$old ne "NULL"} {
    $iterm disconnect
  }
  $iterm connect $net
  eco_touch $net
  foreach object $marked {
    $object setDoNotTouch 1
  }
}

# Geometry
proc eco_centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc eco_distance {a b} {
  expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

proc eco_mean {points} {
  set n [llength $points]
  list [expr {[tcl::mathop::+ {*}[lmap p $points {lindex $p 0}]] / $n}] \
    [expr {[tcl::mathop::+ {*}[lmap p $points {lindex $p 1}]] / $n}]
}

proc eco_um {point} {
  format "(%.1f, %.1f)" [expr {double([lindex $point 0]) / $::eco_dbu}] [expr {double([lindex $point 1]) / $::eco_dbu}]
}

proc eco_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# Place of a net for the spare choice: its driver, or the port
proc eco_net_point {net} {
  set driver [eco_driver $net]
  if {$driver ne ""} {
    return [eco_centre [$driver getInst]]
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  error "patch: net [$net getName] has no driver"
}

# Copies of a signal through buffers, hold cells and inverters
# Returns {net polarity} pairs, polarity 1 for the signal itself and 0 for its complement.
proc eco_copies {net {polarity 1} {depth 0}} {
  set copies [list [list $net $polarity]]
  if {$depth >= 12} {
    return $copies
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^(BUF|HB)} $master]} {
      set next $polarity
    } elseif {[regexp {^INV} $master]} {
      set next [expr {!$polarity}]
    } else {
      continue
    }
    set output [$inst findITerm Y]
    if {$output ne "NULL" && [$output getNet] ne "NULL"} {
      lappend copies {*}[eco_copies [$output getNet] $next [expr {$depth + 1}]]
    }
  }
  return $copies
}

# Find the synchronized core reset
# It is the output of the OR whose inputs are u_reset_core.u_second/QN and a copy of test_mode.
set eco_test_mode_nets {}
foreach copy [eco_copies [[$eco_block findBTerm test_mode] getNet]] {
  if {[lindex $copy 1] == 1} {
    lappend eco_test_mode_nets [[lindex $copy 0] getName]
  }
}
set eco_core_rst_n ""
foreach iterm [[eco_register_net u_reset_core.u_second] getITerms] {
  if {![$iterm isInputSignal]} {
    continue
  }
  set inst [$iterm getInst]
  if {![string match OR2* [[$inst getMaster] getName]]} {
    continue
  }
  foreach pin {A B} {
    set other [[$inst findITerm $pin] getNet]
    if {$other ne "NULL" && [$other getName] in $eco_test_mode_nets} {
      set eco_core_rst_n [eco_pin_net $inst Y]
    }
  }
}
if {$eco_core_rst_n eq ""} {
  error "patch: no OR of u_reset_core.u_second/QN and test_mode"
}
puts "patch: core_rst_n is [$eco_core_rst_n getName]"

# Registers that the patch reads or changes
set eco_lp_active [eco_register_net u_lp_active_sync.u_second]
set eco_answer_34 [eco_register {u_config_regs.response_data[34]}]
set eco_answer_48 [eco_register {u_config_regs.response_data[48]}]
set eco_config_registers [list [eco_register {u_config_regs.state[0]}] [eco_register {u_config_regs.state[1]}] \
  [eco_register {u_config_regs.access_bank[48]}] [eco_register {u_config_regs.access_bank[34]}] \
  $eco_answer_34 $eco_answer_48]
for {set bit 0} {$bit < 8} {incr bit} {
  lappend eco_config_registers [eco_register "u_config_regs.access_bank\[[expr {40 + $bit}]\]"]
}
set eco_centroid [eco_mean [lmap inst $eco_config_registers {eco_centre $inst}]]
puts "patch: centroid of [llength $eco_config_registers] configuration registers at [eco_um $eco_centroid] um"

# Logic of the cells
# Each master's function comes from its Liberty output pin, as a Tcl expression over the input pins. The patch uses
# it to find the existing decodes by their function and to check its own result.
set eco_functions [dict create]
proc eco_function {master} {
  if {[dict exists $::eco_functions $master]} {
    return [dict get $::eco_functions $master]
  }
  set result ""
  set inputs {}
  set output ""
  foreach lib_pin [get_lib_pins -quiet */$master/*] {
    set direction [get_property $lib_pin direction]
    if {$direction eq "output" && $output eq ""} {
      set output [get_name $lib_pin]
      set text [get_property $lib_pin function]
    } elseif {$direction eq "input"} {
      lappend inputs [get_name $lib_pin]
    }
  }
  set inputs [lsort -unique $inputs]
  if {$output ne "" && $text ne "" && ![regexp {DFF|SDF|DHL|DLL|ICG} $master]} {
    set expression $text
    foreach pin [lsort -decreasing $inputs] {
      regsub -all "\\m$pin\\M" $expression "\$v($pin)" expression
    }
    set result [list $output $inputs [string map {* && + ||} $expression]]
  }
  dict set ::eco_functions $master $result
  return $result
}

# Value of a net under an assignment of its free nets (array eco_values, by net name), through combinational cells
proc eco_value {net} {
  set name [$net getName]
  if {[info exists ::eco_values($name)]} {
    return $::eco_values($name)
  }
  set driver [eco_driver $net]
  if {$driver eq ""} {
    error "patch: net $name is neither free nor driven"
  }
  set inst [$driver getInst]
  set function [eco_function [[$inst getMaster] getName]]
  if {$function eq ""} {
    error "patch: net $name is driven by [$inst getName], which is no combinational cell"
  }
  lassign $function output inputs expression
  foreach pin $inputs {
    set v($pin) [eco_value [eco_pin_net $inst $pin]]
  }
  set ::eco_values($name) [expr $expression]
  return $::eco_values($name)
}

# The free nets in a net's fan-in cone, or "" when the cone reaches a net that is not in the set allowed
proc eco_support {net allowed {depth 0}} {
  set name [$net getName]
  if {[dict exists $allowed $name]} {
    return [list $name]
  }
  set driver [eco_driver $net]
  if {$driver eq "" || $depth > 8} {
    return ""
  }
  set inst [$driver getInst]
  set function [eco_function [[$inst getMaster] getName]]
  if {$function eq ""} {
    return ""
  }
  set support {}
  foreach pin [lindex $function 1] {
    set sub [eco_support [eco_pin_net $inst $pin] $allowed [expr {$depth + 1}]]
    if {$sub eq ""} {
      return ""
    }
    set support [lsort -unique [concat $support $sub]]
  }
  return $support
}

# Find existing nets that compute a function of some registers
# The registers' QN nets are the variables; the nets within six cells of them whose cone reads exactly these
# registers are tried on every assignment. A net equal to the function counts with polarity 1, one equal to its
# complement with 0. The target is an expression over the array q(NAME), the registers' values.
proc eco_find_decode {label registers target} {
  set variables [dict create]
  foreach {var register} $registers {
    dict set variables [[eco_register_net $register] getName] $var
  }
  set frontier [lmap name [dict keys $variables] {$::eco_block findNet $name}]
  set reached [dict create]
  for {set depth 0} {$depth < 6} {incr depth} {
    set next {}
    foreach net $frontier {
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        set function [eco_function [[$inst getMaster] getName]]
        if {$function eq ""} {
          continue
        }
        set output [[$inst findITerm [lindex $function 0]] getNet]
        if {$output eq "NULL" || [dict exists $reached [$output getName]]} {
          continue
        }
        dict set reached [$output getName] 1
        lappend next $output
      }
    }
    set frontier $next
  }
  set count [dict size $variables]
  set found {}
  foreach name [dict keys $reached] {
    set net [$::eco_block findNet $name]
    if {[llength [eco_support $net $variables]] != $count} {
      continue
    }
    set equal 1
    set complement 1
    for {set i 0} {$i < (1 << $count) && ($equal || $complement)} {incr i} {
      array unset ::eco_values
      set k 0
      dict for {qn_name var} $variables {
        set q($var) [expr {($i >> $k) & 1}]
        set ::eco_values($qn_name) [expr {!$q($var)}]
        incr k
      }
      set want [expr $target]
      set have [eco_value $net]
      if {$have != $want} {
        set equal 0
      } else {
        set complement 0
      }
    }
    if {$equal || $complement} {
      lappend found [list $net [expr {$equal ? 1 : 0}]]
    }
  }
  array unset ::eco_values
  puts "patch: decode $label: [llength $found] existing nets:\
    [lmap entry $found {expr {[lindex $entry 1] ? [[lindex $entry 0] getName] : "~[[lindex $entry 0] getName]"}}]"
  return $found
}
# Spare cells by cluster
# place.tcl names them spare_rR_cC_KIND_INDEX round the tie-low net spare_rR_cC_low. A spare is usable while each of
# its inputs (the flop's D) is on that net and its output is open; the flop's CLK must hang on the clk_core tree.
set eco_spare_masters {INV INVx1 NAND2 NAND2x1 NOR2 NOR2x1 AO22 AO22x1 DFF DFFHQNx1}
set eco_clusters [dict create]
foreach inst [$eco_block getInsts] {
  if {[regexp {^(spare_r\d+_c\d+)_[a-z0-9]+_\d+$} [$inst getName] -> cluster]} {
    dict lappend eco_clusters $cluster $inst
  }
}
if {[dict size $eco_clusters] == 0} {
  error "patch: no spare clusters in the layout"
}

# The clock tree that a pin hangs on: the first driver up the clock net that is not a buffer or an inverter
proc eco_clock_root {net} {
  for {set seen 0} {$net ne "NULL" && $seen < 40} {incr seen} {
    set driver [eco_driver $net]
    if {$driver eq ""} {
      return [$net getName]
    }
    set inst [$driver getInst]
    if {![regexp {^(BUF|INV|CKINV|HB)} [[$inst getMaster] getName]]} {
      return [$inst getName]
    }
    set net [[$inst findITerm A] getNet]
  }
  return ""
}
set eco_core_clock_root [eco_clock_root [eco_pin_net [eco_register {u_config_regs.state[0]}] CLK]]

proc eco_kind {inst} {
  dict for {kind master} $::eco_spare_masters {
    if {[string match ${master}_* [[$inst getMaster] getName]]} {
      return $kind
    }
  }
  return ""
}

proc eco_usable {inst} {
  if {[eco_kind $inst] eq "" || ![regexp {^(spare_r\d+_c\d+)_} [$inst getName] -> cluster]} {
    return 0
  }
  set low [$::eco_block findNet ${cluster}_low]
  if {$low eq "NULL"} {
    return 0
  }
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] ni {SIGNAL CLOCK}} {
      continue
    }
    set net [$iterm getNet]
    if {[$mterm getName] eq "CLK"} {
      if {$net eq "NULL" || [eco_clock_root $net] ne $::eco_core_clock_root} {
        return 0
      }
    } elseif {[$mterm getIoType] eq "INPUT"} {
      if {$net eq "NULL" || $net ne $low} {
        return 0
      }
    } elseif {$net ne "NULL"} {
      return 0
    }
  }
  return 1
}

# Usable spares of the clusters nearest the configuration registers, by kind
set eco_cluster_count 6
set eco_near_clusters [lrange [lsort -integer -index 1 [lmap {cluster insts} $eco_clusters {
  list $cluster [eco_distance [eco_mean [lmap inst $insts {eco_centre $inst}]] $eco_centroid]
}]] 0 [expr {$eco_cluster_count - 1}]]
set eco_slots [dict create]
foreach entry $eco_near_clusters {
  foreach inst [dict get $eco_clusters [lindex $entry 0]] {
    if {[eco_usable $inst]} {
      dict lappend eco_slots [eco_kind $inst] $inst
    }
  }
}
puts "patch: clusters searched, nearest first: [lmap entry $eco_near_clusters {lindex $entry 0}]"

# The new logic as a netlist of spare cells
# A signal is an existing net or @NAME, the output of new cell NAME, which drives the new net eco_NAME (a flop's QN
# drives eco_NAME_n, its complement). Loads are pins of the base that move onto the cell's output. A cell of rank 0
# or 1 is placed before the others: the scan multiplexers next to their flops, and the cells on the answer
# registers' D paths, whose slack in the base is least, next to those registers.
set eco_cells {}
set eco_rank 2
proc eco_cell {name kind inputs {loads {}}} {
  if {[info exists ::eco_cell_kind($name)]} {
    error "patch: cell $name defined twice"
  }
  lappend ::eco_cells $name
  set ::eco_cell_kind($name) $kind
  set ::eco_cell_inputs($name) $inputs
  set ::eco_cell_loads($name) $loads
  set ::eco_cell_rank($name) $::eco_rank
  set ::eco_cell_net($name) [expr {$kind eq "DFF" ? "eco_${name}_n" : "eco_$name"}]
  return @$name
}

proc eco_signal_net {signal} {
  if {[string index $signal 0] eq "@"} {
    return [$::eco_block findNet $::eco_cell_net([string range $signal 1 end])]
  }
  return $signal
}

# Take a signal in the polarity wanted
# Of the candidate nets and their copies through buffers and inverters, the one of that polarity whose driver lies
# nearest the configuration registers (a new load far down a net is slow, and a far copy needs a long wire); without
# one, a spare inverter on the nearest of the other polarity. The choice goes by the layout alone, so that the patch
# is the same whatever corners a session times.
set eco_literals [dict create]
proc eco_score {net} {
  expr {-[eco_distance [eco_net_point $net] $::eco_centroid]}
}

proc eco_pick {label candidates polarity} {
  set best ""
  set other ""
  foreach candidate $candidates {
    lassign $candidate source source_polarity
    foreach copy [eco_copies $source] {
      lassign $copy net copy_polarity
      set net_polarity [expr {$copy_polarity ? $source_polarity : !$source_polarity}]
      set score [eco_score $net]
      if {$net_polarity == $polarity} {
        if {$best eq "" || $score > $best_score} {
          set best $net
          set best_score $score
        }
      } elseif {$other eq "" || $score > $other_score} {
        set other $net
        set other_score $score
      }
    }
  }
  if {$best ne ""} {
    dict set ::eco_literals $label "existing net [$best getName]"
    return $best
  }
  if {$other eq ""} {
    error "patch: no net for $label"
  }
  dict set ::eco_literals $label "spare inverter on existing net [$other getName]"
  return [eco_cell $label INV [list A $other]]
}

proc eco_literal {label net polarity} {
  eco_pick $label [list [list $net 1]] $polarity
}

# A product of literals, from spare NAND2, NOR2 and inverters, for a decode that the netlist lacks
# Each literal is {signal polarity}. Pairs of true literals go through a NAND2 and pairs of complements through a
# NOR2, level by level; returns {signal polarity}.
proc eco_product {label literals} {
  set level 0
  while {[llength $literals] > 1} {
    set next {}
    for {set i 0} {$i + 1 < [llength $literals]} {incr i 2} {
      lassign [lindex $literals $i] a a_polarity
      lassign [lindex $literals [expr {$i + 1}]] b b_polarity
      if {$a_polarity != $b_polarity} {
        set b [eco_cell ${label}_${level}_${i}_n INV [list A $b]]
        set b_polarity $a_polarity
      }
      if {$a_polarity} {
        lappend next [list [eco_cell ${label}_${level}_$i NAND2 [list A $a B $b]] 0]
      } else {
        lappend next [list [eco_cell ${label}_${level}_$i NOR2 [list A $a B $b]] 1]
      }
    }
    if {[llength $literals] % 2} {
      lappend next [lindex $literals end]
    }
    set literals $next
    incr level
  }
  return [lindex $literals 0]
}

# A decode as an existing net, or built from the registers' QN nets
proc eco_decode {label registers target literals polarity} {
  set found [eco_find_decode $label $registers $target]
  if {[llength $found] == 0} {
    puts "patch: decode $label: none in the netlist, built from spare gates"
    set found [list [eco_product $label $literals]]
    lassign [lindex $found 0] signal signal_polarity
    if {$signal_polarity == $polarity} {
      return $signal
    }
    return [eco_cell ${label}_p INV [list A $signal]]
  }
  eco_pick $label $found $polarity
}

# The change in the netlist
# In u_config_regs (clk = clk_core, rst_n = core_rst_n) the patched RTL reads:
#   lp_active_previous <= lp_active                       (no reset)
#   mode_changed = lp_active ^ lp_active_previous
#   mode_switch <= !rst_n ? 0 : (write_strobe && access_address == STATUS) ? (mode_switch & ~access_data[34]) |
#                  mode_changed : mode_switch | mode_changed
#   STATUS read: read_value[34] = mode_switch; ID read: read_value[48] = 1
# with write_strobe = (state == EXECUTE) && access_write, EXECUTE = 2'd1, STATUS = 8'h02, ID = 8'h00 and
# {access_write, access_address, access_data} = access_bank[48:0]. Every flop has only QN, and a spare flop stores
# the RTL value, so its QN nets are eco_lp_active_previous_n and eco_mode_switch_n. lp_active is the QN net of
# u_lp_active_sync.u_second, and core_rst_n is the OR of u_reset_core.u_second/QN and test_mode.
#
# An answer register's D already holds rst_n & (EXECUTE ? read_value_old : log_read_data), and read_value_old is 0 in
# bit 34 for STATUS and in bit 48 for ID, so the patch ORs EXECUTE & address & value & rst_n into the old D net,
# which stays an input of the new logic. The term is qualified by the state registers, not by executing, which
# equals EXECUTE only as a sequential invariant, so that the new D equals the RTL's next value combinationally.
#
# On spare INVx1, NAND2x1, NOR2x1, AO22x1 and two DFFHQNx1 (names of the new nets):
#   eco_execute_id           = NOR2(~EXECUTE, ~ID)
#   eco_response_data48_d    = AO22(old D, old D, eco_execute_id, rst_n)                  -> response_data[48]/D
#   eco_execute_status       = NOR2(~EXECUTE, ~STATUS)
#   eco_mode_switch_rst      = NOR2(eco_mode_switch_n, ~rst_n)
#   eco_status_mode_switch_n = NAND2(eco_execute_status, eco_mode_switch_rst)
#   eco_response_data34_d    = NAND2(INV(old D), eco_status_mode_switch_n)              -> response_data[34]/D
#   eco_mode_changed         = NAND2(NAND2(lp_active, eco_lp_active_previous_n), NAND2(~lp_active, previous))
#   eco_mode_switch_clear    = NOR2(~STATUS write strobe, ~access_data[34])
#   eco_mode_switch_keep     = NOR2(eco_mode_switch_n, eco_mode_switch_clear)
#   eco_mode_switch_next     = NOR2(NOR2(eco_mode_switch_keep, eco_mode_changed), ~rst_n)
#   eco_*_d (scan mux)       = AO22(scan_en, scan in, INV(scan_en), function)            -> flop D

# Signals read
set state0_n [eco_register_net {u_config_regs.state[0]}]
set state1_n [eco_register_net {u_config_regs.state[1]}]
set write_n [eco_register_net {u_config_regs.access_bank[48]}]
set data34_n [eco_register_net {u_config_regs.access_bank[34]}]
set eco_address_registers {}
for {set bit 0} {$bit < 8} {incr bit} {
  set address_n($bit) [eco_register_net "u_config_regs.access_bank\[[expr {40 + $bit}]\]"]
  lappend eco_address_registers a$bit "u_config_regs.access_bank\[[expr {40 + $bit}]\]"
}
set eco_state_registers {s0 {u_config_regs.state[0]} s1 {u_config_regs.state[1]}}
set rst_n [eco_literal core_rst_n $eco_core_rst_n 1]
set rst [eco_literal core_rst $eco_core_rst_n 0]
set lp_active [eco_literal lp_active $eco_lp_active 1]
set lp_active_n [eco_literal lp_active_n $eco_lp_active 0]

# The decodes, in the polarity that the NOR2 terms below take: EXECUTE, ID (address 0x00), STATUS (address 0x02),
# and the write strobe of STATUS. Built from spares, each is a product of the registers' values, given as the QN net
# and the polarity of the value in it.
set address_literals {}
for {set bit 0} {$bit < 8} {incr bit} {
  lappend address_literals [list $address_n($bit) [expr {$bit == 1 ? 0 : 1}]]
}
set execute_literals [list [list $state0_n 0] [list $state1_n 1]]
set execute_n [eco_decode execute $eco_state_registers {$q(s0) && !$q(s1)} $execute_literals 0]
set id_n [eco_decode id $eco_address_registers {$q(a0) + 2 * $q(a1) + 4 * $q(a2) + 8 * $q(a3) + 16 * $q(a4) +
  32 * $q(a5) + 64 * $q(a6) + 128 * $q(a7) == 0} [lreplace $address_literals 1 1 [list $address_n(1) 1]] 0]
set status_n [eco_decode status $eco_address_registers {$q(a0) + 2 * $q(a1) + 4 * $q(a2) + 8 * $q(a3) +
  16 * $q(a4) + 32 * $q(a5) + 64 * $q(a6) + 128 * $q(a7) == 2} $address_literals 0]
set status_write_n [eco_decode status_write [concat $eco_address_registers $eco_state_registers \
  [list w {u_config_regs.access_bank[48]}]] {$q(s0) && !$q(s1) && $q(w) && $q(a0) + 2 * $q(a1) + 4 * $q(a2) +
  8 * $q(a3) + 16 * $q(a4) + 32 * $q(a5) + 64 * $q(a6) + 128 * $q(a7) == 2} \
  [concat $address_literals $execute_literals [list [list $write_n 0]]] 0]

# The two registers
# The sticky register takes the spare flop nearest the configuration registers, and the edge register the one
# nearest the middle between them and the lp_active copy.
set eco_fixed [dict create]
proc eco_take_flop {name point} {
  set best ""
  foreach inst [dict get $::eco_slots DFF] {
    if {[lsearch -exact [dict values $::eco_fixed] $inst] >= 0} {
      continue
    }
    set d [eco_distance [eco_centre $inst] $point]
    if {$best eq "" || $d < $best_distance} {
      set best $inst
      set best_distance $d
    }
  }
  if {$best eq ""} {
    error "patch: no usable spare flop near [eco_um $point]"
  }
  dict set ::eco_fixed $name $best
  return $best
}
set sticky_flop [eco_take_flop mode_switch $eco_centroid]
set edge_flop [eco_take_flop lp_active_previous [eco_mean [list [eco_net_point $lp_active] $eco_centroid]]]
set previous_n @lp_active_previous
set mode_switch_n @mode_switch

# ID read: bit 48 of the answer, old D | (EXECUTE & ID & rst_n)
# The reset comes in last, here and in the sticky flag, because it reaches these registers late in the cycle.
set eco_rank 1
set answer48_d [eco_pin_net $eco_answer_48 D]
set id_read [eco_cell execute_id NOR2 [list A $execute_n B $id_n]]
eco_cell response_data48_d AO22 [list A1 $answer48_d A2 $answer48_d B1 $id_read B2 $rst_n] \
  [list [$eco_answer_48 findITerm D]]

# STATUS read: bit 34 of the answer, old D | (EXECUTE & STATUS & mode_switch & rst_n)
# The AO22 of a cluster serves its flop, so this OR is a NAND2 of the inverted old D and the inverted term.
set status_read [eco_cell execute_status NOR2 [list A $execute_n B $status_n]]
set eco_rank 2
set mode_switch_reset [eco_cell mode_switch_rst NOR2 [list A $mode_switch_n B $rst]]
set eco_rank 1
set status_term_n [eco_cell status_mode_switch_n NAND2 [list A $status_read B $mode_switch_reset]]
set answer34_d [eco_pin_net $eco_answer_34 D]
set answer34_d_n [eco_cell response_data34_old_n INV [list A $answer34_d]]
eco_cell response_data34_d NAND2 [list A $answer34_d_n B $status_term_n] [list [$eco_answer_34 findITerm D]]
set eco_rank 2

# The edge: mode_changed = lp_active ^ lp_active_previous
set previous [eco_cell lp_active_previous_p INV [list A $previous_n]]
set rise_n [eco_cell lp_active_rise_n NAND2 [list A $lp_active B $previous_n]]
set fall_n [eco_cell lp_active_fall_n NAND2 [list A $lp_active_n B $previous]]
set mode_changed [eco_cell mode_changed NAND2 [list A $rise_n B $fall_n]]

# The sticky flag: rst_n & ((mode_switch & ~clear) | mode_changed), clear = STATUS write strobe & access_data[34]
set clear [eco_cell mode_switch_clear NOR2 [list A $status_write_n B $data34_n]]
set keep [eco_cell mode_switch_keep NOR2 [list A $mode_switch_n B $clear]]
set unset_n [eco_cell mode_switch_next_n NOR2 [list A $keep B $mode_changed]]
set mode_switch_next [eco_cell mode_switch_next NOR2 [list A $unset_n B $rst]]

# Scan
# Each new flop goes between two neighbouring chain flops on its own clock tree, on a chain of its own, where the
# added wire is least. Its AO22 takes scan_en and the previous flop's QN in scan, and the function otherwise; its QN
# feeds the next flop's SI, so the chain still inverts at every flop.
if {![info exists eco_chain_file]} {
  set eco_chain_file [file join $::env(FLOW_BASE_DIR) scan_chains_tree.txt]
}
set eco_chains [dict create]
set channel [open $eco_chain_file]
foreach line [split [read $channel] "\n"] {
  if {[regexp {^chain (\d+) (\d+)$} $line -> chain count]} {
    dict set eco_chains $chain {}
    set eco_chain_counts($chain) $count
    set current $chain
  } elseif {[string trim $line] ne ""} {
    dict lappend eco_chains $current [string trim $line]
  }
}
close $channel
dict for {chain members} $eco_chains {
  if {[llength $members] != $eco_chain_counts($chain)} {
    error "patch: chain $chain lists [llength $members] flops for $eco_chain_counts($chain)"
  }
}

proc eco_insertion {flop used_chains} {
  set point [eco_centre $flop]
  set root [eco_clock_root [eco_pin_net $flop CLK]]
  set best ""
  dict for {chain members} $::eco_chains {
    if {$chain in $used_chains} {
      continue
    }
    for {set i 0} {$i + 1 < [llength $members]} {incr i} {
      set previous [$::eco_block findInst [lindex $members $i]]
      set next [$::eco_block findInst [lindex $members [expr {$i + 1}]]]
      if {$previous eq "NULL" || $next eq "NULL"} {
        error "patch: chain $chain names a flop that is not in the layout"
      }
      set a [eco_centre $previous]
      set b [eco_centre $next]
      set cost [expr {[eco_distance $a $point] + [eco_distance $point $b] - [eco_distance $a $b]}]
      if {$best ne "" && $cost >= $best_cost} {
        continue
      }
      if {[eco_clock_root [eco_pin_net $previous CLK]] ne $root || [eco_clock_root [eco_pin_net $next CLK]] ne $root} {
        continue
      }
      set best [list $chain $i $previous $next]
      set best_cost $cost
    }
  }
  if {$best eq ""} {
    error "patch: no chain link on the clock tree of [$flop getName]"
  }
  return $best
}

set eco_scan_inserted {}
set scan_enable ""
foreach {name function_d} [list lp_active_previous $lp_active mode_switch $mode_switch_next] {
  set flop [dict get $eco_fixed $name]
  lassign [eco_insertion $flop [lmap entry $eco_scan_inserted {lindex $entry 1}]] chain index previous next
  # The link may pass a hold buffer, so the scan input is the net at the next flop's SI, a copy of the previous QN.
  set next_si [$next findITerm SI]
  set scan_in [eco_pin_net $next SI]
  set previous_copies {}
  foreach copy [eco_copies [eco_pin_net $previous QN]] {
    if {[lindex $copy 1] == 1} {
      lappend previous_copies [lindex $copy 0]
    }
  }
  if {$scan_in ni $previous_copies} {
    error "patch: chain $chain: [$next getName]/SI is no copy of [$previous getName]/QN"
  }
  set eco_rank 0
  if {$scan_enable eq ""} {
    set scan_enable [eco_pin_net $next SE]
    set scan_enable_n [eco_cell scan_enable_n INV [list A $scan_enable]]
  }
  set d [eco_cell ${name}_d AO22 [list A1 $scan_enable A2 $scan_in B1 $scan_enable_n B2 $function_d]]
  eco_cell $name DFF [list D $d] [list $next_si]
  dict set eco_chains $chain [linsert [dict get $eco_chains $chain] [expr {$index + 1}] [$flop getName]]
  lappend eco_scan_inserted [list [$flop getName] $chain [$previous getName] [$next getName]]
  lappend eco_new_endpoints [list $next SI]
  puts [format "patch: scan: %s (%s) into chain %d between %s and %s" [$flop getName] $name $chain \
    [$previous getName] [$next getName]]
}

# Endpoints whose timing is new or changed
lappend eco_new_endpoints [list $edge_flop D] [list $sticky_flop D] [list $eco_answer_34 D] [list $eco_answer_48 D]

# Put each cell on a spare
# Each cell's anchor is the mean of the places of the pins that it joins: the drivers of the existing nets that it
# reads, the base pins that it drives, and the anchors of the new cells on its input and output nets, found over a
# few rounds with the flops held on their spares. By rank, and within a rank in the order of the netlist, each cell
# then takes the nearest usable spare of its kind to its anchor in the clusters searched, and later cells see the
# spares already taken.
set eco_readers [dict create]
foreach name $eco_cells {
  foreach {pin signal} $eco_cell_inputs($name) {
    if {[string index $signal 0] eq "@"} {
      dict lappend eco_readers [string range $signal 1 end] $name
    }
  }
}
set eco_place [dict create]
dict for {name inst} $eco_fixed {
  dict set eco_place $name [eco_centre $inst]
}
proc eco_neighbour_points {name} {
  set points {}
  foreach {pin signal} $::eco_cell_inputs($name) {
    if {[string index $signal 0] ne "@"} {
      lappend points [eco_net_point $signal]
    } elseif {[dict exists $::eco_place [string range $signal 1 end]]} {
      lappend points [dict get $::eco_place [string range $signal 1 end]]
    }
  }
  foreach iterm $::eco_cell_loads($name) {
    lappend points [eco_centre [$iterm getInst]]
  }
  if {[dict exists $::eco_readers $name]} {
    foreach reader [dict get $::eco_readers $name] {
      if {[dict exists $::eco_place $reader]} {
        lappend points [dict get $::eco_place $reader]
      }
    }
  }
  return $points
}
for {set round 0} {$round < 8} {incr round} {
  foreach name $eco_cells {
    if {![dict exists $eco_fixed $name]} {
      set points [eco_neighbour_points $name]
      if {[llength $points] > 0} {
        dict set eco_place $name [eco_mean $points]
      }
    }
  }
}

set eco_assigned [dict create]
proc eco_take_spare {name} {
  set kind $::eco_cell_kind($name)
  set anchor [eco_mean [eco_neighbour_points $name]]
  set best ""
  foreach inst [expr {[dict exists $::eco_slots $kind] ? [dict get $::eco_slots $kind] : {}}] {
    if {[lsearch -exact [dict values $::eco_assigned] $inst] >= 0} {
      continue
    }
    set d [eco_distance [eco_centre $inst] $anchor]
    if {$best eq "" || $d < $best_distance} {
      set best $inst
      set best_distance $d
    }
  }
  if {$best eq ""} {
    error "patch: no usable spare $kind left for $name in the $::eco_cluster_count nearest clusters"
  }
  dict set ::eco_assigned $name $best
  dict set ::eco_place $name [eco_centre $best]
}
foreach rank {0 1 2} {
  foreach name $eco_cells {
    if {$eco_cell_rank($name) == $rank && ![dict exists $eco_fixed $name]} {
      eco_take_spare $name
    }
  }
}

# Improve the choice by moves and swaps
# The price of a choice is the wire that it needs: each new net by its bounding box, and each pin on an existing net
# by its distance to that net's driver. Nets of rank 1 cells, on the answer registers' D paths, count four times. A
# cell moves to a free spare of its kind, or swaps with a cell of its kind, while that lowers the price.
proc eco_cell_price {name} {
  set here [dict get $::eco_place $name]
  set weight [expr {$::eco_cell_rank($name) == 1 ? 4 : 1}]
  set price 0
  foreach {pin signal} $::eco_cell_inputs($name) {
    if {[string index $signal 0] ne "@"} {
      incr price [expr {$weight * [eco_distance $here [eco_net_point $signal]]}]
    }
  }
  set points [list $here]
  if {[dict exists $::eco_readers $name]} {
    foreach reader [dict get $::eco_readers $name] {
      lappend points [dict get $::eco_place $reader]
    }
  }
  foreach iterm $::eco_cell_loads($name) {
    lappend points [eco_centre [$iterm getInst]]
  }
  set xs [lmap point $points {lindex $point 0}]
  set ys [lmap point $points {lindex $point 1}]
  incr price [expr {$weight * ([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] +
    [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys])}]
  return $price
}
proc eco_price {} {
  set price 0
  foreach name $::eco_cells {
    incr price [eco_cell_price $name]
  }
  return $price
}
set eco_start_price [eco_price]
for {set pass 0} {$pass < 20} {incr pass} {
  set gained 0
  foreach name [dict keys $eco_assigned] {
    foreach inst [dict get $eco_slots $eco_cell_kind($name)] {
      set mine [dict get $eco_assigned $name]
      if {$inst eq $mine} {
        continue
      }
      set other ""
      dict for {other_name other_inst} $eco_assigned {
        if {$other_inst eq $inst} {
          set other $other_name
        }
      }
      set before [eco_price]
      dict set eco_assigned $name $inst
      dict set eco_place $name [eco_centre $inst]
      if {$other ne ""} {
        dict set eco_assigned $other $mine
        dict set eco_place $other [eco_centre $mine]
      }
      if {[eco_price] < $before} {
        incr gained
      } else {
        dict set eco_assigned $name $mine
        dict set eco_place $name [eco_centre $mine]
        if {$other ne ""} {
          dict set eco_assigned $other $inst
          dict set eco_place $other [eco_centre $inst]
        }
      }
    }
  }
  if {$gained == 0} {
    break
  }
}
puts [format "patch: spare choice: wire price %.1f um after the greedy choice, %.1f um after %d rounds of swaps" \
  [expr {double($eco_start_price) / $eco_dbu}] [expr {double([eco_price]) / $eco_dbu}] [expr {$pass + 1}]]

# Connect
# Every output net is made first, then each spare's inputs leave the tie-low net for their signals, and the base pins
# given as loads move onto the new outputs.
set eco_instances [dict merge $eco_fixed $eco_assigned]
foreach name $eco_cells {
  set inst [dict get $eco_instances $name]
  set output_pin [expr {$eco_cell_kind($name) eq "DFF" ? "QN" : "Y"}]
  eco_connect [$inst findITerm $output_pin] [eco_new_net $eco_cell_net($name)]
  lappend eco_spares_used [list [$inst getName] [expr {$eco_cell_kind($name) eq "DFF" ? "register $name" : \
    $eco_cell_net($name)}]]
}
foreach name $eco_cells {
  set inst [dict get $eco_instances $name]
  foreach {pin signal} $eco_cell_inputs($name) {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
      error "patch: [$inst getName] has no pin $pin"
    }
    eco_connect $iterm [eco_signal_net $signal]
  }
  foreach iterm $eco_cell_loads($name) {
    eco_connect $iterm [$eco_block findNet $eco_cell_net($name)]
  }
}

# Check the patch against the RTL
# The new D nets are evaluated through the cells' Liberty functions on random values of the registers, the reset
# inputs, scan_en, the scan inputs and the old D nets, and compared with the RTL's next values. A net of the base read
# by the patch is evaluated through its own cone, so a decode or a copy that is not what it seems fails here.
proc eco_set_free {net value} {
  set ::eco_values([$net getName]) $value
}
expr {srand(13)}
set eco_checked 0
for {set vector 0} {$vector < 4000} {incr vector} {
  array unset eco_values
  foreach var {s0 s1 w d34 lp prev ms rel tm se si0 si1 old34 old48} {
    set q($var) [expr {int(rand() * 2)}]
  }
  # Bias the address towards the decodes tested
  set address [expr {rand() < 0.5 ? int(rand() * 3) : int(rand() * 256)}]
  for {set bit 0} {$bit < 8} {incr bit} {
    set q(a$bit) [expr {($address >> $bit) & 1}]
    eco_set_free $address_n($bit) [expr {!$q(a$bit)}]
  }
  eco_set_free $state0_n [expr {!$q(s0)}]
  eco_set_free $state1_n [expr {!$q(s1)}]
  eco_set_free $write_n [expr {!$q(w)}]
  eco_set_free $data34_n [expr {!$q(d34)}]
  eco_set_free $eco_lp_active $q(lp)
  eco_set_free [eco_pin_net $edge_flop QN] [expr {!$q(prev)}]
  eco_set_free [eco_pin_net $sticky_flop QN] [expr {!$q(ms)}]
  eco_set_free [eco_register_net u_reset_core.u_second] $q(rel)
  eco_set_free [[$eco_block findBTerm test_mode] getNet] $q(tm)
  eco_set_free $scan_enable $q(se)
  set scan_index 0
  foreach name {lp_active_previous mode_switch} {
    set d_net [eco_pin_net [dict get $eco_fixed $name] D]
    set driver [[eco_driver $d_net] getInst]
    eco_set_free [eco_pin_net $driver A2] $q(si$scan_index)
    incr scan_index
  }
  eco_set_free $answer34_d $q(old34)
  eco_set_free $answer48_d $q(old48)

  set rst_value [expr {$q(rel) || $q(tm)}]
  set execute_value [expr {$q(s0) && !$q(s1)}]
  set expected(48) [expr {$q(old48) || ($execute_value && $address == 0 && $rst_value)}]
  set expected(34) [expr {$q(old34) || ($execute_value && $address == 2 && $q(ms) && $rst_value)}]
  set clear_value [expr {$execute_value && $q(w) && $address == 2 && $q(d34)}]
  set next_value [expr {$rst_value && (($q(ms) && !$clear_value) || ($q(lp) != $q(prev)))}]
  set expected(edge) [expr {$q(se) ? $q(si0) : $q(lp)}]
  set expected(sticky) [expr {$q(se) ? $q(si1) : $next_value}]
  set have(48) [eco_value [eco_pin_net $eco_answer_48 D]]
  set have(34) [eco_value [eco_pin_net $eco_answer_34 D]]
  set have(edge) [eco_value [eco_pin_net $edge_flop D]]
  set have(sticky) [eco_value [eco_pin_net $sticky_flop D]]
  foreach key {48 34 edge sticky} {
    if {$have($key) != $expected($key)} {
      error "patch: check: D of $key is $have($key) for [array get q], not $expected($key)"
    }
  }
  incr eco_checked
}
array unset eco_values

# The scan links: each new flop's QN drives the next flop's SI
foreach entry $eco_scan_inserted {
  lassign $entry flop chain previous next
  if {[eco_pin_net [$eco_block findInst $next] SI] ne [eco_pin_net [$eco_block findInst $flop] QN]} {
    error "patch: check: $flop/QN does not drive $next/SI"
  }
}
puts "patch: check: the four new D nets equal the RTL on $eco_checked random vectors, and the scan links hold"

# Record
# The stage reads eco_touched_nets (nets whose pins changed), eco_spares_used ({spare function} in the order
# taken), eco_new_endpoints ({instance pin} whose timing is new or changed), eco_chains (chain to members, with the
# two flops stitched in) and eco_scan_inserted ({flop chain previous next}).
dict for {label how} $eco_literals {
  puts "patch: signal $label: $how"
}
foreach entry $eco_spares_used {
  lassign $entry name function
  puts [format "patch: spare %-24s %-32s at %s um" $name $function [eco_um [eco_centre [$eco_block findInst $name]]]]
}
puts "patch: [llength $eco_spares_used] spare cells taken, [dict size $eco_touched_nets] nets touched:\
  [lsort [dict keys $eco_touched_nets]]"
