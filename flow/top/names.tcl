source $::env(SCRIPTS_DIR)/util.tcl
read_db $::env(RESULTS_DIR)/$::env(NAMES_STAGE).odb

# A net that shares its name with an instance stops Yosys from reading the
# written netlist, so such a net takes a suffix. Databases stitched before
# the scan script named its tie net apart have one.
set block [ord::get_db_block]
set renamed 0
foreach net [$block getNets] {
  set name [$net getName]
  if {[$block findInst $name] ne "NULL"} {
    $net rename ${name}_net
    incr renamed
  }
}
puts "names.tcl: $renamed nets renamed"
write_db $::env(RESULTS_DIR)/$::env(NAMES_STAGE).odb
