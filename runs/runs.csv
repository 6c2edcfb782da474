run,level,stage,netlist_cells,wns_ns,tns_ns,hold_ns,overflow,drc,die_um2,utilisation_pct
001,egs_port,place,27533,-0.046,-0.424,,0.099,,15284,53.7
001,egs_port,place,26974,-0.063,-0.420,,0.100,,14868,54.1
003,egs_top,place,29089,-0.068,-0.194,,0.099,,112896,
003,egs_top,place,21370,-0.165,-0.927,,0.100,,112896,26.2
005,egs_port,cts,26974,-0.015,,0.020,,,14868,56.3
005,egs_port,grt,26974,0.003,0.000,,0,,14868,
006,egs_port,route,26970,0.013,0.000,0.015,0,0,14868,56.6
006,egs_port,route,26970,0.020,0.000,0.015,0,0,14868,56.4
007,egs_top,place,23071,-0.192,-13.406,0.016,0.099,,91498,45.5
008,egs_port,route,26989,0.026,0.000,0.015,0,0,14868,56.4
008,egs_top,cts,23071,0.040,0.000,0.020,,,91498,
008,egs_top,grt,23071,0.019,0.000,0.020,316,,91498,
009,egs_port,route,22531,0.021,0.000,0.011,0,0,13151,53.8
009,egs_top,route,24252,0.009,0.000,0.011,0,0,82772,44.2
010,egs_port,signoff,22531,0.0125,0.000,0.0132,0,0,13151,54.3
010,egs_top,signoff,24252,0.0221,0.000,0.0218,0,0,82771,48.0
011,egs_top,grt,24252,,,,26192,,80383,
011,egs_top,grt,24252,-0.073,-0.917,,3400,,80383,52.2
012,egs_port,route,22531,0.027,0.000,0.016,0,0,13150,54.3
012,egs_top,route,24252,0.029,0.000,0.020,2917,0,79991,52.9
012,egs_top,grt,24252,,,,27501,,80207,52.8
012,egs_top,route,24252,0.025,0.000,0.020,1114,0,80207,52.4
014,egs_port,route,22531,0.027,0.000,0.016,0,0,13150,54.3
013,egs_port,signoff,22531,0.0327,0.000,0.0174,0,0,13150,54.3
013,egs_top,signoff,24252,0.0627,0.000,0.0131,0,0,80207,52.4
015,egs_top,bist,24252,,,,,,80207,52.4
016,egs_port,signoff,22531,0.0327,0.000,0.0174,0,0,13150,54.3
016,egs_top,signoff,24252,0.0408,0.000,0.0263,0,0,80207,52.4
017,egs_port,signoff,22531,0.0327,0.000,0.0174,0,0,13150,54.3
017,egs_top,signoff,24252,0.0422,0.000,0.0249,0,0,80207,52.4
018,egs_port,signoff,22531,0.0327,0.000,0.0174,0,0,13150,54.3
018,egs_top,signoff,24252,0.0422,0.000,0.0249,0,0,80207,52.4
019,egs_port,signoff,22531,0.0327,0.000,0.0174,0,0,13150,54.3
019,egs_top,signoff,24252,0.0422,0.000,0.0249,0,0,80207,52.4
020,egs_port_aging_floor,eco,22542,0.0327,0.000,0.0174,0,0,13150,54.3
020,egs_top_aging_floor,eco,24252,0.0422,0.000,0.0249,0,0,80207,52.4
021,egs_port_aging_floor,signoff,22542,0.0327,0.000,0.0174,0,0,13150,54.3
021,egs_top_aging_floor,signoff,24252,0.0422,0.000,0.0249,0,0,80207,52.4
022,egs_port,route,22463,-0.0274,-2.507,0.0067,,0,13198,
022,egs_top,cts,24290,-0.0498,-0.058,0.0256,,,80207,
022,egs_top,route,24290,,,,7829,42,80207,
023,egs_port,route,22378,0.0080,0.000,0.0171,,0,13198,
023,egs_top,route,24859,-0.0142,-0.028,0.0161,638,0,80207,
024,egs_port,route,22378,0.0016,0.000,0.0163,,0,13198,
024,egs_top,route,24859,0.0004,0.000,0.0183,932,0,80207,
025,egs_port,route,22378,0.0018,0.000,0.0163,1,0,13198,54.2
025,egs_top,route,24859,0.0169,0.000,0.0120,751,0,80207,51.0
026,egs_port,signoff,22378,0.0676,0.000,0.0180,1,0,13198,54.2
026,egs_port_1000,signoff,22378,0.0076,0.000,0.0180,1,0,13198,54.2
026,egs_top,signoff,24859,0.1415,0.000,0.0100,751,0,80207,51.0
026,egs_top_1000,signoff,24859,0.0215,0.000,0.0100,751,0,80207,51.0
027,egs_top,route,24859,0.0189,0.000,0.0125,330,0,80207,50.9
028,egs_port,signoff,22378,0.0676,0.000,0.0180,1,0,13198,54.2
028,egs_port_1000,signoff,22378,0.0076,0.000,0.0180,1,0,13198,54.2
028,egs_top,signoff,24859,0.1415,0.000,0.0105,330,0,80207,50.9
028,egs_top_1000,signoff,24859,0.0215,0.000,0.0105,330,0,80207,50.9
029,egs_port,route,22378,0.0174,0.000,0.0147,15,0,13198,
029,egs_top,route,24859,0.0108,0.000,0.0225,639,0,80207,
030,egs_port,signoff,23131,0.0805,0.000,0.0160,1,0,13198,55.6
030,egs_port_1000,signoff,23131,0.0205,0.000,0.0160,1,0,13198,55.6
030,egs_top,signoff,25114,0.1383,0.000,0.0192,430,0,80207,50.8
030,egs_top_1000,signoff,25114,0.0184,0.000,0.0192,430,0,80207,50.8
