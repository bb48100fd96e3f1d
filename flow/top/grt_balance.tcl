# chain balance on the global routes
# The chains were set on the placement's parasitics, which put the spine
# registers tens of ps away from where routing leaves them. The global
# routes measure closer, so the chains are set again here, and func hold is
# repaired once more, before the detailed route fixes every wire.
source [file join [file dirname [info script]] legalize.tcl]
source [file join [file dirname [info script]] balance.tcl]
set ::before [cell_masters]

proc update_routes {} {
  legalize_changed $::before
  global_route -end_incremental
  global_route -start_incremental
  estimate_parasitics -global_routing
}

global_route -start_incremental
set changed [balance_chains 4 update_routes 0]
puts "grt_balance: [llength $changed] chains resized: $changed"
legalize_changed $::before
global_route -end_incremental

estimate_parasitics -global_routing
set ::before [cell_masters]
global_route -start_incremental
repair_timing_helper -max_buffer_percent 60
legalize_changed $::before
global_route -end_incremental
estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
