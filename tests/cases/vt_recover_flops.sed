# Bad input for the leakage recovery's own checks: flops and cells on clock nets become candidates too, the flops
# even where they sit on a port's path (every flop does, through scan_en and the resets). The stage must stop on
# the swapped flops.
s/ || \[\[\$inst getMaster\] isSequential\]} continue$/} continue/
/^      set clock 1$/s/1/0/
s/^  if {\[dict exists \$port_cells \[string map {\\\\ {}} \[\$inst getName\]\]\]} continue$/  if {[dict exists $port_cells [string map {\\\\ {}} [$inst getName]]] \&\& ![[$inst getMaster] isSequential]} continue/
