level,figure,unit,before,after
tile,database,,7_eco,8_vt
tile,cells,,27068,27068
tile,slvt,,380,104
tile,lvt,,26666,4219
tile,rvt,,22,22745
tile,slvt_share,%,1.40,0.38
tile,lvt_share,%,98.51,15.59
tile,rvt_share,%,0.08,84.03
tile,leakage_tt,uW,33.0318,12.5270
tile,setup_wns_ss_func,ps,2.692,2.856
tile,setup_tns_ss_func,ps,0.000,0.000
tile,hold_wns_ss_func,ps,15.897,18.378
tile,hold_wns_ff_func,ps,4.744,4.744
tile,setup_wns_ss_shift,ps,4799.440,4763.060
tile,setup_tns_ss_shift,ps,0.000,0.000
tile,hold_wns_ss_shift,ps,15.897,18.378
tile,hold_wns_ff_shift,ps,6.251,6.251
top,database,,6_eco,7_vt
top,cells,,26629,26629
top,slvt,,189,110
top,lvt,,26403,16490
top,rvt,,37,10029
top,slvt_share,%,0.71,0.41
top,lvt_share,%,99.15,61.92
top,rvt_share,%,0.14,37.66
top,leakage_tt,uW,38.4757,28.2051
top,setup_wns_ss_func,ps,9.841,9.804
top,setup_tns_ss_func,ps,0.000,0.000
top,hold_wns_ss_func,ps,1.536,1.298
top,hold_wns_ff_func,ps,4.248,4.057
top,setup_wns_ss_shift,ps,4536.458,4536.458
top,setup_tns_ss_shift,ps,0.000,0.000
top,hold_wns_ss_shift,ps,13.288,15.033
top,hold_wns_ff_shift,ps,4.248,4.057
block,database,,7_eco + 6_eco,8_vt + 7_vt
block,cells,,459717,459717
block,slvt,,6269,1774
block,lvt,,453059,83994
block,rvt,,389,373949
block,slvt_share,%,1.36,0.39
block,lvt_share,%,98.55,18.27
block,rvt_share,%,0.08,81.34
block,leakage_tt,uW,1082.5849,744.2374
block,setup_wns_ss_func,ps,2.692,2.856
block,setup_tns_ss_func,ps,0.000,0.000
block,hold_wns_ss_func,ps,1.536,1.298
block,hold_wns_ff_func,ps,4.248,4.057
block,setup_wns_ss_shift,ps,4536.458,4536.458
block,setup_tns_ss_shift,ps,0.000,0.000
block,hold_wns_ss_shift,ps,13.288,15.033
block,hold_wns_ff_shift,ps,4.248,4.057
block,tiles,,16,16
block,srams,,4,4
block,leakage_tiles_tt,uW,528.5092,200.4323
block,leakage_top_tt,uW,38.4757,28.2051
block,leakage_srams_tt,uW,515.6000,515.6000
