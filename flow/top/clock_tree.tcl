# top clock distribution
# core_clk and test_clk each run up the middle channel to the centre of the
# spine and out along it as an H-tree of equal branches, one tap for each
# stagger group at the x of its two partitions' clock pins. The group's gate
# and mux sit at the tap, and its root buffer drives delay chains: one to
# both partition pins, and one to the group's registers in each spine
# region. post_cts.tcl sets the chains' lengths so that the spine registers
# meet the partitions' own insertion, and only the leaves below the spine
# chains are left to the tree builder.
source [file join [file dirname [info script]] geometry.tcl]
set_wire_rc -clock -layer M5

set block [ord::get_db_block]
set db [ord::get_db]

# Synthesis builds each clock mux from NAND2x1 gates; the strongest NAND2
# takes about 45 ps off the register latencies.
foreach inst [$block getInsts] {
  set name [string map {\\ ""} [$inst getName]]
  set master [[$inst getMaster] getName]
  if {[regexp {^u_test_control/u_(group|hclk)_mux} $name] && [regsub {^NAND2x[0-9p]+_} $master NAND2x2_ strong]} {
    $inst swapMaster [$db findMaster $strong]
  }
}
# the trunks and roots are common to both halves of every group, so they
# take the fastest threshold; the chains match the partitions' own tree
set trunk_master [$db findMaster BUFx24_ASAP7_75t_SL]
set chain_master [$db findMaster BUFx12_ASAP7_75t_L]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]

proc instance {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} { error "clock_tree.tcl: no instance $name" }
  return $inst
}

proc port_net {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} { error "clock_tree.tcl: no net on port $name" }
  return [$bterm getNet]
}

# a buffer at x y (microns) from a net, driving a new net
proc clock_buffer {name master x y input} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block $master $name]
  $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
  $inst setPlacementStatus PLACED
  set output [odb::dbNet_create $block ${name}_net]
  $output setSigType CLOCK
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $output
  return $output
}

# Repeaters every TOP_CLOCK_REPEAT um along a straight clock segment from
# x0 y0 to x1 y1, named prefix_repeat_k. A long segment driven by one
# buffer is mostly wire delay, which the placement and global-route
# estimates miss by up to 18 ps against extraction; short segments leave
# cell delay, which they predict well.
proc repeaters {prefix master x0 y0 x1 y1 input} {
  set distance [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
  set count [expr {int($distance / $::env(TOP_CLOCK_REPEAT))}]
  set net $input
  for {set k 0} {$k < $count} {incr k} {
    set share [expr {($k + 1.0) / ($count + 1)}]
    set net [clock_buffer ${prefix}_repeat_$k $master [expr {$x0 + $share * ($x1 - $x0)}] [expr {$y0 + $share * ($y1 - $y0)}] $net]
  }
  return $net
}

proc env_or {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
  return $default
}

proc move_loads {loads net} {
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $net
  }
}

proc place_at {inst x y} {
  $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
  $inst setPlacementStatus PLACED
}

# A tie cell that holds one input of a moved cell alone moves with it:
# group gate 0's scan-enable tie stayed where placement had left it, 282 um
# from the gate at its tap, and its constant net read 0.381 ns of slew in
# sign-off (run top-shallow, fourth run).
proc bring_ties {inst} {
  lassign [$inst getLocation] x y
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
    set net [$iterm getNet]
    if {[llength [$net getITerms]] != 2} continue
    foreach other [$net getITerms] {
      set tie [$other getInst]
      if {$tie ne $inst && [string match TIE* [[$tie getMaster] getName]]} {
        $tie setLocation $x $y
        $tie setPlacementStatus PLACED
      }
    }
  }
}

# the output of a mux: the pin whose net leaves the mux's own cells
proc mux_output {cells} {
  foreach inst $cells {
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
      foreach load [[$iterm getNet] getITerms] {
        if {[$load getInst] ni $cells} { return [$iterm getNet] }
      }
    }
  }
  error "clock_tree.tcl: no output found among [llength $cells] mux cells"
}

# cells of one module instance, by name prefix
proc cells_of {prefix} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match $prefix/* [string map {\\ ""} [$inst getName]]]} { lappend found $inst }
  }
  if {![llength $found]} { error "clock_tree.tcl: no cells under $prefix" }
  return $found
}

# taps
# group g holds partitions g and g + 4, one above the spine and one below
set tap_x {}
set spine_bottom 1e9
set spine_top -1e9
for {set group 0} {$group < 4} {incr group} {
  set xs {}
  foreach index [list $group [expr {$group + 4}]] {
    set box [[[instance u_partition_$index] findITerm core_clk] getBBox]
    lappend xs [to_microns [$box xCenter]]
    set outline [[instance u_partition_$index] getBBox]
    if {[$box yCenter] > ([$outline yMin] + [$outline yMax]) / 2} {
      set spine_bottom [expr {min($spine_bottom, [to_microns [$outline yMax]])}]
    } else {
      set spine_top [expr {max($spine_top, [to_microns [$outline yMin]])}]
    }
  }
  if {abs([lindex $xs 0] - [lindex $xs 1]) > 1.0} { error "clock_tree.tcl: group $group clock pins are not above one another: $xs" }
  lappend tap_x [expr {([lindex $xs 0] + [lindex $xs 1]) / 2}]
}
set spine_middle [expr {($spine_bottom + $spine_top) / 2}]
set centre [expr {([lindex $tap_x 1] + [lindex $tap_x 2]) / 2}]
set west [expr {([lindex $tap_x 0] + [lindex $tap_x 1]) / 2}]
set east [expr {([lindex $tap_x 2] + [lindex $tap_x 3]) / 2}]
puts [format "clock_tree.tcl: spine %.2f to %.2f, taps %s, centre %.2f" $spine_bottom $spine_top $tap_x $centre]

# two trunks of one shape
# Each trunk has two stages: the centre buffer drives both halves of the
# spine, and each quarter buffer the gates or muxes of its two groups.
# core_clk runs two rows below the spine's middle and test_clk two rows
# above it.
# With TOP_TRUNK_Y at bottom both trunks run in the spine's first rows
# above the halo, so that each port's climb ends at its first buffer 18 um
# sooner.
set offset [expr {2 * [to_microns $row_height]}]
set trunk_y [list [expr {$spine_middle - $offset}] [expr {$spine_middle + $offset}]]
if {[env_or TOP_TRUNK_Y middle] eq "bottom"} {
  set first_row [expr {$spine_bottom + 2.0}]
  set trunk_y [list $first_row [expr {$first_row + $offset}]]
}
foreach trunk {core test} clock {core_clk test_clk} y $trunk_y {
  set root [clock_buffer clock_${trunk}_centre $trunk_master $centre $y [port_net $clock]]
  set quarter_west [clock_buffer clock_${trunk}_quarter_west $trunk_master $west $y \
    [repeaters clock_${trunk}_west $trunk_master $centre $y $west $y $root]]
  set quarter_east [clock_buffer clock_${trunk}_quarter_east $trunk_master $east $y \
    [repeaters clock_${trunk}_east $trunk_master $centre $y $east $y $root]]
  for {set group 0} {$group < 4} {incr group} {
    dict set taps $trunk $group [expr {$group < 2 ? $quarter_west : $quarter_east}]
  }
  dict set centres $trunk $root
}

# Gates of up to TOP_GATE_DIRECT registers stand at their registers'
# centre and drive them through TOP_GATE_BUFFER, with no tree of their
# own. The gates of a region then hang on a spine chain of their own, whose
# length sets their registers at the partitions' depth like any other
# chain's. Driven directly, an ICGx4 left 184 ps of slew at TT on 24
# aligner flops (run top-shallow). Registers that spread further than
# TOP_GATE_SPAN um on either side are split in two at the median of that
# side, until no part does, and each part gets a buffer at its centre:
# one BUFx8 on 24 flops over 44 x 25 um read 123.6 ps at TT, and every
# aligner entry spread over 38 to 61 um (run top-shallow, third run). A
# gate that drives more than one buffer takes TOP_GATE_MASTER.
proc split_loads {loads span} {
  set xs {}
  set ys {}
  foreach iterm $loads {
    lassign [[$iterm getInst] getLocation] lx ly
    lappend xs $lx
    lappend ys $ly
  }
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {[llength $loads] < 2 || max($width, $height) <= [ord::microns_to_dbu $span]} { return [list $loads] }
  set axis [expr {$width >= $height ? 0 : 1}]
  set keyed {}
  foreach iterm $loads {
    lappend keyed [list [lindex [[$iterm getInst] getLocation] $axis] $iterm]
  }
  set sorted {}
  foreach pair [lsort -integer -index 0 $keyed] { lappend sorted [lindex $pair 1] }
  set half [expr {[llength $sorted] / 2}]
  return [concat [split_loads [lrange $sorted 0 [expr {$half - 1}]] $span] [split_loads [lrange $sorted $half end] $span]]
}

proc centre_of {loads} {
  set sum_x 0.0
  set sum_y 0.0
  foreach iterm $loads {
    lassign [[$iterm getInst] getLocation] lx ly
    set sum_x [expr {$sum_x + $lx}]
    set sum_y [expr {$sum_y + $ly}]
  }
  return [list [to_microns [expr {$sum_x / [llength $loads]}]] [to_microns [expr {$sum_y / [llength $loads]}]]]
}

# A gate that drives more than one buffer, or a tree of its own, drives
# them through one TOP_GATE_OUTPUT buffer beside it, so that the gate's own
# load is that buffer's input alone. On the fourth run of variant shallow
# the routed ECO stage found 42 split aligner gates (ICGx2, two to five
# parts) and two output-bank gates (ICGx1, each at the root of a tree) over
# the 54 ps target at TT and resized them after the chain balance; the
# stronger bank gates left the banks 21.7 ps before their group's mean, and
# group 3's skew at 48.5 ps. The flow's timing also passes no slew through
# a gate's clock arc (clock_slew_eco.tcl), so a buffer right behind the gate
# leaves it only the short net into that buffer to misjudge.
set ::gate_outputs 0
proc gate_output_buffer {inst} {
  set master_name [env_or TOP_GATE_OUTPUT ""]
  if {$master_name eq ""} return
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} { error "clock_tree.tcl: no master $master_name" }
  set output [$inst findITerm GCLK]
  set gated [$output getNet]
  set name gate_drive_out_$::gate_outputs
  set buffer [odb::dbInst_create $block $master $name]
  set gate_net [odb::dbNet_create $block ${name}_in]
  $gate_net setSigType CLOCK
  $buffer setLocation {*}[$inst getLocation]
  $buffer setPlacementStatus PLACED
  $output disconnect
  $output connect $gate_net
  [$buffer findITerm A] connect $gate_net
  [$buffer findITerm Y] connect $gated
  incr ::gate_outputs
}

# the net that a gate's loads hang on, behind its output buffer if it has one
proc gate_load_net {inst} {
  set net [[$inst findITerm GCLK] getNet]
  if {$net eq "NULL"} { return NULL }
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal] && [string match gate_drive_out_* [[$iterm getInst] getName]]} {
      return [[[$iterm getInst] findITerm Y] getNet]
    }
  }
  return $net
}

set direct_limit [env_or TOP_GATE_DIRECT 0]
set ::direct_gates {}
if {$direct_limit > 0} {
  set drive_master [$db findMaster $::env(TOP_GATE_BUFFER)]
  if {$drive_master eq "NULL"} { error "clock_tree.tcl: no master $::env(TOP_GATE_BUFFER)" }
  set gate_span [env_or TOP_GATE_SPAN 1e9]
  set strong_gate [$db findMaster [env_or TOP_GATE_MASTER ICGx1_ASAP7_75t_R]]
  if {$strong_gate eq "NULL"} { error "clock_tree.tcl: no master [env_or TOP_GATE_MASTER ICGx1_ASAP7_75t_R]" }
  set drives 0
  set split 0
  foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]] ||
        [string match u_test_control/* [string map {\\ ""} [$inst getName]]]} continue
    set gated [[$inst findITerm GCLK] getNet]
    if {$gated eq "NULL"} continue
    set loads {}
    foreach iterm [$gated getITerms] {
      if {![$iterm isOutputSignal]} { lappend loads $iterm }
    }
    if {![llength $loads] || [llength $loads] > $direct_limit} continue
    set index [llength $::direct_gates]
    place_at $inst {*}[centre_of $loads]
    bring_ties $inst
    set parts [split_loads $loads $gate_span]
    if {[llength $parts] > 1} {
      $inst swapMaster $strong_gate
      incr split
    }
    set part 0
    foreach part_loads $parts {
      set name [expr {$part == 0 ? "gate_drive_$index" : "gate_drive_${index}_$part"}]
      set drive [odb::dbInst_create $block $drive_master $name]
      place_at $drive {*}[centre_of $part_loads]
      set driven [odb::dbNet_create $block ${name}_net]
      $driven setSigType CLOCK
      move_loads $part_loads $driven
      [$drive findITerm A] connect $gated
      [$drive findITerm Y] connect $driven
      incr part
      incr drives
    }
    if {[llength $parts] > 1} { gate_output_buffer $inst }
    lappend ::direct_gates $inst
  }
  puts "clock_tree.tcl: [llength $::direct_gates] gates of up to $direct_limit registers at their registers' centre, driving them through $drives [$drive_master getName], $split of them split at $gate_span um and made [$strong_gate getName]"
}

# gates with a tree of their own (every other gate outside test control)
# With TOP_GATE_CENTRE such a gate first stands at its loads' centre, where
# the tree builder puts the root of its tree and post_cts.tcl then brings
# the gate, so that its chain starts there and takes that place's region.
# Left where the placer put it, the output aligner's aligned-word gate
# stood at x 413.8 um, just inside region 2, and its chain hung on group
# 3's region-2 feed, 73 um west of the tap; the gate then moved 44 um east
# to its tree's root, and its 194 registers read 66.7 ps at SS after their
# group's target in the first balance round, which set two partition chain
# stages (run release-1.2's tree step, repeated with this flow).
set centred 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]] || $inst in $::direct_gates ||
      [string match u_test_control/* [string map {\\ ""} [$inst getName]]] ||
      [[$inst findITerm GCLK] getNet] eq "NULL"} continue
  if {[env_or TOP_GATE_CENTRE 0]} {
    set loads {}
    foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
      if {![$iterm isOutputSignal]} { lappend loads $iterm }
    }
    if {[llength $loads]} {
      place_at $inst {*}[centre_of $loads]
      bring_ties $inst
      incr centred
    }
  }
  gate_output_buffer $inst
}
puts "clock_tree.tcl: $centred gates with a tree of their own at their loads' centre"
puts "clock_tree.tcl: $::gate_outputs gates drive their loads through one [env_or TOP_GATE_OUTPUT none] beside them"

# The far chains and feeds of a group (further than TOP_FAR_CHAIN um from
# its tap) share one root of their own at the mux, named _far, so that the
# mux drives two roots whatever their number: with a root for each far
# chain, group 0's mux drove four and was 16 ps slower at SS on the
# placement's estimate, and its partition pins with it.
set ::far_roots {}
proc far_root {group master x y mux_net} {
  if {![dict exists $::far_roots $group]} {
    dict set ::far_roots $group [clock_buffer clock_group_root_${group}_far $master $x $y $mux_net]
  }
  return [dict get $::far_roots $group]
}

# group gates, muxes and roots at their taps
# the hclk mux shares group 1's test clock, so it sits at tap 1 too
set gate_y [expr {$spine_middle + $offset + [to_microns $row_height]}]
set mux_y $spine_middle
for {set group 0} {$group < 4} {incr group} {
  set x [lindex $tap_x $group]
  set gate [instance u_test_control/u_group_gate_$group/u_icg]
  place_at $gate $x $gate_y
  bring_ties $gate
  # A repeater halfway between the test trunk's quarter buffer and each
  # group gate (TOP_TEST_TAP_REPEAT): a quarter that drives two gates
  # 70 um either side read 59.8 and 61.1 ps at TT at them (fourth and
  # fifth runs). test_clk has no arrival target of its own, and all four
  # gates take the same stage.
  set test_net [dict get $taps test $group]
  if {[env_or TOP_TEST_TAP_REPEAT 0]} {
    set quarter_x [expr {$group < 2 ? $west : $east}]
    set test_net [clock_buffer clock_test_tap_$group $trunk_master [expr {($quarter_x + $x) / 2.0}] \
      [lindex $trunk_y 1] $test_net]
  }
  move_loads [list [$gate findITerm CLK]] $test_net

  set mux_cells [cells_of u_test_control/u_group_mux_$group]
  foreach inst $mux_cells {
    place_at $inst $x $mux_y
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] eq [port_net core_clk]} {
        move_loads [list $iterm] [dict get $taps core $group]
      }
    }
  }

  # the mux output splits into the partitions and the spine registers
  set mux_net [mux_output $mux_cells]
  set partition_pins {}
  set spine_loads {}
  foreach iterm [$mux_net getITerms] {
    if {[$iterm isOutputSignal]} continue
    if {[[[$iterm getInst] getMaster] getName] eq "freshet_partition"} {
      lappend partition_pins $iterm
    } else {
      lappend spine_loads $iterm
    }
  }
  if {[llength $partition_pins] != 2} { error "clock_tree.tcl: group $group drives [llength $partition_pins] partitions" }
  set root [clock_buffer clock_group_root_$group $trunk_master $x $mux_y $mux_net]
  set net $root
  for {set stage 0} {$stage < $::env(TOP_PARTITION_CHAIN)} {incr stage} {
    set net [clock_buffer clock_partition_${group}_chain_$stage $chain_master $x $mux_y $net]
  }
  move_loads $partition_pins $net

  # Each spine region that holds registers of the group gets a chain of
  # its own, starting at their centre, so that every leaf cluster stays in
  # one region.
  # Direct gates share a chain of their region (suffix g). A gate with a
  # tree of its own takes a chain of its own (suffix k and a number), so
  # that the chain balance sets its registers' depth: hung on its region's
  # chain, the output aligner's aligned-word gate left 194 registers 53 ps
  # before their group's mean at TT (run top-shallow, third run).
  set by_region {}
  set own 0
  foreach iterm $spine_loads {
    lassign [[$iterm getInst] getLocation] lx ly
    set lx [to_microns $lx]
    set region [expr {$lx < $west ? 0 : ($lx < $centre ? 1 : ($lx < $east ? 2 : 3))}]
    if {[$iterm getInst] in $::direct_gates} {
      append region g
    } elseif {[string match ICG* [[[$iterm getInst] getMaster] getName]] && [env_or TOP_GATE_CHAINS 0]} {
      append region k$own
      incr own
    }
    dict lappend by_region $region $iterm
  }
  # the start of each chain, at its clock pins' centre
  set starts {}
  dict for {region iterms} $by_region {
    set sum_x 0.0
    foreach iterm $iterms { set sum_x [expr {$sum_x + [to_microns [lindex [[$iterm getInst] getLocation] 0]]}] }
    dict set starts $region [expr {$sum_x / [llength $iterms]}]
  }
  # The chains of one spine region share one path from the group root to
  # a feed buffer at their starts' centre (TOP_REGION_FEED), so that the
  # root drives one wire to each region: on the fifth run group 3's root
  # drove three parallel wires of about 50 um toward region 2, one for
  # each of its chains there, and read 60.6 ps at TT at its loads.
  set feeds {}
  if {[env_or TOP_REGION_FEED 0]} {
    set members {}
    dict for {region start} $starts {
      # A chain of a gate with a tree of its own that starts further than
      # TOP_FAR_CHAIN um from the tap keeps its own path from a root of its
      # own at the mux (TOP_FAR_K_DIRECT): its registers are its group's
      # latest, and the region feed's buffer put one more stage in front of
      # them. On the tree step of this flow with release 1.2's netlist,
      # group 0's region-2 gate, about 250 um east of its tap on its
      # region's feed with one chain stage, read 12.4 ps at SS after its
      # group's target with the partition chains at one stage, and the
      # partition trim then held every partition pin that much later.
      if {[env_or TOP_FAR_K_DIRECT 0] && [string match *k* $region] &&
          abs([dict get $starts $region] - $x) > [env_or TOP_FAR_CHAIN 1e9]} continue
      regexp {^(\d+)} $region -> base
      dict lappend members $base $region
    }
    dict for {base regions} $members {
      if {[llength $regions] < 2} continue
      set sum_x 0.0
      foreach region $regions { set sum_x [expr {$sum_x + [dict get $starts $region]}] }
      set feed_x [expr {$sum_x / [llength $regions]}]
      set source $root
      if {abs($feed_x - $x) > [env_or TOP_FAR_CHAIN 1e9]} {
        set source [far_root $group $trunk_master $x $mux_y $mux_net]
      }
      set net [repeaters clock_spine_${group}_${base}_feed $trunk_master $x $mux_y $feed_x [expr {$mux_y - $offset}] $source]
      set net [clock_buffer clock_spine_${group}_${base}_feed $trunk_master $feed_x [expr {$mux_y - $offset}] $net]
      foreach region $regions { dict set feeds $region [list $feed_x $net] }
      puts "clock_tree.tcl: group $group, region $base: [llength $regions] chains on one feed"
    }
  }
  dict for {region iterms} $by_region {
    set chain_x [dict get $starts $region]
    if {[dict exists $feeds $region]} {
      lassign [dict get $feeds $region] from_x source
      set net [repeaters clock_spine_${group}_${region} $trunk_master $from_x [expr {$mux_y - $offset}] $chain_x [expr {$mux_y - $offset}] $source]
    } else {
      # A chain that reaches further than TOP_FAR_CHAIN um has a root of
      # its own at the mux, since the group root also drives both
      # partitions.
      set source $root
      if {abs($chain_x - $x) > [env_or TOP_FAR_CHAIN 1e9]} {
        set source [far_root $group $trunk_master $x $mux_y $mux_net]
      }
      set net [repeaters clock_spine_${group}_${region} $trunk_master $x $mux_y $chain_x [expr {$mux_y - $offset}] $source]
    }
    for {set stage 0} {$stage < $::env(TOP_SPINE_CHAIN)} {incr stage} {
      set net [clock_buffer clock_spine_${group}_${region}_chain_$stage $chain_master $chain_x \
        [expr {$mux_y - $offset}] $net]
    }
    move_loads $iterms $net
    dict set leaves spine_${group}_$region $net
    puts "clock_tree.tcl: group $group, region $region: [llength $iterms] clock pins"
  }
}

# hclk
# the port enters the spine at the middle channel and runs to the mux at
# tap 1; the mux's root then reaches the bus registers through a chain of
# its own
set hclk_mux_cells [cells_of u_test_control/u_hclk_mux]
set x [lindex $tap_x 1]
foreach inst $hclk_mux_cells {
  place_at $inst $x [expr {$mux_y + [to_microns $row_height]}]
}
set entry_y [expr {[env_or TOP_TRUNK_Y middle] eq "bottom" ? [lindex $trunk_y 1] + $offset : $spine_middle}]
set hclk_in [clock_buffer clock_hclk_entry $trunk_master $centre $entry_y [port_net hclk]]
foreach iterm [[port_net hclk] getITerms] {
  if {[$iterm isInputSignal] && [string match u_test_control/u_hclk_mux/* [string map {\\ ""} [[$iterm getInst] getName]]]} {
    move_loads [list $iterm] $hclk_in
  }
}
set ahb_net [mux_output $hclk_mux_cells]
set ahb_loads {}
set sum_x 0
set sum_y 0
foreach iterm [$ahb_net getITerms] {
  if {[$iterm isOutputSignal]} continue
  lappend ahb_loads $iterm
  lassign [[$iterm getInst] getLocation] lx ly
  set sum_x [expr {$sum_x + $lx}]
  set sum_y [expr {$sum_y + $ly}]
}
set ahb_x [to_microns [expr {$sum_x / [llength $ahb_loads]}]]
set ahb_y [to_microns [expr {$sum_y / [llength $ahb_loads]}]]
set net [clock_buffer clock_hclk_root $trunk_master $x [expr {$mux_y + [to_microns $row_height]}] $ahb_net]
set net [repeaters clock_hclk $trunk_master $x [expr {$mux_y + [to_microns $row_height]}] $ahb_x $ahb_y $net]
for {set stage 0} {$stage < $::env(TOP_HCLK_CHAIN)} {incr stage} {
  set net [clock_buffer clock_hclk_chain_$stage $chain_master $ahb_x $ahb_y $net]
}
move_loads $ahb_loads $net
dict set leaves hclk $net

# test-control registers
# the counter, the scan-enable flops and the sample gate take test_clk from
# the centre of its trunk through a chain that sets them at the groups' mean
set control_loads {}
set sum_x 0
set sum_y 0
foreach iterm [[port_net test_clk] getITerms] {
  if {![$iterm isInputSignal] || [[$iterm getInst] getName] eq "clock_test_centre"} continue
  lappend control_loads $iterm
  lassign [[$iterm getInst] getLocation] lx ly
  set sum_x [expr {$sum_x + $lx}]
  set sum_y [expr {$sum_y + $ly}]
}
set control_x [to_microns [expr {$sum_x / [llength $control_loads]}]]
set control_y [to_microns [expr {$sum_y / [llength $control_loads]}]]
set net [dict get $centres test]
set net [repeaters clock_control $trunk_master $centre [lindex $trunk_y 1] $control_x $control_y $net]
for {set stage 0} {$stage < $::env(TOP_CONTROL_CHAIN)} {incr stage} {
  set net [clock_buffer clock_control_chain_$stage $chain_master $control_x $control_y $net]
}
move_loads $control_loads $net
dict set leaves control $net

# Wide spacing on every net of the distribution and on the port nets,
# which climb the middle channel on M7 (port_guides.tcl)
if {[env_or TOP_CLOCK_NDR 0]} {
  create_ndr -name clock_spaced -spacing {M1:M7 *2} -width {M1:M7 *1}
  set spaced 0
  foreach net [$block getNets] {
    if {[regexp {^clock_.*_net$} [$net getName]]} {
      assign_ndr -ndr clock_spaced -net [$net getName]
      incr spaced
    }
  }
  # The climbs on M7 wide as well (TOP_PORT_WIDTH, um, one of M7's widths
  # in the technology's width table), which cuts their resistance about
  # fivefold at 0.16 um; on M7 the spacing is then two track pitches.
  # The variant shallow leaves it unset: the kit's extraction rules hold
  # one width a layer, so the flow and sign-off extract a wide climb at
  # the minimum width's resistance (2,011 ohm on core_clk in the third
  # run, 2,190 ohm with vias when sign-off extracted it again).
  set port_ndr clock_spaced
  if {[env_or TOP_PORT_WIDTH 0] > 0} {
    create_ndr -name clock_port_wide -spacing "M1:M6 *2 M7 0.128" -width "M1:M6 *1 M7 $::env(TOP_PORT_WIDTH)"
    set port_ndr clock_port_wide
  }
  foreach port {core_clk test_clk hclk} {
    assign_ndr -ndr $port_ndr -net [[port_net $port] getName]
    incr spaced
  }
  puts "clock_tree.tcl: $spaced clock nets at double spacing, the port nets by rule $port_ndr"
}

# the trunks, roots and chains keep their place from here on
detailed_placement
foreach inst [$block getInsts] {
  if {[regexp {^clock_(core|test|group_root|partition|spine|hclk|control)_} [$inst getName]] ||
      [regexp {^u_test_control/u_(group_gate_\d/u_icg|group_mux_\d/|hclk_mux/)} [string map {\\ ""} [$inst getName]]]} {
    $inst setPlacementStatus FIRM
  }
}

# leaves for the tree builder
# every gated net below a leaf root is named too, since with a list the
# builder skips any net that is not on it
proc gated_nets {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    if {[string match ICG* [[$inst getMaster] getName]] && [[$iterm getMTerm] getName] eq "CLK"} {
      set gated [gate_load_net $inst]
      if {$gated ne "NULL" && $inst ni $::direct_gates} {
        lappend found $gated
        lappend found {*}[gated_nets $gated]
      }
    }
  }
  return $found
}
set clock_nets {}
dict for {leaf net} $leaves {
  lappend clock_nets [$net getName]
  foreach gated [gated_nets $net] { lappend clock_nets [$gated getName] }
}
puts "clock_tree.tcl: [llength $clock_nets] nets for the tree builder"
set ::env(CTS_ARGS) [list -sink_clustering_enable -repair_clock_nets \
  -sink_clustering_size $::env(CTS_CLUSTER_SIZE) -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER) \
  -buf_list $::env(CTS_BUF_LIST) {*}[env_or TOP_CTS_FLAGS ""] -clk_nets [join $clock_nets " "]]
