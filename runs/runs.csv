run,commit,stage,wns_ns,tns_ns,hold_ns,overflow,drc,cell_area_um2,notes
trial_synthesis_radius3,4b7252e,synthesis,,,,,,424251,"38954 cells, 10834 registers; slow corner estimate met by 0.005 ns"
trial_synthesis_radius2,4b7252e,synthesis,,,,,,223772,"19808 cells, 5938 registers; RADIUS 2 in a scratch copy, not used"
placed_trial,4b7252e,detailed placement,0.00,0.00,,,,545097,"worst setup slack +0.32 ns at ss with derates, ideal clocks; hold not judged before the tree"
