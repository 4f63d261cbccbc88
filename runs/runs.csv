run,date,commit,level,stage reached,WNS ps,TNS ps,worst hold ps,overflow,DRC count,cell area um2,cells,notes
2026-12-21-synth-eou_lane,2026-12-21,3032c07,eou_lane,synth,9,0,,,,3514.6,21052,first synthesis; estimate meets 1250 ps; 5 macros; SLVT 2.8%
2026-12-21-synth-eou_coalescer,2026-12-21,3032c07,eou_coalescer,synth,7,0,,,,2350.6,17098,MERGE_COLUMNS 4; unit total 108995 cells; 6 macros
2026-12-21-synth-eou_coalescer,2026-12-21,3032c07,eou_coalescer,synth,2,0,,,,1923.4,13891,MERGE_COLUMNS 2 trial; unit total 105788 cells
2026-12-21-synth-eou,2026-12-21,3032c07,eou,synth,-43,,,,,1228.5,7802,partitions as black boxes; tree latency charged to port budgets
2026-12-21-synth-eou,2026-12-21,3032c07,eou,synth,5,0,,,,1222.9,7689,clocks at zero latency in synthesis
