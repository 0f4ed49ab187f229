# Bad input for the leakage report: the netlist's first INVx1 SLVT cell becomes a cell that no library gives,
# which the report must refuse rather than count as a cell without leakage.
0,/INVx1_ASAP7_75t_SL /s//NOSUCHCELL_ASAP7_75t_SL /
