# Fillers and decaps go in ahead of the router, which then keeps its wires clear of the decaps' M1.
filler_placement $::env(FILL_CELLS)
global_connect
check_placement
