# Buffer trees for the test enables

# The SDC holds scan_en and test_mode at 0, and repair sees no slew on a net
# with a constant, so the enables reached every scan flop and the bank clock
# gates' SE pins with edges of up to 2.8 ns (run 13). The constants are lifted
# for one more repair, which then buffers these nets like any other. The
# margins leave room for the detours of global routing.
set test_ports [get_ports {scan_en test_mode}]
unset_case_analysis $test_ports
estimate_parasitics -placement
repair_design -slew_margin 20 -cap_margin 20
set_case_analysis 0 $test_ports
