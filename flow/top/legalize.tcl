# legalisation that moves only new and resized cells
# The tree's sinks keep the places that the tree was built for, so hold and
# repair cells fit around them.
proc cell_masters {} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set found [$inst getName] [[$inst getMaster] getName]
  }
  return $found
}

proc legalize_changed {before} {
  set held {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $before $name] &&
        [dict get $before $name] eq [[$inst getMaster] getName]} {
      $inst setPlacementStatus LOCKED
      lappend held $inst
    }
  }
  puts "legalize_changed: [llength $held] cells held in place"
  detailed_placement
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }
}
