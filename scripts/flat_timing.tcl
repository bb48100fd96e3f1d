set libraries $::env(TIMING_LIBERTY)

# clock gates opened for the load
# The load holds the sampling gate open by its test enable, and OpenSTA passes
# no clock through the kit's gate condition (ENA) + (!ENA * SE) while ENA is
# unknown, so the SEQ libraries are read from copies without it.
if {$::env(TIMING_OPEN_GATES) ne ""} {
  source [file join [file dirname [file dirname [file normalize [info script]]]] flow/top/open_gates.tcl]
  lassign [open_gate_libs $libraries $::env(TIMING_OPEN_GATES)] libraries count
  puts "figure open_gates $count"
}

foreach library $libraries {
  read_liberty $library
}
foreach netlist $::env(TIMING_NETLISTS) {
  read_verilog $netlist
}
link_design $::env(TIMING_DESIGN)

# parasitics, each file under the instance it belongs to
foreach {path spef} $::env(TIMING_SPEF) {
  if {$path eq "-"} {
    read_spef $spef
  } else {
    read_spef -path $path $spef
  }
}

# constraints
if {$::env(TIMING_PROPAGATED)} {
  set ::clock_tree_built 1
}
source $::env(TIMING_SDC)
foreach line [split $::env(TIMING_EXTRA) "\n"] {
  if {[string trim $line] ne ""} {
    eval $line
  }
}
if {$::env(TIMING_PROPAGATED)} {
  set_propagated_clock [all_clocks]
}

# figures in ps
foreach {check side} {setup max hold min} {
  puts "figure ${check}_wns [expr {[sta::worst_slack_cmd $side] * 1e12}]"
  puts "figure ${check}_tns [expr {[sta::total_negative_slack_cmd $side] * 1e12}]"
}

# register endpoints inside the partitions and at the top, for flat runs
if {$::env(TIMING_SPLIT)} {
  foreach check {setup hold} property {slack_max slack_min} {
    set worst(inside) 1e30
    set worst(top) 1e30
    set failing(inside) 0
    set failing(top) 0
    foreach pin [all_registers -data_pins] {
      set slack [get_property $pin $property]
      if {$slack eq "" || $slack eq "INF"} {
        continue
      }
      set where [expr {[string match u_partition_* [get_full_name $pin]] ? "inside" : "top"}]
      set worst($where) [expr {min($worst($where), $slack)}]
      if {$slack < 0} {
        incr failing($where)
      }
    }
    foreach where {inside top} {
      puts "figure ${check}_wns_$where $worst($where)"
      puts "figure ${check}_failing_$where $failing($where)"
    }
  }
  report_checks -path_delay max -group_path_count 3 -format end
  report_checks -path_delay min -group_path_count 3 -format end
  report_checks -path_delay max -fields {slew cap input_pins} -digits 1
  report_checks -path_delay min -fields {slew cap input_pins} -digits 1
}

# load endpoints, each with the start of its worst path
if {$::env(TIMING_LOAD_PORT) ne ""} {
  set pins [get_ports -quiet $::env(TIMING_LOAD_PORT)]
  foreach pin [all_registers -data_pins] {
    if {[string match u_test_control/*/D [get_full_name $pin]]} {
      lappend pins $pin
    }
  }
  foreach pin $pins {
    foreach check {setup hold} side {max min} {
      set ends [find_timing_paths -to $pin -path_delay $side -group_path_count 1 -endpoint_path_count 1]
      if {[llength $ends]} {
        set end [lindex $ends 0]
        puts "endpoint $check [get_full_name $pin] [expr {[$end slack] * 1e12}] [get_full_name [get_property $end startpoint]]"
      } else {
        puts "endpoint $check [get_full_name $pin] none -"
      }
    }
  }
  report_checks -path_delay max -group_path_count 10 -format end
  report_checks -path_delay min -group_path_count 10 -format end
  report_checks -path_delay max -fields {slew cap input_pins} -digits 1
  report_checks -path_delay min -fields {slew cap input_pins} -digits 1
}
