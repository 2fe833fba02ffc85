set ::clock_tree_built 1
source flow/setup.tcl
source flow/clock_drivers.tcl
set block [ord::get_db_block]

check_antennas -report_file $::env(BUILD)/reports/route_last_antennas.txt
set routed_all [dict create]
set file [open $::env(BUILD)/reports/last_rerouted_nets.txt]
foreach name [split [string trim [read $file]] "\n"] {
  dict set routed_all $name 1
}
close $file

# CLOCK WIRES
# As in flow/eco.tcl: a net with a non-default rule that the router left on its path takes its
# wire back from the start database, with its RULE and TAPER codes.
proc wire_path {wire} {
  set path {}
  for {set index 0} {$index < [$wire length]} {incr index} {
    set opcode [expr {[$wire getOpcode $index] & 31}]
    if {$opcode in {0 2 4 5 6 7 8 9 10}} {
      lappend path $opcode [$wire getData $index]
    }
  }
  return $path
}

set start_db [odb::dbDatabase_create]
odb::read_db $start_db $::env(START)
set start_block [[$start_db getChip] getBlock]
set restored 0
set moved 0
foreach net [$block getNets] {
  set name [$net getName]
  if {[dict exists $routed_all $name] || [$net getSigType] in {POWER GROUND} || [$net getNonDefaultRule] eq "NULL"} continue
  set start_net [$start_block findNet $name]
  if {$start_net eq "NULL"} continue
  set source [$start_net getWire]
  set wire [$net getWire]
  if {$source eq "NULL" || $wire eq "NULL"} continue
  if {[wire_path $source] ne [wire_path $wire]} {
    incr moved
    continue
  }
  odb::dbWire_destroy $wire
  [odb::dbWire_create $net] append $source
  incr restored
}
odb::dbDatabase_destroy $start_db
puts "ECO last: $restored wires with a non-default rule taken back from the start database, $moved moved by the router"

# TIMING AFTER THE ROUTES
# From a copy of the database extracted in a process of its own, as in flow/eco.tcl.
set database $::env(BUILD)/route_last.odb
set spef $::env(BUILD)/route_last_after.spef
write_db $database
exec env INPUT=$database SPEF=$spef CORNERS=slow openroad -no_init -no_splash -exit flow/extract.tcl \
  > $::env(BUILD)/logs/5_7_extract_after.log 2>@1
file delete $database
read_signoff_spef $spef
set report $::env(BUILD)/reports/route_last_timing.txt
report_worst_slack -max -digits 3 > $report
report_worst_slack -min -digits 3 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 3 >> $report
report_checks -path_delay max -group_path_count 5 -format end -digits 3 >> $report
report_checks -path_delay min -group_path_count 5 -format end -digits 3 >> $report
set file [open $report]
puts "ECO last, timing after the routes\n[read $file]"
close $file
set over [clock_drivers_over 0.2]
puts "ECO last: [llength [concat {*}[dict values $over]]] clock pins over 0.2 ns behind [dict size $over] drivers: $over"

write_db $::env(OUTPUT)
