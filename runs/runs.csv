run,level,stage,wns_ps,tns_ps,hold_ps,overflow,drc,cell_area_um2,commit
bank-cts-1,tlb_bank,cts,-63.0,-675.1,5.3,,,2215.7,66bf370
bank-cts-2,tlb_bank,cts,-74.8,-141.5,1.7,,,2193.1,66bf370
bank-cts-3,tlb_bank,cts,-55.9,-109.6,6.1,,,2211.5,66bf370
bank-1,tlb_bank,final,-40.2,-69.7,3.4,0,0,2261.0,e26f18c
fill-cts-1,tlb_fill,cts,-26.5,-1988.4,2.0,,,6579.3,e26f18c
fill-cts-2,tlb_fill,cts,-31.9,-9721.4,1.1,,,6612.1,e26f18c
bank-2,tlb_bank,final,-39.7,-82.4,0.8,0,0,2272.0,1b69622
fill-1,tlb_fill,final,-47.2,-9641.1,4.7,0,0,6863.3,1b69622
top-1,wooler_tlb,place,35.1,0.0,,81941,,,6edec92
top-2,wooler_tlb,place,-977.7,-855552.2,,941165,,,a4b074b
top-3,wooler_tlb,place,-44.8,-100.3,,138000,,,a4b074b
top-4,wooler_tlb,place,-481.9,-164544.5,,141141,,,a4b074b
top-5,wooler_tlb,place,-7.6,-14.5,,74040,,,a4b074b
top-6,wooler_tlb,place,-7.6,-14.5,,36999,,,a4b074b
top-7,wooler_tlb,place,-43.5,-552.8,,40514,,,a4b074b
top-8,wooler_tlb,place,-80.8,-3510.1,,51866,,,7846aab
top-9,wooler_tlb,place,-98.7,-6727.1,,33217,,,7846aab
top-10,wooler_tlb,final,-150.0,-23286.8,1.0,1439,0,2930.8,c22c261
bank-3,tlb_bank,final,1.7,0.0,2.5,0,0,2252.9,202f132
top-11,wooler_tlb,grt,-342.7,-58114.9,-64.0,4524,,,b715923
fill-2,tlb_fill,grt,-48.9,-11944.4,2.4,284,,6831.9,054770e
fill-3,tlb_fill,grt,-14.7,-341.8,2.3,146,,6836.9,054770e
fill-4,tlb_fill,grt,-9.3,-119.0,3.3,86,,6841.8,054770e
fill-5,tlb_fill,grt,-33.5,-644.9,1.6,25,,6801.9,054770e
fill-cts-3,tlb_fill,grt,0.9,0.0,10.9,31,,6807.8,054770e
fill-6,tlb_fill,grt,3.7,0.0,10.1,92,,6763.3,83afe48
fill-7,tlb_fill,grt,-6.5,-68.3,5.9,27,,6775.3,83afe48
fill-8,tlb_fill,final,3.9,0.0,6.0,78,0,6813.0,e048672
top-12,wooler_tlb,grt,-262.3,-30568.1,,15479,,,8ac519e
bank-4,tlb_bank,final,5.3,0.0,2.9,0,0,2255.1,ad17434
fill-9,tlb_fill,grt,2.0,0.0,8.7,997,,6820.8,ad17434
fill-10,tlb_fill,final,-3.2,-3.2,2.6,10,0,6816.9,72fa87c
top-13,wooler_tlb,grt,-575.3,-164629.9,-69.3,13421,,3532.1,ad17434
top-14,wooler_tlb,grt,-658.0,-219654.4,-207.8,7947,,3317.8,7c00532
top-15,wooler_tlb,grt,-587.3,-152947.7,-87.4,8367,,3574.0,801f6fc
top-16,wooler_tlb,grt,-679.8,-206124.5,-173.1,215,,3722.8,1a88ff5
top-17,wooler_tlb,grt,-586.4,-208725.0,-293.0,878,,3734.0,1fadf58
top-18,wooler_tlb,grt,-458.9,-120316.3,-125.8,784,,3660.1,1fadf58
top-19,wooler_tlb,grt,-402.4,-81335.1,-125.9,1279,,3675.4,4676d0d
top-20,wooler_tlb,route,-184.7,-12607.8,-52.2,839,215,3675.4,cbaf6b1
top-21,wooler_tlb,grt,-332.1,-64031.1,-94.5,3122,,3727.2,536997f
top-22,wooler_tlb,grt,-351.3,-146517.5,-87.0,14956,,4710.8,c8dd238
top-23,wooler_tlb,grt,-1442.2,-1123514.8,-664.1,17723,,5818.8,c8dd238
top-24,wooler_tlb,grt,-296.9,-93066.7,-67.4,14256,,4894.3,c8dd238
top-25,wooler_tlb,place,-146.3,,,,,,c8dd238
top-26,wooler_tlb,grt,-501.1,-228896.4,-180.5,13114,,4741.6,c8dd238
top-27,wooler_tlb,place,-622.9,,,,,,c8dd238
top-28,wooler_tlb,place,12.0,0.0,,,,,c8dd238
top-29,wooler_tlb,grt,-688.6,-466251.2,-421.7,2692,,,14cfe9b
top-30,wooler_tlb,grt,-423.9,-146248.9,-129.5,10835,,4397.6,64b1771
top-31,wooler_tlb,grt,-387.6,-41758.3,-174.8,5911,,4647.5,6654505
top-32,wooler_tlb,grt,-384.9,-41502.7,-66.8,6439,,,58dc3d1
top-33,wooler_tlb,route,-56.7,-190.7,-8.6,241,29,4490.7,8754b29
top-34,wooler_tlb,route,-76.8,-546.2,2.8,32,2,,1e8e77d
top-35,wooler_tlb,route,-18.0,-44.9,0.4,23,0,4430.4,0246a7a
top-36,wooler_tlb,route,-27.8,-106.9,-2.8,16,6,4430.2,0246a7a
top-37,wooler_tlb,route,-11.3,-11.3,4.0,14,0,4254.9,949bbe3
eco-a1-bank-1,tlb_bank,eco,3.8,0.0,2.0,,0,2255.2,8791109
eco-a1-fill-1,tlb_fill,eco,2.1,0.0,1.7,,0,6822.7,8791109
repair-top-1,wooler_tlb,eco,5.6,0.0,5.6,,0,4257.2,8791109
eco-a1-top-1,wooler_tlb,eco,-0.9,,5.3,,0,,0a15dfb
eco-a1-top-2,wooler_tlb,eco,11.5,0.0,5.3,,0,4286.5,96cbc73
eco-a1-top-3,wooler_tlb,eco,-23.0,,5.2,,,,96cbc73
eco-a1-fill-2,tlb_fill,eco,2.7,0.0,2.2,,0,6822.1,d455624
repair-top-2,wooler_tlb,eco,-0.7,-0.7,5.6,,0,4257.2,d455624
eco-a1-top-4,wooler_tlb,eco,-4.7,-4.7,5.3,,0,4286.6,d455624
top-38,wooler_tlb,route,31.5,0.0,4.3,26,0,4188.1,3833cad
eco-a1-top-5,wooler_tlb,eco,9.5,0.0,5.3,,0,4223.3,1f80025
top-39,wooler_tlb,route,28.7,0.0,4.0,26,0,4188.1,ca179ac
bank-5,tlb_bank,signoff,16.0,0.0,4.4,0,0,2254.3,3a4212c
fill-12,tlb_fill,signoff,0.9,0.0,6.5,0,0,6809.9,50e4cf5
fill-13,tlb_fill,signoff,1.3,0.0,5.2,0,,6809.9,
bank-6,tlb_bank,signoff,11.4,0.0,4.7,0,0,2252.1,8596720
fill-14,tlb_fill,signoff,2.3,0.0,3.4,0,0,7008.6,8596720
eco-a1-bank-2,tlb_bank,signoff,8.4,0.0,3.9,,0,,8596720
eco-a1-fill-3,tlb_fill,signoff,-0.8,-0.8,0.3,,0,,324b7e6
eco-a1-top-6,wooler_tlb,eco,47.3,0.0,5.4,,,4255.9,324b7e6
top-45,wooler_tlb,signoff,58.5,0.0,4.0,0,0,4259.6,8596720
fill-15,tlb_fill,final,-11.0,-52.3,3.6,68,0,6954.3,56550f0
bank-6,tlb_bank,signoff,11.4,0.0,4.7,0,0,2252.1,035c1f2
fill-14,tlb_fill,signoff,2.3,0.0,3.4,0,0,7008.6,035c1f2
top-45,wooler_tlb,signoff,58.5,0.0,4.0,0,0,4259.6,035c1f2
eco-a1-bank-3,tlb_bank,signoff,8.4,0.0,3.9,,0,2252.1,035c1f2
eco-a1-fill-4,tlb_fill,signoff,-2.9,-3.8,1.0,,0,7035.2,035c1f2
eco-a1-top-7,wooler_tlb,signoff,58.5,0.0,3.1,,0,4259.7,035c1f2
bank-6,tlb_bank,signoff,11.4,0.0,4.7,0,0,2252.1,48455d7
fill-14,tlb_fill,signoff,2.3,0.0,3.4,0,0,7008.6,48455d7
top-45,wooler_tlb,signoff,58.5,0.0,4.0,0,0,4259.6,48455d7
eco-a1-bank-3,tlb_bank,signoff,8.4,0.0,3.9,,0,2252.1,48455d7
eco-a1-fill-5,tlb_fill,signoff,4.9,0.0,1.0,,0,7035.2,48455d7
eco-a1-top-8,wooler_tlb,signoff,58.5,0.0,3.1,,0,4259.7,48455d7
fill-16,tlb_fill,signoff,5.3,0.0,4.6,288,0,6905.6,9c06030
top-46,wooler_tlb,signoff,-7.9,-13.2,2.1,3,0,4207.8,9c06030
top-47,wooler_tlb,final,-1.3,-1.3,,23,0,,91d01ef
top-48,wooler_tlb,signoff,14.3,0.0,1.6,23,0,,5528424
eco-a1-fill-6,tlb_fill,signoff,6.3,0.0,-0.9,,0,,5528424
eco-a1-top-9,wooler_tlb,signoff,13.9,0.0,1.3,,0,,5528424
eco-a1-fill-7,tlb_fill,signoff,6.6,0.0,2.4,,0,,237975e
fill-16,tlb_fill,signoff,5.3,0.0,4.6,288,0,6905.6,41c77d9
bank-6,tlb_bank,signoff,11.4,0.0,4.7,,,,65405dd
fill-14,tlb_fill,signoff,2.3,0.0,3.4,,,,65405dd
top-49,wooler_tlb,signoff,34.8,0.0,5.4,,,,65405dd
eco-a1-bank-3,tlb_bank,signoff,8.4,0.0,3.9,,,,65405dd
eco-a1-fill-5,tlb_fill,signoff,4.9,0.0,1.0,,,,65405dd
eco-a1-top-10,wooler_tlb,signoff,35.1,0.0,2.8,,,,65405dd
bank-7,tlb_bank,signoff,1.5,0.0,5.2,,,,5523ec1
fill-18,tlb_fill,grt,,,,,,,db50087
fill-19,tlb_fill,signoff,-1.3,,,,,,db50087
fill-20,tlb_fill,signoff,1.7,0.0,4.1,,,,5523ec1
top-50,wooler_tlb,signoff,12.0,0.0,0.8,,,,5523ec1
bank-8,tlb_bank,signoff,3.2,0.0,-1.9,,0,2269.7,1e2556e
fill-21,tlb_fill,signoff,5.4,0.0,6.7,,0,6793.1,1e2556e
bank-9,tlb_bank,signoff,2.7,0.0,6.8,,0,2269.7,3a76fcf
fill-22,tlb_fill,signoff,5.2,0.0,8.0,,0,6875.5,3a76fcf
top-52,wooler_tlb,signoff,33.6,0.0,5.4,,0,4276.5,3a76fcf
eco-a1-bank-4,tlb_bank,signoff,8.0,0.0,1.8,,0,2269.8,3a76fcf
eco-a1-fill-8,tlb_fill,signoff,4.9,0.0,3.2,,0,6882.1,3a76fcf
eco-a1-top-11,wooler_tlb,signoff,31.7,0.0,2.4,,0,4276.5,3a76fcf
