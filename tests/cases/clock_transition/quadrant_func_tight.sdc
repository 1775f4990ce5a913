# The partition's functional constraints with the clock-path limit cut to 0.10 ns, well under the
# edges that its tree gives at typical, so that the clock transition check must find pins over it.
source constraints/quadrant_func.sdc
set_max_transition 0.10 -clock_path [all_clocks]
