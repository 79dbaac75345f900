run,stage,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2
trial-place,place,0.201,0.000,-0.800,0,,1558262
order3-place,place,0.318,0.000,-0.791,0,,1476273
scan-place,place,0.147,0.000,-0.706,0,,1549740
first-pass,cts,0.162,0.000,0.050,,,1605024
first-pass,global-route,-0.173,-1.324,0.030,0,,1612059
first-pass,route,-1.031,-48.374,-0.075,0,0,1612059
first-pass,eco,-0.021,-0.026,0.017,0,0,1619077
first-pass,signoff,0.013,,-1.468,0,0,1619077
first-pass,signoff-timing,0.013,,0.051,0,0,1619077
clean-rebuild,place,0.147,0.000,-0.706,0,,1549740
clean-rebuild,cts,0.109,0.000,0.048,,,1607372
clean-rebuild,global-route,-0.123,-0.509,0.030,0,,1619380
clean-rebuild,route,-1.953,-54.072,-0.167,0,0,1619380
clean-rebuild,signoff,-0.070,,0.051,0,0,1620840
closure,place,-0.035,-0.035,-0.517,0,,1560905
closure,cts,0.081,0.000,0.049,,,1609976
closure,global-route,-0.291,-1.281,0.017,0,,1617108
closure,route,-0.962,-33.743,-0.081,0,0,1617108
closure,eco,0.010,0.000,0.005,,,1620534
outline-fix,place,0.071,0.000,-0.673,0,,1560646
clean-run,place,0.071,0.000,-0.673,0,,1560646
clean-run,cts,-0.018,-0.018,0.049,,,1606982
clean-run,global-route,-0.098,-0.941,0.030,0,,1616867
clean-run,route,-0.698,-23.566,-0.061,0,0,1616867
clean-run,eco-1,-0.113,-0.215,0.003,,0,
clean-run,eco-2,0.009,0.000,-0.000,,0,
clean-run,eco-3,0.011,0.000,0.021,,0,1618946
clean-run,fix,0.149,0.000,0.039,,0,
release-1.1,place,0.071,0.000,-0.673,0,,1560646
release-1.1,cts,0.103,0.000,0.048,,,1602834
release-1.1,global-route,0.009,0.000,0.030,0,,1605211
release-1.1,route,-0.065,,-0.010,0,0,
release-1.1,eco-1,-0.235,,0.034,,0,
release-1.1,eco-2,0.015,,0.032,,0,
release-1.1,eco-3,0.015,,0.032,,0,1606127
release-1.1,signoff,0.247,,0.054,,0,
release-1.1b,place,0.071,0.000,-0.673,0,,1560646
release-1.1b,cts,0.103,0.000,0.050,,,1601078
release-1.1b,global-route,0.009,0.000,0.036,0,,1603781
release-1.1b,route,-0.132,-0.244,0.024,0,0,
release-1.1b,eco-1,-1.219,-9.452,0.022,,0,
release-1.1b,eco-2,-0.775,-3.041,0.023,,0,
release-1.1b,eco-3,0.088,0.000,0.023,,0,1604857
release-1.1b,signoff,0.279,,0.056,,0,
eco-estimate,route,-0.065,-0.213,-0.010,,0,
eco-estimate,eco-1,0.063,0.000,0.032,,0,
eco-estimate,eco-2,0.063,0.000,0.032,,0,1606516
eco-estimate-1.1b,route,-0.132,-0.244,0.024,,0,
eco-estimate-1.1b,eco-1,-0.208,-0.352,0.023,,,
eco1,eco1-edit,-4.042,-96.416,0.027,,0,1605835
eco1,eco-1,-0.383,-4.474,0.017,,0,
eco1,eco-2,0.029,0.000,0.016,,0,1606586
eco1,signoff,0.138,,0.051,,0,
t0,cts,0.210,0.000,0.050,,,1601494
t1,grt,-0.015,-0.019,0.033,0,,
t2,cts,0.153,0.000,0.043,,,
t2,grt,0.011,0.000,0.031,0,,
t3,cts,0.179,0.000,0.046,,,1597074
t4,grt,0.004,0.000,0.030,0,,
t5,grt,0.017,0.000,0.030,0,,
t6,grt,0.028,0.000,0.033,0,,
release-2.0,cts,0.203,0.000,0.046,,,1602190
release-2.0,grt,0.015,0.000,0.030,0,,
release-2.0,route,-1.002,-1.015,0.009,,0,
release-2.0,eco-1,-1.092,,0.004,,,
release-2.0,eco-2,-1.000,,0.004,,,
release-2.0,eco-3,-0.381,-9.236,0.005,,0,1603745
release-2.0,signoff,-0.146,-0.499,0.032,,,
trial-t9,cts,0.161,0.000,0.049,,,
trial-t9,grt,-0.215,-0.371,0.031,0,,
trial-t9,route,-0.063,,0.044,,0,
trial-t9,eco-1,0.003,,0.056,,,
trial-t9,eco-2,-0.004,,0.057,,,
trial-t9,eco-3,0.040,,0.057,,0,
release-2.0b,place,0.058,,-0.509,,,1576671
release-2.0b,cts,0.040,0.000,0.050,,,1601840
release-2.0b,grt,0.002,0.000,0.030,0,,
release-2.0b,route,-0.170,,0.014,,0,1607047
release-2.0b,eco-1,0.166,,0.023,,0,1608060
release-2.0b,signoff,0.395,,0.055,,,
release-2.1,place,-0.144,-0.163,-0.445,,,1578870
release-2.1,cts,0.024,0.000,0.050,,,1603192
release-2.1,grt,-0.205,-0.286,0.041,0,,
release-2.1,route,0.002,,0.044,,0,1608379
release-2.1,eco-1,-0.662,,0.042,,0,
release-2.1,eco-2,0.004,,0.043,,0,1609266
release-2.1,signoff,0.100,,0.064,,,
antenna-1,grt,-0.107,-0.107,0.046,0,,
antenna-1,route,-0.027,,0.031,,0,1623676
antenna-1,eco-1,0.076,,0.030,,0,
antenna-1,eco-2,0.074,,0.030,,0,1624447
antenna-1,signoff,0.324,,0.060,,,
antenna-1b,grt,-0.107,-0.107,0.046,0,,
antenna-1b,route,-0.027,,0.031,,0,1623676
antenna-1b,eco-1,0.076,,0.030,,0,
antenna-1b,eco-2,0.074,,0.030,,0,1624447
antenna-1b,signoff,0.324,,0.060,,,
