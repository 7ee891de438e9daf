run,commit,stage,setup_wns_ps,setup_tns_ps,hold_wns_ps,overflow,drc,cell_area_um2
place-outline-and-pins/pins-after-cells,d567b14,global placement,-25.0,-45.0,2.2,,,7144
place-outline-and-pins/pins-first,b0e624e,global placement,23.5,0.0,1.9,11,,7304
place-test-mode-paths/before,c553038,global placement,-20.9,-20.9,2.3,,,7830
place-test-mode-paths/after,7954288,global placement,67.1,0.0,2.2,,,7819
landing-checks,220ece7,global placement,52.1,0.0,2.1,,,7913
stack-depth/32-frames,220ece7,global placement,52.1,0.0,2.1,,,7913
stack-depth/40-frames,4f6650c,global placement,-77.6,-1103.3,2.2,,,8599
stack-depth/48-frames,4f6650c,global placement,-30.6,-49.5,2.1,,,9324
place-filter-count-paths/before,4f6650c,global placement,-77.6,-1103.3,,,,
place-filter-count-paths/after,f603561,global placement,95.4,0.0,,,,
place-filter-count-paths/after-40-frame-outline,f603561,global placement,59.0,0.0,,,,
