# clock wires at M5's resistance
# The platform estimates clock wires at 51 ohm/um, nearly three times M5's 19,
# and the tree's routes stay on M4 to M6. The tree builder sizes its BUFx12
# tree with this figure, and the balancing after it measures with it.
set_wire_rc -clock -layer M5
