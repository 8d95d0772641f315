# Clock arrival at macro clock pins against the mean register arrival

proc pin_arrival {pin clock} {
  with_output_to_variable text [list report_arrival -scene slow -digits 3 $pin]
  foreach line [split $text "\n"] {
    if {[regexp "\\($clock \\^\\) r\\s+(-?\[0-9.\]+):(-?\[0-9.\]+)" $line -> early late]} {
      return [expr {($early + $late) / 2.0}]
    }
  }
  return ""
}

proc macro_clock_pins {} {
  set pins {}
  foreach cell [get_cells -hierarchical -filter "ref_name =~ fake*"] {
    foreach name {clk wclk rclk} {
      set pin [get_pins -quiet [get_full_name $cell]/$name]
      if {[llength $pin]} {
        lappend pins $pin
      }
    }
  }
  return $pins
}

proc report_clock_offsets {file} {
  set out [open $file w]
  foreach clock {clk clk_cfg} {
    set total 0.0
    set count 0
    set lo 1e9
    set hi -1e9
    foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
      if {[string match fake* [get_property [$pin instance] ref_name]]} {
        continue
      }
      set at [pin_arrival $pin $clock]
      if {$at eq ""} {
        continue
      }
      set total [expr {$total + $at}]
      incr count
      set lo [expr {min($lo, $at)}]
      set hi [expr {max($hi, $at)}]
    }
    if {$count == 0} {
      puts $out "$clock registers 0"
      continue
    }
    set mean [expr {$total / $count}]
    set ::clock_mean($clock) $mean
    puts $out [format "%s registers %d mean %.1f min %.1f max %.1f" $clock $count $mean $lo $hi]
  }
  foreach pin [macro_clock_pins] {
    set at [pin_arrival $pin clk]
    if {$at eq ""} {
      puts $out "[get_full_name $pin] untimed"
      continue
    }
    puts $out [format "%s %.1f offset %.1f" [get_full_name $pin] $at [expr {$at - $::clock_mean(clk)}]]
  }
  close $out
}
