run,level,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,cells,note
tile-c01276b,bic_tile,synth,-71.1,-15643,,,,3524,24966,ideal clocks and fan-out wires before repair; the synthesis estimate of the layout meets 680 ps
tile-c01276b,bic_tile,place,0.0,0.0,0.7,,,3976,26278,slow corner with scan flops and clock gates; ideal clocks; worst slack +21.1 ps
tile-c01276b,bic_tile,route_global,0.0,0.0,,0,,3976,26278,densest gcell 85% of routable capacity
top-w1,bic_top,place,-77.4,-14026,,,,120846,,working tree after c01276b; strip 100 um; rx macros at the stream ends; scan_en setup repaired at 680 ps
top-w1,bic_top,route_global,-162.8,-44729,,63,,120846,,11.8% of the die above 100% of routable capacity; densest gcell 153%
tile-cd18bde,bic_tile,synth,-71.1,-15643,,,,3524,24966,ideal clocks and fan-out wires before repair
tile-cd18bde,bic_tile,place,0.0,0.0,0.5,,,3960,26367,tile 60.48 x 96.39 um; worst slack +19.3 ps; SLVT 13.8%
tile-cd18bde,bic_tile,route_global,0.0,0.0,,0,,3960,26367,densest gcell 93%
top-cd18bde,bic_top,synth,-104.1,-37612,,,,85328,61911,tiles and memories as blocks; ideal clocks and fan-out wires
top-cd18bde,bic_top,place,-44.0,-1524,,,,121741,104923,strip 130 um; rx macros next to the center; die 530.9 x 333.4 um; SLVT 15.9%
top-cd18bde,bic_top,route_global,-69.1,-2675,,3,,121741,104923,4.1% of the die above 100% of routable capacity; densest gcell 123%
