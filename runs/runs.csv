run,level,stage reached,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,note
slice_place_01,vbw_slice,place,-8.3,-23.2,12.3,,,17620,ideal clocks at SS; area is cells and macros; misses all start at rst_n
slice_place_02,vbw_slice,place,1.2,0.0,12.7,,,18353,ideal clocks at SS; scan enable buffered; area is cells and macros
