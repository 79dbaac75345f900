run,stage,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2
trial-place,place,0.201,0.000,-0.800,0,,1558262
order3-place,place,0.318,0.000,-0.791,0,,1476273
scan-place,place,0.147,0.000,-0.706,0,,1549740
