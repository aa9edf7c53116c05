# Hook ahead of global routing (PRE_GLOBAL_ROUTE_TCL).
#
# The repair after global routing judges slews on estimated wires, and the
# sign-off extraction of run slice-r2 then found 170 pins over the 80 ps
# limit at SS, the worst at 128 ps on nets that the repair had left just
# under it. The repair here therefore aims a quarter under the slew limit and
# a fifth under the capacitance limit. The margins are set for this stage
# only, so that the placement stages, which were judged without them, keep
# their results.
set ::env(SLEW_MARGIN) 25
set ::env(CAP_MARGIN) 20
utl::info FLW 940 "Repair after global routing with slew margin $::env(SLEW_MARGIN)% and capacitance margin $::env(CAP_MARGIN)%."
