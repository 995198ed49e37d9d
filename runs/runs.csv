run,date,commit,level,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,note
01,2026-12-22,08bd8db,bioko_de,3_place,34.9,0,,,,,"first placement of the real RTL; ideal clocks, SS; area not recorded"
01,2026-12-22,08bd8db,bioko_dce,3_place,-219.8,-1965,,,,,"first placement of the real RTL; ideal clocks, SS; area not recorded"
02,2026-12-22,461885a,bioko_de,3_place,65.4,0,,,,14655,"setup repair on placement parasitics"
02,2026-12-22,461885a,bioko_dce,3_place,24.5,0,,,,29956,"setup repair on placement parasitics; area includes the partition's outline"
