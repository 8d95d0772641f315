# Insertion delay and skew of clk and clk_cfg on the extracted layout, and the
# hold cells that repair added. A miss whose kind signoff/pending lists (row
# clock:KIND, for extraction, untimed, insertion or skew) is reported and does
# not fail while its figure stays within the one that the row begins with.
# Ends with one PASS or FAIL line.

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(REPORT_DB) $::env(REPORT_SDC)
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]

# The figures are read on OpenROAD's extraction of the final DEF
# (FINAL_SPEF), the same as the sign-off's. Without that file they come from
# the router's own extractor, or from placement estimates where it refuses
# the layout, and either stays a miss: on run 62's final layout the router's
# extraction read 159.5 to 224.5 ps of clk insertion at SS where the DEF's
# extraction reads 317.6 to 400.8 ps.
set failures {}
if {[info exists ::env(FINAL_SPEF)] && [file exists $::env(FINAL_SPEF)]} {
  read_spef $::env(FINAL_SPEF)
} elseif {[catch {extract_parasitics -ext_model_file $::env(RCX_RULES)} message]} {
  estimate_parasitics -placement
  lappend failures [list extraction "no extraction of the final DEF, and the router's extractor refused the layout ($message): figures below are placement estimates" Inf above]
} else {
  lappend failures [list extraction "no extraction of the final DEF: figures below are on the router's extraction" Inf above]
}

set limits [dict create clk 380.0 clk_cfg 450.0]
set skew_limit 60.0
set out [open $::env(CLOCK_REPORT) w]

# Early and late arrival of the rising edge at one clock pin. Insertion and
# skew are taken from the late arrivals, so the derates do not count as skew.
proc arrival {pin clock scene} {
  with_output_to_variable text [list report_arrival -scene $scene -digits 3 $pin]
  foreach line [split $text "\n"] {
    if {[regexp "\\($clock \\^\\) r\\s+(-?\[0-9.\]+):(-?\[0-9.\]+)" $line -> early late]} {
      return [list $early $late]
    }
  }
  return {}
}

# Sinks: every register clock pin and every macro clock pin of the clock
proc sinks {clock} {
  set pins {}
  foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
    lappend pins $pin
  }
  foreach cell [get_cells -hierarchical -filter "ref_name =~ fake*"] {
    foreach name {clk wclk rclk} {
      set pin [get_pins -quiet [get_full_name $cell]/$name]
      if {[llength $pin] && $clock eq "clk"} {
        lappend pins $pin
      }
    }
  }
  return $pins
}

puts $out [format "%-8s %-6s %7s %9s %9s %9s %7s" clock corner sinks min_ps max_ps skew_ps untimed]
foreach clock {clk clk_cfg} {
  set pins [sinks $clock]
  foreach scene {slow fast} {
    set lo 1e9
    set hi -1e9
    set timed 0
    set untimed 0
    foreach pin $pins {
      set times [arrival $pin $clock $scene]
      if {![llength $times]} {
        incr untimed
        continue
      }
      lassign $times early late
      set lo [expr {min($lo, $late)}]
      set hi [expr {max($hi, $late)}]
      incr timed
    }
    set skew [expr {$hi - $lo}]
    puts $out [format "%-8s %-6s %7d %9.1f %9.1f %9.1f %7d" $clock $scene $timed $lo $hi $skew $untimed]
    if {$timed == 0 || $untimed > 0} {
      lappend failures [list untimed "$clock $scene: $untimed of [llength $pins] sinks untimed" $untimed above]
    }
    if {$hi > [dict get $limits $clock]} {
      lappend failures [list insertion [format "%s %s: insertion %.1f ps over %.0f" $clock $scene $hi [dict get $limits $clock]] $hi above]
    }
    if {$skew > $skew_limit} {
      lappend failures [list skew [format "%s %s: skew %.1f ps over %.0f" $clock $scene $skew $skew_limit] $skew above]
    }
  }
}

# Hold cells are the repair's buffers named hold*
set hold_cells 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match hold* [$inst getName]]} {
    incr hold_cells
  }
}
puts $out "hold cells $hold_cells"

source [file join [file dirname [info script]] pending_rows.tcl]
set listed [pending_rows $::env(PENDING_FILE) clock]
set unlisted 0
foreach failure $failures {
  lassign $failure kind text figure worse
  lassign [listed_verdict $listed $kind 0 $figure $worse] word note
  if {$word eq "LISTED"} {
    puts $out "listed miss: $text$note"
  } else {
    puts $out "miss: $text$note"
    incr unlisted
  }
}
puts $out [expr {$unlisted ? "FAIL clock tree: $unlisted unlisted misses" : "PASS clock tree, [llength $failures] listed misses"}]
close $out
