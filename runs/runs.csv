run,commit,rtl,engines,stage,synth_cells,placed_cells,wns_clk_ps,tns_clk_ps,hold_ps,overflow,drc,area_um2,record
count-24,874ba86,working tree,24,synthesis,55639,,,,,,,35315,first-count.rst
count-32,874ba86,working tree,32,synthesis,66171,,,,,,,37422,first-count.rst
count-40,874ba86,working tree,40,synthesis,78289,,,,,,,39690,first-count.rst
place-1,874ba86,working tree,32,placement,66171,76234,-380.2,-404200,-5.0,,,40871,first-placement.rst
cts-1,874ba86,working tree,32,clock trees,66171,,-146.7,-500236,-64.8,,,43086,clock-balance.rst
cts-2,874ba86,working tree,32,clock trees,66171,92155,-130.6,-503949,-0.1,,,42660,clock-balance.rst
