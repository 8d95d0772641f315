# Power of a routed fundao_qm database from the workload's net activity

set_thread_count $::env(THREADS)
set report_file $::env(REPORT_FILE)
set failures {}
set corner_names [dict create slow SS fast FF]

# Libraries, database and constraints
define_corners slow fast
foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIB_FILES) {
  read_liberty -corner fast $lib
}
read_db $::env(DB_FILE)
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

# Parasitics
set spef [dict create slow $::env(SPEF_SLOW) fast $::env(SPEF_FAST)]
if {[dict get $spef slow] eq "" && [dict get $spef fast] eq ""} {
  source $::env(PLATFORM_DIR)/setRC.tcl
  estimate_parasitics -placement
  set parasitics_note "estimated from placement (no SPEF given)"
} else {
  set parasitics_note "extracted:"
  dict for {corner file} $spef {
    if {$file eq "" || ![file readable $file]} {
      lappend failures "no readable SPEF for the $corner corner ($file)"
    } elseif {[catch {read_spef -corner $corner $file} message]} {
      lappend failures "SPEF $file of the $corner corner not read: $message"
    } else {
      append parasitics_note " [dict get $corner_names $corner] $file"
    }
  }
}

# Activity
# The dump holds the netlist's nets alone, so each net's activity goes to
# every pin on it. The window stops 1 ps before the dump was switched off,
# where every signal turns unknown.
set vcd $::env(VCD_FILE)
set begin_ps $::env(VCD_BEGIN_PS)
set end_ps [expr {$::env(VCD_END_PS) - 1}]
if {![file readable $vcd]} {
  lappend failures "activity dump $vcd is missing"
} elseif {[catch {read_vcd -scope $::env(VCD_SCOPE) -nets -begin_time $begin_ps -end_time $end_ps $vcd} message]} {
  lappend failures "activity dump $vcd not read: $message"
}
sta::redirect_string_begin
report_activity_annotation
set activity_note [string trim [sta::redirect_string_end]]
if {![regexp -line {^\s*vcd\s+(\d+)} $activity_note -> from_vcd] || $from_vcd == 0} {
  lappend failures "no pin took its activity from the dump"
}
if {[regexp -line {^\s*unannotated\s+(\d+)} $activity_note -> unannotated] && $unannotated > 0} {
  lappend failures "$unannotated pins without activity from the dump"
}

# Power by corner
set macros [get_cells -quiet -filter "ref_name =~ fake*" *]
if {[llength $macros] != 42} {
  lappend failures "[llength $macros] macros in the design, expected 42"
}
set rows {}
foreach corner {slow fast} {
  sta::redirect_string_begin
  report_power -corner $corner -digits 4
  set text [sta::redirect_string_end]
  if {![regexp -line {^Total\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} $text -> internal switching leakage total]} {
    lappend failures "no total in the power report of the $corner corner"
    continue
  }
  set macro_total 0.0
  foreach macro $macros {
    set macro_total [expr {$macro_total + [lindex [sta::instance_power $macro [sta::find_corner $corner]] 3]}]
  }
  set groups {}
  foreach group {Sequential Combinational Clock Macro} {
    if {[regexp -line "^$group\\s+\\S+\\s+\\S+\\s+\\S+\\s+(\\S+)" $text -> value]} {
      lappend groups $group [expr {$value * 1e3}]
    } else {
      lappend failures "no $group row in the power report of the $corner corner"
    }
  }
  lappend rows [list [dict get $corner_names $corner] [expr {$total * 1e3}] [expr {$internal * 1e3}] \
    [expr {$switching * 1e3}] [expr {$leakage * 1e3}] [expr {($total - $macro_total) * 1e3}] \
    [expr {$macro_total * 1e3}] $groups]
  puts "power report, corner [dict get $corner_names $corner]"
  puts $text
}

# Macro power at full access from the specification, an estimate
set full_access [dict create fakeram7_256x256 6.0 fakeram7_2048x39 4.0 fakeregfile_128x64 2.0 fakeram7_256x32 1.5]
set full_access_total 0.0
foreach macro $macros {
  set full_access_total [expr {$full_access_total + [dict get $full_access [get_property $macro ref_name]]}]
}

# Report
set report [open $report_file w]
foreach channel [list stdout $report] {
  puts $channel "database $::env(DB_FILE)"
  puts $channel "constraints $::env(SDC_FILE), clocks propagated"
  puts $channel "parasitics $parasitics_note"
  puts $channel "activity $vcd, scope $::env(VCD_SCOPE), $begin_ps to $end_ps ps"
  foreach line [split $activity_note \n] {
    puts $channel "  $line"
  }
  puts $channel ""
  puts $channel [format "%-6s %10s %10s %10s %10s %12s %12s" corner total internal switching leakage "std cells" "macros (TT)"]
  foreach row $rows {
    puts $channel [format "%-6s %10.2f %10.2f %10.2f %10.4f %12.2f %12.2f" {*}[lrange $row 0 6]]
  }
  puts $channel "power in mW; macro figures come from the kit's typical-only SRAM views at every corner (estimates)"
  puts $channel ""
  foreach row $rows {
    set groups [lindex $row 7]
    puts $channel [format "%s by group: sequential %.2f, combinational %.2f, clock %.2f, macro %.2f mW" \
      [lindex $row 0] {*}[dict values $groups]]
  }
  puts $channel [format "macros at full access from the specification (estimate): %.1f mW for %d macros" \
    $full_access_total [llength $macros]]
  foreach row $rows {
    puts $channel [format "%s with that macro figure (estimate): %.2f mW" [lindex $row 0] \
      [expr {[lindex $row 5] + $full_access_total}]]
  }
  puts $channel ""
  foreach failure $failures {
    puts $channel "error: $failure"
  }
  if {[llength $failures]} {
    puts $channel "FAIL power: [llength $failures] errors"
  } else {
    puts $channel "PASS power: [llength $rows] corners reported"
  }
}
close $report

if {[llength $failures]} {
  exit 1
}
exit 0
