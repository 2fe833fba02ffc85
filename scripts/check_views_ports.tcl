# PORT SLACKS
# One line a port and check: the worst slack of the paths that start at an input or end at an
# output, or "none" where no constrained path does. The slack at the port's own pin is that worst
# slack, and it needs no path search of its own. An input that reaches no endpoint (a bit that the
# block does not read) still gets a number there, which means nothing.
proc write_port_slacks {file_name} {
  set out [open $file_name w]
  foreach {direction ports} [list input [all_inputs] output [all_outputs]] {
    foreach port [lsort [lmap object $ports { get_full_name $object }]] {
      set object [get_ports $port]
      if {[get_property $object direction] ne $direction || [sta::is_clock_src [sta::get_port_pin_error port $object]]} continue
      set reached [expr {$direction eq "output" || [llength [get_fanout -from $object -endpoints_only -flat]] > 0}]
      foreach {check side} {setup max hold min} {
        set slack [get_property $object slack_$side]
        if {!$reached || ![string is double -strict $slack] || abs($slack) > 1e6} {
          set slack none
        }
        puts $out "slack $port $direction $check $slack"
      }
    }
  }
  close $out
}
