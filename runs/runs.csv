run,commit,stage,mode,corner,setup_wns_ps,setup_tns_ps,hold_wns_ps,overflow,drc,area_um2,cells,record
first synthesis 4 lanes,149f038,synthesis,func,slow,,,,,,,28362,lanes.rst
first synthesis 8 lanes,149f038,synthesis,func,slow,-155.7,-26487.7,,,,11450,29326,lanes.rst
lanes 4,9925ff5,synthesis,func,slow,-80.7,,,,,11313,28480,lanes.rst
lanes 8,9925ff5,synthesis,func,slow,-89.0,,,,,11442,29237,lanes.rst
first layout,tree of 18:06 (before 9925ff5),global route,func,slow,22,0,15,3,,,,first_layout.rst
first layout,tree of 18:06 (before 9925ff5),detailed route,func,slow,22.1,0,11.6,0,580,,,first_layout.rst
first whole sign-off,tree of 18:17 (before 9925ff5),sign-off,func,slow and fast,20.7,0,11.5,0,gds cells a row off,,,first_layout.rst
layout 4 whole sign-off,tree of 20:32 (before 3fa1170),sign-off,all,slow and fast,32.8,0,14.4,0,0,,39042,first_layout.rst
CI check,tree of 20:40 (before 3fa1170),placement,func,slow,53.2,0,13.1,,,12546,37222,sleep_domains.rst
first pass,687a936,placement,func and sleep,slow,33.0,0,13.9,,,,36973,first_pass.rst
first pass,687a936,placement,shift,slow,3063.4,0,31.9,,,,36973,first_pass.rst
first pass,687a936,global route,func,slow and fast,22.4,0,-3.0,0,,,,first_pass.rst
first pass,687a936,detailed route,func,slow and fast,22.5,0,15.0,0,0,,,first_pass.rst
first pass,687a936,ECO (shift then func),func,slow and fast,24.4,0,16.2,0,0,,,first_pass.rst
first pass,687a936,sign-off,func and sleep,SS,26.1,0,41.7,0,0,5844,38867,first_pass.rst
first pass,687a936,sign-off,func and sleep,FF,176.6,0,15.6,0,0,5844,38867,first_pass.rst
first pass,687a936,sign-off,shift,SS,3114.7,0,41.7,0,0,5844,38867,first_pass.rst
trial of the RTL in progress,working tree of 00:10,ECO (shift then func),func,slow and fast,15.0,0,15.1,0,0,,,closure.rst
new netlist,3b836ab,global route,func,slow and fast,18.7,0,15.0,1 edge,,,37931,closure.rst
row-end straps beside every macro,d91be4e,global route,func,slow and fast,7.7,0,15.0,6 edges,,,37931,closure.rst
placement density 0.58,d91be4e with density 0.58,global route,func,slow and fast,-211.2,-6790.6,8.6,1 edge,,,38018,closure.rst
layer adjustment 0.10,d91be4e with adjustment 0.10,global route,func,slow and fast,9.0,0,15.0,1 edge,,,37974,closure.rst
100 congestion iterations,d91be4e with 100 iterations,global route,func,slow and fast,7.7,0,15.0,1 edge,,,37974,closure.rst
row-end straps beside the store,ee31272,ECO (shift then func),func,slow and fast,13.5,0,15.3,0,0,,37865,closure.rst
layout of 2b66af0 (pre-check),2b66af0,sign-off,func and sleep,SS,32.7,0,41.6,0,0,5939,39351,closure.rst
layout of 2b66af0 (pre-check),2b66af0,sign-off,func and sleep,FF,171.2,0,11.6,0,0,5939,39351,closure.rst
released buffers without padding,581e188 without padding,global route,func,slow and fast,17.7,0,15.0,1 edge,,,37970,closure.rst
closing run,581e188,placement,func,slow,43.3,0,,,,,37990,closure.rst
closing run,581e188,global route,func,slow and fast,-7.4,-24.2,-6.1,0,,,,closure.rst
closing run,581e188,detailed route,func,slow and fast,14.1,0,15.0,0,0,,,closure.rst
closing run,581e188,ECO (shift then func),func,slow and fast,27.3,0,16.0,0,0,,,closure.rst
closing run,581e188,sign-off,func and sleep,SS,18.7,0,45.3,0,0,6066,40590,closure.rst
closing run,581e188,sign-off,func and sleep,FF,168.7,0,15.3,0,0,6066,40590,closure.rst
closing run,581e188,sign-off,shift,SS,3607.5,0,45.3,0,0,6066,40590,closure.rst
release 1.0,a22f540,sign-off (release bars),func and sleep,SS,18.7,0,45.3,0,0,6066,40590,release_1.0.rst
release 1.0,a22f540,sign-off (release bars),func and sleep,FF,168.7,0,15.3,0,0,6066,40590,release_1.0.rst
ECO layout 8,51bcb1f,ECO route (flow),func,SS,-33.5,-940.2,15.4,0,0,,41705,eco_1.1.rst
ECO layout 8 slack run,51bcb1f,sign-off (slack only),func and sleep,SS,-20.4,-121.8,14.3,,,,41705,eco_1.1.rst
ECO layout 11,125899a,ECO route (flow),func,SS,-24.7,-49.7,2.9,0,0,,41618,eco_1.1.rst
ECO layout 11 slack run,125899a,sign-off (slack only),func and sleep,SS,-11.0,-14.6,2.4,,,,41618,eco_1.1.rst
closing run 1.1,13b1be1,sign-off,func and sleep,SS,0.5,0,14.9,0,0,6182,41756,eco_1.1.rst
closing run 1.1,13b1be1,sign-off,func and sleep,FF,167.8,0,2.4,0,0,6182,41756,eco_1.1.rst
closing run 1.1,13b1be1,sign-off,shift,SS,3616.1,0,14.9,0,0,6182,41756,eco_1.1.rst
release 1.1,f50cc54,sign-off (release bars),func and sleep,SS,0.5,0,14.9,0,0,6182,41756,eco_1.1.rst
release 1.1,f50cc54,sign-off (release bars),func and sleep,FF,167.8,0,2.4,0,0,6182,41756,eco_1.1.rst
wide first synthesis,4472834,synthesis,func,slow,,,,,,4750,32986,wide_first_pass.rst
wide first floorplan,76177c9,detailed route (stopped),func,SS,,,,,,,,wide_first_pass.rst
wide SLVT tree,f92c5f9,detailed route (flow),func,SS,-7.5,-8.0,15.0,0,4,,,wide_first_pass.rst
wide pass 1,7238654,sign-off,func and sleep,SS (hold FF),17.0,0,8.6,0,0,6576,,wide_first_pass.rst
wide pass 2,855473d,sign-off,func and sleep,SS,25.4,0,46.0,0,0,6732,44877,wide_first_pass.rst
wide first full pass,1c07708,sign-off,func and sleep,SS,25.4,0,46.0,0,0,6732,44877,wide_first_pass.rst
clean make signoff vld,e56ae60,sign-off,func and sleep,SS,18.7,0,45.3,0,0,6066,40590,wide_first_pass.rst
clean make signoff vld_eco,e56ae60,sign-off,func and sleep,SS,0.5,0,14.9,0,0,6182,41756,wide_first_pass.rst
clean make signoff vld_wide,e56ae60,sign-off,func and sleep,SS,25.4,0,46.0,0,0,6732,44877,wide_first_pass.rst
wide first full pass,1c07708,sign-off,func and sleep,FF,161.3,0,15.1,0,0,6732,44877,wide_first_pass.rst
wide sign-off with record and views,c4b7dea,sign-off,func and sleep,SS,25.4,0,46.0,0,0,6732,44877,wide_first_pass.rst
clean make signoff vld,f27d702,sign-off,func and sleep,SS,18.7,0,45.3,0,0,6066,40590,wide_first_pass.rst
clean make signoff vld_eco,f27d702,sign-off,func and sleep,SS,0.5,0,14.9,0,0,6182,41756,wide_first_pass.rst
clean make signoff vld_wide,f27d702,sign-off,func and sleep,SS,25.4,0,46.0,0,0,6732,44877,wide_first_pass.rst
new machine make signoff vld,de64ea9,sign-off,func and sleep,SS,18.7,0,45.3,0,0,6066,40590,wide_first_pass.rst
new machine make signoff vld_eco,de64ea9,sign-off,func and sleep,SS,0.5,0,14.9,0,0,6182,41756,wide_first_pass.rst
new machine make signoff vld_wide,de64ea9,sign-off,func and sleep,SS,25.4,0,46.0,0,0,6732,44877,wide_first_pass.rst
clock tree by read arrivals vld_wide,3a9b987,route,func,SS,39.0,0,15.2,0,0,,,release_2.0.rst
clock tree by read arrivals vld_wide,3a9b987,sign-off slack and clocks,func and sleep,SS,39.3,0,42.6,0,,,,release_2.0.rst
closing make signoff vld,a0842ec,sign-off,func and sleep,SS,18.7,0,45.3,0,0,6066,40590,release_2.0.rst
closing make signoff vld_eco,a0842ec,sign-off,func and sleep,SS,0.5,0,14.9,0,0,6182,41756,release_2.0.rst
closing make signoff vld_wide,a0842ec,sign-off,func and sleep,SS,39.3,0,42.6,0,0,6657,44143,release_2.0.rst
block density 0.60,0ff8fab,global route after repair,func,SS,4.3,0,15.0,1,,,38897,release_1.2.rst
block M3 adjustment 0.10,0ff8fab,global route after repair,func,SS,3.3,0,14.9,1,,,,release_1.2.rst
block padding 2 every cell,0ff8fab,global route after repair,func,SS,7.9,0,15.0,1,,,39201,release_1.2.rst
block padding 2 register file,0ff8fab,global route after repair,func,SS,14.2,0,15.0,1,,,39558,release_1.2.rst
block density 0.58,0ff8fab,eco,func,SS,7.3,0,14.7,0,0,,38840,release_1.2.rst
block density 0.59,ed2fb77,eco,func,SS,15.4,0,16.8,0,0,,39016,release_1.2.rst
block first sign-off,ed2fb77,sign-off slack and clocks,func and sleep,SS,22.6,0,15.3,0,0,6102,,release_1.2.rst
block clusters 40 um,dccab59,eco,func,SS,17.8,0,17.5,0,0,,,release_1.2.rst
closing make signoff vld,4bafca3,sign-off,func and sleep,SS,25.4,0,41.8,0,0,6240,42542,release_1.2.rst
closing make signoff vld,4bafca3,sign-off,func and sleep,FF,169.5,0,16.7,0,0,6240,42542,release_1.2.rst
closing make signoff vld_wide,4bafca3,sign-off,func and sleep,SS,31.8,0,37.2,0,0,6846,46021,release_1.2.rst
closing make signoff vld_wide,4bafca3,sign-off,func and sleep,FF,191.6,0,16.2,0,0,6846,46021,release_1.2.rst
block flow of release 1.2,ad4d6b4,global route after repair,func,SS,-21.6,-1638.1,15.0,2,,,39289,release_1.3.rst
block area per period 10 at route,ad4d6b4,global route after repair,func,SS,-21.5,-1667.5,15.0,1,,,39289,release_1.3.rst
block area per period 10 at tree and route,ad4d6b4,global route after repair,func,SS,13.1,0,15.0,6,,,39289,release_1.3.rst
block FIFO channel 45% one macro,c061f1c,eco,func,SS,14.5,0,16.0,0,0,,38669,release_1.3.rst
block FIFO channel 50% both macros,ad4d6b4,global route after repair,func,SS,-3.1,-6.2,15.0,5,,,38914,release_1.3.rst
closing make signoff vld,c061f1c,sign-off,func and sleep,SS,21.7,0,35.0,0,0,6108,41322,release_1.3.rst
closing make signoff vld,c061f1c,sign-off,func and sleep,FF,175.3,0,9.2,0,0,6108,41322,release_1.3.rst
closing make signoff vld_wide,c061f1c,sign-off,func and sleep,SS,26.2,0,45.3,0,0,6779,45376,release_1.3.rst
closing make signoff vld_wide,c061f1c,sign-off,func and sleep,FF,199.1,0,15.2,0,0,6779,45376,release_1.3.rst
