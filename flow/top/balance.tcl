set_wire_rc -clock -layer M5
source [file join [file dirname [info script]] clock_slew.tcl]
set ::chain_master [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]
source /opt/signoff/sdc.tcl

# partition register insertion at each corner, from its views
set ::insertion {}
foreach corner {slow fast} {
  set path [file join $::env(PARTITION_VIEWS) freshet_partition_$corner.insertion]
  set file [open $path]
  if {![regexp {^mean ([0-9.]+) } [gets $file] -> mean]} { error "balance.tcl: no mean insertion in $path" }
  close $file
  dict set ::insertion $corner [expr {$mean * 1e-12}]
}

# clock arrival at a pin, by clock and corner
proc arrival {pin clock} {
  set times [::clock_arrival::at_vertex [lindex [[get_pins $pin] vertices] 0] rise 1]
  if {![dict exists $times $clock]} { error "balance.tcl: $clock does not reach $pin" }
  return [dict get $times $clock]
}

# registers below a clock net, through buffers and gates
proc registers_below {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    if {[regexp {^(SDF|DFF|DHL|DLL)} [$master getName]]} {
      lappend found [string map {\\ ""} [$inst getName]]/[[$iterm getMTerm] getName]
      continue
    }
    foreach out [$inst getITerms] {
      if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend found {*}[registers_below [$out getNet]] }
    }
  }
  return $found
}

proc mean_arrival {pins clock} {
  set sums {}
  foreach pin $pins {
    dict for {corner time} [arrival $pin $clock] { dict lappend sums $corner $time }
  }
  return [dict map {corner times} $sums { expr {[tcl::mathop::+ {*}$times] / [llength $times]} }]
}

# spine chains of one group, one for each region that holds its registers
proc spine_chains {group} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp "^(clock_spine_${group}_\\d+(?:g|k\\d+)?_chain)_0\$" [$inst getName] -> prefix]} { lappend found $prefix }
  }
  if {![llength $found]} { error "balance.tcl: no spine chain for group $group" }
  return [lsort $found]
}

# last buffer of a chain and the net it drives
proc chain_end {prefix} {
  set last -1
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp "^${prefix}_(\\d+)\$" [$inst getName] -> stage]} { set last [expr {max($last, $stage)}] }
  }
  if {$last < 0} { error "balance.tcl: no chain $prefix" }
  return $last
}

proc chain_length {prefix} {
  if {[[ord::get_db_block] findInst ${prefix}_0] eq "NULL"} { return 0 }
  return [expr {[chain_end $prefix] + 1}]
}

# the first stage of a partition chain, between the group root and the
# two partition clock pins
proc start_partition_chain {prefix} {
  set block [ord::get_db_block]
  if {![regexp {^clock_partition_(\d+)_chain$} $prefix -> group]} { error "balance.tcl: $prefix is no partition chain" }
  set root [$block findInst clock_group_root_$group]
  set net [[$root findITerm Y] getNet]
  set inst [odb::dbInst_create $block $::chain_master ${prefix}_0]
  $inst setLocation {*}[$root getLocation]
  $inst setPlacementStatus PLACED
  set output [odb::dbNet_create $block ${prefix}_0_net]
  $output setSigType CLOCK
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal] && [[[$iterm getInst] getMaster] isBlock]} {
      $iterm disconnect
      $iterm connect $output
    }
  }
  [$inst findITerm A] connect $net
  [$inst findITerm Y] connect $output
}

# add or remove buffers at the output end of a chain
proc resize_chain {prefix change} {
  set block [ord::get_db_block]
  if {$change > 0 && [chain_length $prefix] == 0} {
    start_partition_chain $prefix
    incr change -1
  }
  set last [chain_end $prefix]
  for {set i 0} {$i < $change} {incr i} {
    set end [$block findInst ${prefix}_$last]
    set net [[$end findITerm Y] getNet]
    incr last
    set inst [odb::dbInst_create $block $::chain_master ${prefix}_$last]
    $inst setLocation {*}[$end getLocation]
    $inst setPlacementStatus PLACED
    set output [odb::dbNet_create $block ${prefix}_${last}_net]
    $output setSigType CLOCK
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} {
        $iterm disconnect
        $iterm connect $output
      }
    }
    [$inst findITerm A] connect $net
    [$inst findITerm Y] connect $output
  }
  for {set i 0} {$i > $change && $last > 0} {incr i -1} {
    set end [$block findInst ${prefix}_$last]
    set input [[$end findITerm A] getNet]
    set output [[$end findITerm Y] getNet]
    foreach iterm [$output getITerms] {
      if {![$iterm isOutputSignal]} {
        $iterm disconnect
        $iterm connect $input
      }
    }
    odb::dbInst_destroy $end
    odb::dbNet_destroy $output
    incr last -1
  }
}

# stages that bring an offset nearest zero at both corners
proc stages_for {offset stage} {
  set best 0
  set best_error 1e9
  for {set n -20} {$n <= 40} {incr n} {
    set error 0
    foreach corner {slow fast} {
      set error [expr {max($error, abs([dict get $offset $corner] - $n * [dict get $stage $corner]))}]
    }
    if {$error < $best_error} {
      set best $n
      set best_error $error
    }
  }
  return $best
}

proc ps {times} {
  return [format "SS %.1f FF %.1f" [expr {[dict get $times slow] * 1e12}] [expr {[dict get $times fast] * 1e12}]]
}

proc shifted {times change stage} {
  return [dict map {corner time} $times { expr {$time + $change * [dict get $stage $corner]} }]
}
# The spine's registers aim at the partitions' mean register arrival, plus
# a lead at each corner (TOP_BALANCE_LEAD, ps at SS and FF): the placement's
# estimate puts the partition pins earlier, against the spine, than routing
# does (run top-shallow: the spine registers of groups 0 and 1 sat 341 to
# 369 ps at TT inside the partitions' 357 to 393, about 12 ps early).
set ::lead {slow 0 fast 0}
if {[info exists ::env(TOP_BALANCE_LEAD)]} {
  lassign $::env(TOP_BALANCE_LEAD) lead_slow lead_fast
  set ::lead [dict create slow [expr {$lead_slow * 1e-12}] fast [expr {$lead_fast * 1e-12}]]
}
proc group_target {group} {
  set pins [list u_partition_$group/core_clk u_partition_[expr {$group + 4}]/core_clk]
  return [dict map {corner time} [mean_arrival $pins core_clk] {
    expr {$time + [dict get $::insertion $corner] + [dict get $::lead $corner]}
  }]
}

# chain balance
# Every group's partition chain takes the same length, so that the four
# groups arrive together, as capture needs. Each spine chain then brings its
# group's registers to the partitions' mean register arrival, and the hclk
# and test-control chains bring theirs to group 1's and the groups' mean.
# Each round measures and resizes, until a round changes nothing, since a
# chain's last stage also drives its new load.
# update brings the parasitics up to date after a round's changes, and
# test_clk is a clock of its own while the test-control chain is measured.
# Returns the chains that changed.
proc balance_chains {rounds update update_first} {
  set changed {}
  set_propagated_clock [all_clocks]
  unset_case_analysis [get_ports test_clk]
  create_clock -name test_probe -period 2500 [get_ports test_clk]
  set_propagated_clock [get_clocks test_probe]
  for {set round 1} {$round <= $rounds} {incr round} {
    if {$round > 1 || $update_first} { {*}$update }
    sta::worst_slack_cmd max
    # stage delay from the partition chain, or from a spine chain where
    # the partitions hang on their group root
    # once the partition chains are trimmed, the stage measured last
    # before the trim stands, since the trim buffer sits inside the chain
    if {[info exists ::partition_trimmed]} {
      set stage $::chain_stage
    } else {
      set reference clock_partition_0_chain
      if {[chain_length $reference] == 0} { set reference [lindex [spine_chains 0] 0] }
      set stage {}
      foreach corner {slow fast} {
        set last [chain_end $reference]
        set first [dict get [arrival ${reference}_0/A core_clk] $corner]
        set end [dict get [arrival ${reference}_$last/Y core_clk] $corner]
        dict set stage $corner [expr {($end - $first) / ($last + 1)}]
      }
      set ::chain_stage $stage
    }
    puts "round $round: chain stage [ps $stage]"

    set offsets {}
    set group_delay {}
    set worst {slow 1 fast 1}
    for {set group 0} {$group < 4} {incr group} {
      set pins [list u_partition_$group/core_clk u_partition_[expr {$group + 4}]/core_clk]
      set target [group_target $group]
      puts "round $round: group $group partitions [ps $target]"
      foreach prefix [spine_chains $group] {
        set registers [registers_below [[[[ord::get_db_block] findInst ${prefix}_[chain_end $prefix]] findITerm Y] getNet]]
        set spine [mean_arrival $registers core_clk]
        set offset [dict map {corner time} $target { expr {$time - [dict get $spine $corner]} }]
        dict set offsets $prefix $offset
        if {[dict get $offset slow] < [dict get $worst slow]} { set worst $offset }
        puts "round $round: $prefix, [llength $registers] registers, [ps $spine], offset [ps $offset]"
      }
      set root [arrival clock_group_root_$group/A core_clk]
      dict set group_delay $group [dict map {corner time} $target { expr {$time - [dict get $root $corner]} }]
    }
    set partition_change [stages_for [dict map {corner time} $worst { expr {-$time} }] $stage]
    # With TOP_PARTITION_TRIM the partition chains take whole stages only
    # up to the latest spine chain's need at both corners, and
    # trim_partition_chains adds the rest below a stage afterwards: rounded
    # to the nearest stage, they waited up to half a stage longer than any
    # spine chain needed, and that wait is all in the partition pins'
    # arrival.
    # A removal still goes by the nearest stage, and 3 ps late counts as on
    # time.
    if {[info exists ::env(TOP_PARTITION_TRIM)] && [llength $::env(TOP_PARTITION_TRIM)] && $partition_change > 0} {
      set whole 1e9
      foreach corner {slow fast} {
        set whole [expr {min($whole, floor((-[dict get $worst $corner] - 3e-12) / [dict get $stage $corner]))}]
      }
      set partition_change [expr {max(0, int($whole))}]
    }
    set partition_change [expr {max($partition_change, -max(0, [chain_length clock_partition_0_chain] - 1))}]
    if {[info exists ::partition_trimmed]} { set partition_change 0 }
    set changes {}
    for {set group 0} {$group < 4} {incr group} {
      dict set changes clock_partition_${group}_chain $partition_change
      dict set group_delay $group [shifted [dict get $group_delay $group] $partition_change $stage]
    }
    dict for {prefix offset} $offsets {
      dict set changes $prefix [stages_for [shifted $offset $partition_change $stage] $stage]
    }

    # hclk registers at group 1's depth below the muxes that share its gate
    set registers [registers_below [[[[ord::get_db_block] findInst clock_hclk_chain_[chain_end clock_hclk_chain]] findITerm Y] getNet]]
    set ahb [mean_arrival $registers hclk]
    set mux [arrival clock_hclk_root/A hclk]
    set offset [dict map {corner time} [dict get $group_delay 1] { expr {$time - ([dict get $ahb $corner] - [dict get $mux $corner])} }]
    dict set changes clock_hclk_chain [stages_for $offset $stage]
    puts "round $round: hclk, [llength $registers] registers, offset [ps $offset]"

    # test-control registers at the groups' depth below the test trunk,
    # through a group gate and a mux
    set registers [registers_below [[[[ord::get_db_block] findInst clock_control_chain_[chain_end clock_control_chain]] findITerm Y] getNet]]
    set control [mean_arrival $registers test_probe]
    set sums {}
    for {set group 0} {$group < 4} {incr group} {
      set gate [arrival u_test_control/u_group_gate_$group/u_icg/GCLK test_probe]
      set quarter [arrival clock_core_quarter_[expr {$group < 2 ? "west" : "east"}]/Y core_clk]
      set root [arrival clock_group_root_$group/A core_clk]
      dict for {corner time} [dict get $group_delay $group] {
        set mux [expr {[dict get $root $corner] - [dict get $quarter $corner]}]
        dict lappend sums $corner [expr {[dict get $gate $corner] + $mux + $time - [dict get $control $corner]}]
      }
    }
    set offset [dict map {corner times} $sums { expr {[tcl::mathop::+ {*}$times] / [llength $times]} }]
    dict set changes clock_control_chain [stages_for $offset $stage]
    puts "round $round: test control, [llength $registers] registers, offset [ps $offset]"

    if {[lsort -unique [dict values $changes]] eq "0"} break
    dict for {prefix change} $changes {
      if {$change == 0} continue
      puts "round $round: $prefix [format %+d $change] stages"
      resize_chain $prefix $change
      lappend changed $prefix
    }
  }
  delete_clock [get_clocks test_probe]
  set_case_analysis 0 [get_ports test_clk]
  return [lsort -unique $changed]
}

# Fine trim below one chain stage: the last stage of each spine chain takes
# the buffer, of those given, that brings its registers' mean nearest the
# group's target at both corners, alone or behind one small buffer of
# those given in delays (at the same place, named PREFIX_trim), without a
# slew over max_slew (ps) at the pins that the last stage drives. The wires
# stay as they are, so only the timing is brought up to date.
proc trim_chains {masters delays max_slew} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set_propagated_clock [all_clocks]
  sta::worst_slack_cmd max
  set trimmed 0
  for {set group 0} {$group < 4} {incr group} {
    set target [group_target $group]
    foreach prefix [spine_chains $group] {
      set last [$block findInst ${prefix}_[chain_end $prefix]]
      set output [[$last findITerm Y] getNet]
      set registers [registers_below $output]
      set loads {}
      foreach iterm [$output getITerms] {
        if {![$iterm isOutputSignal]} { lappend loads [string map {\\ ""} [[$iterm getInst] getName]]/[[$iterm getMTerm] getName] }
      }
      set original [[$last getMaster] getName]
      set best [list "" $original]
      set best_error 1e9
      set report {}
      foreach delay [concat [list ""] $delays] {
        if {$delay ne ""} { set trim [add_trim $prefix $last $delay] }
        foreach name $masters {
          set master [$db findMaster $name]
          if {$master eq "NULL"} { error "balance.tcl: no cell $name" }
          $last swapMaster $master
          # arrivals are read from the last update, so time the swap first
          sta::worst_slack_cmd max
          set slew 0
          foreach pin $loads { set slew [expr {max($slew, [get_property [get_pins $pin] slew_max])}] }
          set spine [mean_arrival $registers core_clk]
          set error 0
          foreach corner {slow fast} {
            set error [expr {max($error, abs([dict get $target $corner] - [dict get $spine $corner]))}]
          }
          lappend report [format "%s%s %.1f" [expr {$delay eq "" ? "" : "$delay+"}] $name [expr {$error * 1e12}]]
          if {$slew > $max_slew} continue
          if {$error < $best_error} {
            set best [list $delay $name]
            set best_error $error
          }
        }
        if {$delay ne ""} { remove_trim $last $trim }
      }
      lassign $best delay name
      if {$delay ne ""} { add_trim $prefix $last $delay }
      $last swapMaster [$db findMaster $name]
      sta::worst_slack_cmd max
      if {$best ne [list "" $original]} { incr trimmed }
      puts [format "trim: %s, %s%s (was %s), %.1f ps off: %s" $prefix [expr {$delay eq "" ? "" : "$delay then "}] $name $original \
        [expr {$best_error * 1e12}] [join $report ", "]]
    }
  }
  return $trimmed
}

# a small buffer in front of a chain's last stage, and its removal
proc add_trim {prefix last master_name} {
  set block [ord::get_db_block]
  set input [[$last findITerm A] getNet]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master_name] ${prefix}_trim]
  $inst setLocation {*}[$last getLocation]
  $inst setPlacementStatus PLACED
  set net [odb::dbNet_create $block ${prefix}_trim_net]
  $net setSigType CLOCK
  [$last findITerm A] disconnect
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $net
  [$last findITerm A] connect $net
  return $inst
}
proc remove_trim {last trim} {
  set input [[$trim findITerm A] getNet]
  set net [[$trim findITerm Y] getNet]
  [$last findITerm A] disconnect
  odb::dbInst_destroy $trim
  odb::dbNet_destroy $net
  [$last findITerm A] connect $input
}

# Branch split: a buffer of the tree builder that drives more than
# max_fanout other clock buffers is joined by a twin of the same cell,
# and the two take one half each of its loads, split at the median of the
# loads' wider side, each buffer at the centre of its half. Buffers of
# the tree builder with 13 or 14 leaf buffers over about 45 x 20 um read
# 66 to 85 ps at TT at their loads after routing, and none with 11 or
# fewer read more than 53 (run top-shallow, third run). A buffer whose
# loads and itself spread over more than max_span um (half the perimeter
# of their box) is split as well: the root of group 0's region-0 tree
# drove 7 buffers over 124.6 um and read 63.7 ps at TT after routing, and
# still 62.4 ps as a BUFx24, where no other buffer of the tree builder
# spread over more than 87 um or read more than 55.1 ps (run top-shallow,
# fourth run). The routed ECO stage then split it, after the chain balance.
# A buffer is split too where the input capacitance of its loads times the
# distance to its farthest load (x plus y) is over max_load_reach (fF um):
# the far loads then hang on a long trunk of minimum-width wire, whose
# resistance a stronger driver does not mend. A buffer of 8 leaf buffers
# and an INVx13 dummy load, 27.6 fF up to 51.2 um away (1413 fF um), read
# 71.6 ps at TT at its far loads after routing, as a BUFx24 too, where no
# buffer of the tree builder under 1300 fF um read more than 54.4 ps
# (runs/make-signoff-1.2b).
proc split_clock_branches {max_fanout {max_span 1e9} {max_load_reach 1e9}} {
  set block [ord::get_db_block]
  set split 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![regexp {^clkbuf_\d+_} $name] || [string match clkbuf_leaf_* $name]} continue
    set output [[$inst findITerm Y] getNet]
    if {$output eq "NULL"} continue
    set loads {}
    # the tree builder's dummy loads (clkload*) count with the branch:
    # one beside clkbuf_1_1__f_clock_spine_2_2_chain_0_net kept that buffer,
    # with 7 leaf buffers over 121.7 um, out of the split, and after routing
    # its loads read 72.2 ps at TT as a BUFx16f and 69.9 ps as a BUFx24
    # (run release-1.2)
    set buffers 0
    foreach iterm [$output getITerms] {
      if {[$iterm isOutputSignal]} continue
      set load [$iterm getInst]
      if {[string match BUF* [[$load getMaster] getName]]} {
        incr buffers
      } elseif {![string match clkload* [$load getName]]} {
        set loads {}
        break
      }
      lappend loads $iterm
    }
    if {![llength $loads] || $buffers == 0} continue
    lassign [$inst getLocation] x y
    set xs [list $x]
    set ys [list $y]
    set reach 0.0
    set load_cap 0.0
    foreach iterm $loads {
      lassign [[$iterm getInst] getLocation] lx ly
      lappend xs $lx
      lappend ys $ly
      set reach [expr {max($reach, (abs($lx - $x) + abs($ly - $y)) / 1000.0)}]
      set pin [get_pins -quiet [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
      if {[llength $pin] != 1 || [set port [$pin liberty_port]] eq "NULL"} {
        error "split_clock_branches: no Liberty port at [[$iterm getInst] getName]"
      }
      set load_cap [expr {$load_cap + [$port capacitance NULL max] * 1e15}]
    }
    set span [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] +
                     [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / 1000.0}]
    if {$buffers <= $max_fanout && $span <= $max_span && $load_cap * $reach <= $max_load_reach} continue
    puts [format "split_clock_branches: %s, %d buffers, %.1f um, %.1f fF up to %.1f um away" \
      $name $buffers $span $load_cap $reach]
    split_clock_cell $inst
    incr split
  }
  return $split
}

# Partition trim: the last stage of every partition chain takes the one
# buffer of those given, alone or behind one small buffer of those given
# in delays, that brings the latest spine chain nearest its group's target
# at both corners; the same choice for all four groups, so that they
# arrive together. Buffers weaker than the chain's own are left out, since
# the last stage drives both partition pins. Run after balance_chains and
# before trim_chains, which then aims every spine chain at the new targets.
proc trim_partition_chains {masters delays} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set_propagated_clock [all_clocks]
  sta::worst_slack_cmd max
  if {[chain_length clock_partition_0_chain] == 0} {
    puts "trim: partition chains have no stage, left as they are"
    return 0
  }
  set lasts {}
  for {set group 0} {$group < 4} {incr group} {
    lappend lasts [$block findInst clock_partition_${group}_chain_[chain_end clock_partition_${group}_chain]]
  }
  set chains {}
  for {set group 0} {$group < 4} {incr group} {
    foreach prefix [spine_chains $group] {
      set output [[[$block findInst ${prefix}_[chain_end $prefix]] findITerm Y] getNet]
      lappend chains [list $group $prefix [registers_below $output]]
    }
  }
  # the latest spine chain's offset (target minus its mean) at each corner
  proc latest {chains} {
    set worst {slow 1 fast 1}
    set targets {}
    foreach chain $chains {
      lassign $chain group prefix registers
      if {![dict exists $targets $group]} { dict set targets $group [group_target $group] }
      set spine [mean_arrival $registers core_clk]
      foreach corner {slow fast} {
        set offset [expr {[dict get $targets $group $corner] - [dict get $spine $corner]}]
        if {$offset < [dict get $worst $corner]} { dict set worst $corner $offset }
      }
    }
    return $worst
  }
  set original [[[lindex $lasts 0] getMaster] getName]
  set best [list "" $original]
  set best_error 1e9
  set report {}
  foreach delay [concat [list ""] $delays] {
    set trims {}
    if {$delay ne ""} {
      for {set group 0} {$group < 4} {incr group} {
        lappend trims [add_trim clock_partition_${group}_chain [lindex $lasts $group] $delay]
      }
    }
    foreach name $masters {
      set master [$db findMaster $name]
      if {$master eq "NULL"} { error "balance.tcl: no cell $name" }
      foreach last $lasts { $last swapMaster $master }
      sta::worst_slack_cmd max
      set worst [latest $chains]
      set error [expr {max(abs([dict get $worst slow]), abs([dict get $worst fast]))}]
      lappend report [format "%s%s %s" [expr {$delay eq "" ? "" : "$delay+"}] $name [ps $worst]]
      if {$error < $best_error} {
        set best [list $delay $name]
        set best_error $error
      }
    }
    if {$delay ne ""} {
      foreach last $lasts trim $trims { remove_trim $last $trim }
    }
  }
  lassign $best delay name
  for {set group 0} {$group < 4} {incr group} {
    if {$delay ne ""} { add_trim clock_partition_${group}_chain [lindex $lasts $group] $delay }
    [lindex $lasts $group] swapMaster [$db findMaster $name]
  }
  set ::partition_trimmed 1
  sta::worst_slack_cmd max
  puts [format "trim: partition chains, %s%s (was %s), latest spine chain %s: %s" [expr {$delay eq "" ? "" : "$delay then "}] \
    $name $original [ps [latest $chains]] [join $report ", "]]
  return [expr {$best ne [list "" $original]}]
}
