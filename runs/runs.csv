level,stage,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2,commit
hje_top,synth,-0.0282,-0.0471,,,,1233.6,8bfa3d9
hje_shuffle,synth,-0.0393,-0.0953,,,,2672.7,8bfa3d9
hje_slice,synth,0.0071,0.0000,,,,1998.4,8bfa3d9
hje_top,3_place,-0.0261,-0.0261,-0.0004,,,1853.1,f132d09
hje_slice,3_place,0.0755,0.0000,-0.0046,,,2472.2,d27255b
hje_slice,6_final,0.0182,0.0000,0.0055,0,0,2756.2,d27255b
hje_shuffle,3_place,0.0717,0.0000,-0.0002,,,3220.6,d27255b
hje_shuffle,6_final,0.0398,0.0000,0.0055,0,0,3523.2,d27255b
hje_shuffle,5_route,-0.0230,-0.0230,0.0065,0,0,3505.1,8bfa3d9
hje_top,3_place,0.0205,0.0000,-0.0002,,,1926.3,478fc42
hje_top,6_final,0.0345,0.0000,0.0030,0,0,2230.1,478fc42
hje_top,3_place,-0.0512,-0.0589,-0.0002,,,1760.2,c365eb4
hje_top,6_final,0.0252,0.0000,0.0026,0,0,2136.6,c365eb4
hje_slice,3_place,0.0794,0.0000,-0.0046,,,2481.4,0c762d9
hje_slice,6_final,0.0450,0.0000,0.0083,0,0,2823.9,0c762d9
hje_shuffle,3_place,0.0540,0.0000,-0.0007,,,3210.6,0c762d9
hje_shuffle,6_final,0.0152,0.0000,0.0093,0,0,3564.1,0c762d9
hje_top,3_place,0.0421,0.0000,-0.0003,,,2414.7,3684538
hje_top,6_final,0.0120,0.0000,0.0036,0,0,2977.1,3684538
hje_top,6_final,0.0120,0.0000,0.0036,0,0,2977.1,252573f
hje_top,3_place,0.0114,0.0000,-0.0001,,,2239.4,9d96d4b
hje_top,6_final,0.0374,0.0000,0.0023,0,0,2932.3,9d96d4b
hje_top,3_place,0.0075,0.0000,-0.0000,,,2241.9,d0afb18
hje_top,6_final,-0.0006,-0.0006,0.0010,0,0,3041.2,d0afb18
hje_slice,6_final,0.0495,0.0000,0.0083,0,0,2823.9,5dd44a7
hje_shuffle,6_final,0.0152,0.0000,0.0093,0,0,3564.1,5dd44a7
hje_top,5_2_eco,0.0187,0.0000,0.0021,0,0,3041.9,2561fd7
hje_top,6_final,0.0187,0.0000,0.0024,0,0,3041.9,2561fd7
hje_top,3_place,0.0278,0.0000,-0.0002,,,2242.6,b51c04d
hje_top,5_route,-0.0088,-0.0088,-0.0044,0,0,3060.5,b51c04d
hje_top,5_2_eco,0.0145,0.0000,0.0026,0,0,3061.8,b51c04d
hje_top,6_final,0.0148,0.0000,0.0026,0,0,3061.8,b51c04d
hje_slice_a1,functional_eco,0.0495,0.0000,0.0083,,0,2823.9,19238d4
hje_shuffle_a1,functional_eco,0.0152,0.0000,0.0093,,0,3564.1,19238d4
hje_top_b0,6_final,0.0493,0.0000,0.0029,0,0,2993.1,bc578c8
hje_slice_b0,6_final,0.0202,0.0000,0.0095,0,0,2811.7,3cec87f
hje_shuffle_b0,6_final,0.0516,0.0000,0.0083,0,0,3594.4,3cec87f
hje_slice_c0,6_final,0.0304,0.0000,0.0090,0,0,2618.5,7c2ab55
hje_shuffle_c0,6_final,0.0295,0.0000,0.0102,0,0,3454.6,7c2ab55
hje_top_c0,6_final,0.0291,0.0000,0.0036,0,0,2514.5,5d553f8
hje_top_c0,6_final,0.0099,0.0000,0.0052,0,0,2517.0,f258c5d
hje_top_a2,functional_eco,0.0143,0.0000,0.0026,,0,3061.8,de5b6ee
hje_top_b1,functional_eco,0.0493,0.0000,0.0029,,0,2993.1,de5b6ee
hje_slice,5_route,0.0434,0.0000,0.0100,0,0,2930.0,802f073
hje_slice,6_final,0.0399,0.0000,0.0087,0,0,2930.0,802f073
hje_shuffle,5_route,0.0097,0.0000,0.0101,0,5,3644.4,802f073
hje_shuffle,6_final,0.0203,0.0000,0.0094,0,0,3644.4,802f073
hje_top,5_route,0.0332,0.0000,-0.0058,0,0,3010.9,802f073
hje_top,6_final,0.0362,0.0000,0.0022,0,0,3011.4,802f073
hje_slice_b0,5_route,0.0212,0.0000,0.0098,0,0,2956.0,802f073
hje_slice_b0,6_final,0.0233,0.0000,0.0082,0,0,2956.0,802f073
hje_shuffle_b0,5_route,0.0341,0.0000,0.0080,0,6,3643.2,802f073
hje_shuffle_b0,6_final,0.0395,0.0000,0.0068,0,0,3643.2,802f073
hje_slice_c0,5_route,0.0253,0.0000,0.0086,0,0,2752.8,802f073
hje_slice_c0,6_final,0.0337,0.0000,0.0060,0,0,2752.8,802f073
hje_shuffle_c0,5_route,0.0085,0.0000,0.0088,0,0,3504.8,802f073
hje_shuffle_c0,6_final,0.0186,0.0000,0.0099,0,0,3504.8,802f073
hje_top_c0,5_route,-0.0295,-0.0295,0.0054,0,0,2480.0,802f073
hje_top_c0,6_final,0.0213,0.0000,0.0064,0,0,2480.0,802f073
hje_shuffle_a1,functional_eco,0.0203,0.0000,0.0093,,0,3644.4,802f073
hje_slice_a1,functional_eco,0.0400,0.0000,0.0087,,0,2930.0,802f073
hje_top_a2,functional_eco,0.0362,0.0000,0.0022,,0,3011.4,802f073
hje_top_b0,5_route,0.0417,0.0000,-0.0016,0,0,3004.5,53628b2
hje_top_b0,6_final,0.0264,0.0000,0.0006,0,0,3016.9,53628b2
hje_top_b1,functional_eco,0.0264,0.0000,0.0004,,0,3016.9,53628b2
hje_top_b0,5_route,-0.1592,-2.5794,-0.0064,0,0,3102.5,b4599de without the second setup repair
hje_top_b0,6_final,-0.0887,-1.4108,0.0023,0,0,3103.1,b4599de without the second setup repair
hje_top,5_route,0.0397,0.0000,0.0024,0,0,2844.9,b4599de
hje_top,6_final,0.0638,0.0000,0.0044,0,0,2844.9,b4599de
hje_top_b0,5_route,0.0216,0.0000,0.0008,0,0,3135.2,b4599de
hje_top_b0,6_final,0.0435,0.0000,0.0020,0,0,3135.8,b4599de
hje_slice_c0,5_route,0.0229,0.0000,0.0096,0,0,2753.8,b4599de
hje_slice_c0,6_final,0.0185,0.0000,0.0102,0,0,2753.8,b4599de
hje_top_c0,5_route,0.0239,0.0000,0.0053,0,0,2467.7,b4599de
hje_top_c0,6_final,0.0086,0.0000,0.0022,0,0,2495.9,b4599de
hje_top_a2,functional_eco,0.0638,0.0000,0.0044,,0,2844.9,b4599de
hje_top_b1,functional_eco,0.0435,0.0000,0.0020,,0,3135.8,b4599de
hje_top,5_route,0.0391,0.0000,-0.0177,0,0,3227.5,824dbbd
hje_top,6_final,0.0526,0.0000,0.0023,0,0,3227.7,824dbbd
hje_top_b0,5_route,0.0192,0.0000,-0.0034,0,0,3093.5,824dbbd
hje_top_b0,6_final,0.0112,0.0000,0.0021,0,0,3108.2,824dbbd
hje_top_c0,5_route,-0.0301,-0.0301,0.0079,0,0,2616.6,824dbbd
hje_top_c0,6_final,0.0057,0.0000,0.0090,0,0,2616.6,824dbbd
hje_top_a2,functional_eco,0.0526,0.0000,0.0023,,0,3227.7,824dbbd
hje_top_b1,functional_eco,0.0112,0.0000,0.0021,,0,3108.2,824dbbd
