run,date,stage,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2,note
layout_place_1,2026-12-21,3_3_place_gp,0.25,0.00,0.32,,,824498,"netlist of aa56d90; PLACE_DENSITY 0.50; ss_100C_1v60 with 5% OCV and ideal clocks; area is cells and taps; routing and DRC not run at this stage"
layout_place_2,2026-12-21,3_3_place_gp,0.28,0.00,0.36,,,833637,"PLACE_DENSITY 0.40 trial on the same netlist; not kept; routing and DRC not run at this stage"
