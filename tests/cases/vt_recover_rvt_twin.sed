# Bad input for the leakage recovery's own checks: each SLVT cell is swapped to its RVT twin instead of the LVT one.
# The stage must stop on the cells whose new master is not the LVT twin.
/set twin \[lindex \[get_lib_cells -quiet \*\/\[string range \$master 0 end-2\]L\] 0\]/s/end-2\]L\]/end-2]R]/
