# SRAM leaf drivers
# Each SRAM gets a buffer of its own beside its clock pin, fed from the net
# that feeds the nearest register leaf. It sits at the same depth as that
# leaf, so the SRAM is clocked with the registers that it reads into and
# writes from.
set block [ord::get_db_block]
set leaf_drivers {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set net [[$inst findITerm CLK] getNet]
  foreach iterm [$net getITerms] {
    set driver [$iterm getInst]
    if {[$iterm isOutputSignal] && [string match BUF* [[$driver getMaster] getName]]} {
      dict set leaf_drivers $driver 1
    }
  }
}
foreach pin $::sram_clock_pins {
  set sram [$pin getInst]
  set box [$pin getBBox]
  set nearest ""
  set distance 1e18
  foreach driver [dict keys $leaf_drivers] {
    lassign [$driver getLocation] x y
    set d [expr {abs($x - [$box xCenter]) + abs($y - [$box yCenter])}]
    if {$d < $distance} {
      set distance $d
      set nearest $driver
    }
  }
  set master [$nearest getMaster]
  set parent [[$nearest findITerm A] getNet]

  set name [$sram getName]
  set net [odb::dbNet_create $block ${name}_clock]
  $net setSigType CLOCK
  set buffer [odb::dbInst_create $block $master ${name}_clock_leaf]
  set outline [$sram getBBox]
  set gap [ord::microns_to_dbu 1.5]
  if {[$box xCenter] - [$outline xMin] > [$outline xMax] - [$box xCenter]} {
    set x [expr {[$outline xMax] + $gap}]
  } else {
    set x [expr {[$outline xMin] - $gap - [$master getWidth]}]
  }
  $buffer setLocation $x [expr {[$box yCenter] - [$master getHeight] / 2}]
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $parent
  [$buffer findITerm Y] connect $net
  $pin connect $net
  puts "$name clocked by [$buffer getName] from [$parent getName], beside leaf [$nearest getName]"
}
detailed_placement

# port budgets against the built tree, then repair
set ::clock_tree_built 1
source $::env(PARTITION_SDC)
estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose
