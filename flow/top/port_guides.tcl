# Route guides of the south-edge ports, straight up M7
# Each south-edge signal pin sits on M7 under a partition of the south row
# (pins.tcl), with its port buffer in the spine's first rows directly above.
# The partition blocks M1 to M6, and the global router, which lays out its
# first routes on fewer vias, sent these nets along the south margin and up
# a channel or a partition's edge on M2 and M3 instead (about 370 um at up
# to 46 ohm/um). Each of these nets gets one M7 guide from its pin to its
# buffer's row, and a via stack down to the buffer's pin over the 3 x 3
# global-routing cells around it, in place of the global router's guides.
# A buffer away from its pin's column is reached along its rows on M6.
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set die [$block getDieArea]

set grid [$block getGCellGrid]
set grid_x [$grid getGridX]
set grid_y [$grid getGridY]
if {[llength $grid_x] < 2 || [llength $grid_y] < 2} { error "port_guides.tcl: no global-routing grid" }

# the cell [lo hi] of a coordinate on a grid
proc grid_cell {lines value last} {
  set index 0
  for {set i 0} {$i < [llength $lines]} {incr i} {
    if {[lindex $lines $i] <= $value} { set index $i }
  }
  set lo [lindex $lines $index]
  set hi [expr {$index + 1 < [llength $lines] ? [lindex $lines [expr {$index + 1}]] : $last}]
  return [list $index $lo $hi]
}
proc grid_line {lines index last} {
  if {$index < 0} { return [lindex $lines 0] }
  if {$index >= [llength $lines]} { return $last }
  return [lindex $lines $index]
}

set layers {}
foreach name {M1 M2 M3 M4 M5 M6 M7} {
  set layer [$tech findLayer $name]
  if {$layer eq "NULL"} { error "port_guides.tcl: no layer $name" }
  lappend layers $layer
}
set m7 [lindex $layers end]

set count 0
set distances {}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
  set bpin [lindex [$bterm getBPins] 0]
  if {$bpin eq ""} continue
  set pin_box [lindex [$bpin getBoxes] 0]
  if {[[$pin_box getTechLayer] getName] ne "M7" || [$pin_box yMin] != [$die yMin]} continue
  set iterms [$net getITerms]
  # an input that the logic does not read has nothing to route
  if {[llength $iterms] == 0} continue
  if {[llength $iterms] != 1} {
    error "port_guides.tcl: [$bterm getName] has [llength $iterms] cell pins, its port buffer alone expected"
  }
  set load_box [[lindex $iterms 0] getBBox]

  set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set load_x [expr {([$load_box xMin] + [$load_box xMax]) / 2}]
  set load_y [expr {([$load_box yMin] + [$load_box yMax]) / 2}]
  lassign [grid_cell $grid_x $pin_x [$die xMax]] pin_column pin_x0 pin_x1
  lassign [grid_cell $grid_x $load_x [$die xMax]] load_column
  lassign [grid_cell $grid_y $load_y [$die yMax]] load_row

  # M7 from the pin to the buffer's rows, M6 along them to the buffer's
  # column, and the stack over the 3 x 3 cells around the buffer
  set x0 [grid_line $grid_x [expr {$load_column - 1}] [$die xMax]]
  set x1 [grid_line $grid_x [expr {$load_column + 2}] [$die xMax]]
  set y0 [grid_line $grid_y [expr {$load_row - 1}] [$die yMax]]
  set y1 [grid_line $grid_y [expr {$load_row + 2}] [$die yMax]]
  set run_x0 [expr {min($pin_x0, $x0)}]
  set run_x1 [expr {max($pin_x1, $x1)}]

  $net clearGuides
  set guide [odb::dbGuide_create $net $m7 $m7 [odb::new_Rect $pin_x0 [$die yMin] $pin_x1 $y1] 0]
  $guide setIsConnectedToTerm 1
  odb::dbGuide_create $net $m7 [lindex $layers 5] [odb::new_Rect $run_x0 $y0 $run_x1 $y1] 0
  odb::dbGuide_create $net [lindex $layers 5] [lindex $layers 5] [odb::new_Rect $run_x0 $y0 $run_x1 $y1] 0
  set stack [odb::new_Rect $x0 $y0 $x1 $y1]
  for {set i 5} {$i >= 1} {incr i -1} {
    odb::dbGuide_create $net [lindex $layers $i] [lindex $layers [expr {$i - 1}]] $stack 0
  }
  set guide [odb::dbGuide_create $net [lindex $layers 0] [lindex $layers 1] $stack 0]
  $guide setIsConnectedToTerm 1
  lappend distances [expr {abs($load_column - $pin_column)}]
  incr count
}
# Clock ports: their M5 pins at the middle channel step up to M7 at the
# pin, and the nets climb the channel on M7 to the first buffer.
if {[info exists ::env(TOP_CLIMB_GUIDES)] && $::env(TOP_CLIMB_GUIDES)} {
  foreach port {core_clk test_clk hclk} {
    set bterm [$block findBTerm $port]
    set net [$bterm getNet]
    set iterms [$net getITerms]
    if {[llength $iterms] != 1} { error "port_guides.tcl: $port drives [llength $iterms] cell pins, its first buffer alone expected" }
    set pin_box [[lindex [$bterm getBPins] 0] getBBox]
    set load_box [[lindex $iterms 0] getBBox]
    lassign [grid_cell $grid_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}] [$die xMax]] pin_column pin_x0 pin_x1
    lassign [grid_cell $grid_y [$pin_box yMin] [$die yMax]] pin_row pin_y0 pin_y1
    lassign [grid_cell $grid_x [expr {([$load_box xMin] + [$load_box xMax]) / 2}] [$die xMax]] load_column
    lassign [grid_cell $grid_y [expr {([$load_box yMin] + [$load_box yMax]) / 2}] [$die yMax]] load_row
    set x0 [grid_line $grid_x [expr {$load_column - 1}] [$die xMax]]
    set x1 [grid_line $grid_x [expr {$load_column + 2}] [$die xMax]]
    set y0 [grid_line $grid_y [expr {$load_row - 1}] [$die yMax]]
    set y1 [grid_line $grid_y [expr {$load_row + 2}] [$die yMax]]
    set run_x0 [expr {min($pin_x0, $x0)}]
    set run_x1 [expr {max($pin_x1, $x1)}]

    $net clearGuides
    set pin_cell [odb::new_Rect $pin_x0 $pin_y0 $pin_x1 $pin_y1]
    set guide [odb::dbGuide_create $net [lindex $layers 4] [lindex $layers 5] $pin_cell 0]
    $guide setIsConnectedToTerm 1
    odb::dbGuide_create $net [lindex $layers 5] $m7 $pin_cell 0
    odb::dbGuide_create $net $m7 $m7 [odb::new_Rect $pin_x0 $pin_y0 $pin_x1 $y1] 0
    odb::dbGuide_create $net $m7 [lindex $layers 5] [odb::new_Rect $run_x0 $y0 $run_x1 $y1] 0
    odb::dbGuide_create $net [lindex $layers 5] [lindex $layers 5] [odb::new_Rect $run_x0 $y0 $run_x1 $y1] 0
    set stack [odb::new_Rect $x0 $y0 $x1 $y1]
    for {set i 5} {$i >= 1} {incr i -1} {
      odb::dbGuide_create $net [lindex $layers $i] [lindex $layers [expr {$i - 1}]] $stack 0
    }
    set guide [odb::dbGuide_create $net [lindex $layers 0] [lindex $layers 1] $stack 0]
    $guide setIsConnectedToTerm 1
    incr count
  }
}

puts "port_guides.tcl: $count south-edge port nets guided up M7, buffers up to [tcl::mathfunc::max 0 {*}$distances] routing cells from their pin's column"
if {$count == 0} { error "port_guides.tcl: no south-edge port on M7" }
