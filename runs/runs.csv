run,date,rtl,stage_reached,wns_ps,tns_ps,hold_ps,overflow_tracks,drc_count,area_um2,record
place_01 run 1,2026-12-22,before 218d6d9,place,-39.5,-1429.1,7.6,346,n/a,37332,runs/place_01.rst
place_01 run 2,2026-12-22,before 218d6d9,place,-127.6,-4767.6,16.0,690,n/a,37323,runs/place_01.rst
place_01 run 3,2026-12-22,218d6d9,place,-2.0,-2.0,6.6,575,n/a,37284,runs/place_01.rst
