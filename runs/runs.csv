run,source,lanes,stage_reached,wns_ps,tns_ps,hold_ps,overflow,drc,std_cell_area_um2,cells,note
syn24,tree before ba90c4c,24,synthesis,,,,,,15822,97759,first synthesis; 27433 registers
place24,tree before ba90c4c,24,placement,-222.8,-39472.6,not measured,not routed,not routed,17822,,no timing repair; fill write paths
syn16,tree before ba90c4c,16,synthesis,,,,,,12551,77632,sizing trial
syn14,tree before ba90c4c,14,synthesis,,,,,,11885,73118,sizing trial
place14a,tree before ba90c4c,14,placement,-696.8,-10687.7,not measured,not routed,not routed,13571,,scan_in budget 1000 ps in func
place14b,tree before 47cc96c,14,placement,-108.7,-3228.5,not measured,not routed,not routed,13571,,lane half sums and lane cost
place14c,tree before 131adb4,14,placement,-89.1,-4129.0,not measured,not routed,not routed,13724,,reduction pass mask fan-out
place14d,tree before 131adb4,14,placement,0.0,0.0,not measured,not routed,not routed,13724,82799,mask copies and setup repair
place12,131adb4,12,placement,0.0,0.0,not measured,not routed,not routed,12744,76863,LANES 12; 61.95% starting utilisation
place12b,6b0a8ae,12,placement,0.0,0.0,not measured,not routed,not routed,12686,76375,seed-queue pop copy; 61.84% starting utilisation
route12,6773503,12,detailed route,10.0,0.0,8.2,594 gcell edges over adjusted capacity (free physical tracks),1099 (power mesh only),13612,,clock tree and routing; M8/V8 spacing at strap crossings
route12b,4254e59,12,detailed route,4.5,0.0,6.7,594-edge estimate not rerun,0,13806,,straps centred between rails
route13a,1aca15a with port buffers,12,detailed route,8.0,0.0,9.2,not recorded,0,13910,,buffer on every port (639 in 192 out)
signoff1,1aca15a,12,whole sign-off,14.7,,0.8 (func FF) -39.2 (shift SS),,0,13806,81315,first whole run; 3 items failed
route13,61e487c,12,detailed route,14.0,0.0,8.9,2368 tracks on 2274 edges over adjusted capacity (0 short of tracks),0,13921,82353,res_last reset and port buffers
signoff2,61e487c,12,whole sign-off,19.2,,8.4,,0,13921,82353,2 items failed: SE slew 362 ps and reset pins in shift
route14,d976c92,12,detailed route,6.0,0.0,8.9,1017 tracks on 911 edges over adjusted capacity (0 short of tracks),0,13846,82055,scan_en repaired; chain end on a loop register
route15,385f144,12,detailed route,19.5,0.0,8.5,794 tracks on 728 edges over adjusted capacity (0 short of tracks),0,14006,83322,chain ends off the loop registers
cong1,tree before f8e2e28,12,global route,0.4,,,603 tracks over adjusted capacity,not routed,,,fill and source pins under their channels
cong2,tree before f8e2e28,12,global route,1.6,,,236 tracks over adjusted capacity,not routed,,,25% density limit on the port strip
cong3,tree before f8e2e28,12,global route,4.2,,,180 tracks over adjusted capacity,not routed,,,five-row gap between stacked window SRAMs
cong4,tree before f8e2e28,12,detailed route,11.0,0.0,8.4,103 tracks over adjusted capacity (0 short of tracks),0,,82232,28.5 um window channel and 8.6 um IBC channels
cong5b,tree before f8e2e28,12,global route,12.6,,,512 tracks over adjusted capacity,not routed,,,35% limit on the window channel; rejected
cong5,tree before f8e2e28,12,global route,2.0,,,90 tracks over adjusted capacity,not routed,,,strip limit at 40%
route16,3fc77d4,12,detailed route,19.3,0.0,6.5,90 tracks on 75 edges over adjusted capacity (0 short of tracks),0,13960,81604,clock match trims 3 of 14 chain buffers to SLVT: +11.8 ps SS and -12.4 ps FF
route17,tree before c675e47,12,detailed route,,,,91 tracks over adjusted capacity (0 short of tracks),0,,,SLVT delay chain of 17: +21.6 ps SS and +1.6 ps FF with no trim left; rejected
cong6,tree before c675e47,12,global route,12.2,,,100 tracks over adjusted capacity,not routed,,,window column 2 moved 0.432 um east; rejected
route18,c675e47,12,detailed route,19.3,0.0,6.5,90 tracks on 75 edges over adjusted capacity (0 short of tracks),0,13960,81604,same layout as route16
faults1,14b1d31,12,faults check,,,,,,,,16 of 16 planted faults caught in 428 s
mutants5,8c2cc62,12,mutant check,,,,,,,,28 of 30 and 19 of 20 caught; 16 and 24 and 90 survive; claims run added
bench5,8c2cc62,12,bench and coverage,,,,,,,,11 runs pass; 100% lines and 99.2% branches
handoff1,b0e8992,12,hand-off views read back,23.1,,8.4,,,14006,83322,views of route15 on the sign-off extraction; models within 4.7 ps of the flat port timing
signoff5,c675e47,12,whole sign-off,24.5,,7.8,90 tracks over adjusted capacity (route18),0,13775,81604,route18: 28 passed; record failed on wire length 4.9% under route15's; testbench merged during its mutant run
handoff2,3477243,12,hand-off read-back,24.5,,7.4,,,,,route18: SPEF equal to signoff5's; models within 0.82 ps of flat timing
ci2,2e9ab19,12,CI on a clean clone,,,,,,,,passed in 1007 s with a clean make signoff beside it
signoff6,2e9ab19,12,whole sign-off from a clean checkout,24.5,,7.8,90 tracks over adjusted capacity (route18),0,13775,81604,SIGNOFF PASS (29 passed) and every own check; --record
signoff7,f1d223b,12,release sign-off from a clean checkout,24.5,,7.8,90 tracks over adjusted capacity (route18),0,13775,81604,SIGNOFF PASS with --release (30 passed) and every own check
eco1a,ECO stage on route18 (before e560620),12,ECO routed,18.8,,6.5,no new congestion marker,0,,,135 cells added and 32 removed; routed netlist wrong at bresp_q[1] (reused net); compare and equivalence fail
eco1b,ECO stage on route18 (e560620 with RVT rectifying gates),12,ECO routed,11.2,,6.5,no new congestion marker,0,,,151 added and 36 removed; equivalent; two repair rounds; worst path through the new RVT AND gate
eco1c,ECO stage on route18 (e560620),12,ECO routed,19.3,,6.5,no new congestion marker,0,,81741,151 added and 36 removed; SLVT rectifying gates; one repair round; compare and equivalence pass
signoff8,2a840ad,12,whole ECO sign-off from a clean clone (stopped),,,,,,,,frozen FAIL: three cells of route18 moved 0.11 to 0.16 um by the ECO's repair; stopped after frozen
eco1d,ECO stage on route18 (f21ee6f),12,ECO routed,19.3,,6.5,no new congestion marker,0,,81741,as eco1c with route18's cells locked to the end; no cell of route18 moved
eco-mutants,0ce77f6 (patched copy as in e3eddc7),12,mutants and coverage of the patched RTL,,,,,,,,ECO configuration --only mutants coverage: 28 of 30 and 19 of 20 (survivors 16 24 90 as in release 1.0); lines 100.0% branches 99.2%
ci3,2a840ad,12,CI on a clean clone,,,,,,,,failed in 1659 s only on the ECO's frozen check and cells_moved goal (3 cells moved; fixed in f21ee6f); every other step passed beside a whole sign-off
ci4,e5629bb,12,CI on a clean clone,,,,,,,,passed in 1814 s (both releases) with a whole sign-off and an ECO build beside it
signoff9,f21ee6f,12,whole ECO sign-off from a clean clone (eco1d; ended by the session),,,,no new congestion marker,0,13788,81741,electrical FAIL on port_buffers (axil_bready loaded without its buffer); 18 other checks passed before the session ended
eco1e,ECO stage on route18 (8751ccb),12,ECO routed,19.3,,6.5,no new congestion marker,0,13788,81741,as eco1d with port nets never reused; own checks pass; sign-off --only of 9 checks passes (setup +24.5 ps hold +7.3 ps; 173 added 36 removed 0 moved 452 rerouted)
signoff10,95b8dc4,12,whole ECO sign-off from a clean clone and an empty build folder (eco1e),24.5,,7.3,73 route18 / 85 eco1e tracks (fresh global route; 0 on touched nets),0,13788,81741,SIGNOFF PASS jaleo_me_eco1 (30 passed; antenna rebuilt levels record n/a); frozen 0 changes but except; 173 added 36 removed 0 resized 0 moved 452 rerouted; every own check passed
eco-congestion,19a25fd,12,fresh global route of route18's and eco1e's final layouts,,,,73 route18 / 85 eco1e tracks; 0 tracks on edges of the 417 touched nets,,,,44 edges changed; all over-capacity edges have free tracks
ci5,19102db,12,CI on a clean clone through .ci/run with an empty HOME,,,,,,,,passed in 1008 s (both releases) with nothing else running; flow done at 127 s and ECO at 283 s
signoff11,f112076,12,release sign-off of 1.1 from a clean clone with an empty build folder and HOME (eco1e),24.5,,7.3,as signoff10,0,13788,81741,SIGNOFF PASS jaleo_me_eco1 with --release (31 passed; record 18 of 18 equal to signoff10); every own check passed; 67 minutes
ci6,0930f4b,12,CI on a clean clone through .ci/run with an empty HOME,,,,,,,,passed in 914 s (both releases) with nothing else running
g1,tree before 83ca03c,12,detailed route (grade),18.3,0.0,8.9,not measured,0,14056,84508,1500 MHz grade with release 1.1's flow and grid; reg_clk chain +9.0 ps SS and -11.9 ps FF against clk
g2,83ca03c,12,detailed route (grade),14.8,0.0,9.1,214 tracks on 172 edges (fresh global route; eco1e 85),0,14053,84200,reg_clk delay copied from the clk trunk: +1.6 ps SS and +0.9 ps FF; timing ECO found nothing to repair
g2-timing,83ca03c,12,sign-off slack clocks electrical frozen sdc (grade),18.6,,9.0,,,,,SIGNOFF PARTIAL with all five checks passed on the sign-off's extraction
g3,228d461,12,detailed route (grade),5.3,0.0,9.7,550 tracks on 447 edges (fresh global route; eco1e 85),0,14079,84662,M8 rail straps with single-cut stacks under release 1.1's M9 straps; 6031 router violations on the first grid build and 0 after three grid script fixes; timing ECO repaired 304 cells from +3.4 ps
ci7,228d461,12,CI on a clean clone through .ci/run with an empty HOME,,,,,,,,passed in 1531 s (releases 1.0 1.1 and the grade) with a whole sign-off of the grade beside it; grade DEF 10efc0b9 equal to the working build's
signoff12,228d461,12,whole sign-off of the grade from a clean clone and an empty build folder (g3),6.4,,9.2,550 tracks on 447 edges (g3 fresh global route; eco1e 85),0,14079,84662,SIGNOFF PASS jaleo_me_1500 (30 passed; antenna rebuilt levels record n/a); frozen pins pin order outline ports against eco1e; 24 of 24 faults; every own check passed; VDD drop 11.342 mV against 11.360 allowed; 86 minutes
signoff13,228d461,12,whole sign-off of release 1.1 (eco1e) in signoff12's clone (stopped),,,,,,,,ended by the kernel for lack of memory after 16 checks had passed (slack routing power among them) while CI run ci8 ran beside it; repeated as signoff14
ci8,5efed10,12,CI on a clean clone through .ci/run with an empty HOME,,,,,,,,passed in 2075 s (releases 1.0 1.1 and the grade) with the whole sign-offs signoff13 and signoff14 of release 1.1 beside it
signoff14,228d461,12,whole sign-off of release 1.1 (eco1e) in signoff12's clone from a clean checkout,24.5,,7.3,as signoff10,0,13788,81741,SIGNOFF PASS jaleo_me_eco1 (31 passed; record 18 of 18 equal to signoff10); every own check passed; so make signoff-1.1 and make signoff-1.2 both pass at 228d461
r13a,f983116,12,detailed route (release 1.3),8.1,0.0,8.9,770 tracks on 591 edges (fresh global route; eco1e 85),0,,,spares and moved rail stacks without placement limits; window gap of column 2 packed with 951 cells
r13c,tree before 0e4ebcd,12,detailed route (release 1.3),5.5,0.0,10.3,213 tracks on 199 edges,0,,,placement limits on the window gaps mouth and column 2 edge (blockages); before the review fixes
r13p,tree before 330936c,12,detailed route (release 1.3),5.1,0.0,9.7,193 tracks on 193 edges,0,,,decap cells hold the limits; spare check failed: 2 crowded edges on clusters c25 c33; sign-off power and ir: 189.9 mW VDD 6.01 mV VSS 5.23 mV
r13w2,385fa7b,12,detailed route (release 1.3),6.8,0.0,10.2,183 tracks on 180 edges,0,14051,83827,spare sites above the IBC banks moved; spare check passed
signoff15,385fa7b,12,whole sign-off of release 1.3 from a clean clone (r13w2),0.7,,9.9,183 tracks on 180 edges,0,14051,83827,SIGNOFF FAIL jaleo_me_1500_r3: 29 passed and electrical:port_buffers failed on seed_valid (its input buffer removed by placement's setup repair); 27 of 27 faults caught
r13,8aaa31e,12,detailed route (release 1.3),7.1,0.0,6.0,203 tracks on 200 edges,0,,83869,port buffer stage puts back seed_valid's and scan_en's buffers; timing ECO setup margin 12 ps; spare check passed
signoff16,8aaa31e,12,whole sign-off of release 1.3 from a clean clone (r13),,,,203 tracks on 200 edges,0,,83869,SIGNOFF FAIL jaleo_me_1500_r3: 29 passed and faults failed on one item (the testbench build of eco1_blocks_drops_event stopped on a precompiled header); own checks passed but the hand-off read-back (flat setup -0.12 ps with the hand-off SDC; ref_data hold model difference 5.77 ps)
r13x1,tree after 6368b9b,12,detailed route (release 1.3),19.7,0.0,5.9,215 tracks on 211 edges,0,,,second timing ECO at 25 ps with all repair moves; over the routing bound
r13x2,tree after 6368b9b,12,detailed route (release 1.3),5.4,0.0,6.0,187 tracks on 181 edges,0,,,setup ECO by flavour swaps on the flow's extraction; sign-off --only slack +4.2 ps setup +7.1 ps hold; hand-off model 5.77 ps off on ref_data[253] hold
r13x3,tree after b1ac604,12,detailed route (release 1.3),18.5,0.0,9.2,219 tracks on 212 edges,0,,,r13x2 and a buffer beside the pin of 82 inputs; over the routing bound
r13x4,7b0c440,12,detailed route (release 1.3),17.8,0.0,9.2,209 tracks on 205 edges,0,14008,83654,swap ECO on sign-off-style extraction with the clock match's swaps; sign-off --only slack +22.7 ps setup +8.9 ps hold; hand-off read-back passed; spare check passed
trial1,7b0c440,12,metal-only trial on release 1.3 (r13x4),22.7,0.0,8.9,,0,,,CTRL[3] scratch bit on cluster c01 (1 flop and 9 gates); 19 nets rerouted; frozen routing lvs slack passed; EQUIVALENT; the bad trial failed frozen
signoff17,7b0c440,12,whole sign-off of release 1.3 from a clean clone (r13x4),22.7,,8.9,209 tracks on 205 edges,0,14008,83654,SIGNOFF PASS jaleo_me_1500_r3: 30 passed; 27 of 27 faults caught; every own check passed
signoff18,cd36942,12,whole sign-off of release 1.2 from a clean clone at release 1.3's final commit (g3),6.4,,9.2,,0,14079,84662,SIGNOFF PASS jaleo_me_1500: 30 passed; 24 of 24 faults caught; every own check passed; final DEFs d515643a 8d291746 10efc0b9 as in signoff12; record figures equal to signoff12; control mutant 90 a survivor (19 of 20)
ci11,cd36942,12,CI on a clean clone through .ci/run with an empty HOME,,,,,,,,passed in 3515 s (route18 eco1e and release 1.3 through detailed routing; r13 DEF digest not kept) with the whole sign-off signoff18 beside it on a new machine
ci12,cd36942,12,CI on a clean clone through .ci/run with an empty HOME,,,,,,,,passed in 2641 s with nothing else running; final DEFs d515643a 8d291746 2161f1cb (route18 eco1e r13x4) as in the earlier builds; the foreground early sign-offs of the placed designs took about 18 minutes
ci13,504d37f,12,CI on a clean clone through .ci/run with an empty HOME,,,,,,,,passed in 2367 s with nothing else running; early sign-offs of the placed designs in the background; r13 DEF 2161f1cb; the sign-off routing check of release 1.3 and the foreground own checks end last; aim of 30 minutes missed
ci14,beae4f7,12,CI on a clean clone through .ci/run with an empty HOME,,,,,,,,passed in 2113 s with nothing else running; own checks of releases 1.0 and 1.1 in the background beside release 1.3's flow; final DEFs d515643a 8d291746 2161f1cb; the sign-off routing check of release 1.3 ends last; aim of 30 minutes missed by about 5
r14a,working tree after 58754da,12,metal-only stage on release 1.3 (r13x4),14.3,0,9.2,,0,14007.9,83654,first edit list: 14 spares of c05 and c02 tapping the nets directly; 29 nets routed again; new paths +123.2 ps setup and +49.0 ps hold or more on the flow's extraction; the taps cost the snapshot path 6.2 ps through the fill term and 21.9 ps through the lag's borrow; sign-off equiv and rtl passed on its netlist
r14b,4e9d88c,12,metal-only stage on release 1.3 (r13x4),14.6,0,9.2,,0,14007.9,83654,spare BUFx4 at the fill term and borrow taps (eco/eco2_edits.tsv): 16 spares; 31 nets routed again with 0 router violations; the borrow's path won back 6.1 ps; frozen check 0 cells changed and 31 nets rerouted; DEF dfbb8234
signoff19,5660abf,12,whole sign-off of release 1.4 (r14b) from a clean clone,19.5,0,8.9,220,0,14007.9,83654,SIGNOFF PASS jaleo_me_1500_eco2: 30 passed and 36 of 36 faults; every own check passed; final DEFs d515643a 8d291746 2161f1cb dfbb8234; overflow is the fresh global route's tracks (r13: 209); 8762 s with ci15 beside it for the first hour
ci15,5660abf,12,CI on a clean clone through .ci/run with an empty HOME,,,,,,,,"failed after 3209 s beside signoff19: the kernel ended the ECO's layout sign-off for lack of memory (the CI processes had the higher OOM score), and a background GDS make raced the own checks on build/r14/hints; every other step passed; fixed in f6d5494"
ci16,f6d5494,12,CI on a clean clone through .ci/run with an empty HOME,,,,,,,,"failed after 3421 s beside signoff20 (release 1.3's whole sign-off): the kernel ended the router of the ECO's layout sign-off for lack of memory (the CI processes had the higher OOM score); every other step passed, release 1.4's GDS among them; release 1.4 built after 1731 s"
ci16-eco,f6d5494,12,the ECO's layout sign-off step of ci16 run again on its own in the same clone,,,,,,,,"signoff run signoff/jaleo_me_eco1.toml --only bench,frozen,placement,goals,macros,grid,routing: 7 passed in 906 s (routing 897 s) with the tail of signoff20 beside it; the step that the kernel ended in ci15 and ci16 passes"
signoff20,f6d5494,12,whole sign-off of release 1.3 (r13x4) in main's build folder at release 1.4's final build content,22.7,0,8.9,,0,14007.9,83654,SIGNOFF PASS jaleo_me_1500_r3: 30 passed and 27 of 27 faults; every stage up to date and final DEF 2161f1cb; the 16 recorded figures equal to signoff17's
ci17,f80cbf1,12,CI of main at the landing of f80cbf1 through .ci/run on a clean checkout with an empty HOME and nothing else running,,,,,,,,passed in 2558 s (from the landing's record; CI keeps no output of a passing run); over the 30-minute aim
signoff21-1.1,7a333f1,12,make signoff from a clean clone and an empty build folder: release 1.1 (eco1e),24.5,,7.3,as signoff10,0,13788,81741,SIGNOFF PASS jaleo_me_eco1 (29 passed; lock n/a in the clone and passed beside it); 22 of 22 faults; record equal to signoff10; every own check passed; hand-off read-back on every port within 4.27 ps (axil_wvalid hold at SS)
signoff21-1.4,7a333f1,12,make signoff from a clean clone and an empty build folder: release 1.4 (r14b) after release 1.1,19.5,,8.9,220 tracks on 216 edges (r13: 209),0,14007.9,83654,SIGNOFF PASS jaleo_me_1500_eco2 (29 passed; lock n/a in the clone and passed beside it); 36 of 36 faults; record equal to signoff19; every own check passed; patch deletes jme_sync; mutants 28 of 30 and 20 of 20 as before; final DEFs d515643a 8d291746 2161f1cb dfbb8234; 6531 s for both releases
ci18,d1b562a,12,CI on a clean clone through .ci/run with an empty HOME and nothing else running,,,,,,,,passed in 1384 s (23.1 min): release 1.4 built after 698 s; its layout sign-off in the background ended last (routing 674 s)
g3-digest,4f97e97,12,make final RELEASE=1.2 in main build folder after make signoff (which does not build release 1.2),,,,,,,,g3 final DEF 10efc0b9 as recorded; with release 1.4 patch deleting jme_sync release 1.2 is unchanged
