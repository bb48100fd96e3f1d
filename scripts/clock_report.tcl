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
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend pending $source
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

set output [open $::env(CLOCK_SLEWS) w]
dict for {pin _} $seen {
  set slew [get_property $pin slew_max]
  if {$slew ne ""} {
    set kind [expr {[dict exists $registers $pin] ? "register" : "network"}]
    puts $output "[format %.2f $slew] $kind [sta::get_full_name $pin]"
  }
}
close $output
puts "figure clock_pins [dict size $seen]"
