run,level,stage reached,WNS ps,TNS ps,hold ps,overflow,DRC count,area um2,record
tile_first_place,psr_tile,placement,32.5,0,14.3 (SS ideal clocks),not routed,not routed,2002.6,psr_tile_first_place.rst
top_first_place,psr_top,placement,20.0,0,17.1 (SS ideal clocks),not routed,not routed,65017.1,psr_top_first_place.rst
