Run 02: pins and power straps
=============================

The pins were first placed in the floorplan step, before the power grid. Our
own check of pin shapes against supply shapes then found three south pins lying
on M5 straps of VSS (``cfg_wdata[24]``, ``scan_out[19]`` and ``scan_out[20]``),
which would have been shorts. The placement stage also runs the pin placer a
second time, and there the 115 AXI4-Lite pins no longer fitted their half of
the south gap on one layer, because the straps now took their slots.

Fix
---

``flow/pins.tcl`` runs after the grid (``POST_PDN_TCL``), so that the pin
placer sees the straps and avoids them. The pins are set one track apart, which
leaves room for the AXI4-Lite group, and are marked firm, so the second pin
placement leaves them alone. The M5 and M6 straps now start half a pitch from
the die edge instead of at it, so no strap hugs an edge that carries pins.

============================ ===================== =====================
Figure                       Before                After
============================ ===================== =====================
Pins on a supply strap       3                     0
AXI4-Lite group placed       no (did not fit)      yes
Pin slots left out           227                   478 (straps seen)
============================ ===================== =====================

Not checked
-----------

Pin access is only judged by the detailed router, which this flow does not
reach yet.
