# laypnr: timing, repairs and reports aim at the sign-off reading
set_signoff_aim

# The raw resets reach output ports through the test-mode mux of their
# synchronizers and miss by 600 ps on a bound no repair can meet, which
# leads setup repair to stop early: close every other end that is in reach.
set_opt_config -close_reachable 1
