# chain 5 cut at its scan input
s/(scan_in_buffer_5 \(\.A\()scan_in\[5\]\)/\11'b0)/
