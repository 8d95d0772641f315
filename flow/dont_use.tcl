# Barred cells for the flow's steps that set none

# The floorplan's repair and the repair after placement run without the
# barred cells that every other repairing step sets. Run 49's database held
# 7,069 cells of the barred xp sizes after the floorplan, 3,170 after the
# resize step (which sets them) and 40,889 after the repair after placement.
set_dont_use $::env(DONT_USE_CELLS)
