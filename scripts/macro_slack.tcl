# Worst slack at the pins of every SRAM macro, mode func

set_thread_count $::env(THREADS)
set report_file $::env(REPORT_FILE)
set failures {}

# Expected macros
set expected [dict create \
  fakeram7_256x256 16 fakeram7_256x32 16 fakeregfile_128x64 8 fakeram7_2048x39 2]

# Pin groups of each macro type
set groups {address write_data control read_data}
set pin_groups [dict create \
  fakeram7 [dict create \
    address {addr_in} write_data {wd_in} control {ce_in we_in} read_data {rd_out}] \
  fakeregfile [dict create \
    address {raddr_in waddr_in} write_data {wdata_in wmask_in} control {wen_in ren_in} \
    read_data {rdata_out}]]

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

# Clocks
# The clock port drives every register directly until the tree is built, so
# a port net with few loads means a tree and propagated clocks.
set clock_loads [llength [get_pins -of_objects [get_nets -of_objects [get_ports clk]] -filter "direction == input"]]
if {$clock_loads <= 64} {
  set_propagated_clock [all_clocks]
  set clock_note "propagated (clk drives $clock_loads pins)"
} else {
  set clock_note "ideal, no tree yet (clk drives $clock_loads pins)"
}

# Parasitics
if {$::env(SPEF_SLOW) ne ""} {
  set spef_fast [expr {$::env(SPEF_FAST) ne "" ? $::env(SPEF_FAST) : $::env(SPEF_SLOW)}]
  read_spef -corner slow $::env(SPEF_SLOW)
  read_spef -corner fast $spef_fast
  set parasitics_note "read from $::env(SPEF_SLOW) (slow) and $spef_fast (fast)"
} else {
  source $::env(PLATFORM_DIR)/setRC.tcl
  estimate_parasitics -placement
  set parasitics_note "estimated from placement"
}

proc worst_slack {args} {
  set worst ""
  foreach path [find_timing_paths {*}$args -group_path_count 1] {
    set slack [get_property $path slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

proc format_slack {slack} {
  if {$slack eq ""} {
    return "untimed"
  }
  return [format %.1f $slack]
}

# Macros by type
set macros {}
foreach inst [get_cells -filter "ref_name =~ fake*" *] {
  set master [get_property $inst ref_name]
  if {[dict exists $expected $master]} {
    lappend macros [list [get_full_name $inst] $master $inst]
  } else {
    lappend failures "[get_full_name $inst] is an unexpected $master"
  }
}
set macros [lsort -index 0 -dictionary $macros]
foreach master [dict keys $expected] {
  set count [llength [lsearch -all -index 1 $macros $master]]
  if {$count != [dict get $expected $master]} {
    lappend failures "$count instances of $master, expected [dict get $expected $master]"
  }
}

# Slack table
set rows {}
set negative 0
set entries 0
foreach macro $macros {
  lassign $macro name master inst
  set family [expr {[string match fakeregfile* $master] ? "fakeregfile" : "fakeram7"}]
  set row [list $name $master]

  # Pins by port name, since instance names hold brackets
  set by_port [dict create]
  set data_inputs {}
  foreach pin [get_pins -of_objects $inst] {
    set port [regsub {\[\d+\]$} [lindex [split [get_full_name $pin] /] end] ""]
    dict lappend by_port $port $pin
    if {[get_property $pin direction] eq "input" && $port ni {clk rclk wclk}} {
      lappend data_inputs $pin
    }
  }

  foreach group $groups {
    set pins {}
    foreach base [dict get $pin_groups $family $group] {
      if {[dict exists $by_port $base]} {
        lappend pins {*}[dict get $by_port $base]
      }
    }
    if {[llength $pins] == 0} {
      lappend failures "$name has no $group pins"
      lappend row missing
      continue
    }
    if {$group eq "read_data"} {
      set slack [worst_slack -through $pins -corner slow -path_delay max]
    } else {
      set slack [worst_slack -to $pins -corner slow -path_delay max]
    }
    if {$slack eq ""} {
      lappend failures "$name $group: no timed path"
    } elseif {$slack < 0} {
      incr negative
    }
    incr entries
    lappend row [format_slack $slack]
  }

  set hold [worst_slack -to $data_inputs -corner fast -path_delay min]
  if {$hold eq ""} {
    lappend failures "$name inputs: no timed hold path"
  } elseif {$hold < 0} {
    incr negative
  }
  incr entries
  lappend row [format_slack $hold]
  lappend rows $row
}

# Report
set report [open $report_file w]
set header [format "%-44s %-20s %9s %9s %9s %9s %9s" \
  macro type address wdata control rdata hold]
foreach channel [list stdout $report] {
  puts $channel "database $::env(DB_FILE)"
  puts $channel "constraints $::env(SDC_FILE), mode func"
  puts $channel "setup at the slow corner, hold at the fast corner, slack in ps"
  puts $channel "clocks $clock_note"
  puts $channel "parasitics $parasitics_note"
  puts $channel ""
  puts $channel $header
  foreach row $rows {
    puts $channel [format "%-44s %-20s %9s %9s %9s %9s %9s" {*}$row]
  }
  puts $channel ""
  foreach failure $failures {
    puts $channel "error: $failure"
  }
  puts $channel "negative entries: $negative of $entries"
  if {[llength $failures]} {
    puts $channel "FAIL macro_slack: [llength $failures] errors, [llength $macros] macros"
  } else {
    puts $channel "PASS macro_slack: [llength $macros] macros, every pin group timed, $negative of $entries entries negative"
  }
}
close $report

if {[llength $failures]} {
  exit 1
}
if {$negative} {
  exit 2
}
exit 0
