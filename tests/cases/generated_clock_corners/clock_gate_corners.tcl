# Run from the repository: sta -no_init -threads 1 -exit tests/cases/generated_clock_corners/clock_gate_corners.tcl (openroad takes the same arguments).

set here [file dirname [file normalize [info script]]]
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2

# SESSIONS
# Corners cannot be unloaded from a session, so the script runs itself once for each set of
# corners (fast alone, slow alone, both) with CORNERS in the environment, and collects the figures.
if {![info exists ::env(CORNERS)]} {
  set sessions {fast slow {slow fast}}
  set figures [dict create]
  foreach corners $sessions {
    set ::env(CORNERS) $corners
    set output [exec [info nameofexecutable] -no_init -no_splash -threads 1 -exit [info script] 2>@1]
    foreach line [split $output \n] {
      if {[regexp {^FIGURE (\S+) (\S+) (\S+)$} $line -> corner name value]} {
        dict set figures [list $corners $corner $name] $value
      } else {
        puts $line
      }
    }
  }
  unset ::env(CORNERS)

  # TABLE
  set names {ctl_launch_latency ctl_capture_latency core_launch_latency core_capture_latency core_to_ctl_hold ctl_to_core_hold}
  puts "\nFigures in ns (launch latency is the early clock arrival, capture latency the late one)"
  puts [format "%-24s %10s %10s %14s %14s %12s %12s" figure {fast alone} {slow alone} {both, fast} {both, slow} {fast change} {slow change}]
  set changed {}
  foreach name $names {
    set row {}
    foreach key [list {fast fast} {slow slow} {{slow fast} fast} {{slow fast} slow}] {
      set key [list {*}$key $name]
      if {![dict exists $figures $key]} {
        error "figure $key missing from the session output"
      }
      lappend row [dict get $figures $key]
    }
    lassign $row fast_alone slow_alone both_fast both_slow
    set fast_change [expr {$both_fast - $fast_alone}]
    set slow_change [expr {$both_slow - $slow_alone}]
    puts [format "%-24s %10.3f %10.3f %14.3f %14.3f %+12.3f %+12.3f" $name $fast_alone $slow_alone $both_fast $both_slow $fast_change $slow_change]
    if {abs($fast_change) > 0.001 || abs($slow_change) > 0.001} {
      lappend changed $name
    }
  }

  # VERDICT
  if {[llength $changed]} {
    puts "\nLoading both corners changes: [join $changed {, }]"
  } else {
    puts "\nLoading both corners changes no figure"
  }
  exit
}

# LIBRARIES
set corners $::env(CORNERS)
define_corners {*}$corners
set standard_cells [dict create slow sg13g2_stdcell_slow_1p08V_125C fast sg13g2_stdcell_fast_1p32V_m40C]
foreach corner $corners {
  read_liberty -corner $corner $platform/lib/[dict get $standard_cells $corner].lib
}

# DESIGN
# OpenROAD links against the LEF masters, sta against the Liberty cells alone.
if {[info commands read_lef] ne ""} {
  read_lef $platform/lef/sg13g2_tech.lef
  read_lef $platform/lef/sg13g2_stdcell.lef
}
read_verilog $here/clock_gate_corners.v
link_design clock_gate_corners
read_sdc $here/clock_gate_corners.sdc

# HOLD PATHS
# Returns the hold slack and the clock arrivals at both flop clock pins, read from the JSON report.
proc hold_figures {corner launch capture} {
  sta::redirect_string_begin
  report_checks -path_delay min -corner $corner -from [get_pins $launch/CLK] -to [get_pins $capture/D] -format json
  set json [sta::redirect_string_end]
  set number {[-+0-9.eE]+}
  if {![regexp {"source_clock_path": \[(.*?)\],\s*"source_path"} $json -> launch_clock]
      || ![regexp {"target_clock_path": \[(.*?)\],\s*"data_arrival_time"} $json -> capture_clock]
      || ![regexp "\"slack\": ($number)" $json -> slack]} {
    error "hold report from $launch to $capture at $corner not parsed:\n$json"
  }
  set figures {}
  foreach clock_path [list $launch_clock $capture_clock] flop [list $launch $capture] {
    set pins [regexp -all -inline {"pin": "([^"]+)"} $clock_path]
    set arrivals [regexp -all -inline "\"arrival\": ($number)" $clock_path]
    if {[lindex $pins end] ne "$flop/CLK" || ![llength $arrivals]} {
      error "clock path of $flop at $corner does not end at its clock pin:\n$clock_path"
    }
    lappend figures [expr {[lindex $arrivals end] * 1e9}]
  }
  lappend figures [expr {$slack * 1e9}]
  return $figures
}

# FIGURES
foreach corner $corners {
  lassign [hold_figures $corner u_core_launch u_ctl_register] core_launch ctl_capture core_to_ctl
  lassign [hold_figures $corner u_ctl_register u_core_capture] ctl_launch core_capture ctl_to_core
  foreach name {ctl_launch ctl_capture core_launch core_capture} {
    puts [format "FIGURE %s %s_latency %.4f" $corner $name [set $name]]
  }
  puts [format "FIGURE %s core_to_ctl_hold %.4f" $corner $core_to_ctl]
  puts [format "FIGURE %s ctl_to_core_hold %.4f" $corner $ctl_to_core]
}

# FAST CORNER PATH
if {"fast" in $corners} {
  puts "\n=== corners loaded: $corners"
  report_checks -path_delay min -corner fast -from [get_pins u_core_launch/CLK] -to [get_pins u_ctl_register/D] -format full_clock_expanded
}
