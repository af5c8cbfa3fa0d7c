# Repairs on the walker's routed database.
# Setup is repaired again on the extracted parasitics: the walker of run R14
# read -1.9 ps after routing on three paths from core_rst_n into the
# register file's counters and the offset stage (+1.2 ps on its global
# routes), and its sign-off would read about 2 ps worse (R12's walker:
# +2.7 ps in the flow, +0.9 ps in sign-off run S19).
set eco_repairs {slew timing}

# The margin here is the top's 10 ps rather than the 20 ps that the
# walker's repairs aim for on estimates, since the extraction is what
# sign-off reads. At 20 ps the repair changed 53 cells, at 10 ps 42.
set setup_margin_ps 10

# Hold is repaired here only where it fails, not up to the 10 ps margin of
# the earlier stages. R14's walker read hold +2.4 ps after routing, and a
# repair to the 10 ps margin added 39 hold buffers across the block (48
# endpoints within the margin, most of them scan inputs); with them the
# router stayed at 1,330 markers from its 9th round to its 64th. Setup alone
# resized 3 cells. Flat timing of R12's levels found its hold misses in the
# banks only, with R12's walker at +1.7 ps after routing.
set hold_margin_ps 0
