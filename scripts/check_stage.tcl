# Placed design checks

source [file join [file dirname [info script]] .. flow setup.tcl]
set stage $::env(FLOW_STAGE)
read_flow_db $stage
set block [ord::get_db_block]
set failures 0

proc fail {text} {
    global failures
    puts "FAIL $text"
    incr failures
}

# Check unconstrained endpoints
# A forwarded clock's port and a flop input tied to a constant have no path to time, so both are passed over.
# Inputs that only set_max_delay bounds are listed by check_setup too, so an endpoint with a timed path counts.
with_output_to_variable unconstrained {check_setup -verbose -unconstrained_endpoints}
set clock_ports {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        lappend clock_ports [get_full_name $source]
    }
}
set open_endpoints {}
foreach line [split $unconstrained "\n"] {
    if {![regexp {^\s+(\S+)$} $line -> endpoint]} {
        continue
    }
    if {$endpoint in $clock_ports} {
        continue
    }
    set pin [get_pins -quiet $endpoint]
    if {$pin ne ""} {
        set drivers [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
        if {[llength $drivers] == 1 && [string match TIE* [get_property [get_cells -of_objects $drivers] ref_name]]} {
            continue
        }
        set paths [find_timing_paths -to $pin -path_delay max]
        if {[llength $paths] > 0 && [get_property [lindex $paths 0] slack] ne "INF"} {
            continue
        }
    }
    lappend open_endpoints $endpoint
}
if {[llength $open_endpoints] > 0} {
    puts "unconstrained: [join [lrange $open_endpoints 0 19] {, }]"
    fail "[llength $open_endpoints] unconstrained endpoints"
} else {
    puts "pass every endpoint is constrained"
}

# Check standard cell placement
if {[catch {check_placement -verbose} message]} {
    fail "check_placement: $message"
} else {
    puts "pass check_placement"
}

# Check macros
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
}
puts "checking [llength $macros] macros"
foreach inst $macros {
    set name [$inst getName]
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        fail "macro $name is [$inst getPlacementStatus], not fixed"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        fail "macro $name lies outside the core"
    }
    foreach other $macros {
        if {$other eq $inst || [string compare [$other getName] $name] <= 0} {
            continue
        }
        set other_box [$other getBBox]
        if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
            fail "macros $name and [$other getName] overlap"
        }
    }
}

# Check supply connections
set open_supplies 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] ni {POWER GROUND}} {
            continue
        }
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne [$iterm getSigType]} {
            incr open_supplies
            if {$open_supplies <= 10} {
                puts "open supply pin [$inst getName]/[[$iterm getMTerm] getName]"
            }
        }
    }
}
if {$open_supplies > 0} {
    fail "$open_supplies supply pins are not on a supply net"
} else {
    puts "pass every supply pin is on a supply net"
}
foreach net_name {VDD VSS} {
    if {[catch {check_power_grid -net $net_name} message]} {
        fail "power grid $net_name: $message"
    } else {
        puts "pass power grid $net_name"
    }
}

if {$failures > 0} {
    puts "$failures checks of $stage failed"
    exit 1
}
puts "all checks of $stage passed"
