# fundao_qm power grid, M1 rails to M9 supply pins

# Supply nets
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid
# The M9 straps are the block's supply pins. M7 carries signals only and M8
# runs parallel to M6, so M6 reaches M9 through via stacks, and M8 joins M9.
# The M5 and M6 straps start half a pitch in, so that none hugs the die edge
# where the pins are.
# Each M9 strap meets every M6 strap of its net through one stack, whose
# cuts are few (see below), so the M9 straps stand at the M6 straps' pitch
# of 10.8 um: twice the stacks of a 21.6 um pitch, and half the M6 length
# from any cell to the nearest stack. Run 61b, at 21.6 um, dropped 3.09% on
# VDD and 3.18% on VSS against the specification's 3%. The stacks' M7 pads
# cost M7 tracks under the M9 straps only; M7 carried 370 mm of run 61b's
# signal wire against 906 mm on M6, so M6 keeps its straps as they are.
# The M5 straps stand at half the M6 pitch. A strap pair that would reach into
# a macro's halo is left out, and at 10.8 um that left rows up to 10.6 um of
# rail from the last strap where they end at a bank's pin edge, just where the
# bank's read clock gate and leaf buffer sit (run 63a: 3.01% on VSS at bank
# 11). At 5.4 um no row end is more than about 5 um from a strap.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 2.7
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 10.8 -offset 5.4
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.6 -pitch 21.6 -offset 2.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.6 -pitch 10.8 -offset 2.0 \
  -extend_to_boundary

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# The default via arrays break the deck's cut spacing above M6, so the cuts get
# wider pitches: 0.34 um across the V6 arrays and 0.114 um on V8. The stacks
# keep two columns of cuts, because across the whole M9 strap they left M7
# pads 1.31 and 1.39 um wide, over the deck's 0.64 um (M7.W.2); two columns
# make them 0.37 and 0.63 um.
add_pdn_connect -grid core -layers {M6 M9} -cut_pitch {0.34 0.114} -max_columns 2
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Macro grids
# Every SRAM has its supply as M4 stripes across its width. M5 straps over
# each macro cross them and meet the core grid's M6.
set edge_masters {fakeram7_256x256 fakeram7_2048x39}
define_pdn_grid -name macros -macro -cells $edge_masters -voltage_domains CORE \
  -halo {2.16 2.16 2.16 2.16}
add_pdn_stripe -grid macros -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 1.0
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}

# The link memories and descriptor tables are only 8.36 um wide and stand in
# the densest logic, so two thin straps each left them 4.9% below the supply
# (run 13). Wider straps at a quarter of the pitch give each M4 stripe six via
# arrays to M5 instead of two.
set middle_masters {fakeram7_256x32 fakeregfile_128x64}
define_pdn_grid -name middle_macros -macro -cells $middle_masters -voltage_domains CORE \
  -halo {2.16 2.16 2.16 2.16}
add_pdn_stripe -grid middle_macros -layer M5 -width 0.216 -spacing 0.072 -pitch 1.35 -offset 0.3
add_pdn_connect -grid middle_macros -layers {M4 M5}
add_pdn_connect -grid middle_macros -layers {M5 M6}
