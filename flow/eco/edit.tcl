source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_START)
source $::env(PLATFORM_DIR)/setRC.tcl
read_sdc $::env(TOP_SDC_FILE)
set_thread_count $::env(NUM_CORES)

set block [ord::get_db_block]
set db [ord::get_db]
set prefix eco1

# start cells: name, master, place and status
set start [dict create]
foreach inst [$block getInsts] {
  dict set start [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getPlacementStatus]]
}
puts "eco: [dict size $start] cells in the start database"

# queries
proc plain {name} {
  return [string map {\\ ""} $name]
}

proc find_flop {pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match $pattern [plain [$inst getName]]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "eco: [llength $found] cells match $pattern, not one"
  }
  return [lindex $found 0]
}

proc pin_net {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    error "eco: [$inst getName]/$pin is not connected"
  }
  return [$iterm getNet]
}

proc find_net {name} {
  set net [[ord::get_db_block] findNet $name]
  if {$net eq "NULL"} {
    error "eco: no net $name"
  }
  return $net
}

set state_idle [pin_net [find_flop {u_core_registers/state\[0\]$*}] QN]
set request_seen [pin_net [find_flop {u_core_registers/u_request_sync/stage\[1\]$*}] QN]
set request_write [pin_net [find_flop {u_ahb_registers/request_write$*}] QN]
for {set bit 0} {$bit < 5} {incr bit} {
  set index_n($bit) [pin_net [find_flop "u_ahb_registers/request_index\\\[$bit\\\]\$*"] QN]
}
set core_reset_n [pin_net [find_flop {u_reset_control/g_branch\[1\].branch_rst$*}] QN]
set hold_any_n [pin_net [find_flop {u_re_fanout/re_hold_any$*}] QN]
set slot_start [find_net slot_start]
set slot_start_flop [find_flop {u_fft_ingress/slot_start$*}]
set slot_start_n [pin_net $slot_start_flop QN]
set slot_start_next [pin_net $slot_start_flop D]
set ingress_reset_n [pin_net [find_flop {u_reset_control/g_branch\[0\].branch_rst$*}] QN]

# the first clock and scan enable of the new registers come from the
# slot number's bit 0, until each is placed
set anchor [find_flop {u_core_registers/slot_number\[0\]$*}]
set anchor_clock [pin_net $anchor CLK]
set anchor_enable [pin_net $anchor SE]

# new cells and nets
set added {}
proc add_cell {master name} {
  global added
  set cell [[ord::get_db] findMaster $master]
  if {$cell eq "NULL"} {
    error "eco: no master $master"
  }
  set inst [odb::dbInst_create [ord::get_db_block] $cell $name]
  if {$inst eq "NULL"} {
    error "eco: $name exists"
  }
  lappend added $inst
  return $inst
}

proc add_net {name} {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  if {$net eq "NULL"} {
    error "eco: net $name exists"
  }
  return $net
}

proc gate {master name inputs} {
  global prefix
  set inst [add_cell $master ${prefix}_$name]
  set output [add_net ${prefix}_$name]
  foreach {pin net} $inputs {
    [$inst findITerm $pin] connect $net
  }
  [$inst findITerm Y] connect $output
  return $output
}

proc register {master name next} {
  global anchor_clock anchor_enable
  set inst [add_cell $master $name]
  [$inst findITerm CLK] connect $anchor_clock
  [$inst findITerm SE] connect $anchor_enable
  [$inst findITerm D] connect $next
  return $inst
}

# loads of a net, scan inputs aside, moved to a new driver's net
proc move_loads {from to keep} {
  set moved 0
  foreach iterm [$from getITerms] {
    if {[$iterm isOutputSignal] || [[$iterm getMTerm] getName] eq "SI" || [$iterm getInst] in $keep} {
      continue
    }
    $iterm disconnect
    $iterm connect $to
    incr moved
  }
  if {$moved == 0} {
    error "eco: [$from getName] has no load to move"
  }
  return $moved
}

# global routing follows the edits
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) $::env(ROUTING_LAYER_ADJUSTMENT)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
global_route -start_incremental

# register write decode
for {set bit 0} {$bit < 4} {incr bit} {
  set index($bit) [gate INVx1_ASAP7_75t_R index_$bit [list A $index_n($bit)]]
}
set core_reset [gate INVx3_ASAP7_75t_R core_reset [list A $core_reset_n]]
set write [gate NOR3x1_ASAP7_75t_R write [list A $state_idle B $request_seen C $request_write]]
set index_4_to_7 [gate AND3x1_ASAP7_75t_R index_4_to_7 [list A $index_n(4) B $index_n(3) C $index(2)]]
set index_8 [gate AND5x1_ASAP7_75t_R index_8 [list A $index_n(4) B $index(3) C $index_n(2) D $index_n(1) E $index_n(0)]]
set index_per_slot [gate OR2x2_ASAP7_75t_R index_per_slot [list A $index_4_to_7 B $index_8]]
set index_slot [gate AND3x1_ASAP7_75t_R index_slot [list A $index_4_to_7 B $index(1) C $index(0)]]

# stall and slot-write ages
# the stall registers drive the ingress hold across the spine, so they are
# of double strength
set stall_next [gate AND3x2_ASAP7_75t_R stall_next [list A $write B $index_per_slot C $core_reset_n]]
set slot_next [gate AND3x2_ASAP7_75t_R slot_next [list A $write B $index_slot C $core_reset_n]]
set stall_0 [register SDFHx2_ASAP7_75t_R {u_core_registers/stall_age\[0\]$_SDFF_PP0_} $stall_next]
set slot_0 [register SDFHx1_ASAP7_75t_R {u_core_registers/slot_write_age\[0\]$_SDFF_PP0_} $slot_next]
set stall_0_n [add_net ${prefix}_stall_age_0_n]
set slot_0_n [add_net ${prefix}_slot_write_age_0_n]
[$stall_0 findITerm QN] connect $stall_0_n
[$slot_0 findITerm QN] connect $slot_0_n
set stall_age_next [gate NOR2x1_ASAP7_75t_R stall_age [list A $core_reset B $stall_0_n]]
set slot_age_next [gate NOR2x1_ASAP7_75t_R slot_write_age [list A $core_reset B $slot_0_n]]
set stall_1 [register SDFHx2_ASAP7_75t_R {u_core_registers/stall_age\[1\]$_SDFF_PP0_} $stall_age_next]
set slot_1 [register SDFHx1_ASAP7_75t_R {u_core_registers/slot_write_age\[1\]$_SDFF_PP0_} $slot_age_next]
set stall_1_n [add_net ${prefix}_stall_age_1_n]
set slot_1_n [add_net ${prefix}_slot_write_age_1_n]
[$stall_1 findITerm QN] connect $stall_1_n
[$slot_1 findITerm QN] connect $slot_1_n

# slot-start guard: the pop of a slot's first beat and the three cycles after it
# The pop is taken from the slot_start flop's input, which is the pop out of
# reset, rather than from the ingress head: the head's slot flag starts the
# generators' critical path, and a second load on it cost that path 32 ps.
# In reset the hold and fft_tready flops load 0 either way.
set slot_pop_n [gate INVx1_ASAP7_75t_R slot_pop_n [list A $slot_start_next]]
set ingress_reset [gate INVx1_ASAP7_75t_R ingress_reset [list A $ingress_reset_n]]
set gap_0_next [gate NOR2x1_ASAP7_75t_R slot_gap_0 [list A $ingress_reset B $slot_start_n]]
set gap_0 [register SDFHx1_ASAP7_75t_R {u_fft_ingress/slot_gap\[0\]$_SDFF_PP0_} $gap_0_next]
set gap_0_n [add_net ${prefix}_slot_gap_0_n]
[$gap_0 findITerm QN] connect $gap_0_n
set gap_1_next [gate NOR2x1_ASAP7_75t_R slot_gap_1 [list A $ingress_reset B $gap_0_n]]
set gap_1 [register SDFHx1_ASAP7_75t_R {u_fft_ingress/slot_gap\[1\]$_SDFF_PP0_} $gap_1_next]
set gap_1_n [add_net ${prefix}_slot_gap_1_n]
[$gap_1 findITerm QN] connect $gap_1_n
set guard_n [gate AND4x1_ASAP7_75t_R slot_guard_n [list A $slot_pop_n B $slot_start_n C $gap_0_n D $gap_1_n]]

# the ingress hold takes the stall and the guard with re_hold_any
set hold_inst [add_cell AND4x1_ASAP7_75t_R ${prefix}_hold]
set hold_any_gated_n [add_net ${prefix}_hold_n]
puts "eco: [move_loads $hold_any_n $hold_any_gated_n {}] loads of [$hold_any_n getName] moved behind the stall and the guard"
[$hold_inst findITerm A] connect $hold_any_n
[$hold_inst findITerm B] connect $stall_0_n
[$hold_inst findITerm C] connect $stall_1_n
[$hold_inst findITerm D] connect $guard_n
[$hold_inst findITerm Y] connect $hold_any_gated_n

# the slot count skips a slot start that follows a SLOT write by one or two cycles
set count_inst [add_cell AND3x1_ASAP7_75t_R ${prefix}_slot_start]
set slot_counted [add_net ${prefix}_slot_start]
puts "eco: [move_loads $slot_start $slot_counted {}] loads of slot_start moved behind the slot-write ages"
[$count_inst findITerm A] connect $slot_start
[$count_inst findITerm B] connect $slot_0_n
[$count_inst findITerm C] connect $slot_1_n
[$count_inst findITerm Y] connect $slot_counted

# scan: the register file's four registers join the slot number's chain
# ahead of its bit 0, and the guard's two the ingress slot start's chain
# ahead of that flop, each in its own stagger group
proc join_chain {anchor flops} {
  set link [pin_net $anchor SI]
  [$anchor findITerm SI] disconnect
  foreach inst $flops {
    [$inst findITerm SI] connect $link
    set link [pin_net $inst QN]
  }
  [$anchor findITerm SI] connect $link
}
set joins [list $anchor [list $stall_0 $stall_1 $slot_0 $slot_1] $slot_start_flop [list $gap_0 $gap_1]]
foreach {flop flops} $joins {
  join_chain $flop $flops
}
global_connect
puts "eco: [llength $added] cells added"

# scan map: the start's chains with the new registers ahead of their anchors
set source [open $::env(ECO_START_CHAINS)]
set target [open $::env(REPORTS_DIR)/scan_chains.txt w]
puts $target [gets $source]
set shifts [dict create]
while {[gets $source line] >= 0} {
  lassign [split $line " "] chain order flop
  if {[dict exists $shifts $chain]} {
    incr order [dict get $shifts $chain]
  }
  foreach {anchor_flop flops} $joins {
    if {$flop eq [$anchor_flop getName]} {
      foreach inst $flops {
        puts $target "$chain $order [$inst getName]"
        incr order
      }
      dict incr shifts $chain [llength $flops]
    }
  }
  puts $target "$chain $order $flop"
}
close $source
close $target
if {[dict size $shifts] != [llength $joins] / 2} {
  error "eco: an anchor is on no chain of the start's scan map"
}

# places: each new cell goes on the run of fillers and decaps nearest the
# mean of its pins on start cells (clock and scan enable aside) that is
# wide enough for it; only that run is taken out, and its rest is filled
set rows {}
foreach row [$block getRows] {
  lassign [$row getOrigin] x y
  dict set rows $y [list $row [$row getOrient]]
}
set spares [dict create]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match FILLER* $master] || [string match DECAP* $master]} {
    lassign [$inst getLocation] x y
    dict lappend spares $y [list $x [[$inst getMaster] getWidth] $inst]
  }
}
dict for {y runs} $spares {
  dict set spares $y [lsort -integer -index 0 $runs]
}

# a new cell's target is the mean of its pins' peers on start cells (clock,
# scan enable and scan input aside), or, for a cell whose peers are all
# new, the mean of their targets, which a few rounds settle
proc pin_centre {inst targets} {
  global start
  set fixed {}
  set moving {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK} || [[$iterm getMTerm] getName] in {CLK SE SI}} {
      continue
    }
    foreach other [$net getITerms] {
      set peer [$other getInst]
      set name [$peer getName]
      if {$peer eq $inst || [[$other getMTerm] getName] eq "SI"} {
        continue
      }
      if {[dict exists $start $name]} {
        lassign [$other getAvgXY] found x y
        if {!$found} {
          lassign [$peer getLocation] x y
        }
        lappend fixed [list $x $y]
      } elseif {[dict exists $targets $name]} {
        lappend moving [dict get $targets $name]
      }
    }
  }
  set points [expr {[llength $fixed] ? $fixed : $moving}]
  if {![llength $points]} {
    return {}
  }
  set sum_x 0.0
  set sum_y 0.0
  foreach point $points {
    lassign $point x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  return [list [expr {int($sum_x / [llength $points])}] [expr {int($sum_y / [llength $points])}]]
}

set targets [dict create]
for {set round 0} {$round < 20} {incr round} {
  set next [dict create]
  foreach inst $added {
    set target [pin_centre $inst $targets]
    if {$target ne {}} {
      dict set next [$inst getName] $target
    }
  }
  set targets $next
}
foreach inst $added {
  if {![dict exists $targets [$inst getName]]} {
    error "eco: [$inst getName] reaches no placed cell"
  }
}

# each new register takes the clock leaf and scan enable of its own unit's
# flop nearest its target, so it stays in the unit's stagger group
set neighbours [dict create]
foreach inst [$block getInsts] {
  set name [plain [$inst getName]]
  if {[dict exists $start [$inst getName]] && [string match SDFH* [[$inst getMaster] getName]]} {
    set unit [lindex [split $name /] 0]
    if {$unit in {u_core_registers u_fft_ingress}} {
      dict lappend neighbours $unit $inst
    }
  }
}
foreach inst [list $stall_0 $stall_1 $slot_0 $slot_1 $gap_0 $gap_1] {
  lassign [dict get $targets [$inst getName]] target_x target_y
  set nearest {}
  set best 1e18
  foreach peer [dict get $neighbours [lindex [split [plain [$inst getName]] /] 0]] {
    lassign [$peer getLocation] x y
    set distance [expr {abs($x - $target_x) + abs($y - $target_y)}]
    if {$distance < $best} {
      set best $distance
      set nearest $peer
    }
  }
  foreach pin {CLK SE} {
    [$inst findITerm $pin] disconnect
    [$inst findITerm $pin] connect [pin_net $nearest $pin]
  }
  puts "eco: [$inst getName] on [[pin_net $nearest CLK] getName] beside [$nearest getName]"
}

set taken {}
set placed_log [open $::env(REPORTS_DIR)/eco_places.txt w]
puts $placed_log "cell master x_um y_um target_x_um target_y_um fillers_out"
foreach inst $added {
  lassign [dict get $targets [$inst getName]] target_x target_y
  set width [[$inst getMaster] getWidth]
  set best {}
  set best_cost 1e18
  dict for {y runs} $spares {
    set distance_y [expr {abs($y - $target_y)}]
    if {$distance_y >= $best_cost} {
      continue
    }
    set count [llength $runs]
    for {set first 0} {$first < $count} {incr first} {
      lassign [lindex $runs $first] x0 w0 i0
      if {$i0 in $taken} {
        continue
      }
      set end [expr {$x0 + $w0}]
      set last $first
      while {$end - $x0 < $width && $last + 1 < $count} {
        lassign [lindex $runs [expr {$last + 1}]] xn wn in
        if {$xn != $end || $in in $taken} {
          break
        }
        incr last
        set end [expr {$xn + $wn}]
      }
      if {$end - $x0 < $width} {
        continue
      }
      set cost [expr {abs($x0 + $width / 2 - $target_x) + $distance_y}]
      if {$cost < $best_cost} {
        set best_cost $cost
        set best [list $y $first $last]
      }
    }
  }
  if {$best eq {}} {
    error "eco: no room for [$inst getName]"
  }
  lassign $best y first last
  set runs [dict get $spares $y]
  set names {}
  for {set k $first} {$k <= $last} {incr k} {
    set filler [lindex [lindex $runs $k] 2]
    lappend taken $filler
    lappend names [$filler getName]
  }
  set x [lindex [lindex $runs $first] 0]
  lassign [dict get $rows $y] row orient
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  dict set placed_at [$inst getName] $names
  puts $placed_log "[$inst getName] [[$inst getMaster] getName] [expr {$x / 1000.0}] [expr {$y / 1000.0}] [expr {$target_x / 1000.0}] [expr {$target_y / 1000.0}] [join $names ,]"
}
close $placed_log

set removed_log [open $::env(REPORTS_DIR)/eco_removed.txt w]
foreach filler $taken {
  puts $removed_log [$filler getName]
  odb::dbInst_destroy $filler
}
close $removed_log
puts "eco: [llength $taken] fillers and decaps taken out"

# every start cell is locked while the new ones are legalised
set held {}
foreach inst [$block getInsts] {
  if {[dict exists $start [$inst getName]] && [$inst getPlacementStatus] in {PLACED FIRM}} {
    lappend held [list $inst [$inst getPlacementStatus]]
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
foreach entry $held {
  lassign $entry inst status
  $inst setPlacementStatus $status
}
filler_placement -prefix ECO1_FILL_ $::env(FILL_CELLS)
check_placement -verbose

# what moved, changed master or went
set moved 0
set resized 0
set gone 0
foreach name [dict keys $start] {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    incr gone
    continue
  }
  lassign [dict get $start $name] master place
  if {[$inst getLocation] ne $place} { incr moved }
  if {[[$inst getMaster] getName] ne $master} { incr resized }
}
set new 0
foreach inst [$block getInsts] {
  if {![dict exists $start [$inst getName]]} { incr new }
}
puts "eco: start cells moved $moved, resized $resized, removed $gone; cells added $new"
if {$moved || $resized} {
  error "eco: a start cell moved or changed its master"
}

global_route -end_incremental
estimate_parasitics -global_routing
write_db $::env(RESULTS_DIR)/5_1_eco_grt.odb
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_check_types -max_slew -max_capacitance -violators
foreach inst $added {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    report_checks -path_delay max -to [get_pins [$inst getName]/D] -format full_clock_expanded -digits 1
    report_checks -path_delay min -to [get_pins [$inst getName]/D] -digits 1
  }
}
report_checks -path_delay max -through [get_pins ${prefix}_hold/Y] -format full_clock_expanded -digits 1
report_checks -path_delay min -through [get_pins ${prefix}_hold/Y] -digits 1
report_checks -path_delay max -through [get_pins ${prefix}_slot_start/Y] -digits 1
report_checks -path_delay min -through [get_pins ${prefix}_slot_start/Y] -digits 1
