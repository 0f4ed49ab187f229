# Bad input for the leakage recovery's own checks: a swap that costs a path its margin is kept, not taken back
# at once. The stage must then stop on the cells that lost it instead of writing the database.
/^    replace_cell \$cell \[lindex \[get_lib_cells \*\/\$master\] 0\]$/d
