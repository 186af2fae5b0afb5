run,layout,stage_reached,setup_wns_ss_ns,setup_wns_ff_ns,setup_tns_ns,hold_wns_ss_ns,hold_wns_ff_ns,overflow,drc,design_area_um2,utilization_pct,clk_core_insertion_ss_ns,clk_core_skew_ss_ns,source,decided
bva-20261221-1055,,route,,,,,,,,,,3.898,0.628,clock check in the reference manual's closure section; stage reports not kept,first routed run
bva-20261221-1101,,route,,,,,,,,,,4.383,1.004,clock check in the reference manual's closure section; stage reports not kept,
bva-20261221-1109,7505e1214cee,route,1.501,,,0.093,,,,,,3.875,0.316,stage record (worst of both corners) and clock check,tool's tree with clock inverters taken
bva-20261221-1137,89abe1bedccf,route,1.190,,,0.080,,,,,,,,stage record,
bva-20261221-1143,db32eba5d4e9,route,1.170,,,0.080,,,,,,,,stage record,
bva-20261221-1145,2b4c4ec26cce,route,1.050,,,0.090,,,,,,,,stage record,
bva-20261221-1153,89ad09298c68,views,1.10,4.97,0.000,0.43,0.09,18 tracks on 15 edges,0,3186727,48,4.079,0.433,flow reports,inv_8 at the SRAM pins: 178 of 198 over 0.040 ns (worst 0.051 ns)
bva-20261221-1207,fd775d62c73b,views,1.89,5.05,0.000,0.42,0.09,20 tracks on 19 edges,0,3191128,48,3.843,0.549,flow reports; sign-off check3,port buffers and a 150 ps clock slew aim; frozen outline; inv_16 RTL
bva-20261221-1222,85f457d63c98,views,1.36,4.96,0.000,0.48,0.11,18 tracks on 16 edges,0,3191724,48,3.739,0.340,flow reports,clkinv_16 at the SRAM pins and copies of the clock gates
bva-20261221-1222 rerun,85f457d63c98,views,1.36,4.96,0.000,0.48,0.11,18 tracks on 16 edges,0,3191724,48,3.739,0.340,flow reports,rerun from the floorplan: the same final DEF as bva-20261221-1222
bva-20261221-1231,5602ca0d7bf4,views,1.74,4.88,0.000,0.47,0.10,18 tracks on 17 edges,0,3194420,48,3.633,0.412,flow reports; sign-off check5,final run: placement setup guard 0.40 ns
bva-20261221-1247,d96565f6fd29,views,1.681,5.07,0.000,0.433,0.107,,,,,4.516,0.474,flow reports (route stage) and stage record,guard-band run 1 of 3 at the final settings: placement draw 2
bva-20261221-1250,06d2fcebc629,views,1.92,5.104,0.000,0.482,0.099,,,,,3.881,0.520,flow reports (route stage) and stage record,guard-band run 2 of 3 at the final settings: placement draw 3
bva-20261221-1254,4e3522d7ffea,views,2.042,5.108,0.000,0.462,0.09,12 tracks on 11 edges,0,3208248,49,4.245,0.607,flow reports; clock check (make clock-check); sign-off run final2,final run at the final settings (placement draw 1) with the fitted layer RC table in every stage
bva-20261221-1543,8c9fbc4025b6,views,1.378,4.992,0.000,0.471,0.085,41 tracks on 33 edges,0,3218851,49,3.128,0.444,flow reports; clock check (make clock-check); sign-off run final3,final run: clk_core tree built by script with copies of the clock gates (placement draw 1)
bva-20261221-1543-d2,46dd30fff430,gds,1.611,4.948,0.000,0.367,0.068,38 tracks after the incremental route,0,3222187,49,3.200,0.426,flow reports; clock check; stage record,the same settings on placement draw 2
bva-20261221-1543-d3,2a78171f8aff,gds,1.727,4.989,0.000,0.417,0.07,34 tracks on 31 edges,0,3220849,49,3.127,0.455,flow reports; clock check; stage record,structure F on placement draw 3
bva-20261221-1641,8c9fbc4025b6,views,1.378,4.992,0.000,0.471,0.085,41 tracks on 33 edges,0,3218851,49,3.128,0.444,make signoff from a clean checkout of commit 56fd480 (runs/release_1_0.rst),release 1.0: the same final DEF as bva-20261221-1543; SIGNOFF PASS and every project check passes; --release fails on mutants alone
bva-20261221-2027,7e5df0e95a25,gds,2.009,5.051,0.000,0.403,0.063,,0,,,3.093,0.461,flow routed report; clock check; stage record; other flow reports not kept,structure E of runs/clock_trees.rst (placement draw 1): 0.043 ns over the release target of 3.05 ns at the clock check
bva-20261221-2027-d2,90adb2cd9ecd,gds,1.779,5.059,0.000,0.408,0.081,,0,,,3.070,0.421,flow routed report; clock check; stage record; other flow reports not kept,structure E on placement draw 2
bva-20261221-2027-d3,a9c69993e772,gds,1.107,4.989,0.000,0.474,0.084,,0,,,3.079,0.396,flow routed report; clock check; stage record; other flow reports not kept,structure E on placement draw 3
bva-20261221-2040,02024ade3f31,views,1.885,5.024,0.000,0.408,0.079,59 tracks on 51 edges,0,3208995,49,3.020,0.457,flow reports; clock check (make clock-check); sign-off run final5 stopped after the clocks check,structure F of runs/clock_trees.rst (placement draw 1): the clock targets met at the clock check; its sign-off run (final5) failed on clock-pin slew at the typical corner (1742 pins over 150 ps)
bva-20261221-2040-d2,63181f8feac3,gds,1.143,5.135,0.000,0.453,0.089,26 tracks on 23 edges,0,3203949,48,2.950,0.449,flow reports; clock check; stage record,structure F on placement draw 2
bva-20261221-2040-d3,981fa94ec5e0,gds,1.323,5.134,0.000,0.465,0.070,28 tracks on 22 edges,0,3203354,48,2.975,0.402,flow reports; clock check; stage record,structure F on placement draw 3
bva-20261221-2119,a0d8e3055550,views,1.684,5.061,0.000,0.446,0.080,29 tracks on 27 edges,0,3215179,49,2.640,0.423,flow reports; clock check (make clock-check); sign-off run final6,release 1.1 final run: structure H of runs/clock_trees.rst (placement draw 1)
bva-20261221-2119-d2,f789c9e15e6e,gds,0.956,5.135,0.000,0.387,0.065,14 tracks on 12 edges,0,3212269,49,2.641,0.430,flow reports; clock check; stage record,the same settings on placement draw 2
bva-20261221-2119-d3,f25eac0f61d6,gds,1.394,5.051,0.000,0.402,0.070,23 tracks on 19 edges,0,3212309,49,2.595,0.435,flow reports; clock check; stage record,the same settings on placement draw 3
bva-20261221-2255,a0d8e3055550,views,1.684,5.061,0.000,0.446,0.080,29 tracks on 27 edges,0,3215179,49,2.640,0.423,make signoff from a clean checkout of commit 6c6842d (runs/release_1_1.rst),release 1.1: the same final DEF as bva-20261221-2119; SIGNOFF PASS and every project check passes; --release fails on mutants alone
bva-20261222-0344,c4bb117d60f6,views,1.374,4.977,0.000,0.412,0.077,35 tracks on 33 edges,0,3219641,49,2.793,0.391,flow reports; clock check (make clock-check); spares check; sign-off run final12,release 1.2 final run: spare cells and the slew-bounded tree of runs/clock_trees.rst section Release 1.2 (placement draw 1)
bva-20261222-0344-d2,584bf3fd90a5,gds,1.578,4.999,0.000,0.471,0.079,20 tracks on 18 edges,0,3222850,49,2.795,0.426,flow reports; clock check; spares check; stage record,the same settings on placement draw 2
bva-20261222-0344-d3,5556c52c7242,gds,1.885,5.062,0.000,0.326,0.076,18 tracks on 15 edges,0,3222955,49,2.756,0.439,flow reports; clock check; spares check; stage record,the same settings on placement draw 3
bva-20261222-0435,c4bb117d60f6,views,1.374,4.977,0.000,0.412,0.077,35 tracks on 33 edges,0,3219641,49,2.793,0.391,make signoff from a clean checkout of commit c2d5e66 (runs/release_1_2.rst),release 1.2: the same final DEF as bva-20261222-0344; SIGNOFF PASS; every project check but the stage margins passes; --release fails on mutants alone
bva-20261222-0747,58b09795697f,views,1.848,,0.000,,0.093,,0,,49,2.734,0.349,make signoff from a clean checkout of commit 89d1209 (runs/release_1_3.rst),release 1.3: SIGNOFF PASS and every project check passes; --release fails on mutants alone
bva-20261222-2253,efc22501a10c,views,1.641,5.058,0.000,0.424,0.098,,0,3221535,49,2.775,0.394,"flow reports (routed stage, flow extraction); clock check","release 1.5 first build: SRAM corner derates, synthesis on the slow copy; layer RC fails on every draw (SRAM port 1 read paths, -7.04, -5.28, -9.15%), draw 2 fails clock-pin slew (2 pins, 181 ps)"
bva-20261222-2253-d2,85b15be5e4f9,views,1.397,5.049,0.000,0.444,0.096,,0,3228624,49,2.772,0.411,"flow reports (routed stage, flow extraction); clock check",the same flow on placement draw 2
bva-20261222-2253-d3,d41381e4ee84,views,1.707,5.031,0.000,0.425,0.083,,0,3223417,49,2.798,0.405,"flow reports (routed stage, flow extraction); clock check",the same flow on placement draw 3
bva-20261222-2331,a8a918537966,views,1.713,5.054,0.000,0.441,0.087,,0,3234079,49,2.818,0.432,"flow reports (routed stage, flow extraction); clock check","trial: read registers moved to their dout pins at placement; layer RC +5.82% on draw 1, spares over 4%, clock-pin slew fails on every draw; not kept"
bva-20261222-2331-d2,0a0025422f91,views,1.591,4.994,0.000,0.404,0.067,,0,3244703,49,2.941,0.484,"flow reports (routed stage, flow extraction); clock check",the same flow on placement draw 2
bva-20261222-2331-d3,5d8999bef0be,views,1.95,5.046,0.000,0.398,0.068,,0,3233809,49,2.959,0.481,"flow reports (routed stage, flow extraction); clock check",the same flow on placement draw 3
bva-20261222-2341,53be0deffaae,views,1.643,5.074,0.000,0.426,0.098,,0,3224912,49,2.774,0.404,"flow reports (routed stage, flow extraction); clock check","trial: read-net repeaters sized to their span at global route, first repeater at most size 4; layer RC -5.27, -5.23, -4.25%"
bva-20261222-2341-d2,c9ff11f315c3,views,1.407,5.093,0.000,0.44,0.093,,0,3231129,49,2.768,0.405,"flow reports (routed stage, flow extraction); clock check",the same flow on placement draw 2
bva-20261222-2341-d3,0dfd88558715,views,1.709,5.03,0.000,0.425,0.083,,0,3226566,49,2.796,0.428,"flow reports (routed stage, flow extraction); clock check",the same flow on placement draw 3
bva-20261222-2350,c93abfe64886,views,1.632,5.101,0.000,0.427,0.098,,0,3224937,49,2.767,0.407,"flow reports (routed stage, flow extraction); clock check","trial: f with detailed routing without timing-driven layer choice and an ECO slew repair of clock nets; layer RC -5.14, +1.95, -5.34%, draw 2 clock slew 347 ps; not kept"
bva-20261222-2350-d2,a481a0f7d350,views,1.405,5.083,0.000,0.448,0.096,,0,3231127,49,2.865,0.491,"flow reports (routed stage, flow extraction); clock check",the same flow on placement draw 2
bva-20261222-2350-d3,399287c033a4,views,1.713,5.046,0.000,0.427,0.084,,0,3226632,49,2.799,0.421,"flow reports (routed stage, flow extraction); clock check",the same flow on placement draw 3
bva-20261222-2359,a9962ed8b10b,views,1.639,5.119,0.000,0.423,0.098,,0,3227134,49,,,"flow reports (routed stage, flow extraction)","read-net sizing with the first repeater sized to the dout net's load; layer RC -5.07, -3.10, -3.12%; rebuilt byte for byte as bva-20261223-0008"
bva-20261222-2359-d2,93f3a5668c30,views,1.409,5.078,0.000,0.443,0.093,,0,3232362,49,,,"flow reports (routed stage, flow extraction)",the same flow on placement draw 2
bva-20261222-2359-d3,31689fe5917c,views,1.703,5.085,0.000,0.422,0.082,,0,3228454,49,,,"flow reports (routed stage, flow extraction)",the same flow on placement draw 3
bva-20261223-0008,a9962ed8b10b,views,1.639,5.119,0.000,0.423,0.098,,0,3227134,49,2.778,0.409,"flow reports (routed stage, flow extraction); clock check","draws of commit 396b237 (rebuilt byte for byte from 5524c03): SIGNOFF PASS, layer RC -5.07% on one path, draw 2 clock-pin slew 178.8 ps; the netlist-driven pin placement had moved 163 of 173 pins, so superseded by bva-20261223-0103"
bva-20261223-0008-d2,93f3a5668c30,views,1.409,5.078,0.000,0.443,0.093,,0,3232362,49,2.775,0.413,"flow reports (routed stage, flow extraction); clock check",the same flow on placement draw 2
bva-20261223-0008-d3,31689fe5917c,views,1.703,5.085,0.000,0.422,0.082,,0,3228454,49,2.796,0.429,"flow reports (routed stage, flow extraction); clock check",the same flow on placement draw 3
bva-20261223-0103,5f8eb22f1018,views,1.603,5.097,0.000,0.524,0.104,,0,3229018,49,2.789,0.462,"flow reports (routed stage, flow extraction); clock check","release 1.5 final layout (draw 1) and its draws, pins as released at release 1.4, commit 0a290d5"
bva-20261223-0103-d2,f1156d549d54,views,1.586,5.086,0.000,0.489,0.103,,0,3227167,49,2.732,0.373,"flow reports (routed stage, flow extraction); clock check",the same flow on placement draw 2
bva-20261223-0103-d3,c80ac241e1b3,views,1.776,5.101,0.000,0.508,0.095,,0,3227492,49,2.763,0.382,"flow reports (routed stage, flow extraction); clock check",the same flow on placement draw 3
bva-20261223-0846,1487b91092f2,views,1.778,5.100,0.000,0.455,0.091,,0,3233332,49,2.986,0.372,"flow reports (routed stage, sign-off's extraction); clock check","release 1.6 final layout (draw 1) and its draws, commit 7f48b2d in a clean clone: the tree planned against sign-off's extraction, every clock check passing"
bva-20261223-0846-d2,7a2bef2dfc28,views,1.623,5.115,0.000,0.447,0.091,,0,3231752,49,2.942,0.371,"flow reports (routed stage, sign-off's extraction); clock check",the same flow on placement draw 2
bva-20261223-0846-d3,94c22308df95,views,1.707,5.053,0.000,0.446,0.090,,0,3231159,49,2.866,0.387,"flow reports (routed stage, sign-off's extraction); clock check",the same flow on placement draw 3
bva-20261223-0846-eco,2122a55fc736,eco views,1.778,,0.000,,0.093,,0,3233332,49,2.986,0.373,"sign-off run of the ECO configuration; clock check","release 1.7: release 1.6's final layout with 16 spares wired in and 32 nets routed again, every cell in place"
bva-20261224-0520,2d1832af02fb,views,1.781,5.061,0.000,0.429,0.091,,0,3238566,49,2.917,0.399,"sign-off run (SIGNOFF PASS); clock check","release 1.8 final layout (draw 1): new base layers from the mended RTL, SRAM pin nets held before placement, commit 1c27bf6 in a clean clone"
bva-20261224-0520-d2,2e25eca1e9a1,views,1.388,5.085,0.000,0.389,0.095,,0,3229201,49,2.906,0.352,"stage record (final layout, kit's extraction), setup at ff from the route stage; clock check",the same flow on placement draw 2
bva-20261224-0520-d3,94a4e2804356,views,1.328,5.070,0.000,0.424,0.091,,0,3231852,49,2.893,0.383,"stage record (final layout, kit's extraction), setup at ff from the route stage; clock check",the same flow on placement draw 3
bva-20261224-1047,f867be0f233d,views,1.494,4.95,0.000,0.398,0.069,,0,3231889,49,,,"route stage report; layer RC check","release 1.9's first layout: registers out of the strips, the centre snap and the clk_link trim; clock group 14.963 mW; layer RC +17.73%, fails"
bva-20261224-1047-d2,6fbdbde8c9f3,views,1.727,4.908,0.000,0.425,0.086,,0,3230669,49,,,"route stage report; layer RC check","the same flow on placement draw 2; layer RC +3.76%; clock group 14.681 mW"
bva-20261224-1047-d3,774040714997,views,1.838,4.899,0.000,0.434,0.077,,0,3236453,49,,,"route stage report; layer RC check","the same flow on placement draw 3; layer RC +41.58%, fails; clock group 14.754 mW"
bva-20261224-1505,c6d9cd1aae1e,views,1.485,4.914,0.000,0.399,0.069,,0,3231987,49,,,"route stage report; layer RC check","layer RC attempt A: the router's layer choice without timing; +5.80%, fails"
bva-20261224-1507,04e54e6f71cf,views,1.463,4.925,0.000,0.398,0.068,,0,3236073,49,,,"route stage report; layer RC check","layer RC attempt B: nets over 400 um held to met3-met4; +4.94%; the new table was fitted to this layout"
bva-20261224-1524,9b3c46a4d4ac,views,1.741,5.076,0.000,0.477,0.087,,0,3234406,49,,,"route stage report; layer RC check","attempt B on draw 2; +6.15%, fails"
bva-20261224-1525,1a0026f55e90,views,1.843,4.879,0.000,0.441,0.087,,0,3240233,49,,,"route stage report; layer RC check","attempt B on draw 3; +35.63%, fails"
bva-20261224-1507,fffc2c6c7eec,views,1.952,4.935,0.000,0.399,0.07,,0,3238410,49,,,"route stage report; layer RC check","layer RC attempt C: as B at 250 um; +9.73%, fails"
bva-20261224-1526,d202c0ce3bae,views,1.666,4.964,0.000,0.451,0.087,,0,3237085,49,,,"route stage report; layer RC check","layer RC attempt D: B with the new table; -3.88%; clock group 15.140 mW"
bva-20261224-1539,b75d3bb9120c,views,1.806,4.908,0.000,0.387,0.081,,0,3242495,49,,,"route stage report; layer RC check","attempt D on draw 2; +32.01%, fails"
bva-20261224-1539,4d7f247b76a1,views,1.559,5.016,0.000,0.492,0.076,,0,3234096,49,,,"route stage report; layer RC check","attempt D on draw 3; -6.02%, fails"
bva-20261224-1540,9790bba725f0,views,1.632,4.963,0.000,0.455,0.085,,0,3237092,49,,,"route stage report; layer RC check","layer RC attempt E: D with a full global route after the repairs; -4.01%; clock group 15.155 mW"
bva-20261224-1551,48f906f338a0,views,1.805,4.947,0.000,0.391,0.079,,0,3242583,49,,,"route stage report; layer RC check","attempt E on draw 2; +30.66%, fails"
bva-20261224-1550,e5942913c524,views,1.57,4.983,0.000,0.49,0.082,,0,3234098,49,,,"route stage report; layer RC check","attempt E on draw 3; +3.58%"
bva-20261224-1602,324310b6202d,views,1.644,5.074,0.000,0.448,0.087,,0,3237026,49,,,"route stage report; layer RC check","layer RC attempt F: E with a second full route after the antenna repair; -1.57%"
bva-20261224-1602,bcf8d4121c88,views,1.808,4.92,0.000,0.387,0.084,,0,3242605,49,,,"route stage report; layer RC check","attempt F on draw 2; +31.04%, fails"
bva-20261224-1601,3a3e63ebe33c,views,1.527,5.013,0.000,0.496,0.084,,0,3234091,49,,,"route stage report; layer RC check","attempt F on draw 3; -5.49%, fails"
bva-20261224-1620,f316e2a203e0,views,1.678,5.073,0.000,0.447,0.083,,0,3234803,49,,,"route stage report; layer RC check","layer RC attempt G, kept: F with the SRAM read nets routed first; -1.96%; the release's final layout equals it byte for byte"
bva-20261224-1709,f316e2a203e0,views,1.679,5.111,0.000,0.418,0.075,,0,3234803,49,2.826,0.442,"sign-off run (SIGNOFF PASS); clock check","release 1.9 final layout (draw 1): long nets held to met3-met4, SRAM read nets routed first, full global routes, new layer RC table; commit ae62500 in a clean clone, equal to run bva-20261224-1620"
bva-20261224-1709-d2,167827ce0fa9,views,1.816,5.034,0.000,0.429,0.091,,0,3241132,49,2.852,0.405,"stage record (final layout, kit's extraction), setup at ff and hold at ss from the route stage; clock check",the same flow on placement draw 2 (development tree; up to date for make in the clone)
bva-20261224-1709-d3,975a403f7a84,views,1.562,5.015,0.000,0.470,0.091,,0,3233331,49,2.721,0.351,"stage record (final layout, kit's extraction), setup at ff and hold at ss from the route stage; clock check",the same flow on placement draw 3 (development tree; up to date for make in the clone)
