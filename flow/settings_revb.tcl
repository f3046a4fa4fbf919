# ROUTING
# Revision B needs three more horizontal tracks at the mouth of channel G01, where a TopMetal1 strap's via stacks
# cross it. Metal5 holds no cell pin, so its reserve for pin access is lowered. With the spare cells in, the same
# happens in channel RB, where the strap at x = 741.6 um crosses it: one or two gcell edges there overflowed by one
# track on Metal3, so Metal3 keeps a reserve of 0.4 in place of 0.5.
set layer_adjustments {Metal1 0.5 Metal2 0.45 Metal3 0.4 Metal4 0.15 Metal5 0.05}
