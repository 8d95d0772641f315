# Synthesis of fundao_qm at the slow corner
# Words: netlist, cell report, threads, then the RTL files.
lassign $argv netlist cell_report threads
set sources [lrange $argv 3 end]

set root [file normalize [file join [file dirname [info script]] ..]]
set lib_dir $::env(PLATFORM_DIR)/lib/NLDM

# Libraries
# Standard cells come first, because the first library sets the units (ps).
foreach vt {LVT RVT SLVT} {
  read_liberty $lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}
foreach macro {fakeram7_256x256 fakeram7_256x32 fakeregfile_128x64 fakeram7_2048x39} {
  read_liberty $lib_dir/$macro.lib
}

# Cells kept out of the netlist
# The list comes from the flow, which bars the same cells in every repair:
# flops without a scan twin of the same polarity, scan flops, latches and clock
# gates (these come only from the scan swap and the RTL), and the platform's
# smallest drive strengths.
set_dont_use $::env(DONT_USE_CELLS)

# Design
set_thread_count $threads
read_rtl -top fundao_qm {*}$sources

# Registers as written
# Registers keep their names and polarity, so that the scan swap, the
# equivalence check and the sign-off's register checks see the RTL's flops.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# Constraints
read_sdc -read_dir /opt/signoff $root/constraints/func.sdc

# Clock gates
# An ICG whose enable is constant (scan_en and test_mode under case analysis)
# would otherwise be folded away.
set_dont_touch [get_cells -hierarchical -filter "ref_name =~ ICG*"]

# Stages for the equivalence check
# They go beside the netlist and leave it unchanged. Old ones are removed first,
# because a stage that a new run skips would otherwise stay behind.
set stage_dir [file join [file dirname $netlist] stages]
file delete -force $stage_dir
synthesize -stages $stage_dir
report_results
report_cell_usage > $cell_report
write_netlist $netlist
