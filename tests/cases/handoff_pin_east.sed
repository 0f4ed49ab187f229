# ret_lane_data[37] moved from the west edge to the east edge of the abstract
/^  PIN ret_lane_data\[37\]$/,/^  END ret_lane_data\[37\]$/s/RECT  0 \([0-9.]*\) 0\.084 \([0-9.]*\) ;/RECT  100.734 \1 100.818 \2 ;/
