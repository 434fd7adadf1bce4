run,date,level,commit,stage,mac_units,cells,registers,area_um2,wns_ps,tns_ps,hold_ps,overflow,drc,note
r01,2026-12-23,tile,b18f048,synthesis,3,35932,11737,6307.5,,,,,,first synthesis of the full tile
r02,2026-12-23,tile,b18f048,synthesis,2,32520,,,,,,,,same RTL with MAC_UNITS = 2
r03,2026-12-23,tile,b18f048,placement,3,35932,11737,6307.5,-113.8,-2875.6,-35.9,0.0997,,first placement; worst path chain_in_valid to the chain position counter
