# Repairs on the bank's routed database.
# Hold is repaired again on the extracted parasitics: the bank read hold
# +8.0 ps on global routes and -3.2 ps at u_line_high's write data after
# detailed routing (run R12), and flat timing across the levels reads those
# paths some 6 ps under the bank's own analysis (run S16 of the top: -6.0 ps
# at FF on 7 of them). With this repair the bank's sign-off read hold
# +9.9 ps at FF (runs E4 and S21).
set eco_repairs {slew timing}
