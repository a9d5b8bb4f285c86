run,design,stage,clk_dsp_wns_ps,clk_dsp_tns_ps,hold_ps,overflow,drc,cells,die_area_um2,placed_area_um2,drop_vdd_pct,drop_vss_pct,record
001,stand-in top (flow bring-up),place,-135.5,-4753.0,,,,54907,22861.4,11999,,,001_stand_in.rst
002,first integrated top (units in progress),place,-10.2,-10.2,,,,63933,26705.9,13492,15.05,14.63,002_scan_enable.rst
003,later working tree of the top with the scan_en tree and the second grid,place,5.2,0.0,,,,,26705.9,,2.52,2.69,003_static_drop.rst
004,deliberately broken placement and constraints,check,,,,,,,,,,,004_checks_fail.rst
005,integrated top at commit 91201f2,place,3.8,0.0,12.4,0,,62246,25964.1,,6.18,3.02,005_m7_mesh.rst
006,integrated top at commit 91201f2 with M7 every 5.4 um,place,0.4,0.0,12.4,0,,62246,25964.1,13209,2.28,2.54,005_m7_mesh.rst
007,integrated top at commit 91201f2 (placement of run 006),early sign-off,,,,,,,,,,,007_early_signoff.rst
010,integrated top (placement of the CI flow),stitch,,,,,,,25964.1,,,,010_scan_chains.rst
011,integrated top (run 010),cts,1.6,0.0,11.7,,,,25964.1,,,,011_clock_tree.rst
012,integrated top (run 010),cts,-0.4,-0.4,11.7,,,,25964.1,,,,011_clock_tree.rst
014,integrated top (run 010),cts,0.2,0.0,11.5,,,,25964.1,,,,011_clock_tree.rst
015,integrated top (run 014),route,13.2,0.0,-0.1,0,0,72405,25964.1,14061,,,015_first_route.rst
016,integrated top (run 015) after the ECO,final and sign-off timing,14.8,0.0,-73.3,0,3,72408,25964.1,14061,,,016_first_signoff.rst
016,final database of run 015 after the ECO,sign-off,14.8,0.0,-73.3,0,9,72408,25964.1,9883,2.63,2.63,016_first_signoff.rst
017,final database of run 015 after the ECO,sign-off (record),14.8,0.0,-73.3,0,9,72408,25964.1,9883,2.63,,016_first_signoff.rst
018,placed integrated top from the tree stage,route and sign-off,16.4,0.0,4.2,0,0,73902,25964.1,9995.6,2.36,2.63,018_clock_hold_closure.rst
019,placed integrated top from the tree stage,sign-off (record),15.8,0.0,4.6,0,0,73903,25964.1,9996.0,2.36,2.63,019_signoff_pass.rst
020,clean checkout of commit 3b73341,make signoff in one piece,18.2,0.0,4.1,0,0,73911,25964.1,9996.8,2.36,2.63,020_clean_checkout.rst
021,placed integrated top from the tree stage (run 019 database),sign-off --release with the planted faults,15.8,0.0,4.6,0,0,73903,25964.1,9996.0,2.36,2.63,021_planted_faults.rst
022,placed integrated top from the tree stage (run 019 database),hand-off views and view checks,15.8,0.0,4.6,0,0,73903,25964.1,9996.0,2.36,2.63,022_view_checks.rst
023,chains along the tree and shift balance (flow of commit b5f12c6),tree stage to views and sign-off (record),17.6,0.0,3.6,0,0,70585,25964.1,9759.2,2.36,2.63,023_shift_balance_chains.rst
024,clean checkout of commit b5f12c6 (release 1.0 at commit 47e40fd),make signoff to --release,20.6,0.0,4.2,0,0,70587,25964.1,9759.4,2.36,2.63,024_release.rst
025,two clean builds of the repeating flow (commits 9aea26e and 6755acd),make backend twice then sign-off (record),7.0,0.0,1.6,0,0,70266,25964.1,9738.7,2.36,2.63,025_repeatable_build.rst
026,clean checkout of release commit 301b549 (release 1.0.1),make signoff to --release,7.0,0.0,1.6,0,0,70266,25964.1,9738.7,2.36,2.63,026_release.rst
027,ENERGY_BUDGET reset ECO on the 1.0.1 database (build A of run 025),make eco-budget and its sign-off (record),8.7,0.0,2.7,0,0,70283,25964.1,9740.3,2.36,2.63,027_budget_eco.rst
028,release 1.1 from a clean checkout (run 026 build then commit 8ff9d2e),make eco-signoff with --record,8.7,0.0,2.7,0,0,70283,25964.1,9740.3,2.36,2.63,028_budget_eco_clean.rst
029,ENERGY_BUDGET ECO on a copy of the 1.0.1 database with one new gate framed by a planted special net,make eco-budget and make eco-route-check-demo (stopped on the routing check as intended),,,,,4,,,,,,029_eco_route_check.rst
030,bench at clk_dsp 0.8889 and 0.8333 ns; bench coverage mutants and gate checks of 1.0.1 and 1.1 on the new bench,check,,,,,,,,,,,030_bench_periods.rst
031,"1,200 MHz grade at 833.3 ps, base flow settings",global route and shift hold,0.1,0.0,10.0,0,,70608,25964.1,,,,031_grade_start.rst
032,clean checkout of commit fbf6a39 brought to c66ffcd (releases 1.0.1 and 1.1),make backend then make signoff to --release,7.0,0.0,1.6,0,0,70266,25964.1,9738.7,2.36,2.63,032_make_signoff_clean.rst
033,"1,200 MHz grade at 833.3 ps, first detailed route of run 031 (base settings)",final (signoff --only timing),8.0,0.0,-3.2,0,0,70620,25964.1,9770.8,,,033_first_route.rst
034,"1,200 MHz grade, second ECO round on a copy of run 033's ECO database",final (signoff --only timing),8.0,0.0,8.3,0,0,,25964.1,,,,034_second_eco_round.rst
035,"1,200 MHz grade with a 15 ps setup margin and flop sizes, two ECO rounds",full sign-off (FAIL: parasitics on the south trunk),11.9,0.0,5.4,0,0,,25964.1,9778.7,2.47,2.76,035_grade_levers.rst
036,"1,200 MHz grade: run 034's database taken to views (release 1.2 layout)",full sign-off with --record (SIGNOFF PASS),8.0,0.0,8.3,0,0,70625,25964.1,9771.2,2.47,2.76,036_grade_signoff.rst
037,"clean checkout built from commit eba49a0 to ec886e5, judged at release commit 1f5c046 (releases 1.0.1, 1.1, 1.2)",make signoff SIGNOFF_FLAGS=--release (all three PASS),8.0,0.0,8.3,0,0,70625,25964.1,9771.2,2.47,2.76,037_release_1_2.rst
038,"clone of release commit 1f5c046 with build/eco moved aside, and the make signoff step graph with a stand-in for make",check (frozen fails on the missing database; steps in order),,,,,,,,,,,038_make_signoff_order.rst
039,"ECO databases of releases 1.0.1, 1.1 and 1.2 (run 037's clone) and of run 035; planted route of the south trunk",check (ECO stage stops on clock_trunk_south_out; stages equal byte for byte),,,,,,,,,,,039_ruled_wire_check.rst
040,"clean clone of release commit ee1b117 from an empty build/ (releases 1.0.1, 1.1, 1.2)",make signoff SIGNOFF_FLAGS=--release (all three PASS),8.0,0.0,8.3,0,0,70625,25964.1,9771.2,2.47,2.76,040_release_1_2_1.rst
041,"copies of release 1.2.1's base ECO (run 040's clone) with the trunk rule kept; the rebuilt base's first ECO round with two planted cases; rule spacing on run 037's clone",check (rule kept and paths kept at 18 nm M1/M2 spacing; both planted cases stop the stage; spacing finds 1.2's shape),,,,,,,,,,,041_trunk_rule.rst
042,"working build of release 1.3 (base, ECO of 1.1 and grade) from the tree stage, flow of commit ea56201",signoff --release (31 passed each; rebuilt again after the LEF's first line),7.9,0.0,4.3,0,0,70620,25964.1,9770.4,2.47,2.76,042_release_1_3_build.rst
043,"clean clone of release commit 9dc34c0 from an empty build/ (base, ECO of 1.1 and grade of release 1.3)",make signoff SIGNOFF_FLAGS=--release (all three PASS),7.9,0.0,4.3,0,0,70620,25964.1,9770.4,2.47,2.76,043_release_1_3.rst
044,"clean clone of commit b16403b from an empty build/ (base, ECO of 1.1 and grade of release 1.4); figures of the grade",make signoff then signoff --record (base and grade PASS; ECO frozen list renamed),7.7,0.0,6.3,0,0,70972,25964.1,9810.2,2.47,2.76,044_release_1_4_build.rst
045,"run 044's build at release commit 4c59667 (base, ECO of 1.1 and grade of release 1.4); figures of the grade",make signoff SIGNOFF_FLAGS=--release (all three PASS; no layout stage rebuilt),7.7,0.0,6.3,0,0,70972,25964.1,9810.2,2.47,2.76,045_release_1_4.rst
046,"clean clone of commit 63d65f5 (release 1.4 with later documents) from an empty build/ (base, ECO of 1.1 and grade); figures of the grade",make signoff SIGNOFF_FLAGS=--release (all three PASS; files equal run 044's),7.7,0.0,6.3,0,0,70972,25964.1,9810.2,2.47,2.76,046_release_1_4_clean.rst
