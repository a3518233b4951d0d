run,level,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,cells,note
tile-c01276b,bic_tile,synth,-71.1,-15643,,,,3524,24966,ideal clocks and fan-out wires before repair; the synthesis estimate of the layout meets 680 ps
tile-c01276b,bic_tile,place,0.0,0.0,0.7,,,3976,26278,slow corner with scan flops and clock gates; ideal clocks; worst slack +21.1 ps
tile-c01276b,bic_tile,route_global,0.0,0.0,,0,,3976,26278,densest gcell 85% of routable capacity
