# laypnr: timing, repairs and reports aim at the sign-off reading.
# Sign-off times by the Liberty tables on one extraction, without crosstalk, so
# the aim takes no coupling, stacking or port growth (-placed). On route-03 the
# default aim read -305.8 ps setup and -71.7 ps hold at 4,047 and 1,035 ends;
# -placed read -125.6 ps and -20.1 ps at 561 and 28 ends, and sign-off
# -118.4 ps and -21.8 ps at 552 and 29.
set_signoff_aim -placed

# The raw resets reach output ports through the test-mode mux of their
# synchronizers and miss by 600 ps on a bound no repair can meet, which
# leads setup repair to stop early: close every other end that is in reach.
set_opt_config -close_reachable 1
