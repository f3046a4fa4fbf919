# ROUTING
# Revision B needs three more horizontal tracks at the mouth of channel G01, where a TopMetal1 strap's via stacks
# cross it. Metal5 holds no cell pin, so its reserve for pin access is lowered.
set layer_adjustments {Metal1 0.5 Metal2 0.45 Metal3 0.5 Metal4 0.15 Metal5 0.05}
