# ------------------------------------------------------------------------------
# setup.tcl  Libraries, technology and design settings
# ------------------------------------------------------------------------------

set design_name  s2tlb
set platform_dir $::env(PLATFORM_DIR)
set flow_dir     [file dirname [file normalize [info script]]]

set_thread_count 8

# ------------------------------------------------------------------------------
# Speed grade
# ------------------------------------------------------------------------------

# GRADE names the settings file of the speed grade, which the constraints read
# too. The 1125 grade is the one of the signed-off and ECO databases. A layout
# with settings of its own at a grade's constraints names its file in
# LAYOUT_SETTINGS instead.
set grade 1125
if {[info exists ::env(GRADE)]} {
    set grade $::env(GRADE)
}
set settings_file $flow_dir/grade_$grade.tcl
if {[info exists ::env(LAYOUT_SETTINGS)]} {
    set settings_file $flow_dir/$::env(LAYOUT_SETTINGS).tcl
}

# Settings that only some layouts change
set macro_clock_gates 0

source $settings_file

# ------------------------------------------------------------------------------
# Libraries
# ------------------------------------------------------------------------------

set lib_dir          $platform_dir/lib/NLDM
set threshold_groups {LVT RVT SLVT}
set cell_libraries   {
    AO_%s_%s_nldm_211120.lib.gz
    INVBUF_%s_%s_nldm_220122.lib.gz
    OA_%s_%s_nldm_211120.lib.gz
    SIMPLE_%s_%s_nldm_211120.lib.gz
    SEQ_%s_%s_nldm_220123.lib
}

# The SRAM has a typical view only, which the constraints derate. The fast
# corner reads a copy under its own library name. PNR_CORNERS narrows the
# session to one corner, as sign-off times them.
set corners {ss ff}
if {[info exists ::env(PNR_CORNERS)]} {
    set corners $::env(PNR_CORNERS)
}
set ram_views [dict create ss $lib_dir/fakeram_256x64.lib ff $::env(RAM_LIBERTY_FF)]

define_corners {*}$corners
foreach corner $corners {
    set tag      [string toupper $corner]
    set ram_view [dict get $ram_views $corner]
    foreach group $threshold_groups {
        foreach pattern $cell_libraries {
            read_liberty -corner $corner \
                $lib_dir/asap7sc7p5t_[format $pattern $group $tag]
        }
    }
    read_liberty -corner $corner $ram_view
}

set lef_files [list \
    $platform_dir/lef/asap7_tech_1x_201209.lef \
    $platform_dir/lef/asap7sc7p5t_28_R_1x_220121a.lef \
    $platform_dir/lef/asap7sc7p5t_28_L_1x_220121a.lef \
    $platform_dir/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
    $platform_dir/lef/fakeram_256x64.lef]

# ------------------------------------------------------------------------------
# Cell choice
# ------------------------------------------------------------------------------

# DFFHQx4 and DFFLQx4 have no scan twin. The fractional drives are barred as
# in the platform, to ease congestion.
set dont_use_cells {
    *x1p*_ASAP7*
    *xp*_ASAP7*
    SDF*
    ICG*
    DFFHQx4*
    DFFLQx4*
    DHL*
    DLL*
}

set site_name     asap7sc7p5t
set signal_layers M2-M7
set clock_layers  M5-M7
set tap_master    TAPCELL_ASAP7_75t_R
set buffer_master BUFx2_ASAP7_75t_R
set tie_low       TIELOx1_ASAP7_75t_R
set fill_cells    {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
set decap_cells   {DECAPx10_ASAP7_75t_* DECAPx6_ASAP7_75t_* DECAPx4_ASAP7_75t_* DECAPx2_ASAP7_75t_* DECAPx1_ASAP7_75t_*}

# ------------------------------------------------------------------------------
# Timing repair
# ------------------------------------------------------------------------------

# Hold is repaired 10 ps past the limit at both corners, because the block is
# timed 4 to 6 ps worse at the SoC's flat level and the wires still move it.
set hold_margin 10

# ------------------------------------------------------------------------------
# Design loading
# ------------------------------------------------------------------------------

# Reads the synthesized netlist when database is empty, else a saved stage.
proc load_design {database} {
    global design_name lef_files dont_use_cells platform_dir

    if {$database eq ""} {
        foreach lef $lef_files {
            read_lef $lef
        }
        read_verilog $::env(DESIGN_NETLIST)
        link_design $design_name
    } else {
        read_db $database
    }
    read_sdc $::env(DESIGN_SDC)

    set_dont_use $dont_use_cells
    source $platform_dir/setRC.tcl

    # The platform gives M8 and M9 no resistance, which stops the drop
    # analysis. The values are those of the extraction rules.
    set_layer_rc -layer M8 -resistance 8.4e-3
    set_layer_rc -layer M9 -resistance 8.9e-3
}

proc write_stage {folder} {
    global design_name
    file mkdir $folder
    write_db  $folder/$design_name.odb
    write_def $folder/$design_name.def
}

# Extracted wires reach the timer through a SPEF file
proc time_extracted_wires {rules spef} {
    extract_parasitics -ext_model_file $rules
    write_spef $spef
    read_spef $spef
}
