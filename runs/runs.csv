run,commit,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,note
r01-synth,adbb448,synthesis,-376,-192603,,,,8128,slow corner ideal clocks; only miss an unbuffered mask fan-out; 41243 cells NUM_BANKS 8
r02-place,97f032f,placement,9.1,0,6.1,0,,9309,slow corner ideal clocks placement wires; 63.8% placed; 594 gcell edges over adjusted capacity with free tracks
