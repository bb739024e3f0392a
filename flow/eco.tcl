# ------------------------------------------------------------------------------
# eco.tcl  Patch placement on a frozen database
# ------------------------------------------------------------------------------

source [file join [file dirname [info script]] setup.tcl]

load_design $::env(STAGE_IN)
set_routing_layers -signal $signal_layers

set block  [ord::get_db_block]
set report $::env(STAGE_OUT)
file mkdir $report

# Frozen instances are locked while the patch is legalized, so that only new
# and resized cells move.
set frozen {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend frozen $inst
    }
}
set frozen_count [llength $frozen]

source $::env(ECO_PATCH)

detailed_placement
check_placement
# A frozen cell that the patch removed leaves a stale handle, which is skipped
foreach inst $frozen {
    if {![catch {$inst getName}]} {
        $inst setPlacementStatus PLACED
    }
}
puts "eco: $frozen_count frozen instances locked during the patch"

write_stage $report
write_verilog $report/$design_name.v
