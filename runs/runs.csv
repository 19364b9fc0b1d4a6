run,commit,stage,wns_ns,tns_ns,hold_ns,overflow,drc,core_mm2,cell_mm2,utilization_pct,instances,record
synthesis_lanes2,5001f5a,synthesis,,,,,,,1.152,,76074,synthesis_lanes.rst
synthesis_lanes3,5001f5a,synthesis,,,,,,,1.316,,88912,synthesis_lanes.rst
power_estimate,18a5d5a,synthesis,,,,,,,,,,power_estimate.rst
placement_trial,4e45a4d,placement,-2.094,-394.804,-0.746,,,4.764,1.497,51.5,99815,placement.rst
placement_final,510e573,placement,-1.730,-221.159,-0.741,,,4.778,1.504,51.5,99798,placement.rst
placement_ci,1e018ec,placement,-0.235,-0.874,-0.746,,,5.162,1.506,47.7,99886,placement.rst
power_estimate_gated,b1f38cb,synthesis,,,,,,,1.147,,75141,power_estimate.rst
place_gated,10192fa,placement,-0.203,-8.5,,,,5.138,1.499,47.8,99085,first_pass.rst
cts_first,f13e66b,clock tree,-0.737,-78.857,0.029,,,5.138,1.825,54.2,112899,first_pass.rst
grt_trial,f13e66b,global route,,,,not converged,,5.138,,,,first_pass.rst
place_density060,9360c3c,placement,-1.209,-21.458,-0.708,,,5.138,,47.8,99143,first_pass.rst
place_edge,c0e663b,placement,-0.170,-0.250,-0.704,,,5.367,1.495,45.7,98985,second_pass.rst
grt_trial_edge,c0e663b,global route trial,,,,5499,,5.367,,,,second_pass.rst
cts_edge,c0e663b,clock tree,-2.018,-121.666,-0.358,,,5.367,,,,second_pass.rst
place_backs,b99f55e,placement,-0.065,-0.161,-0.713,,,5.367,1.495,45.7,98992,second_pass.rst
grt_trial_backs,b99f55e,global route trial,,,,0,,5.367,,,,second_pass.rst
cts_backs,b99f55e,clock tree,-1.021,-32.863,0.050,,,5.367,,,,second_pass.rst
grt_backs,b99f55e,global route,,,,not converged,,5.367,,,,second_pass.rst
place_spread,3eb8af4,placement,-0.173,-0.321,-0.709,,,5.367,1.497,45.7,99040,second_pass.rst
cts_spread,3eb8af4,clock tree,-0.463,-9.085,0.050,,,5.367,1.790,51.2,110690,second_pass.rst
grt_spread,3eb8af4,global route,-0.779,-79.7,-0.90,"0 (hold repair stopped, GRT-0232)",,5.367,,,,second_pass.rst
grt_rtlsynth,e3d2a4b,global route,,,,143 after 60 iterations,,5.367,,,,third_pass.rst
cts_drive,64b6ad2,clock tree,-0.46,-9.04,0.05,,,5.367,,51,,third_pass.rst
grt_drive,bf8bd01,global route,-1.040,-118.3,-1.11,0 (hold repair stopped after 40 min),,5.367,,,,third_pass.rst
cts_third,f4b99f8,clock tree,-0.40,-8.42,0.05,,,5.367,,51,,third_pass.rst
grt_third,f4b99f8,global route,-0.89,-50.78,-0.96,0 after 42 iterations,,5.367,,51,,third_pass.rst
grt_trial_adjust,f4b99f8,global route trial,-4.28,-456.65,-0.87,0 after 12 iterations,,5.367,,,,third_pass.rst
route_third,0470046,detailed route and sign-off,-2.640,-431.5,-1.202,0,0 (density not checked),5.367,1.801,51.4,111494,third_pass.rst
eco_third,dad5c2d,ECO (stopped in routing),-1.21 (repair's view),-129.0,0.05 (repair's view),,1082382 after first pass,5.367,,52,,third_pass.rst
eco_full_trial,dad5c2d,ECO routed from guides (trial),-4.078,-911.5,met,,0 (163 antenna nets),5.367,,52,,third_pass.rst
grt_adjust4,trial,global route trial,-6.80,-991.43,-1.06,0 after 15 iterations,,5.367,,,,fourth_pass.rst
grt_hold,trial,hold repair on grt_third's global routes,-3.04,-866.04,-0.03,,,5.367,,,,fourth_pass.rst
place_fourth,b998966,placement,-0.61,-8.47,,,,5.367,1.5125,46.0,99841,fourth_pass.rst
cts_fourth,b998966,clock tree,-0.76,-25.22,0.04,,,5.367,,51,,fourth_pass.rst
grt_fourth,b998966,global route,-0.86,-32.88,0.02,0 after 10 iterations,,5.367,,52,,fourth_pass.rst
route_fourth,b998966,detailed route and sign-off,-1.250,-23.48,-0.035,0,0 (density not checked),5.367,1.829,,,fourth_pass.rst
eco_fourth,36f9f87,ECO routed from guides and sign-off,-0.582,-15.07,-0.012,0,0 (density not checked),5.367,1.835,52.05,113295,fourth_pass.rst
place_booth,1475554,placement,-1.261,-11.67,,,,5.342,,46.0,98431,fifth_pass.rst
weak_booth,trial,placement repair trial on place_booth,0.00,0.00,,,,5.342,,,,fifth_pass.rst
weak_old,trial,placement repair trial on place_fourth,0.00,0.00,,,,5.367,,,,fifth_pass.rst
weak_clone,trial,placement repair trial on the clean clone's placement,0.00,0.00,,,,5.367,,,,fifth_pass.rst
place_fifth,1475554,placement,-0.088,-0.41,,,,5.342,1.5061,46.1,99115,fifth_pass.rst
place_sorted,sort in synthesis (on 1475554),placement,0.000,0.000,,,,5.367,1.5173,46.1,99352,fifth_pass.rst
place_ci8,1475554 (clean clone),placement,0.001,0.000,,,,5.342,,46.1,,fifth_pass.rst
place_ci9,ce8364c (clean clone),placement,0.000,0.000,,,,5.367,,46.1,,fifth_pass.rst
cts_fifth,1475554,clock tree,-0.35,-12.33,0.05,,,5.342,,,,fifth_pass.rst
grt_fifth,1475554,global route,-0.74,-21.30,0.03,0 after 17 iterations,,5.342,,,,fifth_pass.rst
route_fifth,1475554,detailed route (extracted in the ECO),-0.56,-17.43,-0.03,0,0,5.342,,,,fifth_pass.rst
eco_fifth,1475554,ECO routed from guides and sign-off,-0.311,-5.19,-0.015,0,0 (density not checked),5.342,1.816,51.9,111920,fifth_pass.rst
place_names_rmbuf,15b77f5 (trial),placement,-0.056,-0.056,,0 (trial route),,5.367,1.3781,43.5,83896,sixth_pass.rst
place_names_buffers,15b77f5 with the mapper's buffers kept (trial),placement,-0.120,-0.593,,0 (trial route),,5.367,1.5189,46.1,99315,sixth_pass.rst
place_rmbuf,15b77f5 without register names (trial),placement,-0.016,-0.059,,0 (trial route),,5.367,1.3780,43.5,83857,sixth_pass.rst
cts_sixth_a,f4b7dd7,clock tree,-0.867,-26.60,0.050,,,5.367,,,,sixth_pass.rst
cts_sixth,f38c0da,clock tree,-0.302,-22.73,0.050,,,5.367,,,,sixth_pass.rst
grt_sixth_a,f38c0da,global route,-1.01,-45.48,-0.03,0,,5.367,,,,sixth_pass.rst
place_sixth,f38c0da,placement,-0.056,-0.056,,,,5.367,1.3781,43.5,83896,sixth_pass.rst
cts_sixth_b,712b999,clock tree,-0.302,-22.32,0.050,,,5.367,,,,sixth_pass.rst
grt_sixth,712b999,global route,-0.68,-33.42,-0.10,0,,5.367,,,,sixth_pass.rst
place_ci10,1d23f6a (clean clone),placement,-0.056,-0.056,,,,5.367,,43.5,83896,sixth_pass.rst
route_sixth,3103135,detailed route (extracted in the ECO),-1.00,-87.06,-0.30,0,0,5.367,,,,sixth_pass.rst
eco_sixth,3103135 (sign-off at 53f122b),ECO routed from guides and sign-off,-0.729,-16.46,met,0,0 (density not checked),5.367,,50.2,98851,sixth_pass.rst
cts_seventh,48dc740 (clean clone),clock tree and repair,-0.30,-10.93,0.05,,,5.367,,,,seventh_pass.rst
grt_seventh,48dc740 (clean clone),global route,-0.53,-18.25,0.03,0,,5.367,,,,seventh_pass.rst
clean_seventh,48dc740 (clean clone),ECO routed from guides and sign-off,-0.473,-8.57,0.005,0,0 (density not checked),5.367,1.721,49.9,98308,seventh_pass.rst
cts_eighth,bb96f09 (clean clone),clock tree and repair,-0.10,-0.34,0.05,,,5.367,,,,eighth_pass.rst
grt_eighth,bb96f09 (clean clone),global route,-1.33,-50.85,-0.01,0,,5.367,,,,eighth_pass.rst
clean_eighth,2d77896 (clean clone; stages before the ECO of bb96f09),ECO routed from a new global route and sign-off,-1.626,-50.23,-0.749,0,0 (density not checked),5.367,,49.8,,eighth_pass.rst
eco_eighth,742c05b (stages before the ECO from clean_eighth),ECO routed with the routes kept and sign-off,-0.291,-1.94,met,0,0 (density not checked),5.367,,49.7,,eighth_pass.rst
cts_ninth,cffb8c5 (clean clone),clock tree and repair,-0.10,-0.26,0.05,,,5.367,,,,ninth_pass.rst
grt_ninth,cffb8c5 (clean clone),global route,-0.45,-17.70,0.02,0,,5.367,,,,ninth_pass.rst
clean_ninth,cffb8c5 (clean clone; flow of 9beee64),ECO routed with the routes kept and sign-off,-1.941,-73.38,-0.031,0,0 (density not checked),5.367,1.722,49.9,98949,ninth_pass.rst
cts_tenth_balanced,dea3d1a (trial on clean_ninth's placement),clock tree and repair,-0.048,-0.34,0.027,,,5.367,,,,tenth_pass.rst
grt_tenth_balanced,dea3d1a (trial on clean_ninth's placement),global route,-1.36,-49.90,0.02,0,,5.367,,,,tenth_pass.rst
grt_tenth_pins_a,trial on clean_ninth's placement (hold at the pins in every stage; not committed),global route,-0.66,-18.82,-0.20,0,,5.367,,,,tenth_pass.rst
eco_tenth,0e68ecf (stages before the ECO from clean_ninth),ECO routed with the routes kept and sign-off,-1.109,-15.66,-0.160,0,0 (density not checked),5.367,1.726,50.0,99753,tenth_pass.rst
grt_tenth_base4,"d68e1c4 (clean_ninth's tree stage, global route again at four threads)",global route,-0.45,-17.70,0.02,0,,5.367,,,,tenth_pass.rst
grt_tenth_mux,trial on clean_ninth's placement (multiplexer output driven by a buffer),global route,-1.34,-57.89,0.01,0,,5.367,,,,tenth_pass.rst
eco12,7ba0a0e without its margin (trial on clean_ninth's detailed route; not routed again),ECO sessions (corrected view),0.01,0.00,0.08,,,5.367,,,,eleventh_pass.rst
eco13,7ba0a0e (trial on clean_ninth's detailed route; not routed again),ECO sessions (corrected view),0.14,0.00,0.08,,,5.367,,,,eleventh_pass.rst
tree14,0bfc228 (trial on clean11's placement),global route,-2.57,-256.70,-0.225,0,,5.367,,,,eleventh_pass.rst
clean11,7ba0a0e (stages to detailed route from 7ad5e3e in the same clone with unchanged stamps),ECO routed with every net routed again and sign-off,-0.183,-1.557,0.010,0,0 (density not checked),5.367,1.719,49.9,98958,eleventh_pass.rst
eco16,9665388 before its once-a-session estimate (trial on clean11's mbist output; func and shift sessions; not routed again),ECO sessions (func view),-0.14,-0.64,0.08,,,5.367,,,,twelfth_pass.rst
tree15,8644e91 (trial on clean11's placement),global route (func probe),-1.19,-49.35,-0.29,0,,5.367,,,,twelfth_pass.rst
tree16,8644e91 and gate clusters of 150 um (trial on clean11's placement),global route (func probe),-0.59,-15.06,-0.12,0,,5.367,,,,twelfth_pass.rst
tree17,8644e91 and gate clusters of 300 um (trial on clean11's placement),global route (func probe),-0.97,-48.37,-0.35,0,,5.367,,,,twelfth_pass.rst
tree18,gates held during the builder with regions in registers and clusters of 150 um (trial on clean11's placement),global route (func probe),-1.23,-24.25,-0.25,0,,5.367,,,,twelfth_pass.rst
tree19,gates held during the builder with regions in registers (trial on clean11's placement),global route (func probe),-1.01,-16.58,-0.14,0,,5.367,,,,twelfth_pass.rst
tree20,gates held during the builder (trial on clean11's placement),global route (func probe),-0.68,-27.87,-0.26,0,,5.367,,,,twelfth_pass.rst
clean12,3724ad0 (one make from an empty build folder; final DEF netlist and GDS identical to clean11's),ECO routed with every net routed again and sign-off,-0.183,-1.557,0.010,0,0 (density not checked),5.367,1.719,49.9,98958,twelfth_pass.rst
clean13,8644e91 (make grt from an empty build folder; detailed route not yet run),global route (mbist after its hold repair),-1.19,-46.95,-0.11,0,,5.367,,,,twelfth_pass.rst
clean14,5c8c5c4 (one make from an empty build folder; stopped at global route with overflow; resumed at 7bed3b5 and lost in the ECO's detailed route when its machine was replaced),global route (60 congestion iterations),,,,105 on 46 edges,,5.367,,,,thirteenth_pass.rst
grt_metal5,7bed3b5 (trial on clean14's clock-tree database: Metal5 adjustment 0.05),global route,,,,0 after 21 iterations,,5.367,,,,thirteenth_pass.rst
grt_metal2to5,Metal5 at 0.05 and Metal2 to Metal4 eased (trial on clean14's clock-tree database),global route,,,,0 after 14 iterations,,5.367,,,,thirteenth_pass.rst
ci15,7bed3b5 (.ci/run in a fresh clone with an empty HOME),placement (func and mbist; ideal clocks),0.003,0.000,,,,5.367,,43.5,,thirteenth_pass.rst
clean15,7bed3b5 (one make from an empty build folder),global route (mbist after its hold repair),-1.39,-105.14,0.00,0,,5.367,,50,,thirteenth_pass.rst
clean15,7bed3b5 (one make from an empty build folder),detailed route,,,,,0 (0 antenna),5.367,,,,thirteenth_pass.rst
clean15,7bed3b5 (one make from an empty build folder),ECO (mbist view; func -0.07 ns and TNS -0.43 ns; shift hold +0.08 ns),-0.31,-0.37,0.08,,,5.367,,,,thirteenth_pass.rst
clean15,7bed3b5 (make signoff; the ECO's routing session resumed with the Makefile's command for it),sign-off (slow corner setup in func and mbist; hold worst of every mode and corner),-0.126,-0.563,0.006,0,0 (density not checked),5.367,1.723,50.0,99481,thirteenth_pass.rst
ci16,4b03676 (.ci/run in a fresh clone with an empty HOME),placement (func and mbist; ideal clocks),0.003,0.000,,,,5.367,,43.5,,thirteenth_pass.rst
ci17,3f1f456 (.ci/run in a fresh clone with an empty HOME),placement (func and mbist; ideal clocks),-0.230,-3.417,,,,5.367,1.384,43.6,84626,fourteenth_pass.rst
clean16,3f1f456 (one make from an empty build folder),detailed route,,,,,0 (0 antenna),5.367,,,,fourteenth_pass.rst
clean16,3f1f456 (one make from an empty build folder),ECO (mbist view; func -0.44 ns and TNS -10.37 ns; shift hold +0.08 ns),-0.27,-4.10,0.08,,,5.367,,,,fourteenth_pass.rst
clean16,3f1f456 (make signoff from an empty build folder),sign-off (slow corner setup in func and mbist; hold worst of every mode and corner),-0.448,-10.39,-0.028,0,0 (density not checked),5.367,1.734,50.2,100287,fourteenth_pass.rst
ci18,0e91888 (.ci/run in a fresh clone with an empty HOME),placement (func and mbist; ideal clocks),-0.230,-3.417,,,,5.367,1.384,43.6,84626,fourteenth_pass.rst
clean17,48c254f (RTL of 3f1f456; flow of cbed6d0; one make from an empty build folder),global route (mbist view after the hold repair),-0.33,-5.69,-0.01,0,,5.367,,,,fifteenth_pass.rst
clean17,48c254f (one make from an empty build folder),detailed route,,,,,0 (1 antenna net),5.367,,,,fifteenth_pass.rst
clean17,48c254f (one make from an empty build folder),ECO (mbist view; func +0.16 ns; shift hold +0.08 ns),0.05,0.00,0.08,,,5.367,,,,fifteenth_pass.rst
clean17,48c254f (make signoff from an empty build folder),sign-off (slow corner setup in func and mbist; hold worst of every mode and corner),-0.091,-0.113,0.065,0,0 (density not checked),5.367,1.716,49.8,99547,fifteenth_pass.rst
x32c,28a120e's clone rule without the neighbour bound (tree stage on clean17's placement),global route (mbist view after the hold repair),-0.43,-6.84,0.00,,,5.367,,,,fifteenth_pass.rst
clean18,28a120e (one make from an empty build folder),global route (mbist view after the hold repair),-0.86,-21.30,0.04,1 edge over by one track,,5.367,,,,fifteenth_pass.rst
ci19,84c032e (.ci/run in a fresh clone with an empty HOME),placement (func and mbist; ideal clocks),-0.230,-3.417,,,,5.367,1.384,43.6,84626,fifteenth_pass.rst
clean18,28a120e (one make from an empty build folder),detailed route,,,,,0 (1 antenna net),5.367,,,,fifteenth_pass.rst
x34,clock leaves downsized to buf_4 or buf_8 on 28a120e (tree stage on clean18's placement; scripts/trials/clock_leaf_downsize.tcl),tree stage (power estimate: acquisition 78.339 mW; tracking 81.8%),,,,,,5.367,,,,sixteenth_pass.rst
x34b,x34 with the arrival rule (tree stage on clean18's placement),tree stage (power estimate: acquisition 79.414 mW; tracking 81.6%),,,,,,5.367,,,,sixteenth_pass.rst
ci20,88f8e94 (.ci/run in a fresh clone with an empty HOME),placement (func and mbist; ideal clocks),-0.230,-3.417,,,,5.367,1.384,43.6,84626,sixteenth_pass.rst
clean18,28a120e (one make from an empty build folder),ECO (each mode's view of the extracted layout),0.06,,0.08,,,5.367,,,,sixteenth_pass.rst
clean18,28a120e (make signoff from an empty build folder),sign-off (slow corner setup in func and mbist; hold worst of every mode and corner),-0.189,-0.189,0.058,0,0 (density not checked; antenna: 2 nets over),5.367,1.738,50.2,,sixteenth_pass.rst
clean19,8d47fc8 brought to 4094095 before its ECO (make eco from an empty build folder; stopped in the ECO routing),ECO (each mode's view of the extracted layout),,,0.08,,,5.367,,,,seventeenth_pass.rst
m3b,a899a5f's antenna step on clean19's drt.odb (1 net routed again from Metal3),detailed route (antenna: 0 nets over after the step),,,,,0,5.367,,,,eighteenth_pass.rst
shift3,a899a5f's shift session on clean19's eco_func.odb,ECO (shift view; memory inputs over 0.36 ns: 0),,,0.08,,,5.367,,,,eighteenth_pass.rst
mbist3,a899a5f's mbist session on clean19's drt.odb,ECO (mbist view; memory inputs over 0.36 ns: 0),0.06,0.00,0.08,,,5.367,,,,eighteenth_pass.rst
ci21,a899a5f (.ci/run in a fresh clone with an empty HOME),placement (func and mbist; ideal clocks),-0.230,-3.417,,,,5.367,1.384,43.6,84626,eighteenth_pass.rst
clean20,a899a5f (make signoff --record from an empty build folder; stopped in the detailed route's antenna rounds),global route (done; detailed route repeats clean19's to its third antenna round),,,,,,5.367,,,,eighteenth_pass.rst
