# Clock-network slew by sizing on a routed database
# Every clock cell of the top (the distribution's buffers, the tree
# builder's buffers, the gates' drive buffers and the clock gates) whose
# output reaches a pin over limit ps at any loaded corner takes the next
# stronger cell of its kind and threshold, until none does or the kind has
# no stronger cell. A resized cell keeps its nets and their wires, so the
# extraction after each pass times them as routed. The placement's estimate
# misses these nets badly: on the third run of variant shallow it read
# 24.7 ps at SS where sign-off read 123.6 ps at TT after routing, and
# 32.6 ps where it read 85.1 ps.

proc clock_cell {inst} {
  set master [[$inst getMaster] getName]
  if {[string match ICG* $master]} { return 1 }
  return [expr {[string match BUF* $master] &&
    [regexp {^(clkbuf_|clkload|clock_|gate_drive_)} [$inst getName]]}]
}

# the drive of a master name: BUFx12f_ASAP7_75t_L -> BUF 12 f ASAP7_75t_L
proc clock_drive {name} {
  if {![regexp {^(BUF|ICG)x(\d+)(f?)_(ASAP7_\w+)$} $name -> kind drive fast suffix]} { return {} }
  return [list $kind $drive $fast $suffix]
}

# the next stronger master of the same kind and threshold, or "". Clock
# gates are on the flow's do-not-use list, which keeps the repairs off
# them, and are taken here all the same.
proc clock_stronger {master} {
  set parts [clock_drive $master]
  if {$parts eq ""} { return "" }
  lassign $parts kind drive fast suffix
  set best ""
  set best_key 1e9
  foreach cell [get_lib_cells -quiet */${kind}x*_$suffix] {
    set name [get_name $cell]
    set other [clock_drive $name]
    if {$other eq "" || [lindex $other 0] ne $kind || [lindex $other 3] ne $suffix} continue
    if {$kind eq "BUF" && [get_property $cell dont_use]} continue
    # BUFx12 before BUFx12f
    set key [expr {[lindex $other 1] + ([lindex $other 2] eq "f" ? 0.5 : 0)}]
    set own [expr {$drive + ($fast eq "f" ? 0.5 : 0)}]
    if {$key > $own && $key < $best_key} {
      set best $name
      set best_key $key
    }
  }
  return $best
}

# worst slew (ps) at the pins that a clock cell drives
proc clock_load_slew {inst} {
  set master [[$inst getMaster] getName]
  set out [$inst findITerm [expr {[string match ICG* $master] ? "GCLK" : "Y"}]]
  if {$out eq "NULL" || [$out getNet] eq "NULL"} { return 0 }
  set worst 0
  foreach iterm [[$out getNet] getITerms] {
    if {[$iterm isOutputSignal]} continue
    # database names carry escapes, which the pattern must not double
    set name [string map {\\ ""} [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]
    set pin [get_pins -quiet [string map {[ \\[ ] \\]} $name]]
    if {$pin eq ""} { error "clock_slew: no timer pin $name" }
    set worst [expr {max($worst, [get_property $pin slew_max])}]
  }
  return $worst
}

# one pass: each clock cell over the limit takes one step up; the caller
# extracts the routed nets again before the next pass. Returns the count.
proc clock_slew_sizing {limit} {
  set changed 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {![clock_cell $inst]} continue
    set slew [clock_load_slew $inst]
    if {$slew <= $limit} continue
    set master [[$inst getMaster] getName]
    set stronger [clock_stronger $master]
    set name [$inst getName]
    if {$stronger eq ""} {
      puts [format "clock_slew: %s (%s) at %.1f ps has no stronger cell of its kind" $name $master $slew]
      continue
    }
    $inst swapMaster [[ord::get_db] findMaster $stronger]
    puts [format "clock_slew: %s %s -> %s (%.1f ps)" $name $master $stronger $slew]
    incr changed
  }
  return $changed
}

# the worst clock-cell loads, for the log
proc clock_slew_report {limit count} {
  set rows {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[clock_cell $inst]} { lappend rows [list [clock_load_slew $inst] [$inst getName] [[$inst getMaster] getName]] }
  }
  set over 0
  foreach row $rows { if {[lindex $row 0] > $limit} { incr over } }
  puts "clock_slew: [llength $rows] clock cells, $over over $limit ps at their loads"
  foreach row [lrange [lsort -real -decreasing -index 0 $rows] 0 [expr {$count - 1}]] {
    puts [format "clock_slew:   %.1f ps below %s (%s)" {*}$row]
  }
  return $over
}

# A twin of a clock buffer, of the same cell and driven from the same net,
# takes the half of its loads on the far side of their median along their
# wider side; each of the two then stands at the centre of its half.
# Returns the twin.
proc split_clock_cell {inst} {
  set block [ord::get_db_block]
  set name [$inst getName]
  set output [[$inst findITerm Y] getNet]
  set loads {}
  foreach iterm [$output getITerms] {
    if {![$iterm isOutputSignal]} { lappend loads $iterm }
  }
  if {[llength $loads] < 2} { error "clock_slew: $name drives [llength $loads] pins and cannot be split" }
  set xs {}
  set ys {}
  foreach iterm $loads {
    lassign [[$iterm getInst] getLocation] lx ly
    lappend xs $lx
    lappend ys $ly
  }
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
  set keyed {}
  foreach iterm $loads { lappend keyed [list [lindex [[$iterm getInst] getLocation] $axis] $iterm] }
  set sorted {}
  foreach pair [lsort -integer -index 0 $keyed] { lappend sorted [lindex $pair 1] }
  set half [expr {[llength $sorted] / 2}]
  # a buffer that the tree step split already takes the next free name
  set twin_name ${name}_split
  for {set n 2} {[$block findInst $twin_name] ne "NULL" || [$block findNet ${twin_name}_net] ne "NULL"} {incr n} {
    set twin_name ${name}_split$n
  }
  set twin [odb::dbInst_create $block [$inst getMaster] $twin_name]
  if {$twin eq "NULL"} { error "clock_slew: $twin_name could not be made" }
  set twin_net [odb::dbNet_create $block ${twin_name}_net]
  $twin_net setSigType CLOCK
  [$twin findITerm A] connect [[$inst findITerm A] getNet]
  [$twin findITerm Y] connect $twin_net
  foreach part [list [lrange $sorted 0 [expr {$half - 1}]] [lrange $sorted $half end]] driver [list $inst $twin] {
    set sum_x 0.0
    set sum_y 0.0
    foreach iterm $part {
      lassign [[$iterm getInst] getLocation] lx ly
      set sum_x [expr {$sum_x + $lx}]
      set sum_y [expr {$sum_y + $ly}]
    }
    $driver setLocation [expr {round($sum_x / [llength $part])}] [expr {round($sum_y / [llength $part])}]
    $driver setPlacementStatus PLACED
    if {$driver eq $twin} {
      foreach iterm $part {
        $iterm disconnect
        $iterm connect $twin_net
      }
    }
  }
  return $twin
}

# A buffer of the given master at a clock gate's output, which then drives
# only the buffer, and the buffer the gate's loads. Returns the buffer.
proc buffer_clock_gate {inst master_name} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} { error "clock_slew: no master $master_name" }
  set name [$inst getName]
  set output [$inst findITerm GCLK]
  set net [$output getNet]
  set buffer [odb::dbInst_create $block $master ${name}_drive]
  if {$buffer eq "NULL"} { error "clock_slew: a cell named ${name}_drive exists already" }
  set gate_net [odb::dbNet_create $block ${name}_drive_net]
  $gate_net setSigType CLOCK
  $buffer setLocation {*}[$inst getLocation]
  $buffer setPlacementStatus PLACED
  $output disconnect
  $output connect $gate_net
  [$buffer findITerm A] connect $gate_net
  [$buffer findITerm Y] connect $net
  return $buffer
}
