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
r2,80ead9a,cts,13.4,0.0,422.2,931.1,10.0,,,,,clk tree at SS 282.0 to 359.1 ps (mean 318.8) and skew 77.0 ps; the extremes are trace RAM clock pins; macro buffers not yet balanced (run from e43f687 with the tree and grid settings of 80ead9a, before its macro balancing)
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
