# Parasitics of a routed DEF, written as SPEF for the ECO
#
# The router's own extractor refuses a layout that still has shorts
# (RCX-0577, runs 13 to 24), so OpenROAD extracts the DEF instead.

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_def $::env(EXTRACT_DEF)

# Via resistances in ohms, as the platform's setRC.tcl gives them. The
# technology LEF has none.
set via_ohms {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2}
dict for {layer ohms} $via_ohms {
  [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(EXTRACT_SPEF)
