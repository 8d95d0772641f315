# Worst slack at the pins of every SRAM macro

set_thread_count $::env(THREADS)
set report_file $::env(REPORT_FILE)
set failures {}

# Expected macros, in the register map's numbering
set expected {}
for {set i 0} {$i < 16} {incr i} {
  lappend expected [list "u_xbar.g_bank\[$i\].u_mem.u_ram" fakeram7_256x256 $i]
}
for {set i 0} {$i < 16} {incr i} {
  lappend expected [list "u_linkmgr.g_link\[$i\].u_mem.u_ram" fakeram7_256x32 [expr {16 + $i}]]
}
for {set i 0} {$i < 8} {incr i} {
  lappend expected [list "u_desc.g_table\[$i\].u_mem.u_ram" fakeregfile_128x64 [expr {32 + $i}]]
}
for {set i 0} {$i < 2} {incr i} {
  lappend expected [list "u_harq.g_table\[$i\].u_mem.u_ram" fakeram7_2048x39 [expr {40 + $i}]]
}

# Pin groups of each macro type
set groups {address write_data read_data control}
set pin_groups [dict create \
  fakeram7 [dict create \
    address {addr_in} write_data {wd_in} read_data {rd_out} control {ce_in we_in}] \
  fakeregfile [dict create \
    address {raddr_in waddr_in} write_data {wdata_in wmask_in} read_data {rdata_out} \
    control {wen_in ren_in}]]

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
# Each corner reads its own file. Naming one corner's file and not the
# other's is an error, and so is a file that leaves drivers unannotated.
set spef [dict create slow $::env(SPEF_SLOW) fast $::env(SPEF_FAST)]
if {[dict get $spef slow] eq "" && [dict get $spef fast] eq ""} {
  source $::env(PLATFORM_DIR)/setRC.tcl
  estimate_parasitics -placement
  set parasitics_note "estimated from placement (no SPEF given)"
} else {
  set parasitics_note "extracted:"
  dict for {corner file} $spef {
    if {$file eq ""} {
      lappend failures "no SPEF for the $corner corner"
    } elseif {![file readable $file]} {
      lappend failures "SPEF $file of the $corner corner is missing"
    } elseif {[catch {read_spef -corner $corner $file} message]} {
      lappend failures "SPEF $file of the $corner corner not read: $message"
    } else {
      append parasitics_note " $corner $file"
    }
  }

  # Drivers without loads (unused ports, spare outputs, idle clock leaves)
  # have no wire in the file, so only loaded drivers count.
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set annotation [sta::redirect_string_end]
  if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]
      || ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
    lappend failures "no parasitic annotation count: [string trim $annotation]"
  } else {
    set loaded {}
    foreach line [split $annotation \n] {
      set name [string trim $line]
      if {$name eq "" || [string match Found* $name]} {
        continue
      }
      set object [expr {[string first / $name] < 0 ? [get_ports -quiet $name] : [get_pins -quiet $name]}]
      set net [expr {$object eq "" ? "" : [get_nets -quiet -of_objects $object]}]
      if {$object eq "" || ($net ne "" && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] > 0)} {
        lappend loaded $name
      }
    }
    append parasitics_note ", [llength $loaded] loaded drivers unannotated\
      ([expr {$unannotated - [llength $loaded]}] without loads), $partial in part"
    if {[llength $loaded] + $partial > 0} {
      lappend failures "[llength $loaded] loaded drivers without parasitics (first [lindex $loaded 0]) and $partial with them in part"
    }
  }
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

# Macros
set macros {}
foreach entry $expected {
  lassign $entry name master number
  set inst [get_cells -quiet $name]
  if {[llength $inst] != 1} {
    lappend failures "macro $number ($name) is missing"
  } elseif {[get_property $inst ref_name] ne $master} {
    lappend failures "macro $number ($name) is a [get_property $inst ref_name], expected $master"
  } else {
    lappend macros [list $name $master $number $inst]
  }
}
set all_macros [get_cells -quiet -filter "ref_name =~ fake*" *]
if {[llength $all_macros] != [llength $expected]} {
  lappend failures "[llength $all_macros] macros in the design, expected [llength $expected]"
}

# Slack table
# Setup at the slow corner, hold at both. Input groups are timed at their
# pins, read data on the paths that start at the macro's outputs.
set checks {{setup slow max} {hold slow min} {hold fast min}}
set corner_names [dict create slow SS fast FF]
set rows {}
set misses {}
set entries 0
foreach macro $macros {
  lassign $macro name master number inst
  set family [expr {[string match fakeregfile* $master] ? "fakeregfile" : "fakeram7"}]
  set row [list $number $name]

  set by_port [dict create]
  foreach pin [get_pins -of_objects $inst] {
    set port [regsub {\[\d+\]$} [lindex [split [get_full_name $pin] /] end] ""]
    dict lappend by_port $port $pin
  }

  foreach group $groups {
    set pins {}
    foreach base [dict get $pin_groups $family $group] {
      if {[dict exists $by_port $base]} {
        lappend pins {*}[dict get $by_port $base]
      }
    }
    if {[llength $pins] == 0} {
      lappend failures "macro $number ($name) has no $group pins"
      lappend row missing missing missing
      continue
    }
    foreach check $checks {
      lassign $check kind corner delay
      if {$group eq "read_data"} {
        set slack [worst_slack -through $pins -corner $corner -path_delay $delay]
      } else {
        set slack [worst_slack -to $pins -corner $corner -path_delay $delay]
      }
      set label "macro $number ($name) $group $kind at [dict get $corner_names $corner]"
      if {$slack eq ""} {
        lappend failures "$label: no timed path"
      } elseif {$slack < 0} {
        lappend misses "$label: [format_slack $slack] ps"
      }
      incr entries
      lappend row [format_slack $slack]
    }
  }
  lappend rows $row
}

# Report
set report [open $report_file w]
set columns {}
foreach group {addr wdata rdata ctrl} {
  lappend columns "$group/S" "$group/HS" "$group/HF"
}
set layout "%-3s %-32s [string repeat {%8s } 12]"
foreach channel [list stdout $report] {
  puts $channel "database $::env(DB_FILE)"
  puts $channel "constraints $::env(SDC_FILE)"
  puts $channel "clocks $clock_note"
  puts $channel "parasitics $parasitics_note"
  puts $channel "slack in ps: S setup at SS, HS hold at SS, HF hold at FF"
  puts $channel ""
  puts $channel [format $layout # macro {*}$columns]
  foreach row $rows {
    puts $channel [format $layout {*}$row]
  }
  puts $channel ""
  foreach miss $misses {
    puts $channel "negative: $miss"
  }
  foreach failure $failures {
    puts $channel "error: $failure"
  }
  puts $channel "negative entries: [llength $misses] of $entries"
  if {[llength $failures]} {
    puts $channel "FAIL macro_slack: [llength $failures] errors, [llength $macros] of [llength $expected] macros timed"
  } else {
    puts $channel "PASS macro_slack: [llength $macros] macros, every pin group timed, [llength $misses] of $entries entries negative"
  }
}
close $report

if {[llength $failures]} {
  exit 1
}
if {[llength $misses]} {
  exit 2
}
exit 0
