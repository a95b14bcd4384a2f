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
top,cells,,27363,27363
top,slvt,,143,184
top,lvt,,27183,17354
top,rvt,,37,9825
top,slvt_share,%,0.52,0.67
top,lvt_share,%,99.34,63.42
top,rvt_share,%,0.14,35.91
top,leakage_tt,uW,37.6899,28.5714
top,setup_wns_ss_func,ps,-69.361,-22.438
top,setup_tns_ss_func,ps,-2099.063,-188.139
top,hold_wns_ss_func,ps,16.766,16.586
top,hold_wns_ff_func,ps,-26.207,-18.987
top,setup_wns_ss_shift,ps,4536.473,4536.473
top,setup_tns_ss_shift,ps,0.000,0.000
top,hold_wns_ss_shift,ps,-77.333,-67.832
top,hold_wns_ff_shift,ps,-74.569,-69.954
block,database,,7_eco + 6_eco,8_vt + 7_vt
block,cells,,460723,460723
block,slvt,,6127,1784
block,lvt,,454207,85578
block,rvt,,389,373361
block,slvt_share,%,1.33,0.39
block,lvt_share,%,98.59,18.57
block,rvt_share,%,0.08,81.04
block,leakage_tt,uW,1079.0668,742.9588
block,setup_wns_ss_func,ps,-69.361,-22.438
block,setup_tns_ss_func,ps,-2151.031,-188.139
block,hold_wns_ss_func,ps,11.713,11.511
block,hold_wns_ff_func,ps,-26.207,-18.987
block,setup_wns_ss_shift,ps,4536.473,4536.473
block,setup_tns_ss_shift,ps,0.000,0.000
block,hold_wns_ss_shift,ps,-77.333,-67.832
block,hold_wns_ff_shift,ps,-74.569,-69.954
block,tiles,,16,16
block,srams,,4,4
block,leakage_tiles_tt,uW,525.7769,198.7874
block,leakage_top_tt,uW,37.6899,28.5714
block,leakage_srams_tt,uW,515.6000,515.6000
