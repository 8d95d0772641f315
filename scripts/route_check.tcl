# Checks on the routed design that CI holds the flow to. A miss that
# signoff/pending lists (row route:NAME) is reported but does not fail, as
# long as its figure stays within the one that the row begins with.
# Ends with one PASS or FAIL line.

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(REPORT_DB) $::env(REPORT_SDC)
set block [ord::get_db_block]
set out [open $::env(ROUTE_CHECK) w]
set failures 0

source [file join [file dirname [info script]] pending_rows.tcl]
set listed [pending_rows $::env(PENDING_FILE) route]

proc verdict {name ok detail {figure ""} {worse ""}} {
  global out failures listed
  lassign [listed_verdict $listed $name $ok $figure $worse] word note
  puts $out "$word $name: $detail$note"
  if {$word eq "FAIL"} {
    incr failures
  }
}

# Constraints as sign-off reads them, with the built tree
set ::clock_tree_built 1
with_output_to_variable sdc_text [list read_sdc $::env(FLOW_SDC)]
set_propagated_clock [all_clocks]
set unmatched [regexp -all -line {(not found|matches nothing|match nothing|no .* match)} $sdc_text]
verdict sdc_matches [expr {$unmatched == 0}] "$unmatched constraint lines match nothing" $unmatched above

# An input port that drives nothing (the AXI4-Lite address bits below the
# word) is listed by check_setup but is no endpoint.
with_output_to_variable setup_text {check_setup -unconstrained_endpoints -verbose}
set unconstrained {}
foreach line [split $setup_text "\n"] {
  if {![regexp {^\s+(\S+)$} $line -> name]} {
    continue
  }
  set port [get_ports -quiet $name]
  if {[llength $port] && [get_property $port direction] eq "input" \
      && ![llength [get_pins -quiet -of_objects [get_nets -quiet -of_objects $port] -filter "direction == input"]]} {
    puts $out "unloaded input $name"
    continue
  }
  lappend unconstrained $name
  puts $out "unconstrained $name"
}
verdict unconstrained_endpoints [expr {[llength $unconstrained] == 0}] "[llength $unconstrained] unconstrained endpoints" \
  [llength $unconstrained] above

# Macros: placed, fixed, inside the core, on the grid and apart
set core [$block getCoreArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set macros {}
set bad_macros 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "BLOCK"} {
    continue
  }
  set box [$inst getBBox]
  set ok [expr {[$inst getPlacementStatus] in {FIRM LOCKED COVER} \
    && [$box xMin] >= [$core xMin] && [$box yMin] >= [$core yMin] \
    && [$box xMax] <= [$core xMax] && [$box yMax] <= [$core yMax] \
    && [$box xMin] % $grid == 0 && [$box yMin] % $grid == 0}]
  foreach other $macros {
    set obox [$other getBBox]
    if {[$box xMin] < [$obox xMax] && [$obox xMin] < [$box xMax] \
        && [$box yMin] < [$obox yMax] && [$obox yMin] < [$box yMax]} {
      set ok 0
    }
  }
  if {!$ok} {
    puts $out "macro [$inst getName] is loose, outside the core, off the grid or overlapping"
    incr bad_macros
  }
  lappend macros $inst
}
verdict macros [expr {$bad_macros == 0 && [llength $macros] == 42}] "[llength $macros] macros, $bad_macros illegal" \
  [expr {$bad_macros + abs([llength $macros] - 42)}] above

# Supplies: every supply pin of every instance on its net
set open_supply 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      incr open_supply
    }
  }
}
verdict supplies [expr {$open_supply == 0}] "$open_supply supply pins off their nets" $open_supply above

# Routing: every signal net with two or more pins has wires
set unrouted 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} {
    continue
  }
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
    continue
  }
  if {[$net getWire] eq "NULL"} {
    if {$unrouted < 20} {
      puts $out "unrouted [$net getName]"
    }
    incr unrouted
  }
}
verdict routed [expr {$unrouted == 0}] "$unrouted signal nets without wires" $unrouted above

# Router DRC markers
set drc_file $::env(ROUTE_DRC)
if {![file exists $drc_file]} {
  verdict router_drc 0 "no router DRC report at $drc_file" Inf above
} else {
  set handle [open $drc_file]
  set markers [regexp -all -line {^\s*violation type:} [read $handle]]
  close $handle
  verdict router_drc [expr {$markers == 0}] "$markers router DRC markers" $markers above
}

# Slack on extracted parasitics: setup at SS, hold at FF
# The parasitics are OpenROAD's extraction of the final DEF (FINAL_SPEF), the
# same as the sign-off's. The router's own extractor is used only where that
# file is missing: on run 62's final layout, the first it did not refuse, it
# read 159.5 to 224.5 ps of clk insertion at SS where the DEF's extraction
# reads 317.6 to 400.8 ps.
set source ""
if {[info exists ::env(FINAL_SPEF)] && [file exists $::env(FINAL_SPEF)]} {
  read_spef $::env(FINAL_SPEF)
  verdict extraction 1 "parasitics read from [file tail $::env(FINAL_SPEF)]"
  set source " on [file tail $::env(FINAL_SPEF)]"
} elseif {[catch {extract_parasitics -ext_model_file $::env(RCX_RULES)} message]} {
  verdict extraction 0 "no extraction of the final DEF, and the router's extractor refused the layout: $message"
} else {
  verdict extraction 0 "no extraction of the final DEF: figures on the router's extraction"
  set source " on the router's extraction"
}
if {$source eq ""} {
  verdict setup_slack 0 "not measured without parasitics" -Inf below
  verdict hold_slack 0 "not measured without parasitics" -Inf below
} else {
  set setup [sta::worst_slack -max]
  set hold [sta::worst_slack -min]
  verdict setup_slack [expr {$setup >= 0}] [format "worst setup slack %.1f ps%s" $setup $source] $setup below
  verdict hold_slack [expr {$hold >= 0}] [format "worst hold slack %.1f ps%s" $hold $source] $hold below
}

puts $out [expr {$failures ? "FAIL route check: $failures unlisted misses" : "PASS route check"}]
close $out
