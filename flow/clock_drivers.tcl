proc clock_drivers_over {limit} {
  set drivers [dict create]
  foreach pin [get_pins -hierarchical -filter "is_clock == 1"] {
    if {[get_property $pin direction] ne "input" || [get_property $pin slew_max] <= $limit} continue
    set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
    if {[llength $driver] == 1} {
      dict lappend drivers [get_full_name [get_cells -of_objects $driver]] [get_full_name $pin]
    }
  }
  return $drivers
}
