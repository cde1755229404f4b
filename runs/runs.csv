run,level,entries,stage,cells,area_um2,utilization,wns_ns,tns_ns,hold_ns,overflow,drc,note
1,helenium_port,128,detailed placement,19696,3102,0.61,-0.237,-1.019,,0.099,,first placement; scan_in to scan_out feedthrough at 600+600 ps
2,helenium_port,128,detailed placement,21033,3119,0.61,-0.099,-1.379,,0.100,,scan outputs tied low; cfg_timeout compare worst
3,helenium,128,detailed placement,87595,36326,0.75,-0.181,-180.277,,0.098,,first top placement; every port buffered
4,helenium,128,detailed placement,,,,-0.217,-114.567,,0.098,,buffers on partition-only ports removed; see top-port-buffers.rst
5,helenium,128,detailed placement,89132,36472,0.75,-0.239,-18.984,,0.099,,placer repair on; rebuffer chains
6,helenium,128,detailed placement,76188,34921,0.72,-0.601,-342.982,,0.100,,placer repair off and no repair after; see placement-repair.rst
7,helenium,128,detailed placement,88042,36391,0.75,-0.565,-72.587,,0.100,,placer repair on; 40-buffer chains on data-buffer selects
8,helenium_port,128,detailed placement,20823,3117,0.61,-0.004,-0.004,0.032,0.100,,repair after placement
8,helenium,128,detailed placement,80877,36437,0.75,0.000,0.000,-0.004,0.099,,repair after placement; see placement-repair.rst
9,helenium,64,detailed placement,,,,,,,,,detailed placement failed: rows under 30 um dropped beside a narrow strip
10,helenium_port,64,detailed placement,19292,2928,0.61,0.000,0.000,,0.099,,sizing trial; see entries-sizing.rst
10,helenium,64,detailed placement,51152,31035,0.71,0.000,0.000,,0.100,,sizing trial; strip sized by its band of logic
11,helenium_port,96,detailed placement,20285,3034,0.60,0.045,0.000,0.035,0.099,,ENTRIES from the RTL; see placed-timing.rst
11,helenium,96,detailed placement,66273,34144,0.71,0.051,0.000,0.012,0.099,,ENTRIES from the RTL; see placed-timing.rst
12,helenium_port,64,detailed placement,19244,2925,0.61,0.043,0.000,-0.009,,,"commit a9c6c48: four allocation slots, reset-gated readies"
12,helenium,64,detailed placement,,31296,0.72,0.052,0.000,0.012,,,commit a9c6c48; top on the placed partition's abstract
12,helenium_port,64,placement,,,,0.000,0.000,-0.009,,,scan chains stitched after global placement; two corners; see scan-chains.rst
12,helenium_port,64,clock tree,,,,0.019,0.000,0.009,,,regional gate at the clock pin; latency 179 ps skew 5 ps
12,helenium_port,64,global route,,,,0.001,0.000,0.015,2,,overflow 2 tracks against the adjusted capacity; all free
12,helenium_port,64,final,23129,3318,0.69,0.002,0.000,0.014,0,0,routed clean; sign-off fails only removal in shift and mutants; see partition-routed.rst
13,helenium,64,clock tree,,,,0.002,0.000,0.013,,,trunk to the partition taps; block skew 126 ps before the top's tree was delayed and 38 ps after; see clock-trunk.rst
13,helenium,64,global route,,,,failed,,,947,,band at 58%; repair after global routing overflowed; see top-routed.rst
14,helenium,64,global route,,,,0.043,0.000,0.015,377,,band at 50%; M6 and M7 adjusted by 10%; timing repair only; all overflowing edges had free tracks
14,helenium,64,final,57838,31731,0.70,0.059,0.000,0.012,0,0,routed clean; clock report passes; see top-routed.rst
15,helenium_port,64,sign-off,23129,3318,0.69,0.004,0.000,0.004,0,0,SIGNOFF OPEN: 25 passed and mutants open at 83.3%; figures recorded in runs/signoff.csv
16,helenium,64,final,59220,31881,0.67,0.058,0.000,0.014,72,0,link ports keep their buffers in a column east of the partitions; see top-routed.rst
17,helenium,64,sign-off,59220,31881,0.67,0.070,0.000,0.013,72,0,SIGNOFF FAIL: 23 passed; gatesim structure crossings ir constrained fail and levels open; see top-signoff.rst
18,helenium_port,64,sign-off,23129,3288,0.69,0.004,0.000,0.004,0,0,SIGNOFF PASS: 26 passed; rebuilt from clean; see top-signoff-2.rst
19,helenium,64,sign-off,59220,31881,0.67,0.070,0.000,0.013,72,0,power and ir only: M8 and M9 straps 6 um apart; drop 1.48%; see top-signoff-2.rst
20,helenium,64,global route,68896,,0.58,0.060,0.000,0.014,102,,floorplan 2.56 to 1 with the band at 60% (cells with taps); seven trials in top-aspect.rst
21,helenium,64,sign-off,59221,31958,0.59,0.089,0.000,0.013,,0,SIGNOFF FAIL: 27 passed; sdc (shift link budgets) levels and record; see top-signoff-2.rst
22,helenium_port,64,sign-off,23129,3288,0.69,0.004,0.000,0.004,0,0,SIGNOFF PASS: 26 passed; clean make signoff of ce5e509
23,helenium,64,sign-off,59221,31958,0.59,0.089,0.000,0.013,,0,SIGNOFF PASS: 29 passed; same layout with the shift constraints of 7fe2d81; see top-signoff-2.rst
24,helenium,64,global route,,32129,0.68,0.019,0.000,0.013,131,,full-height floorplan trial 1: buffer row below the stack; die 131.33 x 374.49 (2.85); trials in the run record of the top floorplan
25,helenium,64,global route,,32217,0.69,-0.075,-2.792,0.015,32,,trial 2: placement density 0.56; entry lookups to scoreboard 3 miss
26,helenium,64,global route,,32182,0.68,0.006,0.000,0.015,39,,trial 3: density 0.60 and channels of 11.88 um; scoreboard logic in the channel
27,helenium,64,global route,,32327,0.68,-0.032,-0.043,-0.006,835,,trial 4: scoreboards facing the partitions; M6 overflow
28,helenium,64,global route,,32343,0.68,-0.055,-0.306,0.015,38,,trial 5: scoreboards in the west column
29,helenium,64,global route,,32063,0.66,0.014,0.000,0.015,390,,trial 6: strip from the ratio 2.75; die 135.86 x 374.76 (2.76)
30,helenium,64,detailed route,,32306,0.66,-0.009,-0.024,0.008,114,343,trial 7: density 0.56; configuration fan-out to u_port3 misses; M4 faults at a mirrored buffer macro
31,helenium,64,detailed route,,32220,0.66,0.000,0.000,0.010,194,1037,trial 8: buffer macros below the stack only
32,helenium,64,detailed route,,32270,0.66,-0.007,-0.007,0.006,236,134,trial 9: register-file pins between M5 tracks
33,helenium,64,final,59753,32174,0.66,0.020,0.000,0.006,137,0,trial 10: trial 7 with register-file pins between M5 tracks; routed clean; electrical fails on scan_mode slew
34,helenium,64,final,60990,32144,0.66,0.038,0.000,0.010,134,0,trial 11 (chosen): trial 10 with scan_mode buffered by a trunk; routed clean
35,helenium,64,sign-off,60990,32144,0.66,0.041,0.000,0.010,,,slack and electrical only: SIGNOFF PARTIAL with both passed; trial 11 of the full-height floorplan
36,helenium,64,sign-off,,,,,,,,,ir only: FAIL 2.245% VDD and 2.209% VSS against the 2% share; register files in the die's corners; layout of a350847
37,helenium,64,sign-off,,,,,,,,,ir only: PASS 1.628% VDD and 1.706% VSS; 2 um M8 and M9 straps and M5 straps of their own over the register files; layout of c1eec90
38,helenium_port,64,sign-off,23383,3312,0.70,0.016,0.000,0.003,0,0,SIGNOFF PASS: 27 passed; clean make signoff of c1eec90; mutants 29 of 30 (26 survives)
39,helenium,64,sign-off,60195,31865,0.66,0.085,0.000,0.009,,0,SIGNOFF PASS: 29 passed; clean make signoff of c1eec90; die 135.86 x 374.76 (2.76); IR 1.63% VDD and 1.71% VSS
40,helenium_port,64,sign-off,,,,,,,,0,drc only with --seed 1: PASS on 36 windows; 54 of 64 checked with the clean run's draw
41,helenium_port,64,sign-off,,,,,,,,0,drc only with --seed 2: PASS on 36 windows; 59 of 64
42,helenium_port,64,sign-off,,,,,,,,0,drc only with --seed 3: PASS on 36 windows; 61 of 64
43,helenium_port,64,sign-off,,,,,,,,0,drc only with --seed 4: PASS on 36 windows; all 64 checked
44,helenium,64,sign-off,,,,,,,,0,drc only with --seed 1: PASS on 107 windows; 155 of 532 checked with the clean run's draw
45,helenium,64,sign-off,,,,,,,,0,drc only with --seed 2: PASS on 107 windows; 185 of 532
46,helenium_port,64,sign-off,23383,3312,0.70,0.016,0.000,0.003,0,0,SIGNOFF PASS with --release: 28 passed; clean make signoff of d7cb105 (release 1.0); layout identical to run 38; every own check passed
47,helenium,64,sign-off,60195,31865,0.66,0.085,0.000,0.009,,0,SIGNOFF PASS with --release: 30 passed; clean make signoff of d7cb105 (release 1.0); layout identical to run 39; flat timing PASS (hold +5.0 ps worst)
48,helenium_port,64,sign-off,23383,3312,0.70,0.016,0.000,0.003,0,0,SIGNOFF PASS with --release: 28 passed; clean make signoff of 103de61 (M8 fix); partition layout identical to run 46; mutants 30 of 30
49,helenium,64,sign-off,60781,31939,0.66,0.060,0.000,0.006,,3,SIGNOFF FAIL with --release: routing (3 M4 markers at u_databuf.u_ram3 wdata_in[45]) and record (setup 59.6 ps against 85.3 recorded; wire length 761.7 mm against 708.6); own checks stopped
50,helenium_port,64,sign-off,23383,3312,0.70,0.016,0.000,0.003,0,0,SIGNOFF PASS: 27 passed and recorded; clean make signoff of b49e09b (M8 fix and routing repair); partition layout identical to run 46; mutants 30 of 30
51,helenium,64,sign-off,60781,31939,0.66,0.060,0.000,0.006,,0,SIGNOFF PASS: 29 passed and recorded; clean make signoff of b49e09b; routing repair rerouted net97904 in one round; IR 1.63% VDD and 1.71% VSS
52,helenium,64,sign-off,,,,,,,,0,drc only with --seed 1 on the layout of b49e09b: PASS on 106 windows; 154 of 532 with run 51's draw
53,helenium,64,sign-off,,,,,,,,0,drc only with --seed 2 on the layout of b49e09b: PASS on 107 windows; 185 of 532
54,helenium,64,bench,,,,,,,,,bench of ECO 1's testbench on the frozen RTL of b49e09b: FAIL; run reset_link 54 errors (M9: commands behind a link reset on entry 63 with resets of 16 to 56 link cycles); the other eleven runs pass
55,helenium_eco1,64,ECO,60785,31939,0.66,,,,,0,ECO 1 on run 51's routed database: 4 AND2x2 in fill sites beside the command valid registers; 12 nets routed again; router 6 markers then 0; routing repair had nothing to repair
56,helenium_eco1,64,sign-off,60785,31939,0.66,0.060,0.000,0.006,,0,SIGNOFF PASS: 30 passed and recorded; working build of 61af0b4; frozen keeps pass (4 added; 0 moved; 0 removed; 22 nets rerouted); equivalence with the resynthesized patched RTL; mutants 28 of 30
57,helenium_port,64,sign-off,23383,3312,0.70,0.016,0.000,0.003,0,0,SIGNOFF PASS with --release: 28 passed; release run of acfab71 (release 1.1); layout identical to run 50; mutants 30 of 30
58,helenium_eco1,64,sign-off,60785,31939,0.66,0.060,0.000,0.006,,0,SIGNOFF PASS with --release: 31 passed; release run of acfab71 (release 1.1); frozen top rebuilt with run 51's DEF checksum; every own check passed
59,helenium_eco1,64,sign-off,,,,,,,,0,drc only with --seed 1 on the layout of release 1.1: PASS on 106 windows; 154 of 532 with run 58's draw
60,helenium_eco1,64,sign-off,,,,,,,,0,drc only with --seed 2 on the layout of release 1.1: PASS on 107 windows; 185 of 532
61,helenium_eco1,64,sign-off,,,,,,,,0,drc only with --seed 3 on the layout of release 1.1: PASS on 106 windows; 207 of 532
62,helenium_eco1,64,sign-off,,,,,,,,0,drc only with --seed 4 on the layout of release 1.1: PASS on 105 windows; 225 of 532
63,helenium_eco1,64,sign-off,,,,,,,,0,drc only with --seed 5 on the layout of release 1.1: PASS on 105 windows; 239 of 532
64,helenium_eco1,64,sign-off,,,,,,,,0,drc only with --seed 6 on the layout of release 1.1: PASS on 106 windows; 247 of 532
65,helenium,64,global route,60000,,,0.0316,,0.0071,158,,release 1.1's top (b49e09b) rebuilt as the floorplan trials' reference; 170 tracks before the repair; global route wire 919.5 mm; placed cells from the placed DEF with taps
66,helenium,64,global route,62086,,,0.0487,,0.0130,157,,band trial 1: data buffer band between u_port1 and u_port2; u_port2 and u_port3 mirrored; port buffers held at their pins; 198 before the repair; wire 946.3 mm
67,helenium,64,global route,61927,,,0.0181,,0.0146,231,,band trial 2: trial 1 with the outer partitions' data buses held to M6 and M7; the band's M6 overflowed; wire 963.4 mm
68,helenium,64,global route,62265,,,-0.0131,,0.0149,453,,band trial 3: band macros two in the strip and two under the stack; channel beside u_port1 overflowed; wire 970.4 mm
69,helenium,64,global route,62668,,,0.0625,,0.0101,241,,band trial 4: trial 1 with the west channel kept free of cells beside the outer buses; overflow moved into the band; wire 932.3 mm
70,helenium,64,global route,63096,,,0.0207,,0.0091,171,,band trial 5: trials 3 and 4 together; all overflow in the band; wire 920.8 mm
71,helenium,64,global route,63904,,,0.0375,,-0.0171,100,,band trial 6: trial 5 at placement density 0.50; wire 955.5 mm; hold miss on the scan path u_clocking.divided to u_tick.count[3]
72,helenium,64,routed,,,,0.0594,,-0.0151,,0,band trial 6 routed: wire 805.2 mm against 761.7; routing repair clean; flow's final report
73,helenium,64,global route,63246,,,,,,1631,,band trial 7: trial 5 with mirrored link pins in descending bit order and the counter budget in synthesis; global routing failed
74,helenium,64,global route,63911,,,0.0040,,0.0145,285,,band trial 7b: trial 7 without the synthesis budget; wire 924.6 mm
75,helenium,64,routed,,,,0.0192,,0.0113,,0,band trial 7b routed: wire 775.5 mm against 761.7; routing repair clean; flow's final report
76,helenium,64,global route,61314,,,-0.0126,,0.0150,492,,release 1.1 floorplan with only the port buffers held at their pins: placed HPWL 611.7 mm (625.9) but the scoreboard column beside u_port2 overflowed; wire 935.9 mm
77,helenium_port,64,sign-off,23383,3312,0.70,0.016,0.000,0.003,0,0,SIGNOFF PASS: 28 passed; make signoff of a clean checkout of a1bd281 (abstract with SYMMETRY X); final DEF equal to release 1.1's by checksum
78,helenium_eco1,64,sign-off,60785,31939,0.66,0.060,0.000,0.006,,0,SIGNOFF PASS: 31 passed; same run; frozen top and ECO level equal to release 1.1's by checksum; own checks passed but the top's floorplan check (12.16 um channel; pending); 52 min in all
79,helenium_eco1,64,hand-off,,,,0.060,,0.005,,,make flat-timing and make handoff of dabba8f on run 77 and 78's outputs: flat timing PASS at SS TT FF (TT setup +214.9 ps; hold +15.4 ps); 30 views with the top's model at TT
80,helenium_eco1,64,sign-off,,,,,,,,0,drc only with --seed 7 on release 1.1's layout rebuilt by run 78: PASS on 107 windows; 266 of 532
81,helenium_eco1,64,sign-off,,,,,,,,0,drc only with --seed 8 on release 1.1's layout rebuilt by run 78: PASS on 107 windows; 276 of 532
82,helenium_eco1,64,sign-off,,,,,,,,0,drc only with --seed 9 on release 1.1's layout rebuilt by run 78: PASS on 106 windows; 289 of 532
83,helenium_eco1,64,sign-off,,,,,,,,0,drc only with --seed 10 on release 1.1's layout rebuilt by run 78: PASS on 107 windows; 299 of 532
84,helenium_eco1,64,sign-off,,,,,,,,0,drc only with --seed 11 on release 1.1's layout rebuilt by run 78: PASS on 106 windows; 312 of 532
85,helenium_eco1,64,sign-off,,,,,,,,0,drc only with --seed 12 on release 1.1's layout rebuilt by run 78: PASS on 106 windows; 322 of 532
86,helenium_eco1,64,sign-off,,,,,,,,0,drc only with --seeds 1 to 6 again on run 78's layout: the same draws as runs 59 to 64 (247 of 532 with run 78's own draw); all PASS
87,helenium_eco1,64,sign-off,,,,,,,,0,drc only with --seed 13 on release 1.1's layout rebuilt by run 78: PASS on 107 windows; 327 of 532
88,helenium_eco1,64,sign-off,,,,,,,,0,drc only with --seed 14 on release 1.1's layout rebuilt by run 78: PASS on 106 windows; 332 of 532
89,helenium_eco1,64,sign-off,,,,,,,,0,drc only with --seed 15 on release 1.1's layout rebuilt by run 78: PASS on 106 windows; 338 of 532
90,helenium_eco1,64,sign-off,,,,,,,,0,drc only with --seed 16 on release 1.1's layout rebuilt by run 78: PASS on 105 windows; 344 of 532
91,helenium,64,global route,,,,0.0955,0,-0.0131,55,,release 1.1's floorplan on the rows and M4 tracks: partitions 82.08 um apart and the data buffer's row at 4.32 um; no spares; hold -13.1 ps at FF from the configuration divider to u_entries.in_use[6]/SI and the repair's hold buffers taken back (RSZ-9487)
92,helenium,64,global route,62055,,,0.0713,0,0.0144,150,,run 91 with a buffer of its own between the divider and the next scan input; 864.5 mm of global route wire
93,helenium,64,routed,,,,0.0835,0,0.0131,41,0,run 92 with spares (532 and 111 tie cells); global route +70.0 / +15.0 ps and 866.1 mm; routed 711.8 mm; ECO 1 on four spare AND2 cells
94,helenium,64,sign-off,,,,0.0869,,-0.0018,,,sign-off of run 93 (partition SIGNOFF PASS 27 with --record): the top failed parasitics on the divider buffer's escaped net name and hold in shift at FF on p2_rx_data[1]; stopped before the ECO level
95,helenium,64,sign-off,,,,0.0738,,0.0043,,3,run 92 routed without spares: 3 router markers left at pins of u_databuf.u_ram3; sign-off slack only (setup at SS; hold in shift at FF)
96,helenium,64,global route,,,,0.0030,,,,,release 1.1's floorplan from ff8fbdd (the three final DEFs rebuilt with release 1.1's checksums) with spares: the repair's sizing step taken back by its full timing (RSZ-9930: WNS -127.0 ps and area +14.2%)
97,helenium,64,global route,,,,0.0046,,,,,run 96 with the 618 spare and tie cells removed before the repair: the same step taken back (WNS -176.5 ps and area +13.4%)
98,helenium,64,placement,,,,,,,,,origin check on release 1.1's placed and final DEFs against the origins that its floorplan script set: 16 of 18 hard blocks moved by 0.006 to 0.042 um
99,helenium,64,routed,,,,0.0508,0,0.0134,510,209,run 93 with nine delay stages ahead of the top's tree: 209 router markers before the routing repair; not used
100,helenium,64,routed,,,,0.0848,0,0.0129,41,0,run 93 with the shift hold session after global routing (58 buffers) and the routing repair freeing the pins' neighbours (8 markers cleared in two rounds); 712.3 mm routed
101,helenium_port,64,sign-off,23383,3312,0.70,0.016,0.000,0.003,0,0,SIGNOFF PASS: 27 passed; whole run with --record on a clean build of 4a1e3a3 (final DEF 1bf00051 as in releases 1.0 and 1.1); 9 min
102,helenium,64,sign-off,62459,32063,0.66,0.0897,0.000,0.009,,0,SIGNOFF PASS: 29 passed; whole run with --record on the same build; top final DEF e1161127; routed wire 712.3 mm; 643 spare and tie cells; 22 min
103,helenium_eco1,64,sign-off,62459,32063,0.66,0.0893,0.000,0.009,,0,SIGNOFF PASS: 30 passed; whole run with --record on the same build; ECO final DEF db990677; frozen with base_layers: no change; cells added and moved 0; 52 nets routed again
104,helenium_eco1,64,sign-off,,,,,,,,0,drc only with --seed 17 on run 103's layout: PASS on 104 windows; 156 of 532 with run 103's own draw
105,helenium_eco1,64,sign-off,,,,,,,,0,drc only with --seed 18 on run 103's layout: PASS on 106 windows; 191 of 532
106,helenium_eco1,64,sign-off,,,,,,,,0,drc only with --seed 19 on run 103's layout: PASS on 105 windows; 209 of 532
107,helenium_eco1,64,sign-off,,,,,,,,0,drc only with --seed 20 on run 103's layout: PASS on 103 windows; 225 of 532
108,helenium_port,64,sign-off,23383,3312,0.70,0.016,0.000,0.003,0,0,SIGNOFF PASS with --release: 28 passed; release run: make signoff of a clean checkout of be65c8c (release 1.2); final DEF 1bf00051 as in runs 57 and 101
109,helenium,64,sign-off,62459,32063,0.66,0.0897,0.000,0.009,,0,SIGNOFF PASS with --release: 30 passed; same run; top final DEF e1161127 against its checksum; figures equal to run 102's
110,helenium_eco1,64,sign-off,62459,32063,0.66,0.0893,0.000,0.009,,0,SIGNOFF PASS with --release: 31 passed; same run; ECO final DEF db990677; frozen with base_layers: no change; cells added and moved 0
111,helenium_eco1,64,sign-off,,,,,,,,0,drc only with --seed 21 on run 103's layout (the same DEF as run 110's): PASS on 106 windows; 235 of 532
112,helenium_eco1,64,sign-off,,,,,,,,0,drc only with --seed 22 on run 103's layout: PASS on 106 windows; 255 of 532
113,helenium_eco1,64,sign-off,,,,,,,,0,drc only with --seed 23 on run 103's layout: PASS on 105 windows; 270 of 532
114,helenium_eco1,64,sign-off,,,,,,,,0,drc only with --seed 24 on run 103's layout: PASS on 107 windows; 274 of 532
115,helenium_eco1,64,sign-off,,,,,,,,0,drc only with --seed 25 on run 103's layout: PASS on 104 windows; 282 of 532
116,helenium_eco1,64,sign-off,,,,,,,,0,drc only with --seed 26 on run 103's layout: PASS on 106 windows; 287 of 532
117,helenium_eco1,64,sign-off,,,,,,,,0,drc only with --seed 27 on run 103's layout: PASS on 104 windows; 290 of 532
118,helenium_port,64,sign-off,,,,,,,,,whole run of 1670744's partition: FAIL electrical port_buffers (scan_out[0] meets logic with no buffer); every other check passed
119,helenium,64,sign-off,,,,,,,72,0,whole run of 1670744's top at density 0.56: FAIL clocks (port skew of the divider 193.4 ps at SS) and levels (run 118); setup and hold passed
120,helenium_port,64,sign-off,,,,,,,,,whole run with the scan output buffer: FAIL mutants (the compiled bench stopped on a null result in run reissue before any mutant)
121,helenium,64,sign-off,,,,,,,163,0,whole run of the top at density 0.52: FAIL electrical (slew 355.6 ps at _53217_/A1 at SS against 320) and levels (run 120)
122,helenium_port,64,sign-off,23127,3285.5,0.694,0.0286,0,0.0032,,0,release 1.3 (f3b4b6a) with --record: SIGNOFF PASS 27; mutants 27 of 30; IR 0.17%; 36 of 64 DRC windows
123,helenium,64,sign-off,67434,8936.0,0.677,0.0070,0,0.0111,163,0,release 1.3 (f3b4b6a) with --record: SIGNOFF PASS 29; one slew repair buffer; mutants 27 of 30; IR 1.67%; wire 860.5 mm; 107 of 532 DRC windows
