# Boundary timing model of one mode at one corner

source [file join [file dirname [info script]] view_load.tcl]

# The model reads the standalone constraints without set_driving_cell, because
# it would count the clock port's driving buffer into every arc (about 25 ps).
set file [open $::env(VIEW_SDC)]
set lines [lsearch -all -inline -not -regexp [split [read $file] "\n"] {^\s*set_driving_cell}]
close $file
set model_sdc [file join $::env(VIEW_WORK) [file tail [file rootname $::env(VIEW_OUT)]]_model.sdc]
set file [open $model_sdc w]
puts $file [join $lines "\n"]
close $file
read_sdc $model_sdc

write_timing_model -library_name [file tail [file rootname $::env(VIEW_OUT)]] -cell_name fundao_qm \
  $::env(VIEW_OUT)

# Say in the library what it was written from
set file [open $::env(VIEW_OUT)]
set text [read $file]
close $file
set comment "fundao_qm $::env(VIEW_MODE) mode at [string toupper $::env(VIEW_CORNER)], from the final layout ($parasitics_note), by flow/view_model.tcl"
if {![regsub {comment : "[^"]*";} $text "comment : \"$comment\";" text]} {
  error "no comment line in the written library"
}
set file [open $::env(VIEW_OUT) w]
puts -nonewline $file $text
close $file
