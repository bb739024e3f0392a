# ------------------------------------------------------------------------------
# synth.tcl  Synthesis of s2tlb at the slow corner
# ------------------------------------------------------------------------------
# Run as: gatesyn tools/synth.tcl OUT_DIR WAYS THREADS SDC RTL_FILES..

set out_dir [lindex $argv 0]
set ways    [lindex $argv 1]
set threads [lindex $argv 2]
set sdc     [lindex $argv 3]
set sources [lrange $argv 4 end]

file mkdir $out_dir
set_thread_count $threads

# ------------------------------------------------------------------------------
# Libraries
# ------------------------------------------------------------------------------
# LVT and RVT are both offered. Synthesis takes LVT where a path needs the speed
# (the west edge leaves 311 ps inside the block at SS) and RVT, which leaks less,
# elsewhere, and the RTL's ICGx1 wrapper is RVT. SLVT is kept out, so that its
# share of the cells (at most 32%) is spent only by timing repair in layout. The
# macro comes last, because the first library sets the units (ps, fF).
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach vt {LVT RVT} {
    read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
    read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz
}
read_liberty $lib_dir/fakeram_256x64.lib

# ------------------------------------------------------------------------------
# Cell choice
# ------------------------------------------------------------------------------
# The platform's barred fractional-drive cells, then flops without a scan twin,
# because layout swaps every flop for SDFH or SDFL. Latches and scan flops are
# barred too. DFFASRHQNx1 stays for the reset synchronizers, which are off the
# chains, and clock gates come only from the RTL's wrapper, since no gating is
# inferred. The full adder is barred because synthesis takes it for the
# three-input XORs of the set hash, where its weak inverted sum output is the
# slowest form.
set_dont_use {
    *x1p*_ASAP7* *xp*_ASAP7*
    DFFHQx4_* DFFLQx4_*
    DHLx* DLLx*
    SDF*
    FAx1_*
}

# ------------------------------------------------------------------------------
# Registers
# ------------------------------------------------------------------------------
# Keep every register under its RTL name and polarity, constant and duplicate
# ones too, so that the RTL proof pairs them and the outline does not move when
# synthesis would otherwise merge them.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers
set_reset_inputs {rst_n ring_rst_n}

# The synchronizers are built inside their own borders. Flattened, the scan
# bypass mux of a reset synchronizer merges into the logic it resets, and the
# raw reset pin then reaches that logic in functional mode too.
set_keep_hierarchy -ports {s2tlb_reset_sync s2tlb_sync}

# ------------------------------------------------------------------------------
# Design and constraints
# ------------------------------------------------------------------------------
read_rtl -top s2tlb -parameter WAYS=$ways $sources
read_sdc -read_dir /opt/signoff $sdc

# ------------------------------------------------------------------------------
# Build
# ------------------------------------------------------------------------------
synthesize -stages $out_dir/stages

write_netlist -flat $out_dir/s2tlb.v

# ------------------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------------------
report_results                          > $out_dir/results.rpt
report_estimate -path_count 20          > $out_dir/estimate.rpt
report_cell_usage -flat                 > $out_dir/cells.rpt
report_design_area                      > $out_dir/area.rpt
report_checks -path_count 20            > $out_dir/timing.rpt
report_checks -path_count 200 -format end > $out_dir/endpoints.rpt
report_wns                              > $out_dir/wns.rpt
report_tns                              > $out_dir/tns.rpt
report_check_types -violators           > $out_dir/checks.rpt
