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
route-first-layouts/2-offset-45-hold-margin-3,5b7982c,global route,25.2,0.0,6.1,60,,9828
route-first-layouts/3-hold-margin-0,5b7982c,global route,28.1,0.0,4.2,101,,10012
route-first-layouts/4-intake-half-spare-width,5b7982c,global route,22.9,0.0,2.7,30,,9578
route-first-layouts/5-channels-30-percent,5b7982c,global route,48.6,0.0,4.4,125,,9762
route-first-layouts/6-channels-45-percent,04f3c8c,global route,65.0,0.0,1.9,28,,9627
route-first-layouts/7-horizontal-layers-tenth,56d6cd9,global route,75.9,0.0,1.9,0,,9570
route-first-layouts/7-horizontal-layers-tenth,56d6cd9,detailed route,85.1,0.0,,0,0,9352
route-first-layouts/7-horizontal-layers-tenth,56d6cd9,sign-off timing,97.0,0.0,0.1,0,0,9352
route-first-layouts/8-hold-margin-5-at-global-route,e687c0c,global route,75.9,0.0,5.0,0,,9650
route-first-layouts/8-hold-margin-5-at-global-route,e687c0c,sign-off timing,98.4,0.0,0.6,0,0,9432
signoff-first-full/second,e687c0c,sign-off,98.4,0.0,0.6,0,0,9432
hold-scan-order/leaves-margin-5,d06f2ee,global route,59.1,0.0,5.0,0,,
hold-scan-order/leaves-hb-cells-not-kept,d06f2ee,global route,56.8,0.0,6.2,1,,
hold-scan-order/leaves-skew-25-not-kept,d06f2ee,global route,32.5,0.0,10.4,1,,
hold-scan-order/leaves-margin-5,d06f2ee,sign-off timing,82.1,0.0,4.9,0,0,
hold-scan-order/leaves-margin-10,4fd5640,global route,59.1,0.0,10.1,0,,
hold-scan-order/leaves-margin-10,4fd5640,sign-off timing,80.8,0.0,8.8,0,0,9098
signoff-base-revision/clean-clone,b4c85d0,sign-off,80.8,0.0,8.8,0,0,9098
eco-recursion-stop/first-whole-signoff,a746213,sign-off,79.9,0.0,8.8,0,0,9103
release-1.0/both-revisions,d14ce33,sign-off (release),80.8,0.0,8.8,0,0,9098
release-1.0/both-revisions-eco,d14ce33,sign-off (release),79.9,0.0,8.8,0,0,9103
eco-first-hop-stop/layout-signoff,50fa97c,sign-off (no function groups),81.2,0.0,8.8,0,0,9114
eco-first-hop-stop/whole-signoff-record,c96bc46,sign-off,81.2,0.0,8.8,0,0,9114
release-1.1/both-revisions,a6daf4d,sign-off (release),80.8,0.0,8.8,0,0,9098
release-1.1/both-revisions-eco,a6daf4d,sign-off (release),81.2,0.0,8.8,0,0,9114
release-2.0/islands-before-placement-hop-at-tag-sram,f6fe0a6 (uncommitted),global route,34.5,0.0,10.1,0,,
release-2.0/islands-after-placement-tie-per-row,f6fe0a6 (uncommitted),global route,41.8,0.0,10.0,4,,
release-2.0/hop-island-after-placement-tie-per-row,f6fe0a6 (uncommitted),global route,51.3,0.0,10.0,9,,
release-2.0/tie-per-two-spares,9fc6d42,global route,59.7,0.0,10.0,0,,
release-2.0/base-whole-signoff-record,9fc6d42,sign-off,78.7,0.0,9.0,0,0,9277
release-2.0/eco-whole-signoff-record,67ef510,sign-off,57.5,0.0,9.0,0,0,9277
release-2.0/both-revisions,dc601c3,sign-off (release),78.7,0.0,9.0,0,0,9277
release-2.0/both-revisions-eco,dc601c3,sign-off (release),57.5,0.0,9.0,0,0,9277
release-3.0/release-2.0-layout-at-1g,dc601c3,sign-off (slack only),-171.3,-189998.1,9.0,,,9277
release-3.0/resynthesized-at-1g,1386b21 (uncommitted),global route,18.2,0.0,10.0,0,,
release-3.0/resynthesized-at-1g-signoff,1386b21 (uncommitted),sign-off (slack only),31.1,0.0,6.8,,,
release-3.0/frozen-netlist,aea2966 (uncommitted),global route,-37.1,-453.7,10.2,1,,
release-3.0/frozen-netlist-scan-en-setup-dropped,aea2966,global route,18.0,0.0,10.4,2,,
release-3.0/corner-blockage,6e9f47c,global route,26.9,0.0,10.1,0,,
release-3.0/corner-blockage-signoff,6e9f47c,sign-off (slack only),41.9,0.0,8.4,,,
release-3.0/m5-straps-5p4,a9ef3e7,global route,20.6,0.0,10.1,0,,
release-3.0/base-whole-signoff-record,a9ef3e7,sign-off,294.8,0.0,8.4,0,0,9342
release-3.0/base-1g-whole-signoff-record,a9ef3e7,sign-off,44.8,0.0,8.4,0,0,9342
release-3.0/release-run-d316f04,d316f04,sign-off (release),294.8,0.0,8.4,0,0,9342
release-3.0/release-run-d316f04-1g,d316f04,sign-off (release),44.8,0.0,8.4,0,0,9342
release-3.0/release-run-d316f04-eco,d316f04,sign-off (release),249.6,0.0,8.4,0,0,9342
release-3.0/eco-island-first-own-type-1g,a374d3c,sign-off (slack only),15.1,0.0,8.4,,,
release-3.0/eco-1g-whole-signoff-record,9ba7a90,sign-off,15.1,0.0,8.4,0,0,9342
release-3.0/eco-whole-signoff-record,9ba7a90,sign-off,265.1,0.0,8.4,0,0,9342
release-3.0/release-run,650a592,sign-off (release),294.8,0.0,8.4,0,0,9342
release-3.0/release-run-1g,650a592,sign-off (release),44.8,0.0,8.4,0,0,9342
release-3.0/release-run-eco,650a592,sign-off (release),265.1,0.0,8.4,0,0,9342
release-3.0/release-run-eco-1g,650a592,sign-off (release),15.1,0.0,8.4,0,0,9342
release-3.1/release-run,84a85b9,sign-off (release),294.8,0.0,8.4,0,0,9342
release-3.1/release-run-1g,84a85b9,sign-off (release),44.8,0.0,8.4,0,0,9342
release-3.1/release-run-eco,84a85b9,sign-off (release),265.1,0.0,8.4,0,0,9342
release-3.1/release-run-eco-1g,84a85b9,sign-off (release),15.1,0.0,8.4,0,0,9342
power-recovery-4.0/sram-clock-gates,859a2e5,sign-off (slack only),53.1,0.0,9.1,1,,
power-recovery-4.0/recovery-pass,e462ec6,sign-off (slack only),26.1,0.0,10.2,1,,
power-recovery-4.0/gates-moved,e462ec6 (uncommitted),sign-off (slack only),28.5,0.0,9.1,0,,
power-recovery-4.0/register-gates-gates-moved,c23f2ef (uncommitted),sign-off (slack only),21.6,0.0,9.3,0,,
power-recovery-4.0/register-gates,c23f2ef,sign-off (slack only),28.2,0.0,9.1,0,,
eco-ring-repair-base/before-1g,ff4da00 (uncommitted),sign-off (slack only),-163.0,-1024.0,9.0,,,
eco-ring-repair-base/after-1g,ff4da00 (uncommitted),sign-off (slack only),-158.7,-961.6,9.0,,,
eco-ring-repair-base/after-1.25ns,ff4da00 (uncommitted),sign-off (slack only),91.3,0.0,9.0,,,
ring-node-repair/base,b13f9bb,sign-off,284.9,0.0,8.8,0,0,9430
ring-node-repair/base-1g,b13f9bb,sign-off,34.9,0.0,8.8,0,0,9430
ring-node-repair/eco,8e7d9fe,sign-off,170.1,0.0,8.8,0,0,9430
ring-node-repair/eco-1g,8e7d9fe,sign-off,-79.9,-210.3,8.8,0,0,9430
eco-1g-one-hot-base/trial-a-eco-1g,35eadd4 (trial A before commit),sign-off (slack only),-53.1,,,0,,
eco-1g-one-hot-base/trial-b-eco-1g,35eadd4 (trial B before commit),sign-off (slack only),3.3,0.0,3.4,2,,
eco-1g-one-hot-base/global-route,35eadd4,global route,13.8,0.0,10.0,0,,
eco-1g-one-hot-base/base,35eadd4,sign-off,272.2,0.0,7.7,0,0,9400.5
eco-1g-one-hot-base/base-1g,35eadd4,sign-off,22.2,0.0,7.7,0,0,9400.5
eco-1g-one-hot-base/eco,fd6d7e2,sign-off,273.4,0.0,7.0,0,0,9400.5
eco-1g-one-hot-base/eco-1g,fd6d7e2,sign-off,23.4,0.0,7.0,0,0,9400.5
