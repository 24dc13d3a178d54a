level,stage,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2,commit
hje_top,synth,-0.0282,-0.0471,,,,1233.6,8bfa3d9
hje_shuffle,synth,-0.0393,-0.0953,,,,2672.7,8bfa3d9
hje_slice,synth,0.0071,0.0000,,,,1998.4,8bfa3d9
hje_top,3_place,-0.0261,-0.0261,-0.0004,,,1853.1,f132d09
