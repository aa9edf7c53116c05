# Routed clock nets of the slice measured 52 ohm/um and 0.15 fF/um, vias
# included, against the 19 ohm/um of M5 alone. Leaf nets take M2 and M3 to
# reach their pins, and the trunks change layer often, so the tree is built
# and checked against the measured figure.
set_wire_rc -clock -resistance 0.052 -capacitance 0.150
