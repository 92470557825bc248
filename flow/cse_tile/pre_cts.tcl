# Clock wires
# The platform estimates clock wires at 51 ohm/um, while the tree is routed on M4 to M6, and M5
# has 19. Estimating the tree on M5 keeps the builder from buffering it for a wire that is not there.
set_wire_rc -clock -layer M5
