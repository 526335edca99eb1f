run,level,stage,commit,wns_ps,tns_ps,hold_ps,overflow,drc,cells,area_um2,note
synth-1,cce_slice,synth,66b5611,177.6,0.0,,,,8832,1539.7,LOAD_TAGS 64; ideal clocks and no wires; area without SRAMs
synth-1,cce_seq,synth,66b5611,186.7,0.0,,,,38813,5228.3,ideal clocks and no wires; area without SRAMs
synth-1,volery_cce,synth,66b5611,182.0,0.0,,,,12000,2011.5,the top's own cells with the partitions as black boxes; ideal clocks and no wires
place-1,cce_slice,place,66b5611,97.3,0.0,-12.2,,,9844,1836.0,die 45.74 x 132.84 um; utilization 52.8%; ideal clocks; hold not yet repaired
place-1,cce_seq,place,66b5611,75.1,0.0,-9.3,,,39392,5858.0,die 97.25 x 132.84 um; utilization 52.5%; ideal clocks; hold not yet repaired
place-1,volery_cce,place,66b5611,3.5,0.0,-9.3,,,17664,2546.0,die 338.31 x 157.41 um; partitions as placement-stage views with zero insertion (estimate); worst path ends on a scan lockup latch
synth-2,cce_slice,synth,84ebacd,,,,,,10243,1785.9,LOAD_TAGS 96; 9.0% SLVT; ideal clocks and no wires; area without SRAMs
place-2,cce_slice,place,84ebacd,114.5,0.0,-13.3,,,11405,2125.0,LOAD_TAGS 96; utilization 53.0%; repair buffers now on the supplies; ideal clocks; hold not yet repaired
place-2,volery_cce,place,84ebacd,10.3,0.0,-9.4,,,17723,2549.0,on the slice's LOAD_TAGS 96 placement views (zero insertion, estimate)
layout-1,cce_slice,cts,6eb440d,,,,,,,,clock tree at SS 195.2/223.7/243.4 ps (min/mean/max) and 48.2 ps skew; estimated wires
layout-1,cce_slice,repair,6eb440d,-30.5,-42.9,5.4,,,14490,2490,2202 hold buffers (9.0% of cell area); estimated wires
layout-1,cce_slice,global_route,6eb440d,-39.3,-45.8,-36.3,0,,14490,2490,before the repair on global routes
layout-1,cce_slice,signoff,6eb440d,10.5,,-4.3,0,0,13653,2491.5,SIGNOFF FAIL: structure slack clocks electrical record; clock slew 243 ps at TT
layout-1,cce_seq,cts,6eb440d,,,,,,,,clock tree at SS 215.1/233.9/273.6 ps (min/mean/max) and 58.5 ps skew; leaves of 30; estimated wires
layout-1,cce_seq,repair,6eb440d,-30.3,-31.2,5.5,,,43555,6420,2684 hold buffers (4.3% of cell area); estimated wires
layout-1,cce_seq,global_route,6eb440d,-39.9,-52.1,-34.0,0,,43555,6420,before the repair on global routes; 597 more hold buffers there
layout-2,cce_slice,cts,6eb440d,,,,,,,,clock tree at SS 194.9/208.0/226.9 ps (min/mean/max) and 32.0 ps skew; leaves and gates of at most 12; estimated wires
layout-2,cce_slice,repair,6eb440d,-12.3,-12.3,5.6,,,14898,2556,1681 hold buffers (6.7% of cell area); 396 port buffers; estimated wires
layout-2,cce_slice,global_route,6eb440d,-9.5,-9.5,-10.3,0,,14898,2556,before the repair on global routes
layout-2,cce_slice,final,6eb440d,18.7,0.0,-7.9,0,0,13823,2533.9,flow's own timing on extracted parasitics; 1796 hold buffers (7.2% of cell area); sign-off not run
layout-1,cce_seq,final,6eb440d,-16.0,-64.9,0.0,0,0,42548,6434.2,flow's own timing on extracted parasitics; worst path clk_en into the entry gate; 3281 hold buffers (5.2% of cell area); sign-off not run
layout-3,cce_slice,cts,eba2a95,,,,,,,,clock tree at SS 178.6/189.4/200.9 ps (min/mean/max) and 22.2 ps skew; SRAM pins 10 to 15 ps before the mean; estimated wires
layout-3,cce_slice,repair,eba2a95,19.1,0.0,5.0,,,14698,2541,1521 hold buffers (6.1% of cell area); 396 port buffers; estimated wires
layout-3,cce_slice,global_route,eba2a95,10.4,0.0,-0.5,0,,14698,2541,before the repair on global routes; 104 more hold buffers there
layout-3,cce_slice,route,eba2a95,13.1,0.0,-4.6,0,0,14803,2552,flow's own timing on extracted parasitics before the repair after routing
layout-3,cce_slice,eco,eba2a95,,,,,0,14887,2561,84 hold buffers at SS TT and FF with 6 ps; every signal net routed again in 1186 s
layout-3,cce_slice,signoff,eba2a95,17.6,0.0,4.8,0,0,13695,2525.9,hold +7.7 ps at TT; clock pin slew 76.8 ps at 42 pins; skew 38.7 ps; 1709 hold buffers (6.9% of cell area); open on slew and record
layout-2,cce_seq,cts,4cf0036,,,,,,,,clock tree at SS 189.2/198.1/210.3 ps (min/mean/max) and 21.0 ps skew; SRAM pins 9 to 14 ps before the mean; estimated wires
layout-2,cce_seq,repair,4cf0036,-8.9,-10.4,13.3,,,47210,6880,5198 hold buffers (7.7% of cell area) at a margin of 14 ps; 270 port buffers; estimated wires
layout-2,cce_seq,global_route,4cf0036,-19.0,-161.1,6.6,0,,47210,6880,before the repair on global routes; it reached +5.1 ps with 11 flavour swaps and 162 more hold buffers
layout-2,cce_seq,route,4cf0036,-39.4,-372.4,4.4,0,0,47372,6896,flow's own timing on extracted parasitics; worst paths into the enables of clock_gate_10's clones; detailed route 3290 s; stopped in the repair after routing
place-3,volery_cce,place,8b85f91,9.2,0.0,-9.3,,,17753,2553,placed again on the new clock settings; partitions as placement-stage views (estimate)
layout-1,volery_cce,cts,21719b6,,,,,,,,trunk of 18 buffers and 79 branches with 537 delay buffers; top flops at SS 475/511/533 ps (min/mean/max) and 58 ps skew; ports 271 to 297 ps; estimated wires
layout-1,volery_cce,repair,6c63022,-122.8,-3369.1,-7.3,,,24371,3355,4206 hold buffers (12.8% of cell area); link nets left unrepaired; estimated wires
layout-1,volery_cce,global_route,6c63022,-269.3,-11912.6,-24.5,0,,24371,3355,before the repair on global routes; after it setup -155.0 ps and hold -6.9 ps
layout-1,volery_cce,final,6c63022,-103.0,-2818.0,-7.1,0,0,,,flow's own timing on extracted parasitics; top flops at SS 473/520/558 ps and 86 ps skew; 76 slew misses
layout-1,volery_cce,signoff,6c63022,-110.7,,-13.3,0,0,19139,3245.8,SIGNOFF FAIL: structure crossings slack clocks electrical constrained levels record; drc and lvs pass on the merged GDS; latency 521 ps and skew 90 ps over the top's registers; port skew 38 ps; IR 1.08%
layout-4,cce_slice,signoff,d382f6d,34.9,0.0,5.0,0,0,13432,2532.5,owed-count RTL; SIGNOFF FAIL on record only (now written) with clock pin slew open at one pin (stale_reg[1] 93.4 ps); skew 40.5 ps; port skew 29.3 ps; IR 1.07%
layout-5,cce_slice,signoff,f04c270,38.8,0.0,4.3,0,0,13481,2540.3,far registers on twin leaves; SIGNOFF FAIL on port skew 46.5 ps TT and 52.5 ps FF against 44.45; clock pin slew 38.3 ps; skew 62.6 ps; IR 1.07%
layout-2,cce_seq,signoff,672f58f,1.8,0.0,4.5,0,0,45772,6850.2,SIGNOFF PASS after the post-route repair resized 41 cells on clock_gate_10's enables; skew 33.7 ps; clock pin slew 40.8 ps; port skew 15.4 ps; IR 0.59%
layout-2,volery_cce,cts,c3f1d5b,,,,,,19698,2801,strip taps fed from the band and channel taps; 625 delay buffers; top flops at SS 462/504/522 ps (min/mean/max) and 60 ps skew; FF 315/326/349 ps and 34 ps; estimated wires
layout-2,volery_cce,repair,65cd5cc,-62.9,-269.8,1.9,,,26287,3455,2305 port buffers; 3651 hold buffers (10.8% of cell area) with the link nets repaired; worst paths scan_in to slice 3; estimated wires
layout-2,volery_cce,global_route,65cd5cc,-180.2,-966.2,-24.2,0,,26287,3455,before the repair on global routes (393 hold buffers); worst u_slice3 to axil_rdata_reg[3] through 8 cells; 15.6% of routing resource used
layout-2,volery_cce,route,65cd5cc,-17.9,-59.0,-7.4,0,0,26766,3518,flow's own timing on extracted parasitics before the repair after routing; hold at SS -11.0 ps; 65 slew misses
layout-2,volery_cce,final,65cd5cc,-14.3,-30.0,0.9,0,0,,,flow's own timing on extracted parasitics after the repair after routing; top flops at SS 415/491/522 ps and 106 ps skew; 56 slew misses
layout-2,volery_cce,signoff,65cd5cc,-20.3,,-1.1,0,,,,timing group only, SIGNOFF FAIL on slack and a pending row to remove: two scan ports and 9 hold endpoints at FF; 56 slew misses; 3 reset ports without a buffer; clock pin slew 45.9 ps at TT; skew 114.5 ps; full run not done
layout-6,cce_slice,cts,dff2834,,,,,,,,far ungated registers on two leaves of their own below the ungated root (4 buffers); flops at SS 171.5/180.7/196.4 ps (min/mean/max) and 24.9 ps skew; FF 19.4 ps; estimated wires
layout-6,cce_slice,repair,dff2834,,,,,,,,1143 hold buffers (4.58% of standard-cell area); estimated wires
layout-6,cce_slice,signoff,dff2834,38.8,0.0,3.7,0,0,13474,2537.4,SIGNOFF PASS (27 checks) after the two port-skew pending rows were removed; skew 32.9 ps; port skew 14.1 ps; clock pin slew 38.7 ps; IR 1.07%
layout-2,cce_seq,signoff,be79317,1.8,0.0,4.5,0,0,45772,6850.2,rebuilt from the same files on a new build machine: every stage's figures as at 672f58f; SIGNOFF PASS again (27 checks); run kept for the top's levels check
layout-3,volery_cce,cts,8372f66,,,,,,,,frozen RTL on slice layout-6 and sequencer layout-2 views; top flops at SS 465.3/495.4/512.9 ps (min/mean/max) and 47.7 ps skew; FF 309.1/320.6/347.2 ps and 38.2 ps; estimated wires
layout-3,volery_cce,repair,8372f66,-30.1,-77.8,1.3,,,27201,3596,1160 repeaters on 425 nets over 100 um; 2299 port buffers with the reset pins; 3928 hold buffers (11.15% of cell area); worst paths functional-mode scan inputs
layout-3,volery_cce,global_route,8372f66,-118.0,-1270.1,-12.0,0,,27201,3596,before the repair on global routes (cpl_ready into clock_gate_1); after it -94.1 ps on the scan inputs and 266 hold buffers
layout-3,volery_cce,route,8372f66,-14.5,-28.7,-8.7,0,0,27588,3652,flow's own timing on extracted parasitics with the SDC read before them; detailed route 1287 s
layout-3,volery_cce,final,8372f66,-11.8,-22.1,3.8,0,0,,,repair after routing with the SDC read before the parasitics: 232 hold buffers; sign-off (stopped) read hold -9.0 ps at FF on 107 link inputs
layout-3,volery_cce,eco,19ca8cc,-15.4,-30.6,-13.7,0,0,27588,3652,repair after routing again with the parasitics read before the SDC, as sign-off reads them: 4 slew buffers and 400 hold buffers; 24556 nets routed again in 1211 s
layout-3,volery_cce,final,19ca8cc,-16.6,-31.9,3.0,0,0,,,flow's own timing; the two misses are the functional-mode scan inputs; top flops at SS 433.5/486.5/519.2 ps (85.7 ps skew)
layout-3,volery_cce,signoff,5b7d3ed,0.0,,3.0,0,0,22207,3525.3,SIGNOFF PASS (29 checks); clock latency 487.0 ps; skew 76.0 ps over the top's registers; port skew 41.1 ps; clock pin slew 52.5 ps; IR 1.22%; flat timing passes in both modes at SS and FF
layout-7,cce_slice,place,7c5fca9,24.7,0.0,-12.8,,,11699,2182,ideal clocks
layout-7,cce_slice,cts,7c5fca9,-110.7,-2977.4,-154.5,,,12258,2304,
layout-7,cce_slice,repair,7c5fca9,-23.5,-146.4,5.4,,,14446,2553,
layout-7,cce_slice,global_route,7c5fca9,-34.3,-219.5,-3.5,,,14446,2553,
layout-7,cce_slice,route,7c5fca9,-0.8,-0.8,1.8,,,14520,2560,
layout-7,cce_slice,final,7c5fca9,10.7,0.0,4.0,,,91973,4761,repair after routing; cells and area count fill
layout-3,cce_seq,place,7c5fca9,69.0,0.0,-9.4,,,39425,5857,ideal clocks
layout-3,cce_seq,cts,7c5fca9,-134.1,-3943.0,-159.3,,,40760,6119,
layout-3,cce_seq,repair,7c5fca9,-9.0,-12.0,12.4,,,44958,6650,
layout-3,cce_seq,global_route,7c5fca9,-5.9,-20.9,9.2,,,44958,6650,
layout-3,cce_seq,route,7c5fca9,-4.3,-5.2,8.4,,,45119,6666,
layout-3,cce_seq,final,7c5fca9,3.3,0.0,8.4,,,216843,11469,repair after routing; cells and area count fill
layout-4,volery_cce,place,7c5fca9,0.0,0.0,-9.3,,,18548,2583,placed on the partitions' routed abstracts
layout-4,volery_cce,cts,7c5fca9,-467.5,-333783.4,-364.1,,,19796,2796,trunk and two-cell branch balance; before repair
layout-4,volery_cce,repair,7c5fca9,-23.2,-53.6,1.4,,,26281,3487,
layout-4,volery_cce,global_route,7c5fca9,-158.3,-2227.8,-29.5,,,26324,3492,after the balance stage on global-route parasitics
layout-4,volery_cce,route,7c5fca9,-24.9,-24.9,-14.6,,,26902,3554,
layout-4,volery_cce,final,7c5fca9,-22.4,-22.4,1.8,,,402055,14406,repair after routing; cells and area count fill; the miss is cpl_ready to clock_gate_1/ENA
layout-7,cce_slice,signoff,7c5fca9,13.5,,4.0,,,,2532.2,SIGNOFF FAIL: die area 6735.8 um2 against 6730 (the outline follows the synthesized area, which the idle-power RTL changes raised); slew and capacitance on one net into stale_reg[1]/D (26.9 fF against 23.04)
layout-3,cce_seq,signoff,7c5fca9,3.3,,8.4,,,,,SIGNOFF PASS (28 checks)
layout-4,volery_cce,signoff,7c5fca9,-23.4,,1.8,,,,3416.8,SIGNOFF FAIL: setup -23.4 ps cpl_ready to clock_gate_1/ENA at SS; clock pin slew 61.1 ps at TT on 5 pins (cpl_data_reg[39]); one slew of 339 ps on wire2245/A; hand-off views not committed (rebuilt); the slice fails (levels)
layout-9,cce_slice,place,1a7b1bc,32.6,0.0,-13.9,,,11694,2182,
layout-9,cce_slice,cts,1a7b1bc,-95.6,-2965.7,-154.5,,,12280,2305,
layout-9,cce_slice,repair,1a7b1bc,-35.3,-172.3,6.0,,,14430,2551,
layout-9,cce_slice,global_route,1a7b1bc,-39.4,-203.0,3.1,,,14430,2551,
layout-9,cce_slice,route,1a7b1bc,15.3,0.0,0.0,,,14482,2556,
layout-9,cce_slice,final,1a7b1bc,18.9,0.0,5.2,,,91685,4747,repair after routing; cells and area count fill
layout-4,cce_seq,place,1a7b1bc,69.0,0.0,-9.4,,,39425,5857,
layout-4,cce_seq,cts,1a7b1bc,-134.1,-3943.0,-159.3,,,40760,6119,
layout-4,cce_seq,repair,1a7b1bc,-9.0,-12.0,12.4,,,44958,6650,
layout-4,cce_seq,global_route,1a7b1bc,-5.9,-20.9,9.2,,,44958,6650,
layout-4,cce_seq,route,1a7b1bc,-4.3,-5.2,8.4,,,45119,6666,
layout-4,cce_seq,final,1a7b1bc,0.4,0.0,8.9,,,216794,11469,repair after routing; cells and area count fill
layout-9,cce_slice,signoff,1a7b1bc,17.7,,5.2,,,,2527.9,SIGNOFF PASS (28 checks); die 50.60 x 132.84 um (6721.4 um2) at the outline of RTL freeze; ECO design repair cleared the layout-7 capacitance miss; IR 1.03%
layout-4,cce_seq,signoff,1a7b1bc,0.4,,9.6,,,,6621.5,SIGNOFF PASS (28 checks); IR 0.59%
layout-6,volery_cce,place,6d33016,0.0,0.0,-9.2,,,18688,2589,
layout-6,volery_cce,cts,6d33016,-462.2,-325474.8,-359.0,,,19941,2805,trunk and two-cell branch balance; before repair
layout-6,volery_cce,repair,6d33016,-23.4,-51.6,1.3,,,26276,3476,hold repair kept off 496 late-input nets; 2570 hold buffers (7.55%)
layout-6,volery_cce,global_route,6d33016,-87.0,-271.0,-21.6,,,26320,3479,
layout-6,volery_cce,route,6d33016,0.0,0.0,-10.0,,,27367,3600,
layout-6,volery_cce,final,6d33016,0.0,0.0,1.0,,,402628,14448,repair after routing; cells and area count fill; cpl_ready to clock_gate_1/ENA +9.8 ps
layout-5,volery_cce,repair,1a7b1bc,-134.0,-7987.8,1.6,,,,,completion register on a load multiplexer (SYNTH_UNGATED cpl_data): cpl_ready -> cpl_data_reg[18]/D through a 138 ps hold buffer at the port; stopped at routing and dropped
layout-8,cce_slice,repair,49a8290,-158.4,-9673.9,5.7,,,14569,2565,link input hold budget -35 ps: 1168 hold buffers; lnk_gc_hdr[9] -> u_gc/gc_hdr_q_reg[9]/D; ECO stopped on a timer assertion; dropped
layout-6,volery_cce,signoff,6d33016,0.0,,0.5,,,,3617.5,SIGNOFF PASS (30 checks) with the slice's layout-9 and the sequencer's layout-4; die 58113 um2; IR 1.18%; setup 0.0 ps is a lockup latch's borrowed time; the first run failed only on stale pending rows and on the rebuilt views before make handoff-record
layout-7,volery_cce,cts,45f7599,-465.4,-317653.8,-359.1,,,19975,2809,partition views with the tap buffer's clock slew and the block's derates in setup and hold; before repair
layout-7,volery_cce,repair,45f7599,-35.6,-124.5,-36.4,,,24977,3344,shift paths' hold left to the route stage; 1237 hold buffers (3.78%)
layout-7,volery_cce,global_route,45f7599,-77.2,-418.8,-38.2,,,25003,3347,
layout-7,volery_cce,final,45f7599,6.2,0.0,-15.9,,,404155,14448,ECO mend in one round to zero: lnk3_gc_valid -15.9 ps at FF; dropped
layout-7,volery_cce,final,d50c690,1.0,0.0,-0.6,,,404149,14448,ECO mend in up to four rounds to zero: lnk3_rsp_data[121] -0.6 ps at FF after the ECO's detailed route; dropped
layout-7,volery_cce,final,525169b,-0.1,-0.1,3.0,,,404117,14448,ECO mend to the 5 ps margin: u_slice3/clk to axil_rdata_reg[3]/D -0.1 ps at SS; the ECO's setup margin of 5 ps (10b4894) gave the same database
layout-7,volery_cce,final,87d8420,10.2,0.0,3.0,,,404117,14448,nine cells on the one path under 5 ps swapped to SLVT in the final stage
layout-7,volery_cce,signoff,87d8420,9.8,,2.5,,,,3387.8,SIGNOFF PASS (30 checks) at 716d22d with the slice's layout-9 and the sequencer's layout-4; die 58113 um2; IR 1.18%; hold buffers 8.71% (make figures)
layout-8,volery_cce,repair,b50aea6,-44.7,-163.0,-36.4,,,25082,3354,partition views with setup and hold tabled by input transition and the earliest clock-to-output at FF; 1342 hold buffers
layout-8,volery_cce,global_route,b50aea6,-61.8,-246.1,-50.5,,,25080,3353,the route stage's hold repair placed 2000 buffers on global routes
layout-8,volery_cce,final,b50aea6,0.0,0.0,3.4,,,402662,14448,setup 0.0 ps on a lockup latch that borrows; ECO mend 73 hold buffers at single endpoints; hold buffers 10.35% (make figures)
layout-8,volery_cce,signoff,b50aea6,0.0,,3.4,,,,3449.6,SIGNOFF PASS (30 checks) with the slice's layout-9 and the sequencer's layout-4; IR 1.19%; flat timing passes in both modes at SS and FF
layout-9,volery_cce,routed,0ccef2e,-27.1,-37.2,-27.5,,,27171,3580,stages up to routing read the same inputs as layout-8 and gave the same figures; partitions rebuilt from an empty build folder with hand-off views byte for byte the committed ones
layout-9,volery_cce,eco,0ccef2e,,,5.0,,,,3495.7,ECO hold trim to 8 ps on extracted wires: 2838 of 3335 hold buffers to a smaller HB cell (340.4 to 232.0 um2) and 331 more after the ECO's repair (269.9 to 255.7 um2); each corner's worst hold unchanged by both trims
layout-9,volery_cce,final,0ccef2e,0.0,0.0,3.2,,,407379,14448,setup 0.0 ps on the lockup latch that borrows; hold +4.6 ps at SS; hold buffers 7.33% of the top's standard-cell area with the 73 endpoint buffers counted (make figures)
layout-9,volery_cce,signoff,a3f953c,0.0,,3.2,,,,3327.1,SIGNOFF PASS (30 checks) with the slice's layout-9 and the sequencer's layout-4 rebuilt at 0ccef2e (each SIGNOFF PASS again, 28 checks); IR 1.19%; flat timing passes in both modes at SS and FF
layout-10,cce_slice,final,80d88d0,14.4,0.0,4.8,,,91682,4747,scan_en hold repaired with the rest in the repair and route and ECO stages (+39.9 ps at FF in shift on the final wires); views tabled at 8 slews; cells and area count fill
layout-10,cce_slice,signoff,80d88d0,16.8,,4.8,,,,2528.0,SIGNOFF PASS (28 checks) with scan_en timed in shift; 23405 timed endpoints (18858 before)
layout-5,cce_seq,final,80d88d0,1.7,0.0,9.2,,,216798,11469,scan_en hold repaired with the rest in the repair and route and ECO stages; cells and area count fill
layout-5,cce_seq,signoff,80d88d0,1.7,,9.2,,,,6621.4,SIGNOFF PASS (28 checks) with scan_en timed in shift
layout-10,volery_cce,final,9e005d1,0.0,0.0,3.5,,,408595,14448,third build; scan_en behind 16 region buffers; ECO hold checked one corner a session (9 endpoints mended at FF); flat timing passes in both modes; sign-off fails clock-pin slew at TT (71.9 ps on 23 pins)
layout-11,volery_cce,final,1e251fe,0.0,0.0,0.6,,,409091,14448,first build; a gate buffer per region and each beside its gate; clock pins 49.3 ps at TT (probe); ECO mend left dsc_data_reg[4]/D at -1.7 ps at FF and scan_en at -4.6 ps at SS in shift (flat timing fails)
layout-11,volery_cce,final,87f0027,0.0,0.0,3.2,,,409068,14448,second build; ECO checks func and shift on the views and flat, three mends (14/1/8 hold buffers); flat timing passes; sign-off (no record) passes clocks (49.9 ps at TT) and slack but fails routing/drc/lvs on dropped patches and electrical on one pin
layout-11,volery_cce,final,d5c9eee,0.0,0.0,2.3,,,408909,14448,fifth build; ECO mends hold and sizes up the driver of each net over the slew limit; five rounds; sign-off without record passes routing/drc/lvs/slack/clocks (49.0 ps at TT) and fails electrical on wire2806/A (324.4 ps at SS); flat timing fails func setup at SS by 0.9 ps (scan_out[17])
layout-11,volery_cce,final,ab59d7e,0.0,0.0,3.2,,,408935,14448,sixth build (own build folder); ECO mends every net over 272 ps once (stronger driver or a buffer for the late pins); five rounds end clean; flat timing passes; sign-off without record passes 28 checks (electrical among them) and fails only rebuilt and record
layout-11,volery_cce,final,a0bcf4a,0.0,0.0,3.2,,,408935,14448,seventh build; ECO script comments only against the sixth; final netlist and DEF byte for byte the sixth's; flat timing passes in both modes (func hold +5.0 SS/+2.2 FF)
layout-11,volery_cce,signoff,314e9e5,0.0,,3.2,,,,3239.8,SIGNOFF PASS (30 checks) with the slice's layout-10 and the sequencer's layout-5 in place and their hand-off views; clock pins 49.3 ps at TT; IR 1.30%
