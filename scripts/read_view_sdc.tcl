# One view's SDC read on the final netlist. The matching script counts every
# warning or error printed between the two marks as a mismatch.

set_thread_count $::env(VIEW_THREADS)
foreach lib $::env(VIEW_LIB_FILES) {
  read_liberty $lib
}
read_verilog $::env(VIEW_NETLIST)
link_design fundao_qm

puts "reading constraints $::env(VIEW_SDC)"
read_sdc $::env(VIEW_SDC)
puts "constraints read"
