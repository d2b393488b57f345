run,level,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,record
units-833,units,synthesis,1,,,,,,units_833ps.rst
units-833-2,units,synthesis,1,,,,,,units_833ps.rst
synth-1,qrd_partition,synthesis,-104,,,,,29258,synthesis_first.rst
synth-1,charoite_qrd,synthesis,1,,,,,15485,synthesis_first.rst
ci-1,qrd_partition,placement,-63.5,-16088.5,,,,32582,ci_first.rst
ci-1,charoite_qrd,placement,-268.4,-676.4,,,,214816,ci_first.rst
synth-2,qrd_partition,synthesis,-149,,,,,21102,synthesis_first.rst
synth-2,charoite_qrd,synthesis,,,,,,15471,synthesis_first.rst
place-1,qrd_partition,placement,-72.0,-6202,,0.099,,23362,placement_first.rst
place-1,charoite_qrd,placement,83.2,0,,0.099,,163916,placement_first.rst
timing-1,qrd_partition,synthesis,4,,,,,21700,partition_timing.rst
timing-2,qrd_partition,synthesis,5,,,,,21651,partition_timing.rst
timing-3,qrd_partition,synthesis,0,,,,,21481,partition_timing.rst
timing-3,qrd_partition,placement,52.5,0,,0.0999,,23767,partition_timing.rst
timing-0-lanes8,qrd_partition,synthesis,-187,,,,,28678,partition_timing.rst
timing-3-lanes8,qrd_partition,synthesis,0,,,,,29292,partition_timing.rst
place-2,qrd_partition,placement,57.0,0,,0.0998,,23843,placement_second.rst
place-2,charoite_qrd,placement,47.0,0,,0.0992,,163781,placement_second.rst
place-3,qrd_partition,placement,52.5,0,,0.0999,,23767,placement_second.rst
place-3,charoite_qrd,placement,104.4,0,,0.0951,,163873,placement_second.rst
place-4,qrd_partition,placement,63.6,0,,0.0987,,23619,placement_third.rst
place-4,charoite_qrd,placement,62.0,0,,0.0804,,166520,placement_third.rst
ci-2,qrd_partition,placement,63.6,0,,,,23619,ci_second.rst
ci-2,charoite_qrd,placement,62.0,0,,,,166520,ci_second.rst
route-1,qrd_partition,routed,16.5,0,10.1,,0,,route_first.rst
route-1,charoite_qrd,detailed route stopped,,,,59,5026,,route_first.rst
route-2,charoite_qrd,routed,-170.9,-318.6,10.4,0,3,,route_second.rst
route-3,charoite_qrd,routed,0.0,0,-72.1,0,0,,route_second.rst
route-4,qrd_partition,routed,20.6,0,9.3,0,0,25282,route_second.rst
route-4,charoite_qrd,routed,0.0,0,1.7,0,0,169199,route_second.rst
flat-1,charoite_qrd,flat timing,0.0,0,6.7,,,,route_second.rst
signoff-1,qrd_partition,sign-off,13.9,0,8.4,0,0,37305,signoff_whole.rst
signoff-2,charoite_qrd,sign-off,0.0,0,-1.0,0,0,192150,signoff_whole.rst
ci-3,charoite_qrd,routed,0.0,0,6.0,0,0,,ci_third.rst
route-5,qrd_partition,routed,11.6,0,8.5,0,0,24209,closure_first.rst
route-5,charoite_qrd,routed,0.0,0,13.7,0,0,167245,closure_first.rst
eco-1,charoite_qrd,hold ECO,0.0,0,13.7,0,0,167273,closure_first.rst
flat-2,charoite_qrd,flat timing,0.0,0,8.5,,,,flat_timing_final.rst
release-0,qrd_partition,sign-off,,,,,0,,closure_first.rst
release-0,charoite_qrd,sign-off (failed electrical and frozen),,,,,0,,closure_first.rst
release-1,qrd_partition,sign-off,29.3,0,2.0,0,0,37305,release_1.rst
release-1,charoite_qrd,sign-off,0.0,0,12.8,0,0,192150,release_1.rst
grid-1,charoite_qrd,hold ECO,0.0,0,13.5,0,0,,top_grid_second.rst
grid-2,charoite_qrd,hold ECO,0.0,0,14.1,0,0,167298,top_grid_second.rst
release-2,qrd_partition,sign-off,29.3,0,2.0,0,0,37305,release_2.rst
release-2,charoite_qrd,sign-off,0.0,0,13.8,0,0,192150,release_2.rst
eco-1.1,charoite_qrd_1_1,functional ECO,0.0,0,14.1,0,0,167307,eco_release_1_1.rst
release-3a,qrd_partition,sign-off,29.3,0,2.0,0,0,37305,release_3.rst
release-3a,charoite_qrd_1_1,sign-off (failed design: 15 bench runs),0.0,0,13.8,0,0,192150,release_3.rst
release-3,qrd_partition,sign-off,29.3,0,2.0,0,0,37305,release_3.rst
release-3,charoite_qrd,sign-off,0.0,0,13.8,0,0,192150,release_3.rst
release-3,charoite_qrd_1_1,sign-off (rerun alone after the out-of-memory kill),0.0,0,13.8,0,0,192150,release_3.rst
spares-1,charoite_qrd,placement with spares (commit c6529a2; six groups pushed out of the register block's region; reach 54.9 um),0.0,0,,,,,spares_first.rst
spares-2,charoite_qrd,routed (commit 986dab4; spares fixed; clock slew 61.7 ps at SS; egress_open placed in the west strip at -99.5 ps placed in a rebuild),0.0,0,14.0,0,0,192150,spares_first.rst
release-4,qrd_partition,sign-off,12.2,0,12.1,0,0,37305,release_4.rst
release-4,charoite_qrd,sign-off,0.0,0,13.9,0,0,192150,release_4.rst
eco13-1,charoite_qrd,metal-only ECO on the 1.2 top (ten spares; reg_wdata[2] hold -96.9 ps at SS; slew 371 ps at a spare OR2 input),0.0,0,-96.9,0,0,192150,eco_release_1_3.rst
eco13-2,charoite_qrd,metal-only ECO (hold chain of six spare buffers; +6.8 ps at FF with five),0.0,0,11.6,0,0,192150,eco_release_1_3.rst
eco13-3,charoite_qrd,metal-only ECO after review E1 to E4 (19 spares; 48 nets routed again; chains balanced),0.0,0,11.6,0,0,192150,eco_release_1_3.rst
trial-13,charoite_qrd_1_3,sign-off of the trial ECO (27 passed; design failed on 13 bench runs; levels and record not yet run; goal bound 44 before the scan buffer),0.0,0,11.4,0,0,192150,eco_release_1_3.rst
release-5,qrd_partition,sign-off,12.2,0,12.1,0,0,37305,release_5.rst
release-5,charoite_qrd_1_3,sign-off (metal-only ECO on the 1.2 top; 0 cells changed; 48 nets routed again),0.0,0,11.4,0,0,192150,release_5.rst
base14-1,qrd_partition,routed 1.4 base (same final DEF as release 1.3; flow's extraction),11.1,0,9.9,0,0,37305,base_1_4.rst
base14-1,charoite_qrd,routed 1.4 base after the hold ECO (1.4 spare plan; flow's extraction),0.0,0,12.1,0,0,192150,base_1_4.rst
power14-1,qrd_partition,sign-off power check alone on the 1.4 base (80.300 mW at TT; same tables as release 1.3),,,,,,37305,power_first.rst
power14-1,charoite_qrd,sign-off power check alone on the 1.4 base (57.761 mW own logic and SRAMs; block 378.962 mW with the partition run),,,,,,192150,power_first.rst
ci-22,both,CI on commit 7d7a62e (35 passed; 0 failed; 22 min),,,,,,,base_1_4.rst
release-6a,qrd_partition,sign-off of release 1.3 rebuilt from commit a66ec11 (make signoff RELEASE=1.3 on commit 32a6a83),12.2,0,12.1,0,0,37305,release_6.rst
release-6a,charoite_qrd_1_3,sign-off of the rebuilt 1.3 top (29 passed; record failed: no recorded row in the release commit),0.0,0,11.4,0,0,192150,release_6.rst
release-6b,qrd_partition,sign-off of release 1.3 rebuilt with its recorded figures (commit f079d2b),12.2,0,12.1,0,0,37305,release_6.rst
release-6b,charoite_qrd_1_3,sign-off of the rebuilt 1.3 top (30 passed; same final DEFs as release-5),0.0,0,11.4,0,0,192150,release_6.rst
ci-23,both,CI on commit 71d31ef (35 passed; 0 failed; 20 min),,,,,,,base_1_4.rst
gates-1,qrd_partition,routed with SRAM and valid gates (power check alone: 56.897 mW; logic 36.649; clock 6.480); input register gate missed setup at SS by 72.0 ps,-72.0,-72.0,12.7,0,0,,power_1_4.rst
gates-2,qrd_partition,routed with SRAM valid and engine stage gates (power check alone: 47.805 mW; logic 27.546; clock 5.150),15.5,0,10.8,0,0,,power_1_4.rst
gates-2,charoite_qrd,routed top after hold ECO (power check alone: 31.800 mW without partitions; logic 11.455; clock 3.952),0.0,0,14.0,0,0,192150,power_1_4.rst
vt-1,qrd_partition,Vt recovery at an 8 ps margin (commit 7405ab4); sign-off slack -4.9 ps at SS on read_sram to out_data,-4.9,-4.9,10.1,0,0,,power_1_4.rst
vt-1,charoite_qrd,Vt recovery ahead of the hold ECO; the ECO's repair took the top to -149.2 ps at SS,-149.2,-701.9,14.5,0,0,192150,power_1_4.rst
vt-2,qrd_partition,Vt recovery at a 16 ps margin (commit 45dd495); sign-off slack passes; 2 scan enable pins 0.2 ps over the slew limit,15.6,0,10.7,0,0,,power_1_4.rst
tree-1,charoite_qrd,top clock slew aim 30 ps: 72.8 ps at SS; routed setup -5.3 ps on ingress_first; spare reach 30.10 um,-5.3,-5.3,12.9,0,0,192150,power_1_4.rst
tree-2,charoite_qrd,top repair in 5 rounds with repeaters and BUFx6f gate buffers: worst clock pin 60.9 ps at SS and 54.5 ps at TT,0.0,0,14.1,0,0,192150,power_1_4.rst
release-7,qrd_partition,sign-off of the 1.4 layouts of commit 0365493 (SIGNOFF OPEN; 27 passed; electrical open: 2 scan enable pins 0.2 ps over the slew limit; 47.032 mW),2.1,0,13.7,0,0,37305,power_1_4.rst
release-7,charoite_qrd,sign-off of the 1.4 top of commit 0365493 (SIGNOFF FAIL on clock_power_mw 4.469 against 4.2; 28 passed; block 220.264 mW),0.0,0,14.4,0,0,192150,power_1_4.rst
ci-24,both,CI on commit cf9b676 (41 passed; 0 failed),,,,,,,power_1_4.rst
ci-25,both,CI on commit 0365493 (41 passed; 0 failed; 24 min; same final DEFs as release-7),,,,,,,power_1_4.rst
held-1,charoite_qrd,routed top with the held-tones RTL (commit 291f6de): every check passes but make clock-slew at 60.4 ps on one pin at SS,0.0,0,12.7,0,0,192150,held_tones_1_4.rst
held-2,charoite_qrd,routed clock slew repair in the hold ECO (commit 1effcf6): 52.4 ps at SS; sign-off FAIL on frozen (clock tree) and mutants (25 of 30) and levels (no partition run yet),0.0,0,12.6,0,0,192150,held_tones_1_4.rst
held-3,charoite_qrd,mutants bench and coverage alone with the ingress stop bench (commit 9e901a9): 26 of 30 and 18 of 20 caught,,,,,,,held_tones_1_4.rst
held-4,charoite_qrd,routed clock slew repair as its own stage (commit 5f1e95b): 52.4 ps at SS; same two repeaters,0.0,0,12.7,0,0,192150,held_tones_1_4.rst
release-8,qrd_partition,sign-off of the 1.4 partition rebuilt on this machine (SIGNOFF OPEN; 27 passed; same figures as release-7),2.1,0,13.7,0,0,37305,held_tones_1_4.rst
ci-26,both,CI on a clean clone of commit 5f1e95b beside two sign-off runs (42 passed; 1 failed: bench-verilator at 43 s of wall time against 40 s),,,,,,,held_tones_1_4.rst
release-8,charoite_qrd,sign-off of the 1.4 top of commit 5f1e95b (SIGNOFF OPEN; 28 passed; clock_power_mw 4.209 against 4.2; levels open behind the partition; block 219.996 mW),0.0,0,12.3,0,0,192150,held_tones_1_4.rst
