# ------------------------------------------------------------------------------
# lp_proof_gates.tcl  Generic gates of an RTL copy for eqcheck
# ------------------------------------------------------------------------------
# Run as: gatesyn tools/lp_proof_gates.tcl OUT_FILE LIB_DIR WAYS THREADS RTL_FILES..

set out_file [lindex $argv 0]
set lib_dir  [lindex $argv 1]
set ways     [lindex $argv 2]
set threads  [lindex $argv 3]
set sources  [lrange $argv 4 end]

set_thread_count $threads

# The run stops before mapping, but the mapper still wants an inverter, a
# buffer and a two-input gate among the libraries.
read_liberty $lib_dir/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib
read_liberty $lib_dir/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib
read_liberty $lib_dir/asap7sc7p5t_SIMPLE_RVT_SS_nldm_211120.lib
read_liberty $lib_dir/fakeram_256x64.lib

set_register_policy keep
set_keep_registers
set_reset_inputs {rst_n ring_rst_n}

read_rtl -top s2tlb -parameter WAYS=$ways $sources

# Generic gates, before any optimization, which the suffix .gates.v of
# OUT_FILE asks for
synthesize -dump blast=$out_file -stop_after blast
