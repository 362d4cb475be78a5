run,rtl_commit,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,note
syn1,before b13db69,synthesis,,,,,,11327,first synthesis at TAPS 4: 66883 cells; TAPS 3/4/5 sweep chose TAPS 3
pl1,b13db69,detail placement,-136,-33224,,0,,12285,TAPS 4 two-half multiplies: 17 to 27 levels in the first multiply stage
pl2,4a8188f,detail placement,+81,0,,0,,,Booth carry-save lanes; 8366 TIELO cells from constants held at module boundaries
pl3,4a8188f,detail placement,+70,0,,0,,9449,SYNTH_OPT_HIER; 49498 cells at synthesis; gpl overflow 0.099; utilization 47.9%
cts1,before 4a8188f,clock tree and repair,+54.9,0,+14.7 (FF),,,9659,core_clk insertion 314.6 ps skew 41.0 ps; gates 31 to 95 ps; placement parasitics
route1,before 4a8188f,detailed route,+56.6,0,+7.9 (FF),0,0,,extracted at SS/FF; core_clk insertion 283.0 ps skew 48.1 ps; 0 antenna
full1,92ab32b,detailed route,+40.7,0,+0.4 (FF),0,0,9634,make from scratch; sign-off on route+fill: all pass but clock slew (37 capture flops 95 ps at TT)
full1-eco,92ab32b,ECO round 1,+42.4,0,-4.0 (FF),0,0,,two slow clock leaves moved; 14 hold buffers; every net rerouted; 6 macro wd_in pins miss hold at FF
full1-hold,92ab32b,hold ECO round,+42.3,0,+7.1 (FF),0,0,,48 hold buffers; 1907 nets rerouted; flow extraction
syn2,92ab32b,synthesis,,,,,,9426,TAPS 3/4/5 recount with the make synth recipe: 49778/61606/58053 cells; matrix 32685/44050/40624; TAPS 3 stands; bench passes at TAPS 4 and 5
preview1,92ab32b,ECO round 1,+42.0,0,-2.7 (FF),0,0,,flow of 4537a86 (leaf buffers moved at the clock stage); routed +6.7 hold; ECO moved 2 slow branch drivers and rerouted 992 nets; stopped in the second round
full2,92ab32b,sign-off,+42.9,0,+1.0 (FF),0,0,9717,clean checkout of e6d6327 by make signoff; no ECO round needed; SIGNOFF PASS both modes
hold1,92ab32b,hold ECO round (probe),+42.7,0,+10.3 (FF),,0,,probe on full2 9_eco.odb: hold round run below the 10 ps margin; 18 hold buffers; 1221 nets rerouted; not judged by sign-off
release1,92ab32b,release (make release),+42.9,0,+1.0 (FF),0,0,9717,clean checkout of e5c602d (tag v1.0); databases byte-identical to full2; rebuilt 9/9; signoff --release SIGNOFF PASS
full3,92ab32b,sign-off,+32.5,0,+13.5 (FF),0,0,9610,flow of 477af88 in the working build with keys from committed files; chains by clock region; swept netlist on the new outline; one ECO round (slew and hold); SIGNOFF PASS both modes
release2,92ab32b,release (make release),+32.5,0,+13.5 (FF),0,0,9610,fresh clone of 84e573f; every stage rebuilt; own step failed on the clock report bad input; again at a92b8d2 with no stage rerun; rebuilt 9/9; record 21/21; signoff --release SIGNOFF PASS
eco1,92ab32b + eco/over_range,ECO route,-38.0,,+15.8 (FF),,0,,first ECO trial on release2's database; 236 cells added; new paths repaired without wire; flow extraction
eco2,92ab32b + eco/over_range,ECO sign-off,+29.3,0,+15.9 (FF),,0,,372 cells added 15 removed 781 nets rerouted; equiv rtl gatesim failed on 38 pclk-side registers (COMMAND check missed by random vectors); 27 checks passed
eco3,92ab32b + eco/over_range,ECO route,,,,,,,SAT proofs in the comparison; 338 cells added 107 removed; detailed route stopped twice on DRT-1231 at scan pins next to new cells
eco4,92ab32b + eco/over_range,ECO route,,,,,,,eco3 with one clear site beside each new cell; 336 cells added 107 removed; route stopped on the same DRT-1231 pin as eco3
release3,92ab32b + eco/over_range,release clone (make views; ECO stages),,,,,,,fresh clone of 2b0eac6 from an empty build; 1.1 DEF equal to release2's; SDC derates ordered by cell name; rebuilt 9/9; ran eco4 to eco6 beside the working build with the same counts
eco5,92ab32b + eco/over_range,ECO sign-off,+32.1,,+15.7 (FF),,0,,held-net route in three attempts (730 routed 96 restored); flow extraction; sign-off in the release clone failed lvs (33 shorts) electrical (paddr buffers) parasitics
eco6,92ab32b + eco/over_range,ECO sign-off,+32.0,,+15.7 (FF),,,,patch loads on port buffer outputs; 144 held nets meeting new cells routed (866 routed 95 restored); flow extraction; sign-off failed parasitics (184 nets with bare-bracket names); names escaped; stopped before drc
release4,92ab32b + eco/over_range,release (make release; record),+32.0,0,+15.7 (FF),114,25,,new machine from an empty build at 48e5dd3; 1.1 rebuilt 9/9; ECO views equal eco6; record SIGNOFF FAIL routing and drc (corner spacing between routed and held nets); 28 passed
eco7,92ab32b + eco/over_range,ECO sign-off (record),+32.1,0,+15.7 (FF),0,0,,repair stage after the held-net route: 119 corner-spacing markers closed by line-end patches and 11 nets routed again in four rounds; 871 nets rerouted; SIGNOFF PASS 30 passed
release5,92ab32b + eco/over_range,release (make release; --release),+32.1,0,+15.7 (FF),0,0,,clean clone from an empty build that started at b6a4ba9 and pulled later commits between stages (repair at f584b74; sign-off at 6c83cd3); 1.1 final DEF equal to release4's; ECO final DEF and views equal to eco7's; SIGNOFF PASS 30 passed; tagged v1.2
g1125a,92ab32b + eco/over_range,grade sign-off (record),+19.2,0,+10.5 (FF),0,0,6300.5,1125 MHz grade from release 1.2 netlist: timing-driven placement met 888.9 ps; 11 SLVT swaps (10 at the end); utilization 48.18% listed miss; SIGNOFF PASS 29 passed
release6,92ab32b + eco/over_range,release 1.3 (make release; --release),+19.2,0,+10.5 (FF),0,0,6300.5,clean clone of 7dc440d from an empty build beside the locked limits with no commit pulled in; 1.1 and 1.2 stage keys as recorded; final DEF and views equal to g1125a; SIGNOFF PASS 30 passed; own checks 13 of 13; tagged v1.3
lp5,92ab32b + eco/over_range,release 1.4 build to GDS (working build),,,,,,,make lp-final from an empty build on 8 threads at 4727223; clock trim by the timer's figure put 7 buffers and left FIFO a's read clock 9.8 ps late at SS; views failed the SRAM offset check; power check alone 19.611 mW of cells (89.9%)
lp6,92ab32b + eco/over_range,release 1.4 sign-off (record),+27.4,0,+13.8 (FF),0,0,6083.5,lp5's hold ECO output with the clock trim planned from extracted offsets (4 buffers; cbc9bed); core_clk skew 56.5 ps with SRAMs; cells 19.609 mW (89.8%); 410 hold buffers; SIGNOFF PASS 29 passed; release not made
release7,92ab32b + eco/over_range,release 1.4 (make release; --release),+27.4,0,+13.8 (FF),0,0,6083.5,clean clone of 2cb3e16 from an empty build beside the locked limits with no commit pulled in; 1.1 to 1.3 stage keys as recorded; final database and views equal to lp6; SIGNOFF PASS 30 passed; own checks 17 of 17; cells 19.609 mW (89.8%); tagged v1.4
lp7,92ab32b + eco/over_range + eco/short_reset,release 1.5 build to GDS and sign-off without record (working build),+46.6,0,+12.6 (FF),0,0,6199.5,make lp-final on 8 threads with the flow of 28bb695; repaired netlist of 50909 cells (49844 in release 1.4); signoff 28 passed (rebuilt and record not met: no views written; record holds lp6's figures); cells 19.902 mW (91.2%) misses 90%; macro offset check: core_clk flop spread 48.5 ps (40) and coefficient SRAM 15.1 ps late at FF; not a release
lp8,92ab32b + eco/over_range + eco/short_reset,release 1.5 build and sign-off (record; working build),+27.5,0,+11.5 (FF),0,0,6093.4,make lp-final on 8 threads (e748688 to routing; ECO stages of bc3b320); release 1.2 netlist with the repaired controller spliced in (49878 cells); ECO round route stopped on DRT-1231 and routed on its second attempt; core_clk flop spread 38.3 ps; cells 19.710 mW (90.3%) misses 90%; SIGNOFF PASS 29 passed; own checks 17 of 17
release8,92ab32b + eco/over_range + eco/short_reset,release 1.5 (make release; --release),+27.5,0,+11.5 (FF),0,0,6093.4,clean clone of 62fcaa0 from an empty build beside the locked limits with no commit pulled in; keys as recorded; final database equal to lp8; SIGNOFF PASS 30 passed; own checks 17 of 17; cells 19.710 mW (90.3%) listed miss; tagged v1.5
