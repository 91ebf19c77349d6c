run,commit,rtl,engines,stage,synth_cells,placed_cells,wns_clk_ps,tns_clk_ps,hold_ps,overflow,drc,area_um2,record
count-24,874ba86,bb8d82d+regs,24,synthesis,55639,,,,,,,35315,first-count.rst
count-32,874ba86,bb8d82d+regs,32,synthesis,66171,,,,,,,37422,first-count.rst
count-40,874ba86,bb8d82d+regs,40,synthesis,78289,,,,,,,39690,first-count.rst
place-1,874ba86,bb8d82d+regs,32,placement,66171,76234,-380.2,-404200,-5.0,,,40871,first-placement.rst
cts-1,before 4a8602f,bb8d82d+regs,32,clock trees,66171,,-146.7,-500236,-64.8,,,43086,clock-balance.rst
cts-2,4a8602f,bb8d82d+regs,32,clock trees,66171,92115,-130.6,-503949,-0.1,,,42660,clock-balance.rst
cts-3,4a8602f,bb8d82d+regs,32,clock trees,66171,91898,-152.6,-455981,0.0,,,42679,clock-balance.rst
place-2,12bbeea,bb8d82d+regs,32,placement,66171,,-375.6,-432133,,,,,first-placement.rst
cts-4,12bbeea,bb8d82d+regs,32,clock trees,66171,,-146.3,-493317,-1.1,,,42885,clock-balance.rst
route-1,12bbeea,bb8d82d+regs,32,detailed route,66171,102241,-140.3,-435042,0.0,0,0,43546,first-route.rst
count2-24,421319f,eb423c3+edits,24,synthesis,69133,,,,,,,36317,first-count.rst
count2-28,421319f,eb423c3+edits,28,synthesis,75534,,,,,,,37590,first-count.rst
count2-32,421319f,eb423c3+edits,32,synthesis,81656,,,,,,,38482,first-count.rst
count2-40,421319f,eb423c3+edits,40,synthesis,96857,,,,,,,41013,first-count.rst
place-3,421319f,eb423c3+edits,32,placement,81656,92476,-196.8,-633331,-4.5,,,42008,first-placement.rst
place-4,4b020ff,8ea6f54+edits,32,placement,81693,92035,-129.6,-63456,-5.0,,,42145,latest-flow.rst
cts-6,4b020ff,8ea6f54+edits,32,clock trees,81693,,-174.1,-116614,0.0,,,43372,latest-flow.rst
route-2,4b020ff,8ea6f54+edits,32,detailed route,81693,110755,-180.8,-131359,0.0,0,0,43628,latest-flow.rst
place-5,4b020ff,a72e5f0+edits,32,placement,82516,92806,-200.2,-65159,-1.7,,,42215,latest-flow.rst
place-6,c7d236a,1a29985,32,placement,82814,91304,-16.3,-122,-4.4,,,42191,placed-timing-met.rst
cts-7,c7d236a,1a29985,32,clock trees,82814,,-87.6,-3148,0.0,,,43490,placed-timing-met.rst
route-3,c7d236a,1a29985,32,detailed route,82814,110854,-120.1,-7621,0.0,0,0,43759,placed-timing-met.rst
equiv-3,c7d236a,1a29985,32,equivalence,82814,110854,,,,,,,equivalence.rst
place-7,0a0f7fe,3b1134e,28,placement,75770,83353,-8.1,-28,-2.5,,,,placed-timing-met.rst
cts-8,042398c,3b1134e,28,clock trees,75770,,-70.3,-3400,0.0,,,42239,route-28.rst
route-4,042398c,3b1134e,28,detailed route,75770,101864,-102.8,-8802,0.0,0,0,42497,route-28.rst
signoff-1,042398c,3b1134e,28,sign-off (stopped),75770,101864,-59.7,-1968,-6.1,0,,42497,signoff-first.rst
equiv-4,048bf1e,3b1134e,28,equivalence,75770,101864,,,,,,,equivalence.rst
cts-9,ce2a78a,ce2a78a,28,clock trees,75800,,-119.1,-47307,,,,,routed-closure.rst
cts-10,7f09d41,ce2a78a,28,clock trees,75800,,-88.5,-4202,,,,42313,routed-closure.rst
cts-11,7f09d41,ce2a78a,28,clock trees,75800,,-101.6,-4222,,,,41648,routed-closure.rst
cts-12,7f09d41+copies,ce2a78a,28,clock trees,75800,,-94.5,-11539,,,,42035,routed-closure.rst
cts-13,f8c65e8,f8c65e8,28,clock trees,,,-53.0,-877,,,,41568,routed-closure.rst
s2n,f78a872,c446317,28,routed repair,,,-51.2,-892,0.0,,0,42294,routed-closure.rst
s2o,f78a872,f78a872,28,routed repair,,,-52.6,-9040,0.0,,0,42237,routed-closure.rst
s2p,a880f4c,a880f4c,28,routed repair,,97361,-51.2,-892,0.0,,0,42294,routed-closure.rst
signoff-2,a880f4c,a880f4c,28,sign-off (stopped),,97361,-52.6,-2647,8.8,,,42294,routed-closure.rst
t1,1449e3e,1449e3e,28,routed repair,,,-49.6,-5165,0.0,,0,42316,routed-closure.rst
t2,4e777a4,4e777a4,28,routed repair,,,-14.9,-36,0.0,,0,,routed-closure.rst
t3,4e777a4+copies,4e777a4,28,routed repair,,,5.7,0,0.0,,0,,routed-closure.rst
s2q,ebf9cba,f2557f1,28,routed repair,75856,96489,-2.3,-4,0.0,0,0,42315,routed-closure.rst
s2r,7472b55,f2557f1,28,routed repair,75856,96489,-2.3,-4,0.0,0,0,42315,routed-closure.rst
a1,1debce5 (ingress copies only),f2557f1,28,routed repair,75856,,6.9,0,0.0,0,0,42449,closure.rst
a2,1debce5 (a1 + hold of missing ends),f2557f1,28,routed repair,75856,,2.2,0,0.0,0,0,42239,closure.rst
a3,1debce5 (a2 + tree hold margin),f2557f1,28,routed repair,75856,,-1.8,-1.8,0.0,0,0,41809,closure.rst
b4,(none),f2557f1,28,routed repair,75856,,-12.0,-47.8,0.0,0,0,42088,closure.rst
a4,1debce5,f2557f1,28,routed repair,75856,,9.7,0,0.0,0,0,42070,closure.rst
e0,(none),f2557f1+parity,28,eco routed repair,76649,,-152.9,-5832.1,0.0,,0,42264,eco.rst
e1,(none),f2557f1+parity,28,eco routed repair,77097,,-85.9,-4247.3,0.0,,0,42333,eco.rst
e2,(none),f2557f1+parity,28,eco routed repair,77097,,-80.6,-4351.0,0.0,,0,42321,eco.rst
e3,c53f31b,f2557f1+parity,28,eco routed repair,76680,,5.1,0,0.0,,0,42340,eco.rst
e7,f369219,f2557f1+parity,28,eco routed repair,76680,,4.8,0,0.0,,0,42342,eco.rst
signoff-6,9bccf47,f2557f1,28,sign-off,75816,93171,9.1,0,1.5,,0,,eco.rst
signoff-eco5,9bccf47,f2557f1+parity,28,sign-off,76640,95552,7.4,0,1.8,,0,,eco.rst
signoff-eco6,4d81957,f2557f1+parity,28,sign-off,76640,95552,7.4,0,1.8,,0,,eco.rst
p1,(none: patch mapped for area),f2557f1+parity+prefetch,28,eco metal-only,,95552,-802.4,,,,0,,eco2.rst
p2,(none: patch against a wire budget),f2557f1+parity+prefetch,28,eco metal-only,,95552,-623.7,,,,0,,eco2.rst
p3,(none: p2 without OA21),f2557f1+parity+prefetch,28,eco metal-only,,95552,-26.4,,,,0,,eco2.rst
p4,bade54c,f2557f1+parity+prefetch,28,eco metal-only,76955,95552,-5.4,-34.2,0.0,,0,42342,eco2.rst
signoff-eco2-0,c6c3feb (working tree),f2557f1+parity+prefetch,28,sign-off,,95552,1.0,0,1.8,,0,,eco2.rst
signoff-eco2-1,8c99ac0,f2557f1+parity+prefetch,28,sign-off,76955,95552,1.0,0,1.8,,0,,eco2.rst
lp-function,d658b6d,f2557f1+parity+prefetch+macro clocks,28,bench coverage mutants,,,,,,,,,lp.rst
l1,d658b6d,f2557f1+parity+prefetch+macro clocks,28,routed repair,77294,,-8.5,-59.8,0.0,,0,,lp.rst
lp-slack,d658b6d (layout l1),f2557f1+parity+prefetch+macro clocks,28,sign-off slack only,,,-10.4,-96.7,3.0,,,,lp.rst
l2,(none: l1 with tuple copies and budgets read again),f2557f1+parity+prefetch+macro clocks,28,routed repair,77294,,-7.3,-51.7,0.0,,0,,lp.rst
l3,(none: l2 with synthesis constraints on in_valid and in_last),f2557f1+parity+prefetch+macro clocks,28,routed repair,76856,,-37.8,-3489.5,0.0,,0,,lp.rst
l4,dfa25b7,f2557f1+parity+prefetch+macro clocks,28,routed repair,77294,,6.1,0,0.0,,0,,lp.rst
lpc-timing,dfa25b7 (layout l4),f2557f1+parity+prefetch+macro clocks,28,sign-off slack and clocks only,,,15.0,0,4.5,,,,lp.rst
signoff-lp-0,0bf1be0 (layout l4),f2557f1+parity+prefetch+macro clocks,28,sign-off (stopped: frozen pins),,,,,,,,,lp.rst
l5,0345ebd,f2557f1+parity+prefetch+macro clocks,28,routed repair,77294,,-8.7,-23.9,0.0,,0,,lp.rst
l6,57b7030,f2557f1+parity+prefetch+macro clocks,28,routed repair,77294,,7.0,0,0.0,,0,,lp.rst
signoff-lp-1,57b7030 (layout l6),f2557f1+parity+prefetch+macro clocks,28,sign-off (stopped: electrical slew),,,,,,,,,lp.rst
l7,cd3d6c6,f2557f1+parity+prefetch+macro clocks,28,routed repair,77294,,17.6,0,0.0,,0,,lp.rst
signoff-lp-2,cd3d6c6 (layout l7),f2557f1+parity+prefetch+macro clocks,28,sign-off (ended by a shutdown of the machine; not used),,,,,,,,,lp.rst
signoff-lp-3,6ce6eec (layout l7),f2557f1+parity+prefetch+macro clocks,28,sign-off,77254,96243,19.5,0,3.7,,0,,lp.rst
h1,1f97c1e,f2557f1+parity+prefetch+macro clocks+throughput+engines,32,routed repair,84582,,-1.1,-1.4,0.0,,0,,lp.rst
h2,55b81ec,f2557f1+parity+prefetch+macro clocks+throughput+engines,32,routed repair,,,-4.3,-9.1,0.0,,0,,lp.rst
h3,19797eb,f2557f1+parity+prefetch+macro clocks+throughput+engines,32,routed repair,,,-1.2,-1.2,0.0,,0,,lp.rst
h4,30c3e91,f2557f1+parity+prefetch+macro clocks+throughput+engines,32,routed repair,84906,,23.8,0,0.0,,0,,lp.rst
h5,30c3e91+double width and spacing,f2557f1+parity+prefetch+macro clocks+throughput+engines,32,routed repair (sign-off electrical failed),84906,,,,,,0,,lp.rst
h6,30c3e91+double width,f2557f1+parity+prefetch+macro clocks+throughput+engines,32,routed repair (sign-off electrical failed),84906,,,,,,0,,lp.rst
h7,a795863 (scratch clone),f2557f1+parity+prefetch+macro clocks+throughput+engines,32,routed repair,84906,,20.9,0,0.0,,0,,lp.rst
h8,c19b868 (scratch clone),f2557f1+parity+prefetch+macro clocks+throughput+engines,32,routed repair,84906,,20.6,0,0.0,,0,,lp.rst
signoff-lp-4,30c3e91 (layout h4),f2557f1+parity+prefetch+macro clocks+throughput+engines,32,sign-off (stopped: design and coverage failed),,,,,,,,,lp.rst
signoff-lp-5,a795863 (layout h7),f2557f1+parity+prefetch+macro clocks+throughput+engines,32,sign-off (failed: coverage on one chained bench run; port skew of clk 42.8 ps),84906,104577,19.6,0,2.4,,0,,lp.rst
signoff-lp-6,c19b868 (layout h8),f2557f1+parity+prefetch+macro clocks+throughput+engines,32,sign-off,84906,104350,24.3,0,3.7,,0,,lp.rst
