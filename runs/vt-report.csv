level,figure,unit,before,after
tile,database,,7_eco,8_vt
tile,cells,,27207,27207
tile,slvt,,375,100
tile,lvt,,26810,4153
tile,rvt,,22,22954
tile,slvt_share,%,1.38,0.37
tile,lvt_share,%,98.54,15.26
tile,rvt_share,%,0.08,84.37
tile,leakage_tt,uW,33.1862,12.4511
tile,setup_wns_ss_func,ps,-8.493,5.301
tile,setup_tns_ss_func,ps,-18.419,0.000
tile,hold_wns_ss_func,ps,14.926,14.926
tile,hold_wns_ff_func,ps,6.489,6.489
tile,setup_wns_ss_shift,ps,4779.639,4735.447
tile,setup_tns_ss_shift,ps,0.000,0.000
tile,hold_wns_ss_shift,ps,14.926,14.926
tile,hold_wns_ff_shift,ps,6.489,6.489
top,database,,6_eco,7_vt
top,cells,,26385,26385
top,slvt,,187,89
top,lvt,,26159,16265
top,rvt,,39,10031
top,slvt_share,%,0.71,0.34
top,lvt_share,%,99.14,61.64
top,rvt_share,%,0.15,38.02
top,leakage_tt,uW,38.4300,28.0887
top,setup_wns_ss_func,ps,25.167,25.035
top,setup_tns_ss_func,ps,0.000,0.000
top,hold_wns_ss_func,ps,9.197,9.197
top,hold_wns_ff_func,ps,0.458,2.387
top,setup_wns_ss_shift,ps,4562.376,4562.376
top,setup_tns_ss_shift,ps,0.000,0.000
top,hold_wns_ss_shift,ps,15.676,24.518
top,hold_wns_ff_shift,ps,0.458,2.387
block,database,,7_eco + 6_eco,8_vt + 7_vt
block,cells,,461697,461697
block,slvt,,6187,1689
block,lvt,,455119,82713
block,rvt,,391,377295
block,slvt_share,%,1.34,0.37
block,lvt_share,%,98.58,17.91
block,rvt_share,%,0.08,81.72
block,leakage_tt,uW,1085.0099,742.9065
block,setup_wns_ss_func,ps,-8.493,5.301
block,setup_tns_ss_func,ps,-294.704,0.000
block,hold_wns_ss_func,ps,9.197,9.197
block,hold_wns_ff_func,ps,0.458,2.387
block,setup_wns_ss_shift,ps,4562.376,4562.376
block,setup_tns_ss_shift,ps,0.000,0.000
block,hold_wns_ss_shift,ps,14.926,14.926
block,hold_wns_ff_shift,ps,0.458,2.387
block,tiles,,16,16
block,srams,,4,4
block,leakage_tiles_tt,uW,530.9799,199.2178
block,leakage_top_tt,uW,38.4300,28.0887
block,leakage_srams_tt,uW,515.6000,515.6000
