# Wire values for every stage of the flow (LAYER_PARASITICS_FILE)

# The platform's layer values come first. The extraction rules then make the
# router's estimates forecast the extracted layout, so that the clock tree is
# balanced and the repairs work on the wires as they will be extracted. The
# rules stay in force when later scripts set layer values. OpenROAD, which runs
# the final extraction, has no such command and keeps the layer values.
source $::env(PLATFORM_DIR)/setRC.tcl
if {[llength [info commands set_extraction_rules_file]]} {
  set_extraction_rules_file -flow $::env(RCX_RULES)
}
