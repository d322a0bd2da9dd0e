run,level,stage,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2,commit
part-place-1,lpc_part,placed,+0.896,0.000,-0.484,0,not run,305110,uncommitted outline 1064.16 x 994.14
part-grt-trial-1,lpc_part,global route (trial),+1.06,0.00,+0.30,0,not run,320423,uncommitted outline 1064.16 x 994.14
part-place-2,lpc_part,placed,+0.545,0.000,-0.544,0,not run,303950,b00afab
part-grt-trial-2,lpc_part,global route (trial),+0.34,0.00,+0.30,1,not run,319993,b00afab
part-place-3,lpc_part,placed,+0.727,0.000,-0.516,0,not run,307486,a7f2d2b
part-grt-trial-3,lpc_part,global route (trial),+0.48,0.00,+0.28,0,not run,324469,a7f2d2b
top-place-1,lpc_top,placed,+1.148,0.000,-0.611,105,not run,320695,uncommitted table beside column
top-place-2,lpc_top,placed,+1.209,0.000,-0.590,225,not run,not kept,uncommitted table beside column
top-place-3,lpc_top,placed,+1.014,0.000,-0.609,94,not run,319245,b00afab
top-place-4,lpc_top,placed,+0.906,0.000,-0.631,687,not run,322000,a7f2d2b
top-place-5,lpc_top,placed,-0.389,-0.862,-0.602,6271,not run,not kept,uncommitted channel cap 40%
top-place-6,lpc_top,placed,+1.071,0.000,not kept,0,not run,not kept,a7f2d2b density 0.40
top-place-7,lpc_top,placed,+1.126,0.000,-0.604,0,not run,279378,a7f2d2b
top-place-8,lpc_top,placed,+1.206,0.000,not kept,0,not run,not kept,a7f2d2b density 0.60
top-place-9,lpc_top,placed,-0.127,-1.278,-0.595,0,not run,not kept,a7f2d2b density 0.70
part-cts-1,lpc_part,clock tree (stopped in its own script),not read,not read,not read,not run,not run,not kept,uncommitted 160 um between tree buffers: 19 levels and 2.4 ns of latency
part-route-1,lpc_part,routed,+1.321,0.000,+0.052,0,0,318665,uncommitted scan_in[1..3] without port buffers
part-route-2,lpc_part,routed,+1.358,0.000,+0.058,0,0,322129,d06b333
top-place-10,lpc_top,placed,-2.446,-4618.616,-0.590,0,not run,not kept,uncommitted scan_en timed from clk into pclk and back
top-route-1,lpc_top,routed,+1.190,0.000,-0.716,1,0,290750,uncommitted pclk tree 1.5 ns shorter than clk (shift hold)
top-route-2,lpc_top,routed,+1.212,0.000,+0.076,0,0,294024,d06b333
part-signoff-1,lpc_part,sign-off (SIGNOFF PASS),+1.275,0.000,+0.043,0,0,322134,26b10e6
top-signoff-1,lpc_top,sign-off (SIGNOFF PASS),+1.180,0.000,+0.051,0,0,296506,4c0d201
part-signoff-2,lpc_part,clean rebuild and sign-off (SIGNOFF PASS),+1.275,0.000,+0.043,0,0,322134,aff4e3d
top-signoff-2,lpc_top,clean rebuild and sign-off (SIGNOFF PASS),+1.180,0.000,+0.051,0,0,296506,aff4e3d
top-route-3,lpc_top,routed with per-corner partition views (sign-off electrical FAIL: port buffer),+1.580,0.000,+0.026,0,0,293895,2d6ee8a
part-signoff-3,lpc_part,make layout and sign-off (SIGNOFF PASS),+1.378,0.000,+0.030,0,0,323014,77782fb
top-signoff-3,lpc_top,make layout and sign-off (SIGNOFF PASS),+1.515,0.000,+0.027,0,0,293388,77782fb
part-release-1,lpc_part,clean rebuild and sign-off with the release bars (SIGNOFF PASS),+1.378,0.000,+0.030,0,0,323014,47a99a1
top-release-1,lpc_top,clean rebuild and sign-off with the release bars (SIGNOFF PASS),+1.515,0.000,+0.027,0,0,293388,47a99a1
part-release-2,lpc_part,clean rebuild with the release bars (SIGNOFF FAIL: design; stopped),+1.378,0.000,+0.030,0,0,323014,21d0406
part-spares-1,lpc_part,layout with spares (flow figures); sign-off errors: tie nets named as their tie cells,+1.435,0.000,+0.079,0,not run,326969,uncommitted before e278655
part-spares-2,lpc_part,layout with spares and sign-off with --record (SIGNOFF PASS),+1.378,0.000,+0.060,0,0,326975,b8cf67b
top-spares-2,lpc_top,layout with spares and sign-off with --record (SIGNOFF PASS),+1.252,0.000,+0.022,0,0,309121,b8cf67b
part-release-1.1,lpc_part,clean rebuild and sign-off with the release bars (SIGNOFF PASS),+1.378,0.000,+0.060,0,0,326975,272d349
top-release-1.1,lpc_top,clean rebuild and sign-off with the release bars (SIGNOFF PASS),+1.252,0.000,+0.022,0,0,309121,272d349
top-eco-1,lpc_top_eco,metal-only change on 1.1's base; sign-off of logic timing layout decks (23 passed),+1.253,0.000,+0.021,not reported (incremental),0,309121,543bafd
top-eco-record,lpc_top_eco,sign-off with --record on the ECO layout (SIGNOFF PASS),+1.253,0.000,+0.021,not reported (incremental),0,309121,b98888c
part-release-1.2,lpc_part,clean rebuild and sign-off with the release bars (SIGNOFF PASS),+1.378,0.000,+0.060,0,0,326975,b671c20
top-release-1.2,lpc_top_eco,clean rebuild of 1.1's base and the metal-only change; sign-off with the release bars (SIGNOFF PASS),+1.253,0.000,+0.021,not reported (incremental),0,309121,b671c20
g128-place-1,lpc_part,placed at 7.8125 ns,+0.313,0.000,-0.516,0,not run,not kept,feb3b86
g128-place-1,lpc_top,placed at 7.8125 ns,-0.295,-0.595,-0.579,0,not run,not kept,feb3b86
g128-route-1,lpc_part,routed at 7.8125 ns (flow figures),+0.842,0.000,+0.069,0,0,327162,feb3b86
g128-route-1,lpc_top,routed at 7.8125 ns (flow figures),+0.697,0.000,+0.052,0,0,307497,feb3b86
g128-part-signoff-1,lpc_part,sign-off at 115.2 MHz (SIGNOFF FAIL: record only),+1.744,0.000,+0.049,0,0,327170,f48c784
g128-spares-1,lpc_top,routed with 31 spare groups (check-spares FAIL: 134.8 um),+0.493,0.000,+0.042,0,0,314488,7dbca2d
g128-spares-2,lpc_top,routed with 34 spare groups (flow figures),+0.738,0.000,+0.044,0,0,309907,693c821
g128-record,lpc_part,sign-off at 115.2 MHz with --record (SIGNOFF PASS),+1.744,0.000,+0.049,0,0,327167,460589d
g128-record,lpc_part_g128,sign-off at 128 MHz (SIGNOFF FAIL: power and ir; workload at 8.68 ns),+0.877,0.000,+0.049,0,0,327167,460589d
g128-record-2,lpc_part_g128,sign-off at 128 MHz with --record (SIGNOFF PASS),+0.877,0.000,+0.049,0,0,327167,2c3626d
g128-record,lpc_top,sign-off at 115.2 MHz with --record (SIGNOFF PASS),+1.628,0.000,+0.020,0,0,312383,460589d
g128-record,lpc_top_g128,sign-off at 128 MHz with --record (SIGNOFF PASS),+0.760,0.000,+0.020,0,0,312383,2c3626d
release-2.0,lpc_part,clean rebuild and sign-off at 115.2 MHz with the release bars (SIGNOFF PASS),+1.744,0.000,+0.049,0,0,327167,75a4817
release-2.0,lpc_part_g128,clean rebuild and sign-off at 128 MHz with the release bars (SIGNOFF PASS),+0.877,0.000,+0.049,0,0,327167,75a4817
release-2.0,lpc_top,clean rebuild and sign-off at 115.2 MHz with the release bars (SIGNOFF PASS),+1.628,0.000,+0.020,0,0,312383,75a4817
release-2.0,lpc_top_g128,clean rebuild and sign-off at 128 MHz with the release bars (SIGNOFF PASS),+0.760,0.000,+0.020,0,0,312383,75a4817
power-a1,lpc_part,routed with the first clock gates (flow figures at 7.8125 ns; power 22.109 mW),+0.811,0.000,+0.085,0,0,325835,uncommitted RTL on 914151b
power-a1,lpc_top,routed with the first clock gates (flow figures at 7.8125 ns; own power 9.588 mW),+0.667,0.000,+0.053,0,0,318993,uncommitted RTL on 914151b
power-a2,lpc_part,routed with every clock gate (flow figures; power 21.176 mW),+0.726,0.000,+0.087,0,0,324048,85470a2
power-a2,lpc_top,routed with every clock gate (flow figures; own power 7.894 mW; one gcell edge over by one track),+0.555,0.000,+0.043,1,0,318220,85470a2
power-t1,lpc_part,tree with buf_2 allowed (flow figures; power 21.338 mW),+0.702,0.000,+0.057,0,0,324647,85470a2 with a trial setting
power-t2,lpc_part,tree leaves at a 130 ps slew aim (flow figures; power 20.511 mW),+0.654,0.000,+0.052,0,0,323616,85470a2 with d10ce42's setting
power-t3,lpc_part,power recovery after global route (flow figures; power 20.506 mW; not kept),+0.644,0.000,+0.070,0,0,321341,85470a2 with a trial hook
power-a3,lpc_top,tree leaves at a 130 ps slew aim (flow figures; own power 6.919 mW; one gcell edge over by one track),+0.840,0.000,+0.048,1,0,308873,d10ce42
power-a4,lpc_top,35th spare group (flow figures),+0.825,0.000,+0.028,0,0,313140,uncommitted spare plan on 418dee1
dev-2.1-a,lpc_part,make signoff at 01c16c2 with --record (SIGNOFF FAIL: coverage 87.2/82.5% and gatesim from random starts; stopped after the partition),+1.75,0.000,+0.04,0,0,324968,01c16c2
dev-2.1,lpc_part,sign-off at 115.2 MHz with --record (SIGNOFF PASS),+1.754,0.000,+0.043,0,0,324968,bf173f9
dev-2.1,lpc_part_g128,sign-off at 128 MHz with --record (SIGNOFF PASS),+0.886,0.000,+0.043,0,0,324968,bf173f9
dev-2.1,lpc_top,sign-off at 115.2 MHz on e1bd24c's top (stopped: electrical fanout 10 and 9 on pclk's port net and one SRAM clock net),+1.27,0.000,+0.06,0,0,not read,e1bd24c
dev-2.1,lpc_top,recorded figures at 115.2 MHz (--only; power 89.352 mW whole block),+1.267,0.000,+0.058,0,0,315689,0fb3bf9
dev-2.1,lpc_top_g128,recorded figures at 128 MHz (--only; power 99.151 mW whole block),+0.399,0.000,+0.058,0,0,315689,0fb3bf9
release-2.1,lpc_part,clean rebuild and sign-off at 115.2 MHz with the release bars (SIGNOFF PASS; power 20.644 mW),+1.754,0.000,+0.043,0,0,324968,38fe08c
release-2.1,lpc_part_g128,clean rebuild and sign-off at 128 MHz with the release bars (SIGNOFF PASS; power 22.913 mW),+0.886,0.000,+0.043,0,0,324968,38fe08c
release-2.1,lpc_top,clean rebuild and sign-off at 115.2 MHz with the release bars (SIGNOFF PASS; power 89.352 mW whole block),+1.267,0.000,+0.058,0,0,315689,38fe08c
release-2.1,lpc_top_g128,clean rebuild and sign-off at 128 MHz with the release bars (SIGNOFF PASS; power 99.151 mW whole block),+0.399,0.000,+0.058,0,0,315689,38fe08c
r32-place-1,lpc_top_r32,placed,-0.270,not read,-0.600,0,not run,not read,ef0dac7
r32-route-1,lpc_top_r32,routed (global route overflow 1 on Metal2 in the west passage),+0.690,0.000,+0.093,1,0,244039,ef0dac7
r32-place-2,lpc_top_r32,placed,+0.191,not read,-0.560,0,not run,not read,e3d971d
r32-route-2,lpc_top_r32,routed,+0.644,0.000,+0.094,0,0,247907,e3d971d
dev-3.0,lpc_top_r32,recorded figures at 115.2 MHz (--only; power 46.990 mW whole block; lvs and levels need a whole partition run),+1.470,0.000,+0.083,0,not run,249153,5c404ac
dev-3.0,lpc_top_r32_g128,recorded figures at 128 MHz (--only; power 52.136 mW whole block; lvs and levels need a whole partition run),+0.602,0.000,+0.083,0,not run,249153,5c404ac
release-3.0,lpc_part,clean rebuild and sign-off at 115.2 MHz with the release bars (SIGNOFF PASS; power 20.644 mW; DEF release 2.1's),+1.754,0.000,+0.043,0,0,324968,5c404ac
release-3.0,lpc_part_g128,clean rebuild and sign-off at 128 MHz with the release bars (SIGNOFF PASS; power 22.913 mW),+0.886,0.000,+0.043,0,0,324968,5c404ac
release-3.0,lpc_top,clean rebuild and sign-off at 115.2 MHz with the release bars (SIGNOFF PASS; power 89.352 mW whole block; DEF release 2.1's),+1.267,0.000,+0.058,0,0,315689,5c404ac
release-3.0,lpc_top_g128,clean rebuild and sign-off at 128 MHz with the release bars (SIGNOFF PASS; power 99.151 mW whole block),+0.399,0.000,+0.058,0,0,315689,5c404ac
release-3.0,lpc_top_r32,clean rebuild and sign-off at 115.2 MHz with the release bars (SIGNOFF PASS; power 46.990 mW whole block),+1.470,0.000,+0.083,0,0,249153,5c404ac
release-3.0,lpc_top_r32_g128,clean rebuild and sign-off at 128 MHz with the release bars (SIGNOFF PASS; power 52.136 mW whole block),+0.602,0.000,+0.083,0,0,249153,5c404ac
release-3.1,lpc_part,clean rebuild and sign-off at 115.2 MHz with the release bars (SIGNOFF PASS; power 20.644 mW; DEF release 2.1's; check-em worst 0.474),+1.754,0.000,+0.043,0,0,324968,afb3553
release-3.1,lpc_part_g128,clean rebuild and sign-off at 128 MHz with the release bars (SIGNOFF PASS; power 22.902 mW; check-em worst 0.527),+0.886,0.000,+0.043,0,0,324968,afb3553
release-3.1,lpc_top,clean rebuild and sign-off at 115.2 MHz with the release bars (SIGNOFF PASS; power 89.352 mW whole block; DEF release 2.1's; check-em worst 0.676),+1.267,0.000,+0.058,0,0,315689,afb3553
release-3.1,lpc_top_g128,clean rebuild and sign-off at 128 MHz with the release bars (SIGNOFF PASS; power 99.106 mW whole block; check-em worst 0.751),+0.399,0.000,+0.058,0,0,315689,afb3553
release-3.1,lpc_top_r32,clean rebuild and sign-off at 115.2 MHz with the release bars (SIGNOFF PASS; power 46.990 mW whole block; DEF release 3.0's; check-em worst 0.575),+1.470,0.000,+0.083,0,0,249153,afb3553
release-3.1,lpc_top_r32_g128,clean rebuild and sign-off at 128 MHz with the release bars (SIGNOFF PASS; power 52.113 mW whole block; check-em worst 0.639),+0.602,0.000,+0.083,0,0,249153,afb3553
release-3.2,lpc_part,clean rebuild and sign-off at 115.2 MHz with the release bars (SIGNOFF PASS; power 20.644 mW; DEF release 2.1's),+1.754,0.000,+0.043,0,0,324968,74cf372
release-3.2,lpc_part_g128,clean rebuild and sign-off at 128 MHz with the release bars (SIGNOFF PASS; power 22.902 mW; DEF release 2.1's),+0.886,0.000,+0.043,0,0,324968,74cf372
release-3.2,lpc_top_eco,clean rebuild with the metal-only change clip_flag on its base and sign-off at 115.2 MHz with the release bars (SIGNOFF PASS; power 89.414 mW whole block; frozen 0 cells changed; 120 nets rerouted),+1.265,0.000,+0.059,0,0,315689,74cf372
release-3.2,lpc_top_eco_g128,clean rebuild with the metal-only change clip_flag on its base and sign-off at 128 MHz with the release bars (SIGNOFF PASS; power 99.175 mW whole block; frozen 0 cells changed; 120 nets rerouted),+0.397,0.000,+0.059,0,0,315689,74cf372
release-3.2,lpc_top_r32_eco,clean rebuild with the metal-only change clip_flag on its base and sign-off at 115.2 MHz with the release bars (SIGNOFF PASS; power 47.035 mW whole block; frozen 0 cells changed; 117 nets rerouted),+1.392,0.000,+0.083,0,0,249153,74cf372
release-3.2,lpc_top_r32_eco_g128,clean rebuild with the metal-only change clip_flag on its base and sign-off at 128 MHz with the release bars (SIGNOFF PASS; power 52.163 mW whole block; frozen 0 cells changed; 117 nets rerouted),+0.524,0.000,+0.083,0,0,249153,74cf372
release-4.0,lpc_part,clean rebuild and sign-off at 115.2 MHz with the release bars (SIGNOFF PASS; steady power 21.746 mW; DEF release 2.1's),+1.754,0.000,+0.043,0,0,324968,845a39c
release-4.0,lpc_part_g128,clean rebuild and sign-off at 128 MHz with the release bars (SIGNOFF PASS; steady power 24.182 mW; DEF release 2.1's),+0.886,0.000,+0.043,0,0,324968,845a39c
release-4.0,lpc_top,clean rebuild of the 4.0 layout and sign-off at 115.2 MHz with the release bars (SIGNOFF PASS; steady power 94.263 mW whole block; DEF as eco/base_4.0.tsv),+1.410,0.000,+0.074,0,0,316509,845a39c
release-4.0,lpc_top_g128,clean rebuild of the 4.0 layout and sign-off at 128 MHz with the release bars (SIGNOFF PASS; steady power 104.780 mW whole block; DEF as eco/base_4.0.tsv),+0.542,0.000,+0.074,0,0,316509,845a39c
release-4.0,lpc_top_r32,clean rebuild of the 4.0 layout and sign-off at 115.2 MHz with the release bars (SIGNOFF PASS; steady power 49.499 mW whole block; DEF as eco/base_r32_4.0.tsv),+1.435,0.000,+0.045,0,0,249426,845a39c
release-4.0,lpc_top_r32_g128,clean rebuild of the 4.0 layout and sign-off at 128 MHz with the release bars (SIGNOFF PASS; steady power 55.015 mW whole block; DEF as eco/base_r32_4.0.tsv),+0.568,0.000,+0.045,0,0,249426,845a39c
recheck-4.0,lpc_part,clean rebuild of 15bde40 and sign-off at 115.2 MHz with the release bars (SIGNOFF PASS; steady power 21.746 mW; DEF release 2.1's),+1.754,0.000,+0.043,0,0,324968,15bde40
recheck-4.0,lpc_part_g128,clean rebuild of 15bde40 and sign-off at 128 MHz with the release bars (SIGNOFF PASS; steady power 24.182 mW; DEF release 2.1's),+0.886,0.000,+0.043,0,0,324968,15bde40
recheck-4.0,lpc_top,clean rebuild of 15bde40 and sign-off at 115.2 MHz with the release bars (SIGNOFF PASS; steady power 94.263 mW whole block; DEF as eco/base_4.0.tsv),+1.410,0.000,+0.074,0,0,316509,15bde40
recheck-4.0,lpc_top_g128,clean rebuild of 15bde40 and sign-off at 128 MHz with the release bars (SIGNOFF PASS; steady power 104.780 mW whole block; DEF as eco/base_4.0.tsv),+0.542,0.000,+0.074,0,0,316509,15bde40
recheck-4.0,lpc_top_r32,clean rebuild of 15bde40 and sign-off at 115.2 MHz with the release bars (SIGNOFF PASS; steady power 49.499 mW whole block; DEF as eco/base_r32_4.0.tsv),+1.435,0.000,+0.045,0,0,249426,15bde40
recheck-4.0,lpc_top_r32_g128,clean rebuild of 15bde40 and sign-off at 128 MHz with the release bars (SIGNOFF PASS; steady power 55.015 mW whole block; DEF as eco/base_r32_4.0.tsv),+0.568,0.000,+0.045,0,0,249426,15bde40
