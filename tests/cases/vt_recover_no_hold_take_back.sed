# Bad input for the leakage recovery's own checks: the ends that lose hold get no swaps taken back.
# The stage must stop on the guarded ends whose hold fell.
/^proc take_back_hold {guarded} {$/a\  return 0
