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
top,cells,,27425,27425
top,slvt,,144,173
top,lvt,,27244,17617
top,rvt,,37,9635
top,slvt_share,%,0.53,0.63
top,lvt_share,%,99.34,64.24
top,rvt_share,%,0.13,35.13
top,leakage_tt,uW,37.6758,29.0695
top,setup_wns_ss_func,ps,-71.537,0.812
top,setup_tns_ss_func,ps,-1152.165,0.000
top,hold_wns_ss_func,ps,12.176,12.176
top,hold_wns_ff_func,ps,-17.488,-12.782
top,setup_wns_ss_shift,ps,4518.251,4518.251
top,setup_tns_ss_shift,ps,0.000,0.000
top,hold_wns_ss_shift,ps,-68.401,-59.030
top,hold_wns_ff_shift,ps,-68.493,-63.957
block,database,,7_eco + 6_eco,8_vt + 7_vt
block,cells,,460785,460785
block,slvt,,6128,1773
block,lvt,,454268,85841
block,rvt,,389,373171
block,slvt_share,%,1.33,0.38
block,lvt_share,%,98.59,18.63
block,rvt_share,%,0.08,80.99
block,leakage_tt,uW,1079.0527,743.4569
block,setup_wns_ss_func,ps,-71.537,0.812
block,setup_tns_ss_func,ps,-1204.133,0.000
block,hold_wns_ss_func,ps,11.713,11.511
block,hold_wns_ff_func,ps,-17.488,-12.782
block,setup_wns_ss_shift,ps,4518.251,4518.251
block,setup_tns_ss_shift,ps,0.000,0.000
block,hold_wns_ss_shift,ps,-68.401,-59.030
block,hold_wns_ff_shift,ps,-68.493,-63.957
block,tiles,,16,16
block,srams,,4,4
block,leakage_tiles_tt,uW,525.7769,198.7874
block,leakage_top_tt,uW,37.6758,29.0695
block,leakage_srams_tt,uW,515.6000,515.6000
