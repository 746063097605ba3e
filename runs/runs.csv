run,level,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,note
chan-cts-1,rpk_chan,cts,,,,,,,stock tree builder; mclk insertion 218 to 296 ps at SS against 220; not kept
chan-cts-2,rpk_chan,cts,198.3,0,4.4,,,3593,own four-stage tree with a gate copy per 24 registers; mclk 183 to 218 ps and 35 ps skew at SS; 1009 hold buffers
chan-shift-1,rpk_chan,cts,208.6,0,4.7,,,3592,shift hold -40.3 ps at FF from lclk 117 ps shallower than mclk; six delay cells on lclk and a shift hold session
chan-route-1,rpk_chan,final,211.2,0,2.9,0,0,3604,extracted func_f; global route 197.1/5.0 with no overflow; func_r 412.6/2.9 and shift 838.9/2.9; mclk 167 to 203 ps and 36 ps skew at SS
chan-route-2,rpk_chan,signoff,145.0,0,6.1,0,0,3680,leaves limited to 30 um and hold margin 8 ps; clock slew 60.1 to 21.8 ps at TT; mclk 166 to 194 ps and 27 ps skew at SS; sign-off fails only mutants and record
