# Detailed placement

source $::env(PROJECT_DIR)/flow/scripts/flow_utils.tcl

read_stage 3_3_stitch
read_constraints $::env(PROJECT_DIR)/constraints/cabourg_cre_flow.sdc
set_parasitics_model
set_excluded_cells
check_constrained

# Label each placed cell with its unit
set insts [[block] getInsts]
source $::env(PROJECT_DIR)/flow/scripts/unit_labels.tcl

# Sum the placed cell area in bins, in all and in the units that get the dense pattern
# The lanes, select and context hold most of the logic that a late change is likely to touch.
set bin [dbu $::env(SPARE_BIN)]
set core [[block] getCoreArea]
array set bin_area {}
array set bin_dense {}
foreach inst $insts {
  set master [$inst getMaster]
  if {[$master isBlock]} continue
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set key "[expr {$x / $bin}],[expr {$y / $bin}]"
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  set bin_area($key) [expr {[info exists bin_area($key)] ? $bin_area($key) + $area : $area}]
  set dense 0
  if {[info exists unit($inst)] && [lsearch -exact $::env(SPARE_DENSE_UNITS) [regsub {\[\d+\]$} $unit($inst) {}]] >= 0} {
    set dense $area
  }
  set bin_dense($key) [expr {[info exists bin_dense($key)] ? $bin_dense($key) + $dense : $dense}]
}

proc dense_at {x y} {
  global bin bin_area bin_dense
  set reach [expr {int(ceil(double([dbu $::env(SPARE_REACH_SPARSE)]) / $bin))}]
  set total 0.0
  set dense 0.0
  for {set i [expr {$x / $bin - $reach}]} {$i <= $x / $bin + $reach} {incr i} {
    for {set j [expr {$y / $bin - $reach}]} {$j <= $y / $bin + $reach} {incr j} {
      if {[info exists bin_area($i,$j)]} {
        set total [expr {$total + $bin_area($i,$j)}]
        set dense [expr {$dense + $bin_dense($i,$j)}]
      }
    }
  }
  return [expr {$total > 0 && $dense >= 0.5 * $total}]
}

# Keep cluster centres off the macros and their halos, and far enough inside the core for a cluster
set keepouts {}
set halo [dbu $::env(MACRO_HALO)]
foreach inst $insts {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend keepouts [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
      [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
  }
}
set inset_x [dbu 2.5]
set inset_y [dbu 0.6]

# Move a point to the nearest place that can hold a cluster
proc settle {x y} {
  global core keepouts inset_x inset_y
  set x [expr {min(max($x, [$core xMin] + $inset_x), [$core xMax] - $inset_x)}]
  set y [expr {min(max($y, [$core yMin] + $inset_y), [$core yMax] - $inset_y)}]
  foreach box $keepouts {
    lassign $box x0 y0 x1 y1
    set x0 [expr {$x0 - $inset_x}]
    set x1 [expr {$x1 + $inset_x}]
    set y0 [expr {$y0 - $inset_y}]
    set y1 [expr {$y1 + $inset_y}]
    if {$x <= $x0 || $x >= $x1 || $y <= $y0 || $y >= $y1} continue
    set exits {}
    foreach exit [list [list $x0 $y] [list $x1 $y] [list $x $y0] [list $x $y1]] {
      lassign $exit ex ey
      if {$ex >= [$core xMin] + $inset_x && $ex <= [$core xMax] - $inset_x &&
          $ey >= [$core yMin] + $inset_y && $ey <= [$core yMax] - $inset_y} {
        lappend exits [list [expr {abs($ex - $x) + abs($ey - $y)}] $ex $ey]
      }
    }
    lassign [lindex [lsort -integer -index 0 $exits] 0] distance x y
  }
  return [list $x $y]
}

# Lay out the staggered patterns and keep each where its density applies
# Centres a reach apart in y, and two reaches apart in x with alternate rows offset by one, leave no
# point more than one reach (Manhattan) from a centre. A centre on a keep-out or the core's edge
# moves to the nearest free place.
proc lattice {reach} {
  global core
  set points {}
  set row 0
  for {set y [expr {[$core yMin] + $reach / 2}]} {$y < [$core yMax]} {incr y $reach} {
    set offset [expr {($row % 2) * $reach + $reach / 2}]
    for {set x [expr {[$core xMin] + $offset}]} {$x < [$core xMax] + $reach} {incr x [expr {2 * $reach}]} {
      lappend points [settle $x $y]
    }
    incr row
  }
  return [lsort -unique $points]
}
set dense_reach [dbu $::env(SPARE_REACH_DENSE)]
set sparse_reach [dbu $::env(SPARE_REACH_SPARSE)]
set centres {}
foreach point [lattice $dense_reach] {
  if {[dense_at {*}$point]} {
    lappend centres $point
  }
}
set dense_count [llength $centres]
foreach point [lattice $sparse_reach] {
  if {![dense_at {*}$point]} {
    lappend centres $point
  }
}
puts "Spare clusters on the patterns: $dense_count dense, [expr {[llength $centres] - $dense_count}] sparse"

# Add clusters until every place that can hold a cell is within the sparse reach of one
# The cells that the tree, repair and hold buffers add later can stand anywhere, so points on a fine
# grid over the free core are tested, not only the cells placed now. The scan runs south to north,
# and a new centre goes half a reach north of the first point left out, so that it also serves the
# points above it.
proc covered {x y} {
  global centres sparse_reach
  foreach centre $centres {
    lassign $centre cx cy
    if {abs($cx - $x) + abs($cy - $y) <= $sparse_reach} {
      return 1
    }
  }
  return 0
}
set step [dbu 1.08]
set added 0
for {set y [$core yMin]} {$y <= [$core yMax]} {incr y $step} {
  for {set x [$core xMin]} {$x <= [$core xMax]} {incr x $step} {
    set free 1
    foreach box $keepouts {
      lassign $box x0 y0 x1 y1
      if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
        set free 0
      }
    }
    if {!$free || [covered $x $y]} continue
    set centre [settle $x [expr {$y + $sparse_reach / 2}]]
    lassign $centre cx cy
    if {abs($cx - $x) + abs($cy - $y) > $sparse_reach} {
      set centre [settle $x $y]
      lassign $centre cx cy
    }
    if {abs($cx - $x) + abs($cy - $y) > $sparse_reach} {
      error "no place for a spare cluster within reach of [microns $x] [microns $y] um"
    }
    lappend centres $centre
    incr added
  }
}
puts "Spare clusters added for coverage: $added, [llength $centres] in all"

# Build each cluster in two rows around its centre, inputs on a tie cell of its own
# The legalizer later moves the cells to free sites nearby. Every instance and tie net is marked
# don't-touch, so that no repair, buffer removal or Vt swap reaches them.
set row_height [[[lindex [[block] getRows] 0] getSite] getHeight]
set flavour $::env(SPARE_VT)
set cluster 0
set spares {}
set spare_nets {}
foreach centre [lsort -integer -index 0 [lsort -integer -index 1 $centres]] {
  lassign $centre x y
  set prefix [format "%s_c%02d" $::env(SPARE_PREFIX) $cluster]
  set tie [odb::dbInst_create [block] [[ord::get_db] findMaster TIELOx1_ASAP7_75t_$flavour] ${prefix}_tie_low]
  set tie_net [odb::dbNet_create [block] ${prefix}_tie_low_net]
  [$tie findITerm L] connect $tie_net
  set row_x(0) [expr {$x - [dbu 2.0]}]
  set row_x(1) [expr {$x - [dbu 1.2]}]
  set row_y [expr {[$core yMin] + (($y - [$core yMin]) / $row_height) * $row_height}]
  foreach {kind cell} [concat $::env(SPARE_CELLS) [list tie_low TIELOx1]] {
    if {$kind eq "tie_low"} {
      set inst $tie
    } else {
      set inst [odb::dbInst_create [block] [[ord::get_db] findMaster ${cell}_ASAP7_75t_$flavour] ${prefix}_$kind]
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
          $iterm connect $tie_net
        }
      }
    }
    set row [expr {[string match {SDF*} $cell] || [string match {ICG*} $cell] ? 1 : 0}]
    $inst setLocation $row_x($row) [expr {$row_y + $row * $row_height}]
    $inst setPlacementStatus PLACED
    lappend spares $inst
    incr row_x($row) [[$inst getMaster] getWidth]
  }
  lappend spare_nets $tie_net
  incr cluster
}

# Connect their supplies before marking them, since no pin of a don't-touch cell can be connected
global_connect
foreach object [concat $spares $spare_nets] {
  $object setDoNotTouch 1
}
puts "Placed $cluster spare clusters of [expr {[llength $::env(SPARE_CELLS)] / 2 + 1}] cells"

# Buffer the ports, then repair slew and capacitance
estimate_parasitics -placement
buffer_ports
repair_design
report_floating_nets -verbose

# Repair setup on the estimated wires
# Weak drivers left by synthesis (x1 flops on seven loads) cost up to 80 ps on the lane multipliers.
repair_timing -setup -sequence "unbuffer,sizeup,swap,buffer,clone"

# Turn the read-port keep-outs soft
# The legalizer takes a partial blockage as a full one and fails the end cells inside it. Global
# placement has already spread the cells, and repair buffers may still go there.
foreach blockage [[block] getBlockages] {
  if {[$blockage getMaxDensity] > 0.0 && [$blockage getMaxDensity] < 100.0} {
    $blockage setSoft
  }
}

# Legalize, then hold the spares where they landed
detailed_placement
optimize_mirroring
check_placement -verbose
foreach inst [[block] getInsts] {
  if {[string match $::env(SPARE_PREFIX)_c* [$inst getName]]} {
    $inst setPlacementStatus FIRM
  }
}

estimate_parasitics -placement
report_wns
report_tns
report_design_area

global_connect
write_stage 3_4_dplace
