foreach library $::env(TIMING_LIBERTY) {
  read_liberty $library
}
foreach netlist $::env(TIMING_NETLISTS) {
  read_verilog $netlist
}
link_design freshet_top

foreach {path spef} $::env(TIMING_SPEF) {
  if {$path eq "-"} {
    read_spef $spef
  } else {
    read_spef -path $path $spef
  }
}

set ::clock_tree_built 1
source $::env(TIMING_SDC)
set_propagated_clock [all_clocks]

# stagger group of each register, known from the shift mode's own clocks
set groups [dict create]
if {$::env(CLOCK_GROUPS) ne ""} {
  set file [open $::env(CLOCK_GROUPS)]
  while {[gets $file line] >= 0} {
    dict set groups [lindex $line 0] [lindex $line 1]
  }
  close $file
}

# insertion delay of every register clock pin, as the port budgets measure it
set output [open $::env(CLOCK_LATENCIES) w]
dict for {clock pins} [::clock_arrival::latencies] {
  dict for {pin corners} $pins {
    set name [sta::get_full_name $pin]
    if {![regexp {^(?:shift|capture)_clk(\d)$} $clock -> group]} {
      if {[regexp {^u_partition_(\d)/} $name -> partition]} {
        set group [expr {$partition % 4}]
      } elseif {[dict exists $groups $name]} {
        set group [dict get $groups $name]
      } else {
        set group -
      }
    }
    dict for {corner seconds} $corners {
      puts $output "$clock $group [format %.2f [expr {$seconds * 1e12}]] $name"
    }
  }
}
close $output

# register clock pins, SRAMs included
set registers [dict create]
foreach pin [all_registers -clock_pins] {
  dict set registers $pin 1
}

# clock network from each source forward, up to the register clock pins
set pending {}
set ports [dict create]
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend pending $source
    if {[$source is_top_level_port]} {
      dict set ports [sta::get_full_name $source] [list $source [get_name $clock]]
    }
  }
}
set seen [dict create]
for {set next 0} {$next < [llength $pending]} {incr next} {
  set pin [lindex $pending $next]
  if {[dict exists $seen $pin]} {
    continue
  }
  dict set seen $pin 1
  foreach vertex [$pin vertices] {
    set edges [$vertex out_edge_iterator]
    while {[$edges has_next]} {
      set edge [$edges next]
      set role [$edge role]
      if {$role in {"Reg Clk to Q" "Latch En to Q"}} {
        continue
      }
      # a clock gate's latch is in no register list, but its enable check hangs on the clock pin
      if {$role in {setup hold}} {
        dict set registers $pin 1
        continue
      }
      set to [$edge to_pin]
      if {[sta::is_clock $to] && ![dict exists $seen $to]} {
        lappend pending $to
      }
    }
    $edges finish
  }
}

proc wire_loads {pin} {
  set loads {}
  foreach vertex [$pin vertices] {
    set edges [$vertex out_edge_iterator]
    while {[$edges has_next]} {
      set edge [$edges next]
      if {[$edge role] eq "wire"} {
        lappend loads [$edge to_pin]
      }
    }
    $edges finish
  }
  return $loads
}

proc wire_driver {pin} {
  set driver ""
  set edges [[lindex [$pin vertices] 0] in_edge_iterator]
  while {[$edges has_next]} {
    set edge [$edges next]
    if {[$edge role] eq "wire"} {
      set driver [$edge from_pin]
    }
  }
  $edges finish
  return $driver
}

# Arrival in ps of the clock's rising source edge, midway between early and
# late as for the register latencies. It is empty where the clock does not
# reach the pin.
proc arrival {pin clock} {
  set vertex [lindex [$pin vertices] 0]
  set found ""
  foreach transition {rise fall} {
    set times {}
    foreach side {min max} {
      dict for {key time} [::clock_arrival::edges $vertex $transition $side] {
        if {[lindex $key 0] eq $clock && [lindex $key 2] eq "rise"} {
          dict lappend times $side $time
        }
      }
    }
    if {[dict exists $times min] && [dict exists $times max]} {
      set middle [expr {([tcl::mathfunc::min {*}[dict get $times min]] + [tcl::mathfunc::max {*}[dict get $times max]]) / 2 * 1e12}]
      if {$found eq "" || $middle > $found} {
        set found $middle
      }
    }
  }
  return $found
}

proc picoseconds {value} {
  if {$value eq ""} {
    return -
  }
  return [format %.2f $value]
}

proc slew {pin} {
  return [picoseconds [get_property $pin slew_max]]
}

set details [open $::env(CLOCK_DETAILS) w]

# port nets
# The far end of each clock port's own net is set by the integrator's
# driver, so its pins are listed apart from the judged network.
set port_pins [dict create]
dict for {name entry} $ports {
  lassign $entry port clock
  dict set port_pins $port 1
  set start [arrival $port $clock]
  set loads [wire_loads $port]
  if {![llength $loads]} {
    puts $details "port $name $clock [slew $port] - - -"
  }
  foreach load $loads {
    dict set port_pins $load 1
    set end [arrival $load $clock]
    set delay [expr {$start eq "" || $end eq "" ? "" : $end - $start}]
    puts $details "port $name $clock [slew $port] [slew $load] [picoseconds $delay] [sta::get_full_name $load]"
  }
}

set output [open $::env(CLOCK_SLEWS) w]
dict for {pin _} $seen {
  set slew [get_property $pin slew_max]
  if {$slew ne ""} {
    if {[dict exists $port_pins $pin]} {
      set kind port
    } elseif {[dict exists $registers $pin]} {
      set kind register
    } else {
      set kind network
    }
    puts $output "[format %.2f $slew] $kind [sta::get_full_name $pin]"
  }
}
close $output

# partition clock pins
# OpenSTA keeps no timing at a hierarchical pin, so each partition's clock
# pin is read at the cell inputs right behind it.
if {[dict exists $ports core_clk]} {
  set port [lindex [dict get $ports core_clk] 0]
  set start [arrival $port core_clk]
  set latest [dict create]
  dict for {pin _} $seen {
    set name [sta::get_full_name $pin]
    if {![regexp {^(u_partition_(\d+))/} $name -> instance partition]} {
      continue
    }
    set driver [wire_driver $pin]
    if {$driver eq "" || [string match $instance/* [sta::get_full_name $driver]]} {
      continue
    }
    set end [arrival $pin core_clk]
    puts $details "partition $partition [picoseconds [expr {$end eq "" ? "" : $end - $start}]] [slew $pin] $name"
    if {$end ne "" && (![dict exists $latest $partition] || $end > [lindex [dict get $latest $partition] 1])} {
      dict set latest $partition [list $pin $end]
    }
  }

  # stages back to the port from the latest pin behind each partition pin
  dict for {partition entry} $latest {
    set load [lindex $entry 0]
    set driver [wire_driver $load]
    set stages {}
    while {$driver ne "" && ![$driver is_top_level_port] && [llength $stages] < 100} {
      set input ""
      set edges [[lindex [$driver vertices] 0] in_edge_iterator]
      while {[$edges has_next]} {
        set edge [$edges next]
        if {[$edge role] ne "wire" && [arrival [$edge from_pin] core_clk] ne ""} {
          set input [$edge from_pin]
        }
      }
      $edges finish
      if {$input eq ""} {
        break
      }
      set stages [linsert $stages 0 [list $input $driver $load]]
      set load $input
      set driver [wire_driver $input]
    }
    if {$driver eq "" || ![$driver is_top_level_port]} {
      puts $details "stage $partition broken - - - - [sta::get_full_name $load]"
      continue
    }
    puts $details "stage $partition 0 0.00 0.00 [picoseconds [expr {[arrival $load core_clk] - $start}]] port core_clk"
    set index 0
    foreach stage $stages {
      lassign $stage input output next
      set in [arrival $input core_clk]
      set out [arrival $output core_clk]
      set master [get_name [[$input instance] cell]]
      puts $details "stage $partition [incr index] [picoseconds [expr {$in - $start}]] [picoseconds [expr {$out - $in}]]\
        [picoseconds [expr {[arrival $next core_clk] - $out}]] $master [sta::get_full_name $input]"
    }
  }
}

# registers on port paths of the core_clk streams
# Input cones run forward to the data checks and output cones back to the
# launching clock pins, through wires and cells that no constant blocks.
if {[dict exists $ports core_clk]} {
  set pending {}
  set back {}
  foreach port [get_ports {fft_* eq_*}] {
    set pin [sta::get_port_pin_error port $port]
    if {[get_property $port direction] eq "input"} {
      lappend pending $pin
    } else {
      lappend back $pin
    }
  }
  set port_registers [dict create]
  set visited [dict create]
  for {set next 0} {$next < [llength $pending]} {incr next} {
    set pin [lindex $pending $next]
    if {[dict exists $visited $pin]} {
      continue
    }
    dict set visited $pin 1
    set vertex [lindex [$pin vertices] end]
    set edges [$vertex in_edge_iterator]
    while {[$edges has_next]} {
      set edge [$edges next]
      if {[$edge role] eq "setup"} {
        dict set port_registers "in [sta::get_full_name [$edge from_pin]]" 1
      }
    }
    $edges finish
    set edges [$vertex out_edge_iterator]
    while {[$edges has_next]} {
      set edge [$edges next]
      if {[$edge role] in {wire combinational} && ![$edge is_disabled_constant]} {
        lappend pending [$edge to_pin]
      }
    }
    $edges finish
  }
  set visited [dict create]
  for {set next 0} {$next < [llength $back]} {incr next} {
    set pin [lindex $back $next]
    if {[dict exists $visited $pin]} {
      continue
    }
    dict set visited $pin 1
    set edges [[lindex [$pin vertices] 0] in_edge_iterator]
    while {[$edges has_next]} {
      set edge [$edges next]
      if {[$edge is_disabled_constant]} {
        continue
      }
      set role [$edge role]
      if {$role in {"Reg Clk to Q" "Latch En to Q"}} {
        dict set port_registers "out [sta::get_full_name [$edge from_pin]]" 1
      } elseif {$role in {wire combinational}} {
        lappend back [$edge from_pin]
      }
    }
    $edges finish
  }
  foreach entry [dict keys $port_registers] {
    puts $details "portpath $entry"
  }
}
# stronger drivers on the clock ports
# Only these lines see them, since every figure above is written first.
foreach cell $::env(CLOCK_PORT_DRIVERS) {
  dict for {name entry} $ports {
    set_driving_cell -lib_cell $cell -pin Y [get_ports $name]
  }
  sta::find_timing -full_update
  dict for {name entry} $ports {
    lassign $entry port clock
    set start [arrival $port $clock]
    foreach load [wire_loads $port] {
      set end [arrival $load $clock]
      set delay [expr {$start eq "" || $end eq "" ? "" : $end - $start}]
      set output [get_pins -quiet -of_objects [$load instance] -filter "direction == output"]
      set after [expr {[llength $output] == 1 ? [arrival $output $clock] : ""}]
      puts $details "driver $cell $name $clock [slew $port] [slew $load] [picoseconds $start] [picoseconds $delay]\
        [picoseconds $after] [sta::get_full_name $load]"
    }
  }
}

puts $details end
close $details
puts "figure clock_pins [dict size $seen]"
