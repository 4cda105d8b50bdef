run,date,commit,stage,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2,cells,notes
synth-read-tiles-2,2026-12-21,05c368a,synthesis,-2.627,-15.881,,,,470734,20121,READ_TILES 2; slack by ideal clocks and fan-out wires before repair; layout estimate met by 0.06 ns; area of standard cells
synth-read-tiles-3,2026-12-21,05c368a,synthesis,-2.255,-15.933,,,,503519,21247,READ_TILES 3 (RTL default); layout estimate met by 0.28 ns; proved equal to the RTL
synth-read-tiles-4,2026-12-21,05c368a,synthesis,-2.429,-12.874,,,,535998,22162,READ_TILES 4; nearest the planned 31000 cells; layout estimate met by 0.25 ns; proved equal to the RTL
place-scd-tied,2026-12-21,05c368a,place,1.477,0.000,-0.726,0.0984,,5696638,,SCD pins tied to one cell until stitching; shift WNS 18.04; all modes meet -0.59
place-stitched,2026-12-21,05c368a,place,1.481,0.000,-0.679,0.0984,,5698527,31779,8 chains of 933 flops with 2 lockup latches; utilization 50.8%; Metal5 rows over banks 12.7% blocked; 4 unconstrained endpoints
