run,commit,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2
tile-synth-1,uncommitted,synthesis,,,,,,3383.9
tile-place-1,uncommitted,detailed placement,30.4,0,-9.9,0.0000,,3483.2
tile-place-2,uncommitted,detailed placement,60.9,0,-0.5,0.0988,,3488.4
tile-place-3,uncommitted,detailed placement,62.6,0,-0.6,0.0252,,3481.0
tile-cts-1,uncommitted,clock tree,30.3,0,-11.0,,,3762.9
top-floorplan-1,uncommitted,detailed placement,123.8,0,-11.9,0,,58978.6
top-place-2,uncommitted,detailed placement,41.4,0,-34.0,,,
tile-route-1,78dabd0 with later flow edits,sign-off run,22.0,0,2.4,0,0,3774.9
top-route-1,f1fa2ad with later flow edits,ECO on routed top,4.9,0,10.0,0,0,59260.2
tile-eco-1,74121af,ECO detailed route (stopped),21.7,0,2.4,0,240,
top-route-2,023fb99 (flow) f1fa2ad (RTL),sign-off run,6.3,0,-6.2,0,307,2149.0
top-route-3,023fb99 (flow) f1fa2ad (RTL),sign-off run,4.7,0,8.5,0,287,2142.3
top-route-4,e7f099a,sign-off run (unfinished),,,-8.5,0,,
tile-route-3,411a283 (flow),ECO reading on routed tile (dev),22.3,0,11.8,0,,
top-route-5,58bd8e9 (flow),ECO reading before repair (dev; earlier tile views),7.4,0,7.4,0,,
top-route-6,ba740fb (flow),"sign-off slack, clocks, ir (dev; earlier tile views)",8.6,0,10.8,0,,
release-1 tile,aca1578,make signoff from a clean checkout,22.3,0,11.8,0,0,3932.4
release-1 top,aca1578,make signoff from a clean checkout,9.7,0,8.3,0,0,2250.9
top-route-7,b95cd18 (flow),"sign-off ir, power, slack, clocks (dev; released tile)",8.5,0,11.1,0,,
release-2 tile,0071602,make signoff from a clean checkout,8.5,0,12.2,0,0,3932.4
release-2 top,0071602,make signoff from a clean checkout,5.5,0,10.4,0,0,2241.4
top-ir-1,0e0b544 (flow),sign-off whole (dev; release-2 tile),5.5,0,10.4,0,0,2241.4
release-3 tile,48d03eb,make signoff from a clean checkout,8.5,0,12.2,0,0,3932.4
release-3 top,48d03eb,make signoff from a clean checkout,5.5,0,10.4,0,0,2241.4
round-eco-1 tile base,48d03eb (rebuilt),release 1.0 tile rebuilt from its commit (dev),8.5,0,12.2,0,0,3932.4
round-eco-1 tile,2a6f4ad,round ECO on the routed tile and sign-off whole (dev),6.5,0,12.2,0,0,3940.7
release-4 tile,b15e845,make signoff on release 1.0's tile rebuilt from 48d03eb (round half up tie tests),8.5,0,12.2,0,0,3932.4
release-4 top,b15e845,make signoff on release 1.0's top rebuilt from 48d03eb (round half up tie tests),5.5,0,10.4,0,0,2241.4
