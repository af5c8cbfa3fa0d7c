# Repairs on the walker's routed database.
# Setup is repaired again on the extracted parasitics: the walker of run R14
# read -1.9 ps after routing on three paths from core_rst_n into the
# register file's counters and the offset stage, where its global routes had
# kept the 20 ps margin, and its sign-off would read about 2 ps worse (R12's
# walker: +2.7 ps in the flow, +0.9 ps in sign-off run S19).
set eco_repairs {slew timing}
