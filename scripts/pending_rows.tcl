# Listed misses of signoff/pending for the project's own checks

# Rows whose key starts with PREFIX, as a dict of name to bound. A row for a
# check with a figure begins its reason with that figure (a number, commas
# allowed), which bounds the miss; the bound is empty where it does not.
proc pending_rows {file prefix} {
  set rows [dict create]
  set handle [open $file]
  foreach line [split [read $handle] "\n"] {
    if {![regexp "^${prefix}:(\\S+)\\s+(.*)\$" $line -> name reason]} {
      continue
    }
    set bound ""
    if {[regexp {^(-?[0-9][0-9,]*(\.[0-9]+)?)[\s%]} $reason -> number]} {
      set bound [string map {, ""} $number]
    }
    dict set rows $name $bound
  }
  close $handle
  return $rows
}

# PASS, LISTED or FAIL for one check, with a note. FIGURE is the measured
# figure and WORSE says which way it gets worse (above or below); a check
# without a figure passes both as empty. A miss with a figure is LISTED only
# while its row gives a bound and the figure stays within it, so a row never
# covers a miss larger than the one it was written for.
proc listed_verdict {rows name ok {figure ""} {worse ""}} {
  if {$ok} {
    return [list PASS ""]
  }
  if {![dict exists $rows $name]} {
    return [list FAIL ""]
  }
  if {$figure eq ""} {
    return [list LISTED ""]
  }
  set bound [dict get $rows $name]
  if {$bound eq ""} {
    return [list FAIL " (its row gives no figure)"]
  }
  if {($worse eq "above" && $figure > $bound) || ($worse eq "below" && $figure < $bound)} {
    return [list FAIL " (beyond the listed $bound)"]
  }
  if {$worse ni {above below}} {
    return [list FAIL " (no direction for the figure)"]
  }
  return [list LISTED " (within the listed $bound)"]
}
