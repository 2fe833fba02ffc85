set ::clock_tree_built 1
source flow/setup.tcl
set block [ord::get_db_block]

# CLOCK DRIVERS WITH NO LARGER SIZE
# A clock buffer that the passes have sized to sg13g2_buf_16 can still leave its far sinks over
# the slew limit when the slew comes from the wire. Run 037's sign-off had 6 sinks at 175 ps at
# the typical corner (0.218 ns slow) behind clkbuf_3_1_0 of the slice-5 addend tree, a buf_16
# placed 230 um from its six registers with 245 fF of wire. Such a driver moves to the middle of
# its sinks, and its nets lose their wires and are routed below.
set spef $::env(BUILD)/route_last_before.spef
exec env INPUT=$::env(INPUT) SPEF=$spef CORNERS=slow openroad -no_init -no_splash -exit flow/extract.tcl \
  > $::env(BUILD)/logs/5_7_extract_before.log 2>@1
read_signoff_spef $spef

source flow/clock_drivers.tcl

set moved_drivers {}
dict for {name pins} [clock_drivers_over 0.2] {
  set inst [$block findInst $name]
  set master [[$inst getMaster] getName]
  if {$master ne "sg13g2_buf_16"} {
    error "ECO last: $name ($master) drives [llength $pins] clock pins over 0.2 ns and has a larger size, which the passes give"
  }
  set output [$inst findITerm X]
  set sum_x 0
  set sum_y 0
  set count 0
  foreach iterm [[$output getNet] getITerms] {
    if {[$iterm getInst] eq $inst} continue
    lassign [$iterm getAvgXY] found x y
    if {!$found} continue
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
    incr count
  }
  set box [$inst getBBox]
  set x [expr {$sum_x / $count - [$box getDX] / 2}]
  set y [expr {$sum_y / $count - [$box getDY] / 2}]
  puts "ECO last: $name from [$inst getLocation] to $x $y for [llength $pins] clock pins over 0.2 ns: [lrange $pins 0 5]"
  lappend moved_drivers $inst [list $x $y]
}

if {[llength $moved_drivers]} {
  remove_fillers
  set statuses [dict create]
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      dict set statuses [$inst getName] PLACED
      $inst setPlacementStatus LOCKED
    }
  }
  foreach {inst location} $moved_drivers {
    $inst setPlacementStatus PLACED
    $inst setLocation {*}$location
  }
  detailed_placement
  dict for {name status} $statuses {
    [$block findInst $name] setPlacementStatus $status
  }
  check_placement -verbose
  filler_placement {sg13g2_fill_2 sg13g2_fill_1}
  foreach {inst location} $moved_drivers {
    puts "ECO last: [$inst getName] placed at [$inst getLocation]"
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
  }
}

# Nets that kept a router marker in the last pass lose their wires and join the first round.
set carried 0
set file [open $::env(BUILD)/eco3_marker_nets.txt]
foreach name [split [string trim [read $file]] "\n"] {
  if {$name eq ""} continue
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "ECO last: $name of the last pass's marker nets is not in the database"
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr carried
  }
}
close $file
puts "ECO last: $carried nets that kept a router marker in the last pass lose their wires"

# ROUNDS
# Each round routes in an openroad session of its own. The detailed router keeps its own copy of
# the design from one detailed_route to the next in a session and only updates it, and a round in
# the same session did not clear a short between two of its nets: in run 040 three rounds of one
# session kept three two-net Metal2 shorts at the same places, and the two nets of one of them
# routed clean in 2 iterations in a new session.
set database $::env(BUILD)/route_last_0.odb
write_db $database
close [open $::env(BUILD)/reports/last_rerouted_nets.txt w]
for {set round 0} {$round < 5} {incr round} {
  set next $::env(BUILD)/route_last_[expr {$round + 1}].odb
  set log $::env(BUILD)/logs/5_7_round$round.log
  if {[catch {exec env INPUT=$database OUTPUT=$next ROUND=$round \
      openroad -no_init -no_splash -exit flow/eco_last_round.tcl > $log 2>@1} message]} {
    error "ECO last: round $round failed ($log): $message"
  }
  file delete $database
  set database $next
  set file [open $log]
  foreach line [split [read $file] "\n"] {
    if {[string match "ECO last*" $line]} {
      puts $line
    }
  }
  close $file
  set file [open $::env(BUILD)/reports/route_last_round$round.txt]
  set status [read $file]
  close $file
  if {![dict get $status open] && ![dict get $status markers] && ![dict get $status antennas]} break
}
if {[dict get $status open] || [dict get $status markers] || [dict get $status antennas]} {
  error "ECO last: [dict get $status open] nets without a wire, [dict get $status markers] router markers and [dict get $status antennas] antenna violations are left: [dict get $status nets]"
}

# CLOCK WIRES AND TIMING
# In a session of its own as well, on the last round's database.
set log $::env(BUILD)/logs/5_7_finish.log
if {[catch {exec env INPUT=$database START=$::env(INPUT) OUTPUT=$::env(OUTPUT) \
    openroad -no_init -no_splash -exit flow/eco_last_finish.tcl > $log 2>@1} message]} {
  error "ECO last: the last step failed ($log): $message"
}
file delete $database
set file [open $log]
puts [read $file]
close $file
