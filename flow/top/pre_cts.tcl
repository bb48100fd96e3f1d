# clock nets are routed on M5, whose resistance is far below the platform's estimate
set_wire_rc -clock -layer M5

# Synthesis builds each clock mux from NAND2x1 gates, which drive the root
# of a group tree with 300 ps slews. The strongest NAND2 takes about 45 ps
# off the register latencies.
foreach inst [[ord::get_db_block] getInsts] {
  set name [string map {\\ ""} [$inst getName]]
  set master [[$inst getMaster] getName]
  if {[regexp {^u_test_control/u_(group|hclk)_mux} $name] && [regsub {^NAND2x[0-9p]+_} $master NAND2x2_ strong]} {
    $inst swapMaster [[ord::get_db] findMaster $strong]
  }
}

# The mux's last gate would drive the long wire to the root of its group
# tree with slews near 300 ps, so a strong buffer takes over right at the
# gate and the tree builder starts from its output.
set block [ord::get_db_block]
set root_master [[ord::get_db] findMaster BUFx24_ASAP7_75t_R]
foreach inst [$block getInsts] {
  set name [string map {\\ ""} [$inst getName]]
  if {![regexp {^u_test_control/u_((group|hclk)_mux(_\d)?)/} $name -> mux]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    set net [$iterm getNet]
    set loads {}
    foreach load [$net getITerms] {
      if {[$load isInputSignal] && ![string match u_test_control/u_*_mux* [string map {\\ ""} [[$load getInst] getName]]]} {
        lappend loads $load
      }
    }
    if {![llength $loads]} {
      continue
    }
    set root [odb::dbNet_create $block clock_root_${mux}_net]
    $root setSigType CLOCK
    set buffer [odb::dbInst_create $block $root_master clock_root_$mux]
    $buffer setLocation {*}[$inst getLocation]
    $buffer setPlacementStatus PLACED
    foreach load $loads {
      $load disconnect
      $load connect $root
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $root
  }
}

# nets under case analysis
source [file join [file dirname [info script]] case_nets.tcl]
