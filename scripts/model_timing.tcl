# ------------------------------------------------------------------------------
# model_timing.tcl  Port slacks of the flat layout or the model top
# ------------------------------------------------------------------------------
# Run in sta with one corner. TIMING_KIND is flat (final netlist and its SPEF)
# or model (the top around the block's timing model). Writes the worst setup and
# hold slack of every timed port to TIMING_TABLE.

set kind   $::env(TIMING_KIND)
set corner $::env(TIMING_CORNER)

# ------------------------------------------------------------------------------
# Libraries and design
# ------------------------------------------------------------------------------

# The kit's cells are read for the model top too, because the constraints name
# the ports' driving cell.
set lib_dir [file join $::env(PLATFORM_DIR) lib NLDM]
set tag     [string toupper $corner]
foreach group {LVT RVT SLVT} {
    read_liberty $lib_dir/asap7sc7p5t_AO_${group}_${tag}_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_INVBUF_${group}_${tag}_nldm_220122.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_OA_${group}_${tag}_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${group}_${tag}_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_SEQ_${group}_${tag}_nldm_220123.lib
}
read_liberty $lib_dir/fakeram_256x64.lib

if {$kind eq "flat"} {
    read_verilog $::env(TIMING_NETLIST)
    link_design s2tlb
    read_spef $::env(TIMING_SPEF)
} else {
    read_liberty $::env(TIMING_MODEL)
    read_verilog $::env(TIMING_TOP)
    link_design s2tlb_model_top
}

read_sdc $::env(TIMING_SDC)

# ------------------------------------------------------------------------------
# Port slacks
# ------------------------------------------------------------------------------

# Clock ports and ports held by case analysis have no port path of their own.
set skipped {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        lappend skipped [get_full_name $source]
    }
}

# A port that the model does not have is left out, so that the comparison
# finds it missing. An input that reaches no endpoint is untimed, with
# infinite slack.
set table [open $::env(TIMING_TABLE) w]
puts $table "port\tdirection\tsetup\thold"
foreach port [get_ports *] {
    set name [get_full_name $port]
    if {$name in $skipped || [sta::pin_case_logic_value [sta::find_pin $name]] ne "X"} {
        continue
    }
    if {$kind eq "model" && [get_pins -quiet u_block/$name] eq ""} {
        continue
    }
    set direction [get_property $port direction]
    if {$direction eq "input" && ![llength [find_timing_paths -from $port -path_delay min_max]]} {
        set slacks {INF INF}
    } else {
        set slacks [list [get_property $port slack_max] [get_property $port slack_min]]
    }
    puts $table [join [list $name $direction {*}$slacks] "\t"]
}
close $table
