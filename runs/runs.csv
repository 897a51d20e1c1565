run,date,stage,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2
despreader-place-1,2026-12-22,placement,0.068,0.000,-0.247,not run,not run,777060
despreader-place-2,2026-12-22,placement,0.822,0.000,-0.247,not run,not run,822703
despreader-place-3,2026-12-22,placement,0.508,0.000,-0.251,not run,not run,704760
despreader-place-4,2026-12-22,placement,0.508,0.000,-0.251,not run,not run,704825
top-place-1,2026-12-22,placement,-5.783,-8020.910,0.307,not run,not run,1041770
top-place-2,2026-12-22,placement,-4.383,-6763.368,0.291,not run,not run,1054798
top-place-3,2026-12-22,placement,-3.552,-6326.293,0.285,not run,not run,1045408
top-place-4,2026-12-22,placement,-2.153,-1588.200,0.280,not run,not run,1007028
top-place-5,2026-12-22,placement,0.043,0.000,0.292,not run,not run,976445
despreader-route-1,2026-12-23,sign-off,-0.067,-0.089,-1.174,0,47492,752613
despreader-route-2,2026-12-23,routing,2.516,0.000,0.071,0,not run,764138
despreader-route-3,2026-12-23,sign-off,0.426,0.000,0.048,0,0,759829
top-place-6,2026-12-23,placement,-0.742,-69.165,0.459,not run,not run,991811
top-cts-1,2026-12-23,clock tree,-1.055,-158.820,0.375,not cleared,not run,1127430
top-place-7,2026-12-23,placement,-0.724,-10.647,0.321,1796 after 3 iterations,not run,969750
top-cts-2,2026-12-23,clock tree,-1.807,-24.906,0.200,9723 after 3 iterations,not run,1087390
top-place-8,2026-12-23,placement,0.062,0.000,0.296,7690 after 3 iterations,not run,979745
checks-2,2026-12-23,own checks,not run,not run,not run,not run,not run,1087390
top-grt-1,2026-12-23,global route,-20.366,-8260.920,-3.648,27081 after 30 iterations,not run,1093856
top-place-9,2026-12-23,placement,-0.027,-0.073,0.397,2998 after 3 iterations,not run,963452
top-cts-3,2026-12-23,clock tree,-0.977,-17.651,0.304,1974 after 30 iterations,not run,1020542
top-cts-4,2026-12-23,clock tree,-0.977,-17.651,0.304,1708 after 30 iterations (466 with lower upper-layer adjustments),not run,1020518
top-cts-5,2026-12-23,clock tree,-0.583,-10.354,0.427,959 after 30 iterations (390 with lower upper-layer adjustments),not run,1019671
top-grt-2,2026-12-23,global route,-0.336,-3.6,-0.700,390 after 30 iterations,not run,not recorded
checks-3,2026-12-23,own checks,not run,not run,not run,not run,not run,1019671
top-cts-6,2026-12-23,clock tree,-0.121,-0.239,-0.290,0 after 30 iterations (186 without the mouth blockages),not run,1029725
top-grt-3,2026-12-23,global route,-2.246,-17.514,-0.363,0 in both whole routes (2 after an incremental route in an earlier attempt),not run,1046470
despreader-route-4,2026-12-23,sign-off,0.426,0.000,0.048,0,0,759829
despreader-eco-1,2026-12-23,ECO trial,0.685,0.000,0.057,not run,0,not recorded
top-route-1,2026-12-24,routing,-2.711,-779.428,-0.700,0 in both whole routes,0 router violations; 1 antenna net,1050460
top-signoff-1,2026-12-24,sign-off,-3.646,-1879,-1.091,0,0 in the main decks; extra rules not ended,1050460
checks-4,2026-12-24,own checks,-3.646,not run,-0.691,not run,not run,1050460
top-route-2,2026-12-24,routing,-1.566,-343.897,-0.311,0 in both whole routes,0 router violations; 0 antenna nets,1059457
top-signoff-2,2026-12-24,sign-off,-2.254,-1038,-0.745,0,0 in the main decks,1059457
checks-5,2026-12-24,own checks,-2.254,not run,-0.148,not run,not run,1059457
handoff-1,2026-12-24,hand-off views and checks,not run,not run,not run,not run,not run,not run
top-place-12,2026-12-24,placement,-2.037,-160.381,-1.472,not run,not run,909218
rc-calibration,2026-12-24,wire model calibration on top-route-2,not run,not run,not run,not run,not run,not run
despreader-route-6,2026-12-24,sign-off,0.551,0.000,-0.022,0,0,765183
top-place-11,2026-12-24,placement,-4.461,-7582.057,-1.836,not run,not run,924805
top-cts-7,2026-12-24,clock tree,-5.370,-9765.745,-0.991,not run,not run,1053410
despreader-route-7,2026-12-24,sign-off,0.357,0.000,-0.008,0,0,765259
top-place-13,2026-12-24,placement,-2.605,-453.214,-1.472,not run,not run,912259
top-grt-6,2026-12-24,global route,-4.907,-721.645,-0.439,0 in the whole route,not run,1070324
despreader-route-8,2026-12-24,sign-off,0.762,0.000,-0.022,0,0,805931
top-place-14,2026-12-24,placement,0.094,0.000,-2.004,not run,not run,888840
top-grt-7,2026-12-24,global route,-2.218,-185.104,-0.346,0 in the whole route,not run,1083184
top-place-15,2026-12-24,placement,-0.166,-0.791,-2.503,not run,not run,889974
top-grt-8,2026-12-24,global route,-0.242,-4.721,-0.028,0 in the whole route,not run,1041228
despreader-route-9,2026-12-24,sign-off,0.782,0.000,0.019,0,0,807579
top-route-3,2026-12-25,sign-off,-1.007,-34.9,-0.658,0,0,1044652
despreader-route-9,2026-12-25,final stage again (corner parasitics),0.782,0.000,0.090,0,0,807579
top-route-4,2026-12-25,sign-off (top-route-3 with the ECO),-0.254,-2.77,-0.691,0,0,1045889
top-place-16,2026-12-25,placement,-0.496,-1.813,-2.605,not run,not run,904453
top-grt-9,2026-12-25,global route,-0.844,-31.732,-0.093,0 in the whole route,not run,1060691
top-route-5,2026-12-25,sign-off,-0.751,-23.76,-0.689,0,0,1065615
top-grt-10,2026-12-25,global route (gates at their registers; tree unbalanced; variant A of top-route-6),-0.889,-48.372,-0.026,0,not run,1057093
top-grt-11,2026-12-25,global route (gates at their registers; tree balanced),-0.487,-7.918,-0.081,0,not run,1067067
top-route-6,2026-12-25,sign-off,0.016,0.000,-0.690,0,0,1072251
rebuild-despreader-1,2026-12-25,sign-off from a clean checkout,0.782,0.000,0.019,0,0,807579
despreader-route-10 build 1,2026-12-25,final stage (decoder-input budget -1.8 ns in shift; not kept),-0.097,-0.097,0.120,0,0,810021
despreader-route-10 build 2,2026-12-25,sign-off (budget -0.7 ns; FAIL on clock slew at typical),0.775,0.000,0.007,0,0,809466
despreader-route-10,2026-12-25,sign-off (build 2 with the ECO as final stage),0.758,0.000,0.021,0,0,816901
top-route-7,2026-12-25,sign-off slack/electrical/clocks only (full run cut by the machine change),0.086,0.000,0.041,0,0,1079737
release-1 partition,2026-12-25,sign-off from a clean checkout of f2b2787 (release 1.0),0.758,0.000,0.021,0,0,816901
release-1 top,2026-12-25,sign-off from a clean checkout of f2b2787 (release 1.0),-0.009,-0.009,0.049,0,0,1074299
top-eco-electrical-1,2026-12-25,ECO with electrical repair on a copy of release-1 (sign-off slack/electrical/clocks only),-0.020,-0.020,0.049,0,0,1074364
rebuild-despreader-2,2026-12-26,sign-off after the shared stage scripts changed (figures equal release-1's),0.758,0.000,0.021,0,0,816901
top-route-8 try 1,2026-12-25,global route (one port buffer row; stopped at the antenna step),-0.652,-6.780,-0.113,4 gcells,not run,1097962
top-route-8 try 2,2026-12-26,global route (two port buffer rows),-1.098,-30.157,0.009,723 gcells,not run,1102030
top-route-8,2026-12-26,global route (one row; decoder ports 4.8 um apart),-0.733,-39.716,-0.134,0,not run,1095215
top-route-8,2026-12-26,detailed route (flow extraction),-0.637,-22.917,-0.028,0,0,1098460
top-route-8,2026-12-26,ECO (rejected by its guard),-1.017,-84.007,0.099,0,0,1100624
top-eco-rounds-1 trial 1,2026-12-26,ECO on a copy of top-route-8's routed top (one round; scratch build),-0.045,-0.115,0.099,0,0,1100619
top-eco-rounds-1 trial 2,2026-12-26,second ECO round on trial 1 (rejected by its guard for hold),0.028,0.000,-0.057,0,0,1101121
top-eco-rounds-1,2026-12-26,ECO round 1 (flow extraction),-0.052,-0.154,-0.065,0,0,1101112
top-eco-rounds-1,2026-12-26,ECO round 2 (final; flow extraction),0.029,0.000,0.101,0,0,1101334
top-eco-rounds-1 partition,2026-12-26,sign-off after the ECO scripts changed (figures equal release-1's),0.758,0.000,0.021,0,0,816901
top-grt-9,2026-12-26,global route without clock wire repeaters (trial; scratch build),-0.389,-1.941,-0.058,0,not run,1084291
rebuild-3 partition,2026-12-27,final stage (frozen outline; RTL unchanged),0.758,0.000,0.168,0,0,816901
rebuild-3 top,2026-12-27,placement,-0.778,-2.729,-2.562,not run,not run,905074
rebuild-3 top,2026-12-27,tree stage (no clock wire repeaters),0.008,0.000,0.067,not run,not run,1049418
rebuild-3 top,2026-12-27,global route,-0.657,-24.398,-0.434,0,not run,1075426
rebuild-3 top,2026-12-27,detailed route (flow extraction),-0.300,-2.418,-0.175,0,0,1078686
rebuild-3 top,2026-12-27,ECO round 1 (flow extraction),-0.013,-0.013,0.020,0,0,1080493
rebuild-3 top,2026-12-27,ECO round 2 (final; flow extraction),0.027,0.000,0.100,0,0,1080651
rebuild-3 partition,2026-12-27,sign-off (PASS),0.758,0.000,0.021,0,0,816901
rebuild-3 top,2026-12-27,sign-off (clock slew 155.3 ps on one pin),0.027,0.000,0.097,0,0,1080651
top-eco-groups-1 top,2026-12-27,ECO round 1 (flow extraction),-0.006,-0.006,0.059,0,0,1080615
top-eco-groups-1 top,2026-12-27,ECO round 2 (final; flow extraction),0.038,0.000,0.099,0,0,1080689
top-eco-groups-1 partition,2026-12-27,sign-off (PASS),0.758,0.000,0.021,0,0,816901
top-eco-groups-1 top,2026-12-27,sign-off (PASS),0.039,0.000,0.097,0,0,1080689
rebuild-4 top,2026-12-27,placement (cancel sweep change; not in this tree),-0.507,-2.021,-2.562,not run,not run,923003
rebuild-4 top,2026-12-27,tree stage,-0.133,-0.148,0.080,not run,not run,1079537
rebuild-4 top,2026-12-27,global route,-0.381,-11.979,-0.170,0,not run,1114484
rebuild-4 top,2026-12-27,detailed route (stopped after 9 passes),not run,not run,not run,0,2571,1114484
rebuild-5 top,2026-12-27,placement (cancel sweep and egress changes; not in this tree),-0.600,-2.138,-2.562,not run,not run,918774
rebuild-5 top,2026-12-27,tree stage,-0.131,-0.149,0.082,not run,not run,1064100
rebuild-5 top,2026-12-27,global route,-1.170,-52.686,-0.302,5,not run,1100744
rebuild-6 top,2026-12-27,tree stage (small gated trees of buffers of 4; rebuild-5's placement),-0.132,-0.132,0.082,not run,not run,1041654
rebuild-6 top,2026-12-27,global route,-0.059,-0.194,-0.418,5,not run,1077362
rebuild-6 top,2026-12-27,detailed route (flow extraction),-0.245,-0.637,-0.251,0,0,1080649
rebuild-6 top,2026-12-27,ECO round 1 (flow extraction),0.009,0.000,0.063,0,0,1084977
rebuild-6 top,2026-12-27,ECO round 2 (final; flow extraction),0.041,0.000,0.097,0,0,1085247
rebuild-6 top,2026-12-27,sign-off (PASS; layout not taken into this tree),0.041,0.000,0.097,0,0,1085247
rebuild-7 partition,2026-12-28,sign-off (PASS),0.614,0.000,0.151,0,0,817574
rebuild-7 top,2026-12-28,global route,-0.595,-5.390,-0.188,0,not run,1067558
rebuild-7 top,2026-12-28,ECO round 2 (final; flow extraction),-0.056,-0.056,0.100,0,0,1072906
rebuild-7 top,2026-12-28,sign-off (FAIL: setup -0.056 ns),-0.056,-0.056,0.100,0,0,1072906
rebuild-8 partition,2026-12-29,sign-off (PASS),0.614,0.000,0.151,0,0,817574
rebuild-8 top,2026-12-29,global route,-0.595,-5.390,-0.188,0,not run,1067558
rebuild-8 top,2026-12-29,ECO round 2 of the first pass (final of that pass; flow extraction),-0.056,-0.056,0.100,0,0,1072906
rebuild-8 top,2026-12-29,ECO round 1 of the second pass (flow extraction),0.041,0.000,0.092,0,0,1073114
rebuild-8 top,2026-12-29,ECO round 3 of the second pass (final; flow extraction),0.044,0.000,0.100,0,0,1073336
rebuild-8 top,2026-12-29,sign-off (PASS),0.044,0.000,0.095,0,0,1073336
top-eco-link-1 top,2026-12-30,ECO round 1 (flow extraction),0.041,0.000,0.079,0,0,1073132
top-eco-link-1 top,2026-12-30,ECO round 2 (flow extraction),0.028,0.000,0.100,0,0,1073403
top-eco-link-1 top,2026-12-30,ECO round 3 (final; flow extraction),0.044,0.000,0.100,0,0,1073403
top-eco-link-1 top,2026-12-30,sign-off (PASS),0.044,0.000,0.095,0,0,1073403
top-eco-link-1 flat,2026-12-30,flat timing check (setup and hold met; spread missed),0.044,0.000,0.088,not run,not run,not run
