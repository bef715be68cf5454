run,stage,clock,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,cells,rtl,record
trial-1,synth,core,-24,,,,,34726,141819,2243e28 with the tap side uncommitted,synth_size.rst
trial-1,place,core,-72.5,-4371,,,,,,2243e28 with the tap side uncommitted,place_first.rst
trial-1b,place,core,-49.8,-1259,,,,,,2243e28 with the tap side uncommitted,place_first.rst
trial-2,synth,core,-21,,,,,34648,139073,2243e28 with the tap side uncommitted,place_first.rst
trial-2,place,core,14.6,0,18.3,,,,,2243e28 with the tap side uncommitted,place_first.rst
trial-2,place,half,25.8,0,,,,,,2243e28 with the tap side uncommitted,place_first.rst
place-3,synth,core,-22,,,,,34834,139928,332f3bd (inverter edits b87941f6),synth_size.rst
place-3,floorplan,,,,,,,53209,,332f3bd (inverter edits b87941f6),floorplan_fit.rst
place-3,place,core,-15.4,-345,15.5,2,,38243,149179,332f3bd (inverter edits b87941f6),place_first.rst
place-3,place,half,-40.0,,,,,,,332f3bd (inverter edits b87941f6),place_first.rst
place-3,place,quarter,136.9,0,,,,,,332f3bd (inverter edits b87941f6),place_first.rst
place-3,place,hclk,1156.8,0,,,,,,332f3bd (inverter edits b87941f6),place_first.rst
place-3,place,tap_clk,1032.1,0,,,,,,332f3bd (inverter edits b87941f6),place_first.rst
place-4,synth,core,-25,,,,,29424,101238,206a654 (BIN_LANES = 1),synth_size.rst
place-4,floorplan,,,,,,,45009,,206a654 (BIN_LANES = 1),floorplan_fit.rst
place-4,place,core,2.7,-1532,18.2,7,,32384,108591,206a654 (BIN_LANES = 1),place_first.rst
place-4,place,half,-72.3,,,,,,,206a654 (BIN_LANES = 1),place_first.rst
place-4,place,quarter,222.1,0,,,,,,206a654 (BIN_LANES = 1),place_first.rst
place-4,place,hclk,1166.9,0,,,,,,206a654 (BIN_LANES = 1),place_first.rst
place-4,place,tap_clk,1085.5,0,,,,,,206a654 (BIN_LANES = 1),place_first.rst
place-5,synth,core,-25,,,,,29388,100692,138d0ad (BIN_LANES = 1),synth_size.rst
place-5,floorplan,,,,,,,44981,,138d0ad (BIN_LANES = 1),floorplan_fit.rst
place-5,place,core,-15.0,-235,11.0,7,,32315,107540,138d0ad (BIN_LANES = 1),place_first.rst
place-5,place,half,-29.2,,,,,,,138d0ad (BIN_LANES = 1),place_first.rst
place-5,place,quarter,236.7,0,,,,,,138d0ad (BIN_LANES = 1),place_first.rst
place-5,place,hclk,1124.1,0,,,,,,138d0ad (BIN_LANES = 1),place_first.rst
place-5,place,tap_clk,1021.3,0,,,,,,138d0ad (BIN_LANES = 1),place_first.rst
ci-98d36d7,place,core,-15.0,-235,11.0,7,,32315,107540,98d36d7 (clean checkout),ci_first.rst
ci-98d36d7,place,half,-29.2,,,,,,,98d36d7 (clean checkout),ci_first.rst
cts-trial,cts,core,-74.8,-2292,,,,33946,,98d36d7 (stock tree),cts_trial.rst
cts-trial,global route,core,-62.0,-2119,,9,,,,98d36d7 (stock tree),cts_trial.rst
