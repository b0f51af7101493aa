# Low-power flag exception check

source [file join [file dirname [info script]] .. flow setup.tcl]
set stage [flow_env FLOW_STAGE ""]
if {$stage ne ""} {
    read_flow_db $stage
} else {
    read_flow_design
}
set failures 0

proc fail {text} {
    global failures
    puts "FAIL $text"
    incr failures
}

# Check the mode
# Only the low-power constraints run clk_core from clk_lp, which puts the flag's path inside one clock.
if {![info exists core_source] || $core_source ne "clk_lp"} {
    puts "FAIL [file tail $sdc_file] does not run clk_core from clk_lp"
    exit 1
}
puts "reading the paths from clk_lp to clk_core in [file tail $sdc_file]"

# Find the flag register and the first synchronizer stage by name
set flag_register [get_cells -quiet -hierarchical *u_clock_mux.u_lp_active]
set first_stage [get_cells -quiet -hierarchical *u_lp_active_sync.u_first]
if {[llength $flag_register] != 1 || [llength $first_stage] != 1} {
    puts "FAIL the design has [llength $flag_register] flag registers and [llength $first_stage] first stages, not one of each"
    exit 1
}
set flag_name [get_full_name $flag_register]
set first_stage_name [get_full_name $first_stage]

# Collect timed paths
# Each path is keyed by its launching register and its endpoint, with the worst slack of each check.
set timed {}
foreach {check delay} {setup max hold min} {
    set path_ends [find_timing_paths -from [get_clocks clk_lp] -to [get_clocks clk_core] -path_delay $delay \
        -group_path_count 10000 -endpoint_path_count 100 -unique_paths_to_endpoint]
    foreach path_end $path_ends {
        set start [get_full_name [get_property $path_end startpoint]]
        set register [regsub {/[^/]*$} $start {}]
        set key [list $register [get_full_name [get_property $path_end endpoint]]]
        set slack [get_property $path_end slack]
        if {![dict exists $timed $key $check] || $slack < [lindex [dict get $timed $key $check] 0]} {
            dict set timed $key $check [list $slack [expr {[$path_end is_path_delay] ? "max_delay" : $check}]]
        }
    }
}

# Collect structural paths
# A register on the clk_lp side is one that clk_lp clocks and clk_core does not. Its fanout into clk_core register
# inputs is listed even where an exception hides it from the timer.
foreach register [all_registers -clock clk_core] {
    set core_register($register) 1
}
foreach pin [all_registers -clock clk_core -data_pins] {
    set core_data_pin($pin) 1
}
set structural {}
foreach register [all_registers -clock clk_lp] {
    if {[info exists core_register($register)]} {
        continue
    }
    set outputs [get_pins -of_objects $register -filter "direction == output"]
    foreach endpoint [get_fanout -from $outputs -endpoints_only] {
        if {[info exists core_data_pin($endpoint)]} {
            lappend structural [list [get_full_name $register] [get_full_name $endpoint]]
        }
    }
}
puts "[llength $structural] register inputs in clk_core are reached from the clk_lp side"

# Print every path
set keys [lsort -unique [concat [dict keys $timed] $structural]]
puts [format "  %-36s %-40s %-20s %s" start end setup hold]
foreach key $keys {
    set columns {}
    foreach check {setup hold} {
        if {[dict exists $timed $key $check]} {
            lassign [dict get $timed $key $check] slack kind
            lappend columns [format "%.1f %s" $slack $kind]
        } else {
            lappend columns none
        }
    }
    puts [format "  %-36s %-40s %-20s %s" {*}$key {*}$columns]
}

# Check the paths
set flag_paths {}
foreach key $keys {
    lassign $key register endpoint
    if {$register eq $flag_name && [regsub {/[^/]*$} $endpoint {}] eq $first_stage_name} {
        lappend flag_paths $key
    } else {
        fail "path from $register to $endpoint lies outside the flag's exception"
    }
}
if {[llength $flag_paths] != 1} {
    fail "[llength $flag_paths] paths from $flag_name to $first_stage_name, not one"
} else {
    set key [lindex $flag_paths 0]
    if {$key ni $structural || ![dict exists $timed $key setup]} {
        fail "the path from $flag_name to $first_stage_name is not both wired and timed"
    } elseif {[lindex [dict get $timed $key setup] 1] ne "max_delay" || [dict exists $timed $key hold]} {
        fail "the path from $flag_name to $first_stage_name lacks its max delay or keeps its hold check"
    } else {
        puts "pass $flag_name to [lindex $key 1] has a max delay and no hold check"
    }
}

if {$failures > 0} {
    puts "$failures exception checks failed"
    exit 1
}
puts "pass the flag's path is the only one from clk_lp to clk_core"
