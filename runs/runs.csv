run,commit,level,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,cells,record
001,be62a68,rre_tile,synthesis,,,,,,3975,28434,001_first_synthesis.rst
001,be62a68,rre_top,synthesis,,,,,,914,7607,001_first_synthesis.rst
002,be62a68,rre_tile,placement,47.3,0.0,,,,4423,27752,002_first_placement.rst
002,be62a68,rre_top,placement,-851.3,-122229.3,,,,142681,8538,002_first_placement.rst
003,8a39fac,rre_top,placement,-701.9,-6071.9,,,,,,003_completion_stage.rst
004,19ffd09,rre_tile,final,17.0,0.0,3.0,0,0,5005,34159,004_tile_routed.rst
004,19ffd09,rre_top,placement,-216.2,-820.5,,,,,6568,004_tile_routed.rst
005,fa16e0e,rre_tile,final,15.9,0.0,-0.5,0,0,4998,34103,005_top_placed.rst
005,fa16e0e,rre_top,placement,24.3,0.0,,,,142605,7697,005_top_placed.rst
006,f00dde5,rre_tile,signoff,14.9,0.0,4.5,0,0,4945,34139,006_tile_signoff.rst
007,33e9b48,rre_top,signoff,33.9,0.0,-77.4,0,1617,142933,11489,007_top_routed.rst
008,7c8e28a,rre_top,global route,11.1,0.0,10.0,0,,,,008_top_closure_trials.rst
009,fd2778d,rre_tile,signoff,19.9,0.0,4.3,0,0,4942,34063,009_closure_run.rst
009,10c580c,rre_top,signoff,57.4,0.0,5.7,0,0,142620,15875,009_closure_run.rst
010,106bcef,rre_tile,signoff,19.9,0.0,4.3,0,0,4942,34063,010_release_run.rst
010,106bcef,rre_top,signoff,53.8,0.0,6.0,0,0,142803,18386,010_release_run.rst
011,46ad87f,rre_top,signoff,53.9,0.0,6.0,0,0,142803,18383,010_release_run.rst
012,c48c030,rre_tile,signoff,19.9,0.0,4.3,0,0,4942,34063,012_signoff_run.rst
012,c48c030,rre_top,signoff,53.3,0.0,5.6,0,0,142803,18383,012_signoff_run.rst
013,d35d53d,rre_tile,signoff,19.9,0.0,4.3,0,0,4942,34063,013_signoff_run.rst
013,d35d53d,rre_top,signoff,53.9,0.0,6.0,0,0,142803,18383,013_signoff_run.rst
014,533c994,rre_tile,signoff,19.9,,4.3,,,,,014_second_clean_run.rst
014,533c994,rre_top,signoff,54.1,,6.0,,,,,014_second_clean_run.rst
016,2008af2,rre_tile,signoff,19.9,0.0,4.3,0,0,4942,34063,016_release_run.rst
016,2008af2,rre_top,signoff,69.5,0.0,7.6,0,0,,13934,016_release_run.rst
017,8404a62,rre_top,global route,11.1,0.0,10.0,0,,,,017_scheduler_trials.rst
017,b40beab,rre_top,global route,12.8,0.0,10.0,0,,,,017_scheduler_trials.rst
018,c4c0f2b,rre_tile,signoff,19.9,0.0,4.3,0,0,4942,34063,018_release_run.rst
018,c4c0f2b,rre_top,signoff,28.4,0.0,7.2,0,0,,14761,018_release_run.rst
019,9a4ae30,rre_top,placement,-1839.5,-592401.6,,,,,11666,019_placement_buffers.rst
019,9a4ae30,rre_top,clock tree,-1789.7,-592785.6,3.8,,,,14000,019_placement_buffers.rst
019,9a4ae30,rre_top,global route,-1103.7,-369192.8,10.0,0,,,16219,019_placement_buffers.rst
019,9a4ae30,rre_top,eco,-779.0,-198119.1,,,7,,,019_placement_buffers.rst
019,8ff03fb,rre_top,placement,23.2,0.0,,,,,11869,019_placement_buffers.rst
020,8ff03fb,rre_top,placement,23.2,0.0,,,,,11869,020_top_routing.rst
020,8ff03fb,rre_top,clock tree,6.9,0.0,5.0,,,,13213,020_top_routing.rst
020,8ff03fb,rre_top,global route,7.7,0.0,10.1,0,,,14562,020_top_routing.rst
020,8ff03fb,rre_top,detailed route,,,,,294,,,020_top_routing.rst
020,e397541,rre_top,placement,30.2,0.0,,,,,11868,020_top_routing.rst
020,e397541,rre_top,global route,12.6,0.0,9.6,0,,,15088,020_top_routing.rst
020,e397541,rre_top,detailed route,13.0,0.0,9.6,0,0,,15088,020_top_routing.rst
020,e397541,rre_top,eco,47.0,0.0,5.7,0,0,,15129,020_top_routing.rst
021,62525c7,rre_tile,signoff,19.9,0.0,4.3,0,0,4942,34063,021_release_run.rst
021,62525c7,rre_top,placement,30.2,0.0,,,,,11868,021_release_run.rst
021,62525c7,rre_top,global route,12.6,0.0,9.6,0,,,15088,021_release_run.rst
021,62525c7,rre_top,detailed route,13.0,0.0,9.6,0,0,,15088,021_release_run.rst
021,62525c7,rre_top,final,47.0,0.0,5.7,0,0,,15138,021_release_run.rst
021,54dfc9c,rre_top,placement,78.9,0.0,,,,,11744,021_release_run.rst
021,54dfc9c,rre_top,clock tree,18.7,0.0,5.6,,,,13755,021_release_run.rst
021,54dfc9c,rre_top,global route,89.1,0.0,10.0,0,,,14933,021_release_run.rst
021,54dfc9c,rre_top,detailed route,90.0,0.0,10.0,0,0,,14933,021_release_run.rst
021,54dfc9c,rre_top,eco input,141.9,0.0,4.8,0,0,,14933,021_release_run.rst
022,61d351f,rre_tile,signoff,19.9,0.0,4.3,0,0,4942,34063,022_release_run.rst
022,61d351f,rre_top,placement,78.9,0.0,,,,,11744,022_release_run.rst
022,61d351f,rre_top,global route,89.1,0.0,10.0,0,,,14933,022_release_run.rst
022,61d351f,rre_top,detailed route,90.0,0.0,10.0,0,0,,14933,022_release_run.rst
022,61d351f,rre_top,signoff,141.0,0.0,6.3,0,0,,15007,022_release_run.rst
023,29aba99,rre_tile,signoff,19.9,0.0,4.3,0,0,4942,34063,023_release_run.rst
023,29aba99,rre_top,placement,78.9,0.0,,,,,11744,023_release_run.rst
023,29aba99,rre_top,global route,89.1,0.0,10.0,0,,,14933,023_release_run.rst
023,29aba99,rre_top,detailed route,90.0,0.0,10.0,0,0,,14933,023_release_run.rst
023,29aba99,rre_top,signoff,141.0,0.0,6.3,0,0,,15007,023_release_run.rst
