run,commit,stage,wns_clk_ps,tns_clk_ps,wns_wclk_ps,wns_hclk_ps,hold_wns_ps,overflow,drc,area_um2,cells,note
r0,75b9e58,place,22.0,0.0,,,-8.4,,,75063,,ideal clocks; stage summary of that commit printed no positive slack for wclk and hclk
r0,75b9e58,cts,-51.9,-17176.0,,,0.0,,,,,after setup and hold repair; ports against the mean arrival; 566 failing endpoints
r0,75b9e58,global_route,-8.1,-8.1,,,0.0,,,,,2 failing endpoints
r0,75b9e58,final,17.9,0.0,421.6,788.9,9.4,3195,0,75965,116157,extracted; setup at SS and hold at FF by tests/flow/check_routed.tcl; overflow summed over the congestion report of the second global route
r1,9f915c6,place,25.1,0.0,482.1,1014.1,-6.4,,,75141,,port registers placed by pin and fixed; ideal clocks
r1,9f915c6,cts,1.4,0.0,417.2,930.8,9.9,,,,,clk tree at SS 452.3 to 508.5 ps (mean 473.8) and skew 56.2 ps by tests/flow/check_clocks.tcl
r1,9f915c6,global_route,-43.6,-113.3,399.0,942.3,3.2,,,,,8 failing endpoints
r1,9f915c6,final,9.9,0.0,399.3,955.7,5.5,1404,0,76035,112946,extracted; check_routed passes; capture mode hold -51.1 ps (scan_in[3]) and removal -33.6 ps (hresetn)
r2,80ead9a,place,36.2,0.0,470.9,1046.2,-6.4,,,75133,,SLVT clock buffers; grid with 0.312 um M5 and M8 every 10 um; ideal clocks
r2,80ead9a,cts,13.4,0.0,422.2,931.1,10.0,,,,,"clk tree at SS 282.0 to 359.1 ps (mean 318.8) and skew 77.0 ps; the extremes are trace RAM clock pins; macro buffers not yet balanced (run from e43f687 with the tree and grid settings of 80ead9a, before its macro balancing)"
r2,80ead9a,global_route,27.9,0.0,421.4,952.1,-3.4,,,,,2 hold endpoints repaired later in the ECO
r2,80ead9a,final,42.7,0.0,419.7,966.9,8.1,3632,0,76161,108393,extracted; check_routed passes; capture hold -6.7 ps (scan_in[2] to u_ahb.ahb_hrdata[0]); IR estimate VDD 7.16% and VSS 5.86% worst and 2.26% and 2.69% at the PHY
r3,80ead9a,place,36.2,0.0,470.9,1046.2,-6.4,,,75133,,same placement as r2
r3,80ead9a,cts,10.2,0.0,403.4,931.0,10.0,,,,,31 of 47 macro clock buffers moved; clk tree at SS 286.7 to 343.1 ps (mean 319.6) and skew 56.4 ps; port registers within -9.2 and +22.8 ps of the clk mean
r3,80ead9a,global_route,35.6,0.0,399.4,952.3,0.6,,,,,
r3,2d659ec,final,58.8,0.0,396.8,963.9,8.8,3886,0,76194,107862,extracted; check_routed passes; ECO capture round in; capture hold -5.9 ps (scan_in[2] to u_ahb.ahb_hrdata[0]); IR estimate VDD 7.36% and VSS 6.03% worst and 2.26% and 2.69% at the PHY
r4,2d659ec,place,36.2,0.0,470.9,1046.2,-6.4,,,75133,,same placement as r2 and r3
r4,2d659ec,cts,10.2,0.0,403.4,931.0,10.0,,,,,clk tree at SS 286.7 to 343.1 ps (mean 319.6) and skew 56.4 ps; capture pass aims missing ends 20 ps past the margin
r4,2d659ec,global_route,12.1,0.0,381.3,952.4,-1.6,,,,,1 hold endpoint repaired later in the ECO
r4,2d659ec,final,35.7,0.0,392.3,962.5,9.0,3462,0,76148,107945,extracted; check_routed and check_capture pass (capture hold +9.0 ps at FF); IR estimate VDD 7.36% and VSS 6.02% worst and 2.26% and 2.69% at the PHY; run from 2d659ec with capture_hold_beyond of the next commit
r5,e13a9f6,place,25.4,0.0,466.0,1072.0,-6.5,,,75226,,flow of e13a9f6 with the RTL of f106a56 (deskew reset) and the test-mode SDC of 5584449 (reset removal cut); ideal clocks
r5,e13a9f6,cts,27.8,0.0,400.4,932.7,10.0,,,,,clk tree at SS 276.5 to 327.9 ps (mean 300.2) and skew 51.4 ps
r5,e13a9f6,global_route,42.4,0.0,388.5,939.2,8.0,,,,,
r5,e13a9f6,final,59.5,0.0,396.5,953.8,9.7,3170,0,76244,109418,by make check-routed check-capture ir-estimate: check_routed and check_capture pass (capture hold +9.7 ps); IR estimate VDD 6.71% and VSS 6.23% worst and 2.27% and 2.72% at the PHY
r6,7cfbd1c,place,25.8,0.0,462.4,991.0,-6.2,,,75254,,flow of the commit that adds r7 with M9 straps of 3.2 um; 644 functional and 33 scan ports buffered at their pins; ideal clocks
r6,7cfbd1c,cts,29.7,0.0,436.1,899.0,10.0,,,,,capture and shift hold passes after the tree
r6,7cfbd1c,global_route,-73.6,-908.4,420.8,908.5,-14.4,,,,,42 failing endpoints; grid with M5 0.408 um every 2.16 um and M9 every 8 um
r6,7cfbd1c,final,38.8,0.0,421.2,917.1,3.4,9192,120,76171,108838,by make check-routed check-capture check-shift check-placed ir-estimate: 120 M9 spacing faults and 5 M1 loops fail check_routed; port buffers pass; capture hold +3.4 ps; shift hold +3.4 ps at FF and +23.4 ps at SS; IR estimate VDD 2.60% and VSS 2.26% worst and 2.00% and 1.93% at the PHY
r7,86792f4,final,14.9,0.0,421.5,918.1,3.8,9781,5,76162,,flow of the commit that adds runs/24 with M5 0.408 um every 2.16 um over cells and SRAMs; 5 M1 loops on clock leaf nets fail check_routed; overflow here and below is the sum of the congestion report's congestion figures; IR estimate VDD 2.70% and VSS 2.37% worst and 2.23% and 2.15% at the PHY
r8,86792f4,final,59.1,0.0,440.0,921.1,9.3,3117,0,76167,,"r5 grid with port buffers and the shift hold pass; IR estimate VDD 6.93% and VSS 6.16% and 2.27% and 2.72% at the PHY; sign-off ir (--only ir,power) VDD 6.75% VSS 6.80%; power 437.8 mW"
r9,86792f4,final,44.8,0.0,467.2,923.5,8.2,5242,0,,,M5 0.312 every 5.4 um over cells and 0.408 every 2.16 um over SRAMs; IR estimate VDD 7.21% and VSS 5.32% and 2.24% and 2.16% at the PHY
r10,86792f4,final,52.4,0.0,410.0,939.0,6.5,7938,0,,,M5 0.312 every 2.7 um over cells; IR estimate VDD 3.75% and VSS 3.58% and 2.24% and 2.16% at the PHY
r11,86792f4,final,5.7,0.0,426.6,936.1,5.3,6548,1,,,M5 0.408 every 2.7 um over cells; 1 wiring fault; IR estimate VDD 2.82% and VSS 2.62% and 2.24% and 2.16% at the PHY
r12,86792f4,place,24.8,0.0,446.5,1001.5,-6.4,,,,,M5 0.312 every 2.16 um over cells and 0.408 every 2.16 um over SRAMs (the committed grid); ideal clocks
r12,86792f4,cts,25.8,0.0,471.2,906.9,9.6,,,,,capture and shift hold passes after the tree
r12,86792f4,global_route,24.3,0.0,463.4,911.4,0.9,,,,,
r12,86792f4,final,45.2,0.0,466.4,921.2,8.8,12782,0,76182,,check_routed check_capture check_shift check_placed pass; capture hold +8.8 ps; shift hold +8.8 ps at FF and +25.1 ps at SS; IR estimate VDD 2.98% and VSS 2.87% worst and 2.23% and 2.16% at the PHY
r13,c6150d0,final,45.2,0.0,466.4,921.2,8.8,12782,0,,,r12's routed database through the ECO stage with the scan_en slew pass; 0 slew violators with scan_en free; check_routed check_capture check_shift pass; IR estimate as r12
r14,f8af113,place,-16.8,-16.8,430.2,1011.9,-6.4,,,,,M5 to M8 via stacks bounded to six cut rows; ideal clocks; 1 failing endpoint before the tree
r14,f8af113,cts,29.0,0.0,479.1,922.9,10.0,,,,,clk tree at SS 278.2 to 335.3 ps (mean 303.3) and skew 57.1 ps by tests/flow/check_clocks.tcl on the CI build of the same commit (the flow repeats r14 exactly)
r14,f8af113,global_route,63.4,0.0,471.6,935.8,7.6,,,,,
r14,f8af113,final,76.6,0.0,464.9,943.7,9.9,3581,0,,,M5 to M8 via stacks bounded to six cut rows (no M6 pad over 0.64 um); check_routed check_capture check_shift check_placed pass; IR estimate VDD 3.91% and VSS 3.58% worst and 2.26% and 2.18% at the PHY
g1,e17a204,final,44.4,0.0,449.7,922.0,10.0,8577,0,,,"grid without M6 straps: stacks at every M5 to M8 crossing; M8 2.0 um with nets alternating every 3 um; M9 3.0 um; clk skew at SS 68.6 ps (over the flow's 60); sign-off --only power,ir: VDD under 2% and VSS 2.0049%"
g2,82a6218,final,65.2,0.0,482.0,925.9,9.0,8504,0,,,macro clock buffers set again after repair; clk skew 76.4 ps from a trace RAM buffer hung behind another macro's buffer
g3,4b89ab6,global_route,-189.8,-16210.9,,,,,,,,M5 to M8 stacks split over the whole block; stopped at global route (the split stacks block the M6 tracks under every M8 strap)
g4,4b89ab6,final,48.1,0.0,457.7,923.7,5.1,6071,9360,,,stacks split over the FIFO register files only (not committed); 9360 router markers: Minimum Cut (a single V7 cut into a 2.0 um M8 strap); clk skew 53.2 ps
g5,771ea9b,final,36.7,0.0,495.9,1004.6,10.3,4582,0,,,FIFO register files 8.64 um apart; no split stacks; clk skew at SS 46.7 ps; placed clk slack +24.7 ps; the project's drop analysis at g1's sign-off powers 1.60% VDD and 1.68% VSS
r15,771ea9b,final,36.7,0.0,495.9,1004.6,10.3,4582,0,,,release 1.0: make signoff from a clean checkout; final DEF identical to g5; make signoff --record: SIGNOFF PASS (29 checks); sign-off --release: 29 checks pass (setup at SS +28.0 ps at an xtrig_in port; hold at FF +10.1 ps; drop 1.75% VDD and 1.67% VSS) and record fails on the figures recorded for r14
e0,d9004c7,final,26.4,0.0,445.0,704.9,10.3,,0,76280,110160,first functional ECO of release 1.1 on r15: sign-off --record failed equiv (u_csr.fired_q inverted: the stage took an inverter ahead of its D pin for a buffer) and could not run power and ir (the workload failed on the final netlist)
e1,d3885c1,final,26.4,0.0,445.0,703.6,10.3,,0,76280,110159,release 1.1: functional ECO on r15 (rebuilt from history; final DEF of 1.0 byte for byte); 78 changed endpoints; 10 registers and 138 gates added and 126 dead base gates removed; 1360 spare cells; 346 nets rerouted; router markers 0; no global route overflow figure (incremental route only); setup after patching -45.6 ps and after repair +26.6 ps; make signoff --record (d3885c1): SIGNOFF PASS (30 checks); make signoff --release (f3ed3b2): SIGNOFF PASS (31 checks with record and frozen; setup at SS +27.7 ps at an xtrig_in port; hold at FF +10.0 ps; drop 1.75% VDD and 1.67% VSS)
m1,a7524eb,final,27.1,0.0,445.0,703.9,10.3,,0,,,"release 1.2: metal-only ECO on e1 (rebuilt, final DEF of 1.1 byte for byte); 50 changed inputs; 169 of 1360 spares used (22 flops), no cell added, removed, resized or moved; 398 nets with changed wiring on M2 to M7; two ECO passes; G1 fallback, G2 toggle read-back, G3 CRC-failed originals, G4 rst_n gate; make signoff --record of 420b7c2 failed rtl (spare flops' output nets named as their registers); make signoff --record of a7524eb: SIGNOFF PASS (30 checks; setup at SS +28.3 ps; hold at FF +10.0 ps; drop 1.75% VDD and 1.67% VSS; frozen: 0 cells added, removed, resized, moved; 398 nets rerouted); make signoff --release of be931fa: SIGNOFF PASS (31 checks with record and frozen)"
f1,1d381c5,final,21.7,0.0,,,9.4,,,76334,,"release 1.3: functional ECO on m1 (rebuilt, final DEF of 1.2 byte for byte); 243 changed inputs; 34 registers and 6 clock gates added, 8 registers removed; 872 cells added (819 patch, 53 repair), 448 removed, 0 of 1.2 moved or resized; 95 spares returned; 2505 nets rerouted; area +54.4 um2; make signoff --record of 1d381c5: SIGNOFF FAIL (28 passed; clocks: 192.3 ps clock slew at 29 sinks of a wclk_b leaf from new reset synchronizer flops placed 150 um away; electrical: two new pins 320.3 ps against 320 ps); setup at SS +27.3 ps; hold at FF +9.2 ps; drop 1.75% VDD and 1.67% VSS; frozen 6 of 6"
f2,bdfdeef,final,20.0,0.0,334.4,703.3,10.3,,,76346,,"release 1.3 as released: f1 with new registers far from their clock leaf moved beside it and the repair working the ECO's nets to 288 ps of slew; final DEF sha256 927bb36e... (rebuilt unchanged at 8c1020e, 75ee72b and bc3dd24); 985 cells added (819 patch, 166 repair), 448 removed, 0 of 1.2 moved or resized; 2615 nets rerouted; area +66.0 um2; wclk_a setup +473.6 ps; make signoff --record of 8c1020e: SIGNOFF PASS (30 checks); make signoff --release of 75ee72b from an empty build/: SIGNOFF PASS (31 checks with record 19 of 19 and frozen 6 of 6; setup at SS +27.3 ps; hold at FF +10.0 ps; drop 1.75% VDD and 1.67% VSS; power 313.8 mW)"
n0,9f9ef68,final,41.5,0.0,456.9,39.8,9.2,,0,,,"release 1.4 trial: the flow of 9f9ef68 on 33cafd2's RTL with a draft of the AHB slave mend, fixed outline and spares; finish_route opened one ring of wire on clknet_leaf_37_clk that check-routed had counted as a wiring fault; every flow check passing"
n1,82b3014,final,53.4,0.0,421.2,60.0,7.0,,0,76416,,"release 1.4: new layout of the tree's RTL (1.3 with the mends of J1 and J2) from synthesis, 6 min to the GDS at 8 threads; final DEF sha256 ce17a66b... (the same from a clean checkout of 41babc5); 1280 spare cells; core skew 53.2 ps at SS; SLVT 8.44%; make signoff --record of 41babc5 from an empty build/: SIGNOFF PASS (29 checks; setup at SS +56.0 ps; hold +7.4 ps; drop 1.75% VDD and 1.67% VSS; power 313.2 mW; mutants 90% and 95%, survivor 8 at d2d_lane_fifo.sv:234 new); dead459 adds the peak run's core reset, which catches it; make signoff --release of dead459 from an empty build/: SIGNOFF PASS (30 checks with record 19 of 19; the same final DEF; mutants 93% and 95%)"
