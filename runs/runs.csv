run,date,commit,stage,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2,cells,notes
synth-read-tiles-2,2026-12-21,05c368a,synthesis,-2.627,-15.881,,,,470734,20121,READ_TILES 2; slack by ideal clocks and fan-out wires before repair; layout estimate met by 0.06 ns; area of standard cells
synth-read-tiles-3,2026-12-21,05c368a,synthesis,-2.255,-15.933,,,,503519,21247,READ_TILES 3 (RTL default); layout estimate met by 0.28 ns; proved equal to the RTL
synth-read-tiles-4,2026-12-21,05c368a,synthesis,-2.429,-12.874,,,,535998,22162,READ_TILES 4; nearest the planned 31000 cells; layout estimate met by 0.25 ns; proved equal to the RTL
place-scd-tied,2026-12-21,05c368a,place,1.477,0.000,-0.726,0.0984,,5696638,,SCD pins tied to one cell until stitching; shift WNS 18.04; all modes meet -0.59
place-stitched,2026-12-21,05c368a,place,1.481,0.000,-0.679,0.0984,,5698527,31779,8 chains of 933 flops with 2 lockup latches; utilization 50.8%; Metal5 rows over banks 12.7% blocked; 4 unconstrained endpoints
pdn-pad-straps,2026-12-21,0f9235b,place,1.324,0.000,-0.676,0.0998,,5744161,,ring fed by 19 straps from the 10 core supply pads only; check_power_grid clean on both nets
cts-distance-160,2026-12-21,0f9235b,cts,,,,,,,,leaf 8; 160 um between buffers; 4042 buffers in 69 levels; latency 5.18 to 5.65 ns; rejected
cts-leaf-8,2026-12-21,0f9235b,cts,,,,,,,,leaf 8; no distance; 1812 buffers in 23 levels; register spread 0.12 ns; SRAM pins 0.03 to 0.06 ns ahead of the mean; kept
cts-divider-in-spine,2026-12-21,0f9235b,cts,-0.600,-9.420,-1.500,,,5816274,,req_clk latency 11.15 ns at its pad; request inputs miss setup; shift hold on request inputs
cts-divider-beside-pad,2026-12-21,0f9235b,cts,0.000,0.000,-0.859,,,5812556,37980,req_clk latency 9.34 ns; func and bist met at both corners; shift hold left on request inputs (constraints)
route-first,2026-12-21,0f9235b,route,0.061,,-1.651,0,0,5823076,,sign-off slack on the routed DEF; 0 antenna; shift hold on 17 request inputs; 9 pins over the slew limit
route-slew-margin,2026-12-21,0f9235b,route,0.001,0.000,-0.613,0,0,5817838,38595,flow slack at global route; slew margin 30%; second detailed route cleared 1 marker and 420 antenna nets
eco-skeleton,2026-12-21,0f9235b,eco,,,,0,0,,38855,ECO round on the flow's own extraction; routed clean with 0 antenna; grid connected
route-signoff-timing,2026-12-21,0f9235b,route,0.043,,-0.853,0,0,5817838,38595,sign-off slack of route-slew-margin; func and bist met at 3 corners; shift hold on 17 request inputs; slew clean
eco-signoff-parasitics,2026-12-21,0f9235b,eco,0.040,,-0.880,0,0,,,ECO round on the sign-off SPEF of route-signoff-timing; 1034 new or resized cells; rerouted with 0 markers and 0 antenna
cts-forward-margin,2026-12-21,0f9235b,cts,0.007,0.000,-1.598,,,,,fast corner alone; 16 delay cells took pix_data hold from 0.444 to 0.611 ns; routing took 0.05 ns back
final-forward-0.70,2026-12-21,0f9235b,route,-3.112,,-1.927,0,0,,,flow extraction (pad pin artifact in setup); 27 delay cells; pix hold 0.696 and req_ready 0.683 ns at the fast corner after routing; 0 markers; 0 antenna; grid connected
route-sync-stitching,2026-12-21,41110d3,route,,,,0,0,,,synchronizer stages kept together in the chains; 1475 buffers on the scan tie net removed; 0 markers; 0 antenna; sign-off of this layout in runs/signoff.rst
signoff-layout-2,2026-12-21,76e7649,signoff,0.157,,-0.987,0,0,5808042,37015,sign-off without the decks on the second layout; func/bist hold +0.027 fast; shift hold on 17 request inputs; power 82.7 mW; IR 0.28%; utilization 51.8%
signoff-timing-shift-req-clk,2026-12-21,63e0523,signoff,0.157,,0.027,0,0,,,timing checks of the second layout with the request port on req_clk in shift mode; every mode and corner met
signoff-A-killed,2026-12-21,f9a2514,signoff,,,,0,,,,"whole run; every check up to the decks passed; stopped by the memory limit at 36 GB in the GDS hold, so drc, lvs and ir unjudged"
fill-density-1,2026-12-21,2de0f05,finish,,,,,,,,"own density estimate of the first fill: Activ 33.9%, Metal1 30.4%, Metal2 29.1%, Metal5 32.0% of the die; windows down to 10.1%"
fill-density-2,2026-12-21,c7c9289,finish,,,,,,,,"own density estimate of the second fill: Activ 40.2%, Metal1 to Metal5 40.6 to 55.1% of the die; windows 28.8% and up"
signoff-bench-b,2026-12-21,7e9a70a,signoff,,,,,,,,"bench, coverage, mutants, gatesim, macros with the bench's SRAM models; mutants 27 of 30 (29 counted, busy machine) and 18 of 20; gatesim reset_traffic failed on the routed netlist (march of 1 access during the scan flush)"
signoff-bench-c,2026-12-21,acbfa34,signoff,,,,,,,,"bench, coverage, mutants, gatesim with the session length rule in the SRAM models; mutants 28 of 30 (29 set aside) and 18 of 20; gatesim 22 of 22"
signoff-whole-1,2026-12-21,b6de5cf,signoff,,,,0,4,,,"whole run on the second fill; every check but drc passed, lvs too; main rules 4 AFil.c1 at the seal ring corners, fixed in 2165cd8; 886 Pad.fR at bond pad exits, not counted by the command; stopped during the density rules"
own-checks-final,2026-12-21,42f3fae,checks,,,,,,,,"own checks with their cases on the final layout: floorplan and routed layers, pad table, scan shift 8 chains 0 wrong, BIST 0000, em 35.2% of bar, ir 0.298/0.348% at 1.25x, 9 cases refused; grid_bist failed on the split configuration, fixed in the next commit and passed 45 of 45"
density-deck-final,2026-12-21,f55f645,finish,,,,,0,,,"kit's density deck by hand, 12 threads, 33 min, on the final fill: 0 markers; Activ 40.57%, GatPoly 17.22%, Metal1 to Metal5 40.96 to 55.47%, TopMetal 35.05 and 40.86%"
ci-8988744,2026-12-21,8988744,ci,,,,,,,,"make ci from a fresh clone with an empty HOME: 10 of 10 steps in 1191 s; mutants 28 of 30 and 18 of 20"
signoff-whole-2,2026-12-21,f55f645,signoff,,,,0,0,,,"whole run on the final fill; every check up to the decks passed; main rules: front end and wells 0 markers, back end only the 886 Pad.fR at the kit's bond pads; density and lvs unfinished when the run was stopped before it ended"
signoff-release-refused,2026-12-21,661cc25,signoff,,,,,,,,"make signoff with --record and --release together: the flow built, then SIGNOFF ERROR (releases compare figures with the record; write it in a run of its own); no check ran"
signoff-whole-3,2026-12-21,661cc25,signoff,0.667,,0.055,0,0,784093,22236,"SIGNOFF PASS, 29 checks passed, with --record; fresh clone, no build folder, 8 cores alone; density 70 min on one core, no marker; lvs clean; 886 Pad.fR inside the kit's pads not counted; extra rules not run; mutants 27/30 and 18/20; 2 h 33 min of sign-off after 10 min of build; peak 36.1 GB in the command"
handoff-661cc25,2026-12-21,661cc25,handoff,,,,,,,,"make handoff from a fresh clone beside signoff-whole-3's decks, 9 min; same DEF checksum; SHA256SUMS in runs/handoff.rst"
gds-no-timestamps,2026-12-21,3533a99,finish,,,,,,,,"fill step run twice on one sealed GDS without time stamps: equal SHA256; every record but the 391 dates equal to the stamped GDS of 661cc25"
handoff-2339cad,2026-12-21,2339cad,handoff,,,,,,,,"make handoff from a fresh clone of the release commit beside its decks, 11 min; same DEF checksum; GDS without time stamps equal to the release run's GDS; other views equal to 661cc25; SHA256SUMS in runs/handoff.rst"
ci-1718473,2026-12-21,1718473,ci,,,,,,,,"make ci from a fresh clone with an empty HOME, with runs/signoff.csv in place, beside the release run's decks: 10 of 10 steps in 1254 s; mutants 27 of 30 and 18 of 20"
signoff-release-1,2026-12-21,2339cad,signoff,0.667,,0.055,0,0,784093,22236,"SIGNOFF PASS with --release, 30 checks passed, record 21 of 21 within 2%; fresh clone, no build folder, 8 cores; decks as in signoff-whole-3 (density 73 min, no marker; lvs clean; 886 Pad.fR not counted; extra rules left out by the command in a release over 10,000 cells); 2 h 40 min of sign-off after 9 min of build; peak 35.1 GB in the command; own checks 7 of 7 and reset X-check passed, make signoff 3 h 12 min from an empty build"
signoff-extra-1,2026-12-22,2339cad,signoff,,,,,,,,"signoff_extra --only drc on the release build, unfinished at 02:03, when the run was stopped before it ended: hold 00:22-01:05; extra parts LU.a, LU.d and 88 rules ended with 0 markers; LU.c/LU.c1, LU.d1 and the 179-rule part still running; main rules front 0, wells 0, back 886 Pad.fR (not counted); no verdict"
signoff-extra-2,2026-12-22,2339cad,signoff,,,,,0,,,"signoff_extra --only drc on the release build, alone, 8 cores: PASS drc 3 of 3 items, 863 rules (591 of the whole run and 272 extra) in 10690 s, 2 h 58 min with the GDS hold of 46 min; every extra part 0 markers (LU.a, LU.c, LU.c1, LU.d, LU.d1, 88 metal/filler/slot rules, 179 front-end/device/pad/seal rules; longest 2 h 12 min); main rules front 0, wells 0, back 886 Pad.fR (not counted); density 0; machine peak 21.5 GB sampled from 02:53"
t85-release,2026-12-22,7c60a50,signoff,0.667,,0.055,,,,,"--only timing at 85 MHz on the release layout rebuilt with the grade constraints of 7c60a50 (same DEF checksum as 2339cad): 8 timing checks passed, the release figures"
t100-before,2026-12-22,7c60a50,signoff,-1.624,-168.8,0.055,,,,,"--only timing at 100 MHz on the release layout: slack fails, 539 of 18024 endpoints: request inputs -1.623 (17), scan inputs -1.083 (7), bank reads -0.381 (512), rebuild loop -0.299 (3); every other timing check passed"
t100-bench,2026-12-22,7c60a50,signoff,,,,,,,,"--only lock,design,bench at 100 MHz on the release RTL at 7c60a50: 16 of 16 bench items passed; latency 15 cycles, readout 100%, 0 sensor overflows"
route-t1,2026-12-22,15f86fa,route,0.252,0.000,0.036,0,0,,,"first layout at 100 MHz from an empty build: flow extraction without Liberty; 0 router markers, 0 antenna in the flow's check; 22236 logic cells"
so100-t1,2026-12-22,e2d7a6b,signoff,0.267,,0.028,,,,,"--only timing at 100 MHz on layout t1: 8 timing checks passed; bank reads +0.267, loop +0.591, request inputs +0.979, pixel outputs hold +0.527 (below B2)"
so85-t1,2026-12-22,e2d7a6b,signoff,2.018,,0.028,,,,,"--only timing at 85 MHz on layout t1: 8 timing checks passed"
so100-t1-nodecks,2026-12-22,e2d7a6b,signoff,0.267,,0.028,0,,788490,23697,"every check but decks, coverage and mutants at 100 MHz on t1: 23 passed, antenna failed (net13841 at bank 7 A_ADDR[3], ratio 202.23 of 200); power 95.8 mW, drop 3.82 mV (0.32%)"
route-t2,2026-12-22,adc48e9,route,0.239,0.000,0.039,0,0,,,"flow of adc48e9 from the placement of t1: forward delay cells kept from repair; 0 markers; flow antenna check 0"
so100-t2,2026-12-22,adc48e9,signoff,0.255,,0.029,,,,,"--only timing at 100 MHz on layout t2: 8 timing checks passed"
so85-t2,2026-12-22,adc48e9,signoff,2.005,,0.029,,,,,"--only timing at 85 MHz on layout t2: 8 timing checks passed"
scan-t2,2026-12-22,25b36a5,checks,,,,,,,,"scan shift on the netlist of t2: 8 chains of 1000 and 1001 flops, 0 wrong in both simulators, traced through the scan input gates"
so100-t2-nodecks,2026-12-22,adc48e9,signoff,0.255,,0.029,0,,,,"every check but decks, coverage and mutants at 100 MHz on t2: 23 passed, antenna failed on the same net as t1 (ratio 201.75); bench 16 of 16 at 10 ns, gatesim 22 of 22"
class-t2,2026-12-22,adc48e9,checks,,,,,,,,"class report on so100-t2 parasitics, fast corner: pixel outputs hold +0.694 ns, req_ready +0.612 ns (B2 asks 0.60 of slack)"
route-t3,2026-12-22,c02ae08,route,0.239,0.000,0.039,0,0,,,"route of t2's clock tree with the open antenna check: 1 fault (net13841), 1 diode, then 0; DEF 457c6cf6..., the same as the whole run's build"
so100-t3,2026-12-22,c02ae08,signoff,0.255,,0.029,,,,,"--only timing at 100 MHz on layout t3: 8 timing checks passed; the diode changed no slack"
clocks-t3,2026-12-22,c02ae08,checks,,,,,,,,"clock report of t3 routed, each corner alone: clk 2.58/1.18 ns, spread 0.25/0.10 ns; bank reads +0.72 to +0.78/+0.32 to +0.34 ns after A_CLK; request capture +2.47/+1.06 ns; pix hold 0.70, req_ready hold 0.61 ns at fast"
ci-dry-74418a3,2026-12-22,74418a3,ci,,,,,,,,"make ci from a fresh clone with an empty HOME, beside a whole run: 13 of 13 steps in 24 min 37 s; mutants and coverage passed at 85 MHz, bench and early check at both grades"
so85-t3-nodecks,2026-12-22,c02ae08,signoff,2.005,,0.029,0,,788700,23697,"every check but decks, coverage, mutants and record at 85 MHz on t3 (main's layout): 24 passed, antenna included; bench 16 of 16 at 11.75 ns, gatesim 22 of 22; power 83.0 mW, drop 3.38 mV (0.28%)"
signoff-whole-100-1,2026-12-22,efe51e1,signoff,0.255,,0.029,0,0,788700,23697,"make signoff LEVEL=tbuf100 with --record from a fresh clone: SIGNOFF PASS, 29 checks passed, main and density rules and LVS included; 2 h 46 min, 37.1 GB peak; own checks 7 of 7 at 100 MHz (grid-bist 45 of 45), reset X-check passed; power 95.8 mW"
ci-par-901a850,2026-12-22,901a850,ci,,,,,,,,"make ci from a fresh clone with an empty HOME and the unit tests side by side with the bench step (scripts/ci.sh of the next commit), beside a whole run: 13 of 13 steps in 15 min 27 s, against 24 min 37 s with every step in turn"
signoff-whole-85-1,2026-12-22,901a850,signoff,2.005,,0.029,0,0,788700,23697,"make signoff LEVEL=tbuf with --record from a fresh clone, on the build of efe51e1: SIGNOFF PASS, 29 checks passed, main and density rules and LVS included; 2 h 40 min, 37.8 GB peak; own checks 7 of 7 at 85 MHz (grid-bist 45 of 45), reset X-check passed; power 83.0 mW; tbuf figures of main layout written to runs/signoff.csv"
handoff-24778e6,2026-12-23,24778e6,handoff,,,,,,,,"make handoff from a fresh clone of the release commit of release 1.1: 16 views in 12 min, DEF checksum 457c6cf6..., GDS sum 9917e623... as in signoff-whole-85-1 and signoff-release-100-1; constraints at 85 and 100 MHz"
signoff-release-100-1,2026-12-23,24778e6,signoff,0.255,,0.029,0,0,788700,23697,"make signoff LEVEL=tbuf100 with --release from a fresh clone: SIGNOFF PASS, 30 checks passed, record 21 of 21 within bounds; mutants 27 of 30 and 18 of 20; 2 h 40 min, 36.8 GB peak; own checks 7 of 7 at 100 MHz, reset X-check passed"
signoff-release-85-1,2026-12-23,24778e6,signoff,2.005,,0.029,0,0,788700,23697,"make signoff (level tbuf) with --release from a fresh clone, alone: SIGNOFF PASS, 30 checks passed, record 21 of 21 within bounds; DEF 457c6cf6..., GDS 9917e623... as in signoff-release-100-1; mutants 27 of 30 and 18 of 20; command 7986 s, 2 h 50 min in all, 38.1 GB peak; own checks 7 of 7 at 85 MHz, reset X-check passed"
signoff-extra-3,2026-12-23,24778e6,signoff,,,,,0,,,"signoff_extra --only drc on the build of 24778e6 (GDS 9917e623..., that of both release runs of release 1.1), 8 cores, alone after the first 25 min: PASS drc 3 of 3 items, 863 rules (main, density and 272 extra) in 10385 s, 2 h 55 min with the GDS hold of 47 min; every extra part 0 markers (longest 2 h 8 min); main rules front 0, wells 0, back 886 Pad.fR (not counted); density 0; peak 21.5 GB"
ci-4056813,2026-12-23,4056813,ci,,,,,,,,"HOME=/tmp/emptyhome bash .ci/run from a fresh clone, beside a whole run: 13 of 13 steps in 8 min 54 s; the bench list includes run rate"
bench-rate-24778e6,2026-12-23,fb3a123,bench,,,,24068,,,,"bench run rate on the RTL of 24778e6 (tile former at 64 cycles a tile): OVERFLOW 18492 after six 12-line frames and 24068 after every group at 11.75 ns, 13852 and 16910 at 10.0 ns; 3211 or 3212 errors in each configuration"
bench-rate-4056813,2026-12-23,4056813,bench,,,,0,,,,"bench run rate on the row-per-cycle tile former: OVERFLOW 0 after every group at 11.75, 10.0 and 12.5 ns and at READ_TILES 4 and 2; listed miss rate_line: twelve one-line frames of 1024 noise pixels give 3828 at 11.75 ns and 2085 at 10.0 ns"
signoff-whole-100-2,2026-12-23,4056813,signoff,0.177,,0.055,0,0,854020,28510,"make signoff LEVEL=tbuf100 with --record from a fresh clone, with the row-per-cycle tile former: SIGNOFF PASS, 29 checks passed, main and density rules and LVS included; 1 h 31 min in all; mutants 27 of 30 and 19 of 20; own checks 7 of 7 at 100 MHz, reset X-check passed; power 95.25 mW; DEF SHA256 98ffcfd5..., GDS e13fb100..."
handoff-4056813,2026-12-23,4056813,handoff,,,,,,,,"make handoff in the clone of signoff-whole-100-2: 16 views in 17 s, GDS e13fb100... as judged by both whole runs; LEF and constraints equal to those of release 1.1"
signoff-whole-85-2,2026-12-24,4056813,signoff,1.927,,0.055,0,0,854020,28510,"make signoff (level tbuf) with --record on the build of signoff-whole-100-2: SIGNOFF PASS, 29 checks passed, main and density rules and LVS included; 1 h 16 min; mutants 27 of 30 and 19 of 20; own checks 7 of 7 at 85 MHz, reset X-check passed; power 82.12 mW; tbuf figures written to runs/signoff.csv"
ci-cc62eee,2026-12-24,cc62eee,ci,,,,,,,,"HOME=/tmp/emptyhome bash .ci/run from a fresh clone of the commit that records both whole runs of 4056813: 13 of 13 steps in 9 min 6 s"
flow-c1f0e85,2026-12-24,c1f0e85,route,0.294,,,0,0,,30001,"synthesis through detailed routing of the ring writer mend in the working tree at 10 ns, 3 min; sign-off timing checks alone on that build (timing100-c1f0e85): setup +0.297 ns and hold +0.079 ns at 100 MHz, SIGNOFF PARTIAL with 8 of 8 timing checks passed"
bench-rate-cfd132e,2026-12-24,cfd132e,bench,,,,0,,,,"bench run rate ending in twelve one-line frames of 1024 noise pixels: OVERFLOW 0 at 11.75 and 10.0 ns, at READ_TILES 4 and 2, and in four states; on the RTL of 0db26ae the same run fails with OVERFLOW 3820 at 11.75 ns and 2085 at 10.0 ns; at 12.5 ns (clk at the frequency of sen_pclk) 10 entries are lost"
sensor_rate-3,2026-12-24,bb7f8f1,bench,,,,,,,,"tests/cases/sensor_rate/run.sh: 272 runs pass in 102 s; tile former 8T+1 clk cycles a strip of T tiles from its first tile, 8T+4 from an idle close, raw tiles included; losses by frame shape at 11.75 and 10.0 ns as in the specification (Strips and strip buffers)"
sensor_rate-4,2026-12-24,9e453ab,bench,,,,,,,,"sensor rate cases with the slot count: 276 runs pass in 107 s, loss figures as in sensor_rate-3; at most 4 strips started and not complete at once, with strips of one or two tiles"
bench-seeds-4560811,2026-12-24,4560811,bench,,,,0,,,,"scripts/bench.sh --seed N at 11.75 and 10.0 ns for seeds 2 to 6: 12 of 12 in each of the ten configurations"
signoff-whole-100-3,2026-12-24,4560811,signoff,0.297,,0.079,0,,888700,29967,"make signoff LEVEL=tbuf100 with --record from a fresh clone with the ring writer mend: SIGNOFF FAIL, 28 checks passed, drc failed on M2Fil.h (Metal2 and filler under 25% in the 800 um window centred on (2000, 1200)); 1 h 30 min; mutants 27 of 30 and 19 of 20; power 96.83 mW; own checks not run, since make stopped at the failure; DEF SHA256 e7abe7ea..., GDS bc981b95..."
fill-b02e077,2026-12-24,b02e077,finish,,,,,,,,"flow/fill.py with Metal2 tiles from each free polygon's origin and a last pass of 1 um tiles, on the sealed GDS of signoff-whole-100-3: Metal2 window minimum 30.9% (22.9% before), die 42.6% (41.1%), window maximum 63.8%, on 50 um tiles summed into 800 um windows; other layers' fill unchanged"
ci-d506e1a,2026-12-24,d506e1a,ci,,,,,,,,"HOME=/tmp/emptyhome6 bash .ci/run from a fresh clone of the commit with the Metal2 fill and the unit benches of the ring writer mend: 13 of 13 steps in 12 min 14 s, beside the first minutes of signoff-whole-100-4"
handoff-b02e077,2026-12-24,b02e077,handoff,0.291,,0.085,,,,,"make handoff in the clone of signoff-whole-100-4: 16 views in 23 s, GDS 69907e72...; LEF and constraints equal to those of 4056813 and release 1.1"
signoff-whole-100-4,2026-12-24,b02e077,signoff,0.297,,0.079,0,0,888700,29967,"make signoff LEVEL=tbuf100 with --record from a fresh clone with the ring writer mend and the Metal2 fill from each free polygon: SIGNOFF PASS, 29 checks passed, main and density rules and LVS included; 1 h 57 min in all; mutants 27 of 30 and 19 of 20; own checks 7 of 7 at 100 MHz, reset X-check passed; power 96.83 mW; DEF SHA256 e7abe7ea..., GDS 69907e72..."
signoff-whole-85-3,2026-12-24,b02e077,signoff,2.047,,0.079,0,0,888700,29967,"make signoff (level tbuf) with --record on the build of signoff-whole-100-4: SIGNOFF PASS, 29 checks passed, main and density rules and LVS included; 1 h 31 min; mutants 27 of 30 and 19 of 20; own checks 7 of 7 at 85 MHz, reset X-check passed; power 83.43 mW; memory peak 39,302 MiB; tbuf figures written to runs/signoff.csv"
sensor_rate_heights-1,2026-12-24,0598232,bench,,,,,,,,"tests/cases/sensor_rate/run.sh with the frame height list before its rows of 41 to 128 lines (8 to 40 lines only): 11484 runs pass in 26 min with 12 jobs; its figures are those of sensor_rate_heights-2 for the same rows"
sensor_rate-5,2026-12-24,0598232,bench,,,,,,,,"sensor rate cases with the one-line blanking cases and before the noise_9x9 case: 532 runs pass; loss table equal to sensor_rate-4 for the cases of that run"
sensor_rate_heights-2,2026-12-24,0598232,bench,,,,,,,,"frame height list (heights.txt): 15356 runs pass in 1683 s with 12 jobs; heights that are multiples of 8 lose nothing at any width run; other heights of 9 to 40 lines keep up from 12 pixels at 11.75 ns and 3 at 10.0 ns; narrow lines lose 12 to 213 entries in 60 frames at 11.75 ns up to 73 lines, and 10 to 72 at 10.0 ns in 9, 10, 11 and 17 lines; READ_TILES 2 and 4 the same"
sensor_rate-6,2026-12-24,0598232,bench,,,,,,,,"sensor rate cases: 536 runs pass in 86 s with 12 jobs; loss table equal to sensor_rate-4 for its cases; 1x8 keeps up at 11.75 ns with 2 cycles of frame blanking, not 1, 1x16 likewise; 1x9 needs 7 at 11.75 ns and 5 at 10.0 ns; 9x9 strip timing: 8-line strip free 20 cycles after its close, 1-line strip waits 9 or 10 cycles"
ci-4a9e5da,2026-12-24,4a9e5da,ci,,,,,,,,"HOME=/tmp/emptyhome7 bash .ci/run from a fresh clone of the commit with the frame height cases and the corrected sensor rate text: 13 of 13 steps in 10 min 38 s"
