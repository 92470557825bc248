# Clock wires
# The platform estimates clock wires at 51 ohm/um, while the router keeps clocks on M4 to M6 and M5
# has 19. Estimating the tree on M5 keeps the builder from buffering it for a wire that is not
# there. Every later session before routing must estimate it the same way, since with the
# platform's figure the free registers' trunks read about 20 ps later at FF than the gated ones.
set_wire_rc -clock -layer M5
