run,date,level,stage,wns_ns,tns_ns,hold_ns,overflow,drc,cells,area_um2,note
flow-engine,2026-12-25,lbist_engine,place,2.307,0.000,0.087,,,14181,389633,first engine placement
flow-top,2026-12-25,lbist_top,place,1.344,0.000,-0.862,,,25663,4630736,"stand-in engine abstract (1,380 um wide, fixed 1.2 ns arcs), not the engine's own views"
views-engine,2026-12-25,lbist_engine,views,2.318,0.000,0.087,,,14144,389555,"abstract and slow, typical and fast models written from 5_place.odb"
views-top-1,2026-12-25,lbist_top,global place,,,,,,,,stopped: a chain's last top flop drove an engine's channel input too (STA-3792)
views-top-2,2026-12-25,lbist_top,place,1.345,0.000,-0.821,,,25730,4399078,floorplan check failed: domain 1 pins west of the centre line
views-top-3,2026-12-25,lbist_top,place,1.345,0.000,-0.897,,,25678,4398437,engines centred; engine models without case analysis
views-top-4,2026-12-25,lbist_top,place,1.344,0.000,-0.899,,,25685,4398430,floorplan check and early sign-off pass; hold not yet repaired
