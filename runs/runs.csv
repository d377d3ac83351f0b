run,date,rtl,stage_reached,wns_ps,tns_ps,hold_ps,overflow_tracks,drc_count,area_um2,record
place_01 run 1,2026-12-22,before 218d6d9,place,-39.5,-1429.1,7.6,346,n/a,37332,runs/place_01.rst
place_01 run 2,2026-12-22,before 218d6d9,place,-127.6,-4767.6,16.0,690,n/a,37323,runs/place_01.rst
place_01 run 3,2026-12-22,218d6d9,place,-2.0,-2.0,6.6,575,n/a,37284,runs/place_01.rst
route_01 run 1,2026-12-22,218d6d9,eco,-11.5,-43.8,5.1,5,21,38225,runs/route_01.rst
route_01 run 2,2026-12-22,218d6d9,eco,1.0,0.0,5.3,3,21,38191,runs/route_01.rst
route_01 run 2 sign-off,2026-12-22,218d6d9,signoff,6.6,0.0,-2.8,3,1,38191,runs/route_01.rst
route_01 run 3 sign-off,2026-12-22,218d6d9,signoff,6.5,0.0,6.9,3,1,38191,runs/route_01.rst
route_01 run 4,2026-12-22,d1ad8fd,eco,1.3,0.0,7.5,2,21,38013,runs/route_01.rst
layout_02 sign-off layout checks,2026-12-22,d1ad8fd,signoff,-19.2,-107.0,met,n/a,1,38006,README.md
layout_03 flow,2026-12-23,d1ad8fd,eco,5.3,0.0,7.2,0,0,37868,runs/closure_01.rst
layout_03 sign-off layout checks,2026-12-23,d1ad8fd,signoff,1.8,0.0,6.9,0,0,37868,runs/closure_01.rst
handoff_01,2026-12-23,d1ad8fd,handoff,1.3,0.0,7.5,2,n/a,38013,runs/handoff_01.rst
equivalence_01,2026-12-23,d1ad8fd,equivalence,n/a,n/a,n/a,n/a,n/a,n/a,runs/equivalence_01.rst
full_03 sign-off on the working tree,2026-12-23,d1ad8fd,signoff,1.8,0.0,6.9,0,0,37868,runs/closure_01.rst
function_b sign-off function group,2026-12-23,81e526f,function,n/a,n/a,n/a,n/a,n/a,n/a,runs/function_02.rst
layout_04 flow,2026-12-23,81e526f,eco,17.2,0.0,6.9,0,0,37909,runs/release_01.rst
layout_04 sign-off layout checks,2026-12-23,81e526f,signoff,27.1,0.0,7.3,0,0,37909,runs/release_01.rst
full_04 whole sign-off with --record (clean checkout),2026-12-23,81e526f,signoff,27.1,0.0,7.3,0,0,37909,runs/release_01.rst
handoff_02,2026-12-23,81e526f,handoff,27.1,0.0,7.3,0,n/a,37909,runs/handoff_02.rst
full_05 make signoff (clean checkout),2026-12-23,9b1b97e,signoff,27.1,0.0,7.3,0,0,37909,runs/release_01.rst
handoff_05,2026-12-23,9b1b97e,handoff,27.1,0.0,7.3,0,n/a,37909,runs/release_01.rst
release_05 signoff --release,2026-12-23,9b1b97e,signoff,27.1,0.0,7.3,0,0,37909,runs/release_01.rst
ci_05 .ci/run (clean clone),2026-12-23,fb2fcf1,eco,n/a,n/a,n/a,0,0,n/a,runs/release_01.rst
function_c sign-off function group after the bench refactor,2026-12-23,after d6242ee,function,n/a,n/a,n/a,n/a,n/a,n/a,runs/function_02.rst
full_06 make signoff --record (clean checkout; replaced machine),2026-12-23,417d510,signoff,27.1,0.0,7.3,0,0,37909,runs/rebuild_01.rst
handoff_06,2026-12-23,417d510,handoff,27.1,0.0,7.3,0,n/a,37909,runs/rebuild_01.rst
compare_01 flow timing against sign-off extraction,2026-12-23,417d510,eco,17.2,0.0,6.9,n/a,n/a,n/a,runs/extraction_01.rst
drc_seeds_06 sign-off drc seeds 2 to 19,2026-12-23,417d510,signoff,n/a,n/a,n/a,n/a,0,n/a,runs/rebuild_01.rst
ci_06 .ci/run (clean clone; replaced machine),2026-12-23,ea338de,eco,n/a,n/a,n/a,0,0,n/a,runs/rebuild_01.rst
ci_07 .ci/run (clean clone),2026-12-23,0d38d69,eco,n/a,n/a,n/a,0,0,n/a,runs/rebuild_01.rst
power_01 power breakdown of release 1.0,2026-12-23,224ea61,signoff,n/a,n/a,n/a,n/a,n/a,n/a,runs/power_01.rst
layout_05 clock gating; chains by leaf (route overflow stop bypassed for measurement),2026-12-23,before 3e4fb65,eco,20.3,0.0,8.6,1,0,n/a,runs/release_02.rst
layout_05 sign-off power slack clocks,2026-12-23,before 3e4fb65,signoff,24.3,0.0,8.5,1,n/a,n/a,runs/release_02.rst
layout_06 chains in clock-tree order,2026-12-23,before 3e4fb65,eco,12.7,0.0,7.3,n/a,n/a,n/a,runs/release_02.rst
layout_07 gates split by location incl. RTL gates,2026-12-23,before 3e4fb65,eco,16.7,0.0,8.9,0,0,n/a,runs/release_02.rst
layout_08 inferred gates split only,2026-12-23,before 3e4fb65,eco,14.5,0.0,7.4,0,0,n/a,runs/release_02.rst
layout_08 sign-off layout checks,2026-12-23,before 3e4fb65,signoff,17.3,0.0,7.1,0,n/a,n/a,runs/release_02.rst
layout_09 half-density channel; ECO hold margin 9 ps,2026-12-23,3e4fb65,eco,17.1,0.0,9.1,0,0,n/a,runs/release_02.rst
layout_10 no route-stage hold repair,2026-12-23,before 3e4fb65,eco,19.0,0.0,9.2,2,0,n/a,runs/release_02.rst
layout_10 sign-off 19 checks,2026-12-23,before 3e4fb65,signoff,23.6,0.0,7.6,2,n/a,n/a,runs/release_02.rst
full_07 make signoff --record (clean checkout; gatesim failed),2026-12-23,3e4fb65,signoff,23.0,0.0,9.0,0,0,n/a,runs/release_02.rst
layout_11 scan_en on inferred gates; density 0.55 and west strip,2026-12-23,f188439,eco,21.1,0.0,9.1,0,0,37028,runs/release_02.rst
full_08 make signoff --record (clean checkout),2026-12-23,f188439,signoff,26.9,0.0,9.1,0,0,37028,runs/release_02.rst
handoff_08,2026-12-23,f188439,handoff,26.9,0.0,9.1,0,n/a,37028,runs/release_02.rst
ci_08 .ci/run (clean clone),2026-12-23,8ec472a,eco,n/a,n/a,n/a,0,0,n/a,runs/release_02.rst
release_08 signoff --release,2026-12-23,f188439,signoff,26.9,0.0,9.1,0,0,37028,runs/release_02.rst
drc_seeds_08 sign-off drc seeds 2 and 3,2026-12-23,f188439,signoff,n/a,n/a,n/a,n/a,0,n/a,runs/release_02.rst
trials_route_hold hold-repair variants on layout_09 (CTS margin 0; route margin 0 -1 -2 -5 -10; no CTS hold; no HB1),2026-12-23,3e4fb65,eco,n/a,n/a,9.1,n/a,0,n/a,runs/release_02.rst
trials_no_channel layouts without the channel blockage (route stopped: 1 gcell edge),2026-12-23,before 3e4fb65,route,n/a,n/a,n/a,1,n/a,n/a,runs/release_02.rst
trials_density density 0.55 alone; west strip alone (route stopped: 2 gcell edges),2026-12-23,f188439,eco,15.2,0.0,9.1,0,0,n/a,runs/release_02.rst
trials_cts -max_skew 45 and 60; -clone_clock_gates (same tree as -max_skew 25),2026-12-23,before 3e4fb65,cts,n/a,n/a,n/a,n/a,n/a,n/a,runs/release_02.rst
eco_layout_1 ECO glare_count first patch (20-bit counter in one cycle),2026-12-24,eco patch 1,route,n/a,n/a,n/a,n/a,0,n/a,runs/release_03.rst
eco_layout_2 ECO counter in two halves (placement -58.2 ps into glare_held),2026-12-24,eco patch 2,place,-58.2,n/a,n/a,n/a,n/a,n/a,runs/release_03.rst
eco_layout_3 ECO final RTL patch; eco_full1 stopped (frozen list; bracket names),2026-12-24,e8e05fe,final,16.9,0.0,9.1,6,0,n/a,runs/release_03.rst
eco_layout_4 ECO new cells padded by two sites,2026-12-24,working tree,final,21.1,0.0,9.1,3,0,n/a,runs/release_03.rst
eco_layout_5 ECO padded and clear of the north lane fences' top rows (release 1.2),2026-12-24,595453f,final,21.1,0.0,9.1,0,0,13874.6,runs/release_03.rst
full_09 make signoff --record on a clean checkout; both configurations SIGNOFF PASS,2026-12-24,2301cdc,signoff,26.9,0.0,8.7,0,0,13874.6,runs/release_03.rst
ci_09 .ci/run on a clean clone; exit 0 in 59 min,2026-12-24,76a91fe,eco,n/a,n/a,n/a,0,0,n/a,runs/release_03.rst
drc_seeds_09 sign-off drc seeds 2 to 5 on release 1.2 (union with the default draw 314 of 620 windows),2026-12-24,2301cdc,signoff,n/a,n/a,n/a,n/a,0,n/a,runs/release_03.rst
fn_eco function sign-off of the patched design (design bench coverage mutants),2026-12-24,working tree (RTL patch of 595453f),signoff,n/a,n/a,n/a,n/a,n/a,n/a,runs/release_03.rst
eco_full2 ECO sign-off of eco_layout_5; stopped after 26 checks passed to free memory,2026-12-24,2301cdc,signoff,26.9,0.0,n/a,0,n/a,13874.6,runs/release_03.rst
spares_trial_1 first spare placement without the M1 and M2 rules; tie route found no access on 70 pins,2026-12-24,working tree,place,n/a,n/a,n/a,n/a,n/a,n/a,runs/release_04.rst
spares_flow_1 spare stages: 71 groups (923 cells) and 142 tie nets routed with every other net held,2026-12-24,7b4eb08,final,n/a,n/a,n/a,0,0,13974.0,runs/release_04.rst
spares_layout_1 sign-off frozen placement routing slack on release 1.3,2026-12-24,7b4eb08,signoff,26.9,0.0,8.7,n/a,0,13974.0,runs/release_04.rst
spares_checks_2 make spares-checks on release 1.3 (distance bound of the spare flop missed; port report at 5471180),2026-12-24,18aada4,final,n/a,n/a,n/a,0,n/a,13974.0,runs/release_04.rst
spares_reach_1 make spares-flop-reach: 1685 cells beyond 25 um with a flop on every free spot,2026-12-24,7b4eb08,final,n/a,n/a,n/a,n/a,n/a,n/a,runs/release_04.rst
full_10 make signoff --record on a clean checkout; three configurations SIGNOFF PASS,2026-12-24,18aada4,signoff,26.9,0.0,8.7,0,0,13974.0,runs/release_04.rst
drc_seeds_10 sign-off drc seeds 2 to 12 on release 1.3 (with the default draw 102 of 120 changed windows),2026-12-24,18aada4,signoff,n/a,n/a,n/a,n/a,0,n/a,runs/release_04.rst
drc_seeds_10b sign-off drc seeds 6 to 13 on release 1.2 (union with earlier draws 392 of 620 windows),2026-12-24,ae8d602,signoff,n/a,n/a,n/a,n/a,0,n/a,runs/release_04.rst
ci_10 .ci/run on a clean clone with each target timed; 71.5 min,2026-12-24,ae8d602,eco,n/a,n/a,n/a,0,0,n/a,runs/release_04.rst
ci_11 .ci/run on a clean clone with tools/ci.mk; exit 0 in 27.7 min,2026-12-24,d306aaa,eco,n/a,n/a,n/a,0,0,n/a,runs/release_04.rst
spares_trial_2 spare groups gathered round flops that landed 6 um or more away; every type then missed its bound in the SRAM channel,2026-12-24,working tree,place,n/a,n/a,n/a,n/a,n/a,n/a,runs/release_04.rst
spares_trial_3 free flop spots in the SRAM channel with the M2 rules relaxed to bare overlap: 9 of 9705 and none clean,2026-12-24,working tree,place,n/a,n/a,n/a,n/a,n/a,n/a,runs/release_04.rst
rebuild_10 make final eco-final after the restitch change; releases 1.1 and 1.2 DEFs identical,2026-12-24,18aada4,final,n/a,n/a,n/a,0,0,n/a,runs/release_04.rst
spares_checks_1 sign-off equiv structure constrained clocks electrical crossings sdc exceptions grid lvs on release 1.3,2026-12-24,7b4eb08,signoff,n/a,n/a,n/a,n/a,n/a,13974.0,runs/release_04.rst
equiv_scan_3b eqcheck on a copy with one spare output wired to a live flop's D; refused (undriven net),2026-12-24,working tree,final,n/a,n/a,n/a,n/a,n/a,n/a,runs/release_04.rst
rev_route_1 make revision-final into a second folder; the same final DEF (MD5 692dfe9a),2026-12-24,a644c51,revision,n/a,n/a,n/a,0,0,13974.0,runs/release_05.rst
rev_fault_list_1 faulty change list with B1 and B2 left on the tie net; the router tore up 4 kept tie-net pieces and the splice failed,2026-12-24,a644c51,revision,n/a,n/a,n/a,n/a,n/a,n/a,runs/release_05.rst
rev_fault_list_2 faulty change list tapping a1 and a0 on M5-routed nets; both nets rerouted whole and the splice failed,2026-12-24,a644c51,revision,n/a,n/a,n/a,n/a,n/a,n/a,runs/release_05.rst
rev_part1 signoff --only frozen equiv structure placement routing on release 1.3.1; all 5 PASS,2026-12-24,a644c51,signoff,n/a,n/a,n/a,0,0,13974.0,runs/release_05.rst
rev_fault_equiv signoff --only equiv on the first faulty list's unrouted layout; FAIL at read_word[0] and ring_out_data[0],2026-12-24,51ed034,signoff,n/a,n/a,n/a,n/a,n/a,n/a,runs/release_05.rst
rev_fault_equiv2 signoff --only equiv on the routed faulty list (bit behind the capture); FAIL at read_word[0] and ring_out_data[0],2026-12-24,51ed034,signoff,n/a,n/a,n/a,0,n/a,13974.0,runs/release_05.rst
rev_full1 signoff run signoff/tenaya_npu_revision.toml --record; SIGNOFF PASS 30 checks,2026-12-24,57cd27b,signoff,26.9,0.0,8.7,0,0,13974.0,runs/release_05.rst
rev_checks_1 make -k revision-checks; all pass but the spare stock's AO32 bound (listed),2026-12-24,57cd27b,revision,n/a,n/a,n/a,0,0,13974.0,runs/release_05.rst
rev_drc_seed4 signoff --only drc --seed 4 on release 1.3.1; 0 markers; judges both changed windows,2026-12-24,aae59da,signoff,n/a,n/a,n/a,n/a,0,n/a,runs/release_05.rst
rev_bad_inputs change report and sink report on bad inputs (a list line left out; release 1.2's DEF; an M5 segment moved; a hold figure edited; a table deleted); each exits 1,2026-12-24,3236557,revision,n/a,n/a,n/a,n/a,n/a,n/a,runs/release_05.rst
ci_12 .ci/run on a clean clone of a9ce30f with an empty HOME; exit 0 in 27.2 min; four final DEFs equal to full_10 and rev_full1,2026-12-24,a9ce30f,eco,n/a,n/a,n/a,0,0,n/a,runs/release_05.rst
rev_checks_2 make -k revision-checks at 6da7ab6; exit 0 (spare stock bound listed),2026-12-24,6da7ab6,revision,n/a,n/a,n/a,0,0,13974.0,runs/release_05.rst
full_11 part 1: clean checkout of a971c23; make final eco-final spares-final revision-source revision-synth revision-final (four DEFs equal to full_10 and rev_full1) then signoff tenaya_npu --record: SIGNOFF PASS 28 checks,2026-12-24,a971c23,signoff,26.9,0.0,9.1,0,0,13823.0,runs/release_05.rst
ci_13 CI's own run of .ci/run on the landing of bee6528; passed in 1503 s (25.1 min),2026-12-24,bee6528,eco,n/a,n/a,n/a,n/a,n/a,n/a,runs/release_05.rst
full_11 part 2: the same checkout of a971c23; signoff tenaya_npu_glare_count (29 checks) tenaya_npu_spares (29) and tenaya_npu_revision (30) --record: SIGNOFF PASS each with the lock passing; runs/signoff.csv unchanged; make -k eco-checks spares-checks revision-checks fails only on the listed spare flip-flop bound,2026-12-25,a971c23,signoff,26.9,0.0,8.7,0,0,13974.0,runs/release_05.rst
drc_seeds_11 sign-off drc default draw of full_11 and seeds 2 to 19 on release 1.2; 0 markers each; union 414 of 620 windows against 407,2026-12-25,bee6528,signoff,n/a,n/a,n/a,n/a,0,n/a,runs/release_05.rst
ci_14 .ci/run on a clean clone of b912027 with an empty HOME; exit 0 in 27.3 min,2026-12-25,b912027,eco,n/a,n/a,n/a,0,0,n/a,runs/release_05.rst
cfg_01 signoff --only lock size crossings on each of the four configurations with the locked limits' cells = 82000 and the new crossing reasons: PASS each (size 72313 to 72747 cells against 123000; crossings 9/9 and 11/11),2026-12-25,8622e00,signoff,n/a,n/a,n/a,n/a,n/a,n/a,runs/config_01.rst
probe27 port probes of ten documented behaviours on release 1.3.1's RTL at LANES 10 and 8 (bench kept outside the project): 10 of 10 confirmed; each inverted probe failed,2026-12-25,a6d83f4,rtl,n/a,n/a,n/a,n/a,n/a,n/a,runs/function_03.rst
ci_15 .ci/run on a clean clone of d76e164 with an empty HOME (new machine); exit 0 in 18.3 min,2026-12-25,d76e164,eco,n/a,n/a,n/a,0,0,n/a,runs/config_01.rst
full_12 make signoff SIGNOFF_FLAGS=--record on the working build of 4dc9cb5 under the locked limits' cells = 82000: SIGNOFF PASS for tenaya_npu (28 checks) glare_count (29) spares (29) revision (30) with the lock passing; figures equal full_11; runs/signoff.csv unchanged,2026-12-25,4dc9cb5,signoff,26.9,0.0,8.7,0,0,13974.0,runs/config_01.rst
