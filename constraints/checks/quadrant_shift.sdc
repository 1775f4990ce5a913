# The top's clock-path limit, so that the clock transition check reads the pins inside the
# partition as well. The partition's flow builds its tree without it.
source constraints/quadrant_shift.sdc
set_max_transition 0.55 -clock_path [all_clocks]
