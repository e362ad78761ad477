run,level,stage,commit,core_clk_wns_ps,core_clk_tns_ps,rx_clk_wns_ps,hold_wns_ps,overflow,drc,cells,cell_area_um2,util_pct,note
P1,rxb_port,placed,b9a1dcf+,133.1,0.0,451.4,-0.4,,,28898,4816,48.4,first outline; hold at fast corner before the tree
T1,jesi_rxb,global placement,73ad799+,,,,,0.249,,39800,5990,,groups centred over writers; placement stalled
T2,jesi_rxb,placed,604090f+,-258.6,-610.2,-1125.0,-243.2,,,41169,7069,32.0,only scan ports fail; scan budgets against core_clk
P2,rxb_port,placed,59b8478,104.1,0.0,542.8,-9.6,,,28684,4798,47.6,outline 129.6 x 77.76 um; reproduced exactly by C1
T3,jesi_rxb,placed,59b8478,34.1,0.0,112.8,-161.4,,,40853,7013,31.8,top own paths; -252.1 ps into partitions on scan inputs only
C1,both,landing checks,59b8478,,,,,,,,,,make ci on a clean clone: 10 passed 0 failed in 29 min
T4,jesi_rxb,placed,fd3d20d,25.4,0.0,446.5,-161.3,,,40791,6997,31.7,partition scan pins in the south channels; into partitions core_clk +61.0 ps
C2,both,landing checks,3e935c0,,,,,,,,,,make ci on a clean clone: 10 passed 0 failed in 30 min
G2,jesi_rxb,global route,9b840df+,,,,,1157,,,,,T4 placement; per-layer adjustments M2 0.30 to M7 0.05; five extra iterations; 985 on M6
G3,jesi_rxb,global route,9b840df+,,,,,31,,,,,G2 with M5-to-M8 stacks two cuts tall
T5,jesi_rxb,placed,cd32944,25.4,0.0,446.5,-161.3,,,40791,6997,31.7,two-cut power stacks; placement equal to T4
G4,jesi_rxb,global route,cd32944,,,,,26,,,,,T5 placement; five extra iterations
P3,rxb_port,clock tree,9b840df+,4.8,0.0,,-9.8,,,,,,scan ordered by location; hold repair stopped at 6354 buffers (RSZ-0060)
P4,rxb_port,global route,fceb8a0,,,,,0,,,,,scan ordered by clock leaf; 1419 hold buffers at the tree; detailed route stopped after its first iteration
T6,jesi_rxb,clock tree trials,2ecb4a8,,,,,,,,,,registers at SS 742-889 ps stock; 392-487 ps with trunk clones and balance (T6d)
T7,jesi_rxb,clock tree,2ecb4a8,-97.5,-2214.1,,-64.4,,,,,,hold repair stopped at 10029 buffers (RSZ-0060) on the PCS inputs
T7c,jesi_rxb,clock tree,60c88cf,-98.9,,,-7.8,,,,,,HB cells freed; 63 setup endpoints fail (clock-gate enables)
T7d,jesi_rxb,global route,60c88cf,,,,,4,,,,,30 extra iterations in 48 min; 4 on M6 left (GRT-0116)
C3,both,landing checks,1b741bd,,,,,,,,,,make ci on a clean clone: 9 passed 2 failed (early_top and scan_sim needed placed views); fixed in d14884b
P5,rxb_port,routed,b14bfee,32.8,,,-11.6,0,0,32065,5526,54.8,hold-off RTL; SLVT clock buffers; detailed route 2 h 18 min on 8 threads to 0 violations; slack from the ECO's timing of 6_final
W3,rxb_port,power,aedbb99+,,,,,,,,,,placed P2 with wire estimates: idle 10.2% of full load
W4,rxb_port,power,fceb8a0,,,,,,,,,,after the tree (estimated parasitics): idle 28.0%
W6,both,power,2ecb4a8,,,,,,,,,,top after its tree with four W4 partitions: idle 36.6%
W7,rxb_port,power,b14bfee,,,,,,,,,,routed P5 with its SPEF: idle 4.751 mW against 15.312 mW full load (31.0%)
E1,rxb_port,eco,1f9efb9,32.8,,,-11.6,,,,,,ECO timing of P5: 25 hold buffers added; stopped in its detailed route; no variant written
S1,rxb_port,sign-off,b14bfee,32.8,,,-56.4,,,32065,5526,54.8,full signoff run on P5 (base toml copy): crossings unlisted; gatesim rtl slack electrical fail
T8,jesi_rxb,clock tree trial,55c39bb,,,,,,,,,,balance ahead of gates: 767 buffers; registers at SS 352.6-474.0 ps before repair
S2,rxb_port,sign-off,55c39bb,32.8,,,-56.4,,,32065,5526,54.8,recorded full run: 22 pass; gatesim and rtl fail; slack and electrical open
C4,both,landing checks,0584323,,,,,,,,,,make ci on a clean clone: 11 passed 0 failed
B2,both,bench,4ed8b71,,,,,,,,,,make bench at both levels: 12 runs pass; XOFF at most 6 cycles after the allocation (bound from the ACK before; RTL 4); make latency 5 passed
S2g,rxb_port,gate-level simulation,a85ab31,,,,,,,32065,5526,54.8,signoff --only gatesim on the netlists of S2 with the resets asserted at 0.05 ns: 96 of 96 runs and 24 of 24 items pass; bench passes at both levels
N1,rxb_port,synthesis trial,a85ab31+,,,,,,,29595,4254,,pause timers mapped per word ahead of synth (not committed): timer registers keep the RTL's names and the rtl check on the synthesised netlist passes every item; control synthesis reproduces P5's exactly
E2,rxb_port,eco,8b94079,32.8,,,4.5,,1062,32153,5533,54.9,ECO in both modes: 88 buffers and 161 nets; one-iteration route with 1062 router violations passes sign-off slack and electrical; full route did not converge; no variant written
T9,jesi_rxb,global route,a73bdeb,1.7,,,-35.6,0,,,,,routed partition views; balance ahead of gates; scan re-order traced through buffers; trunk report at global route: taps 153.3-157.2 ps and registers 399.7-598.3 ps at SS
T10s,jesi_rxb,synthesis trial,a73bdeb+,,,,,,,,,,register arrays mapped word by word (not committed): rtl check 94 of 11322 registers differ against 2067 on T7c
F1,both,flat timing,7523202,-63.2,,,-48.9,,,,,,T9 top netlist with global-route parasitics and routed P5 in sta; setup miss on fabric ready into reader clock gates; hold on shift paths
W8,rxb_port,power,7523202,,,,,,,,,,routed P5 with its SPEF and the current bench: idle 4.751 mW against 15.232 mW full load (31.2%); clock tree 4.034 mW of the idle figure
W9,both,power,c8cbc75,,,,,,,,,,T9 top at global route with four W8 partitions: idle 49.004 mW against 130.923 mW full load (37.4%); top clock 16.729 mW idle
E3,rxb_port,eco route check,840f7f1,,,,,,,,,,router's first iteration on a 30 x 15 um window: P5's 6_final.odb gives E2's 126 Metal Spacing markers there (101 against rails) with the clock tree's spacing rules and 0 without; 5_2_route.odb has them too; eco.tcl now takes the rules off kept clock nets for the route; full ECO route not run
E4,rxb_port,eco,176bd56,32.8,,,10.0,,0,32153,5533,55.3,two-mode ECO with the clock spacing rules lifted for the route: 294 then 0 router violations in 15 min 41 s on 6 threads
S3,rxb_port,sign-off,176bd56,32.8,,,4.5,,0,32153,5533,55.3,recorded full run on E4: 23 pass; slack and electrical failed only on the cleared pending rows; rtl open
T9r,jesi_rxb,detailed route,a73bdeb,,,,,,38,,,,detailed route of T9 on 8 threads: 26654 violations after iteration 0 and 38 after iteration 13 (3 h 45 min); stopped with the session
S3b,rxb_port,sign-off,176bd56,32.8,,,4.5,,,32153,5533,55.3,signoff --only slack and electrical on E4 with the cleared pending rows removed: both pass
C5,both,landing checks,c8cbc75,,,,,,,,,,make ci on a clean clone: 11 passed 0 failed in 27 min 49 s
C6,both,landing checks,f890fba,,,,,,,,,,make ci on a clean clone: 11 passed 0 failed in 24 min 57 s
S4,rxb_port,sign-off,6fb43ea+,32.8,,,4.5,,0,32153,5533,55.3,full signoff run --record on E4 with the pause timers listed as moved by synthesis: SIGNOFF PASS (26 passed)
C7,both,landing checks,4d2620c,,,,,,,,,,make ci on a clean clone: 11 passed 0 failed in 26 min 26 s
T11,jesi_rxb,detailed route,6fb43ea,,,,,,20,,,,T9 global route on 12 threads with the trunk at its own width on M4/M5: no Rect Only markers; 20 violations after iteration 13 in one hotspot; lost when the machine was replaced
P6,rxb_port,routed,54ff0e1,6.5,,,10.0,0,0,,5565,55.0,rebuilt from the checkout on 12 threads: scan port buffers fixed for the tree stage; detailed route 53 min 37 s to 0 violations; slack from the tree stage
E5,rxb_port,eco,54ff0e1,33.9,,,10.0,,0,,,,ECO of P6: 65 hold and 3 slew buffers; route to 0 violations
S5,rxb_port,sign-off,54ff0e1,33.7,,,3.8,,0,,5533.3,,full signoff run --record on E5: 25 passed; electrical failed (one 75-load net at 328 ps against 320 ps at FF)
E6,rxb_port,eco,e571ad3,33.9,,,10.0,,0,,,,ECO of P6 with a 40% slew margin: 80 slew buffers in 55 nets and 65 hold buffers; route to 0 violations
S6,rxb_port,sign-off,e571ad3,33.3,,,3.5,,0,,5550.5,55.1,full signoff run --record on E6: SIGNOFF PASS (26 passed)
W10,rxb_port,power,48faca2,,,,,,,,,,E6 with its SPEF: idle 4.751 mW against 15.173 mW full load (31.3%); clock tree 4.033 mW of the idle figure
T12,jesi_rxb,routed,037e8f2,-146.7,,,-13.2,0,0,50784,8204.3,37.2,early partition views; GRT 0 overflow; detailed route to 0 violations in 1 h 58 min on 12 threads; slack from flat timing F2 with extracted parasitics
F2,both,flat timing,21504dd,-146.7,,,-49.4,,,,,,T12 and E6 extracted: setup miss on a slew-bound path into an occupancy clock gate; hold on shift paths
S7,jesi_rxb,sign-off,21504dd,-146.7,,,-204.9,,0,50784,8204.3,,signoff on T12 (base) without bench coverage mutants gatesim rtl drc: 18 passed; electrical slack ir clocks fail; goals error (no bench)
X12,jesi_rxb,scan shift,b70f587,,,,,,,,,,make scan-sim on the routed T12 netlists with E6: 48 of 48 chains pass; planted breaks reported
X6,rxb_port,scan shift,48faca2,,,,,,,,,,make scan-sim SCAN_LEVELS=rxb_port on E6: 8 of 8 chains pass; planted break reported
W11,both,power,e8d62f6,,,,,,,,,,routed T12 with four W10 partitions: idle 47.969 mW against 130.270 mW full load (36.8%); top clock 15.698 mW idle
E7,jesi_rxb,eco,21504dd,8.3,,,10.0,,,,,,ECO of T12: 60 scan port buffers, 777 slew and 360 hold buffers (resizer's own slack); incremental global route of 3690 nets ran over 45 min; not finished
C8,both,landing checks,037e8f2,,,,,,,,,,make ci on a clean clone: 11 passed 0 failed
C9,both,landing checks,21504dd,,,,,,,,,,make ci on a clean clone: 11 passed 0 failed
C10,both,landing checks,636265b,,,,,,,,,,make ci on a clean clone: 11 passed 0 failed in 21 min 30 s
GS1,jesi_rxb,sign-off,c0eb99f,,,,,,,,,,signoff --only gatesim rtl on T12 (base): gatesim passes 24 of 24 (1692 s); rtl open: 2069 registers 32 outputs 19 macro inputs differ (2058 s)
E8a,jesi_rxb,eco,6fde6c6,,,,,,,,,,first E8 attempt (its scripts without the overflow-iteration bound): shift session split 103 clock gates (206 copies) and added 3 clock repeaters; functional incremental global route of 5018 nets still in maze routing after 42 min; stopped
C11,both,landing checks,6fde6c6,,,,,,,,,,make ci on a clean clone: 11 passed 0 failed in 20 min 52 s
E8b,jesi_rxb,eco,6fde6c6,,,,,,,,,,second E8 attempt: shift session as E8a (overflow 88 after its incremental route of 643 nets); functional incremental global route of 5018 nets stopped after 33 min; the functional session was then run with the plain global route (E8)
E8c,jesi_rxb,eco,2a4838a,,,,,,,,,,E8's first detailed route stopped with DRT-1231 on an SE pin of an untouched net; a second detailed_route in the same session started from the partial result: 44700 violations after its first iteration; stopped
E8,jesi_rxb,eco,42ce9e5,,,,,25,0,,,,E8 with one session for each route attempt: attempt 1 stopped on DRT-1231 (an SI pin) in iteration 2; attempt 2 routed to 0 violations in 26 min 58 s (37855 after iteration 0; 3304 after 1); 0 antenna violations
S8,jesi_rxb,sign-off,42ce9e5,-809.3,,,-517.8,,0,,8445.9,,signoff of E8 without bench coverage mutants gatesim rtl drc: 17 passed; slack electrical clocks ir open; the gate copies overloaded the enable nets (108 fF) and stretched clock leaf nets (1.43 ns slew at FF)
E9,jesi_rxb,eco,f0feb0a,,,,,7,0,,,,ECO of T12 without the clock fixes: 60 scan port and 777 slew and 360 hold buffers; plain global route of 3686 nets in 5 min 53 s (overflow 7); route attempt 1 stopped on DRT-1231 (the same SE pin as E8); attempt 2 routed to 0 violations in 22 min 14 s; 45 min in all
S9,jesi_rxb,sign-off,f0feb0a,-447.2,,,-211.6,,0,,8289.2,,signoff of E9 without bench coverage mutants gatesim rtl drc: FAIL with 14 passed; routing lvs parasitics fail on an open in the trunk net core_clk_l1_1; slack electrical clocks ir open
X13,jesi_rxb,scan shift,f0feb0a,,,,,,,,,,make scan-sim SCAN_LEVELS=jesi_rxb on the E9 netlists with E6: 48 of 48 chains pass; planted breaks reported
F3,both,flat timing,f0feb0a,-447.2,,,-30.8,,,,,,E9 and E6 extracted (one trunk net partly annotated): setup -447.2 at SS func; hold -30.8 at FF func and -1.7 at FF shift
K9,jesi_rxb,trunk report,f0feb0a,,,,,,,,,,E9 extracted: taps 147.2 to 175.1 ps (spread 27.9 met); domain 395.1 to 606.5 ps (skew 211.4); columns 109.7 to 198.3 ps; all 25528 sinks outside 250 to 350 ps
M9,both,measure,f0feb0a,,,,,,,,,,make measure on E6 and E9: 6 passed; top SLVT 14.82% of 51983 cells
C12,both,landing checks,f0feb0a,,,,,,,,,,make ci on a clean clone beside E9: 11 passed 0 failed in 26 min 31 s
D1,jesi_rxb,drc,f0feb0a,,,,,,4,,,,signoff --only drc -D variant=base on T12: FAIL on 4 M7.W.3 markers (two 64 nm wide vertical M7 jogs of the trunk net core_clk_l1_1); 6062 s; the deck's other markers are of rules that stock blocks break
N2,both,synthesis trial,f27bc14+,,,,,,,39378,5925.2,,register arrays mapped word by word ahead of synth (RXB_MAP_ARRAYS): rtl on the synthesised top passes 7 of 7 (670 s) and on the synthesised partition 6 of 6; top 39378 cells and 5925.2 um2 against 39238 and 5906.6; no layout made
E10,jesi_rxb,eco,f27bc14,,,,,13,0,,,,ECO of T12 with placement estimates for changed nets and sign-off clock-gate arcs: shift 259 hold buffers; func 58 port 777 slew 119 hold buffers; GRT 4245 nets overflow 13; route attempt 3 to 0 violations in 24 min 10 s (attempts 1 and 2 DRT-1231 on scan pins); 73 min in all
S10,jesi_rxb,sign-off,f27bc14,-382.7,,,-9.4,,0,,8383.8,,signoff of E10 without bench coverage mutants gatesim rtl drc: routing lvs parasitics pass (their pending rows removed); slack electrical clocks ir open; 361 slew pins; clock slew 211.4 ps at TT; port skew 50.9 ps (1 register)
G5,jesi_rxb,grid trial,f27bc14+,,,,,0,,,,,top grid judged by signoff --only power,ir on T12 with its supply rebuilt: R2 (M5 2.88 um at offset 0.96; SRAM halo 0.54 below; link RAMs at 1.44 um) VSS 1.67% VDD 1.66% against 4.66% and 3.13%; placed with R2: grid and macros pass, first GRT after the tree 0 overflow
C13,both,landing checks,3a7cea8,,,,,,,,,,make ci on a clean clone with an empty home beside E11 and T13 at low priority: 11 passed 0 failed in 37 min 24 s
D2,jesi_rxb,drc,6f86e54,,,,,,0,,,,signoff --only drc on E10 (-j 2): PASS 3 of 3 in 2819 s on 157 of 784 windows drawn by the seed; the M7.W.3 markers of D1 are gone
E11,jesi_rxb,eco,32f0e32,,,,,2,0,,,,second ECO round (make eco2-top) on E10: shift 66 hold buffers; func 130 slew 26 hold buffers; GRT 1249 nets overflow 2; route attempt 1 DRT-1231 at the usual SE pin; attempt 2 killed for memory beside T13; attempt 3 at 12 threads to 0 violations in 21 min 42 s
S11,jesi_rxb,sign-off,32f0e32,-302.8,,,-4.0,,0,,8431.4,,signoff -D variant=eco2 of E11 without bench coverage mutants gatesim rtl drc: 16 passed; routing fails on one M6 spacing marker beside the trunk net core_clk_l1_0; slack electrical clocks ir open; 281 slew pins
T13,jesi_rxb,routed,d783f08+,-69.0,,,-199.4,0,0,49448,8115.3,,arrays mapped word by word (N2) and the G5 grid; 742 balance and 2538 hold buffers at the tree; GRT 0 overflow in 16 min 41 s; detailed route to 0 violations in 1 h 04 min on 12 threads; slack from S13 before any ECO
S13,jesi_rxb,sign-off,d783f08+,-69.0,,,-199.4,,0,49448,8115.3,,signoff -D variant=base of T13 without bench coverage mutants drc: 16 passed; rtl and ir pass every item (fail only on their pending rows); gatesim 24 of 24; slack electrical clocks open before the ECO
S13b,jesi_rxb,sign-off,d783f08+,,,,,,,,,,signoff --only power ir levels on T13 with the partition's report: ir VSS 1.67% VDD 1.98% at 173.6 mW (pass); levels pass
K13,jesi_rxb,trunk report,d783f08+,,,,,,,,,,T13 extracted: taps 151.9 to 161.0 ps (spread 9.2 met); domain 394.2 to 589.1 ps (skew 195.0); columns 38.4 to 179.4 ps; all 25528 sinks outside 250 to 350 ps
C14,both,landing checks,53a6df0,,,,,,,,,,make ci on a clean clone with an empty home beside the drc run of T13: 11 passed 0 failed in 16 min 8 s
D3,jesi_rxb,drc,d783f08+,,,,,,0,,,,signoff --only drc -D variant=base on T13 (-j 4): PASS 3 of 3 in 1596 s on 157 of 784 windows drawn by the seed; 95728 markers in rules that stock blocks break too
Q1,jesi_rxb,tree stage,43222c1+,-46.1,,,10.0,,,,,,do-cts on T13's placement with RXB_CTS_CLONE_SPREAD_UM=40: 609 clones (T13 406); make tree-slew-report 18 pins over 60 ps at TT (T13 282) worst 136.7 ps behind a balance buffer; not routed
Q2,jesi_rxb,tree stage,43222c1+,-46.1,,,10.0,,,,,,Q1 plus RXB_CTS_BALANCE_SPREAD_UM=40: 872 balance buffers (T13 742); 7 pins over 60 ps at TT worst 97.9 ps at an SRAM clock pin; not routed
E12,jesi_rxb,eco,43222c1,-101.2,-1040.0,,2.1,,0,,,,ECO of T13 with a 10% slew margin: 284 shift hold buffers; 72 slew buffers; setup repair 29 buffers 91 resized; route attempt 3 clean in 21 min 44 s; slack from V12's own extraction
V12,jesi_rxb,vt swap,43222c1,-101.0,-941.8,,2.1,,,,,,vt-top on E12: 83 swaps none put back; worst path through ECO global routes that detour around the routed wires
T14,jesi_rxb,global route,0d17f0b,-55.6,,,,0,,,,,T13 placement with Q2 tree bounds: 413 slew buffers at GRT; detailed route stopped at iteration 0 to free memory
S14,jesi_rxb,signoff,98c1301,-101.2,,,-6.0,,0,,8195.3,,full signoff run --record on V12: FAIL 24 passed; open slack (12 endpoints; shift hold), electrical (132 slew pins), clocks (clock slew 223.2 ps TT; port skew 93.9 ps); rtl and ir failed only on stale pending rows
E13,jesi_rxb,eco,98c1301,-33.5,,,-12.2,,,,,,ECO of T13 routing every signal net again: slack by its global routes; detailed route at iteration 0 when the machine was replaced; no result
C15,both,landing checks,98c1301,,,,,,,,,,make ci on a clean clone with an empty home: 11 passed 0 failed in about 29 min
P7,rxb_port,routed,8f18830,,,,,0,0,,5550.5,55.08,rebuilt on a replaced machine on 12 threads: GRT 2 min no overflow; detailed route 32 min 4 s to 0 violations
E14,rxb_port,eco,8f18830,33.9,,,10.0,,0,,,,ECO of P7: the same slack as E6
S15,rxb_port,signoff,5d7c3bf,33.3,,,3.5,,0,,5550.5,55.08,full signoff run --record on E14: SIGNOFF PASS 26 passed; every figure equals S6's
T15,jesi_rxb,tree stage,0d4d1da,-46.1,,,10.0,,,39378,,,rebuilt with the Q2 tree bounds in the config: 609 clones; 7 register clock pins over 60 ps at TT (worst 97.9 ps); equals Q2
C16,both,landing checks,a0fe155,,,,,,,,,,make ci on a clean clone with an empty home: 11 passed 0 failed in about 21 min
P8,rxb_port,routed,1d594ca,,,,,0,0,,5550.5,55.08,built a third time on a replaced machine by make signoff on 12 threads: GRT 2 min no overflow; detailed route 35 min 46 s to 0 violations
E15,rxb_port,eco,1d594ca,33.9,,,10.0,,0,,,,ECO of P8: the same slack as E6 and E14
S16,rxb_port,signoff,1d594ca,33.3,,,3.5,,0,,5550.5,55.08,full signoff run --record on E15: SIGNOFF PASS 26 passed; every figure equals S6's; gatesim 24/24 again with the B3 bench
B3,both,mutants,67e1ce8,,,,,,,,,,mirrored-port checks in the resets and stop runs: top mutants 30/30 and 18/20 (survivors 90 98); partition 28/30 and 20/20 (survivors 10 26)
C17,both,landing checks,1076a47,,,,,,,,,,make ci on a clean clone with an empty home: 11 passed 0 failed in about 25 min
T16,jesi_rxb,routed,1d594ca,,,,,0,6,39378,,,first route with the tree-stage bounds (make signoff on 12 threads): GRT 2 h 10 min (incremental route 1 h 26 min on one thread) no overflow; detailed route 1 h 27 min left 6 violations in 3 places (an M4 short to VDD)
S17,jesi_rxb,signoff,1d594ca,-440.7,,,-327.4,,6,52337,8440.2,,full signoff -D variant=base --record on T16: FAIL 23 passed; routing drc lvs fail on the router's violations; slack electrical (1393 slew pins) clocks (port skew 207.3 ps) open; bench gatesim mutants rtl ir pass
E16,jesi_rxb,eco,1d594ca,,,,-327.4,,,,,,ECO of T16: shift session found 1750 hold endpoints and stopped on DPL-0036 after 27 hold buffers; no result
F4,both,flat timing,1d594ca,-440.7,,,-327.4,,,,,,T16 and E15 extracted: setup -440.7 at SS func; hold -327.4 at FF func and -276.6 at FF shift
K14,jesi_rxb,trunk report,1d594ca,,,,,,,,,,T16 extracted: taps 151.1 to 158.2 ps (spread 7.1 met); domain 389.4 to 806.0 ps (skew 416.5); middle columns 292.4 and 416.5 ps; all 25528 sinks outside 250 to 350
X16,both,scan shift,1d594ca,,,,,,,,,,make scan-sim on T16 and E15: 48 of 48 top and 8 of 8 partition chains pass; planted breaks reported
M10,both,measure,1d594ca,,,,,,,,,,make measure on E15 and T16: 6 passed; partition 55.08%; channels 8.64 um; SLVT 25.27% partition and 16.73% top
R16,jesi_rxb,reset simulation,1d594ca,,,,,,,,,,make reset-sim: passes; the lost reset is caught
T16g,jesi_rxb,global route,1d594ca,,,,,0,,,,,T16's tree stage routed globally without the timing repair (4 threads 14 min): four of the six detoured clock nets of T16 take no detour here; two have the same detour
C18,both,landing checks,5d4bf4c,,,,,,,,,,make ci on a clean clone with an empty home: 11 passed 0 failed in about 20 min
B4,both,mutants,9536104,,,,,,,,,,hold-off rounds in the resync run: top mutants 30/30 and 18/20 (survivors 90 98); partition 29/30 and 20/20 (survivor 26)
T17,jesi_rxb,global route,01694af,-47.0,-519.6,,1.6,0,,,,,route-top from T16 tree stage with the repair on unbounded routes: GRT stage 14 min 36 s no overflow; 27 of 2179 clock nets given back their unbounded guides; detailed route lost with the machine at iteration 0 (29751 violations)
C19,both,landing checks,175e4d7,,,,,,,,,,make ci on a clean clone with an empty home: 11 passed 0 failed in 24 min
P9,rxb_port,routed,175e4d7,,,,,0,0,,5550.5,55.08,built a fourth time on a replaced machine on 12 threads beside the top: GRT no overflow; detailed route 1 h 17 min to 0 violations; figures equal P8
E17,rxb_port,eco,175e4d7,33.9,,,10.0,,0,,,,ECO of P9: the same slack as E15
S18,rxb_port,signoff,4eb762d,33.3,,,3.5,,0,,5550.5,55.08,full signoff run --record on E17 with the B4 bench: FAIL 25 passed; gatesim 23 of 24 (resync on the routed netlist from every start); every figure equals S16
GS2,rxb_port,gatesim diagnosis,4eb762d,,,,,,,,,,S18's routed netlist with the SE of its 172 inferred clock gates moved from test_mode to scan_en: resync passes from the first random start; test-mode first frames 16 or 17 against 18
P10,rxb_port,global route,2f69b10,2.9,,,10.0,0,,,,,partition with the inferred clock gates tied to scan_en (172 gates): tree stage setup +2.9 ps hold +10.0 ps; GRT no overflow with 97 hold buffers; detailed route stopped in its first iteration to free the machine
C20,both,landing checks,d9eca86,,,,,,,,,,make ci on a clean clone with an empty home (inferred gates on scan_en): 11 passed 0 failed in 37 min beside the top sign-off and flat timing
T18,jesi_rxb,routed,175e4d7,,,,,0,0,,,,rebuilt from synthesis on P9's early views (12 threads beside other runs): GRT stage equals T17; detailed route 0 violations after 17 iterations in 2 h 44 min; no clock net over 2.5 times its span (make clock-net-report)
K15,jesi_rxb,trunk report,175e4d7,,,,,,,,,,T18 extracted: taps 151.3 to 161.3 ps (spread 10.0 met); columns 45.5 to 81.6 ps; domain 385.9 to 588.5 ps (skew 202.6); all 25528 sinks outside 250 to 350
F5,both,flat timing,175e4d7,-112.0,,,-36.7,,,,,,T18 and E17 extracted: setup -112.0 at SS func; hold -3.8 SS func -12.2 FF func -36.7 SS shift; every parasitic annotated
X17,both,scan shift,175e4d7,,,,,,,,,,make scan-sim on T18 and E17: 48 of 48 top and 8 of 8 partition chains pass; planted breaks reported
M11,both,measure,175e4d7,,,,,,,49726,,,make measure on E17 and T18: 6 passed; partition 55.08%; channels 8.64 um; SLVT 25.27% partition and 17.81% top (49726 cells)
R17,jesi_rxb,reset simulation,d9eca86,,,,,,,,,,make reset-sim: passes; the lost reset is caught
S19,jesi_rxb,signoff,d9eca86,-112.0,,,-6.1,,,,,,signoff -D variant=base -j 4 on T18 (not finished): slack electrical clocks open; port skew 44.9 ps at SS on 1 of 619; routing and lvs fail only on stale pending rows (removed); gatesim 23 of 24 (resync as S18); rtl mutants drc not reported
E18,jesi_rxb,eco,3c69bb4,-6.8,,,10.0,,,,,,ECO of T18: shift 211 hold buffers from -161.9 ps to +10.0; func setup -112.0 to -6.8 ps on its estimates; detailed route not finished in the session
P11,rxb_port,routed,be28cc5,2.9,,,10.0,0,0,,,,inferred clock gates on scan_en (172): tree stage +2.9/+10.0 ps; GRT no overflow with 97 hold buffers; detailed route 1 h 07 min on 12 threads to 0 violations
E19,rxb_port,eco,be28cc5,23.3,,,10.0,,0,,,,ECO of P11: 15 shift hold buffers; func +23.3/+10.0 ps on its estimates; route attempt 2 to 0 violations after DRT-1231 on one scan pin
S20,rxb_port,signoff,cf913cc,22.8,,,1.1,,0,,5546.6,,full signoff run --record on E19: FAIL 25 passed; gatesim 24 of 25 items: every bench run passes on the routed netlist and only the stale pending row rxb_port:gatesim fails (removed)
S21,rxb_port,signoff,cea5565,22.8,,,1.1,,0,,5546.6,,full signoff run --record on E19 after the stale row was removed: SIGNOFF PASS 26 passed; figures equal S20
C21,both,landing checks,cea5565,,,,,,,,,,make ci on a clean clone with an empty home at low priority beside T19's detailed route: 11 passed 0 failed in 59 min
X18,rxb_port,scan shift,cea5565,,,,,,,,,,make scan-sim SCAN_LEVELS=rxb_port on E19: 8 of 8 chains pass; planted break in chain 2 reported
T19,jesi_rxb,routed,cf913cc,-16.0,,,10.0,0,2,,,,inferred gates on scan_en (227) with the restitch fix: GRT 37 min no overflow (-16.0/+10.0 ps on estimates); detailed route 2 h 44 min on 12 threads to 2 metal spacing violations; final stage not reached
GS3,jesi_rxb,sign-off,2f22092,,,,,,,,,,signoff --only gatesim -D variant=base -j 3 on T19 (911 s): every bench run passes on the synthesised and the routed netlist (24 of 24) resync among them; failed only on the stale row jesi_rxb:gatesim which was removed
K16,jesi_rxb,trunk report,2f22092,,,,,,,,,,T19 base extracted with E19: taps 151.1 to 155.7 ps (spread 4.7 met); columns 30.5 to 83.9 ps (column 1 over 80); partitions 536.5 to 578.8 ps against top 340.2 to 433.4; domain skew 238.6 ps; 24829 sinks outside 250 to 350; make clock-net-report on T19: 0 of 1809 clock nets over 2.5 times their span
E20,jesi_rxb,eco,2f22092,-44.9,,,7.2,,,,,,ECO of T19 with every signal net routed again: shift session 284 hold endpoints from -121.1 ps; func session read setup -393.8 ps on T19's extraction and ended at -44.9/+7.2 ps on its global routes (25 min 28 s); detailed route stopped at the landing time in iteration 5 (51499 then 15457 11012 8330 7025 violations) so no result
S22a,jesi_rxb,signoff,b83d61b,,,,,,,,,,signoff --only lock design bench coverage mutants (-j 3): 5 passed; bench 20 of 20; mutants 2 of 2 with survivors 90 and 98; line rate 100% ACK 20 cycles XOFF 6 cycles
T20a,jesi_rxb,tree stage,b83d61b+,4.8,,,10.0,,,,,,T19's synthesis and floorplan placed again with the clock balance leaving the partition pins out: 473 balance buffers; 1061 hold buffers (T19 5818); partitions 376 to 416 ps by placement estimates; bank pair 0's memories at 477 ps; global route stopped
T20,jesi_rxb,routed,41384f8,0.6,0.0,,9.9,0,0,,,,"T20a with the bank-pair gates on the taps: tree stage +3.0/+10.0 ps with 496 balance and 1141 hold buffers; GRT stage 28 min 50 s (T19 37 min 54 s) no overflow 18.37% 246 hold buffers; 11 of 1777 clock nets given unbounded guides; trunk report by placement estimates: domain 351.5 to 421.5 ps skew 70.1 every column within 80 ps; not routed; detailed route from the global-route database (19:05 to 22:06, 12 threads): 0 violations after the 14th iteration in 3 h 00 min 58 s (24.6 GB), its guide-tile iterations on one thread; fill, final report and GDS on E19's routed views 8 min"
C22,both,landing checks,41384f8,,,,,,,,,,make ci on a clean clone with an empty home at low priority after the clock and scan-list changes: 11 passed 0 failed in about 27 min
C23,both,landing checks,144e82f,,,,,,,,,,make ci on a clean clone with an empty home after the records and pending rows: 11 passed 0 failed in about 32 min
W12,rxb_port,power,47a5745,-23.5,,,,,,,,,make tree-trial TRIAL=stock on P11's placed database (tree alone; placement estimates): the flow's tree; idle 4.680 mW against 14.902 mW (31.4%); 136 and 63 cells above the gates
W13,rxb_port,power,47a5745,-8.8,,,,,,,,,tree trial with BUFx12f BUFx8 BUFx6f BUFx4f: idle 3.158 mW against 11.855 mW (26.6%); core_clk registers 190.5 to 233.5 ps
W14,rxb_port,power,47a5745,-5.8,,,,,,,,,tree trial W13 with the gates clustered ten at a time within 60 um: idle 2.712 mW against 11.409 mW (23.8%); core_clk registers 188.9 to 236.0 ps; tree 361.5 um2 (W12 602.6)
W15,rxb_port,power,47a5745,-36.9,,,,,,,,,tree trial with BUFx8 BUFx6f BUFx4f and W14's clustering: idle 2.344 mW against 10.763 mW (21.8%); core_clk registers spread 66.5 ps
P12,rxb_port,global route,1c903cd,35.3,0.0,,10.0,0,,,,,P11's placement with RXB_PORT_TREE=clustered (tree trial W14) from the tree stage on 3 threads: tree stage +0.2/+10.0 ps with 1002 hold buffers (P11 1149); global route no overflow (24.62%) in 13 min 11 s; slack on placement estimates +35.3/+10.0 ps (P11 by the same script +26.8/+10.0); idle 2.713 mW against 11.562 mW (23.5%) on estimated parasitics
C24,both,landing checks,e70f89f,,,,,,,,,,make ci on a clean clone with an empty home at low priority beside T20's detailed route: 11 passed 0 failed in about 38 min (21:26 to 22:04)
K17,jesi_rxb,trunk report,04c5b1b,,,,,,,,,,T20 base extracted with E19: taps 150.5 to 158.1 ps (spread 7.7 met); columns 32.9 to 83.1 ps (column 2 over 80); partitions 369.4 to 413.9 ps; domain 337.1 to 425.1 ps skew 88.0 ps (met; T19 238.6); 25212 of 25528 sinks outside 250 to 350 ps; rx_clk 202.0 to 219.3 ps; 0 of 1777 clock nets over 2.5 times their span
F6,both,flat timing,04c5b1b,19.1,,,-15.4,,,,,,T20 base with E19 in each partition: setup met at every corner; hold -1.9 (SS func) -15.4 (FF func) -1.2 (TT func) -70.2 (SS shift) -50.2 (FF shift) -56.5 (TT shift) ps; boundary hold -15.4 ps at FF func
S22,jesi_rxb,signoff,04c5b1b,-393.8,,,-121.1,,2,,8110.2,,full signoff -D variant=base -j 8 --record on T19 (21:52 to about 23:09): FAIL 24 passed; routing fails on the router's 2 spacing violations; drc finds nothing in 157 of 784 windows and fails only on the stale pending row (removed); slack electrical (1635 slew pins) clocks (port skew 48.8 ps) open; gatesim 24 of 24 mutants (survivors 90 98) rtl bench coverage lvs ir pass
S23,jesi_rxb,signoff,04c5b1b,19.6,,,-141.0,,0,,7973.6,,signoff --only layout and timing checks -D variant=base -j 6 on T20: PARTIAL 16 passed; routing lvs ir power pass; setup met at every corner; hold -11.6 ps func -141.0 ps shift; port skew 39.7 ps met; 22 clock pins over slew at TT; 201 slew pins at SS; 16 unbuffered scan ports
S23b,jesi_rxb,signoff,04c5b1b,,,,,,2,,,,signoff --only drc gatesim rtl -D variant=base -j 8 on T20: gatesim 24 of 24 pass; rtl passes (7 of 7); drc open on 2 M6.W.3 markers at (436.02 and 436.27 84.69) um in 157 of 784 windows
X19,both,scan sim,04c5b1b,,,,,,,,,,make scan-sim on T20 base with E19: partition 8 of 8 and top 48 of 48 chains return the pattern (56 passed); the planted breaks fail (partition 7 of 8; top 45 of 48)
M12,both,measure,04c5b1b,,,,,,,,,,make measure on E19 and T20 base: partition 55.04% of its core (limit 56%); channels 8.64 um; SLVT 25.26% partition 17.65% top; 6 passed
C25,both,landing checks,571cf0b,,,,,,,,,,make ci through .ci/run on a clean clone with an empty home on a new machine (00:51 to 01:16): 11 passed 0 failed
P13,rxb_port,routed,571cf0b+,,,,,0,0,,,,the partition from synthesis with RXB_PORT_TREE=clustered on 10 threads on a new machine (make abstract-port-early and port-views): tree stage +0.2/+10.0 ps with 1002 hold buffers (equal to P12); global route 2 min 22 s no overflow (24.62%); detailed route 37 min 8 s to 0 violations (14.5 GB)
E21,rxb_port,eco,571cf0b+,37.8,,,10.0,,0,,,,ECO of P13: shift session 9 hold buffers and 4 reset release buffers; func +37.8/+10.0 ps on its extraction and estimates with 72 hold buffers and 1 scan port buffer; ECO route attempt 1 to 0 violations; views one session a corner
S24,rxb_port,signoff,571cf0b+,36.8,,,3.4,,0,,5286.9,,full signoff run --record -j 4 on P13/E21 (02:02 to 02:38): SIGNOFF PASS 26 passed; gatesim 24 of 24; mutants 2 of 2 (survivor 26); drc on 36 of 112 windows; power 8.69 mW (E19 11.72)
W16,rxb_port,power,571cf0b+,,,,,,,,,,tests/power/run_power.sh on routed E21 with its SPEF: idle 2.669 mW against 11.571 mW (23.1%; W10 on the stock tree 31.3%); free-clock registers 0.557 mW idle of which u_pcs_decode 0.270
X20,rxb_port,scan sim,571cf0b+,,,,,,,,,,make scan-sim SCAN_LEVELS=rxb_port on E21: 8 of 8 chains return the pattern (longest 941); the planted break in chain 2 fails
W17,rxb_port,power,1ba176a,-5.8,,,,,,,,,tree trial W14 with -delay_buffer_derate 0.5 on P13's placement: equal to W14 (23.8%); the option changed nothing
W18,rxb_port,power,1ba176a,-23.4,,,,,,,,,tree trial with W13's list and gates clustered twenty at a time within 80 um: idle 2.553 mW against 11.250 mW (22.7%); core_clk registers spread 58.1 ps
W19,rxb_port,power,1ba176a,,,,,,,,,,tree trial W14 with -no_insertion_delay: idle 2.195 mW against 10.892 mW (20.2%); core_clk registers 117.7 to 238.3 ps (spread 120.6; over the region skew of 80 ps)
W20,rxb_port,power,1ba176a,-37.0,,,,,,,,,tree trial with W15's list and W18's clusters: idle 2.238 mW against 10.657 mW (21.0%); core_clk registers spread 72.8 ps
K18,both,trunk report,5e86a46,,,,,,,,,,make trunk-report on T21's global-route database (placement-estimated SPEF) with E21 extracted: taps 162.0 to 163.5 ps (spread 1.5); partitions 356.7 to 400.8 ps (T20's estimate with E19 381.9 to 421.5); columns 36.7 to 61.2 ps; domain 356.7 to 436.1 ps skew 79.4 ps; all 25528 sinks above 350 ps; rx_clk 168.5 to 197.7 ps
T21,jesi_rxb,routed,571cf0b+,-44.3,-312.0,,10.0,0,0,,,,"the top on E21's views: tree stage +0.4/+10.0 ps with 510 balance and 4627 hold buffers (T20 1141; nearly all on the partitions' pcs_data pins); GRT 17 min 53 s on 5 threads no overflow 18.22% (286 hold buffers; -44.3/+10.0 ps on its estimates); detailed route 1 h 06 min 58 s on 10 threads to 0 violations (23.8 GB); final and GDS 4 min"
S25,jesi_rxb,signoff,5e86a46,-35.3,,,-158.7,,,,7984.1,,"signoff --only layout and timing checks -D variant=base -j 6 on T21 before its ECO: FAIL 17 passed; clocks pass (port skew 36.3 ps, clock slew 47.9 ps) and fail only on the stale row jesi_rxb:clocks (removed); setup -35.3 ps SS (11); hold -26.0 ps FF func (180), shift -158.7 ps; removal -51.3 ps; scan output hold -88.4 ps; 127 slew pins SS; 15 unbuffered scan ports; IR 1.67%; power 160.6 mW"
K19,both,trunk report,5e86a46,,,,,,,,,,"make trunk-report on T21 base routed and extracted with E21: taps 159.4 to 162.9 ps (spread 3.5 met); columns 42.7 to 69.0 ps (all met); partitions 352.1 to 398.6 ps; domain 352.1 to 439.1 ps skew 87.0 ps (met); all 25528 sinks above 350 ps; rx_clk 167.3 to 197.1 ps"
F7,both,flat timing,5e86a46,-35.3,,,-32.3,,,,,,"T21 base with E21 in each partition: setup -35.3 ps SS func, met elsewhere; hold +6.1 (SS func) -32.3 (FF func; across partition pins -32.3) -7.8 (TT func) -54.9 (SS shift) -40.2 (FF shift) -45.4 (TT shift) ps"
M13,both,measure,5e86a46,,,,,,,,5286.9,52.46,"make measure on E21 and T21 base: partition 52.46% of its core (limit 56%); channels 8.64 um; SLVT 25.40% partition 17.73% top; 6 passed"
X21,jesi_rxb,scan sim,5e86a46,,,,,,,,,,"make scan-sim SCAN_LEVELS=jesi_rxb with RXB_TOP_VARIANT=base on T21: 48 of 48 chains return the pattern; the planted break fails (45 of 48)"
W21,both,power,f690826,,,,,,,,,,"RXB_TOP_VARIANT=base tests/power/run_power.sh --top on T21 before its ECO with four E21 partitions: idle 40.120 mW against 115.452 mW (34.8%; W11 36.8%); top clock 16.232 mW of the top's 29.444 mW idle; memories 8.373 mW; free-clock registers 3.210 mW"
C26,both,landing checks,7a72d0d,,,,,,,,,,make ci through .ci/run on a clean clone with an empty home at low priority beside E22's detailed route (03:46 to 04:08): 11 passed 0 failed
E22,jesi_rxb,eco,f690826,0.3,,,6.0,,0,,,,"make eco-top TOP_CORES=10 on T21 (03:23 to 05:09): shift session 262 hold buffers from -158.7 ps and 2 reset release buffers; func session 41 scan port buffers, 59 slew buffers, 28 hold buffers, +0.7/+10.0 ps on the extraction; every signal net routed globally again (no overflow), then -34.5/-42.0 ps repaired to +0.3/+6.0 ps with 49 buffers and 273 hold buffers; ECO route attempt 1 to 0 violations (about 80 min); core_clk_tap3 left open with no router violation"
S26a,jesi_rxb,signoff,f690826,-11.3,,,-14.7,,,,8111.1,,"signoff --only layout and timing checks -D variant=eco -j 6 on E22: FAIL 15 passed; routing and lvs fail on core_clk_tap3 open at g_pair[6].u_gate/u_icg/CLK (with 3 M6 spacing and 2 M6 min-area markers on it), parasitics on the same net; setup -11.3 ps SS (2); hold -2.4 ps FF func (4), shift -7.4 ps (5), scan output hold -14.7 ps (12); 11 slew pins SS (worst 356.2 ps), 2 at TT and FF; clocks pass; power 160.8 mW"
X22,jesi_rxb,scan sim,f690826,,,,,,,,,,"make scan-sim SCAN_LEVELS=jesi_rxb with RXB_TOP_VARIANT=eco on E22: 48 of 48 chains return the pattern; the planted break fails (45 of 48)"
M14,both,measure,f690826,,,,,,,,8111.1,36.73,"make measure on E21 and E22: partition 52.46%; channels 8.64 um; SLVT 25.40% partition 17.17% top; 6 passed"
S26b,jesi_rxb,signoff,e0c6d03,,,,,,0,,,,"signoff --only drc,gatesim,rtl,design,bench,coverage,mutants -D variant=eco -j 5 on E22 (05:10 to 06:00): design, bench 20 of 20, coverage, gatesim 24 of 24, mutants 2 of 2 (survivors 90 and 98) and rtl 7 of 7 pass; drc finds nothing in 157 of 784 windows and fails only on the stale row jesi_rxb:drc (removed)"
E23,jesi_rxb,eco repair,e0c6d03,,,,,,,,,,"make eco-open-top TOP_CORES=10 on E22 (RXB_ECO_OPEN_NETS=core_clk_tap3): run 1 (05:20 to 05:37) stopped on DRT-1231 at g_reader[3].u_reader/fifo[7][65] SE; attempt 1 of the next run on pin_end_seq[33] SE; attempt 2 (05:52) passed pin access with 866 violations after iteration 0 and 717 after the first, and was stopped at 06:19 in its second iteration for the landing time; no result"
C27,both,landing checks,0d0a8a1,,,,,,,,,,make ci through .ci/run on a clean clone with an empty home (06:19 to 06:41): 11 passed 0 failed
P14,rxb_port,routed,bb12344,,,,,0,0,,,,"the partition from synthesis on the mended FIFO (make abstract-port-early and port-views, PORT_CORES=10, 20:29 to 21:50): tree stage +3.7/+10.0 ps with 1056 hold buffers; global route no overflow (24.50%); detailed route 39 min 14 s to 0 violations (14.5 GB)"
E24,rxb_port,eco,bb12344,31.2,,,10.0,,0,,,,"first ECO round of P14 (now the variant eco1): shift session 9 hold buffers (-42.6 to +11.2 ps); func session 71 slew buffers and 90 hold buffers to +31.2/+10.0 ps; ECO route attempt 1 to 0 violations"
S27,rxb_port,signoff,bb12344,,,,-7.0,,,,,,"signoff --record -j 4 on E24 (21:52 to 22:14, stopped after ir when the ECO got a second round; not recorded): slack fails on hold in shift at FF, -7.0 ps on 4 endpoints (write_gray into u_write_gray_sync stage1); 21 other checks pass"
E25,rxb_port,eco,9af912e,31.2,,,10.0,,0,,,,"second ECO round on E24 (make eco-port PORT_CORES=5, 22:33 to 22:50) with RXB_ECO_ICG_ARCS=1 in its shift session: -7.0 ps seen, 14 hold buffers on 11 endpoints to +10.0 ps; func +31.2/+10.0 ps with nothing to repair; ECO route attempt 1 to 0 violations; views one session a corner. Two earlier starts of this round without the setting (both corners, then CORNERS=fast) read +11.2 ps and were stopped"
S28,rxb_port,signoff,9af912e,31.2,,,10.0,,0,,5301.2,,"signoff --record -j 4 on E25 (22:51 to 23:24): FAIL 25 passed; gatesim 22 of 24 (priority seed 3 against the bench's fixed 16-cycle pri_en window, mended at 819aaad; --only gatesim then passed 24 of 24); power 8.73 mW; mutants 2 of 2 with survivors 25 and 109 (109 caught by the bench at 578bbdb)"
X23,rxb_port,scan sim,578bbdb,,,,,,,,,,"make scan-sim SCAN_LEVELS=rxb_port on E25: 8 of 8 chains return the pattern (longest 942); the planted break in chain 2 fails"
T22,jesi_rxb,routed,bb12344,,,,,0,0,,,,"make cts-top and grt on 5 threads on P14's early views (20:47 to 21:30): 514 balance buffers, core_clk registers 367.5 to 425.9 ps, 2256 hold buffers (T21 4627); global route no overflow (18.71%), setup -15.5/hold +9.8 ps on estimates; detailed route on 10 threads 1 h 24 min to 0 violations (23.3 GB); final on E25's views"
K21,jesi_rxb,trunk report,9af912e,,,,,,,,,,"make trunk-report on T22 before its ECO with E25: taps 150.1 to 153.5 ps (spread 3.4); column 1 top 109.2 ps (over 80), other regions within 80; domain 337.7 to 469.9 ps, skew 132.1 ps (over 100); 24853 of 25532 sinks outside 250 to 350 ps"
S29,jesi_rxb,signoff,9af912e,-2.5,,,-148.0,,,,7993.5,,"signoff --only layout and timing checks -D variant=base -j 3 on T22 (23:03 to 23:31): FAIL 15 passed; routing, lvs and parasitics clean and fail only on the stale E22 rows; setup -2.5 ps SS (10); hold -37.7 ps FF func (235), shift -148.0 ps SS; removal -32.1 ps; scan output hold -74.4 ps; 206 slew pins at SS; power 125.8 mW"
W22,rxb_port,power,578bbdb,,,,,,,,,,"bash tests/power/run_power.sh (POWER_JOBS=2) on E25 with its SPEF at the typical corner: idle 2.721 mW against 11.601 mW, 23.5% (W16 on E21: 23.1%); over 20%"
S30,rxb_port,signoff,578bbdb,31.2,,,10.0,,0,,5301.2,,"full signoff run --record -j 4 on E25 (23:44 to 00:22): SIGNOFF PASS 26 passed; gatesim 24 of 24; mutants 2 of 2 (survivor 25); drc clean; power 8.73 mW"
M15,both,measure,5f8a5f7,,,,,,,,8125.8,52.60,"make measure MEASURE_STAGE=6_final MEASURE_TOP_VARIANT=eco on E25 and E26: partition 52.60% (5,301.2 um2 of cells in 10,077.7 um2); channels 8.64 um; SLVT 25.51% partition and 17.57% top; top 49,112 standard cells, 36.80% of its core outside the macros; 6 passed"
F8,jesi_rxb,flat timing,5f8a5f7,-25.6,,,-19.7,,,,,,"make flat-timing FLAT_JOBS=4 on E26 with E25 (every loaded driver annotated): setup -25.6 ps SS func; hold -19.7 ps FF func (scan_in[4] into reader 0 FIFO), -10.4 ps across partition pins, -3.9 ps TT func; shift met at every corner"
E26,jesi_rxb,eco,9af912e,1.5,,,7.0,,0,,,,"make eco-top TOP_CORES=10 on T22 (23:03 to 00:33): shift session 274 hold buffers from -148.0 ps and 1 reset release buffer; func session 44 scan port buffers, 54 slew buffers, 23 hold buffers, +2.6/+10.0 ps on its estimates; every signal net routed again globally, then -22.2/-41.1 ps repaired to +1.5/+7.0 ps with 63 buffers and 178 hold buffers; ECO route attempt 1 to 0 violations"
S31a,jesi_rxb,signoff,5f8a5f7,-25.6,,,-6.0,,,,8125.8,,"signoff --only layout and timing checks -D variant=eco -j 4 on E26 (00:34 to 00:53): FAIL 15 passed; lvs and parasitics clean and fail only on the stale E22 rows (removed); routing: 2 M6 spacing markers on core_clk_tap3; setup -25.6 ps SS (3, u_ring/addr into u_regs/rdata); hold -6.0 ps FF func (8) and shift (9); removal and scan output hold met; 22 slew pins at SS (worst 362.0 ps); power 161.0 mW"
K22,jesi_rxb,trunk report,5f8a5f7,,,,,,,,,,"make trunk-report on E26 with E25: taps 151.4 to 154.3 ps (spread 2.9); column 1 top 95.4 ps (over 80), other regions within 80; domain 338.6 to 463.0 ps, skew 124.4 ps (over 100); 24919 of 25532 sinks outside 250 to 350 ps"
X24,jesi_rxb,scan sim,5f8a5f7,,,,,,,,,,"make scan-sim SCAN_LEVELS=jesi_rxb with RXB_TOP_VARIANT=eco on E26: 48 of 48 chains return the pattern; the planted breaks (chains 3, 26, 27) fail"
C28,both,landing checks,5f8a5f7,,,,,,,,,,".ci/run on a clean clone with an empty home (env -i, nice -n 10, 00:22 to 00:48, beside E26 and S31): 11 passed 0 failed"
S31b,jesi_rxb,signoff,5f8a5f7,,,,,,2,,,,"signoff --only drc,gatesim,rtl,design,bench,coverage,mutants -D variant=eco -j 4 on E26 (00:34 to 01:26): design, bench 20 of 20, coverage, gatesim 24 of 24, mutants 2 of 2 (30/30 and 18/20; survivors 90 and 98) and rtl 7 of 7 pass; drc fails on 2 M6.W.3 markers at (492.89, 89.04) and (492.98, 89.04) um on the jog of core_clk_tap3, in 157 of 784 windows"
W23,jesi_rxb,power,5f8a5f7,,,,,,,,,,"RXB_TOP_VARIANT=eco bash tests/power/run_power.sh --top (POWER_JOBS=4) on E26 with E25: idle 40.309 mW against 115.748 mW, 34.8% (W21 on T21: 34.8%); over 20%"
C29,both,landing checks,c79660a,,,,,,,,,,".ci/run on a clean clone with an empty home (env -i, 01:27 to 01:55): 11 passed 0 failed; the commits after it change only documents and records"
S32,rxb_port,signoff,9ff52ec+,31.2,,,10.0,,0,,,,"signoff run signoff/rxb_port.toml -j 4 --record on E25 (02:56 to about 03:30) while the reader was being changed: SIGNOFF PASS 26 passed; its bench was built from a mix of old and new files, so S35 replaces it"
S33,rxb_port,signoff,2ceb790,,,,,,,,,,"signoff run signoff/rxb_port.toml -j 4 --record on E25, stopped at 05:09 after ir and drc passed, since the reader changed again (d5c7738)"
S34b,jesi_rxb,signoff,d5c7738,,,,,,,,,,"signoff --only rtl,bench,coverage,mutants -D variant=eco -j 4 (05:10 to 05:35): bench 20 of 20, coverage, mutants 2 of 2 with survivors 30, 90, 93, 99 and 100; rtl compared the new RTL with T22's ECO netlist, which was still on disk, so its fail says nothing of T23"
C30,both,landing checks,d5c7738,,,,,,,,,,".ci/run on a clean clone with an empty home (env -i, nice -n 10, 05:32 to 06:26, beside the detailed route and S35): 11 passed 0 failed"
S35,rxb_port,signoff,d5c7738,31.2,,,10.0,,0,,,,"signoff run signoff/rxb_port.toml --out build/signoff/rxb_port -j 3 --record on E25 (05:40 to 06:27): SIGNOFF PASS 26 passed; setup +31.2 ps, hold +10.0 ps, cell area 5301.2 um2, 8.73 mW, gatesim 24 of 24, mutants 2 of 2 (survivor 25)"
S36c,jesi_rxb,signoff,ad0d0af,,,,,,,,,,"signoff --only bench,coverage,mutants -D variant=eco -j 3 (06:28 to 06:42): bench 20 of 20, coverage, mutants 2 of 2 with survivors 90 and 100 alone (93, 99 and 30 caught by the new bench cases)"
T23,jesi_rxb,routed,d5c7738,,,,,0,3,,,,"placed on P14/E25's routed views (TOP_PLACE_VIEWS) with the column sinks hung again where they stand: tree stage 710 clones, 304 sinks moved by FLW-0947, 443 balance buffers, 4267 hold buffers, +1.1/+10.0 ps; tree-stage trunk measure domain 331.9 to 405.6 ps (73.7); global route 18 min 26 s on 11 threads, no overflow (20.29%), probe on its estimates -100.6/-13.4 ps; detailed route 1 h 20 min on 13 threads to 3 violations (M3/M4 spacing against VDD at 134.66 134.2 to 134.7 um, g_group[0]); three placements before it at 22952ed, 1c729cd and 2ceb790 stopped (runs/README.rst)"
K23,jesi_rxb,trunk report,f16040b,,,,,,,,,,"make trunk-report on T23 before its ECO with E25: taps 156.7 to 164.2 ps (spread 7.5); columns 42.4 to 51.3 ps, pair gates up to 27.6 ps, partition gates 49.1 ps (all within 80); domain 320.6 to 398.8 ps, skew 78.1 ps (within 100); 24549 of 26164 sinks outside 250 to 350 ps"
S36a,jesi_rxb,signoff,fcf7c54,-108.0,,,-139.3,,3,,,,"signoff --only the layout and timing checks -D variant=base -j 3 on T23 before its ECO (07:05 to 07:29, beside the ECO): 17 passed, LVS, parasitics, clocks, crossings, IR, equiv among them; open: slack (setup -108.0 ps on 40 endpoints, g_group[0] pair_select into reader 0's FIFO; func hold -7.8 ps at FF; shift hold -139.3 ps; removal -57.7 ps; scan output hold -47.8 ps), electrical (475 slew pins at SS, worst 673.5 ps; 1 capacitance pin) and routing (the router's 3 spacing markers)"
S36d,jesi_rxb,signoff,bce925f,,,,,,,,,,"signoff --only rtl -D variant=base -j 2 on T23 before its ECO: 7 of 7 (every register, output and macro input of the RTL matches the routed netlist)"
S36e,jesi_rxb,signoff,bce925f,,,,,,4,,,,"signoff --only drc,gatesim -D variant=base -j 6 on T23 before its ECO (07:37 to 08:03): gatesim 24 of 24; drc 2 M4.S.1 markers at (134.71, 134.72) um, where the router left its spacing marker, and 2 M6.W.3 at (350.01, 85.33) and (349.42, 85.33) um, in 157 of 784 windows"
E27,jesi_rxb,eco,2aaa419,37.2,,,-1.0,,,,,,"make eco-top TOP_CORES=12 RXB_ECO_REROUTE_ALL=0 RXB_ECO_FULL_GRT=0 on T23 (07:23 to 08:07): shift session 545 hold buffers and 2 release buffers; func session 42 scan port buffers, 188 slew buffers, 192 hold buffers, +37.2/-1.0 ps on its estimates, 10917 cells changed; incremental global route of 21001 nets, then its detailed route read 29137 violations after iteration 0 and was stopped for lack of time. A first make eco-top with every net routed again (07:01 to 07:23) was stopped after its func session"
C31,both,landing checks,c5f4c33,,,,,,,,,,".ci/run on a clean clone with an empty home (env -i, 08:07 to 08:25): 11 passed 0 failed; the commit after it changes only a document and records"
