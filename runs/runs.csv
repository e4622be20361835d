run,stage_reached,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2
synth-01,synthesis,,,,,not run,9363.1
place-01,detailed placement,-0.11,-0.11,24.74,0,not run,10759.5
place-02,detailed placement,6.90,0.00,-5.96,0,not run,10453.8
place-03,detailed placement,-26.36,-47.98,-5.08,0,not run,10470.0
place-04,detailed placement,21.04,0.00,-5.46,0,not run,10470.0
place-05,detailed placement,23.07,0.00,-6.11,0,not run,10501.8
synth-02-points2,synthesis,,,,,not run,7333.7
synth-02-points4,synthesis,,,,,not run,9382.0
place-06,detailed placement,16.21,0.00,4.33,0,not run,8237.0
route-05,detailed route,15.92,0.00,8.37,0,303,8782.0
route-06,GDS and views,20.97,0.00,8.00,0,2,8767.7
route-07,GDS and views,29.56,0.00,8.19,0,0,8887.3
route-08,GDS and views,20.29,0.00,7.47,0,0,8733.7
drc-01,GDS,,,,,0,8733.7
ir-01,GDS and views,20.74,0.00,7.48,2,0,8752.9
drc-02,GDS and views,20.98,0.00,7.29,0,not run,8761.1
signoff-01,sign-off (POINTS 2),35.28,0.00,1.02,0,0,8761.1
signoff-02,sign-off (POINTS 4),19.37,0.00,7.28,0,0,11091.0
signoff-03,sign-off (POINTS 4),19.37,0.00,7.28,0,0,11091.0
signoff-04,sign-off (POINTS 2),31.91,0.00,8.40,0,0,8784.6
views-01,hand-off views (POINTS 2),,,,,not run,8784.6
ir-02,bump study (POINTS 2),,,,,not run,8784.6
signoff-05,sign-off (POINTS 2),28.57,0.00,9.91,0,0,8810.6
views-02,model comparison (POINTS 2),,,,,not run,8810.6
signoff-06,sign-off (POINTS 2),28.57,0.00,9.91,0,0,8810.6
release-rc1,release sign-off (POINTS 2),28.57,0.00,9.91,0,0,8810.6
signoff-07,sign-off (POINTS 2),28.57,0.00,9.91,0,0,8810.6
release-1.0,release sign-off (POINTS 2),28.57,0.00,9.91,0,0,8810.6
signoff-08,sign-off (POINTS 2),28.57,0.00,9.91,0,0,8810.6
signoff-09,sign-off (POINTS 4),18.50,0.00,8.82,0,0,11110.8
signoff-10,sign-off (POINTS 4),29.26,0.00,8.53,0,0,11097.8
views-03,model comparison (POINTS 4),,,,,not run,11097.8
signoff-11,sign-off (POINTS 4),23.90,0.00,7.87,0,0,11110.9
release-1.1,sign-off (POINTS 2),28.57,0.00,9.91,0,0,8810.6
release-1.1,release sign-off (POINTS 2),28.57,0.00,9.91,0,0,8810.6
release-1.1,sign-off (POINTS 4),29.26,0.00,8.53,0,0,11097.8
release-1.1,release sign-off (POINTS 4),29.26,0.00,8.53,0,0,11097.8
ir-03,IR study with shifted bumps (POINTS 4),,,,,not run,11097.8
signoff-12,sign-off (POINTS 4),29.26,0.00,8.53,0,0,11097.8
signoff-13,sign-off (POINTS 2),28.57,0.00,9.91,0,0,8810.6
release-1.2,sign-off (POINTS 4),29.26,0.00,8.53,0,0,11097.8
release-1.2,release sign-off (POINTS 4),29.26,0.00,8.53,0,0,11097.8
release-1.2,sign-off (POINTS 2),28.57,0.00,9.91,0,0,8810.6
release-1.2,release sign-off (POINTS 2),28.57,0.00,9.91,0,0,8810.6
signoff-14,sign-off with spares (POINTS 2),35.20,0.00,8.66,0,0,9058.0
signoff-15,sign-off with spares (POINTS 4),21.30,0.00,7.95,0,0,11291.1
signoff-16,sign-off (POINTS 2),35.20,0.00,8.66,0,0,9058.0
signoff-17,sign-off (POINTS 4),21.30,0.00,7.95,0,0,11291.1
release-1.3,release sign-off (POINTS 4),21.30,0.00,7.95,0,0,11291.1
eco-01,metal-only change (POINTS 2),35.20,0.00,8.66,0,0,9058.0
views-04,model comparison (POINTS 2 and 4),,,,,not run,9058.0
release-1.3,release sign-off (POINTS 2),35.20,0.00,8.66,0,0,9058.0
eco-02,metal-only change mute (POINTS 2 and 4),35.20,0.00,8.66,0,0,9058.0
eco-03,wrong-connection case (POINTS 2),,,,,not run,9058.0
signoff-18,sign-off of the change mute (POINTS 2),35.20,0.00,8.66,0,0,9058.0
signoff-19,sign-off of the change mute (POINTS 4),21.30,0.00,7.95,0,0,11291.1
views-05,views of the changed layouts (POINTS 2 and 4),,,,,not run,9058.0
release-1.4,release sign-off of the change mute (POINTS 2),35.20,0.00,8.66,0,0,9058.0
release-1.4,release sign-off of the change mute (POINTS 4),21.30,0.00,7.95,0,0,11291.1
cts-06,clock tree (POINTS 2 and 4),,,,,not run,
cts-07,clock tree (POINTS 2 and 4),,,,,not run,
directed-01,directed mute bench (POINTS 2 and 4),,,,,not run,
signoff-20,sign-off of revision B (POINTS 2),20.81,0.00,7.69,0,0,8981.0
signoff-21,sign-off of revision B (POINTS 4),24.79,0.00,7.50,0,0,11272.4
views-06,views of revision B (POINTS 2 and 4),,,,,not run,
cts-08,clock tree of the grade (POINTS 4 at 800 ps),-54.0,-11779.8,5.91,,not run,
cts-09,clock tree of the grade with the flow's scan_en change,6.91,0.00,5.54,,not run,
signoff-22,sign-off of the 1.25 GHz grade (POINTS 4 at 800 ps),18.91,0.00,8.42,0,0,11548.3
release-2.1,fresh clones of 73dbcd9 (POINTS 2 and 4 and the grade),,,,,0,
signoff-23,sign-off of the compact build (POINTS 4 in 200 x 125 um),20.18,0.00,7.43,0,0,11266.6
release-2.2,fresh clones of 2077ad3 (dmttx, dmttx4, the grade and dmttx4_c),,,,,0,
ci-22,test command with four lanes on a fresh clone of 80439f5 (1750 s),,,,,0,
ci-23,test command with lanes one step after another on a fresh clone of 59f5665 on this machine (749 s),,,,,0,
ci-24,test command with strands at equal priority on the working tree of f26a09a (610 s),,,,,0,
ci-25,test command with strands on the working tree of f26a09a (506 s),,,,,0,
ci-26,test command with strands on a fresh clone of f26a09a (569 s),,,,,0,
rebuild-01,fresh clones of cd5ea7b on the second machine (dmttx, dmttx4, the grade and dmttx4_c),,,,,0,
function-01,the sign-off command's bench build at two points against other builds of the same bench (revision B and C),,,,,not run,
signoff-24,sign-off of revision C (POINTS 2),24.94,0.00,7.43,0,0,9182.1
signoff-25,sign-off of revision C (POINTS 4),25.79,0.00,9.16,0,0,11377.3
signoff-26,sign-off of revision C at the 1.25 GHz grade (POINTS 4 at 800 ps),22.77,0.00,8.25,0,0,11648.2
signoff-27,sign-off of revision C in the compact outline (POINTS 4 in 200 x 125 um),16.00,0.00,9.45,0,0,11298.2
ci-27a,test command on a fresh clone of 84c5241 (636 s; two Verilator bench builds shared a folder; 2 steps failed),,,,,0,
ci-27,test command on a fresh clone of 6685c0f (602 s),,,,,0,
rebuild-02,fresh clones of 6685c0f and 4a7c923 (dmttx, dmttx4, the grade and dmttx4_c),,,,,0,
