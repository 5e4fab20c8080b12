include = "signoff/aoe_top.limits.toml"
design = "design.json"

# the top reads the four partitions flat, so its tools get twice the time
patience = 2

[files]
synth = "build/aoe_top/1_2_yosys.v"
odb = "build/aoe_top/6_final.odb"
gds = "build/aoe_top/6_final.gds"

[[mode]]
name = "func"
sdc = ["flow/sdc/aoe_top.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/sdc/aoe_top_shift.sdc"]

# the link, memory and ring budgets come from the limits; the rest takes 40% of the period outside
[[timing.port]]
name = "*"
input_pct = [0, 40]
output_pct = [0, 40]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 2.3

[[macro]]
name = "aoe_slice"
lef = "build/aoe_slice/aoe_slice.lef"
gds = "build/aoe_slice/6_final.gds"
lib = { slow = "build/aoe_slice/aoe_slice_slow.lib", typical = "build/aoe_slice/aoe_slice_typical.lib", fast = "build/aoe_slice/aoe_slice_fast.lib" }

[[macro]]
name = "fakeregfile_32x46"
lef = "build/macros/lef/fakeregfile_32x46.lef"
lib = "build/macros/lib/fakeregfile_32x46.lib"
model = ["sim/fakeregfile_32x46.v"]

[[macro]]
name = "fakeregfile_128x64"
lef = "build/macros/lef/fakeregfile_128x64.lef"
lib = "build/macros/lib/fakeregfile_128x64.lib"
model = ["sim/fakeregfile_128x64.v"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan, and the 32 chains are stitched through the partitions after global placement"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a scan chain changes clock or enters a partition"

[[allow]]
what = "constant_output"
names = [
    "link_cpl_data[80]", "link_cpl_data[81]", "link_cpl_data[82]", "link_cpl_data[83]", "link_cpl_data[84]", "link_cpl_data[85]", "link_cpl_data[86]", "link_cpl_data[87]", "link_cpl_data[88]", "link_cpl_data[89]",
    "link_cpl_data[90]", "link_cpl_data[91]", "link_cpl_data[92]", "link_cpl_data[93]", "link_cpl_data[94]", "link_cpl_data[95]", "link_cpl_data[96]", "link_cpl_data[97]", "link_cpl_data[98]", "link_cpl_data[99]",
    "link_cpl_data[100]", "link_cpl_data[101]", "link_cpl_data[102]", "link_cpl_data[103]", "link_cpl_data[104]", "link_cpl_data[105]", "link_cpl_data[106]", "link_cpl_data[107]", "link_cpl_data[108]", "link_cpl_data[109]",
    "link_cpl_data[110]", "link_cpl_data[111]", "link_cpl_data[112]", "link_cpl_data[113]", "link_cpl_data[114]", "link_cpl_data[115]", "link_cpl_data[116]", "link_cpl_data[117]", "link_cpl_data[118]", "link_cpl_data[119]",
    "link_cpl_data[120]", "link_cpl_data[121]", "link_cpl_data[122]", "link_cpl_data[123]", "link_cpl_data[124]", "link_cpl_data[125]", "link_cpl_data[126]", "link_cpl_data[127]", "link_cpl_data[128]", "link_cpl_data[129]",
    "link_cpl_data[130]", "link_cpl_data[131]", "link_cpl_data[132]", "link_cpl_data[133]", "link_cpl_data[134]", "link_cpl_data[135]", "link_cpl_data[136]", "link_cpl_data[137]", "link_cpl_data[138]", "link_cpl_data[139]",
    "link_cpl_data[140]", "link_cpl_data[141]", "link_cpl_data[142]", "link_cpl_data[143]", "link_cpl_data[144]", "link_cpl_data[145]", "link_cpl_data[146]", "link_cpl_data[147]", "link_cpl_data[148]", "link_cpl_data[149]",
    "link_cpl_data[150]", "link_cpl_data[151]", "link_cpl_data[152]", "link_cpl_data[153]", "link_cpl_data[154]", "link_cpl_data[155]", "link_cpl_data[156]", "link_cpl_data[157]", "link_cpl_data[158]", "link_cpl_data[159]",
    "link_cpl_data[160]", "link_cpl_data[161]", "link_cpl_data[162]", "link_cpl_data[163]", "link_cpl_data[164]", "link_cpl_data[165]", "link_cpl_data[166]", "link_cpl_data[167]", "link_cpl_data[168]", "link_cpl_data[169]",
    "link_cpl_data[170]", "link_cpl_data[171]", "link_cpl_data[172]", "link_cpl_data[173]", "link_cpl_data[174]", "link_cpl_data[175]", "link_cpl_data[176]", "link_cpl_data[177]", "link_cpl_data[178]", "link_cpl_data[179]",
    "link_cpl_data[180]", "link_cpl_data[181]", "link_cpl_data[182]", "link_cpl_data[183]", "link_cpl_data[184]", "link_cpl_data[185]", "link_cpl_data[186]", "link_cpl_data[187]", "link_cpl_data[188]", "link_cpl_data[189]",
    "link_cpl_data[190]", "link_cpl_data[191]", "link_cpl_data[192]", "link_cpl_data[193]", "link_cpl_data[194]", "link_cpl_data[195]", "link_cpl_data[196]", "link_cpl_data[197]", "link_cpl_data[198]", "link_cpl_data[199]",
    "link_cpl_data[200]", "link_cpl_data[201]", "link_cpl_data[202]", "link_cpl_data[203]", "link_cpl_data[204]", "link_cpl_data[205]", "link_cpl_data[206]", "link_cpl_data[207]", "link_cpl_data[208]", "link_cpl_data[209]",
    "link_cpl_data[210]", "link_cpl_data[211]", "link_cpl_data[212]", "link_cpl_data[213]", "link_cpl_data[214]", "link_cpl_data[215]", "link_cpl_data[216]", "link_cpl_data[217]", "link_cpl_data[218]", "link_cpl_data[219]",
    "link_cpl_data[220]", "link_cpl_data[221]", "link_cpl_data[222]", "link_cpl_data[223]", "link_cpl_data[224]", "link_cpl_data[225]", "link_cpl_data[226]", "link_cpl_data[227]", "link_cpl_data[228]", "link_cpl_data[229]",
    "link_cpl_data[230]", "link_cpl_data[231]", "link_cpl_data[232]", "link_cpl_data[233]", "link_cpl_data[234]", "link_cpl_data[235]", "link_cpl_data[236]", "link_cpl_data[237]", "link_cpl_data[238]", "link_cpl_data[239]",
    "link_cpl_data[240]", "link_cpl_data[241]", "link_cpl_data[242]", "link_cpl_data[243]", "link_cpl_data[244]", "link_cpl_data[245]", "link_cpl_data[246]", "link_cpl_data[247]", "link_cpl_data[248]", "link_cpl_data[249]",
    "link_cpl_data[250]", "link_cpl_data[251]", "link_cpl_data[252]", "link_cpl_data[253]", "link_cpl_data[254]", "link_cpl_data[255]", "link_cpl_data[256]", "link_cpl_data[257]", "link_cpl_data[258]", "link_cpl_data[259]",
    "link_cpl_data[260]", "link_cpl_data[261]", "link_cpl_data[262]", "link_cpl_data[263]", "link_cpl_data[264]", "link_cpl_data[265]", "link_cpl_data[266]", "link_cpl_data[267]", "link_cpl_data[268]", "link_cpl_data[269]",
    "link_cpl_data[270]", "link_cpl_data[271]", "link_cpl_data[272]", "link_cpl_data[273]", "link_cpl_data[274]", "link_cpl_data[275]", "link_cpl_data[276]", "link_cpl_data[277]", "link_cpl_data[278]", "link_cpl_data[279]",
    "link_cpl_data[280]", "link_cpl_data[281]", "link_cpl_data[282]", "link_cpl_data[283]", "link_cpl_data[284]", "link_cpl_data[285]", "link_cpl_data[286]", "link_cpl_data[287]", "link_cpl_data[288]", "link_cpl_data[289]",
    "link_cpl_data[290]", "link_cpl_data[291]", "link_cpl_data[292]", "link_cpl_data[293]", "link_cpl_data[294]", "link_cpl_data[295]", "link_cpl_data[296]", "link_cpl_data[297]", "link_cpl_data[298]", "link_cpl_data[299]",
    "link_cpl_data[300]", "link_cpl_data[301]", "link_cpl_data[302]", "link_cpl_data[303]", "link_cpl_data[304]", "link_cpl_data[305]", "link_cpl_data[306]", "link_cpl_data[307]", "link_cpl_data[308]", "link_cpl_data[309]",
    "link_cpl_data[310]", "link_cpl_data[311]", "link_cpl_data[312]", "link_cpl_data[313]", "link_cpl_data[314]", "link_cpl_data[315]", "link_cpl_data[316]", "link_cpl_data[317]", "link_cpl_data[318]", "link_cpl_data[319]",
    "link_cpl_data[320]", "link_cpl_data[321]", "link_cpl_data[322]", "link_cpl_data[323]", "link_cpl_data[324]", "link_cpl_data[325]", "link_cpl_data[326]", "link_cpl_data[327]", "link_cpl_data[328]", "link_cpl_data[329]",
    "link_cpl_data[330]", "link_cpl_data[331]", "link_cpl_data[332]", "link_cpl_data[333]", "link_cpl_data[334]", "link_cpl_data[335]", "link_cpl_data[336]", "link_cpl_data[337]", "link_cpl_data[338]", "link_cpl_data[339]",
    "link_cpl_data[340]", "link_cpl_data[341]", "link_cpl_data[342]", "link_cpl_data[343]", "link_cpl_data[344]", "link_cpl_data[345]", "link_cpl_data[346]", "link_cpl_data[347]", "link_cpl_data[348]", "link_cpl_data[349]",
    "link_cpl_data[350]", "link_cpl_data[351]", "link_cpl_data[352]", "link_cpl_data[353]", "link_cpl_data[354]", "link_cpl_data[355]", "link_cpl_data[356]", "link_cpl_data[357]", "link_cpl_data[358]", "link_cpl_data[359]",
    "link_cpl_data[360]", "link_cpl_data[361]", "link_cpl_data[362]", "link_cpl_data[363]", "link_cpl_data[364]", "link_cpl_data[365]", "link_cpl_data[366]", "link_cpl_data[367]", "link_cpl_data[368]", "link_cpl_data[369]",
    "link_cpl_data[370]", "link_cpl_data[371]", "link_cpl_data[372]", "link_cpl_data[373]", "link_cpl_data[374]", "link_cpl_data[375]", "link_cpl_data[376]", "link_cpl_data[377]", "link_cpl_data[378]", "link_cpl_data[379]",
    "link_cpl_data[380]", "link_cpl_data[381]", "link_cpl_data[382]", "link_cpl_data[383]", "link_cpl_data[384]", "link_cpl_data[385]", "link_cpl_data[386]", "link_cpl_data[387]", "link_cpl_data[388]", "link_cpl_data[389]",
    "link_cpl_data[390]", "link_cpl_data[391]", "link_cpl_data[392]", "link_cpl_data[393]", "link_cpl_data[394]", "link_cpl_data[395]", "link_cpl_data[396]", "link_cpl_data[397]", "link_cpl_data[398]", "link_cpl_data[399]",
    "link_cpl_data[400]", "link_cpl_data[401]", "link_cpl_data[402]", "link_cpl_data[403]", "link_cpl_data[404]", "link_cpl_data[405]", "link_cpl_data[406]", "link_cpl_data[407]", "link_cpl_data[408]", "link_cpl_data[409]",
    "link_cpl_data[410]", "link_cpl_data[411]", "link_cpl_data[412]", "link_cpl_data[413]", "link_cpl_data[414]", "link_cpl_data[415]", "link_cpl_data[416]", "link_cpl_data[417]", "link_cpl_data[418]", "link_cpl_data[419]",
    "link_cpl_data[420]", "link_cpl_data[421]", "link_cpl_data[422]", "link_cpl_data[423]", "link_cpl_data[424]", "link_cpl_data[425]", "link_cpl_data[426]", "link_cpl_data[427]", "link_cpl_data[428]", "link_cpl_data[429]",
    "link_cpl_data[430]", "link_cpl_data[431]", "link_cpl_data[432]", "link_cpl_data[433]", "link_cpl_data[434]", "link_cpl_data[435]", "link_cpl_data[436]", "link_cpl_data[437]", "link_cpl_data[438]", "link_cpl_data[439]",
    "link_cpl_data[440]", "link_cpl_data[441]", "link_cpl_data[442]", "link_cpl_data[443]", "link_cpl_data[444]", "link_cpl_data[445]", "link_cpl_data[446]", "link_cpl_data[447]", "link_cpl_data[448]", "link_cpl_data[449]",
    "link_cpl_data[450]", "link_cpl_data[451]", "link_cpl_data[452]", "link_cpl_data[453]", "link_cpl_data[454]", "link_cpl_data[455]", "link_cpl_data[456]", "link_cpl_data[457]", "link_cpl_data[458]", "link_cpl_data[459]",
    "link_cpl_data[460]", "link_cpl_data[461]", "link_cpl_data[462]", "link_cpl_data[463]", "link_cpl_data[464]", "link_cpl_data[465]", "link_cpl_data[466]", "link_cpl_data[467]", "link_cpl_data[468]", "link_cpl_data[469]",
    "link_cpl_data[470]", "link_cpl_data[471]", "link_cpl_data[472]", "link_cpl_data[473]", "link_cpl_data[474]", "link_cpl_data[475]", "link_cpl_data[476]", "link_cpl_data[477]", "link_cpl_data[478]", "link_cpl_data[479]",
    "link_cpl_data[480]", "link_cpl_data[481]", "link_cpl_data[482]", "link_cpl_data[483]", "link_cpl_data[484]", "link_cpl_data[485]", "link_cpl_data[486]", "link_cpl_data[487]", "link_cpl_data[488]", "link_cpl_data[489]",
    "link_cpl_data[490]", "link_cpl_data[491]", "link_cpl_data[492]", "link_cpl_data[493]", "link_cpl_data[494]", "link_cpl_data[495]", "link_cpl_data[496]", "link_cpl_data[497]", "link_cpl_data[498]", "link_cpl_data[499]",
    "link_cpl_data[500]", "link_cpl_data[501]", "link_cpl_data[502]", "link_cpl_data[503]", "link_cpl_data[504]", "link_cpl_data[505]", "link_cpl_data[506]", "link_cpl_data[507]", "link_cpl_data[508]", "link_cpl_data[509]",
    "link_cpl_data[510]", "link_cpl_data[511]", "link_cpl_rec_valid[1]", "link_cpl_rec_valid[2]", "link_cpl_rec_valid[3]", "mem_req_hdr[52]", "mem_req_hdr[53]", "mem_req_hdr[54]", "mem_req_hdr[55]", "mem_req_hdr[56]",
    "mem_req_hdr[57]", "mem_req_hdr[58]", "mem_req_hdr[59]", "mem_req_hdr[60]", "mem_req_hdr[61]", "mem_req_hdr[62]", "mem_req_hdr[63]", "mem_req_hdr[64]", "mem_req_hdr[65]", "mem_req_hdr[66]",
    "mem_req_hdr[67]", "mem_req_hdr[68]", "mem_req_hdr[69]", "mem_req_hdr[70]", "mem_req_hdr[71]", "mem_req_hdr[72]", "mem_req_hdr[73]", "mem_req_hdr[74]", "mem_req_hdr[75]", "mem_req_hdr[76]",
    "mem_req_hdr[77]", "mem_req_hdr[78]", "mem_req_hdr[79]", "mem_req_hdr[80]", "mem_req_hdr[81]", "mem_req_hdr[82]", "mem_req_hdr[83]", "mem_req_hdr[84]", "mem_req_hdr[85]", "mem_req_hdr[86]",
    "mem_req_hdr[87]", "mem_req_hdr[88]", "mem_req_hdr[89]", "mem_req_hdr[90]", "mem_req_hdr[91]", "mem_req_hdr[92]", "mem_req_hdr[93]", "mem_req_hdr[94]", "mem_req_hdr[95]", "mem_req_hdr[96]",
    "mem_req_hdr[97]", "mem_req_hdr[98]", "mem_req_hdr[99]", "mem_req_hdr[100]", "mem_req_hdr[101]", "mem_req_hdr[102]", "mem_req_hdr[103]", "mem_req_hdr[104]", "mem_req_hdr[105]", "mem_req_hdr[106]",
    "mem_req_hdr[107]", "mem_req_hdr[108]", "mem_req_hdr[109]", "mem_req_hdr[110]", "mem_req_hdr[111]", "mem_req_hdr[112]", "mem_req_hdr[113]", "mem_req_hdr[114]", "mem_req_hdr[115]", "mem_req_hdr[116]",
    "mem_req_hdr[117]", "mem_req_hdr[118]", "mem_req_hdr[119]", "mem_req_hdr[120]", "mem_req_hdr[121]", "mem_req_hdr[122]", "mem_req_hdr[123]", "mem_req_hdr[124]", "mem_req_hdr[125]", "mem_req_hdr[126]",
    "mem_req_hdr[127]", "mem_req_hdr[128]", "mem_req_hdr[129]", "mem_req_hdr[130]", "mem_req_hdr[131]", "mem_req_hdr[132]", "mem_req_hdr[133]", "mem_req_hdr[134]", "mem_req_hdr[135]", "mem_req_hdr[136]",
    "mem_req_hdr[137]", "mem_req_hdr[138]", "mem_req_hdr[139]", "mem_req_hdr[140]", "mem_req_hdr[141]", "mem_req_hdr[142]", "mem_req_hdr[143]", "mem_req_hdr[144]", "mem_req_hdr[145]", "mem_req_hdr[146]",
    "mem_req_hdr[147]", "mem_req_hdr[148]", "mem_req_hdr[149]", "mem_req_hdr[150]", "mem_req_hdr[151]", "mem_req_hdr[152]", "mem_req_hdr[153]", "mem_req_hdr[154]", "mem_req_hdr[155]", "mem_req_hdr[156]",
    "mem_req_hdr[157]", "mem_req_hdr[158]", "mem_req_hdr[159]", "mem_req_hdr[160]", "mem_req_hdr[161]", "mem_req_hdr[162]", "mem_req_hdr[163]", "mem_req_hdr[164]", "mem_req_hdr[165]", "mem_req_hdr[166]",
    "mem_req_hdr[167]", "mem_req_hdr[168]", "mem_req_hdr[169]", "mem_req_hdr[170]", "mem_req_hdr[171]", "mem_req_hdr[172]", "mem_req_hdr[173]", "mem_req_hdr[174]", "mem_req_hdr[175]", "mem_req_hdr[176]",
    "mem_req_hdr[177]", "mem_req_hdr[178]", "mem_req_hdr[179]", "mem_req_hdr[180]", "mem_req_hdr[181]", "mem_req_hdr[182]", "mem_req_hdr[183]", "mem_req_hdr[184]", "mem_req_hdr[185]", "mem_req_hdr[186]",
    "mem_req_hdr[187]", "mem_req_hdr[188]", "mem_req_hdr[189]", "mem_req_hdr[190]", "mem_req_hdr[191]", "mem_req_hdr[192]", "mem_req_hdr[193]", "mem_req_hdr[194]", "mem_req_hdr[195]", "mem_req_hdr[196]",
    "mem_req_hdr[197]", "mem_req_hdr[198]", "mem_req_hdr[199]", "mem_req_hdr[200]", "mem_req_hdr[201]", "mem_req_hdr[202]", "mem_req_hdr[203]", "mem_req_hdr[204]", "mem_req_hdr[205]", "mem_req_hdr[206]",
    "mem_req_hdr[207]", "mem_req_hdr[208]", "mem_req_hdr[209]", "mem_req_hdr[210]", "mem_req_hdr[211]", "mem_req_hdr[212]", "mem_req_hdr[213]", "mem_req_hdr[214]", "mem_req_hdr[215]", "mem_req_hdr[216]",
    "mem_req_hdr[217]", "mem_req_hdr[218]", "mem_req_hdr[219]", "mem_req_hdr[220]", "mem_req_hdr[221]", "mem_req_hdr[222]", "mem_req_hdr[223]", "mem_req_hdr[224]", "mem_req_hdr[225]", "mem_req_hdr[226]",
    "mem_req_hdr[227]", "mem_req_hdr[228]", "mem_req_hdr[229]", "mem_req_hdr[230]", "mem_req_hdr[231]", "mem_req_hdr[232]", "mem_req_hdr[233]", "mem_req_hdr[234]", "mem_req_hdr[235]", "mem_req_hdr[236]",
    "mem_req_hdr[237]", "mem_req_hdr[238]", "mem_req_hdr[239]", "mem_req_hdr[240]", "mem_req_hdr[241]", "mem_req_hdr[242]", "mem_req_hdr[243]", "mem_req_hdr[244]", "mem_req_hdr[245]", "mem_req_hdr[246]",
    "mem_req_hdr[247]", "mem_req_hdr[248]", "mem_req_hdr[249]", "mem_req_hdr[250]", "mem_req_hdr[251]", "mem_req_hdr[252]", "mem_req_hdr[253]", "mem_req_hdr[254]", "mem_req_hdr[255]", "mem_req_hdr[256]",
    "mem_req_hdr[257]", "mem_req_hdr[258]", "mem_req_hdr[259]", "mem_req_hdr[260]", "mem_req_hdr[261]", "mem_req_hdr[262]", "mem_req_hdr[263]", "mem_req_hdr[264]", "mem_req_hdr[265]", "mem_req_hdr[266]",
    "mem_req_hdr[267]", "mem_req_hdr[268]", "mem_req_hdr[269]", "mem_req_hdr[270]", "mem_req_hdr[271]", "mem_req_hdr[272]", "mem_req_hdr[273]", "mem_req_hdr[274]", "mem_req_hdr[275]", "mem_req_hdr[276]",
    "mem_req_hdr[277]", "mem_req_hdr[278]", "mem_req_hdr[279]", "mem_req_hdr[280]", "mem_req_hdr[281]", "mem_req_hdr[282]", "mem_req_hdr[283]", "mem_req_hdr[284]", "mem_req_hdr[285]", "mem_req_hdr[286]",
    "mem_req_hdr[287]", "mem_req_hdr[288]", "mem_req_hdr[289]", "mem_req_hdr[290]", "mem_req_hdr[291]", "mem_req_hdr[292]", "mem_req_hdr[293]", "mem_req_hdr[294]", "mem_req_hdr[295]", "mem_req_hdr[296]",
    "mem_req_hdr[297]", "mem_req_hdr[298]", "mem_req_hdr[299]", "mem_req_hdr[300]", "mem_req_hdr[301]", "mem_req_hdr[302]", "mem_req_hdr[303]", "mem_req_hdr[304]", "mem_req_hdr[305]", "mem_req_hdr[306]",
    "mem_req_hdr[307]", "mem_req_hdr[308]", "mem_req_hdr[309]", "mem_req_hdr[310]", "mem_req_hdr[311]", "mem_req_hdr[312]", "mem_req_hdr[313]", "mem_req_hdr[314]", "mem_req_hdr[315]", "mem_req_hdr[316]",
    "mem_req_hdr[317]", "mem_req_hdr[318]", "mem_req_hdr[319]", "mem_req_hdr[320]", "mem_req_hdr[321]", "mem_req_hdr[322]", "mem_req_hdr[323]", "mem_req_hdr[324]", "mem_req_hdr[325]", "mem_req_hdr[326]",
    "mem_req_hdr[327]", "mem_req_hdr[328]", "mem_req_hdr[329]", "mem_req_hdr[330]", "mem_req_hdr[331]", "mem_req_hdr[332]", "mem_req_hdr[333]", "mem_req_hdr[334]", "mem_req_hdr[335]", "mem_req_hdr[336]",
    "mem_req_hdr[337]", "mem_req_hdr[338]", "mem_req_hdr[339]", "mem_req_hdr[340]", "mem_req_hdr[341]", "mem_req_hdr[342]", "mem_req_hdr[343]", "mem_req_hdr[344]", "mem_req_hdr[345]", "mem_req_hdr[346]",
    "mem_req_hdr[347]", "mem_req_hdr[348]", "mem_req_hdr[349]", "mem_req_hdr[350]", "mem_req_hdr[351]", "mem_req_hdr[352]", "mem_req_hdr[353]", "mem_req_hdr[354]", "mem_req_hdr[355]", "mem_req_hdr[356]",
    "mem_req_hdr[357]", "mem_req_hdr[358]", "mem_req_hdr[359]", "mem_req_hdr[360]", "mem_req_hdr[361]", "mem_req_hdr[362]", "mem_req_hdr[363]", "mem_req_hdr[364]", "mem_req_hdr[365]", "mem_req_hdr[366]",
    "mem_req_hdr[367]", "mem_req_hdr[368]", "mem_req_hdr[369]", "mem_req_hdr[370]", "mem_req_hdr[371]", "mem_req_hdr[372]", "mem_req_hdr[373]", "mem_req_hdr[374]", "mem_req_hdr[375]", "mem_req_hdr[376]",
    "mem_req_hdr[377]", "mem_req_hdr[378]", "mem_req_hdr[379]", "mem_req_hdr[380]", "mem_req_hdr[381]", "mem_req_hdr[382]", "mem_req_hdr[383]", "mem_req_hdr[384]", "mem_req_hdr[385]", "mem_req_hdr[386]",
    "mem_req_hdr[387]", "mem_req_hdr[388]", "mem_req_hdr[389]", "mem_req_hdr[390]", "mem_req_hdr[391]", "mem_req_hdr[392]", "mem_req_hdr[393]", "mem_req_hdr[394]", "mem_req_hdr[395]", "mem_req_hdr[396]",
    "mem_req_hdr[397]", "mem_req_hdr[398]", "mem_req_hdr[399]", "mem_req_hdr[400]", "mem_req_hdr[401]", "mem_req_hdr[402]", "mem_req_hdr[403]", "mem_req_hdr[404]", "mem_req_hdr[405]", "mem_req_hdr[406]",
    "mem_req_hdr[407]", "mem_req_hdr[408]", "mem_req_hdr[409]", "mem_req_hdr[410]", "mem_req_hdr[411]", "mem_req_hdr[412]", "mem_req_hdr[413]", "mem_req_hdr[414]", "mem_req_hdr[415]", "mem_req_hdr[416]",
    "mem_req_hdr[417]", "mem_req_hdr[418]", "mem_req_hdr[419]", "mem_req_hdr[420]", "mem_req_hdr[421]", "mem_req_hdr[422]", "mem_req_hdr[423]", "mem_req_hdr[424]", "mem_req_hdr[425]", "mem_req_hdr[426]",
    "mem_req_hdr[427]", "mem_req_hdr[428]", "mem_req_hdr[429]", "mem_req_hdr[430]", "mem_req_hdr[431]", "mem_req_hdr[432]", "mem_req_hdr[433]", "mem_req_hdr[434]", "mem_req_hdr[435]", "mem_req_hdr[436]",
    "mem_req_hdr[437]", "mem_req_hdr[438]", "mem_req_hdr[439]", "mem_req_hdr[440]", "mem_req_hdr[441]", "mem_req_hdr[442]", "mem_req_hdr[443]", "mem_req_hdr[444]", "mem_req_hdr[445]", "mem_req_hdr[446]",
    "mem_req_hdr[447]", "mem_req_hdr[448]", "mem_req_hdr[449]", "mem_req_hdr[450]", "mem_req_hdr[451]", "mem_req_hdr[452]", "mem_req_hdr[453]", "mem_req_hdr[454]", "mem_req_hdr[455]", "mem_req_hdr[456]",
    "mem_req_hdr[457]", "mem_req_hdr[458]", "mem_req_hdr[459]", "mem_req_hdr[460]", "mem_req_hdr[461]", "mem_req_hdr[462]", "mem_req_hdr[463]", "mem_req_hdr[464]", "mem_req_hdr[465]", "mem_req_hdr[466]",
    "mem_req_hdr[467]", "mem_req_hdr[468]", "mem_req_hdr[469]", "mem_req_hdr[470]", "mem_req_hdr[471]", "mem_req_hdr[472]", "mem_req_hdr[473]", "mem_req_hdr[474]", "mem_req_hdr[475]", "mem_req_hdr[476]",
    "mem_req_hdr[477]", "mem_req_hdr[478]", "mem_req_hdr[479]", "mem_req_hdr[480]", "mem_req_hdr[481]", "mem_req_hdr[482]", "mem_req_hdr[483]", "mem_req_hdr[484]", "mem_req_hdr[485]", "mem_req_hdr[486]",
    "mem_req_hdr[487]", "mem_req_hdr[488]", "mem_req_hdr[489]", "mem_req_hdr[490]", "mem_req_hdr[491]", "mem_req_hdr[492]", "mem_req_hdr[493]", "mem_req_hdr[494]", "mem_req_hdr[495]", "mem_req_hdr[496]",
    "mem_req_hdr[497]", "mem_req_hdr[498]", "mem_req_hdr[499]", "mem_req_hdr[500]", "mem_req_hdr[501]", "mem_req_hdr[502]", "mem_req_hdr[503]", "mem_req_hdr[504]", "mem_req_hdr[505]", "mem_req_hdr[506]",
    "mem_req_hdr[507]", "mem_req_hdr[508]", "mem_req_hdr[509]", "mem_req_hdr[510]", "mem_req_hdr[511]", "mem_req_hdr_valid[1]", "mem_req_hdr_valid[2]", "mem_req_hdr_valid[3]"
]
reason = "one record and one request a beat, in lane 0, so lanes 1 to 3 are zero, as are record bits 127:80 and request bits 127:52"

# crossings
[[crossing]]
scheme = "reset"
from = ["rst_n", "ring_rst_n"]
modes = ["func"]
reason = "asynchronous reset pins, each into the two-flop reset synchronizer of its own domain"

[[crossing]]
scheme = "synchroniser"
from = ["*"]
to = ["*stage1*"]
reason = "ring request, acknowledge and each domain's reset state, into the first stage of a two-stage aoe_sync"

[[crossing]]
scheme = "qualified"
from = ["u_ring*"]
reason = "held address, write bit, data and read data, taken only after the synchronized request or acknowledge"

[power]
workload = "test=workload"

# six points on the M9 straps under each of the chip's bump pads, as the floorplan places them
sources.VDD = [
    ["M9", 26.54, 14], ["M9", 26.54, 20], ["M9", 26.54, 26], ["M9", 34.54, 14], ["M9", 34.54, 20], ["M9", 34.54, 26],
    ["M9", 74.54, 14], ["M9", 74.54, 20], ["M9", 74.54, 26], ["M9", 82.54, 14], ["M9", 82.54, 20], ["M9", 82.54, 26],
    ["M9", 122.54, 14], ["M9", 122.54, 20], ["M9", 122.54, 26], ["M9", 130.54, 14], ["M9", 130.54, 20], ["M9", 130.54, 26],
    ["M9", 170.54, 14], ["M9", 170.54, 20], ["M9", 170.54, 26], ["M9", 178.54, 14], ["M9", 178.54, 20], ["M9", 178.54, 26],
    ["M9", 218.54, 14], ["M9", 218.54, 20], ["M9", 218.54, 26], ["M9", 226.54, 14], ["M9", 226.54, 20], ["M9", 226.54, 26],
    ["M9", 266.54, 14], ["M9", 266.54, 20], ["M9", 266.54, 26], ["M9", 274.54, 14], ["M9", 274.54, 20], ["M9", 274.54, 26],
    ["M9", 26.54, 64], ["M9", 26.54, 70], ["M9", 26.54, 76], ["M9", 34.54, 64], ["M9", 34.54, 70], ["M9", 34.54, 76],
    ["M9", 74.54, 64], ["M9", 74.54, 70], ["M9", 74.54, 76], ["M9", 82.54, 64], ["M9", 82.54, 70], ["M9", 82.54, 76],
    ["M9", 122.54, 64], ["M9", 122.54, 70], ["M9", 122.54, 76], ["M9", 130.54, 64], ["M9", 130.54, 70], ["M9", 130.54, 76],
    ["M9", 170.54, 64], ["M9", 170.54, 70], ["M9", 170.54, 76], ["M9", 178.54, 64], ["M9", 178.54, 70], ["M9", 178.54, 76],
    ["M9", 218.54, 64], ["M9", 218.54, 70], ["M9", 218.54, 76], ["M9", 226.54, 64], ["M9", 226.54, 70], ["M9", 226.54, 76],
    ["M9", 266.54, 64], ["M9", 266.54, 70], ["M9", 266.54, 76], ["M9", 274.54, 64], ["M9", 274.54, 70], ["M9", 274.54, 76],
    ["M9", 26.54, 114], ["M9", 26.54, 120], ["M9", 26.54, 126], ["M9", 34.54, 114], ["M9", 34.54, 120], ["M9", 34.54, 126],
    ["M9", 74.54, 114], ["M9", 74.54, 120], ["M9", 74.54, 126], ["M9", 82.54, 114], ["M9", 82.54, 120], ["M9", 82.54, 126],
    ["M9", 122.54, 114], ["M9", 122.54, 120], ["M9", 122.54, 126], ["M9", 130.54, 114], ["M9", 130.54, 120], ["M9", 130.54, 126],
    ["M9", 170.54, 114], ["M9", 170.54, 120], ["M9", 170.54, 126], ["M9", 178.54, 114], ["M9", 178.54, 120], ["M9", 178.54, 126],
    ["M9", 218.54, 114], ["M9", 218.54, 120], ["M9", 218.54, 126], ["M9", 226.54, 114], ["M9", 226.54, 120], ["M9", 226.54, 126],
    ["M9", 266.54, 114], ["M9", 266.54, 120], ["M9", 266.54, 126], ["M9", 274.54, 114], ["M9", 274.54, 120], ["M9", 274.54, 126]
]
sources.VSS = [
    ["M9", 46.54, 39], ["M9", 46.54, 45], ["M9", 46.54, 51], ["M9", 54.54, 39], ["M9", 54.54, 45], ["M9", 54.54, 51],
    ["M9", 94.54, 39], ["M9", 94.54, 45], ["M9", 94.54, 51], ["M9", 102.54, 39], ["M9", 102.54, 45], ["M9", 102.54, 51],
    ["M9", 142.54, 39], ["M9", 142.54, 45], ["M9", 142.54, 51], ["M9", 150.54, 39], ["M9", 150.54, 45], ["M9", 150.54, 51],
    ["M9", 190.54, 39], ["M9", 190.54, 45], ["M9", 190.54, 51], ["M9", 198.54, 39], ["M9", 198.54, 45], ["M9", 198.54, 51],
    ["M9", 238.54, 39], ["M9", 238.54, 45], ["M9", 238.54, 51], ["M9", 246.54, 39], ["M9", 246.54, 45], ["M9", 246.54, 51],
    ["M9", 286.54, 39], ["M9", 286.54, 45], ["M9", 286.54, 51], ["M9", 294.54, 39], ["M9", 294.54, 45], ["M9", 294.54, 51],
    ["M9", 46.54, 89], ["M9", 46.54, 95], ["M9", 46.54, 101], ["M9", 54.54, 89], ["M9", 54.54, 95], ["M9", 54.54, 101],
    ["M9", 94.54, 89], ["M9", 94.54, 95], ["M9", 94.54, 101], ["M9", 102.54, 89], ["M9", 102.54, 95], ["M9", 102.54, 101],
    ["M9", 142.54, 89], ["M9", 142.54, 95], ["M9", 142.54, 101], ["M9", 150.54, 89], ["M9", 150.54, 95], ["M9", 150.54, 101],
    ["M9", 190.54, 89], ["M9", 190.54, 95], ["M9", 190.54, 101], ["M9", 198.54, 89], ["M9", 198.54, 95], ["M9", 198.54, 101],
    ["M9", 238.54, 89], ["M9", 238.54, 95], ["M9", 238.54, 101], ["M9", 246.54, 89], ["M9", 246.54, 95], ["M9", 246.54, 101],
    ["M9", 286.54, 89], ["M9", 286.54, 95], ["M9", 286.54, 101], ["M9", 294.54, 89], ["M9", 294.54, 95], ["M9", 294.54, 101],
    ["M9", 46.54, 139], ["M9", 46.54, 145], ["M9", 46.54, 151], ["M9", 54.54, 139], ["M9", 54.54, 145], ["M9", 54.54, 151],
    ["M9", 94.54, 139], ["M9", 94.54, 145], ["M9", 94.54, 151], ["M9", 102.54, 139], ["M9", 102.54, 145], ["M9", 102.54, 151],
    ["M9", 142.54, 139], ["M9", 142.54, 145], ["M9", 142.54, 151], ["M9", 150.54, 139], ["M9", 150.54, 145], ["M9", 150.54, 151],
    ["M9", 190.54, 139], ["M9", 190.54, 145], ["M9", 190.54, 151], ["M9", 198.54, 139], ["M9", 198.54, 145], ["M9", 198.54, 151],
    ["M9", 238.54, 139], ["M9", 238.54, 145], ["M9", 238.54, 151], ["M9", 246.54, 139], ["M9", 246.54, 145], ["M9", 246.54, 151],
    ["M9", 286.54, 139], ["M9", 286.54, 145], ["M9", 286.54, 151], ["M9", 294.54, 139], ["M9", 294.54, 145], ["M9", 294.54, 151]
]
