# Bad input for the leakage recovery's own checks: a transition limit of 5 ps is set once the violations before the
# step are counted, so that most nets then violate it. The stage must stop on the new slew violations.
/^set electrical \[violators\]$/a\set_max_transition 5 [current_design]
