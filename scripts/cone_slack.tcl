# ------------------------------------------------------------------------------
# cone_slack.tcl  Worst slack from the starts of a changed cone
# ------------------------------------------------------------------------------

# The layout, libraries and parasitics are those of a sign-off timing run, as
# in margin_map.tcl, so that the figures agree with sign-off at each corner.
set timing $::env(CONE_TIMING)
set report $::env(CONE_REPORT)

proc signoff_list {file name} {
    set handle [open $file]
    set text   [read $handle]
    close $handle
    if {![regexp "set ::so::$name \\\[list (\[^\]\]*)\\\]" $text -> items]} {
        error "cone_slack: $file sets no $name"
    }
    return $items
}

# ------------------------------------------------------------------------------
# Start points of the cone
# ------------------------------------------------------------------------------

# The fill port flip-flops give the fill and its id, and the miss port
# flip-flops the id that leaves at the same edge. CONE_STARTS replaces the list
# for the cone of another release and in the failing case.
set starts {
    {fill valid}  u_fill.fill_q*
    {fill id}     u_fill.fill_data_q?0?*
    {fill id}     u_fill.fill_data_q?1?*
    {fill id}     u_fill.fill_data_q?2?*
    {miss valid}  u_trackers.send_q*
    {miss id}     u_trackers.send_data?0?*
    {miss id}     u_trackers.send_data?1?*
    {miss id}     u_trackers.send_data?2?*
}
if {[info exists ::env(CONE_STARTS)]} {
    set starts $::env(CONE_STARTS)
}

# ------------------------------------------------------------------------------
# Design and parasitics of the corner
# ------------------------------------------------------------------------------

set corner  $::env(CONE_CORNER)
set side    [dict get {SS max FF min} $corner]
set check   [dict get {max setup min hold} $side]
set session $timing/timing/func/$corner/sta.tcl
set export  $timing/layout/export.tcl
set spef    $timing/parasitics/$corner.spef

set out [open $report w]
foreach file [list $session $export $timing/layout/final.def $spef] {
    if {![file exists $file]} {
        puts $out "FAIL inputs: $file is missing, run the sign-off slack check first"
        close $out
        exit 1
    }
}

foreach library [signoff_list $session libs] {
    read_liberty $library
}
foreach lef [signoff_list $export lefs] {
    read_lef $lef
}
read_def $timing/layout/final.def
read_spef $spef

set ::clock_tree_built 1
read_sdc $::env(DESIGN_SDC)
set_propagated_clock [all_clocks]
set_operating_conditions -analysis_type on_chip_variation
read_spef $spef

# ------------------------------------------------------------------------------
# Worst path from each start
# ------------------------------------------------------------------------------

set failed 0
puts $out "# worst $check slack at $corner from each start of the cone, ps"
foreach {label pattern} $starts {
    set pins [get_pins -quiet $pattern/QN]
    if {[llength $pins] == 0} {
        set pins [get_pins -quiet $pattern/Q]
    }
    if {[llength $pins] == 0} {
        puts $out "FAIL starts: no register output matches $pattern ($label)"
        incr failed
        continue
    }
    # Scan inputs are left out: the chains' hold is not the cone's function.
    set worst ""
    foreach path [find_timing_paths -from $pins -path_delay $side -group_path_count 200 -endpoint_path_count 1] {
        set end [get_full_name [get_property $path endpoint]]
        if {![string match */SI $end]} {
            set worst $path
            break
        }
    }
    if {$worst eq ""} {
        puts $out "FAIL paths: no timed path starts at $pattern ($label)"
        incr failed
        continue
    }
    set slack [get_property $worst slack]
    set end   [get_full_name [get_property $worst endpoint]]
    puts $out [format "%-12s %-28s %8.1f  %s" $label $pattern $slack $end]
}

close $out
if {$failed > 0} {
    exit 1
}
