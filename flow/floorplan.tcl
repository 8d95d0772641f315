# fundao_qm outline, macro placement and keep-outs

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set row [lindex [$block getRows] 0]
set site [$row getSite]
set site_w [expr {double([$site getWidth]) / $dbu}]
set row_h [expr {double([$site getHeight]) / $dbu}]

proc microns {value} {
  return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc master_area {master} {
  return [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
}

# Area of the netlist
# Every flop is counted at the area of its scan twin, since the swap follows
# straight after the floorplan.
set db [ord::get_db]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "BLOCK"} {
    set macro_area [expr {$macro_area + [master_area $master]}]
    continue
  }
  set name [$master getName]
  if {[regexp {^DFF([HL])QNx(\d)_ASAP7_75t_(\w+)$} $name -> edge drive vt]} {
    set twin [$db findMaster SDF${edge}x${drive}_ASAP7_75t_$vt]
    if {$twin ne "NULL"} {
      set master $twin
    }
  }
  set cell_area [expr {$cell_area + [master_area $master]}]
}

# Outline
# The largest rectangle of FLOORPLAN_ASPECT (width over height) within
# FLOORPLAN_DIE_AREA, the height a whole number of rows and the width of
# sites. The row count is 4 modulo 8, so that the die's top edge lies 0.024 um
# past a multiple of the 0.048 um M4 pitch, as the banks' top and bottom edges
# must for their pins to sit on tracks (see the data banks below).
set aspect $::env(FLOORPLAN_ASPECT)
set rows [expr {int(floor((sqrt($::env(FLOORPLAN_DIE_AREA) / $aspect) / $row_h - 4) / 8)) * 8 + 4}]
set die_h [expr {$rows * $row_h}]
set die_w [expr {round($aspect * $die_h / $site_w) * $site_w}]
set die_h [format %.3f $die_h]
set die_w [format %.3f $die_w]

# The outline is fixed. A later netlist is judged by its utilization, not by
# a new outline, and settings that would draw another outline stop the flow,
# so the outline never moves unseen. At the specification's 461.7 x 307.8 um
# no run has routed yet (runs 25 to 29), so this is the 45% outline.
set fixed_w 516.780
set fixed_h 344.520
if {$die_w != $fixed_w || $die_h != $fixed_h} {
  error "the settings give an outline of $die_w x $die_h um, not the fixed $fixed_w x $fixed_h um"
}

initialize_floorplan -die_area "0 0 $die_w $die_h" -core_area "0 0 $die_w $die_h" \
  -site [$site getName]
source $::env(MAKE_TRACKS)

set record [open $::env(RESULTS_DIR)/outline.txt w]
puts $record "cell_area_um2 [format %.1f $cell_area]"
puts $record "macro_area_um2 [format %.1f $macro_area]"
puts $record "die_width_um $die_w"
puts $record "die_height_um $die_h"
puts $record "utilization_pct [format %.2f [expr {100 * ($cell_area + $macro_area) / ($die_w * $die_h)}]]"
close $record
puts "Outline $die_w x $die_h um for [format %.0f $cell_area] um2 of cells and [format %.0f $macro_area] um2 of macros"

# Macros by type and index
proc find_macro {master_name pattern index} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne $master_name} continue
    if {[regexp "${pattern}\\\\?\\\[(\\d+)\\\\?\\\]" [$inst getName] -> found] && $found == $index} {
      return $inst
    }
  }
  error "no $master_name at $pattern\[$index\]"
}

proc macro_size {master_name} {
  set master [[ord::get_db] findMaster $master_name]
  return [list [microns [$master getWidth]] [microns [$master getHeight]]]
}

proc put_macro {inst x y orient} {
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient
}

lassign [macro_size fakeram7_256x256] bank_w bank_h
lassign [macro_size fakeram7_256x32] link_w link_h
lassign [macro_size fakeregfile_128x64] desc_w desc_h
lassign [macro_size fakeram7_2048x39] harq_w harq_h

# Channels between facing pin edges hold the wrappers, collars, clock gates
# and hold buffers. Rows shorter than 14 um get no tap, so none is narrower.
set pin_channel 16.2
set harq_channel 16.2
set north_pin_gap 32.4

# HARQ tables, north-east corner
# A facing pair flush with the north and east edges, both flipped so that the
# clock pins are at the bottom, near grants, feedback and egress.
set harq_x [expr {$die_w - 2 * $harq_w - $harq_channel}]
set harq_y [expr {$die_h - $harq_h}]
put_macro [find_macro fakeram7_2048x39 u_harq.g_table 0] $harq_x $harq_y R180
put_macro [find_macro fakeram7_2048x39 u_harq.g_table 1] [expr {$die_w - $harq_w}] $harq_y MX

# Data banks
# Pairs face each other across a wrapper channel and neighbouring pairs stand
# back to back. The width west of the grant pins sets the channel, and the
# south row puts what is left into its centre gap.
#
# A bank's read data leaves from the 37 um of its pin edge next to the clock
# pin's far end, write data from the middle and the address and clock from the
# other end. Both rows turn their read data towards the middle band (north R0
# and MY, south R180 and MX), so the row's read registers stand at the mouth
# of each channel and the address and clock pins at the die edge.
#
# place_macro moves a bank so that its M4 pins sit on tracks: every bank edge
# must lie 0.024 um past a multiple of 0.048 um. With the row count above the
# die's top edge is such a line, so both rows stand 0.024 um in from the
# die edge.
set north_y [expr {$die_h - $bank_h - 0.024}]
set south_y 0.024
set north_end [expr {$harq_x - $north_pin_gap}]
set bank_channel [expr {floor(($north_end - 8 * $bank_w) / 4 / $site_w) * $site_w}]
if {$bank_channel < $pin_channel} {
  error "bank channels of $bank_channel um are too narrow for a $die_w um die"
}
set pair_w [expr {2 * $bank_w + $bank_channel}]

for {set pair 0} {$pair < 4} {incr pair} {
  set x [expr {$pair * $pair_w}]
  put_macro [find_macro fakeram7_256x256 u_xbar.g_bank [expr {2 * $pair}]] $x $north_y MY
  put_macro [find_macro fakeram7_256x256 u_xbar.g_bank [expr {2 * $pair + 1}]] \
    [expr {$x + $bank_w + $bank_channel}] $north_y R0
}

for {set pair 0} {$pair < 4} {incr pair} {
  if {$pair < 2} {
    set x [expr {$pair * $pair_w}]
  } else {
    set x [expr {$die_w - (4 - $pair) * $pair_w}]
  }
  put_macro [find_macro fakeram7_256x256 u_xbar.g_bank [expr {8 + 2 * $pair}]] $x $south_y R180
  put_macro [find_macro fakeram7_256x256 u_xbar.g_bank [expr {9 + 2 * $pair}]] \
    [expr {$x + $bank_w + $bank_channel}] $south_y MX
}
set south_gap [expr {$die_w - 4 * $pair_w}]

# Pin edges of the narrow macros against the M5 tracks
# A macro's M4 supply stripes end 0.024 um from its pins. With an M5 track
# just inside the pin edge, the router drops vias onto the pins from it and
# their M4 landings break corner and end-of-line spacing to those stripe ends
# (run 27: 651 markers along descriptor tables 0 and 4, whose pin edge lay
# 2 nm east of a track). Each cluster's first east pin edge is therefore put
# a quarter pitch west of a track. Since the channel is an odd number of half
# pitches and the pairs repeat at whole pitches, the cluster's other pin edges
# then have a track a quarter pitch outside them too. Back to back
# neighbours stand one M5 pitch and 8 nm apart: at 8 nm the obstructions of
# the two macros broke the M1 to M4 spacing rules at every back-to-back pair
# (run 61b: 30 of the router's 282 markers, none of them at a wire).
set m5_pattern [[$block findTrackGrid [[$db getTech] findLayer M5]] getGridPatternX 0]
set m5_origin [microns [lindex $m5_pattern 0]]
set m5_pitch [microns [lindex $m5_pattern 2]]
if {abs(fmod($pin_channel / $m5_pitch, 1.0) - 0.5) > 1e-6} {
  error "a $pin_channel um pin channel is not an odd number of half M5 pitches"
}

proc east_pin_edge {x origin pitch} {
  set target [expr {$origin - $pitch / 4}]
  set steps [expr {round(($x - $target) / $pitch)}]
  return [expr {round(($target + $steps * $pitch) * 1000) / 1000.0}]
}

proc pitch_multiple {width pitch} {
  return [expr {round(ceil($width / $pitch - 1e-6) * $pitch * 1000) / 1000.0}]
}

# Link memories, die centre
# Two rows of four facing pairs, links 0 to 7 above (near their north banks)
# and 8 to 15 below, with the clock pins towards the row between them.
set link_row_gap 10.8
set link_pair_w [expr {[pitch_multiple [expr {2 * $link_w + $pin_channel}] $m5_pitch] + $m5_pitch}]
set link_cluster_w [expr {4 * $link_pair_w}]
set link_cluster_h [expr {2 * $link_h + $link_row_gap}]
set link_x [expr {[east_pin_edge [expr {($die_w - $link_cluster_w) / 2 + $link_w}] $m5_origin $m5_pitch] \
  - $link_w}]
set link_y [expr {round(($die_h - $link_cluster_h) / 2 / $row_h) * $row_h}]

for {set pair 0} {$pair < 4} {incr pair} {
  set x [expr {$link_x + $pair * $link_pair_w}]
  set x_right [expr {$x + $link_w + $pin_channel}]
  set y_top [expr {$link_y + $link_h + $link_row_gap}]
  put_macro [find_macro fakeram7_256x32 u_linkmgr.g_link [expr {2 * $pair}]] $x $y_top R180
  put_macro [find_macro fakeram7_256x32 u_linkmgr.g_link [expr {2 * $pair + 1}]] $x_right $y_top MX
  put_macro [find_macro fakeram7_256x32 u_linkmgr.g_link [expr {8 + 2 * $pair}]] $x $link_y MY
  put_macro [find_macro fakeram7_256x32 u_linkmgr.g_link [expr {9 + 2 * $pair}]] $x_right $link_y R0
}

# Descriptor tables, west of centre
# Two rows of two facing pairs between ingress and the link cluster.
set desc_gap 27.0
set desc_row_gap 10.8
set desc_pair_w [expr {[pitch_multiple [expr {2 * $desc_w + $pin_channel}] $m5_pitch] + $m5_pitch}]
set desc_cluster_h [expr {2 * $desc_h + $desc_row_gap}]
set desc_x [expr {[east_pin_edge [expr {$link_x - $desc_gap - 2 * $desc_pair_w + $desc_w}] $m5_origin $m5_pitch] \
  - $desc_w}]
set desc_y [expr {round(($die_h - $desc_cluster_h) / 2 / $row_h) * $row_h}]

for {set pair 0} {$pair < 2} {incr pair} {
  set x [expr {$desc_x + $pair * $desc_pair_w}]
  set x_right [expr {$x + $desc_w + $pin_channel}]
  set y_top [expr {$desc_y + $desc_h + $desc_row_gap}]
  put_macro [find_macro fakeregfile_128x64 u_desc.g_table [expr {2 * $pair}]] $x $y_top R180
  put_macro [find_macro fakeregfile_128x64 u_desc.g_table [expr {2 * $pair + 1}]] $x_right $y_top MX
  put_macro [find_macro fakeregfile_128x64 u_desc.g_table [expr {4 + 2 * $pair}]] $x $desc_y MY
  put_macro [find_macro fakeregfile_128x64 u_desc.g_table [expr {5 + 2 * $pair}]] $x_right $desc_y R0
}

# Channels of the bank rows that no macro pin faces take no cells.
source $::env(FLOW_DIR)/channels.tcl

# Settings of the router's own, if it has any, stay in the database.
if {[info exists ::env(ROUTER_SETTINGS_TCL)] && $::env(ROUTER_SETTINGS_TCL) ne ""} {
  source $::env(ROUTER_SETTINGS_TCL)
}
