# Clock wires

# Size the tree for M5 wires. The platform's estimate of 51 ohm/um for clock
# nets is far above M5's 19, and a tree built to it carries too much
# insertion delay.
set_wire_rc -clock -layer M5
