# Floorplan

source $::env(PROJECT_DIR)/flow/scripts/flow_utils.tcl

# Read the synthesized netlist
read_libraries
read_verilog $results/1_2_yosys.v
link_design $design
read_constraints $::env(PROJECT_DIR)/constraints/cabourg_cre_flow.sdc
check_constrained

# Summarize the netlist
set cell_count 0
set cell_area 0.0
set flop_count 0
set flop_area 0.0
set slvt_count 0
set macro_area 0.0
foreach inst [[block] getInsts] {
  set master [$inst getMaster]
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  incr cell_count
  set cell_area [expr {$cell_area + $area}]
  if {[regexp {^(DFF|SDF)} [$master getName]]} {
    incr flop_count
    set flop_area [expr {$flop_area + $area}]
  }
  if {[string match *_SL [$master getName]]} {
    incr slvt_count
  }
}
set summary [open $reports/2_1_synth_summary.txt w]
foreach {label value} [list \
    "standard cells" $cell_count \
    "standard cell area (um2)" [format %.1f $cell_area] \
    "flops" $flop_count \
    "flop area (um2)" [format %.1f $flop_area] \
    "SLVT cells" $slvt_count \
    "SLVT share (%)" [format %.1f [expr {100.0 * $slvt_count / $cell_count}]] \
    "macro area (um2)" [format %.1f $macro_area]] {
  puts $summary [format "%-26s %s" $label $value]
  puts [format "%-26s %s" $label $value]
}
close $summary

# Size the outline
# The core holds the cell area expected after routing, the spare cells' share of it and the macros
# at the target utilization.
# The die keeps its west and east edges exactly OUTLINE_ASPECT times its north and south edges.
set growth $::env(CELL_AREA_GROWTH)
set aspect $::env(OUTLINE_ASPECT)
set margin $::env(CORE_MARGIN)
set spare_area [expr {$::env(SPARE_AREA_SHARE) / 100.0 * $growth * $cell_area}]
set core_target [expr {($growth * $cell_area + $spare_area + $macro_area) / ($::env(CORE_UTILIZATION) / 100.0)}]
set b [expr {2.0 * $margin * (1.0 + $aspect)}]
set c [expr {4.0 * $margin * $margin - $core_target}]
set die_width [expr {($b + sqrt($b * $b - 4.0 * $aspect * $c)) / (2.0 * $aspect)}]
set die_width [expr {ceil($die_width / 0.27) * 0.27}]
set die_height [expr {$aspect * $die_width}]
puts [format "Spare reserve %.1f um2, core target %.1f um2, die %.3f x %.3f um" $spare_area $core_target \
  $die_width $die_height]

initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$die_width - $margin}] [expr {$die_height - $margin}]]
source $::env(MAKE_TRACKS)

# Set the routing layers
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set technology [ord::get_db_tech]
[block] setMinRoutingLayer [[$technology findLayer $::env(MIN_ROUTING_LAYER)] getRoutingLevel]
[block] setMaxRoutingLayer [[$technology findLayer $::env(MAX_ROUTING_LAYER)] getRoutingLevel]

# Find the macros
# Look the SRAMs up by master, so the placement follows the netlist rather than a list of names.
set node_rams [masters_named fakeregfile_64x64]
set luma_rams [masters_named fakeram7_256x32]
set depth_rams [masters_named fakeregfile_128x64]
if {[llength $node_rams] != 3 || [llength $luma_rams] != 2 || [llength $depth_rams] != 1} {
  error "expected three fakeregfile_64x64, two fakeram7_256x32 and one fakeregfile_128x64"
}
foreach inst $node_rams {
  lappend node_owners [lindex [split [$inst getName] .] 0]
}
if {[llength [lsort -unique $node_owners]] != 1} {
  error "the 64x64 SRAMs do not share one node buffer: [lsort -unique $node_owners]"
}
puts "Node buffer [lindex $node_owners 0]: [llength $node_rams] SRAMs"

# Place the two macro columns
# Column A (node buffer) stands at the west edge of the core, mirrored so that its pins face east.
# Column B (luma banks, then the depth line to the north) faces west across the logic channel.
set core [[block] getCoreArea]
set core_left [microns [$core xMin]]
set core_bottom [microns [$core yMin]]
set core_right [microns [$core xMax]]
set core_top [microns [$core yMax]]
set halo $::env(MACRO_HALO)

proc snap {value step} {
  return [expr {round($value / $step) * $step}]
}

proc snap_up {value step} {
  return [expr {ceil($value / $step - 1e-9) * $step}]
}

# Stack a column, centred in the core
# The macros are two halos apart where the core is tall enough and close up, down to abutment, where
# it is not. Origins sit on the M4 pin tracks (0.048 um) in y, and on the site and M5 pitch
# (0.432 um) in x.
proc place_column {insts x orientation} {
  global core_bottom core_top halo
  set total 0.0
  foreach inst $insts {
    set total [expr {$total + [microns [[$inst getMaster] getHeight]]}]
  }
  set count [llength $insts]
  set free [expr {$core_top - $core_bottom - $total}]
  if {$free < 0} {
    error [format "a column of %d macros needs %.1f um, the core is %.1f um tall" $count $total \
      [expr {$core_top - $core_bottom}]]
  }
  set gap [expr {min(2.0 * $halo, max(0.0, ($free - 2.0 * $halo) / ($count - 1)))}]
  set gap [expr {floor($gap / 0.048) * 0.048}]
  set offsets {}
  set y 0.0
  foreach inst $insts {
    lappend offsets $y
    set y [snap_up [expr {$y + [microns [[$inst getMaster] getHeight]] + $gap}] 0.048]
  }
  set height [expr {[lindex $offsets end] + [microns [[[lindex $insts end] getMaster] getHeight]]}]
  set bottom [expr {max($core_bottom, floor(($core_bottom + $core_top - $height) / 2.0 / 0.048) * 0.048)}]
  puts [format "Column of %d macros: %.2f um tall, %.3f um apart" $count $height $gap]
  foreach inst $insts offset $offsets {
    place_macro -macro_name [$inst getName] -location [list $x [expr {$bottom + $offset}]] \
      -orientation $orientation -exact
    $inst setPlacementStatus FIRM
  }
}

set column_a_x [snap_up $core_left 0.432]
place_column $node_rams $column_a_x MY

set macro_width [microns [[[lindex $node_rams 0] getMaster] getWidth]]
set column_b_x [snap_up [expr {$column_a_x + $macro_width + 2.0 * $halo + $::env(MACRO_CHANNEL)}] 0.432]
set column_b [concat $luma_rams $depth_rams]
place_column $column_b $column_b_x R0

# Check the macro placement
set placed {}
foreach inst [concat $node_rams $column_b] {
  set box [$inst getBBox]
  set name [$inst getName]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
      [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    error "macro $name lies outside the core"
  }
  if {[$box yMin] % [dbu 0.048] != 0 || [$box xMin] % [dbu 0.054] != 0} {
    error "macro $name is off the pin track or site grid"
  }
  foreach other $placed {
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
        [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      error "macros $name and [$other getName] overlap"
    }
  }
  lappend placed $inst
  puts [format "Placed %-48s %-4s at (%.3f, %.3f)" $name [$inst getOrient] \
    [microns [$box xMin]] [microns [$box yMin]]]
}

# Keep standard cells out of the macros and their halos
foreach inst $placed {
  set box [$inst getBBox]
  set halo_dbu [dbu $halo]
  odb::dbBox_create $inst $halo_dbu $halo_dbu $halo_dbu $halo_dbu
  odb::dbBlockage_create [block] [expr {[$box xMin] - $halo_dbu}] [expr {[$box yMin] - $halo_dbu}] \
    [expr {[$box xMax] + $halo_dbu}] [expr {[$box yMax] + $halo_dbu}]
}

# Insert tap and end cells, cutting the rows under the macros and halos
set ::env(MACRO_ROWS_HALO_X) $halo
set ::env(MACRO_ROWS_HALO_Y) $halo
source $::env(PLATFORM_DIR)/openRoad/tapcell.tcl

# Thin out the cells at the read ports of the node buffer
# The 64 read-data pins of each 64x64 register file lie within 6.1 um of its east face, and their
# nets fan out to the context and parameter units. Filled to the placement density, the strip beside
# them left 38 gcells above 90% of the tracks at global route, so it is held to half that density.
set read_keepout_depth 6.0
set read_keepout_density 30
foreach inst $node_rams {
  set read_low {}
  set read_high {}
  foreach iterm [$inst getITerms] {
    if {[string match rdata_out* [[$iterm getMTerm] getName]]} {
      set box [$iterm getBBox]
      lappend read_low [$box yMin]
      lappend read_high [$box yMax]
    }
  }
  set face [expr {[microns [[$inst getBBox] xMax]] + $halo}]
  set bottom [expr {[microns [tcl::mathfunc::min {*}$read_low]] - $halo}]
  set top [expr {[microns [tcl::mathfunc::max {*}$read_high]] + $halo}]
  create_blockage -region [list $face $bottom [expr {$face + $read_keepout_depth}] $top] \
    -max_density $read_keepout_density
  puts [format "Read-port keep-out of %s: x %.2f-%.2f, y %.2f-%.2f at %d%%" [$inst getName] $face \
    [expr {$face + $read_keepout_depth}] $bottom $top $read_keepout_density]
  set read_port_top([$inst getName]) $top
}

# Constrain the pins by interface
proc ports_matching {patterns} {
  set names {}
  foreach bterm [[block] getBTerms] {
    foreach pattern $patterns {
      if {[string match $pattern [$bterm getName]]} {
        lappend names [$bterm getName]
        break
      }
    }
  }
  return [lsort -dictionary $names]
}

proc edge_region {edge from to} {
  return [format "%s:%.3f-%.3f" $edge $from $to]
}

set column_a_y [microns [[[lindex $node_rams 0] getBBox] yMin]]
set column_a_top [microns [[[lindex $node_rams end] getBBox] yMax]]
set depth_box [[lindex $depth_rams 0] getBBox]
set depth_bottom [microns [$depth_box yMin]]

# Node stream opposite column A, luma modes south of it
# Each 64-bit slice of node_data goes opposite the register file that it writes, clear of that
# macro's read-data pins. As one group the 192 bits stood in 18.5 um opposite g_sram[1], and their
# wires crossed the column into the read-data pins of that macro.
foreach inst $node_rams {
  if {![regexp {g_sram\D*(\d+)} [$inst getName] -> slice_index]} {
    error "no slice index in the node-buffer SRAM [$inst getName]"
  }
  set slice_bottom $read_port_top([$inst getName])
  set slice_top [microns [[$inst getBBox] yMax]]
  set slice_pins {}
  for {set bit [expr {64 * $slice_index}]} {$bit < 64 * ($slice_index + 1)} {incr bit} {
    lappend slice_pins "node_data\[$bit\]"
  }
  set_io_pin_constraint -pin_names $slice_pins -region [edge_region left $slice_bottom $slice_top]
  set_io_pin_constraint -group -order -pin_names $slice_pins
  if {$slice_index == 1} {
    set_io_pin_constraint -pin_names {node_valid node_ready} -region [edge_region left $slice_bottom $slice_top]
  }
}
set_io_pin_constraint -pin_names [ports_matching {luma_valid luma_data* luma_ready}] \
  -region [edge_region left $core_bottom [expr {$column_a_y - $halo}]]

# Depth return opposite the depth line, results south of it
set_io_pin_constraint -pin_names [ports_matching {depth_valid depth_data* depth_ready}] \
  -region [edge_region right $depth_bottom $core_top]
set_io_pin_constraint -pin_names [ports_matching {result_valid result_data*}] \
  -region [edge_region right $core_bottom [expr {$depth_bottom - $halo}]]

# Clock at the southwest corner, then reset, scan enable and one pair of scan pins for each chain
set_io_pin_constraint -pin_names clk -region [edge_region bottom $core_left [expr {$core_left + 1.0}]]
set_io_pin_constraint -pin_names {rst_n scan_en} \
  -region [edge_region bottom [expr {$core_left + 1.0}] [expr {$core_left + 4.0}]]
set stripe [expr {($core_right - $core_left - 4.0) / $::env(SCAN_CHAINS)}]
for {set chain 0} {$chain < $::env(SCAN_CHAINS)} {incr chain} {
  set x [expr {$core_left + 4.0 + $chain * $stripe}]
  set_io_pin_constraint -pin_names "scan_in\[$chain\]" \
    -region [edge_region bottom [expr {$x + 0.1 * $stripe}] [expr {$x + 0.4 * $stripe}]]
  set_io_pin_constraint -pin_names "scan_out\[$chain\]" \
    -region [edge_region bottom [expr {$x + 0.6 * $stripe}] [expr {$x + 0.9 * $stripe}]]
}

# Keep every bus in bit order along its edge
foreach bus {luma_data depth_data result_data} {
  set_io_pin_constraint -group -order -pin_names [ports_matching $bus*]
}

place_pins -hor_layers $::env(PIN_LAYER_HORIZONTAL) -ver_layers $::env(PIN_LAYER_VERTICAL)

write_stage 2_1_floorplan
