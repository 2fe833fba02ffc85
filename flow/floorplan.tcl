source flow/setup.tcl
set block [ord::get_db_block]

# NETLIST CLEAN-UP
# ABC's buffers go now, so that the cell count and the outline rest on logic alone. Repair puts
# back what placement needs.
remove_buffers
foreach tie {sg13g2_tielo/L_LO sg13g2_tiehi/L_HI} {
  set library [get_name [get_property [lindex [get_lib_cells [file dirname $tie]] 0] library]]
  repair_tie_fanout -separation 5 $library/$tie
}

# CELL AREA
# Scan replacement follows this stage, so each flop counts at the size of sg13g2_sdfrbp_1.
set scan_flop_area [[[ord::get_db] findMaster sg13g2_sdfrbp_1] getArea]
set cell_area 0
set scan_area 0
set macro_area 0
set flop_count 0
set logic_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / 1e6}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  if {[string match sg13g2_dfrbp* [$master getName]]} {
    incr flop_count
    set scan_area [expr {$scan_area + $scan_flop_area / 1e6 - $area}]
  } elseif {![string match sg13g2_tie* [$master getName]]} {
    incr logic_count
  }
}

# OUTLINE
# The outline is fixed since RTL freeze: the routed cells and macros of run 006 (3.298 mm2) at 56%
# utilization and 1.3:1, long side west to east. The synthesized area above only goes to the log.
set site_width 0.48
set row_height 3.78
set core_width [expr {5764 * $site_width}]
set core_height [expr {563 * $row_height}]
set margin_x [expr {21 * $site_width}]
set margin_y [expr {3 * $row_height}]
set core_x0 $margin_x
set core_y0 $margin_y
set core_x1 [expr {$core_x0 + $core_width}]
set core_y1 [expr {$core_y0 + $core_height}]
initialize_floorplan -site CoreSite \
  -die_area [list 0 0 [expr {$core_x1 + $margin_x}] [expr {$core_y1 + $margin_y}]] \
  -core_area [list $core_x0 $core_y0 $core_x1 $core_y1]
puts [format "FLOORPLAN logic cells %d, flops %d, cell area %.0f um2, after scan %.0f um2, macros %.0f um2" \
  $logic_count $flop_count $cell_area [expr {$cell_area + $scan_area}] $macro_area]
puts [format "FLOORPLAN core %.2f x %.2f um, %.3f mm2" $core_width $core_height [expr {$core_width * $core_height / 1e6}]]

# TRACKS
# Metal1 to Metal5 on the cell grid (0.48 across, 0.42 up); the thick metals as the platform.
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

# MACROS
# Every macro has its pins on its lower long edge: an upper macro stands R0 with its pins down,
# a lower one MX with its pins up, and a pair faces a channel of 24 rows (90.72 um) between 20 um
# halos. Channel edges lie on row boundaries, so the halos are exact.
set halo 20.0
set channel_rows 24
set channel_height [expr {$channel_rows * $row_height}]

proc macro_named {pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock] && [string match $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "macro pattern $pattern matches [llength $found] macros"
  }
  return [lindex $found 0]
}

proc row_below {y} {
  global core_y0 row_height
  return [expr {$core_y0 + $row_height * floor(($y - $core_y0) / $row_height + 1e-6)}]
}

proc place_at {pattern x y orientation} {
  set inst [macro_named $pattern]
  set x [expr {0.005 * round($x / 0.005)}]
  set y [expr {0.005 * round($y / 0.005)}]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
  return [expr {$y}]
}

# Places a facing pair whose upper macro's top is at most $top and returns the bottom of the lower macro.
proc place_pair {upper lower x top} {
  global halo channel_height
  set height [expr {[[[macro_named $upper] getMaster] getHeight] / 1000.0}]
  set channel_top [row_below [expr {$top - $height - $halo}]]
  set channel_bottom [expr {$channel_top - $channel_height}]
  place_at $upper $x [expr {$channel_top + $halo}] R0
  set lower_height [expr {[[[macro_named $lower] getMaster] getHeight] / 1000.0}]
  return [place_at $lower $x [expr {$channel_bottom - $halo - $lower_height}] MX]
}

set feature_width [expr {[[[macro_named *u_slice0.u_feat.u_mem] getMaster] getWidth] / 1000.0}]
set feature_height [expr {[[[macro_named *u_slice0.u_feat.u_mem] getMaster] getHeight] / 1000.0}]
set pair_height [expr {2 * $feature_height + 2 * $halo + $channel_height}]
set column_height [expr {4 * $pair_height + 3 * ($halo + $row_height)}]
set record_strip 60.0

# Feature column, east: four facing pairs, back-to-back pairs one halo apart
set feature_pairs {
  {*u_slice0.u_feat.u_mem *u_slice1.u_feat.u_mem}
  {*u_slice2.u_feat.u_mem *u_slice3.u_feat.u_mem}
  {*u_slice4.u_feat.u_mem *u_slice5.u_feat.u_mem}
  {*u_slice6.u_feat.u_mem *u_smooth.u_pix_delay.u_mem}
}
if {$core_height >= $column_height + 2 * $halo} {
  set column_layout upright
  set column_x [expr {$core_x1 - $record_strip - $feature_width}]
  set west_edge [expr {$column_x - $halo}]
  set top $core_y1
  foreach pair $feature_pairs {
    set top [expr {[place_pair [lindex $pair 0] [lindex $pair 1] $column_x $top] - $halo}]
  }
} else {
  # Too low for the column: the pairs turn R90 and stand side by side across the east half, each
  # channel running north to south, the left macro with its pins east and the right one west.
  set column_layout turned
  set pair_width [expr {2 * $feature_height + 2 * $halo + $channel_height}]
  set x [expr {$core_x1 - $record_strip - 4 * $pair_width - 3 * $halo}]
  set west_edge [expr {$x - $halo}]
  set y [expr {$core_y1 - $feature_width}]
  foreach pair $feature_pairs {
    place_at [lindex $pair 0] $x $y R90
    place_at [lindex $pair 1] [expr {$x + $feature_height + 2 * $halo + $channel_height}] $y R270
    set x [expr {$x + $pair_width + $halo}]
  }
}
puts "FLOORPLAN feature column $column_layout"

# Flat-field pair, north-west, beside the pixel pins. It stands one halo off the west edge, which
# leaves a 30 um corridor of Metal2 and Metal4 for the nets that run south past it (run 005).
set flat_field_bottom [place_pair *u_ff_coef0.u_mem *u_ff_coef1.u_mem [expr {$core_x0 + $halo}] $core_y1]

# Labeler tables and line buffer face the middle region: u_equiv_mem from above, u_label_mem and
# u_line_buf from below, over a southern strip for control, BIST and the clock root.
set south_strip 150.0
set label_width [expr {[[[macro_named *u_labeler.u_label_mem.u_mem] getMaster] getWidth] / 1000.0}]
set label_x [expr {$west_edge - $halo - $label_width}]
set equiv_height [expr {[[[macro_named *u_labeler.u_equiv_mem.u_mem] getMaster] getHeight] / 1000.0}]
place_at *u_labeler.u_equiv_mem.u_mem $label_x [expr {$flat_field_bottom - $halo - $equiv_height}] R0
set lower_row [expr {[row_below [expr {$core_y0 + $south_strip}]] - $halo}]
place_at *u_labeler.u_label_mem.u_mem $label_x $lower_row MX
place_at *u_smooth.u_line_buf.u_mem $core_x0 $lower_row MX

# ROWS
cut_rows -halo_width_x $halo -halo_width_y $halo

# PINS
# Pixels west within the flat-field channel, since the two macros reach the west edge and leave
# pins beside them no way in below Metal5 (run 004), records east at mid-height, everything else south with
# the clocks and resets in the middle.
set pixel_pins [get_ports {pix_tvalid pix_tready pix_tdata* pix_tlast}]
set record_pins [get_ports {rec_tvalid rec_tready rec_tdata* rec_tlast}]
set clock_pins [get_ports {core_clk ctl_clk_en core_rst_n ctl_rst_n}]
set control_pins [get_ports axil_*]
set test_pins [get_ports {scan_clk test_mode scan_en scan_in* scan_out*}]
set flat_field_channel [expr {$flat_field_bottom + [[[macro_named *u_ff_coef1.u_mem] getMaster] getHeight] / 1000.0 + $halo}]
set die_x1 [expr {$core_x1 + $margin_x}]
set middle_x [expr {$die_x1 / 2}]
set middle_y [expr {($core_y0 + $core_y1) / 2}]
set_io_pin_constraint -pin_names $pixel_pins -region left:[expr {$flat_field_channel + 1}]-[expr {$flat_field_channel + $channel_height - 1}]
set_io_pin_constraint -pin_names $record_pins -region right:[expr {$middle_y - 100}]-[expr {$middle_y + 100}]
set_io_pin_constraint -pin_names $clock_pins -region bottom:[expr {$middle_x - 30}]-[expr {$middle_x + 30}]
set_io_pin_constraint -pin_names $control_pins -region bottom:[expr {$core_x0 + 50}]-[expr {$middle_x - 50}]
set_io_pin_constraint -pin_names $test_pins -region bottom:[expr {$middle_x + 50}]-[expr {$middle_x + 250}]
place_pins -hor_layers Metal3 -ver_layers Metal2 -min_distance 1

write_db $::env(OUTPUT)
