# laypnr's timing settings beyond OpenSTA's, sourced by the timing scripts
# and the ECO stage (TIMING_HOOK in tools.mk)

# Crosstalk by timing windows: laypnr's sign-off aim with its coupling
# factor 2, under which a neighbour that switches within a victim's timing
# window delays its late edges and speeds its early ones. Its fitted terms
# (the share on quiet stages, the early factor, stacked inputs and the rest,
# which forecast one timer's departures from the tables) are left out, so
# that the tables' delays change only by crosstalk. Port delays do not grow
# with the period (-ports 0): they are fixed budgets, not shares of it.
proc time_crosstalk_windows {} {
    set_signoff_aim -coupling 2 -ports 0
    set_signoff_parts -fitted_terms 0
    # The aim's layout parts (bare ports, even trees, block copies and the
    # rest) would also change how repairs work; only its timing is wanted
    set_signoff_parts -layout 0 -tight_blocks 0 -solid_blocks 0 -timecheck_fences 0
}

# Back to the tables alone. Parts set apart from the aim stay as they are
# (the top's layout hook turns its noise cures off).
proc time_crosstalk_off {} {
    set_signoff_aim -off
}
