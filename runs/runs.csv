run,level,stage_reached,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,cells,slvt_pct,note
tile-01,tile,placement,63.5,0.0,-6.7,0.099,n/a,4356.8,27293,0.0,RTL 0fa5bcd; outline 127.44 x 63.72 um; hold with ideal clocks
tile-02,tile,power grid,n/a,n/a,n/a,n/a,n/a,n/a,n/a,n/a,stopped by the pin and strap check; pdngen offset is to the strap centre
tile-03,tile,global placement,30.9,0.0,n/a,0.099,n/a,4056.8,26544,0.0,equivalence inconclusive on a netlist older than the RTL; proved on one snapshot
tile-04,tile,global placement,30.9,0.0,n/a,0.099,n/a,4056.8,26544,0.0,ci-tile from a clean build in 84 s; fences legalized before the checks
lane-01,lane,placement,47.6,0.0,-93.8,n/a,n/a,4795.0,32171,0.0,bring-up on a placeholder tile view with flat arcs; die 1100 x 150 um; M9 pairs and scan links fixed
lane-ir-1,lane,IR estimate,n/a,n/a,n/a,n/a,n/a,n/a,n/a,n/a,grid sizing on the placeholder outline; chosen grid 1.01% at 20 mW per tile
lane-ir-2,lane,IR estimate,n/a,n/a,n/a,n/a,n/a,n/a,n/a,n/a,tile view 127.44 x 63.72 um; VDD 0.87% VSS 0.94% at 20 mW per tile; 45 mW fails at 2.25%
lane-02,lane,placement,-81.3,-1910.6,22.7,n/a,n/a,7594.5,56645,0.0,tile views of 127.44 x 63.72 um; platform average wire RC; worst tile 0 to decimator outputs 0-1
lane-03,lane,placement,60.1,0.0,23.7,n/a,n/a,7003.0,52984,0.0,signal wires estimated on M4 to M7; early sign-off PARTIAL; hold with ideal clocks
