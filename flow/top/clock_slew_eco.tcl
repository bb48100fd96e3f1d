# Clock-network slew on the routed database, timed as sign-off times it
# One session at the typical corner, where the specification sets the
# 60 ps transition target, with the kit's clock gates read without the
# condition on their clock arc: with it, OpenSTA passes no clock edge
# through a gate whose ENA is not known, and the flow's two-corner timing
# read 41 ps or less at the flops of the aligner entry where sign-off read
# 123.6 ps (third run of variant shallow). A single session with the
# typical libraries and the flow's own extraction read 123.6 ps there, as
# sign-off did. Each clock cell over ECO_CLOCK_SLEW ps at its loads takes
# the next stronger cell of its kind (clock_slew.tcl), the nets are
# extracted again, and so on for up to four passes. The swaps are written
# to ECO_CLOCK_SWAPS for the ECO stage, which makes them with its other
# resizing. With ECO_CLOCK_SLEW unset the file is left empty.
source $::env(SCRIPTS_DIR)/util.tcl
set swaps [open $::env(ECO_CLOCK_SWAPS) w]
if {![info exists ::env(ECO_CLOCK_SLEW)] || $::env(ECO_CLOCK_SLEW) eq ""} {
  close $swaps
  puts "clock_slew_eco: ECO_CLOCK_SLEW unset, no clock cell judged"
  exit
}
set limit $::env(ECO_CLOCK_SLEW)

# typical libraries, the clock gates' condition taken out of a copy
set copies [file join $::env(RESULTS_DIR) clock_slew_libs]
source [file join [file dirname [info script]] open_gates.tcl]
lassign [open_gate_libs [concat $::env(TC_NLDM_LIB_FILES) [file join $::env(PARTITION_VIEWS) freshet_partition_typical.lib]] $copies] libs patched
foreach lib $libs { read_liberty $lib }
puts "clock_slew_eco: [llength $libs] typical libraries, $patched clock-gate conditions taken out"

read_db $::env(RESULTS_DIR)/$::env(ECO_SOURCE).odb
source $::env(PLATFORM_DIR)/setRC.tcl
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC_FILE)
set_propagated_clock [all_clocks]
set spef [file join $copies $::env(ECO_SOURCE).spef]
proc typical_parasitics {spef} {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
  read_spef $spef
}
define_process_corner -ext_model_index 0 X
typical_parasitics $spef
source [file join [file dirname [info script]] clock_slew.tcl]

set block [ord::get_db_block]
set before {}
foreach inst [$block getInsts] { dict set before [$inst getName] [[$inst getMaster] getName] }
clock_slew_report $limit 20
for {set pass 0} {$pass < 4} {incr pass} {
  set count [clock_slew_sizing $limit]
  puts "clock_slew_eco: pass $pass, $count clock cells one step stronger"
  if {$count == 0} break
  typical_parasitics $spef
}
set over [clock_slew_report $limit 20]
set changed 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[dict get $before [$inst getName]] ne $master} {
    puts $swaps [list [$inst getName] $master]
    incr changed
  }
}
# A buffer still over the limit at its strongest cell is held back by its
# wires (a stronger cell took 123.6 ps to 115.4 on the third run's worst
# aligner entry): it gets a twin for half of its loads in the ECO stage,
# whose nets are routed anew there (split_clock_cell).
# A clock gate still over the limit at its strongest cell gets a buffer
# (ECO_CLOCK_BUFFER) at its output, which then drives its loads.
set split 0
set buffered 0
# The distribution's own cells (clock_*: trunks, repeaters, roots and
# chains) keep their shape and are left to the report, and so does every
# buffer above another clock cell: a twin moves the arrival of every
# register below it after the chain balance, and on the fourth run the
# split of group 0's region-0 tree root took the port-path registers' spread
# from 18.5 to 30.7 ps at SS. A leaf buffer, whose loads are all
# registers, is split, and so is a buffer of the tree builder whose loads
# are all leaf buffers or its dummy loads: it moves the arrival only of the
# registers below its far half, and the hold repair that follows in the
# ECO stage judges them.
proc drives_leaf_buffers_only {inst} {
  if {![regexp {^clkbuf_\d+_} [$inst getName]]} { return 0 }
  set net [[$inst findITerm Y] getNet]
  set leaves 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set name [[$iterm getInst] getName]
    if {[string match clkbuf_leaf_* $name]} {
      incr leaves
    } elseif {![string match clkload* $name]} {
      return 0
    }
  }
  return [expr {$leaves > 1}]
}
proc drives_registers_only {inst} {
  set net [[$inst findITerm Y] getNet]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    if {![regexp {^(SDF|DFF|DHL|DLL)} [[[$iterm getInst] getMaster] getName]]} { return 0 }
  }
  return 1
}
foreach inst [$block getInsts] {
  if {![clock_cell $inst]} continue
  set slew [clock_load_slew $inst]
  if {$slew <= $limit} continue
  if {[string match clock_* [$inst getName]] ||
      ([string match BUF* [[$inst getMaster] getName]] && ![drives_registers_only $inst] &&
       ![drives_leaf_buffers_only $inst])} {
    puts [format "clock_slew_eco: %s left, %.1f ps at its loads as the strongest cell" [$inst getName] $slew]
  } elseif {[string match BUF* [[$inst getMaster] getName]]} {
    puts $swaps [list [$inst getName] split]
    puts [format "clock_slew_eco: %s split, %.1f ps at its loads as the strongest cell" [$inst getName] $slew]
    incr split
  } else {
    puts $swaps [list [$inst getName] buffer]
    puts [format "clock_slew_eco: %s buffered, %.1f ps at its loads as the strongest cell" [$inst getName] $slew]
    incr buffered
  }
}
close $swaps
puts "clock_slew_eco: $changed clock cells to resize, $split buffers to split and $buffered gates to buffer, $over over $limit ps before that"
