run,netlist,stage,wns_ns,tns_ns,hold_wns_ns,congested_gcells,drc,cell_area_um2,utilization_pct,record,change
t1,trial,3_place,-0.895,-1.337,-0.354,,,779773,39.83,scan_stitching.rst,first run of the flow; chains in full-height strips stitched between two placement passes
t2,trial,3_place,-0.552,-2.152,-0.334,,,780321,39.84,scan_stitching.rst,chains along a Hilbert curve and stitched after the last pass
t3,trial,3_place,-0.342,-2.405,-0.333,,,780979,39.86,scan_stitching.rst,every hop over 100 um buffered including the hop from the scan input pad
t4,trial,3_place,-0.237,-1.295,-0.333,577,,780920,39.86,scan_stitching.rst,hop from the scan input pad left unbuffered
t5,trial,3_place,-0.251,-1.142,-0.345,192,,780379,39.84,macro_channels.rst,X tile 40 um and results SRAM 20 um higher
t6,trial,3_place,-0.261,-1.105,-0.345,33,,780415,39.84,macro_channels.rst,Y tile 40 um east and results SRAM 40 um higher again
m1,synth,3_place,-0.245,-1.087,-0.327,36,,776496,39.74,,first run on the shared netlist with the settings of t6
m2,synth,3_place,-3.084,-4.046,-0.362,31,,783674,39.94,,shared netlist of 04:18 and the constraints with a port budget on result_clk; worst register path +0.50 ns
b1,synth,4_cts,-12.239,-12.239,0.104,,,808529,40.63,clock_tree_and_routing.rst,first clock tree on the placement of m2 with the result_clk port budget as the worst slack
b1,synth,5_1_grt,-11.888,-11.888,0.148,199,,816622,40.85,clock_tree_and_routing.rst,global route with repair and antennas and overflow only in the channel between the X and Y tiles
b1,synth,5_2_route,-11.532,-11.532,0.149,,0,816703,40.85,clock_tree_and_routing.rst,detailed route with every path but the result_clk port met by 0.47 ns
b2,synth,4_cts,0.389,0.000,0.106,,,805340,40.54,clock_tree_and_routing.rst,b1 repeated after the output delay on result_clk was dropped from the constraints
b2,synth,5_1_grt,0.454,0.000,0.145,255,,813715,40.77,clock_tree_and_routing.rst,overflow only in the channel between the X and Y tiles with free tracks in every cell
b2,synth,5_2_route,0.501,0.000,0.147,,0,813807,40.77,clock_tree_and_routing.rst,sign-off timing of the final layout met in func at all corners and missed in shift
f3,synth,3_place,-0.163,-0.973,-0.360,,,613160,35.19,final_layout.rst,frozen RTL (M = 1) with signal pins on the bond pads' Metal5
f3,synth,4_cts,0.404,0.000,0.129,,,,,final_layout.rst,clock tree and functional repair
f3,synth,4_1_shift_hold,,,0.097,,,,,final_layout.rst,shift-mode hold repaired under the shift constraints alone (20 buffers)
f3,synth,5_1_grt,0.067,0.000,0.223,35,,640318,35.95,final_layout.rst,global route with repair and antennas
f3,synth,5_2_route,0.073,0.000,0.183,,0,640318,35.95,final_layout.rst,detailed route without violations
f4,synth,5_2_route,-0.752,-3.580,0.099,45,0,,,final_layout.rst,f3 with the shift-hold buffers kept do-not-touch and a 0.1 ns setup margin at global route; scan-input paths break the functional crossing bound; not kept
f5,synth,5_2_route,-0.752,-3.580,0.099,45,0,,,final_layout.rst,f4 without do-not-touch on the hold buffers; the same misses; not kept
e1,synth,5_2_route,0.452,0.000,0.143,78,0,,,closure.rst,head registers on the falling edge at the start of the clk chains and the engineering-change stages; sign-off slack passes (setup 0.460 ns and hold 0.035 ns) but an instance and a net shared a name
e3,synth,6_final,0.210,0.000,0.196,13,0,,,closure.rst,wire values fitted to sign-off's extraction and a setup margin of 0.04 ns at global route; the functional change stage mended -0.042 ns; sign-off slack passes (0.220 and 0.028 ns)
e5,synth,6_final,0.388,0.000,0.221,,0,,,closure.rst,heads beside their pads; sign-off port skew fails on the sample_clk chain's head; idle 17.6% and channel off 72.3%
e6,synth,6_final,0.361,0.000,0.163,2,0,,,closure.rst,tree built without insertion-delay balance; idle 16.5% and channel off 72.0% but sign-off port skew fails in both modes; not kept
e8,synth,6_final,0.394,0.000,0.142,4,0,,,closure.rst,no head on the sample_clk chain and decap cells beside the keep-out; sign-off slack and clocks pass; idle 18.4% and channel off 72.7%
e9,synth,6_final,0.408,0.000,0.148,0,0,,,closure.rst,tree skew bound 0.3 ns; sign-off slack (0.530 and 0.033 ns) and clocks pass; idle 17.9% and channel off 72.2%
e10,synth,6_final,0.371,0.000,0.204,,0,,,closure.rst,tree skew bound 0.45 ns; sign-off slack and clocks pass; idle 18.5% and channel off 72.4%; not kept
a3,synth,6_final,0.507,0.000,0.011,,0,,,closure.rst,prototype of channel clock gating on activity on an unmerged branch; bench and sign-off structure crossings slack clocks electrical pass; idle 9.6% and channel off 72.7%
r1,synth,6_final,0.408,0.000,0.148,0,0,,35.09,release.rst,release build of commit 472d269 from a clean clone; SIGNOFF PASS (setup 0.530 ns and hold 0.033 ns); idle 18.0% and channel off 72.3% on sign-off's extraction
base,synth,6_final,0.435,0.000,0.161,22,0,,,closure.rst,the flow of release 1.0 on the activity-gating RTL of commit 263641d; sign-off slack (0.573 and 0.041 ns at the fast corner) clocks and electrical pass
h1,synth,6_final,0.286,0.000,0.066,18,0,,,closure.rst,tree routing and change stages time and repair hold at the slow and fast corners to 0.05 ns; sign-off hold 0.070 ns at the fast corner in both modes; clocks and electrical pass
t2,synth,4_cts,0.522,0.000,0.046,,,,,closure.rst,buf_2 delay chains for the shallow clock groups and the ungated registers ahead of the tree; constant clock power up 0.05 mW; idle 9.9% and channel off 71.9%; not kept
t3,synth,4_cts,0.536,0.000,0.051,,,,,closure.rst,the chains of t2 below the shallow gates only; constant clock power up 0.05 mW; idle 10.1% and channel off 71.9%; not kept
r2,synth,6_final,0.350,0.000,0.080,18,0,,,closure.rst,always-on clock buffers sized from buf_16 to buf_8; constant clock power down 0.13 mW; idle 9.1% and channel off 71.6%; sign-off slack clocks and electrical pass
g1,synth,6_final,0.435,0.000,0.161,22,0,,35.13,power_recovery.rst,activity gating with the pending flag's synchronizer (commit 263641d) on the flow of release 1.0; sign-off slack clocks and electrical pass; idle 9.6% and channel off 71.8% on sign-off's extraction
g2,synth,6_final,0.150,0.000,0.237,1,0,,35.11,power_recovery.rst,write pointer and overflow synchronizers on the free-running clk (review finding A1); sign-off slack clocks and electrical pass; idle 11.3% and channel off 72.1%
g3,synth,6_final,-2.165,-2.165,-2.558,15,0,,35.11,power_recovery.rst,synchronizers on a branch that stops for a disabled channel; a scan head on the result port's launch clock fails setup and hold in the functional mode; idle 11.8% and channel off 72.1%
g4,synth,6_final,0.355,0.000,0.190,33,0,,35.11,power_recovery.rst,scan head clock branch from the chain's next clk register; sign-off slack clocks and electrical pass; idle 11.8% and channel off 71.7%
g5,synth,6_final,0.234,0.000,0.079,32,0,,35.11,power_recovery.rst,g4 with the fast-corner hold repair and the always-on clock buffers at buf_8; sign-off slack (0.496 and 0.076 ns) clocks and electrical pass; idle 11.2% and channel off 71.7%; release candidate
r3,synth,6_final,0.234,0.000,0.079,32,0,,35.11,release_1_1.rst,release build of commit c22bba2 from a clean clone (identical to g5); SIGNOFF PASS (setup 0.496 ns and hold 0.076 ns) and release bars; idle 11.2% and channel off 71.7% on sign-off's extraction
r4,synth,6_final,0.234,0.000,0.079,32,0,,35.11,release_1_2.rst,release build of commit 1da05b8 from a clean clone (every recorded sign-off figure equal to r3's); SIGNOFF PASS (setup 0.496 ns and hold 0.076 ns) with mutants 28 of 30 and 19 of 20; idle 11.2% and channel off 71.7% on sign-off's extraction; gating and reset benches pass on both netlists
r5,synth,6_final,0.234,0.000,0.079,32,0,,35.11,release_1_3.rst,release build of commit a750cf7 from a clean clone (netlist and DEF identical to r4; every recorded sign-off figure equal); SIGNOFF PASS (setup 0.496 ns and hold 0.076 ns) with mutants 28 of 30 and 19 of 20 and release bars; idle 11.2% and channel off 71.7% on sign-off's extraction; first_sample sweep passes on both netlists
a1,synth,6_final,0.222,0.000,0.083,6,0,,35.12,channel_off_power.rst,capture hold of a disabled channel's converter bits (e11d18b); Y off 71.17% and X off 70.94% on sign-off's extraction; full load 15.850 mW
a4,synth,6_final,0.231,0.000,0.055,5,0,,35.12,channel_off_power.rst,a1 with coarse gates moved to the head of their own buffer chains and hold repair on global routes for missed ends only; Y off 71.04% and X off 70.78%; full load 15.682 mW
a5,synth,6_final,0.246,0.000,0.102,5,0,,35.12,channel_off_power.rst,a4 with always-on clock buffers sized by slew (dafe140); sign-off parasitics slack clocks electrical and power pass (setup 0.413 ns and hold 0.102 ns); Y off 70.82% and X off 70.57%; full load 15.714 mW; idle 10.32%
r6,synth,6_final,0.246,0.000,0.102,5,0,,35.12,release_1_4.rst,release build of commit f9025a6 from a clean clone (capture hold and the layout changes of a5); SIGNOFF PASS (setup 0.413 ns and hold 0.102 ns) with mutants 28 of 30 and 19 of 20 and release bars; idle 10.32% and channel off 70.85% (Y) and 70.59% (X) on sign-off extraction by the power check; full load 15.710 mW
s1,synth,6_final,0.196,0.000,0.084,17,0,,35.42,release_1_5.rst,spare islands (41 of 18 cells with two flip-flops each) inserted after global placement among the unlegalized cells and scan hops gated by the scan enable; sign-off clocks failed on the sample_clk port skew of the reference marker register (0.643 ns against 0.5)
s2,synth,6_final,0.561,0.000,0.059,7,0,,35.36,release_1_5.rst,s1 with one flip-flop per island and every buffer leading to the capture ports kept at its size; sign-off parasitics slack clocks electrical and power pass; Y off 71.18% and X off 70.61% on sign-off extraction; full load 15.720 mW; idle 10.71%
s3,synth,6_final,0.546,0.000,0.053,10,0,,35.36,release_1_5.rst,s2 keeping only the buffers that lead to the marker registers; Y off 71.06% and X off 70.62%; full load 15.690 mW; idle 10.61%
s4,synth,6_final,0.570,0.000,0.080,0,0,,35.36,release_1_5.rst,islands on free sites after the functional cells are legalized and held; capture-port skew repaired by giving sized-down buffers back their size only where the spread exceeds 0.35 ns (none needed); sign-off parasitics slack clocks electrical power structure and equiv pass (setup 0.745 ns and hold 0.078 ns); Y off 70.94% and X off 70.43%; full load 15.590 mW; idle 11.01%
r7,synth,6_final,0.570,0.000,0.080,0,0,,35.36,release_1_5.rst,release build of commit 062a869 from a clean clone (spare islands and gated scan hops of s4); SIGNOFF PASS (setup 0.745 ns and hold 0.078 ns) with mutants 28 of 30 and 19 of 20 and release bars; idle 11.01% and channel off 70.94% (Y) and 70.43% (X) on sign-off extraction by the power check; full load 15.590 mW; 36632 functional and 697 spare cells
g1,synth,6_final,0.048,0.000,0.107,24,0,,35.51,release_1_6.rst,synthesis and layout against the 150 MHz constraints with capture registers held in line with their pads walking inward past facing SRAMs (three X bits 790 um in) and islands in the fullest squares; worst placed paths SRAM reads into coef_read_data (0.16 to 0.21 ns); shift-mode result_clk output -0.161 ns on the router's extraction before its change stage; not signed off
g2,synth,6_final,0.167,0.000,0.052,24,0,,35.49,release_1_6.rst,capture registers at the nearest free place to their pads and islands moved to the centre of the registers they serve (50 islands); sign-off parasitics slack clocks electrical pass in both grades (setup 0.180 ns at 150 MHz and 0.769 ns at 137.5 MHz; hold 0.050 ns) with sample_clk port skew 0.397 ns
g3,synth,6_final,0.165,0.000,0.084,12,0,,35.49,release_1_6.rst,g2 with the early capture branches buffered up to the latest branch; sample_clk port skew 0.467 ns because sign-off counts it from the mean of all 513 sample_clk registers; setup 0.181 and 0.787 ns; hold 0.085 ns
g4,synth,6_final,0.159,0.000,0.072,22,0,,35.49,release_1_6.rst,capture branches balanced to the mean of all sample_clk registers by removing ballast buffers or moving branch heads up the tree and buffering early ones; port skew 0.149 ns but sign-off clocks failed on clock-pin slew (183 ps at the X marker register against 150 ps at the typical corner)
g5,synth,6_final,0.156,0.000,0.057,11,0,,35.49,release_1_6.rst,g4 with a repeater beside a marker register that ends a long wire; sign-off of both grades passes every check but bench coverage mutants drc and record (setup 0.150 ns at 150 MHz and 0.732 ns at 137.5 MHz; hold 0.054 ns; port skew 0.145 ns); idle 10.57% and 10.86% and Y off 70.51% and 70.53% at the typical corner on sign-off extraction (137.5 and 150 MHz) by the power script of release 1.5
r8,synth,6_final,0.156,0.000,0.057,11,0,,35.49,release_1_6.rst,release build of commit 04dcf84 from a clean clone (layout of g5 against the 150 MHz constraints); SIGNOFF PASS in both grades (setup 0.150 ns at 150 MHz and 0.732 ns at 137.5 MHz; hold 0.054 ns; sample_clk port skew 0.145 ns) with mutants 28 of 30 and 19 of 20 and release bars; idle 10.56% and 10.85% and channel off 70.57% and 70.50% (Y) at the typical corner and under 70.64% at every corner by the power check (137.5 and 150 MHz); full load 16.310 and 16.731 mW; 50 islands of 850 spare cells
r9,synth,6_final,0.164,0.000,0.070,4,0,,35.51,release_1_7.rst,release build of commit 731151b from a clean clone (RTL with the flush of the fitter's accumulators and the channels' arm gate; result port spare floor 100); sign-off of both grades passes every check but design (bench/runs: 14 runs where at most 12 are allowed); setup 0.202 ns at 150 MHz and 0.808 ns at 137.5 MHz; hold 0.067 ns; sample_clk port skew 0.088 ns; power check fails its 71.0% typical bar (Y off 71.26% and 71.25%)
r10,synth,6_final,0.164,0.000,0.070,4,0,,35.51,release_1_7.rst,release build of commit 50cc298 from a clean clone (r9 with the new tests chained in two of the bench's 12 runs); final DEF identical to r9's; SIGNOFF PASS in both grades with release bars; idle 10.57% and 10.84% and channel off 71.26% and 71.25% (Y) at the typical corner by the power check (137.5 and 150 MHz); full load 15.993 and 16.396 mW
e1,synth,6_final,0.161,0.000,0.070,,0,,35.51,release_1_8.rst,clock change on the routed layout of r10: the free always-on registers but the reset synchronizers hung from the nearest always-on net; 5 buffers removed; Y off 71.17% at the typical corner at 137.5 MHz on sign-off extraction; full load 15.938 mW
e2,synth,6_final,0.162,0.000,0.040,,0,,35.51,release_1_8.rst,e1 with the reset synchronizers and the SPI and control gates moved and the synchronizer gates on their channel's clk gate net with buffers below; Y off 70.90%; sign-off clocks failed (shift-mode port skew 1.52 ns at clk and 1.43 ns at sample_clk; the MISO register 0.77 ns from the clk mean)
e3,synth,6_final,0.164,0.000,0.077,,0,,35.51,release_1_8.rst,e2 with no load earlier than 1.0 ns before its clock's mean at the slow corner; the send and control gates keep their place; each move checked for slew; sign-off slack clocks and electrical pass; Y off 70.98%; full load 15.906 mW
e4,synth,6_final,0.164,0.000,0.073,,0,,35.51,release_1_8.rst,e3 with late marker registers bypassing the single-load buffer above them (reference and Y markers); sign-off slack clocks and electrical pass (setup 0.809 ns at 137.5 MHz; hold 0.074 ns); Y off 70.94% (137.5 MHz) and 70.92% (150 MHz) at the typical corner; full load 15.879 mW
r11,synth,6_final,0.164,0.000,0.073,4,0,,35.51,release_1_8.rst,release build of commit d759417 from a clean clone (the layout of r10 with the clock change on the routed database); final DEF identical to e4's; SIGNOFF PASS in both grades (setup 0.203 ns at 150 MHz and 0.809 ns at 137.5 MHz; hold 0.074 ns; sample_clk port skew 0.075 ns) and every project check; idle 9.91% and 10.16% and channel off 70.94% and 70.92% (Y) at the typical corner and at most 71.00% at every corner (137.5 and 150 MHz); full load 15.879 and 16.276 mW
