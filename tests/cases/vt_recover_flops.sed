# Bad input for the leakage recovery's own checks: flops and cells on clock nets become candidates too.
# The stage must stop on the swapped flops and clock cells.
s/ || \[\[\$inst getMaster\] isSequential\]} continue$/} continue/
/^      set clock 1$/s/1/0/
