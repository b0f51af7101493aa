# Release 1.1 netlist patch

# The patch adds STATUS.fe_reset (bits 33:26) to a netlist of release 1.0, the synthesized one or the finished one,
# and holds the epoch strobe while re-centre steps are due.
# It finds every existing signal at a register's output pin, because register names are the same in both netlists
# and net names are not. The caller sets eco_flop_master, and reads eco_new_flops and eco_new_cells afterwards.
#
# Sense of the existing registers: every flop has only QN, so each register pin below gives the inverted value.
# u_config_regs.state uses IDLE 0, EXECUTE 1, LOG_WAIT 2 and ANSWER 3, and STATUS is at address 0x02.

set eco_block [ord::get_db_block]
set eco_library_vt L
set eco_new_flops {}
set eco_new_cells {}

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

proc eco_net {name} {
  set net [$::eco_block findNet $name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::eco_block $name]
  }
  return $net
}

# Add one cell, its inputs as pin-net pairs, its output on a new net named after it
proc eco_cell {name kind output inputs} {
  set master [[ord::get_db] findMaster ${kind}_ASAP7_75t_$::eco_library_vt]
  if {$master eq "NULL"} {
    error "patch: no cell $kind"
  }
  set inst [odb::dbInst_create $::eco_block $master $name]
  foreach {pin net} $inputs {
    [$inst findITerm $pin] connect $net
  }
  set net [eco_net ${name}_out]
  [$inst findITerm $output] connect $net
  lappend ::eco_new_cells $name
  return $net
}

# Find test_mode past its input buffer
set test_mode [[$eco_block findBTerm test_mode] getNet]
set loads [$test_mode getITerms]
if {[llength $loads] == 1 && [string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
  set test_mode [eco_pin_net [[lindex $loads 0] getInst] Y]
}

# Rebuild the two synchronized resets
# core_rst_n and fe_core_rst_n are each the last stage of a reset synchronizer OR'ed with test_mode.
set core_released [eco_pin_net [eco_register u_reset_core.u_second] QN]
set fe_released [eco_pin_net [eco_register u_reset_fe_core.g_far_side.u_fourth] QN]
set core_rst_n [eco_cell eco_fe_reset_core_rst_n OR2x2 Y [list A $core_released B $test_mode]]
set fe_rst_n [eco_cell eco_fe_reset_fe_rst_n OR2x2 Y [list A $fe_released B $test_mode]]

# Decode an access of STATUS in EXECUTE
set state1 [eco_cell eco_fe_reset_state1 INVx1 Y [list A [eco_register_net {u_config_regs.state[1]}]]]
set execute [eco_cell eco_fe_reset_execute NOR2x1 Y [list A [eco_register_net {u_config_regs.state[0]}] B $state1]]
set address_low [eco_cell eco_fe_reset_address_low AND3x1 Y [list \
  A [eco_register_net {u_config_regs.access_address[0]}] \
  B [eco_register_net {u_config_regs.access_address[6]}] \
  C [eco_register_net {u_config_regs.access_address[7]}]]]
set address_high [eco_cell eco_fe_reset_address_high AND4x1 Y [list \
  A [eco_register_net {u_config_regs.access_address[2]}] \
  B [eco_register_net {u_config_regs.access_address[3]}] \
  C [eco_register_net {u_config_regs.access_address[4]}] \
  D [eco_register_net {u_config_regs.access_address[5]}]]]
set address_one [eco_cell eco_fe_reset_address_one INVx1 Y [list A [eco_register_net {u_config_regs.access_address[1]}]]]
set status [eco_cell eco_fe_reset_status AND3x1 Y [list A $address_low B $address_high C $address_one]]
set selected [eco_cell eco_fe_reset_selected AND3x1 Y [list A $execute B $status C $core_rst_n]]
set reading [eco_register_net u_config_regs.access_write]
set writing [eco_cell eco_fe_reset_writing INVx1 Y [list A $reading]]
set status_read_n [eco_cell eco_fe_reset_read_n NAND2x1 Y [list A $selected B $reading]]
set status_write_n [eco_cell eco_fe_reset_write_n NAND2x1 Y [list A $selected B $writing]]

# Add one sticky flag per band
# next = core_rst_n & ((flag & !(write & data)) | (enable & !fe_core_rst_n)), and a STATUS read ORs the flag into the
# answer bit, whose old value is 0 for STATUS.
for {set band 0} {$band < 8} {incr band} {
  set bit [expr {26 + $band}]
  set flag_name "u_config_regs.fe_reset_flags\\\[$band\\\]\$_DFF_P_"
  set flop [odb::dbInst_create $eco_block [[ord::get_db] findMaster $eco_flop_master] $flag_name]
  set flag_n [eco_net eco_fe_reset_flag_n_$band]
  [$flop findITerm QN] connect $flag_n
  [$flop findITerm CLK] connect [eco_pin_net [eco_register "u_config_regs.overflow_flags\[$band\]"] CLK]
  lappend eco_new_flops [$flop getName]

  set set_flag [eco_cell eco_fe_reset_set_$band NOR2x1 Y [list \
    A [eco_register_net "u_config_regs.cfg_band_enable\[$band\]"] B $fe_rst_n]]
  set clear [eco_cell eco_fe_reset_clear_$band NOR2x1 Y [list \
    A $status_write_n B [eco_register_net "u_config_regs.access_data\[$bit\]"]]]
  set keep [eco_cell eco_fe_reset_keep_$band NOR2x1 Y [list A $flag_n B $clear]]
  set next [eco_cell eco_fe_reset_next_$band OA21x2 Y [list A1 $keep A2 $set_flag B $core_rst_n]]
  [$flop findITerm D] connect $next

  # Answer bit 26 + band
  set answer [eco_register "u_config_regs.response_data\[$bit\]"]
  set answer_d [$answer findITerm D]
  set answer_old [$answer_d getNet]
  $answer_d disconnect
  set term [eco_cell eco_fe_reset_term_$band NOR2x1 Y [list A $status_read_n B $flag_n]]
  set answer_new [eco_cell eco_fe_reset_answer_$band OR2x2 Y [list A $answer_old B $term]]
  $answer_d connect $answer_new
}

# Hold the epoch strobe while re-centre steps are due
# recentre_due_next is 0 exactly when no re-centre pulse comes and the count of due steps is 0, or is 1 or -1 with a
# step taken in this cycle, which is any cycle without a tick. That reads registers alone, so the hold is ready early
# and only one fast AND2 joins the strobe's own late path.
set due_n {}
for {set bit 0} {$bit < 10} {incr bit} {
  lappend due_n [eco_register_net "u_scheduler.recentre_due\[$bit\]"]
}
lassign $due_n due0_n due1_n due2_n due3_n due4_n due5_n due6_n due7_n due8_n due9_n
set no_tick [eco_register_net u_scheduler.tick]
set upper_clear_high [eco_cell eco_epoch_upper_clear_high AND5x1 Y [list \
  A $due9_n B $due8_n C $due7_n D $due6_n E $due5_n]]
set upper_clear_low [eco_cell eco_epoch_upper_clear_low AND4x1 Y [list A $due4_n B $due3_n C $due2_n D $due1_n]]
set upper_set_high [eco_cell eco_epoch_upper_set_high OR5x1 Y [list \
  A $due9_n B $due8_n C $due7_n D $due6_n E $due5_n]]
set upper_set_low [eco_cell eco_epoch_upper_set_low OR4x1 Y [list A $due4_n B $due3_n C $due2_n D $due1_n]]
set none_or_last [eco_cell eco_epoch_none_or_last OA211x2 Y [list \
  A1 $due0_n A2 $no_tick B $upper_clear_high C $upper_clear_low]]
set minus_one [eco_cell eco_epoch_minus_one NOR3x1 Y [list A $upper_set_high B $upper_set_low C $due0_n]]
set last_back [eco_cell eco_epoch_last_back AND2x2 Y [list A $minus_one B $no_tick]]
set settled [eco_cell eco_epoch_settled OR2x2 Y [list A $none_or_last B $last_back]]
set quiet [eco_cell eco_epoch_quiet AND2x2 Y [list A $settled B [eco_register_net u_band_state.recentre]]]
set strobe [eco_register u_scheduler.epoch_start]
set strobe_d [$strobe findITerm D]
set strobe_old [$strobe_d getNet]
$strobe_d disconnect
set eco_library_vt SL
set strobe_new [eco_cell eco_epoch_strobe AND2x2 Y [list A $strobe_old B $quiet]]
set eco_library_vt L
$strobe_d connect $strobe_new

puts "patch: [llength $eco_new_flops] flops and [llength $eco_new_cells] gates added"
