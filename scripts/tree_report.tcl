# Clock figures and slack of the tree or global-route stage, on estimates

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(REPORT_DB) $::env(REPORT_SDC)
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -$::env(TREE_PARASITICS)

# Late arrival of the rising edge at one clock pin
proc late_arrival {pin clock scene} {
  with_output_to_variable text [list report_arrival -scene $scene -digits 3 $pin]
  foreach line [split $text "\n"] {
    if {[regexp "\\($clock \\^\\) r\\s+(-?\[0-9.\]+):(-?\[0-9.\]+)" $line -> early late]} {
      return $late
    }
  }
  return ""
}

proc is_macro {pin} {
  return [string match fake* [get_property [$pin instance] ref_name]]
}

# Register clock pins, and for clk the macro clock pins too
proc clock_sinks {clock} {
  set pins {}
  set names {}
  foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
    lappend pins $pin
    dict set names [get_full_name $pin] 1
  }
  if {$clock eq "clk"} {
    foreach cell [get_cells -hierarchical -filter "ref_name =~ fake*"] {
      foreach name {clk wclk rclk} {
        set pin [get_pins -quiet [get_full_name $cell]/$name]
        if {[llength $pin] && ![dict exists $names [get_full_name $pin]]} {
          lappend pins $pin
        }
      }
    }
  }
  return $pins
}

set out [open $::env(TREE_REPORT) w]
puts $out "stage $::env(REPORT_DB), $::env(TREE_PARASITICS) estimates"
puts $out [format "%-8s %-6s %6s %9s %9s %9s %9s %9s %7s" clock corner sinks min_ps max_ps skew_ps reg_mean macro_min untimed]
foreach clock {clk clk_cfg} {
  set pins [clock_sinks $clock]
  foreach scene {slow fast} {
    set low 1e9
    set high -1e9
    set macro_low 1e9
    set total 0.0
    set registers 0
    set untimed 0
    foreach pin $pins {
      set at [late_arrival $pin $clock $scene]
      if {$at eq ""} {
        incr untimed
        continue
      }
      set low [expr {min($low, $at)}]
      set high [expr {max($high, $at)}]
      if {[is_macro $pin]} {
        set macro_low [expr {min($macro_low, $at)}]
      } else {
        set total [expr {$total + $at}]
        incr registers
      }
    }
    set macro_text [expr {$macro_low < 1e9 ? [format %.1f $macro_low] : "-"}]
    puts $out [format "%-8s %-6s %6d %9.1f %9.1f %9.1f %9.1f %9s %7d" $clock $scene \
      [expr {[llength $pins] - $untimed}] $low $high [expr {$high - $low}] \
      [expr {$total / max($registers, 1)}] $macro_text $untimed]
  }
}

# Slew at the clock pins, at the corner where it is worst
set worst 0.0
set worst_pin ""
foreach pin [all_registers -edge_triggered -clock_pins] {
  set slew [get_property $pin slew_max]
  if {$slew > $worst} {
    set worst $slew
    set worst_pin [get_full_name $pin]
  }
}
puts $out [format "worst clock pin slew %.1f ps at %s" $worst $worst_pin]

set hold_cells 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match hold* [$inst getName]]} {
    incr hold_cells
  }
}
puts $out "hold cells $hold_cells"

# Worst slack of each corner, over the path groups
foreach delay {max min} {
  with_output_to_variable text [list report_tns -$delay -digits 1]
  puts $out [string trim $text]
  foreach scene {slow fast} {
    with_output_to_variable text [list report_checks -path_delay $delay -scenes $scene -format slack_only]
    set worst ""
    foreach line [split $text "\n"] {
      if {[regexp {^\S+\s+(-?[0-9.]+)\s*$} $line -> slack]} {
        if {$worst eq "" || $slack < $worst} {
          set worst $slack
        }
      }
    }
    if {$worst eq ""} {
      error "tree_report: no slack read for $delay at $scene"
    }
    puts $out [format "worst slack %s %s %.1f" $delay $scene $worst]
  }
}
close $out
