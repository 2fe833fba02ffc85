set out $::env(SIGNOFF_OUT)
set work $::env(BREAKDOWN_WORK)
set corner typ_1p20V_25C
set odb $out/layout/final.odb
set spef $out/parasitics/$corner.spef
set activity $out/activity/activity.tcl
set power_script $out/power/power.tcl
set ports $out/power/ports.sdc

foreach path [list $odb $spef $activity $power_script $ports] {
    if {![file readable $path]} {
        puts "POWER_BREAKDOWN ERROR: missing input $path"
        exit 1
    }
}
file mkdir $work

# DESIGN AS SIGN-OFF READ IT
# The Liberty files are those of sign-off's power session, whose SRAM copies have the macros' clocked
# outputs made combinational, so that the slews behind the macros are the same.
set script [open $power_script]
set found [regexp {set ::so::libs \[list ([^\]]*)\]} [read $script] -> libs]
close $script
if {!$found} {
    puts "POWER_BREAKDOWN ERROR: $power_script names no Liberty files"
    exit 1
}
foreach lib $libs {
    if {![file readable $lib]} {
        puts "POWER_BREAKDOWN ERROR: missing input $lib"
        exit 1
    }
    read_liberty $lib
}
read_db $odb
set block [ord::get_db_block]
# The SPEF names carry their own divider, which the reader must use.
sta::set_path_divider [lindex [exec grep -m1 DIVIDER $spef] 1]
read_spef $spef
sta::set_path_divider /
set_cmd_units -time ns -capacitance pF -resistance kOhm
source $ports
namespace eval ::so {}
source $activity
set scene [sta::cmd_scene]

proc plain {name} { string map {\\ {}} $name }

# CLOCK NETWORK
# Walked from the scan clock mux through every buffer and clock gate. A load is a register, a macro,
# a gate or a buffer by its master, and anything else is kept as an other load.
proc load_kind {inst} {
    set master [[sta::sta_to_db_inst $inst] getMaster]
    set cell [$inst liberty_cell]
    if {[$master isBlock]} { return macro }
    if {[$master findMTerm GCLK] ne "NULL"} { return gate }
    if {[$cell is_buffer] || [$cell is_inverter]} { return buffer }
    if {[$master isSequential]} { return register }
    return other
}

set root [sta::find_instance u_clock_mux.u_cell]
if {$root eq "NULL"} {
    puts "POWER_BREAKDOWN ERROR: no u_clock_mux.u_cell in $odb"
    exit 1
}
set cells [open $work/clock_cells.tsv w]
set sinks [open $work/clock_sinks.tsv w]
set nets [open $work/clock_nets.tsv w]
puts $cells "instance\tcell\tkind\tlevel\tgate\tdriver"
puts $sinks "instance\tcell\tkind\tpin\tlevel\tgate\tdriver\tpin_cap_f"
puts $nets "net\tdriver\tdriver_pin\tlevel\tgate\tregister_pins\tregister_cap_f\tmacro_pins\tmacro_cap_f\tgate_pins\tgate_cap_f\tbuffer_pins\tbuffer_cap_f\tother_pins\tother_cap_f\tpin_cap_f\twire_cap_f"
puts $cells "u_clock_mux.u_cell\t[[$root liberty_cell] name]\tmux\t0\t-\t-"
set on_clock(u_clock_mux.u_cell) 1
set registers {}
set queue [list [list [$root find_pin X] 0 -]]
for {set index 0} {$index < [llength $queue]} {incr index} {
    lassign [lindex $queue $index] driver_pin level gate
    set driver [plain [get_full_name [$driver_pin instance]]]
    set net [$driver_pin net]
    if {$net eq "NULL"} continue
    set count [dict create register 0 macro 0 gate 0 buffer 0 other 0]
    set cap [dict create register 0 macro 0 gate 0 buffer 0 other 0]
    foreach pin [get_pins -of_objects $net] {
        if {[get_property $pin direction] ne "input"} continue
        set inst [$pin instance]
        set name [plain [get_full_name $inst]]
        set kind [load_kind $inst]
        set pin_cap [[$pin liberty_port] capacitance $scene max]
        dict incr count $kind
        dict set cap $kind [expr {[dict get $cap $kind] + $pin_cap}]
        set cell [[$inst liberty_cell] name]
        if {$kind in {buffer gate}} {
            puts $cells "$name\t$cell\t$kind\t[expr {$level + 1}]\t$gate\t$driver"
            set on_clock($name) 1
            set next_gate [expr {$kind eq "gate" ? $name : $gate}]
            foreach output [get_pins -of_objects $inst -filter "direction == output"] {
                lappend queue [list $output [expr {$level + 1}] $next_gate]
            }
        }
        if {$kind ne "buffer"} {
            puts $sinks "$name\t$cell\t$kind\t[$pin port_name]\t$level\t$gate\t$driver\t$pin_cap"
        }
        if {$kind eq "register"} { lappend registers [list $inst $name [$pin port_name]] }
    }
    set row [list [plain [get_full_name $net]] $driver [$driver_pin port_name] $level $gate]
    foreach kind {register macro gate buffer other} {
        lappend row [dict get $count $kind] [dict get $cap $kind]
    }
    lappend row [$net pin_capacitance $scene max] [$net wire_capacitance $scene max]
    puts $nets [join $row \t]
}
close $cells
close $sinks
close $nets

# UNITS BY NAME
set units {u_pixel_in u_flat_field u_smooth u_run_detect u_labeler u_run_sums u_feature_store u_record_out u_regs u_mbist}
set clock_reset {u_clock_mux u_ctl_gate u_core_rst_sync u_ctl_rst_sync u_record_rst}

proc named_unit {name} {
    if {[regexp {^u_feature_store\.(u_slice[0-9]+)\.} $name -> slice]} { return u_feature_store.$slice }
    if {![regexp {^(u_[a-z0-9_]+)\.} $name -> top]} { return "" }
    if {$top in $::clock_reset} { return "clock and reset" }
    if {$top in $::units} { return $top }
    return other
}

set pending {}
foreach inst [$block getInsts] {
    set name [plain [$inst getName]]
    set master [$inst getMaster]
    set unit [named_unit $name]
    if {$unit ne ""} {
        set assigned($inst) [list $unit name]
    } elseif {[info exists on_clock($name)]} {
        set assigned($inst) [list "clock and reset" clock]
    } elseif {[$master isSequential] || [$master isBlock]} {
        set assigned($inst) [list other name]
    } elseif {[$master isFiller]} {
        set assigned($inst) [list other physical]
    } else {
        lappend pending $inst
    }
}

# UNITS BY LOADS
# An unnamed cell takes the unit that most of its load pins belong to, once every unnamed load has
# its own. Reset pins vote for the clock and reset cells and scan enables for other, since those
# trees span every unit.
proc pin_vote {inst pin} {
    if {$pin in {RESET_B SET_B}} { return "clock and reset" }
    if {$pin eq "SCE"} { return other }
    return [lindex $::assigned($inst) 0]
}

proc majority {votes} {
    set best ""
    foreach unit [lsort [dict keys $votes]] {
        if {$unit eq ""} continue
        if {$best eq "" || [dict get $votes $unit] > [dict get $votes $best]} { set best $unit }
    }
    return $best
}

foreach inst $pending {
    set is_pending($inst) 1
    set loads($inst) {}
    set drivers($inst) {}
}
foreach inst $pending {
    set waiting($inst) 0
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
        if {[$iterm isOutputSignal]} {
            foreach load [$net getITerms] {
                if {![$load isInputSignal]} continue
                set load_inst [$load getInst]
                lappend loads($inst) [list $load_inst [[$load getMTerm] getName]]
                if {[info exists is_pending($load_inst)]} {
                    incr waiting($inst)
                    lappend users($load_inst) $inst
                }
            }
        } elseif {[$iterm isInputSignal]} {
            foreach driver [$net getITerms] {
                if {[$driver isOutputSignal]} { lappend drivers($inst) [$driver getInst] }
            }
        }
    }
}

proc assign_by_loads {inst} {
    set votes [dict create]
    foreach load $::loads($inst) {
        lassign $load load_inst pin
        if {![info exists ::assigned($load_inst)]} continue
        dict incr votes [pin_vote $load_inst $pin]
    }
    set ::assigned($inst) [list [majority $votes] loads]
}

set ready {}
foreach inst $pending {
    if {$waiting($inst) == 0} { lappend ready $inst }
}
for {set index 0} {$index < [llength $ready]} {incr index} {
    set inst [lindex $ready $index]
    assign_by_loads $inst
    if {![info exists users($inst)]} continue
    foreach user $users($inst) {
        if {[incr waiting($user) -1] == 0} { lappend ready $user }
    }
}
# Loops through unnamed cells alone are taken with the loads known so far.
foreach inst $pending {
    if {![info exists assigned($inst)]} { assign_by_loads $inst }
}

# UNITS BY DRIVERS
# A cell whose loads name no unit (port buffers, antenna diodes, loads that are ports) takes the
# unit of the cells that drive its inputs, repeated while that assigns more.
set changed 1
while {$changed} {
    set changed 0
    foreach inst $pending {
        if {[lindex $assigned($inst) 0] ne ""} continue
        set votes [dict create]
        foreach driver $drivers($inst) {
            if {[info exists assigned($driver)]} { dict incr votes [lindex $assigned($driver) 0] }
        }
        set unit [majority $votes]
        if {$unit ne ""} {
            set assigned($inst) [list $unit drivers]
            set changed 1
        }
    }
}

set table [open $work/units.tsv w]
puts $table "instance\tcell\tunit\tmethod\tmacro"
foreach inst [$block getInsts] {
    lassign $assigned($inst) unit method
    if {$unit eq ""} { set method none }
    set master [$inst getMaster]
    puts $table "[plain [$inst getName]]\t[$master getName]\t$unit\t$method\t[$master isBlock]"
}
close $table

# REGISTER CLOCK-PIN POWER
# Each clocked register's power is taken once as annotated, then with every pin but its clock held
# still at its measured duty, which leaves the internal power of the clock pin alone.
set full [dict create]
foreach register $registers {
    lassign $register inst name
    dict set full $name [sta::instance_power $inst $scene]
}
foreach register $registers {
    lassign $register inst name clock_pin
    foreach pin [get_pins -of_objects $inst] {
        set key $name.[$pin port_name]
        if {[$pin port_name] eq $clock_pin || ![info exists ::so::activity($key)]} continue
        sta::set_power_pin_activity $pin 0 [lindex $::so::activity($key) 1]
    }
}
set table [open $work/register_power.tsv w]
puts $table "instance\tinternal_w\tswitching_w\tleakage_w\ttotal_w\tclock_internal_w"
foreach register $registers {
    lassign $register inst name
    set clock_only [sta::instance_power $inst $scene]
    puts $table [join [list $name {*}[dict get $full $name] [lindex $clock_only 0]] \t]
}
close $table
puts "POWER_BREAKDOWN TCL DONE"
