# Hold at the reset inputs, as shift mode times it

# The functional constraints take hold off rst_n and cfg_rst_n, which are
# asynchronous in that mode. Shift mode times both ports with a minimum input
# delay of zero at the mean clock arrival, the budget that the functional
# constraints give them too, and run 30's sign-off found hold missed there by
# up to 18.1 ps at the core reset synchronizer, which the repairs had not
# seen. The repairs now see the hold of these paths as well.
foreach port {rst_n cfg_rst_n} {
  unset_path_exceptions -hold -from [get_ports $port]
}
