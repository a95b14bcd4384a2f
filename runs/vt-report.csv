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
top,cells,,26693,26693
top,slvt,,222,105
top,lvt,,26433,16570
top,rvt,,38,10018
top,slvt_share,%,0.83,0.39
top,lvt_share,%,99.03,62.08
top,rvt_share,%,0.14,37.53
top,leakage_tt,uW,38.8270,28.6647
top,setup_wns_ss_func,ps,11.870,11.911
top,setup_tns_ss_func,ps,0.000,0.000
top,hold_wns_ss_func,ps,4.851,4.646
top,hold_wns_ff_func,ps,9.278,9.109
top,setup_wns_ss_shift,ps,4536.352,4536.352
top,setup_tns_ss_shift,ps,0.000,0.000
top,hold_wns_ss_shift,ps,28.684,28.415
top,hold_wns_ff_shift,ps,9.278,9.109
block,database,,7_eco + 6_eco,8_vt + 7_vt
block,cells,,462005,462005
block,slvt,,6222,1705
block,lvt,,455393,83018
block,rvt,,390,377282
block,slvt_share,%,1.35,0.37
block,lvt_share,%,98.57,17.97
block,rvt_share,%,0.08,81.66
block,leakage_tt,uW,1085.4069,743.4825
block,setup_wns_ss_func,ps,-8.493,5.301
block,setup_tns_ss_func,ps,-294.704,0.000
block,hold_wns_ss_func,ps,4.851,4.646
block,hold_wns_ff_func,ps,6.489,6.489
block,setup_wns_ss_shift,ps,4536.352,4536.352
block,setup_tns_ss_shift,ps,0.000,0.000
block,hold_wns_ss_shift,ps,14.926,14.926
block,hold_wns_ff_shift,ps,6.489,6.489
block,tiles,,16,16
block,srams,,4,4
block,leakage_tiles_tt,uW,530.9799,199.2178
block,leakage_top_tt,uW,38.8270,28.6647
block,leakage_srams_tt,uW,515.6000,515.6000
