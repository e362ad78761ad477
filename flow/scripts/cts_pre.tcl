# Clock tree settings

# Estimate clock wires on M5, where the tree runs. The platform's default of
# 51 ohm/um is the M1 to M3 figure and stretches the tree's buffers apart.
set_wire_rc -clock -layer M5
