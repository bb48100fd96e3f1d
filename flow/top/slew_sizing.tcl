# Slew by sizing on a routed database
# The driver of every net with a pin over (100 - margin)% of its slew limit
# at any loaded corner takes the next stronger cell of its own kind and
# threshold (INVx3_ASAP7_75t_R to INVx4_ASAP7_75t_R and so on). A resized
# cell keeps its nets and their wires, so an extraction after it times them
# as routed; a new buffer's net would be timed on wire-load estimates
# (EST-0027).

# the drive of a master name: INVx3_ASAP7_75t_R -> 3, BUFx12f_... -> 12
proc slew_drive {name} {
  if {![regexp {^([A-Za-z0-9]+?)x(\d+)(f?)_(ASAP7_\w+)$} $name -> kind drive fast suffix]} {
    return {}
  }
  return [list $kind $drive $fast $suffix]
}

# the next stronger master of the same kind and threshold, or "" if none
proc slew_stronger {master} {
  set parts [slew_drive $master]
  if {$parts eq ""} { return "" }
  lassign $parts kind drive fast suffix
  set best ""
  set best_drive 1e9
  foreach cell [get_lib_cells -quiet */${kind}x*_$suffix] {
    set name [get_name $cell]
    if {[get_property $cell dont_use]} continue
    set other [slew_drive $name]
    if {$other eq "" || [lindex $other 0] ne $kind || [lindex $other 3] ne $suffix} continue
    set d [lindex $other 1]
    if {$d > $drive && $d < $best_drive} {
      set best $name
      set best_drive $d
    }
  }
  return $best
}

# drivers of nets with a pin over the limit less the margin
proc slew_drivers {margin} {
  set drivers {}
  # the limit less the margin, for the report alone
  set_max_transition [expr {$::env(ECO_SLEW_LIMIT) * (100.0 - $margin) / 100.0}] [current_design]
  sta::redirect_string_begin
  report_check_types -max_slew -violators -digits 3
  set text [sta::redirect_string_end]
  set_max_transition $::env(ECO_SLEW_LIMIT) [current_design]
  foreach line [split $text "\n"] {
    if {![regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s+\(VIOLATED\)} $line -> name]} continue
    set pin [get_pins -quiet [string map {[ \\[ ] \\]} $name]]
    if {$pin eq ""} continue
    # a hardened block's pins have no slew limit of their own, and the
    # lowered design limit would reach them
    if {[[[sta::sta_to_db_inst [get_cells -of_objects $pin]] getMaster] isBlock]} continue
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} continue
    foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
      lappend drivers [get_full_name [get_cells -of_objects $driver]]
    }
  }
  return [lsort -unique $drivers]
}

# one pass: each driver found takes one step up; the caller extracts the
# routed nets again before the next pass, since a replaced cell's nets lose
# their annotated parasitics in the timer
proc slew_sizing {margin} {
  set changed 0
  foreach name [slew_drivers $margin] {
    set cell [get_cells -quiet [string map {[ \\[ ] \\]} $name]]
    if {$cell eq ""} continue
    set master [get_property $cell ref_name]
    set stronger [slew_stronger $master]
    if {$stronger eq ""} {
      puts "slew_sizing: $name ($master) has no stronger cell of its kind"
      continue
    }
    replace_cell $cell [lindex [get_lib_cells */$stronger] 0]
    puts "slew_sizing: $name $master -> $stronger"
    incr changed
  }
  return $changed
}
