# SUPPLIES
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# TOP GRID
# M8 and M9 carry the current from the bumps, and M9 is the pin layer. M6 and
# M7 take it down over the slices and the top's own rows, and M5 straps reach
# the rows only where the top has cells. With M5 straps 5.4 um apart, make
# ir-top read 2.16% on VDD and 2.24% on VSS in run clean-2, worst at a
# repeater in the channel between the first two columns. The same routed top
# with its grid rebuilt read 1.23% and 1.28% with them 2.7 um apart, and
# 1.88% on VDD with M7 straps twice as dense instead (runs/top_sixth_route.rst).
define_pdn_grid -name top -voltage_domains CORE -pins M9
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 0.3
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 10.8 -offset 0.513
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 0.096 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid top -layer M8 -width 1.6 -spacing 1.6 -pitch 6.4 -offset 1.6
add_pdn_stripe -grid top -layer M9 -width 1.6 -spacing 1.6 -pitch 6.4 -offset 1.6

add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
# The default via arrays break the deck's spacing above M6, so the cut
# pitches are set: V6 cuts 45 nm apart at least, V8 as the GDS check wants.
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# SLICES
# A slice's supply pins are its M5 straps. The top's M6 straps cross them.
# The grid keeps two rows clear above and below a slice, not the rows' own
# halo: with that, the top's M5 straps stopped 0.37 um short of the spine's
# first VSS rail, which then drew its current along M2 from the columns
# (9.67% on VSS in run clean-1).
set halo_x $::env(MACRO_ROWS_HALO_X)
set halo_y 0.54
define_pdn_grid -name slices -voltage_domains CORE -macro -cells tac_slice \
    -halo [list $halo_x $halo_y $halo_x $halo_y]
add_pdn_connect -grid slices -layers {M5 M6}
