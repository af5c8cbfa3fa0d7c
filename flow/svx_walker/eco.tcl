# Repairs on the walker's routed database.
# Setup is repaired again on the extracted parasitics: the walker of run R14
# read -1.9 ps after routing on three paths from core_rst_n into the
# register file's counters and the offset stage (+1.2 ps on its global
# routes), and its sign-off would read about 2 ps worse (R12's walker:
# +2.7 ps in the flow, +0.9 ps in sign-off run S19). The repair swaps
# thresholds alone and routes nothing.
set setup_margin_ps 10

# Hold stays as routed (+2.4 ps in R14). A repair to the 10 ps margin of the
# earlier stages added 39 hold buffers across the block, most of them on scan
# inputs. Flat timing of R12's levels found its hold misses in the banks
# only, with R12's walker at +1.7 ps after routing.
source $flow_dir/lib/eco_threshold.tcl
