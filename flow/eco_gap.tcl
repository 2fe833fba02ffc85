set ::clock_tree_built 1
source flow/setup.tcl
package require json
set block [ord::get_db_block]
set eco_build $::env(ECO_BUILD)
set prefix eco_gap

# NAMES
# Bus bits of the flattened netlist carry escaped brackets in the database.
proc escaped {name} {
  return [string map {[ \\[ ] \\]} $name]
}

proc register {name} {
  set inst [[ord::get_db_block] findInst [escaped $name]]
  if {$inst eq "NULL"} {
    error "ECO finds no register $name"
  }
  return $inst
}

proc pin_net {inst pin} {
  set net [[$inst findITerm $pin] getNet]
  if {$net eq "NULL"} {
    error "ECO finds [$inst getName]/$pin unconnected"
  }
  return $net
}

# RELEASE PARASITICS
# Timing before the change, on the release's own extraction. Nets that the ECO makes or changes
# take the placement estimate.
# The corners' copies are written beside the SPEF, so it is copied into the ECO's folder first.
file copy -force $::env(START_SPEF) $eco_build/start.spef
estimate_parasitics -placement
read_signoff_spef $eco_build/start.spef
set report [open $eco_build/reports/eco_before.txt w]
puts $report "worst setup [format %.3f [sta::worst_slack -max]] ns, worst hold [format %.3f [sta::worst_slack -min]] ns"
close $report

# INCREMENTAL GLOBAL ROUTE
# With the layer adjustments of the release's routing (flow/route.tcl). The router then routes
# the nets that the ECO makes or changes.
set_global_routing_layer_adjustment Metal2 0.5
set_global_routing_layer_adjustment Metal3 0.3
set_global_routing_layer_adjustment Metal4 0.1
set_global_routing_layer_adjustment Metal5 0.0
set_global_routing_layer_adjustment TopMetal1 0.15
global_route -start_incremental

# Pins of every release net, to find the nets that the ECO changes
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  return [lsort $pins]
}
set release_nets [dict create]
foreach net [$block getNets] {
  dict set release_nets [$net getName] [net_pins $net]
}

# TAPS ON THE RELEASE NETLIST
# Each input of the ECO logic is a net of the release, found from the register that drives or
# takes it. Each replaced next-state net stays as the input, and its register's D moves to the
# ECO's output.
set taps [dict create]
set replaced [dict create]
# engine[0] resets to 1 and sits in a flop that resets to 0, so the flop holds its inverse: Q_N
# carries the idle state itself.
set idle_register [register {u_regs.engine[0]$_DFF_PN1_}]
set idle_pin [$idle_register findITerm Q_N]
if {[$idle_pin getNet] eq "NULL"} {
  $idle_pin connect [odb::dbNet_create $block ${prefix}_engine_idle]
}
dict set taps engine_idle [$idle_pin getNet]
foreach {port name} {
  aw_full u_regs.aw_full$_DFF_PN0_
  w_full u_regs.w_full$_DFF_PN0_
  ar_full u_regs.ar_full$_DFF_PN0_
  axil_bvalid u_regs.axil_bvalid$_DFFE_PN0P_
  axil_rvalid u_regs.axil_rvalid$_DFFE_PN0P_
  core_req_q u_regs.core_req_q$_DFF_PN0_
  core_ack u_regs.core_ack$_DFF_PN0_
  core_req u_regs.core_req$_DFFE_PN0P_
  engine_write u_regs.engine_write$_DFFE_PN0P_
  coef_ack u_flat_field.coef_ack$_DFFE_PN0P_
  coef_release u_regs.engine[1]$_DFF_PN0_
  core_release u_regs.engine[2]$_DFF_PN0_
  core_wait u_regs.engine[4]$_DFF_PN0_
  coef_wait u_regs.engine[6]$_DFF_PN0_
} {
  dict set taps $port [pin_net [register $name] Q]
}
for {set bit 0} {$bit < 16} {incr bit} {
  dict set taps "write_addr\[$bit\]" [pin_net [register "u_regs.write_addr\[$bit\]\$_DFFE_PN0P_"] Q]
  dict set taps "read_addr\[$bit\]" [pin_net [register "u_regs.read_addr\[$bit\]\$_DFFE_PN0P_"] Q]
  dict set replaced "rdata_next\[$bit\]" [list rdata_next_eco\[$bit\] [register "u_regs.axil_rdata\[$bit\]\$_DFFE_PN0P_"]]
}
for {set bit 0} {$bit < 3} {incr bit} {
  dict set taps "core_cmd\[$bit\]" [pin_net [register "u_regs.core_cmd\[$bit\]\$_DFFE_PN0P_"] Q]
  dict set taps "line_state\[$bit\]" [pin_net [register "u_pixel_in.state\[$bit\]\$_DFFE_PN0P_"] Q]
  dict set replaced "core_cmd_next\[$bit\]" [list core_cmd_next_eco\[$bit\] [register "u_regs.core_cmd\[$bit\]\$_DFFE_PN0P_"]]
}
# The engine is one-hot as synthesis recoded it (FSM encoding in the synthesis log of release 1.1):
# bit 1 is COEF_RELEASE, 2 CORE_RELEASE, 4 CORE_WAIT, 5 WRITE_RESPONSE and 6 COEF_WAIT.
foreach {port name} {
  core_wait_next u_regs.engine[4]$_DFF_PN0_
  write_response_next u_regs.engine[5]$_DFF_PN0_
  core_req_next u_regs.core_req$_DFFE_PN0P_
  bresp_error_next u_regs.axil_bresp[1]$_DFFE_PN0P_
  rresp_error_next u_regs.axil_rresp[1]$_DFFE_PN0P_
} {
  dict set replaced $port [list ${port}_eco [register $name]]
}
dict for {port entry} $replaced {
  dict set taps $port [pin_net [lindex $entry 1] D]
}

# pix_tvalid reaches the pixel input through the port's buffer, whose output is tapped.
set pix_tvalid [[$block findBTerm pix_tvalid] getNet]
set port_loads [$pix_tvalid getITerms]
if {[llength $port_loads] == 1 && [string match sg13g2_buf_* [[[[lindex $port_loads 0] getInst] getMaster] getName]]} {
  set pix_tvalid [pin_net [[lindex $port_loads 0] getInst] X]
}
dict set taps pix_tvalid $pix_tvalid

# The release's command decodes take core_req_q through every load but the core_ack register.
set core_ack [register {u_regs.core_ack$_DFF_PN0_}]
set decode_pins {}
foreach iterm [[dict get $taps core_req_q] getITerms] {
  if {[$iterm isInputSignal] && [$iterm getInst] ne $core_ack} {
    lappend decode_pins $iterm
  }
}
if {![llength $decode_pins]} {
  error "ECO finds no decode behind core_req_q"
}
puts "ECO: [llength $decode_pins] decode pins behind core_req_q"

# NEW REGISTERS
# Named as synthesis of the patched RTL names them, so that equivalence pairs them by name. Each
# group joins the clock, reset and scan enable of a register beside which it is placed.
set register_names [dict create core_cmd_gap {u_regs.core_cmd_gap$_DFFE_PN0P_} err_gap {err_gap$_DFF_PN0_} \
  gap_seen {u_pixel_in.gap_seen$_DFF_PN0_}]
for {set bit 0} {$bit < 16} {incr bit} {
  dict set register_names "gap_count\[$bit\]" "u_regs.gap_count\[$bit\]\$_DFFE_PN0P_"
}
set register_groups [dict create core_cmd_gap {u_regs.core_cmd[2]$_DFFE_PN0P_} err_gap {u_pixel_in.state[0]$_DFFE_PN0P_} \
  gap_seen {u_pixel_in.state[0]$_DFFE_PN0P_}]
for {set bit 0} {$bit < 16} {incr bit} {
  dict set register_groups "gap_count\[$bit\]" {u_regs.count[95]$_DFFE_PN0P_}
}

# LOGIC
# The ECO's logic as flow/eco_gap_synth.tcl mapped it: each cell becomes an instance, each inner
# bit a net, and each port bit the tap or replaced pin above.
set file [open $eco_build/eco_logic.json]
set module [dict get [json::json2dict [read $file]] modules evp_gap_eco]
close $file

# Loads that each bit of the logic drives
set sinks [dict create]
dict for {name cell} [dict get $module cells] {
  dict for {pin bits} [dict get $cell connections] {
    if {[dict get $cell port_directions $pin] eq "input"} {
      dict incr sinks [lindex $bits 0]
    }
  }
}

# A tapped net that would pass 8 loads takes one buffer of the ECO's instead, which drives the
# logic's loads on a net of its own.
set tap_buffers {}
proc tap_net {net bit} {
  global block prefix sinks tap_buffers
  set loads [expr {[llength [$net getITerms]] - 1}]
  if {$loads + [dict get $sinks $bit] <= 8} {
    return $net
  }
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_2] ${prefix}_tap_[llength $tap_buffers]]
  set branch [odb::dbNet_create $block ${prefix}_tap_[llength $tap_buffers]_net]
  # A net that is already full gives the buffer its scan link, which has time to spare.
  if {$loads >= 8} {
    set moved 0
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "SCD"} {
        $iterm disconnect
        $iterm connect $branch
        set moved 1
        break
      }
    }
    if {!$moved} {
      error "ECO finds [$net getName] full and without a scan link to move"
    }
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $branch
  lappend tap_buffers $buffer
  return $branch
}

set bit_nets [dict create]
set output_bits [dict create]
dict for {port info} [dict get $module ports] {
  set bits [dict get $info bits]
  set width [llength $bits]
  for {set index 0} {$index < $width} {incr index} {
    set name [expr {$width > 1 ? "$port\[$index\]" : $port}]
    set bit [lindex $bits $index]
    if {[dict get $info direction] eq "input"} {
      if {$port in {ctl_clk core_clk ctl_rst_n core_rst_n}} continue
      if {![dict exists $taps $name]} {
        error "ECO has no tap for $name"
      }
      dict set bit_nets $bit [tap_net [dict get $taps $name] $bit]
    } else {
      dict set output_bits $bit $name
    }
  }
}

# Names of the new nets: register outputs as synthesis of the patched RTL names them, others by
# the logic's own bit number.
set net_names [dict create]
dict for {name info} [dict get $module netnames] {
  set bits [dict get $info bits]
  set width [llength $bits]
  for {set index 0} {$index < $width} {incr index} {
    set bit_name [expr {$width > 1 ? "$name\[$index\]" : $name}]
    if {[dict exists $register_names $bit_name]} {
      regsub {\$_DFF.*$} [dict get $register_names $bit_name] {} net_name
      dict set net_names [lindex $bits $index] $net_name
    }
  }
}

proc bit_net {bit} {
  global bit_nets net_names block prefix
  if {![string is integer $bit]} {
    error "ECO logic has a constant bit $bit"
  }
  if {![dict exists $bit_nets $bit]} {
    set name [expr {[dict exists $net_names $bit] ? [dict get $net_names $bit] : "${prefix}_net_$bit"}]
    dict set bit_nets $bit [odb::dbNet_create $block [escaped $name]]
  }
  return [dict get $bit_nets $bit]
}

set scan_master [[ord::get_db] findMaster sg13g2_sdfrbp_1]
set new_cells {}
set new_registers [dict create]
set count 0
dict for {name cell} [dict get $module cells] {
  set type [dict get $cell type]
  set connections [dict get $cell connections]
  if {[string match sg13g2_dfrbp* $type]} {
    set q_bit [lindex [dict get $connections Q] 0]
    set bit_name ""
    dict for {net_name info} [dict get $module netnames] {
      set bits [dict get $info bits]
      set index [lsearch -exact $bits $q_bit]
      if {$index >= 0 && [dict exists $register_names [expr {[llength $bits] > 1 ? "$net_name\[$index\]" : $net_name}]]} {
        set bit_name [expr {[llength $bits] > 1 ? "$net_name\[$index\]" : $net_name}]
      }
    }
    if {$bit_name eq ""} {
      error "ECO register $name drives no named bit"
    }
    set inst [odb::dbInst_create $block $scan_master [escaped [dict get $register_names $bit_name]]]
    dict set new_registers $bit_name $inst
    foreach pin {D Q} {
      [$inst findITerm $pin] connect [bit_net [lindex [dict get $connections $pin] 0]]
    }
  } else {
    set master [[ord::get_db] findMaster $type]
    if {$master eq "NULL"} {
      error "ECO logic has an unknown cell $type"
    }
    set inst [odb::dbInst_create $block $master "${prefix}_[incr count]"]
    dict for {pin bits} $connections {
      [$inst findITerm $pin] connect [bit_net [lindex $bits 0]]
    }
  }
  lappend new_cells $inst
}
set new_cells [concat $new_cells $tap_buffers]
puts "ECO: [llength $new_cells] cells, [dict size $new_registers] of them registers, [llength $tap_buffers] tap buffers"

# Outputs of the logic take over the replaced D pins and the decode pins.
dict for {bit name} $output_bits {
  set net [bit_net $bit]
  if {$name eq "core_req_q_eco"} {
    set pins $decode_pins
  } else {
    set found 0
    dict for {port entry} $replaced {
      if {[lindex $entry 0] eq $name} {
        set pins [list [[lindex $entry 1] findITerm D]]
        set found 1
      }
    }
    if {!$found} {
      error "ECO output $name has no pin"
    }
  }
  foreach iterm $pins {
    $iterm disconnect
    $iterm connect $net
  }
}

# CLOCK, RESET AND SCAN ENABLE OF THE NEW REGISTERS
# Liberty allows 8 loads a pin, clock nets included, and the release's leaf, reset and scan-enable
# nets are mostly full. A group that does not fit on its neighbour's net gets a copy of a buffer of
# that net's tree, fed from that buffer's own input: one level up for the clock, so the new
# registers keep the depth of their neighbours, and up to the first net with room for the reset
# and scan-enable trees, whose timing has slack to spare.
proc branch_net {net loads name levels} {
  global block new_cells
  if {[llength [$net getITerms]] - 1 + $loads <= 8} {
    return $net
  }
  for {set level 0} {$level < $levels} {incr level} {
    set driver [[$net getFirstOutput] getInst]
    if {![string match sg13g2_buf_* [[$driver getMaster] getName]]} break
    set input [pin_net $driver A]
    if {[llength [$input getITerms]] - 1 < 8} {
      set buffer [odb::dbInst_create $block [$driver getMaster] $name]
      [$buffer findITerm A] connect $input
      set branch [odb::dbNet_create $block ${name}_net]
      [$buffer findITerm X] connect $branch
      lappend new_cells $buffer
      lappend ::branch_buffers $buffer
      return $branch
    }
    set net $input
  }
  error "ECO finds no room for $name"
}

set branch_buffers {}
set groups [dict create]
dict for {bit_name group} $register_groups {
  dict lappend groups $group [dict get $new_registers $bit_name]
}
set group_index 0
# A branch takes at most 8 registers, so the 16 counter bits get two of each.
dict for {neighbour members} $groups {
  set reference [register $neighbour]
  incr group_index
  for {set first 0} {$first < [llength $members]} {incr first 8} {
    set part [lrange $members $first [expr {$first + 7}]]
    set size [llength $part]
    set name ${group_index}_[expr {$first / 8}]
    set clock [branch_net [pin_net $reference CLK] $size ${prefix}_clock_$name 1]
    set reset [branch_net [pin_net $reference RESET_B] $size ${prefix}_reset_$name 8]
    set enable [branch_net [pin_net $reference SCE] $size ${prefix}_scan_enable_$name 8]
    foreach inst $part {
      [$inst findITerm CLK] connect $clock
      [$inst findITerm RESET_B] connect $reset
      [$inst findITerm SCE] connect $enable
    }
  }
  dict set groups $neighbour [list $reference $members]
}


# SCAN CHAINS
# Each group goes into the chain of its neighbour register, right after it, and the chain
# report follows.
proc scan_successor {net depth} {
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "SCD"} {
      return $iterm
    }
  }
  if {$depth > 0} {
    foreach iterm [$net getITerms] {
      set master [[$iterm getInst] getMaster]
      if {[$iterm isInputSignal] && ([string match sg13g2_buf_* [$master getName]] || [string match sg13g2_dlygate* [$master getName]])} {
        set found [scan_successor [pin_net [$iterm getInst] X] [expr {$depth - 1}]]
        if {$found ne ""} {
          return $found
        }
      }
    }
  }
  return ""
}

set file [open $::env(START_CHAINS)]
set chain_lines [split [string trimright [read $file]] "\n"]
close $file
dict for {neighbour entry} $groups {
  lassign $entry reference members
  set successor [scan_successor [pin_net $reference Q] 3]
  if {$successor eq ""} {
    error "ECO finds no scan successor of [$reference getName]"
  }
  set previous [$successor getNet]
  $successor disconnect
  set names {}
  foreach inst $members {
    [$inst findITerm SCD] connect $previous
    set previous [pin_net $inst Q]
    lappend names "  [$inst getName]"
  }
  $successor connect $previous
  set index [lsearch -exact $chain_lines "  [$reference getName]"]
  if {$index < 0} {
    error "ECO finds [$reference getName] in no chain"
  }
  set chain_lines [linsert $chain_lines [expr {$index + 1}] {*}$names]
  puts "ECO: [llength $members] registers stitched after [$reference getName]"
}
set file [open $eco_build/reports/scan_chains.txt w]
set header -1
set length 0
foreach line $chain_lines {
  if {[string match "chain *" $line]} {
    if {$header >= 0} {
      lset chain_lines $header [regsub {\d+$} [lindex $chain_lines $header] $length]
    }
    set header [lsearch -exact $chain_lines $line]
    set length 0
  } else {
    incr length
  }
}
lset chain_lines $header [regsub {\d+$} [lindex $chain_lines $header] $length]
puts $file [join $chain_lines "\n"]
close $file

# The changed netlist alone, for equivalence ahead of the layout work
if {[info exists ::env(ECO_STOP)] && $::env(ECO_STOP) eq "netlist"} {
  write_db $::env(OUTPUT)
  exit
}

# PLACEMENT
# Each new cell goes to the mean of the cells it connects to, the release's where placed and the
# new ones as they settle. Clock, reset and scan-enable nets are left out of the mean.
set placed [dict create]
set new_set [dict create]
foreach inst $new_cells {
  dict set new_set $inst 1
}
set logic_cells [lmap inst $new_cells {expr {$inst in $branch_buffers ? [continue] : $inst}}]
proc neighbours {inst} {
  set found {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK RESET} || [llength [$net getITerms]] > 20} continue
    if {[[$iterm getMTerm] getName] in {CLK RESET_B SCE SCD}} continue
    foreach other [$net getITerms] {
      if {[$other getInst] ne $inst} {
        lappend found [$other getInst]
      }
    }
  }
  return $found
}
foreach inst $logic_cells {
  set x 0.0
  set y 0.0
  set count 0
  foreach other [neighbours $inst] {
    if {![dict exists $new_set $other]} {
      lassign [$other getLocation] ox oy
      set x [expr {$x + $ox}]
      set y [expr {$y + $oy}]
      incr count
    }
  }
  dict set placed $inst [expr {$count ? [list [expr {$x / $count}] [expr {$y / $count}]] : ""}]
}
set known [dict filter $placed script {inst location} {expr {$location ne ""}}]
set mean_x 0.0
set mean_y 0.0
dict for {inst location} $known {
  set mean_x [expr {$mean_x + [lindex $location 0] / [dict size $known]}]
  set mean_y [expr {$mean_y + [lindex $location 1] / [dict size $known]}]
}
dict for {inst location} $placed {
  if {$location eq ""} {
    dict set placed $inst [list $mean_x $mean_y]
  }
}
for {set step 0} {$step < 20} {incr step} {
  foreach inst $logic_cells {
    set x 0.0
    set y 0.0
    set count 0
    foreach other [neighbours $inst] {
      if {[dict exists $placed $other]} {
        lassign [dict get $placed $other] ox oy
      } else {
        lassign [$other getLocation] ox oy
      }
      set x [expr {$x + $ox}]
      set y [expr {$y + $oy}]
      incr count
    }
    if {$count} {
      dict set placed $inst [list [expr {$x / $count}] [expr {$y / $count}]]
    }
  }
}

# Branch buffers sit among the registers that they drive.
foreach inst $branch_buffers {
  set loads [[pin_net $inst X] getITerms]
  set x 0.0
  set y 0.0
  foreach iterm $loads {
    if {[$iterm getInst] eq $inst} continue
    lassign [dict get $placed [$iterm getInst]] ox oy
    set x [expr {$x + $ox / ([llength $loads] - 1)}]
    set y [expr {$y + $oy / ([llength $loads] - 1)}]
  }
  dict set placed $inst [list $x $y]
}
foreach inst $new_cells {
  lassign [dict get $placed $inst] x y
  $inst setLocation [expr {round($x)}] [expr {round($y)}]
  $inst setPlacementStatus PLACED
}

# LEGALIZATION
# Filler cells give way in a window around each new cell, and the new cells are legalized into
# those sites with every release cell fixed. Filler goes back into what is left.
set window_x 25000
set window_y 12000
proc open_windows {cells} {
  global block window_x window_y
  set boxes {}
  foreach inst $cells {
    lassign [$inst getLocation] x y
    lappend boxes [list [expr {$x - $window_x}] [expr {$y - $window_y}] [expr {$x + $window_x}] [expr {$y + $window_y}]]
  }
  set removed 0
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isFiller]} continue
    set box [$inst getBBox]
    foreach window $boxes {
      lassign $window x0 y0 x1 y1
      if {[$box xMax] > $x0 && [$box xMin] < $x1 && [$box yMax] > $y0 && [$box yMin] < $y1} {
        odb::dbInst_destroy $inst
        incr removed
        break
      }
    }
  }
  return $removed
}

proc legalize {cells} {
  global block
  puts "ECO: [open_windows $cells] filler cells removed"
  set movable [dict create]
  foreach inst $cells {
    dict set movable $inst 1
  }
  set status [dict create]
  foreach inst [$block getInsts] {
    if {[dict exists $movable $inst]} continue
    dict set status $inst [$inst getPlacementStatus]
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus FIRM
    }
  }
  detailed_placement
  dict for {inst value} $status {
    $inst setPlacementStatus $value
  }
}

set release_cells [dict create]
foreach inst [$block getInsts] {
  if {![dict exists $new_set $inst]} {
    dict set release_cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
  }
}
legalize $new_cells

# REPAIR OF WHAT THE ECO TOUCHED
# Every release cell and net is kept, so repair sizes and buffers only the ECO's own cells and
# nets: slews and loads, setup by sizing, then hold with a setup margin.
foreach inst [$block getInsts] {
  if {![dict exists $new_set $inst] && ![[$inst getMaster] isFiller]} {
    $inst setDoNotTouch 1
  }
}
foreach net [$block getNets] {
  if {[dict exists $release_nets [$net getName]] && [$net getSigType] ni {POWER GROUND}} {
    $net setDoNotTouch 1
  }
}
estimate_parasitics -placement
read_signoff_spef $eco_build/start.spef
repair_design
repair_timing -setup -sequence sizeup,swap -setup_margin 0.1
repair_timing -hold -hold_margin 0.05 -setup_margin 0.05
set repaired {}
foreach inst [$block getInsts] {
  if {![dict exists $release_cells [$inst getName]] && ![dict exists $new_set $inst] && ![[$inst getMaster] isFiller]} {
    lappend repaired $inst
  }
}
puts "ECO: repair added [llength $repaired] cells"
set all_new [concat $new_cells $repaired]
legalize $all_new
foreach inst [$block getInsts] {
  $inst setDoNotTouch 0
}
foreach net [$block getNets] {
  $net setDoNotTouch 0
}
filler_placement -prefix ECO_FILLER_ {sg13g2_fill_2 sg13g2_fill_1}
check_placement -verbose

# Nothing of the release moved or changed size.
set changed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $release_cells $name] && [dict get $release_cells $name] ne [list [[$inst getMaster] getName] [$inst getLocation]]} {
    puts "ECO changed release cell $name"
    incr changed
  }
}
if {$changed} {
  error "ECO moved or resized $changed release cells"
}

# ROUTING
# The detailed router, in a session that did not route the design, routes every net that has a
# route guide, so only the ECO's nets keep theirs: the new nets and the release nets whose pins
# changed, which lose their wires and are routed again. Release wires on Metal1 and Metal2 over a
# new cell block its pin access, and the router cannot move a net without a guide (the first
# trial ended with 413 Metal2 shorts there), so those nets also lose their wires and are routed
# again in their own guides. The release's other wires stay as they are.
global_route -end_incremental -congestion_report_file $eco_build/reports/congestion_eco.rpt
set file [open $eco_build/eco_cell_boxes.txt w]
foreach inst [$block getInsts] {
  if {[dict exists $release_cells [$inst getName]] || [[$inst getMaster] isFiller]} continue
  set box [$inst getBBox]
  puts $file "[expr {[$box xMin] - 300}] [expr {[$box yMin] - 300}] [expr {[$box xMax] + 300}] [expr {[$box yMax] + 300}]"
}
close $file
write_def $eco_build/eco_placed.def
exec python3 scripts/eco_wires_over.py $eco_build/eco_placed.def $eco_build/eco_cell_boxes.txt \
  $eco_build/eco_wires_over.txt >@ stdout
set file [open $eco_build/eco_wires_over.txt]
set over [dict create]
foreach name [split [string trim [read $file]] "\n"] {
  dict set over $name 1
}
close $file
file delete $eco_build/eco_placed.def

set rerouted {}
set added 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set name [$net getName]
  if {![dict exists $release_nets $name]} {
    incr added
  } elseif {[dict get $release_nets $name] ne [net_pins $net] || [dict exists $over $name]} {
    lappend rerouted $name
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  } else {
    $net clearGuides
  }
}
puts "ECO routes $added new nets and [llength $rerouted] release nets, [dict size $over] of them under new cells"
set report [open $eco_build/reports/eco_rerouted_nets.txt w]
puts $report [join $rerouted "\n"]
close $report

# A session that did not route the design reports about 1,670 Metal1 and Metal2 spacing markers on
# release 1.1's untouched wires, which no iteration changes (1,668 and 1,667 in the first two
# iterations with one net to route), while sign-off's own router check of the release finds none.
# Each iteration takes about 6 minutes over the whole die, so the router stops after 8, and the
# markers that remain are judged against the release's in the DRC report.
detailed_route -output_drc $eco_build/reports/eco_drc.rpt -droute_end_iter 8 -verbose 1

# Markers on the ECO's nets, against those on release nets that it left alone
proc eco_markers {report_file} {
  global release_nets rerouted
  set touched [dict create]
  foreach name $rerouted {
    dict set touched $name 1
  }
  set file [open $report_file]
  set own 0
  set other 0
  foreach line [split [read $file] "\n"] {
    if {![regexp {^\s*srcs:(.*)$} $line -> sources]} continue
    # Names keep their escaped brackets, so the line is split on blanks, not read as a list.
    set mine 0
    foreach source [regexp -all -inline {\S+} $sources] {
      if {![regsub {^net:} $source {} name]} continue
      if {![dict exists $release_nets $name] || [dict exists $touched $name]} {
        set mine 1
      }
    }
    if {$mine} {
      incr own
    } else {
      incr other
    }
  }
  close $file
  puts "ECO router markers: $own on the ECO's nets, $other on release nets that it left alone"
  return $own
}
eco_markers $eco_build/reports/eco_drc.rpt

# The routed ECO before antenna repair, for diagnosis
write_db $eco_build/eco_routed.odb

# ANTENNAS
# Diodes at the violating pins, legalized by the repair itself with the filler taken out first
# (with the filler in place it found no site for either diode of a trial). Jumpers alone left both
# violating nets of a trial as they were.
for {set round 0} {$round < 2} {incr round} {
  if {![check_antennas]} break
  remove_fillers
  repair_antennas sg13g2_antennanp -iterations 1
  check_placement -verbose
  filler_placement -prefix ECO_FILLER_${round}_ {sg13g2_fill_2 sg13g2_fill_1}
  detailed_route -output_drc $eco_build/reports/eco_drc.rpt -droute_end_iter 3 -verbose 1
}
check_antennas -report_file $eco_build/reports/eco_antennas.txt
eco_markers $eco_build/reports/eco_drc.rpt

# RELEASE WIRES
# A session that did not route the design reads the release's clock wires without their TAPER
# segments, which is where its 1,660 spacing markers lie, and writes 941 of them back wider at
# their pins. A net with a non-default rule whose path the router left as it was takes its wire
# back from the start database, which holds the same vias and pins. Every other release net keeps
# the router's wire: taking back nets that the router had moved out of the way put them over new
# routes in run 023.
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
odb::read_db $start_db $::env(INPUT)
set start_block [[$start_db getChip] getBlock]
set routed_again [dict create]
foreach name $rerouted {
  dict set routed_again $name 1
}
set restored 0
set moved {}
foreach net [$block getNets] {
  set name [$net getName]
  if {![dict exists $release_nets $name] || [dict exists $routed_again $name] || [$net getSigType] in {POWER GROUND}} continue
  set source [[$start_block findNet $name] getWire]
  set wire [$net getWire]
  if {$source eq "NULL" || $wire eq "NULL"} continue
  if {[wire_path $source] ne [wire_path $wire]} {
    lappend moved $name
    continue
  }
  if {[$net getNonDefaultRule] eq "NULL"} continue
  odb::dbWire_destroy $wire
  [odb::dbWire_create $net] append $source
  incr restored
}
odb::dbDatabase_destroy $start_db
puts "ECO: $restored release wires with a non-default rule taken back from the start database"
puts "ECO: [llength $moved] release nets moved by the router keep its wires: [lrange $moved 0 19]"
set report [open $eco_build/reports/eco_moved_nets.txt w]
puts $report [join $moved "\n"]
close $report

# Nothing of the release moved or changed size, diodes included.
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $release_cells $name] && [dict get $release_cells $name] ne [list [[$inst getMaster] getName] [$inst getLocation]]} {
    error "ECO moved or resized release cell $name"
  }
}

# CHANGE REPORT
set report [open $eco_build/reports/eco_cells.txt w]
foreach inst [$block getInsts] {
  if {![dict exists $release_cells [$inst getName]] && ![[$inst getMaster] isFiller]} {
    lassign [$inst getLocation] x y
    puts $report [format "%s %s %.2f %.2f" [$inst getName] [[$inst getMaster] getName] [expr {$x / 1000.0}] [expr {$y / 1000.0}]]
  }
}
close $report

write_db $::env(OUTPUT)
