source [file join [file dirname [info script]] geometry.tcl]

set block [ord::get_db_block]
set columns [partition_columns]
lassign [partition_rows] south north
set width [[partition_master] getWidth]
set spine [list [to_microns [expr {$south + [[partition_master] getHeight]}]] [to_microns $north]]

# bands of the south edge around the three channels, 10 um either side
set bands {}
foreach left [lrange $columns 0 2] right [lrange $columns 1 3] {
  lappend bands [list [expr {[to_microns [expr {$left + $width}]] - 10}] [expr {[to_microns $right] + 10}]]
}

# streams at the ends of the spine
set_io_pin_constraint -pin_names [get_ports fft_*] -region left:[join $spine -]
set_io_pin_constraint -pin_names [get_ports eq_*] -region right:[join $spine -]

# bus, clocks, reset and test control at the middle channel
set middle [concat [get_ports ahb_*] [get_ports {core_rst_n scan_mode scan_enable scan_divider_enable}]]
set_io_pin_constraint -pin_names $middle -region bottom:[join [lindex $bands 1] -]

# The clock pins sit at the middle channel's centre, under the trunks'
# centre buffer, core_clk and test_clk the same distance either side.
set centre [to_microns [expr {([lindex $columns 1] + $width + [lindex $columns 2]) / 2}]]
foreach port {core_clk test_clk hclk} offset {-1.5 1.5 4.5} {
  set x [expr {0.012 + round(($centre + $offset - 0.012) / 0.048) * 0.048}]
  place_pin -pin_name $port -layer M5 -location [list $x 0] -pin_size {0.024 0.192} -force_to_die_boundary
}

# Each chain port goes to the channel beside its stagger group: a
# partition's chains are found through at most two cells (scan outputs pass
# the scan_mode gate), and the spine regions' chains, not yet stitched, by
# their index. The test-control chain stays in the middle.
proc partition_behind {net depth} {
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[[$inst getMaster] getName] eq "freshet_partition"} {
      regexp {(\d+)$} [$inst getName] -> index
      return $index
    }
  }
  if {$depth == 0} {
    return ""
  }
  foreach iterm [$net getITerms] {
    foreach other [[$iterm getInst] getITerms] {
      set next [$other getNet]
      if {$next eq "NULL" || $next eq $net || [$next getSigType] in {POWER GROUND}} {
        continue
      }
      if {[$other isOutputSignal] != [$iterm isOutputSignal]} {
        set index [partition_behind $next [expr {$depth - 1}]]
        if {$index ne ""} {
          return $index
        }
      }
    }
  }
  return ""
}

set chains 0
foreach bterm [$block getBTerms] {
  if {[regexp {^scan_in\[} [$bterm getName]]} {
    incr chains
  }
}
set region_chains [expr {($chains - 129) / 4}]
set banded {{} {} {}}
foreach bterm [$block getBTerms] {
  if {![regexp {^scan_(in|out)\[(\d+)\]$} [$bterm getName] -> way chain]} {
    continue
  }
  set group ""
  if {[$bterm getNet] ne "NULL"} {
    set index [partition_behind [$bterm getNet] 2]
    if {$index ne ""} {
      set group [expr {$index % 4}]
    }
  }
  if {$group eq "" && $chain >= 128 && $chain < 128 + 4 * $region_chains} {
    set group [expr {($chain - 128) / $region_chains}]
  }
  set band [expr {$group eq "" ? 1 : ($group < 2 ? 0 : 2)}]
  lset banded $band [concat [lindex $banded $band] [get_ports [$bterm getName]]]
}
foreach ports $banded band $bands {
  if {[llength $ports]} {
    set_io_pin_constraint -pin_names $ports -region bottom:[join $band -]
  }
}
