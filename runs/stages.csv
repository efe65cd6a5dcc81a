run,commit,level,stage,threads,wall_s,peak_gb
009,fd2778d,rre_tile,1_synth,8,34,0.40
009,fd2778d,rre_tile,2_floorplan,8,5,0.36
009,fd2778d,rre_tile,3_pdn,8,19,0.56
009,fd2778d,rre_tile,4_1_gpl,8,51,0.59
009,fd2778d,rre_tile,4_place,8,36,0.89
009,fd2778d,rre_tile,5_cts,8,455,1.00
009,fd2778d,rre_tile,6_1_grt,8,190,1.76
009,fd2778d,rre_tile,6_route,8,420,6.14
009,fd2778d,rre_tile,6_route_extract,8,8,0.24
009,fd2778d,rre_tile,6_eco,8,348,6.63
009,fd2778d,rre_tile,final,8,78,1.86
009,fd2778d,rre_tile,gds,8,4,0.51
009,fd2778d,rre_tile,abstract_lef,8,3,0.30
009,fd2778d,rre_tile,abstract_ss,8,37,0.70
009,fd2778d,rre_tile,abstract_tt,8,31,0.70
009,fd2778d,rre_tile,abstract_ff,8,30,0.70
009,fd2778d,rre_top,1_synth,8,21,3.48
009,fd2778d,rre_top,2_floorplan,8,6,0.33
009,fd2778d,rre_top,3_pdn,8,101,1.91
009,fd2778d,rre_top,4_1_gpl,8,60,0.56
009,fd2778d,rre_top,4_place,8,142,2.38
009,fd2778d,rre_top,5_cts,8,279,1.07
009,fd2778d,rre_top,6_1_grt,8,844,3.87
009,fd2778d,rre_top,6_route,8,890,7.75
009,fd2778d,rre_top,6_route_extract,8,7,0.33
009,fd2778d,rre_top,6_eco,8,541,8.91
009,fd2778d,rre_top,final,8,140,2.81
009,fd2778d,rre_top,gds,8,9,0.71
009,10c580c,rre_top,6_route_extract,8,6,0.32
009,10c580c,rre_top,6_eco,8,639,9.07
009,10c580c,rre_top,6_eco_extract,8,6,0.32
009,10c580c,rre_top,6_eco_shift,8,946,8.99
009,10c580c,rre_top,final,8,138,2.81
009,10c580c,rre_top,gds,8,9,0.71
010,106bcef,rre_tile,1_synth,8,30,0.40
010,106bcef,rre_tile,2_floorplan,8,4,0.37
010,106bcef,rre_tile,3_pdn,8,20,0.56
010,106bcef,rre_tile,4_1_gpl,8,54,0.59
010,106bcef,rre_tile,4_place,8,34,0.89
010,106bcef,rre_tile,5_cts,8,491,1.00
010,106bcef,rre_tile,6_1_grt,8,235,1.78
010,106bcef,rre_tile,6_route,8,431,6.16
010,106bcef,rre_tile,6_route_extract,8,8,0.24
010,106bcef,rre_tile,6_eco,8,334,6.63
010,106bcef,rre_tile,final,8,83,1.86
010,106bcef,rre_tile,gds,8,5,0.51
010,106bcef,rre_tile,abstract_lef,8,3,0.30
010,106bcef,rre_tile,abstract_ss,8,46,0.70
010,106bcef,rre_tile,abstract_tt,8,47,0.70
010,106bcef,rre_tile,abstract_ff,8,46,0.70
010,106bcef,rre_top,1_synth,8,17,3.48
010,106bcef,rre_top,2_floorplan,8,6,0.33
010,106bcef,rre_top,3_pdn,8,115,2.18
010,106bcef,rre_top,4_1_gpl,8,61,0.56
010,106bcef,rre_top,4_place,8,145,2.39
010,106bcef,rre_top,5_cts,8,303,1.07
010,106bcef,rre_top,6_1_grt,8,2029,3.89
010,106bcef,rre_top,6_route,8,1013,7.85
010,106bcef,rre_top,6_route_extract,8,10,0.33
010,106bcef,rre_top,6_eco,8,656,9.19
010,106bcef,rre_top,6_eco_extract,8,8,0.32
010,106bcef,rre_top,6_eco_shift,8,970,8.87
010,106bcef,rre_top,final,8,142,2.67
010,106bcef,rre_top,gds,8,9,0.72
011,46ad87f,rre_top,6_route_extract,8,9,0.33
011,46ad87f,rre_top,6_eco,8,651,8.97
011,46ad87f,rre_top,6_eco_extract,8,8,0.32
011,46ad87f,rre_top,6_eco_shift,8,1085,9.06
011,46ad87f,rre_top,final,8,204,2.67
011,46ad87f,rre_top,gds,8,13,0.72
012,c48c030,rre_tile,1_synth,8,37,0.40
012,c48c030,rre_tile,2_floorplan,8,6,0.37
012,c48c030,rre_tile,3_pdn,8,21,0.56
012,c48c030,rre_tile,4_1_gpl,8,63,0.59
012,c48c030,rre_tile,4_place,8,35,0.89
012,c48c030,rre_tile,5_cts,8,485,0.99
012,c48c030,rre_tile,6_1_grt,8,233,1.78
012,c48c030,rre_tile,6_route,8,484,6.15
012,c48c030,rre_tile,6_route_extract,8,10,0.24
012,c48c030,rre_tile,6_eco,8,323,6.75
012,c48c030,rre_tile,final,8,72,1.87
012,c48c030,rre_tile,gds,8,5,0.51
012,c48c030,rre_tile,abstract_lef,8,2,0.30
012,c48c030,rre_tile,abstract_ss,8,43,0.70
012,c48c030,rre_tile,abstract_tt,8,46,0.70
012,c48c030,rre_tile,abstract_ff,8,47,0.70
012,c48c030,rre_top,1_synth,8,26,3.48
012,c48c030,rre_top,2_floorplan,8,5,0.33
012,c48c030,rre_top,3_pdn,8,103,2.18
012,c48c030,rre_top,4_1_gpl,8,62,0.56
012,c48c030,rre_top,4_place,8,126,2.39
012,c48c030,rre_top,5_cts,8,250,1.07
012,c48c030,rre_top,6_1_grt,8,1803,3.89
012,c48c030,rre_top,6_route,8,969,7.82
012,c48c030,rre_top,6_route_extract,8,9,0.33
012,c48c030,rre_top,6_eco,8,619,8.93
012,c48c030,rre_top,6_eco_extract,8,12,0.32
012,c48c030,rre_top,6_eco_shift,8,930,9.07
012,c48c030,rre_top,final,8,136,2.67
012,c48c030,rre_top,gds,8,10,0.72
013,d35d53d,rre_tile,1_synth,8,35,0.40
013,d35d53d,rre_tile,2_floorplan,8,5,0.36
013,d35d53d,rre_tile,3_pdn,8,20,0.56
013,d35d53d,rre_tile,4_1_gpl,8,57,0.59
013,d35d53d,rre_tile,4_place,8,32,0.89
013,d35d53d,rre_tile,5_cts,8,480,1.00
013,d35d53d,rre_tile,6_1_grt,8,200,1.76
013,d35d53d,rre_tile,6_route,8,428,6.08
013,d35d53d,rre_tile,6_route_extract,8,10,0.24
013,d35d53d,rre_tile,6_eco,8,317,6.59
013,d35d53d,rre_tile,final,8,77,1.86
013,d35d53d,rre_tile,gds,8,5,0.51
013,d35d53d,rre_tile,abstract_lef,8,3,0.30
013,d35d53d,rre_tile,abstract_ss,8,43,0.70
013,d35d53d,rre_tile,abstract_tt,8,44,0.70
013,d35d53d,rre_tile,abstract_ff,8,44,0.70
013,d35d53d,rre_top,1_synth,8,21,3.48
013,d35d53d,rre_top,2_floorplan,8,6,0.33
013,d35d53d,rre_top,3_pdn,8,111,2.18
013,d35d53d,rre_top,4_1_gpl,8,68,0.56
013,d35d53d,rre_top,4_place,8,165,2.39
013,d35d53d,rre_top,5_cts,8,313,1.07
013,d35d53d,rre_top,6_1_grt,8,1755,3.89
013,d35d53d,rre_top,6_route,8,918,7.86
013,d35d53d,rre_top,6_route_extract,8,8,0.33
013,d35d53d,rre_top,6_eco,8,550,9.02
013,d35d53d,rre_top,6_eco_extract,8,7,0.32
013,d35d53d,rre_top,6_eco_shift,8,955,8.99
013,d35d53d,rre_top,final,8,177,2.67
013,d35d53d,rre_top,gds,8,10,0.72
016,2008af2,rre_tile,1_synth,8,34,0.40
016,2008af2,rre_tile,2_floorplan,8,6,0.37
016,2008af2,rre_tile,3_pdn,8,19,0.56
016,2008af2,rre_tile,4_1_gpl,8,57,0.59
016,2008af2,rre_tile,4_place,8,34,0.89
016,2008af2,rre_tile,5_cts,8,455,1.00
016,2008af2,rre_tile,6_1_grt,8,184,1.77
016,2008af2,rre_tile,6_route,8,453,6.10
016,2008af2,rre_tile,6_route_extract,8,10,0.24
016,2008af2,rre_tile,6_eco,8,323,6.55
016,2008af2,rre_tile,final,8,80,1.86
016,2008af2,rre_tile,gds,8,5,0.51
016,2008af2,rre_tile,abstract_lef,8,3,0.30
016,2008af2,rre_tile,abstract_ss,8,44,0.70
016,2008af2,rre_tile,abstract_tt,8,50,0.70
016,2008af2,rre_tile,abstract_ff,8,46,0.70
016,2008af2,rre_top,1_synth,8,20,3.48
016,2008af2,rre_top,2_floorplan,8,5,0.33
016,2008af2,rre_top,3_pdn,8,128,2.18
016,2008af2,rre_top,4_1_gpl,8,54,0.56
016,2008af2,rre_top,4_place,8,119,2.39
016,2008af2,rre_top,5_cts,8,297,1.09
016,2008af2,rre_top,6_1_grt,8,358,4.11
016,2008af2,rre_top,6_route,8,1028,7.61
016,2008af2,rre_top,6_route_extract,8,8,0.32
016,2008af2,rre_top,6_eco,8,1110,8.89
016,2008af2,rre_top,6_eco_extract,8,8,0.31
016,2008af2,rre_top,6_eco_shift,8,997,9.44
016,2008af2,rre_top,final,8,182,2.65
016,2008af2,rre_top,gds,8,11,0.70
018,c4c0f2b,rre_tile,1_synth,8,40,0.40
018,c4c0f2b,rre_tile,2_floorplan,8,5,0.37
018,c4c0f2b,rre_tile,3_pdn,8,23,0.56
018,c4c0f2b,rre_tile,4_1_gpl,8,97,0.59
018,c4c0f2b,rre_tile,4_place,8,41,0.89
018,c4c0f2b,rre_tile,5_cts,8,622,0.99
018,c4c0f2b,rre_tile,6_1_grt,8,306,1.76
018,c4c0f2b,rre_tile,6_route,8,600,6.08
018,c4c0f2b,rre_tile,6_route_extract,8,10,0.24
018,c4c0f2b,rre_tile,6_eco,8,365,6.72
018,c4c0f2b,rre_tile,final,8,95,1.86
018,c4c0f2b,rre_tile,gds,8,5,0.51
018,c4c0f2b,rre_tile,abstract_lef,8,3,0.30
018,c4c0f2b,rre_tile,abstract_ss,8,51,0.69
018,c4c0f2b,rre_tile,abstract_tt,8,49,0.70
018,c4c0f2b,rre_tile,abstract_ff,8,50,0.70
018,c4c0f2b,rre_top,1_synth,8,21,3.49
018,c4c0f2b,rre_top,2_floorplan,8,6,0.33
018,c4c0f2b,rre_top,3_pdn,8,147,2.18
018,c4c0f2b,rre_top,4_1_gpl,8,96,0.57
018,c4c0f2b,rre_top,4_place,8,164,2.39
018,c4c0f2b,rre_top,5_cts,8,540,1.08
018,c4c0f2b,rre_top,6_1_grt,8,791,4.15
018,c4c0f2b,rre_top,6_route,8,1116,8.00
018,c4c0f2b,rre_top,6_route_extract,8,8,0.33
018,c4c0f2b,rre_top,6_eco,8,1071,8.88
018,c4c0f2b,rre_top,6_eco_extract,8,7,0.32
018,c4c0f2b,rre_top,6_eco_shift,8,1027,8.72
018,c4c0f2b,rre_top,final,8,181,2.66
018,c4c0f2b,rre_top,gds,8,8,0.71
021,62525c7,rre_tile,1_synth,8,32,0.41
021,62525c7,rre_tile,2_floorplan,8,5,0.37
021,62525c7,rre_tile,3_pdn,8,21,0.56
021,62525c7,rre_tile,4_1_gpl,8,61,0.59
021,62525c7,rre_tile,4_place,8,35,0.90
021,62525c7,rre_tile,5_cts,8,510,1.00
021,62525c7,rre_tile,6_1_grt,8,273,1.76
021,62525c7,rre_tile,6_route,8,455,6.10
021,62525c7,rre_tile,6_route_extract,8,7,0.24
021,62525c7,rre_tile,6_eco,8,304,6.69
021,62525c7,rre_tile,final,8,69,1.86
021,62525c7,rre_tile,gds,8,5,0.51
021,62525c7,rre_tile,abstract_lef,8,3,0.30
021,62525c7,rre_tile,abstract_ss,8,52,0.70
021,62525c7,rre_tile,abstract_tt,8,52,0.70
021,62525c7,rre_tile,abstract_ff,8,53,0.70
021,62525c7,rre_top,1_synth,8,19,3.49
021,62525c7,rre_top,2_floorplan,8,5,0.33
021,62525c7,rre_top,3_pdn,8,122,2.18
021,62525c7,rre_top,4_1_gpl,8,105,1.42
021,62525c7,rre_top,4_place,8,127,2.39
021,62525c7,rre_top,5_cts,8,292,1.10
021,62525c7,rre_top,6_1_grt,8,617,4.16
021,62525c7,rre_top,6_route,8,913,8.05
021,62525c7,rre_top,6_route_extract,8,7,0.32
021,62525c7,rre_top,6_eco,8,612,8.97
021,62525c7,rre_top,6_eco_extract,8,7,0.32
021,62525c7,rre_top,6_eco_shift,8,1203,8.82
021,62525c7,rre_top,6_eco_shift_extract,8,8,0.32
021,62525c7,rre_top,6_eco_shift_2,8,1179,8.95
021,62525c7,rre_top,final,8,234,2.66
021,62525c7,rre_top,gds,8,13,0.71
022,61d351f,rre_tile,1_synth,8,37,0.40
022,61d351f,rre_tile,2_floorplan,8,5,0.37
022,61d351f,rre_tile,3_pdn,8,19,0.56
022,61d351f,rre_tile,4_1_gpl,8,60,0.59
022,61d351f,rre_tile,4_place,8,36,0.89
022,61d351f,rre_tile,5_cts,8,428,1.00
022,61d351f,rre_tile,6_1_grt,8,225,1.77
022,61d351f,rre_tile,6_route,8,426,6.11
022,61d351f,rre_tile,6_route_extract,8,6,0.24
022,61d351f,rre_tile,6_eco,8,268,6.63
022,61d351f,rre_tile,final,8,71,1.87
022,61d351f,rre_tile,gds,8,5,0.51
022,61d351f,rre_tile,abstract_lef,8,3,0.30
022,61d351f,rre_tile,abstract_ss,8,40,0.70
022,61d351f,rre_tile,abstract_tt,8,40,0.70
022,61d351f,rre_tile,abstract_ff,8,39,0.70
022,61d351f,rre_top,1_synth,8,19,3.49
022,61d351f,rre_top,2_floorplan,8,4,0.33
022,61d351f,rre_top,3_pdn,8,116,2.18
022,61d351f,rre_top,4_1_gpl,8,65,1.33
022,61d351f,rre_top,4_place,8,123,2.39
022,61d351f,rre_top,5_cts,8,235,1.09
022,61d351f,rre_top,6_1_grt,8,503,4.16
022,61d351f,rre_top,6_route,8,901,7.81
022,61d351f,rre_top,6_route_extract,8,7,0.32
022,61d351f,rre_top,6_eco,8,1071,8.96
022,61d351f,rre_top,6_eco_extract,8,9,0.32
022,61d351f,rre_top,6_eco_shift,8,1278,8.96
022,61d351f,rre_top,6_eco_shift_extract,8,6,0.32
022,61d351f,rre_top,6_eco_shift_2,8,898,9.08
022,61d351f,rre_top,final,8,151,2.66
022,61d351f,rre_top,gds,8,9,0.71
023,29aba99,rre_tile,1_synth,8,32,0.40
023,29aba99,rre_tile,2_floorplan,8,4,0.37
023,29aba99,rre_tile,3_pdn,8,19,0.56
023,29aba99,rre_tile,4_1_gpl,8,55,0.59
023,29aba99,rre_tile,4_place,8,32,0.89
023,29aba99,rre_tile,5_cts,8,520,0.99
023,29aba99,rre_tile,6_1_grt,8,225,1.76
023,29aba99,rre_tile,6_route,8,461,6.03
023,29aba99,rre_tile,6_route_extract,8,8,0.24
023,29aba99,rre_tile,6_eco,8,365,6.52
023,29aba99,rre_tile,final,8,85,1.86
023,29aba99,rre_tile,gds,8,5,0.51
023,29aba99,rre_tile,abstract_lef,8,3,0.30
023,29aba99,rre_tile,abstract_ss,8,44,0.70
023,29aba99,rre_tile,abstract_tt,8,46,0.70
023,29aba99,rre_tile,abstract_ff,8,45,0.70
023,29aba99,rre_top,1_synth,8,21,3.49
023,29aba99,rre_top,2_floorplan,8,5,0.33
023,29aba99,rre_top,3_pdn,8,132,2.18
023,29aba99,rre_top,4_1_gpl,8,139,1.34
023,29aba99,rre_top,4_place,8,120,2.39
023,29aba99,rre_top,5_cts,8,257,1.09
023,29aba99,rre_top,6_1_grt,8,489,4.16
023,29aba99,rre_top,6_route,8,1393,7.70
023,29aba99,rre_top,6_route_extract,8,9,0.32
023,29aba99,rre_top,6_eco,8,972,8.99
023,29aba99,rre_top,6_eco_extract,8,7,0.32
023,29aba99,rre_top,6_eco_shift,8,963,8.92
023,29aba99,rre_top,6_eco_shift_extract,8,7,0.32
023,29aba99,rre_top,6_eco_shift_2,8,950,9.14
023,29aba99,rre_top,final,8,162,2.66
023,29aba99,rre_top,gds,8,9,0.71
