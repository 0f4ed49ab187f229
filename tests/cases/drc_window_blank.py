"""Writes a bad input for scripts/drc_windows.py: a window clip that holds only the die's boundary, so that no
window can be told from it. Usage: $PYTHON_EXE tests/cases/drc_window_blank.py OUT.gds"""
import sys

import klayout.db as db

layout = db.Layout()
layout.dbu = 0.00025
top = layout.create_cell("acu")
boundary = layout.layer(235, 0)
top.shapes(boundary).insert(db.DBox(0, 0, 100.818, 150.12))
layout.write(sys.argv[1])
