# Hold uncertainty of 60 ps, so that far more endpoints fall under the B0
# margin than the 3% cap can mend.
set_clock_uncertainty -hold 60 [all_clocks]
