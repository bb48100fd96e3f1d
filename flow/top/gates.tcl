# gated branches at the depth of their region's free registers
# A gate that the tree builder took as a sink delays its registers by its
# own delay, and a gate with a tree of its own by that tree's as well. Each
# gate's clock pin moves up its branch, to the net whose arrival at SS is
# nearest the free registers' mean less that delay.

proc clock_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getInst] }
  }
  return NULL
}

proc is_register {inst} {
  return [regexp {^(SDF|DFF|DHL|DLL)} [[$inst getMaster] getName]]
}

# register clock pins below a net through buffers only, or through gates too
proc sinks_below {net through_gates} {
  set found {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[[$inst getMaster] isBlock]} continue
    if {[is_register $inst]} {
      lappend found [string map {\\ ""} [$inst getName]]/[[$iterm getMTerm] getName]
    } elseif {[string match BUF* $master] || ($through_gates && [string match ICG* $master])} {
      set out [[$inst findITerm [expr {[string match ICG* $master] ? "GCLK" : "Y"}]] getNet]
      if {$out ne "NULL"} { lappend found {*}[sinks_below $out $through_gates] }
    }
  }
  return $found
}

proc slow_mean {pins clock} {
  set sum 0.0
  foreach pin $pins { set sum [expr {$sum + [dict get [arrival $pin $clock] slow]}] }
  return [expr {$sum / [llength $pins]}]
}

# nets from a gate's clock net up to the group root, with their arrival
proc branch_nets {net clock} {
  set found {}
  while {$net ne "NULL"} {
    set driver [clock_driver $net]
    if {$driver eq "NULL" || ![string match BUF* [[$driver getMaster] getName]]} break
    set pin [string map {\\ ""} [$driver getName]]/Y
    lappend found [list $net [dict get [arrival $pin $clock] slow]]
    if {[string match clock_group_root_* [$driver getName]]} break
    set net [[$driver findITerm A] getNet]
  }
  return $found
}

# every move is chosen on the tree as built, then made
proc rehang_gates {clock} {
  sta::worst_slack_cmd max
  set moves {}
  set kept 0
  foreach chain [lsort [nets_of_chains]] {
    set free [sinks_below $chain 0]
    if {![llength $free]} continue
    set target [slow_mean $free $clock]
    foreach gate [gates_below $chain] {
      set gated [[$gate findITerm GCLK] getNet]
      if {$gated eq "NULL"} continue
      set registers [sinks_below $gated 1]
      if {![llength $registers]} continue
      set clock_pin [$gate findITerm CLK]
      set name [string map {\\ ""} [$gate getName]]
      set delay [expr {[slow_mean $registers $clock] - [dict get [arrival $name/CLK $clock] slow]}]
      set wanted [expr {$target - $delay}]
      set best ""
      set best_error 1e9
      foreach candidate [branch_nets [$clock_pin getNet] $clock] {
        lassign $candidate net time
        if {abs($time - $wanted) < $best_error} {
          set best $net
          set best_error [expr {abs($time - $wanted)}]
        }
      }
      if {$best eq "" || $best eq [$clock_pin getNet]} {
        incr kept
        continue
      }
      lappend moves $clock_pin $best
    }
  }
  foreach {clock_pin net} $moves {
    $clock_pin disconnect
    $clock_pin connect $net
  }
  puts "gates.tcl: [expr {[llength $moves] / 2}] gates moved up their branch, $kept kept"
}

# A gate whose registers still arrive more than slack after the region's
# free registers moves one net further up, since the wire from an upper
# net to the gate adds delay that the first choice did not see.
proc raise_late_gates {clock slack} {
  sta::worst_slack_cmd max
  set moves {}
  foreach chain [lsort [nets_of_chains]] {
    set free [sinks_below $chain 0]
    if {![llength $free]} continue
    set target [slow_mean $free $clock]
    foreach gate [gates_below $chain] {
      set gated [[$gate findITerm GCLK] getNet]
      if {$gated eq "NULL"} continue
      set registers [sinks_below $gated 1]
      if {![llength $registers] || [slow_mean $registers $clock] - $target < $slack} continue
      set clock_pin [$gate findITerm CLK]
      set branch [branch_nets [$clock_pin getNet] $clock]
      if {[llength $branch] > 1} { lappend moves $clock_pin [lindex $branch 1 0] }
    }
  }
  foreach {clock_pin net} $moves {
    $clock_pin disconnect
    $clock_pin connect $net
  }
  puts "gates.tcl: [expr {[llength $moves] / 2}] late gates moved one net further up"
  return [expr {[llength $moves] / 2}]
}

# output nets of the spine chains' last stages
proc nets_of_chains {} {
  set last {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {^(clock_spine_\d+_\d+(?:g|k\d+)?_chain)_(\d+)$} [$inst getName] -> prefix stage]} {
      if {![dict exists $last $prefix] || [lindex [dict get $last $prefix] 0] < $stage} {
        dict set last $prefix [list $stage $inst]
      }
    }
  }
  set nets {}
  dict for {prefix entry} $last { lappend nets [[[lindex $entry 1] findITerm Y] getNet] }
  return $nets
}

# gates anywhere below a net, outermost first
proc gates_below {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      lappend found $inst
    } elseif {[string match BUF* $master] && [[$inst findITerm Y] getNet] ne "NULL"} {
      lappend found {*}[gates_below [[$inst findITerm Y] getNet]]
    }
  }
  return $found
}
