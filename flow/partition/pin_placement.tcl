set block [ord::get_db_block]
set die [$block getDieArea]
set die_left [ord::dbu_to_microns [$die xMin]]
set die_right [ord::dbu_to_microns [$die xMax]]
set die_bottom [ord::dbu_to_microns [$die yMin]]
set middle [expr {($die_left + $die_right) / 2.0}]

# ports in the order of the partition port table
set inputs {
  core_clk rst_n re_data re_valid re_slot_start re_symbol_start pilot_dmrs pilot_crs
  est_hold cfg_write cfg_address cfg_data bist_enable bist_valid bist_write bist_address
  bist_value bist_checker bist_compact scan_enable scan_in
}
set outputs {re_hold est_data est_valid cfg_ready bist_done bist_signature scan_out}

set bits {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set name [$bterm getName]
  if {![regexp {^([A-Za-z_0-9]+)(?:\[([0-9]+)\])?$} $name -> port index]} {
    error "port $name has no plain name"
  }
  dict lappend bits $port [list [expr {$index eq "" ? 0 : $index}] $name]
}
foreach port [dict keys $bits] {
  if {$port ni $inputs && $port ni $outputs} { error "port $port has no place on the south edge" }
}

# south edge on M5
# core_clk sits at the middle of the edge, so that the partition's tree and
# the top's trunk both end at its centre line; the other inputs fill the west
# half and the outputs the east half, lowest bit first, each spread evenly and
# snapped to an M5 track
set track_offset 0.012
set track_pitch 0.048
set margin 2.0
set clock_gap 2.0
set x [expr {$track_offset + round(($middle - $track_offset) / $track_pitch) * $track_pitch}]
place_pin -pin_name core_clk -layer M5 -location [list $x $die_bottom] -pin_size {0.024 0.192} -force_to_die_boundary

set data_inputs [lrange $inputs 1 end]
foreach group [list $data_inputs $outputs] left [list $die_left [expr {$middle + $clock_gap}]] \
  right [list [expr {$middle - $clock_gap}] $die_right] {
  set names {}
  foreach port $group {
    if {![dict exists $bits $port]} { error "port $port is missing from the netlist" }
    foreach bit [lsort -integer -index 0 [dict get $bits $port]] { lappend names [lindex $bit 1] }
  }
  set first [expr {$left + $margin}]
  set step [expr {($right - $left - 2 * $margin) / ([llength $names] - 1)}]
  set i 0
  foreach name $names {
    set x [expr {$first + $i * $step}]
    set x [expr {$track_offset + round(($x - $track_offset) / $track_pitch) * $track_pitch}]
    place_pin -pin_name $name -layer M5 -location [list $x $die_bottom] -pin_size {0.024 0.192} -force_to_die_boundary
    incr i
  }
}
