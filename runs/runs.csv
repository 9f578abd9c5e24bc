run,commit,stage,core_wns_ns,core_tns_ns,hold_wns_ns,overflow,drc,area_um2,note
rtl-r0,7c81ec7,place,-3.294,-79.327,-0.525,,,1485960,baseline RTL; Gray decode of the link counters in front of the read multiplexer
rtl-r1,7c81ec7+rtl,place,-4.518,-71.205,-0.468,,,1518423,decode registered but rebuilt as a 15-gate chain and stretched by placement
rtl-r2,7c81ec7+rtl,place,0.116,0.000,-0.470,,,1526635,BIST bus and outcome registered; forwarding selected in the prepare cycle
rtl-r3,7c81ec7+rtl,place,-2.044,-150.408,-0.448,,,1527288,early address compare; hold into the distributor enables now worst
rtl-r4,7c81ec7+rtl,place,-3.491,-58.966,-0.533,,,1527881,distributor loads on take; decode chain and flush fan-out worst
rtl-r5,7c81ec7+rtl,place,-0.060,-0.109,-0.499,,,1528881,window decode; flush copies; address-only early compare
rtl-r7,7c81ec7+rtl,place,-0.514,-0.646,-0.463,,,1529540,same logic as r5; merger to cell list write path worst
rtl-r9,7c81ec7+rtl,place,0.097,0.000,-0.447,,,1529939,merger slot flags; worst paths are the macro reads
rtl-r10,7c81ec7+rtl,place,-1.112,-39.793,-0.524,,,1529991,final RTL; stripe modify path swings with placement
rtl-r0x,7c81ec7,place,0.431,0.000,-0.525,,,1482487,baseline netlist with repair_timing added in a copy of the placement script
rtl-r10x,7c81ec7+rtl,place,0.452,0.000,-0.524,,,1524087,final netlist with repair_timing added in a copy of the placement script
synth-r0,d5a9b90,synth,,,,,,401207,first synthesis: 23145 cells without buffers and ties; LANES stays 4
layout-r1,534e30b+rtl,route,0.290,0.000,0.078,1885,0,1509989,first tree and route; sign-off removal in shift -1.179 ns from rst_n (constraints then left its hold unchecked); area after the tree
layout-r2,dcb8883+rtl,finish,0.466,0.000,0.093,3209,0,1566724,rst_n timed in shift; sign-off slack and electrical pass at +0.325 and +0.047 ns; overflow counts edges over the reserve with free tracks
layout-r3,dcb8883+rtl,finish,0.499,0.000,0.091,7,0,1570614,reserve 0.45 0.35 0.1; sign-off slack and electrical pass at +0.457 and +0.062 ns; output link hold at fast +0.361 ns
layout-r4,6f08504,finish,0.221,0.000,0.050,1,0,1486215,gated netlist; sign-off slack and electrical pass at +0.371 and +0.036 ns; estimates without the extraction rules
layout-r5,6f08504,finish,0.181,0.000,0.081,1,0,1486885,hold margin 0.15 on global routes; sign-off pass at +0.330 and +0.062 ns; insertion 2.60 ns; fill on Metal2 to Metal5 gaps
power-r0,fcd12f1,place,,,,,,,placed estimate before leaf gates: idle 21.0% x4 50.3%
power-r1,f7982a7,cts,,,,,,,leaf gates: full 8.86 mW x4 4.94 idle 2.24 (idle 25.3% x4 55.7%)
power-r2,6f08504,cts,,,,,,,shared-unit gates: full 6.87 x4 3.20 idle 1.10 (15.9% 46.5%)
power-r3,8937f6a,cts,0.538,,,,,,free sinks boxed: full 6.60 x4 2.89 idle 0.71 (10.7% 43.9%)
layout-r6,0b05e57,finish,0.330,0.000,0.066,29,0,1490430,scripts of r5 on boxed free sinks; sign-off pass at +0.355 and +0.047 ns; insertion 3.19 ns with 18 tree levels
layout-r7,7dd9ed5+flow,finish,0.053,0.000,0.056,2,0,1492833,list memories 1.8 um from the counters behind them (NW.b1); SRAM pin stubs for the detailed route (M2.b); sign-off pass at +0.081 and +0.025 ns
signoff-r1,5348e04,signoff,0.330,0.000,0.060,19,523,537710,first whole run: drc (M2.b 4, NW.b1 519) and record fail
signoff-r2,4cc9614,signoff,0.081,0.000,0.025,2,0,536338,SIGNOFF PASS with --record; insertion 3.11 ns; IR 0.067%
signoff-r3,3cf40b7,signoff,0.081,0.000,0.025,2,0,536338,SIGNOFF PASS 30 passed with record compared; own checks pass
closure-r1,200e3d9,signoff,0.405,0.000,0.089,1,0,539138,ECO stage on extracted wires; whole run 29 passed; record failed as the figures moved
closure-r2,74e5cf2+regs,timing,0.495,0.000,0.082,,,,RECORDS prescaler; slack passed; clocks failed: 161 ps clock slew at one register (typical)
closure-r3,6ba0220,timing,0.453,0.000,0.093,,,,leaf clusters at most 100 um; slack clocks electrical pass; slew 57 ps; insertion 3.10 ns
signoff-r4,6ba0220,signoff,0.453,0.000,0.093,1,0,541589,SIGNOFF PASS 30 passed with --record; insertion 3.10 ns mean; IR 0.071%
release-1.0,0641f47,signoff,0.453,0.000,0.093,1,0,541589,clean checkout: make signoff PASS 31; --record PASS 30; --release PASS 31; DEF equal to signoff-r4
clock-c3,6946615+cts,eco,0.556,0.000,0.146,,,,test clock paths off during the tree; link multiplexer in the middle; chains in tree order; memory climbs on slow arrivals; 1539 hold cells
clock-c4,6946615+cts,eco,0.699,0.000,0.064,,,,memory climbs judged by fast-corner hold; ECO trims hold cells; 1141 hold cells
clock-c5,6946615+cts,eco,0.718,0.000,0.048,,,,input padding behind the pads; test gates on the nearest trunk net; 901 hold cells
clock-c6,6946615+cts,eco,0.783,0.000,-0.017,,,,no buf_16 forced at branch roots; 804 hold cells; a link input short after the ECO route
clock-c9,6946615+cts,finish,0.913,0.000,0.099,,,,reviewed layout; climbs up to 4 levels; tree-stage hold margin 0.05; ECO rounds; 561 hold cells; sign-off slack clocks pass; electrical failed: 6 memory pins over slew after the trim
clock-c12,6946615+cts,cts,,,,,,,link multiplexer back at the west end: link registers 0.82 ns after the core registers in shift; 681 hold cells at the tree stage against 172; stopped
clock-c13,6946615+cts,finish,0.486,0.000,0.078,,,,no buf_16 in the tree: clock tree 3.11 mW at the tree stage against 3.33; 1056 hold cells
clock-c14,6946615+cts,finish,0.702,0.000,0.089,,,,climb slew guard and driver reach: list memories could not climb; 947 hold cells
clock-c15,6946615+cts,finish,0.811,0.000,0.097,,,,free-running buf_16 down to buf_8; idle 0.707 mW typical; ECO margin 0.10; 687 hold cells
clock-c16,ea8c16a,finish,0.833,0.000,0.092,,,,ECO margin 0.08; 489 hold cells; sign-off slack electrical clocks pass at +0.589 and +0.073 ns
signoff-r5,ea8c16a,signoff,0.589,0.000,0.073,59,0,518060,SIGNOFF PASS 30 passed with --record; insertion 2.62 ns mean, 2.83 ns latest; 489 hold cells; IR 0.110%; 59 gcell edges over the reserve with free tracks
release-1.1,5fa99cd,signoff,0.589,0.000,0.073,59,0,518060,clean checkout of cbb351c: make signoff PASS 31; --record PASS 30 with the record unchanged; --release on 5fa99cd PASS 31; DEF equal to signoff-r5
eco-h,a242ad9+cones,signoff-slices,0.336,0.000,0.073,,0,,release 1.2 ECO by cone copy: 212 cells added (177 cone cells); 490 nets rerouted; idle VDD bit clear +3.62%; lane-2 setup lost 0.25 ns
eco-r1,1c2435e+eco,signoff-slices,0.335,0.000,0.073,,0,518962,logic patch by net signatures before the nearest-copy step: 45 cells added; gate SCE on the scan_en pad net (1.2 mm across lane 2); idle VDD +3.44%
eco-r2,1c2435e+eco,signoff-slices,0.602,0.000,0.073,,0,,patch inputs on the nearest scan_en copy; pad's old leaf buffer buf_8 to buf_4; idle VDD +2.86%
eco-r4,36ac8ad,signoff-slices,,,,,,519074,state gate: electrical fails (nor3 2.68 ns slew) and clocks fails (state clock 0.253 ns slew); idle VDD +1.18%
eco-r5,1639b71,signoff-slices,0.601,0.000,0.070,,0,519035,state registers at their gate behind a buffer; latest core_clk pin in shift 3.394 ns; idle VDD +1.18%
eco-r7,e8c8e7c,signoff-slices,0.596,0.000,0.073,,0,519005,state gate one buffer above the leaf; 48 cells added 1 resized 0 moved 0 removed 133 nets; latest pin shift 3.066 ns; idle VDD +1.22%
eco-r8,2b79cc1,signoff-slices,0.596,0.000,0.019,,0,518990,new cells' bracketed names escaped: parasitics fit; shift hold 0.019 ns on the scan hop into idle_count[1] (patch hold repair had skipped bracketed pins)
eco-r9,2b79cc1+margin,signoff-slices,0.596,0.000,0.019,,0,519060,patch hold margin 0.14 ns: shift hold unchanged at 0.019 ns; the repair never saw the pin (name mismatch)
eco-r10,284dca8,signoff-slices,0.596,0.000,0.073,,0,519056,patch hold repair on plain names with margin 0.12 ns: 51 cells added 1 resized 0 moved 0 removed 143 nets; parasitics power ir pass; IR 0.110%; latest core_clk pin 2.840 func 3.066 shift
release-1.2,3b19465,signoff,0.596,0.000,0.073,,0,519056,clean clone: make signoff (1.1) on 67546c4 PASS 31 with DEF equal; make signoff-eco --record on eaa90e8 PASS 30 (views 4/4 own checks 8/8 clock-stop tests board power); --release on 3b19465 PASS 31; ECO DEF equal to eco-r10
tl-r1,24437e1,gds,0.906,0.000,0.062,6,0,,two-lane first layout; global route -1.823 ns on BIST's flush to the list root gate's enable (gate moved 400 um by the tree stage); repaired
tl-r3,24437e1,gds,1.037,0.000,0.069,1,0,,root gates placed at the centre before global placement: global route -0.038 ns on the same RTL; kept
tl-r4,d3e05ac,views,1.089,0.000,0.061,,0,,two-lane gating RTL; views written from four-lane constraints failed the SDC view check; fixed in the views rule
tl-r5,152bf1a,views,1.286,0.000,0.082,2,0,369630,GEOM reset at two lanes (RTL 9dce5fd); sign-off slack +0.979/+0.088; whole sign-off on c3275d2: 29 passed, drc GFil.g global GatPoly 14.4% under 15% and record (no row)
tl-r6,f652f38+83ff4be,signoff,0.876,0.000,0.086,5,0,370475,west supply pads set off by 1 um fillers and a larger GatPoly fill tile (global GatPoly 16.3%); global route -0.574 ns before repair; whole sign-off with --record on 63a88a8's layout: SIGNOFF PASS 30
kit-decks-1.2,2b3bba4,drc,,,,,0,,release 1.2 GDS (release build of eaa90e8): kit runner with extra rules 2 h 16 min and stricter antenna deck; 0 markers in own layout; 833 Pad.fR; 582 extra-rule entries and 2240 off-grid pins in kit cells; worst antenna ratio 179.8
release-1.2-hand-off,f8c2e54,signoff,0.596,0.000,0.073,,0,519060,clean clone: make finish and eco-finish DEFs equal to the releases; make signoff-eco --release: views 4/4 own checks 8/8 clock-stop tests and board power pass; SIGNOFF PASS 31 with the planted fault caught
tl-a1,74dcd9e+boxes,gds,1.402,0.000,,3,0,,two-lane link clock gates out of the free-register boxes (each beside its registers): link x4 0.711 -> 0.668 mW slow; x4/full 43.6% typ 43.7% slow (full fell with lane 1); setup from the final stage's own report
tl-a2,6041819,gds,1.422,0.000,,1,0,,tl-a1 and the slot words with their gates in the west box: input data wire 27.8 -> 16.4 mm; placer puts the record FIFO by the strip and the distributor at the centre; link x4 0.604 mW; x4/full 42.3% typ 42.5% slow; the same DEF at 8 threads
tl-r7,45f24d4,signoff,1.029,0.000,0.048,1,0,368768,tl-a2 and list memory straps over both array halves (65/68 bars joined; was 34/68); release 1.3 layout; x4/full 42.5% typ 42.7% slow (aim 42.5% missed at slow); IR at 1.25x BIST 0.143/0.115%; whole sign-off --record on ef2604b: SIGNOFF PASS 30; same DEF at 4 threads
tl-a3,45f24d4+boxes,gds,1.827,0.000,,3,0,,tl-r7 and the receiver's counters and frame gate in the west box and the counter snapshot in the centre box: link x4 0.600 mW; x4/full 42.7% typ 42.9% slow; not taken
kit-decks-1.3,ef2604b,drc,,,,,0,,release 1.3 GDS (tl-r7): kit runner with extra rules 3570 s and stricter antenna deck 558 s; 0 markers in own layout; 833 Pad.fR 576 Pad.kR 42 Pad.d1R (37 on the west side at 80 um pad pitch) 2 M2.c1 2240 off-grid pins in kit cells; worst antenna ratio 197.9
release-1.3,ef2604b,signoff,1.029,0.000,0.048,1,0,368768,clean clone of ef2604b: make two-lane DEF equal to tl-r7 (d8f339ed); views 4/4 own checks 8/8 board power BIST power IR at 1.25x BIST kit models pass; signoff --release SIGNOFF PASS 30 (record 18/18; lock N/A in the clone); four-lane clean clone rebuilt 1.1 and 1.2 DEFs byte for byte
bist-ir-1.2,ef2604b,ir,,,,,,,release 1.2 layout (clean rebuild d882dab7): BIST list pass 2.13x full load's core power slow; own IR script at 1.25x BIST 1.23% VDD 1.75% VSS (over 1.6% on VSS) at the list memories (34/68 bars joined); layout not changed
m14-grid,4e1e796,grid,,,,,,,strap patch on release 1.2's final database before any other step: 128 list straps widened 0.27 um and 192 Via4 arrays (192 bars joined; 88 central bars left); own IR at 1.25x BIST (SRAMs analysed) 1.232/1.748% -> 0.196/0.174%
m14-frozen1,b745c64,frozen,,,,,,,first [frozen] run with Metal4 among the frozen layers failed on the Via4 arrays' Metal4 enclosures (VDD strap_via4_38820_460_1_81 new at 922.085 1326.65); Metal4 left out of the layers and held by the own mask check
m14-r1,b745c64,signoff,0.596,0.000,0.073,,0,519056,working copy: release 1.4 whole sign-off before macro_mw: 31 passed and record failed for want of a row; DEF 567481e2 equal to release 1.2's but for SPECIALNETS and VIAS; netlist byte-identical
sram-basis,b745c64,power,,,,,,,SRAM power at full load slow 0.678 mW analysed vs 6.600 mW counted (12.002 reads per record); cause: gated clock toggle rate times product of MEN and REN duty; macro_mw 0.653 (2P) and 0.001 (1P); sign-off IR 0.110/0.059% -> 0.143/0.080%
release-1.4,c246d91,signoff,0.596,0.000,0.073,,0,519056,clean clone of b745c64: make signoff-metal-eco --record rebuilt 1.1 and 1.2 DEFs byte for byte and 1.4 (567481e2); masks pass (Metal5 and Via4 only); views 4/4 own checks 8/8 board power pass; IR 1.25x BIST 0.222/0.194% counted; SIGNOFF PASS 31; record committed there (c246d91); signoff --release there SIGNOFF PASS 32 (record 18/18); stream IR pass; clean clone of 2b7bbfc rebuilt the 1.3 DEF (d8f339ed)
kit-decks-1.4,c246d91,drc,,,,,0,,release 1.4 GDS (3a40ec08; DEF 567481e2): kit runner with extra rules 8547 s and stricter antenna deck 979 s; 0 markers in own layout; 833 Pad.fR 576 Pad.kR 4 Pad.d1R 2 M2.c1 2240 off-grid pins in kit cells, as release 1.2; lowered-limit run 15212 shapes as release 1.2, worst 179.8
bist-ir-1.3-counted,3fc5ada,ir,,,,,,,clean rebuild of release 1.3 (d8f339ed) with IR_BASIS=counted: SRAMs 7.81 mW at full load typ (3.07 analysed); BIST list pass 18.80 mW typ 1.28x full; own IR full 0.108/0.102% and 1.25x BIST 0.158/0.128%
g160-trial,2b90bff without memory_climb_skip,cts,-0.138,-4.3,0.068,,,519526,160 MHz grade trial: release 1.2 RTL at 6.25 ns (16512 cells) on release 1.4's floorplan and grid; placement: counter read -0.150 (171 ends) list read -0.040 (27) output link -0.217 (ideal clock); tree: list read -0.138 (81 ends) since the list port gates could not climb (net above 530 um off)
g160-r1,2b90bff,final,0.193,0.000,0.063,,0,519470,climb passes over full or far nets (list gates 4 up); sign-off setup +0.075 (counter loop) hold +0.084; 29 passed; coverage and mutants failed on the clock-stop bench's sparse run at 6.25 ns (50 ns phase repeat); x4 44.1% slow
g160-r2,0d49081,final,0.183,0.000,0.062,,0,520076,climb takes back a move that leaves negative slow setup at the port or its gate's enable (list unit gate 3 up); sign-off slack FAIL -0.005 on the counter loop (nominal +0.183): weak gates into 70-77 fF lose 0.23 ns to the slow corner's 1.12 x C
g160-r3,0d49081 with eco_setup_margin 0.35 (not committed),final,0.183,0.000,0.063,,0,520072,setup repair at 0.35 ns on nominal extracted wires in the ECO stage: one cell resized (the repair judged area dearer than slack on nominal wires); not taken
g160-r4,83f4381,final,0.113,0.000,0.066,,0,520430,corners timed at 1.12 and 0.88 x extracted C from routing on; ECO setup repair to 0.10 ns sized five cells up; sign-off slack/clocks/electrical pass: setup +0.172 hold +0.076; flow figures in the scaled view; final DEF 4cdec616
release-1.5,af4647c,signoff,0.172,0.000,0.076,,0,520430,clean clone of 7d94c4e: make signoff-160 --record rebuilt the grade (4cdec616) and release 1.4 (567481e2; 1.1 eb95d4d2 and 1.2 d882dab7 on the way); views 4/4 own checks 8/8 kit models 3/3 board power and IR pass; SIGNOFF PASS 31 with the record (af4647c); --release there SIGNOFF PASS 32 (record 18/18); sign-off IR 0.103/0.075%; clean clone of 0b58e6f rebuilt the 1.3 DEF (d8f339ed)
kit-decks-1.5,af4647c,drc,,,,,0,,grade GDS of g160-r4 (131e6eae; DEF 4cdec616): kit runner with extra rules 5823 s and stricter antenna deck 697 s; 0 markers in own layout; 833 Pad.fR 576 Pad.kR 4 Pad.d1R 2 M2.c1 2240 off-grid pins in kit cells, as release 1.4; lowered-limit run 13181 shapes, worst 199.4 of 200 (hold7670 input, output link data 4)
pr160-r1,working copy before 45297cb,final,0.192,0.000,0.074,,0,,power variant: core_clk gates on the earliest trunk nets with delay behind them (P1) and the output link's units in the east box (P2); x4 41.7/42.1% idle 9.3/9.6% (typical/slow); insertion 2.952 func 3.131 shift
pr160-r2,45297cb,final,0.195,0.000,0.062,,0,,P1 to P4 with a common shift; sign-off slack +0.202/+0.075; x4 41.6/41.9% idle 9.0/9.3%; board idle bit set 0.675 mW; reviewed (H1 to H4)
pr160-r3,working copy before e89d78b,final,0.149,0.000,0.070,,0,,review fixes H1 (restore to a tolerance with a stop on a miss) and H2 (reach to the tap's driver; trunk slew); x4 42.1/42.4% idle 9.7/9.9%
pr160-r4,working copy before e89d78b,final,0.199,0.000,0.074,,0,,P8: free branches and trunk registers keep the early clock; tolerance 50 ps; x4 41.5/41.8% idle 8.6/8.9%
pr160-r5,e89d78b,final,0.199,0.000,0.074,,0,,antenna repair on the detailed routes to 12% (11 bridges); antenna margin 175.3 of 200; sign-off clocks failed: lnk_in_clk port skew 0.631 ns (link receiver captures on an early branch)
pr160-r6,working copy before 89b4e04,final,0.098,0.000,0.095,,0,,the link receiver's port registers keep their delay: clocks pass; sign-off setup +0.078 under the 0.10 aim; x4 41.4/41.7% idle 8.6/8.9%
pr160-r7,89b4e04,final,0.187,0.000,0.099,,0,517944,ECO setup repair to 0.15 ns: sign-off setup +0.193 hold +0.096 clocks pass; x4 41.4/41.7% idle 8.6/8.9%; board idle bit set 0.643 mW; final DEF 081b4101
release-1.6,266cecf,signoff,0.193,0.000,0.096,,0,517944,clean clone of d9b9e97: make signoff-160-power --record rebuilt 1.1 eb95d4d2 1.2 d882dab7 1.4 567481e2 1.5 4cdec616 byte for byte and the variant (081b4101 as pr160-r7); views 4/4 own checks 8/8 kit models 3/3 board power IR antenna margin 175.9 of 200 pass; SIGNOFF PASS 31 with the record (266cecf); --release there SIGNOFF PASS 32 (record 18/18); sign-off IR 0.117/0.074%; clean clone of d9b9e97 rebuilt the 1.3 DEF (d8f339ed)
kit-decks-1.6,266cecf,drc,,,,,0,,release 1.6 GDS (31f9e469; DEF 081b4101): kit runner with extra rules 5157 s and stricter antenna deck 643 s; 0 markers in own layout; 833 Pad.fR 576 Pad.kR 4 Pad.d1R 2 M2.c1 2240 off-grid pins in kit cells, as releases 1.4 and 1.5; lowered-limit antenna margin worst 175.9 of 200 (nor2_1 input, net2864)
tl17-r1,working copy before 264cecd,final,1.042,0.000,0.090,,0,,derivative power variant: P1 P3 P4 P8 with corner-scaled repairs and hold margin 0.10 and antenna repair to 12%; core trunk 0.131->0.107 mW and link trunk 0.141->0.071 mW (slow); x4 41.9/42.0% idle 8.2/8.4%; the chain stays for four gates north-east of the centre
tl17-r2,264cecd,final,1.110,0.000,0.083,,0,,P9 (seldom open gates in the root column) and the port climb over full nets: 14 of 15 core trunk loads moved and 12 buffers removed; x4 41.1/41.3% idle 8.0/8.1%; sign-off slack clocks electrical frozen pass (setup +1.152 hold +0.097); antenna margin 175.2 of 200; board idle bit set 0.558 mW; the reviewed layout (K1 to K4)
tl17-r3,working copy after 9646b7b,final,1.065,0.000,0.098,,0,,review fixes with the link test multiplexer in the west box (P5): link trunk 3.17->3.65 mm and 0.079->0.099 mW; x4 41.0/41.2% idle 8.3/8.4%; not taken
tl17-r4,b107fb9,final,1.146,0.000,0.108,,0,366962,trunk buffers sized to 0.14 ns and the port climb up to six levels (K3 K4): x4 41.1/41.2% idle 8.0/8.2%; list ports +0.031/+0.021 ns before repair; antenna margin 175.9 of 200; whole sign-off in the working copy 29 passed with power and IR waiting for macro_mw (setup +1.144 hold +0.111); final DEF 806ed6ed; release layout
release-1.7,ebb69f9,signoff,1.144,0.000,0.111,,0,366962,clean clone of d554540: make signoff-two-lane-power --record rebuilt 1.3 byte for byte (d8f339ed) and built the variant (806ed6ed as tl17-r4); views 4/4 own checks 8/8 kit models 3/3 board power (idle bit set 0.560 mW) IR antenna margin 175.9 of 200 pass; release 1.3 power board power and IR again on the counted basis; SIGNOFF PASS 31 with the record (ebb69f9); --release there SIGNOFF PASS 32 (record 18/18); sign-off IR 0.078/0.060% (release 1.3 on the same basis 0.075/0.060%); clean clone of 264cecd rebuilt 1.1 1.2 1.3 1.4 1.5 1.6 DEFs byte for byte
kit-decks-1.7,ebb69f9,drc,,,,,0,,GDS of tl17-r4 (DEF 806ed6ed): kit runner with extra rules 3051 s and stricter antenna deck 485 s; 0 markers in own layout; 833 Pad.fR 576 Pad.kR 42 Pad.d1R 2 M2.c1 2240 off-grid pins in kit cells as release 1.3; lowered-limit antenna margin worst 175.9 of 200 (nand2_1 input on u_core.u_mbist.bist_port_b)
z18-r1,working copy after 4277596,final,0.661,0.000,0.065,,0,,four-lane from the first mended RTL with the grade's base settings and the list straps from the grid stage; sign-off partial 22 passed (setup +0.717 hold +0.087); bench groups waited for the benches' copies
z18-r3,working copy after 11c17ce,final,0.418,0.000,0.078,,0,,four-lane on the second reset order; x4 42.8/43.2% idle 12.2/12.4%; board idle bit set 0.848 mW; lowered-limit antenna run 195.8 of 200 (6 gates above 180)
zp-t1,working copy after 11c17ce,route,,,,,1,,four-lane with the grade's power variant settings: one detailed-route violation left in every iteration and the extraction refused the shorted nets; not pursued
z18-r4,2e08db7,final,0.418,0.000,0.078,,0,1479335,z18-r3 with antenna repair to 12% under the limits: lowered-limit antenna run 175.8 of 200; release layout
g18-r1,working copy after 4277596,final,0.832,0.000,0.069,,0,,grade power variant timed at 7.142 ns: the Makefile took the grade's single functional SDC for the four-lane one; the grade's own file is now written
g18-r4,working copy after 11c17ce,final,0.090,0.000,0.068,,0,1478063,grade power variant on the second reset order: x4 41.5/41.8% idle 9.2/9.4%; board idle bit set 0.675 mW; antenna margin 175.9 of 200; sign-off setup +0.095 hold +0.077 (record check aside); release layout
tl18-r4,working copy after 11c17ce,cts,,,,,,,derivative power variant: the clock stage stopped on a link trunk leaf buffer at 0.157 ns with sg13g2_buf_16 against the 0.14 ns aim
tl18-r5,481054b,final,1.144,0.000,0.100,,0,943552,tl18-r4 with the buffer kept at sg13g2_buf_16 and reported: x4 42.5/42.7% idle 9.4/9.6%; board idle bit set 0.643 mW; antenna margin 175.3 of 200; sign-off setup +1.147 hold +0.104 (record check aside); release layout
release-1.8,6abe4f9,signoff,0.530,0.000,0.098,,0,1479335,clean clone of ec0c24d: make signoff --record built the three layouts byte for byte as z18-r4 g18-r4 tl18-r5 (DEF d1d7d374 fbcb87f7 13f6c7f2); views 4/4 own checks 8/8 kit models 3/3 board power IR antenna margins (175.8 175.9 175.3 of 200) pass; two-lane-timing failed on a stale constraint path and passed in the same clone with c55fe4b; SIGNOFF PASS zuera 30 (setup +0.530 hold +0.098) zuera_160_power 31 (+0.095/+0.077) zuera_two_lane_power 31 (+1.147/+0.104); --release on 6abe4f9: zuera 31 zuera_160_power 32 zuera_two_lane_power 32 (record 18/18 each)
kit-decks-1.8,6abe4f9,drc,,,,,0,,four-lane GDS of z18-r4 (DEF d1d7d374): kit runner with extra rules 6189 s and stricter antenna deck 847 s; 0 markers in own layout; 3655 in kit cells as release 1.4; grade and derivative GDS not run
z18-again,1803894,final,0.530,0.000,0.098,,0,1479335,four-lane level rebuilt at release 1.8's commit: final DEF d1d7d374 as release 1.8; wide-line space check 2 markers of TM2.bR at (1012.56 359.50) and (1012.56 2399.90) 3.00 um over 1299.76 um
release-1.9,7be9b6f,signoff,0.530,0.000,0.098,,0,1479355,clean clone of 7be9b6f (core rings 5 um apart): make signoff built DEF 8eec9fc6 5fa3bab8 58c03e0c; views 4/4 own checks 8/8 kit models 3/3 board power IR antenna margins (175.8 175.9 175.3 of 200) pass; SIGNOFF PASS zuera 31 (+0.530/+0.098) zuera_160_power 32 (+0.095/+0.074) zuera_two_lane_power 32 (+1.147/+0.104); check-wide-space at 2503ecb on the same GDS 0 markers at each level
