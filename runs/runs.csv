run,commit,stage,core_wns_ns,core_tns_ns,hold_wns_ns,overflow,drc,area_um2,note
rtl-r0,f880fc5,place,-3.294,-79.327,-0.525,,,1485960,baseline RTL; Gray decode of the link counters in front of the read multiplexer
rtl-r1,f880fc5+rtl,place,-4.518,-71.205,-0.468,,,1518423,decode registered but rebuilt as a 15-gate chain and stretched by placement
rtl-r2,f880fc5+rtl,place,0.116,0.000,-0.470,,,1526635,BIST bus and outcome registered; forwarding selected in the prepare cycle
rtl-r3,f880fc5+rtl,place,-2.044,-150.408,-0.448,,,1527288,early address compare; hold into the distributor enables now worst
rtl-r4,f880fc5+rtl,place,-3.491,-58.966,-0.533,,,1527881,distributor loads on take; decode chain and flush fan-out worst
rtl-r5,f880fc5+rtl,place,-0.060,-0.109,-0.499,,,1528881,window decode; flush copies; address-only early compare
rtl-r7,f880fc5+rtl,place,-0.514,-0.646,-0.463,,,1529540,same logic as r5; merger to cell list write path worst
rtl-r9,f880fc5+rtl,place,0.097,0.000,-0.447,,,1529939,merger slot flags; worst paths are the macro reads
rtl-r10,f880fc5+rtl,place,-1.112,-39.793,-0.524,,,1529991,final RTL; stripe modify path swings with placement
rtl-r0x,f880fc5,place,0.431,0.000,-0.525,,,1482487,baseline netlist with repair_timing added in a copy of the placement script
rtl-r10x,f880fc5+rtl,place,0.452,0.000,-0.524,,,1524087,final netlist with repair_timing added in a copy of the placement script
synth-r0,d5a9b90,synth,,,,,,401207,first synthesis: 23145 cells without buffers and ties; LANES stays 4
