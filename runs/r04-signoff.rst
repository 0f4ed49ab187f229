r04: second whole sign-off run
==============================

``make signoff`` from synthesis to GDS on the scripts of commit 0312b63 (the grid's M5 to M8 stacks kept
to four rows of cuts) with the bench of commit 1e89b0c, which initializes every word before it is
checked and leaves ret_valid unjudged while the core reset is still reaching the registers.

Every check passed but record, which has no row yet. gatesim and drc failed only because the open
items still listed them::

    FAIL  gatesim      22 of 23 items passed
            fail pending/*: nothing fails under the pending row acu:gatesim: remove the row
    FAIL  drc          3 of 4 items passed
            fail pending/rule/M6.W.2: nothing fails under the pending row acu:drc:rule/M6.W.2: remove the row
    OPEN  record       0 of 1 items passed

Both rows were removed afterwards. The floorplan check, the clock report at both corners, the
four-state reset check and the scan shift through the final netlist passed.

==============================  ==================  ==================
Item                            r03                 r04
==============================  ==================  ==================
setup, SS                       +32.9 ps            +47.5 ps
hold, FF                        +7.1 ps             +7.3 ps
drc markers beyond stock rules  18 (M6.W.2)         0
gatesim                         22 of 22 runs fail  88 of 88 runs pass
static drop, VDD and VSS        1.69%, 2.48%        1.52%, 2.59%
power, test=workload at TT      110.2 mW            107.4 mW
placed cells, utilization       54,751, 69.2%       55,130, 69.3%
SLVT share                      11.9%               10.9%
clock skew, port skew           39 ps, 25 ps        44 ps, 26 ps
mutants                         not run             27 of 30, 19 of 20
==============================  ==================  ==================

The deepest VSS drop lies at the buffer that clocks the memory of bank 6 (73.71, 107.46 um).
