level,figure,unit,before,after
tile,database,,7_eco,8_vt
tile,cells,,27085,27085
tile,slvt,,374,100
tile,lvt,,26689,4264
tile,rvt,,22,22721
tile,slvt_share,%,1.38,0.37
tile,lvt_share,%,98.54,15.74
tile,rvt_share,%,0.08,83.89
tile,leakage_tt,uW,32.8611,12.4242
tile,setup_wns_ss_func,ps,-3.248,1.404
tile,setup_tns_ss_func,ps,-3.248,0.000
tile,hold_wns_ss_func,ps,11.713,11.511
tile,hold_wns_ff_func,ps,4.723,4.715
tile,setup_wns_ss_shift,ps,4805.524,4769.161
tile,setup_tns_ss_shift,ps,0.000,0.000
tile,hold_wns_ss_shift,ps,11.713,11.511
tile,hold_wns_ff_shift,ps,5.805,5.797
top,database,,6_eco,7_vt
top,cells,,26580,26580
top,slvt,,203,124
top,lvt,,26340,16432
top,rvt,,37,10024
top,slvt_share,%,0.76,0.47
top,lvt_share,%,99.10,61.82
top,rvt_share,%,0.14,37.71
top,leakage_tt,uW,38.3885,28.4426
top,setup_wns_ss_func,ps,27.748,27.756
top,setup_tns_ss_func,ps,0.000,0.000
top,hold_wns_ss_func,ps,0.265,0.251
top,hold_wns_ff_func,ps,2.507,2.272
top,setup_wns_ss_shift,ps,4545.701,4568.574
top,setup_tns_ss_shift,ps,0.000,0.000
top,hold_wns_ss_shift,ps,11.584,11.569
top,hold_wns_ff_shift,ps,2.507,2.272
block,database,,7_eco + 6_eco,8_vt + 7_vt
block,cells,,459940,459940
block,slvt,,6187,1724
block,lvt,,453364,84656
block,rvt,,389,373560
block,slvt_share,%,1.35,0.37
block,lvt_share,%,98.57,18.41
block,rvt_share,%,0.08,81.22
block,leakage_tt,uW,1079.7654,742.8300
block,setup_wns_ss_func,ps,-3.248,1.404
block,setup_tns_ss_func,ps,-51.968,0.000
block,hold_wns_ss_func,ps,0.265,0.251
block,hold_wns_ff_func,ps,2.507,2.272
block,setup_wns_ss_shift,ps,4545.701,4568.574
block,setup_tns_ss_shift,ps,0.000,0.000
block,hold_wns_ss_shift,ps,11.584,11.511
block,hold_wns_ff_shift,ps,2.507,2.272
block,tiles,,16,16
block,srams,,4,4
block,leakage_tiles_tt,uW,525.7769,198.7874
block,leakage_top_tt,uW,38.3885,28.4426
block,leakage_srams_tt,uW,515.6000,515.6000
