# Bad input for the leakage recovery's own checks: the cells on the ports' paths become candidates too.
# The stage must stop on the swapped cells of those paths.
/^  if {\[dict exists \$port_cells \[string map {\\\\ {}} \[\$inst getName\]\]\]} continue$/d
