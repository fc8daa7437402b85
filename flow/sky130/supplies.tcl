# Cells that placement, repair and the tree add come without supply
# connections, so the rules stored by pdn.tcl are applied again.
global_connect
