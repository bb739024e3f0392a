# ------------------------------------------------------------------------------
# handoff.tcl  Abstract, parasitics, models and constraints for the SoC top
# ------------------------------------------------------------------------------

set design_name  s2tlb
set platform_dir $::env(PLATFORM_DIR)
set view         $::env(HANDOFF_VIEW)
set out_dir      $::env(HANDOFF_DIR)

file mkdir $out_dir

# ------------------------------------------------------------------------------
# Libraries of the session's corner
# ------------------------------------------------------------------------------

# A view is a corner (ss, tt, ff), a mode at a corner (func_ss, shift_ff) or
# the abstract.
set mode   ""
set corner $view
regexp {^(func|shift)_(ss|tt|ff)$} $view -> mode corner

# The libraries are read here and not through setup.tcl, because its corner
# list has no typical corner.
if {$view ne "abstract"} {
    set lib_dir [file join $platform_dir lib NLDM]
    set tag     [string toupper $corner]

    define_corners $corner
    foreach group {LVT RVT SLVT} {
        read_liberty $lib_dir/asap7sc7p5t_AO_${group}_${tag}_nldm_211120.lib.gz
        read_liberty $lib_dir/asap7sc7p5t_INVBUF_${group}_${tag}_nldm_220122.lib.gz
        read_liberty $lib_dir/asap7sc7p5t_OA_${group}_${tag}_nldm_211120.lib.gz
        read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${group}_${tag}_nldm_211120.lib.gz
        read_liberty $lib_dir/asap7sc7p5t_SEQ_${group}_${tag}_nldm_220123.lib
    }
    # The SRAM has a typical view only, which the constraints derate
    read_liberty $lib_dir/fakeram_256x64.lib
}

read_db $::env(HANDOFF_DB)

# ------------------------------------------------------------------------------
# Database, DEF and LEF abstract
# ------------------------------------------------------------------------------

if {$view eq "abstract"} {
    write_db  $out_dir/$design_name.odb
    write_def $out_dir/$design_name.def

    # Each layer in use is closed over the whole die, because the top may not
    # route across the block
    write_abstract_lef -bloat_occupied_layers $out_dir/$design_name.lef
    return
}

# ------------------------------------------------------------------------------
# Constraints of one mode
# ------------------------------------------------------------------------------

# The port delays count from the mean clock arrival, which moves with the
# corner, so each corner has its own constraints.
if {$mode ne ""} {
    read_spef [file join $::env(HANDOFF_VIEWS) ${design_name}_$corner.spef]

    set ::clock_tree_built 1
    set mode_sdc constraints/$mode.sdc
    read_sdc $mode_sdc

    set source_db   $::env(HANDOFF_DB)
    set handoff_sdc $out_dir/${design_name}_$view.sdc
    source scripts/handoff_sdc.tcl
    return
}

# ------------------------------------------------------------------------------
# Parasitics
# ------------------------------------------------------------------------------

# Wire values as in the layout flow, so that the SPEF is the one that the final
# stage timed. The kit's rules hold one model, so every corner gets the same
# wires.
set rules $platform_dir/rcx_patterns.rules
set spef  $out_dir/${design_name}_$view.spef

set_extraction_rules_file $rules
source $platform_dir/setRC.tcl
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

extract_parasitics -ext_model_file $rules
write_spef $spef
read_spef $spef

# ------------------------------------------------------------------------------
# Timing model
# ------------------------------------------------------------------------------

set ::clock_tree_built 1
read_sdc $::env(HANDOFF_MODEL_SDC)

write_timing_model -corner $view -library_name ${design_name}_$view \
    $out_dir/${design_name}_$view.lib
