run,date,level,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,note
001,2026-12-20,afd_port,synthesis,+15,0,,,,4798,first netlist at QUEUES_PER_PORT=16; 14033 cells; estimate of the synthesis tool
001,2026-12-20,afd_fair,synthesis,+3,0,,,,2568,15851 cells; estimate of the synthesis tool
001,2026-12-20,afd_top,synthesis,+1,0,,,,,7885 cells with both partitions as black boxes; estimate of the synthesis tool
002,2026-12-20,afd_port,place,-27.1,-134.4,,,,,scan flops in; repair limited to LVT and RVT
002,2026-12-20,afd_fair,place,+38.7,0,,,,,scan flops in
002,2026-12-20,afd_top,place,+47.3,0,,,,,partitions as placement-level views without their clock latency
003,2026-12-20,afd_port,place,+51.4,0,-21.5,,,5150.0,port buffers and setup repair at placement; LVT and RVT only; hold before the tree
003,2026-12-20,afd_fair,place,+52.3,0,-21.3,,,2962.0,port buffers and setup repair at placement; LVT and RVT only; hold before the tree
004,2026-12-20,afd_port,cts,+19.0,0,+15.0,,,5309.2,macro clock pins on the register tree; root delay to 197 ps; 1419 hold buffers (4.6% of cell area)
004,2026-12-20,afd_fair,cts,+14.4,0,+15.1,,,3060.3,register file clock pins on the register tree; root delay to 175 ps; 941 hold buffers (2.8%)
005,2026-12-20,afd_port,grt,+15.7,0,+13.4,0,,5317.2,no overflow after the first pass (3 tracks on 2 edges before)
005,2026-12-20,afd_port,route,,,,,8060,,supply nets marked as clock by the root-delay step; router's final check failed on the rail vias
005,2026-12-20,afd_port,final,+19.2,0,+12.0,0,0,5317.2,supply nets left as they were; routed and filled; no signal on the top's M6 tracks
005,2026-12-20,afd_fair,grt,+24.3,0,+14.8,0,,3059.1,no overflow after the first pass (4 tracks on 4 edges before)
005,2026-12-20,afd_fair,final,+29.2,0,+13.2,0,0,3059.1,routed and filled; no signal on the top's M6 tracks
006,2026-12-20,afd_port,views,,,,,,,abstract with grown M6 obstructions over 342 of 347 reserved tracks; replaced by the exact M6 signal metal (0 of 347); M5 exact within 1 um of the pin edges
006,2026-12-20,afd_fair,views,,,,,,,exact M6 signal metal in the abstract; 0 of 225 reserved tracks touched
007,2026-12-20,afd_fair,signoff,+33.8,0,+13.4,0,0,3059.1,first whole run; IR 1.75% VDD and 1.22% VSS at the register file over one M5 strap
007,2026-12-20,afd_fair,final,+29.2,0,+13.2,0,0,3059.1,register file grid with M5 straps every 1.152 um; IR 0.41%
008,2026-12-20,afd_top,place,-141.0,-687.3,-5.8,,,,scan stitched at the top; seven chains ended on a partition segment far from scan_out; placement-level partition views
008,2026-12-20,afd_top,place,+0.6,0,-5.8,,,,every chain ends on a flop next to the scan outputs; placement-level partition views
009,2026-12-20,afd_top,cts,-152.1,-3354.2,-161.9,,,1972.7,own trunk on placement-level views: partition clock pins 634 to 1003 ps; test of the script only
009,2026-12-20,afd_top,cts,-5.7,-5.7,+10.0,,,1807.3,routed partition views; pins 237 to 244 ps (afd_port) and 284 ps (afd_fair); top registers 465 ps mean; 1797 hold buffers (8.2%)
010,2026-12-20,afd_top,grt,,,,fail,,,placement density 0.6; lower spine gap 138% full; incremental route after repair failed on congestion
010,2026-12-20,afd_top,grt,+1.8,0,+6.7,0,,2153.9,routability-driven placement at density 0.45; 1988 hold buffers (7.7%)
011,2026-12-20,afd_top,route,,,,0,668,,core equal to the die; pin vias met the rails and the first M5 strap; route stalled
011,2026-12-20,afd_top,route,+32.5,0,+8.2,0,83,,core margin 1.08 um; markers at partition pins (merged abstract obstructions) and V6 cuts over the partitions; four shorts at u_fair
011,2026-12-20,afd_top,route,+22.7,0,+6.4,0,28,,spine M6 straps moved off the pin edges; 11 pin markers, one short at u_fair, 17 grid markers over the partitions; extraction refused
012,2026-12-20,afd_top,ir,,,,,,,top cells only at their bumps (11.3 mW): 0.82% static drop
012,2026-12-20,afd_top,ir,,,,,,,with afd_port at 35.4 mW and afd_fair at 12 mW (estimates): VDD 3.96% VSS 3.16% against 2.5%; worst inside u_port2
012,2026-12-20,afd_top,flat,+19.3,,-1.8,,,,flat SS across the levels; hold miss on input ports against the flat reference pin; skew 57.7 ps; insertion 423 to 483 ps
012,2026-12-20,afd_top,flat,+228.9,,-2.5,,,,flat FF; skew 26.7 ps; boundaries at least 56 ps of hold
013,2026-12-20,afd_port,signoff,+25.8,0,+10.5,0,0,5317.2,layout checks pass; bench structure rtl record fail outside the layout; IR 0.43%
013,2026-12-20,afd_fair,signoff,+33.8,0,+13.4,0,0,3059.1,layout checks pass; bench and structure fail outside the layout; IR 0.41%
014,2026-12-20,afd_port,floorplan,,,,,,,outline for 1.104 x the netlist's cell area; die 124.272 x 82.848 um; 51.7% at the floorplan
014,2026-12-20,afd_port,place,+57.4,0,-21.5,,,5153.6,hold before the tree
014,2026-12-20,afd_port,cts,+25.9,0,+15.0,,,5306.6,1406 hold buffers (4.9% of cell area)
014,2026-12-20,afd_port,grt,+10.9,0,+12.3,0,,5323.3,
014,2026-12-20,afd_port,final,+18.5,0,+12.9,0,0,5323.3,routed utilization 54.19% (56.5% before); 1495 hold buffers (5.4%); SLVT 0%
014,2026-12-20,afd_fair,floorplan,,,,,,,outline for 1.087 x the netlist's cell area; die 109.728 x 54.880 um; 50.0% at the floorplan
014,2026-12-20,afd_fair,place,+50.9,0,-21.3,,,2945.9,hold before the tree
014,2026-12-20,afd_fair,cts,+10.5,0,+15.2,,,3042.3,937 hold buffers (2.9%)
014,2026-12-20,afd_fair,grt,+23.3,0,+14.1,0,,3048.4,
014,2026-12-20,afd_fair,final,+33.0,0,+14.0,0,0,3048.4,routed utilization 53.82% (58.5% before); 960 hold buffers (3.1%); SLVT 0%
015,2026-12-20,afd_top,pdn,,,,,,,spine grid below M7 kept off the partitions; no V6 or M6 supply marker after routing (16 V6 and 1 M6 in run 011)
015,2026-12-20,afd_top,ir,,,,,,,M7 pairs every 5.376 um phased to the port columns; M8/M9 pairs every 5.4 um; VDD 1.64% VSS 1.59% against 2.5% (partition power estimated)
016,2026-12-20,afd_port,signoff,+21.5,0,+12.6,0,0,5323.3,on the run 014 database; IR VDD 0.55% VSS 0.52% at the SRAM clock buffer beside a pin edge; mutants 70% (21 of 30) and 60% of control
016,2026-12-20,afd_port,final,+21.8,0,+12.8,0,0,5310.9,middle SRAM pair 1.728 um west so that 2.8 um of rail lies beyond the last strap pair at both pin edges; utilization 54.06%; 1503 hold buffers (4.9%)
016,2026-12-20,afd_port,signoff,+29.3,0,+8.3,0,0,5310.9,every check but bench coverage mutants (RTL only); IR VDD 0.41% VSS 0.46%; all pass; recorded
016,2026-12-20,afd_fair,signoff,+40.9,0,+13.3,0,0,3048.4,SIGNOFF PASS; IR 0.43%; mutants 86.7% and 90% of control; recorded
017,2026-12-20,afd_top,cts,+33.5,0,+10.0,,,1794.2,trunk and taps placed by query; port clock pins 254 to 261 ps; top registers 434.6 ps mean
017,2026-12-20,afd_top,route,+62.3,0,+6.2,0,10,2163.4,abstracts keep each pin's own wire as an obstruction; 10 EOL keep-out markers at u_fair; sign-off routing check 1465
017,2026-12-20,afd_port,views,,,,,,,obstructions cut back 0.05 um around the signal pins (545 rectangles)
017,2026-12-20,afd_fair,views,,,,,,,obstructions cut back 0.05 um around the signal pins (442 rectangles)
017,2026-12-20,afd_top,route,+25.2,0,+7.6,0,0,2228.0,on the cut-back abstracts; reset pins buffered; sign-off slack electrical clocks routing placement grid ir pass; hold buffers 9.9%
018,2026-12-20,afd_top,signoff,+15.6,0,+7.4,0,7,2228,whole run; 25 pass; equiv and rtl on the partitions' scan inputs, 7 V4 spacing markers, levels, record
019,2026-12-20,afd_top,route,+33.3,0,+7.3,0,0,2110.1,V4 cuts of the partitions in the abstracts; HB delay cells for hold (1521 cells, 5.3%); east ports clocked at 280 ps; layouts of 2435c15
020,2026-12-20,flat,flat timing,+21.9,0,+7.4,,,,flat SS and FF from exported parasitics on the layouts of 71a4d00; all targets met
020,2026-12-20,flat,levels budgets,,,,,,,35 afd_port pins outside their budgets on the layouts of 71a4d00; budgets reset twice (e64f210; a19b1e1 then 2435c15); PASS on the layouts of 2435c15
021,2026-12-20,afd_port,signoff,+29.3,0,+8.3,0,0,2501.9,SIGNOFF PASS with the partition's own bench; mutants 27 of 30 and 20 of 20; power 36.18 mW; recorded
021,2026-12-20,afd_fair,signoff,+40.9,0,+13.3,0,0,3048.4,SIGNOFF PASS on the GDS that the top streams; recorded
022,2026-12-21,afd_port,signoff,+9.5,0,+11.9,0,0,2556.2,clean make signoff at 2435c15; SIGNOFF PASS recorded; release PASS
022,2026-12-21,afd_fair,signoff,+25.6,0,+13.4,0,0,2835.5,clean make signoff at 2435c15; SIGNOFF PASS recorded; release PASS
022,2026-12-21,afd_top,signoff,+44.6,0,+3.9,0,0,2070.7,clock clusters of 40 um (3718abb) after clocks failed on one pin; SIGNOFF PASS recorded; release PASS; IR 1.63%; hold buffers 3.84%
023,2026-12-21,afd_port,signoff,+9.5,0,+11.9,0,0,2556.2,release 1.0 rebuilt from 66d14a1 on a new machine; SIGNOFF PASS; figures of run 022; DRC seeds 1-3 cover 50.4% of tiles
023,2026-12-21,afd_fair,drc,,,,,0,,DRC seeds 1-4 cover 78.8% of tiles; no marker
023,2026-12-21,afd_top,drc,,,,,0,,DRC seeds 1-2 cover 28.6% of tiles; no marker
024,2026-12-21,afd_port_eco,signoff,+9.6,0,+11.9,0,0,2635.9,release 1.1: ECO of 1.0's afd_port (1297 cells added; 518 removed; 0 moved); clean make signoff at e27a32a; SIGNOFF PASS recorded; utilization 55.55% open
024,2026-12-21,afd_fair,signoff,+25.6,0,+13.4,0,0,2835.5,release 1.1 (1.0's layout); SIGNOFF PASS recorded; mutants 29/30 and 20/20
024,2026-12-21,afd_top_eco,signoff,+45.3,0,+3.9,0,0,2070.7,release 1.1 (1.0's top with the patched afd_port); 29 checks pass; frozen stops with a tool error on an unchanged top (pending); IR 1.65%
025,2026-12-21,afd_port_eco,eco_attempt,-46.4,-766,,,,2605.6,make eco-attempts on run 024's build: reuse proved over cut points; 615 cells copied; utilization 55.24%
025,2026-12-21,afd_port_eco,eco_attempt,-29.4,-203,,,,2628.7,make eco-attempts: cut points with reused nets of 50 ps or more slack; 694 copied; utilization 55.48%
025,2026-12-21,afd_port_eco,eco_attempt,-34.1,-741,,,,2658.9,make eco-attempts: cut points with reused nets of 100 ps or more slack; 1032 copied; utilization 55.79%
025,2026-12-21,afd_port_eco,eco_attempt,-116.5,-4773,,,,2656.8,make eco-attempts: cut points with reused nets of 200 ps or more slack; 1390 copied; utilization 55.76%
025,2026-12-21,afd_port_eco,drc,,,,,0,,DRC seeds 1-6 on the clean run's patched afd_port cover 60.7% of tiles and 97.8% of the patch's added cells; no marker
025,2026-12-21,afd_port_eco,signoff,+9.6,0,+11.9,0,0,2635.9,release 1.1 clean make signoff at 42bb77f; SIGNOFF PASS recorded (frozen: 1297 added; 518 removed; 0 moved); release run SIGNOFF PASS; utilization 55.55% open
025,2026-12-21,afd_fair,signoff,+25.6,0,+13.4,0,0,2835.5,release 1.1 (1.0's layout) at 42bb77f; SIGNOFF PASS recorded; release run SIGNOFF PASS; mutants 30/30 and 20/20
025,2026-12-21,afd_top_eco,signoff,+45.3,0,+3.9,0,0,2070.7,release 1.1 at 42bb77f; frozen against release 1.0's top database: 0 changes; SIGNOFF PASS recorded; release run SIGNOFF PASS; IR 1.65%
026,2026-12-21,afd_port_eco,eco_recovery,+8.3,0,+12.8,,,2597.6,make eco-recovery at ee8b316 on release 1.1's routed patch: setup floor 10 ps; port paths left alone; 183 hold buffers removed and 1163 cells smaller; utilization 55.17% before rerouting; nothing written back
026,2026-12-21,afd_port_eco,eco_recovery,+8.3,0,+12.8,,,2581.7,make eco-recovery: setup floor 10 ps with port paths changed; 208 hold buffers removed and 1537 cells smaller; utilization 55.00% before rerouting; nothing written back
026,2026-12-21,afd_port_eco,eco_attempt,+6.8,0,+9.6,,0,2582.4,make eco-recover-attempt: the row above applied and 3077 nets routed again; utilization 55.003% (floorplan check FAIL); not taken into release 1.1
027,2026-12-21,afd_port_eco,signoff,+9.6,0,+11.9,0,0,2635.9,release 1.1 rebuilt by a clean make signoff at 05f2b5a; SIGNOFF PASS; record check equal to run 025's figures; same final DEFs as run 025; utilization 55.55% open
027,2026-12-21,afd_fair,signoff,+25.6,0,+13.4,0,0,2835.5,clean make signoff at 05f2b5a; SIGNOFF PASS; record check equal to run 025's figures
027,2026-12-21,afd_top_eco,signoff,+45.3,0,+3.9,0,0,2070.7,clean make signoff at 05f2b5a; SIGNOFF PASS; record check equal to run 025's figures; flat hold FF +4.1
027,2026-12-21,afd_top_eco,drc,,,,,0,,DRC seeds 1-4 on release 1.1's top (run 025's build) cover 40.9% of 650 tiles; no marker
028,2026-12-21,afd_port_eco,eco_recovery_try,+4.0,0,+13.0,,0,2576.4,first version of the recovery step at a setup floor of 10 ps; routed; repair buffers judged against the start only; scan enable tree not judged; not kept
028,2026-12-21,afd_port_eco,eco_recovery_try,+6.3,0,+11.8,,0,2575.8,setup floor 20 ps with nets on scan pins and partition pins held; sign-off electrical failed on 267 scan enable pins over 320 ps; not kept
028,2026-12-21,afd_port_eco,eco_recovery,+6.7,0,+12.8,,0,2576.3,the ECO stage's recovery step at 44df956: 130 hold and 199 repair buffers removed and 1450 cells made smaller; 2936 nets routed again; utilization 54.94%
028,2026-12-21,afd_port_eco,signoff,+10.3,0,+8.5,0,0,2576.3,clean make signoff --record at 44df956; SIGNOFF PASS; frozen 1194 added 744 removed 1093 resized 0 moved 4702 nets rerouted; utilization 54.94% (floorplan check PASS)
028,2026-12-21,afd_fair,signoff,+25.6,0,+13.4,0,0,2835.5,clean make signoff --record at 44df956; SIGNOFF PASS; release 1.0's layout
028,2026-12-21,afd_top_eco,signoff,+49.8,0,+3.9,0,0,2070.7,clean make signoff --record at 44df956; SIGNOFF PASS; frozen against release 1.0's top all 0; flat setup SS +7.4 and hold FF +4.1; every own check passes
028,2026-12-21,afd_port_eco,drc,,,,,0,,DRC seeds 1-6 on release 1.1 with recovery (run 028 build) cover 60.7% of 117 tiles; no marker
028,2026-12-21,afd_top_eco,drc,,,,,0,,DRC seeds 1-2 on release 1.1 with recovery (run 028 build) cover 28.6% of 650 tiles; no marker
029,2026-12-22,afd_port_lp,signoff,+6.2,0,+12.8,0,0,2546.6,release 1.2 clean make signoff --record at 9481dc8; SIGNOFF PASS; power 32.79 mW (release 1.1 36.48)
029,2026-12-22,afd_fair_lp,signoff,+24.6,0,+11.6,0,0,2804.6,release 1.2 clean make signoff --record at 9481dc8; SIGNOFF PASS; power 6.40 mW (release 1.1 16.93)
029,2026-12-22,afd_top_lp,signoff,+41.4,0,+6.7,0,0,2162.0,release 1.2 clean make signoff --record at 9481dc8; SIGNOFF PASS with the power goal; engine 145.56 mW (release 1.1 173.51); flat setup SS +17.3 and hold FF +6.2; insertion 546.8; skew 97.0; every own check passes
029,2026-12-22,afd_top_lp,signoff,+41.9,0,+6.0,0,0,,first clean make signoff at eab6c4b; SIGNOFF PASS at all three levels (engine 145.65 mW) but own checks failed: 62 of 108 depth pins one unit past the north edge and flat skew 104.8 ps; superseded by 9481dc8
030,2026-12-22,afd_port_lp,signoff,+6.2,0,+12.8,0,0,2546.6,release 1.2 clean make signoff at e030767 on a replaced machine; SIGNOFF PASS; record check 17 of 17 equal to run 029
030,2026-12-22,afd_fair_lp,signoff,+24.6,0,+11.6,0,0,2804.6,release 1.2 clean make signoff at e030767 on a replaced machine; SIGNOFF PASS; record check 17 of 17 equal to run 029
030,2026-12-22,afd_top_lp,signoff,+41.4,0,+6.7,0,0,2162.0,release 1.2 clean make signoff at e030767 on a replaced machine; SIGNOFF PASS with the power goal (145.56 mW); record check 20 of 20; every own check passes
030,2026-12-22,afd_top_lp,mutants,,,,,,,divider bench added: bench coverage and mutants PASS (--only); the divider survivor still survives (seventh digit not reached)
031,2026-12-23,afd_port,layout,+8.2,0,+12.9,0,,2870.7,set ages with the flow's own hold repair (BUFx2 and BUFx4); router's figures; utilization 57.94 %
031,2026-12-23,afd_port,layout,+5.1,0,+8.3,0,,2771.8,hold repair with the kit's delay cells (kept); router's figures; utilization 56.94 %
031,2026-12-23,afd_port,layout,+12.4,0,+10.7,0,,2786.0,the same with setup repair margins 20 and 10 ps cut to 10 and 5 ps; router's figures; utilization 57.1 %
031,2026-12-23,afd_port_lp,signoff,+8.7,0,+8.6,0,0,2771.8,release 1.3 clean make signoff --record at 7bc2e10; SIGNOFF PASS; 32.26 mW a copy; utilization 56.94 % listed in signoff/pending; release run PASS (record 17 of 17)
031,2026-12-23,afd_fair_lp,signoff,+24.6,0,+11.6,0,0,2804.6,release 1.3 clean make signoff --record at 7bc2e10; SIGNOFF PASS; every figure equal to release 1.2's; release run PASS (record 17 of 17)
031,2026-12-23,afd_top_lp,signoff,+43.2,0,+9.4,0,0,2144.6,release 1.3 clean make signoff --record at 7bc2e10; SIGNOFF PASS with the power goal (143.40 mW); flat setup SS +17.3 and hold FF +8.1; insertion 525.8; skew 86.7; own checks pass but utilization (pending); release run PASS at 290f355 (record 20 of 20)
032,2026-12-23,afd_port,layout,+6.3,0,+8.6,0,0,2785.0,outline sized from the netlist at 54 % and 1.5:1 (127.392 x 84.960 um); router's figures; utilization 54.07 %
032,2026-12-23,afd_top,layout,+45.2,0,+6.4,0,0,2181.8,outline from the new abstracts (266.784 x 248.800 um); pins carried onto the new outlines; router's figures
032,2026-12-23,afd_port_lp,signoff,+9.6,0,+8.9,0,0,2785.0,release 1.3 clean make signoff --record at fddbab2; SIGNOFF PASS; 32.25 mW a copy; utilization 54.07 %; release run PASS (record 17 of 17)
032,2026-12-23,afd_fair_lp,signoff,+24.6,0,+11.6,0,0,2804.6,release 1.3 clean make signoff --record at fddbab2; SIGNOFF PASS; figures equal to run 031's; release run PASS (record 17 of 17)
032,2026-12-23,afd_top_lp,signoff,+53.2,0,+5.8,0,0,2181.8,release 1.3 clean make signoff --record at fddbab2; SIGNOFF PASS with the power goal (143.62 mW); flat setup SS +17.3 and hold FF +6.4; insertion 521.0; skew 78.7; every own check passes with nothing listed; release run PASS at f204419 (record 20 of 20)
033,2026-12-24,afd_top_lp,mutants,,,,,,,register-table bench (tests/register_table) added at b46b17e; lock design bench coverage and mutants PASS; mutants 27 of 30 and 18 of 20 (locked bench 27 and 16); the bench fails on the filed seed fault and six hand-made package faults; LFSR polynomials and stale lag left without a test
