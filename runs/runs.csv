run,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,cells
synth-d16,synthesis,-14.9,-176.6,,,,3521.0,21970
synth-d20,synthesis,14.9,0.0,,,,3707.8,22866
synth-d24,synthesis,-9.4,-11.2,,,,3896.1,23662
synth-d28,synthesis,-47.2,-2901.5,,,,4081.7,24533
synth-d32,synthesis,-9.3,-323.9,,,,4257.4,25250
place-base-m4,placement,83.9,0.0,,,,5173.1,26513
place-strip-m4,placement,-62.4,-62.4,,,,5175.0,26786
cts-base-m4,clock tree,146.0,0.0,10.0,,,5642.3,32618
cts-strip-m4,clock tree,151.6,0.0,10.0,,,5718.1,33344
route-base-m4,route,163.1,0.0,8.9,,0,5770.4,34748
place-d16,placement,27.8,0.0,,,,4681.8,24466
place-d20,placement,33.1,0.0,,,,4924.1,25532
place-base,placement,45.0,0.0,,,,5178.5,26737
place-d28,placement,71.0,0.0,,,,5403.2,27492
place-d32,placement,56.0,0.0,,,,5634.9,28540
place-strip,placement,47.0,0.0,,,,5166.4,26606
cts-base,clock tree,163.2,0.0,10.0,,,5644.4,32716
cts-strip,clock tree,106.4,0.0,10.0,,,5656.2,32809
cts-d32,clock tree,124.4,0.0,10.0,,,6232.7,35996
route-base,route,131.6,0.0,5.1,,0,5791.2,35232
synth-signoff,synthesis,-90.8,-11694.3,,,,4269.2,25339
place-base-signoff,placement,53.0,0.0,,,,5665.0,28850
cts-base-signoff,clock tree,155.2,0.0,10.0,,,6198.0,36153
route-base-signoff,route,127.4,0.0,8.0,0,0,6390.1,38997
eco-base-signoff,eco,127.4,0.0,10.1,0,0,6391.6,39022
place-strip-signoff,placement,33.6,0.0,,,,5674.6,29033
cts-strip-signoff,clock tree,129.0,0.0,10.0,,,6210.6,36069
route-strip-signoff,route,111.9,0.0,7.9,0,0,6403.1,38897
eco-strip-signoff,eco,110.0,0.0,10.2,0,0,6404.4,38920
signoff-base,sign-off,123.8,0.0,9.6,,0,6391.6,39022
signoff-base-7,sign-off,142.9,0.0,9.0,,0,6415.1,38991
final-strip-79931eb,final,-311.3,-37460.3,10.2,0,,,38948
groute-strip-onerepair,global route,101.7,0.0,10.1,0,,,
final-strip-6e6d112,final,127.3,0.0,10.1,0,0,,
final-strip-split60,final,60.4,0.0,,0,0,,
final-strip-split30,final,119.6,0.0,,0,0,,
signoff-base-0612333,sign-off,111.4,0.0,9.7,,0,6395.3,38765
signoff-strip-0612333,sign-off,132.5,0.0,9.2,,0,6391.4,38984
release-base-494537b,sign-off,111.4,0.0,9.7,,0,6395.3,38765
release-strip-494537b,sign-off,132.5,0.0,9.2,,0,6391.4,38984
eco1-base-trial,sign-off,110.6,0.0,9.7,,0,6399.3,38796
eco1-strip-trial,sign-off,132.4,0.0,9.2,,0,6395.2,39012
signoff-eco1-base-ce75263,sign-off,110.8,0.0,9.7,,0,6399.4,38797
signoff-eco1-strip-ce75263,sign-off,132.4,0.0,9.2,,0,6395.0,39010
release-eco1-base-3a812e4,sign-off,110.8,0.0,9.7,,0,6399.4,38797
release-eco1-strip-3a812e4,sign-off,132.4,0.0,9.2,,0,6395.0,39010
grade1-base,final,96.2,0.0,10.1,0,0,,37871
grade1-strip,final,54.7,0.0,10.1,0,0,,39032
grade2-base-hold20,final,63.6,0.0,20.1,0,0,,39423
grade2-strip-hold20,final,60.7,0.0,20.1,0,0,,40320
try-1ghz-base,sign-off,101.4,0.0,9.6,,0,6327.8,37871
try-1ghz-strip,sign-off,52.0,0.0,9.7,,0,6432.5,39032
signoff-1ghz-base-f819211,sign-off,101.4,0.0,9.6,,0,6327.8,37871
signoff-1ghz-strip-f819211,sign-off,52.0,0.0,9.7,,0,6432.6,39033
release-1ghz-base-3a763d2,sign-off,101.4,0.0,9.6,,0,6327.8,37871
release-1ghz-strip-3a763d2,sign-off,52.0,0.0,9.7,,0,6432.6,39033
spares10-base,placement,-12.2,-12.2,,,,,
spares10-strip,placement,6.7,0.0,,,,,
spares11-base,placement,-12.2,-12.2,,,,,
spares11-strip,placement,6.7,0.0,,,,,
spares11-base,final,67.2,0.0,10.1,0,,,
spares11-strip,final,57.8,0.0,10.1,0,,,
try-spares-base,sign-off,65.0,0.0,7.5,,0,6476.6,39270
try-spares-strip,sign-off,65.5,0.0,8.7,,0,6512.9,39750
release-spares-base-37b65c1,sign-off,65.0,0.0,7.5,,0,6476.6,39270
release-spares-strip-37b65c1,sign-off,65.5,0.0,8.7,,0,6512.9,39750
eco2a-base-m5,eco2-route,,,,,1,,
eco2a-base-m6,eco2-route,,,,,0,,
eco2a-base-m7,eco2-route,,,,,0,,
eco2b-base,final,-1.6,-1.6,10.1,,0,,
eco2c-base,final,67.2,0.0,10.1,,0,,
eco2c-strip-m5,eco2-route,,,,,1,,
eco2c-strip-m6,eco2-route,,,,,0,,
eco2c-strip,final,57.8,0.0,10.1,,0,,
try-eco2-base,sign-off,64.8,0.0,7.4,,0,6476.6,39270
try-eco2-strip,sign-off,63.8,0.0,8.7,,0,6512.9,39750
release-eco2-base-1cf24f1,sign-off,64.8,0.0,7.4,,0,6476.6,39270
release-eco2-strip-1cf24f1,sign-off,63.8,0.0,8.7,,0,6512.9,39750
release-eco2-base-1ce43fb,sign-off,64.8,0.0,7.4,,0,6476.6,39270
release-eco2-strip-1ce43fb,sign-off,63.8,0.0,8.7,,0,6512.9,39750
release-eco2-900mhz-base-1ce43fb,sign-off,175.8,0.0,7.4,,0,6476.6,39270
release-eco2-900mhz-strip-1ce43fb,sign-off,174.8,0.0,8.7,,0,6512.9,39750
lp1-base,synthesis,-96.6,-22762.5,,,,21122.6,25271
lp1-base,placement,-18.2,-35.6,,,,,
lp1-strip,placement,-5.9,-5.9,,,,,
lp1-base,clock tree,21.1,0.0,10.0,,,,
lp1-strip,clock tree,33.2,0.0,10.0,,,,
lp1-base,final,53.6,0.0,10.1,0,0,,
lp1-strip,final,81.9,0.0,10.1,0,0,,
try-lp-base-ddaed6d,sign-off,53.9,0.0,7.5,,0,6575.4,40573
try-lp-strip-ddaed6d,sign-off,84.1,0.0,8.8,,0,6521.1,40057
try-lp-900mhz-base-ddaed6d,sign-off,164.9,0.0,7.5,,0,6575.4,40573
try-lp-900mhz-strip-ddaed6d,sign-off,195.1,0.0,8.8,,0,6521.1,40057
signoff-lp-base-0257b24,sign-off,53.9,0.0,7.5,,0,6575.4,40573
signoff-lp-strip-0257b24,sign-off,84.1,0.0,8.8,,0,6521.1,40057
signoff-lp-900mhz-base-0257b24,sign-off,164.9,0.0,7.5,,0,6575.4,40573
signoff-lp-900mhz-strip-0257b24,sign-off,195.1,0.0,8.8,,0,6521.1,40057
lp2-base,final,61.0,0.0,10.2,,0,,
lp2-strip,final,54.6,0.0,10.1,,0,,
try-lp-mended-base-ca98672,sign-off,62.7,0.0,9.5,,0,6573.8,
try-lp-mended-strip-ca98672,sign-off,51.9,0.0,9.2,,0,6530.7,
signoff-lp-base-7fd74fe,sign-off,62.7,0.0,9.5,,0,6573.8,40499
signoff-lp-strip-7fd74fe,sign-off,51.9,0.0,9.2,,0,6530.7,40184
signoff-lp-900mhz-base-7fd74fe,sign-off,173.7,0.0,9.5,,0,6573.8,40499
signoff-lp-900mhz-strip-7fd74fe,sign-off,162.9,0.0,9.2,,0,6530.7,40184
release-lp-base-d6f7ca6,sign-off,62.7,0.0,9.5,,0,6573.8,40499
release-lp-strip-d6f7ca6,sign-off,51.9,0.0,9.2,,0,6530.7,40184
release-lp-900mhz-base-d6f7ca6,sign-off,173.7,0.0,9.5,,0,6573.8,40499
release-lp-900mhz-strip-d6f7ca6,sign-off,162.9,0.0,9.2,,0,6530.7,40184
