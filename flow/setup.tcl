# Layout setup

# Environment read by every stage:
#   FLOW_NETLIST       synthesized netlist (floorplan stage)
#   FLOW_SDC           constraints for the flow, default constraints/wide.sdc
#   FLOW_IN_DB         database to start from, default the previous stage's in FLOW_OUT_DIR
#   FLOW_OUT_DIR       where each stage writes STAGE.odb and STAGE.def, default build/flow
#   FLOW_THREADS       threads per run, default 8
#   FLOW_CORNERS       timing corners of the session, default "ss ff"
#   FLOW_VT            threshold flavours loaded, default "R L SL" (the first gives flops and taps)
#   FLOW_PLATFORM_DIR  ASAP7 platform folder, default $FLOW_HOME/platforms/asap7

set flow_dir [file normalize [file dirname [info script]]]
set project_dir [file dirname $flow_dir]

proc flow_env {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

set platform_dir [flow_env FLOW_PLATFORM_DIR [file join [flow_env FLOW_HOME /opt/orfs/flow] platforms asap7]]
set out_dir [file normalize [flow_env FLOW_OUT_DIR [file join $project_dir build flow]]]
set sdc_file [file normalize [flow_env FLOW_SDC [file join $project_dir constraints wide.sdc]]]
set thread_count [flow_env FLOW_THREADS 8]
set corners [flow_env FLOW_CORNERS "ss ff"]
set vt_flavours [flow_env FLOW_VT "R L SL"]
set primary_vt [lindex $vt_flavours 0]
file mkdir $out_dir

# Kit files
set lib_dir [file join $platform_dir lib NLDM]
set lef_dir [file join $platform_dir lef]
set tech_lef [file join $lef_dir asap7_tech_1x_201209.lef]
set macro_masters {fakeregfile_64x64 fakeram7_256x32 fakeram_256x64}
set cell_lefs {}
foreach vt $vt_flavours {
  lappend cell_lefs [file join $lef_dir asap7sc7p5t_28_${vt}_1x_220121a.lef]
}
set macro_lefs {}
foreach master $macro_masters {
  lappend macro_lefs [file join $lef_dir $master.lef]
}

# Liberty by corner
array set corner_tag {ss SS tt TT ff FF}
proc corner_libraries {corner} {
  global lib_dir vt_flavours macro_masters corner_tag
  set tag $corner_tag($corner)
  set files {}
  foreach vt $vt_flavours {
    set flavour ${vt}VT
    foreach group {AO OA SIMPLE} {
      lappend files [file join $lib_dir asap7sc7p5t_${group}_${flavour}_${tag}_nldm_211120.lib.gz]
    }
    lappend files [file join $lib_dir asap7sc7p5t_INVBUF_${flavour}_${tag}_nldm_220122.lib.gz]
    lappend files [file join $lib_dir asap7sc7p5t_SEQ_${flavour}_${tag}_nldm_220123.lib]
  }

  # The SRAM views are typical only, so every corner reads the same file.
  foreach master $macro_masters {
    lappend files [file join $lib_dir $master.lib]
  }
  return $files
}

proc read_flow_libraries {} {
  global corners thread_count
  set_thread_count $thread_count
  if {[llength $corners] > 1} {
    define_corners {*}$corners
    foreach corner $corners {
      foreach lib [corner_libraries $corner] {
        read_liberty -corner $corner $lib
      }
    }
  } else {
    foreach lib [corner_libraries [lindex $corners 0]] {
      read_liberty $lib
    }
  }
}

proc read_flow_lefs {} {
  global tech_lef cell_lefs macro_lefs
  read_lef $tech_lef
  foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
  }
}

# Cells kept out of synthesis and repair
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DLL* DHL* DFFHQx4* DFFLQx4*}

# Hold repair with the kit's delay cells
# The HB delay cells fall under the bar on weak *xp* cells, which keeps them out of setup repair. Hold repair may
# take them: each gives several times the delay of the BUFx2 that it otherwise adds, so a hold miss takes fewer cells.
set hold_delay_cells {HB1xp67_ASAP7_75t_* HB2xp67_ASAP7_75t_* HB3xp67_ASAP7_75t_* HB4xp67_ASAP7_75t_*}
proc repair_hold {args} {
  set delay_cells [get_lib_cells $::hold_delay_cells]
  unset_dont_use $delay_cells
  repair_timing -hold {*}$args
  set_dont_use $delay_cells
}

# Design loading
proc read_flow_design {} {
  global sdc_file
  if {[info exists ::env(FLOW_NETLIST)] && $::env(FLOW_NETLIST) ne ""} {
    read_flow_libraries
    read_flow_lefs
    read_verilog $::env(FLOW_NETLIST)
    link_design ammolite_fdr
  } else {
    error "FLOW_NETLIST is not set"
  }
  read_sdc $sdc_file
}

proc read_flow_db {previous_stage} {
  global out_dir sdc_file
  set db_file [flow_env FLOW_IN_DB [file join $out_dir $previous_stage.odb]]
  if {![file exists $db_file]} {
    error "missing input database $db_file"
  }
  puts "reading $db_file"
  read_flow_libraries
  read_db $db_file
  read_sdc $sdc_file
}

proc write_flow_stage {stage} {
  global out_dir
  puts "writing $stage.odb and $stage.def to $out_dir"
  write_db [file join $out_dir $stage.odb]
  write_def [file join $out_dir $stage.def]
}

# Take the fillers out by master name
# remove_fillers takes every spacer cell, and the kit's decap cells are spacers too, so it would take them as well.
proc remove_filler_cells {} {
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match FILLER* [[$inst getMaster] getName]]} {
      odb::dbInst_destroy $inst
      incr count
    }
  }
  return $count
}

# Modes timed together once the clock tree stands
# Each mode's constraints sit beside the flow's own, under the mode's name. The first mode keeps the corners'
# scenes, and every other mode gets a scene for each corner.
set flow_modes {wide lowpower shift}
proc read_flow_modes {} {
  global flow_modes corners sdc_file
  set ::clock_tree_built 1
  foreach mode $flow_modes {
    read_sdc -mode $mode [file join [file dirname $sdc_file] $mode.sdc]
  }
  foreach mode [lrange $flow_modes 1 end] {
    foreach corner $corners {
      define_scene ${mode}_$corner -mode $mode -liberty [corner_libraries $corner]
    }
  }

  foreach mode $flow_modes {
    set_mode $mode
    set_propagated_clock [all_clocks]
  }

  # Read the later modes again now that they have scenes
  # A mode's port budgets count from its own registers' mean arrival, and on the first reading only the first
  # mode's scenes were timed. clk_test reaches no register there, so the shift budgets started at the clk_test port.
  foreach mode [lrange $flow_modes 1 end] {
    set_mode $mode
    read_sdc -mode $mode [file join [file dirname $sdc_file] $mode.sdc]
  }
  foreach mode $flow_modes {
    set_mode $mode
    set_propagated_clock [all_clocks]
  }
  set_mode [lindex $flow_modes 0]
}

proc flow_scenes {} {
  global flow_modes corners
  set scenes $corners
  foreach mode [lrange $flow_modes 1 end] {
    foreach corner $corners {
      lappend scenes ${mode}_$corner
    }
  }
  return $scenes
}

# Print worst setup and hold slack and their totals for each mode and corner
proc report_mode_timing {label} {
  global flow_modes
  puts "timing $label:"
  puts [format "  %-12s %10s %12s %10s %12s" scene setup_wns setup_tns hold_wns hold_tns]
  foreach scene [flow_scenes] {
    puts [format "  %-12s %10.1f %12.1f %10.1f %12.1f" [expr {$scene in $::corners ? "[lindex $flow_modes 0]_$scene" : $scene}] \
      [worst_slack -max -scene $scene] [total_negative_slack -max -scene $scene] \
      [worst_slack -min -scene $scene] [total_negative_slack -min -scene $scene]]
  }
}

# Wire parasitics for estimates
proc set_flow_rc {} {
  global platform_dir
  source [file join $platform_dir setRC.tcl]

  # The platform leaves M8 and M9 without resistance, which stops drop analysis.
  set_layer_rc -layer M8 -resistance 8.4e-3
  set_layer_rc -layer M9 -resistance 8.9e-3

  # Estimate clock wires on M5 (19 ohm/um) rather than the platform's 51 ohm/um.
  # The estimate prices clock nets by the layers that they will be routed on, so this stands only where a net has
  # no layer range: a trial with M6 here gave the same tree and layout (run clock-closure).
  set_wire_rc -clock -layer M5
}

# Routing layers
set signal_layers M2-M7
set clock_layers M4-M7
set trunk_layers M6-M7
