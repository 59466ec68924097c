--- a/tests/gen_cases.py
+++ b/tests/gen_cases.py
@@ -862,10 +862,79 @@
     plain_segment(case, 2, samples, start, cfg, acq, dig, 5, False)
     case.counters["rec_written"] = case.counters["frames"]
     case.counters["breaks"] = 2
-    case.param("watchdog_us", 100)
+    case.put_counters("mid_")
+
+    lone = streams_apart(case)
+    # four pclk cycles for each lone stream, and a quarter more
+    case.param("watchdog_us", 100 + 2 * lone * 40 * 5 // 4 // 1000)
     case.write()
 
 
+# segments 3 to 7 of the stream break run: frames of two streams with 2^15 frames opened and not read between them,
+# each stream ending in a break
+def streams_apart(case):
+    rng = case.rng
+    lone = 1 << 15
+    case.param("lone_streams", lone)
+    frames = 0
+
+    # segment 3: 3.5 N/2 samples and a break; frames 0 and 1 are complete, frame 2 is discarded
+    cfg_t = config(0, 0, [12, -40, 77, -3])
+    case.put_config("cfg_t", cfg_t)
+    start = rng.getrandbits(48)
+    count = N + 3 * HOP // 2
+    samples = busy_signal(rng, count)
+    result = case.evaluate("stream_break s3", samples, start, frame_list(cfg_t, 4, True), [], [], count)
+    case.put_samples(3, samples, start, count)
+    case.put_records("s3", records_of(result))
+    require(len(result["frames"]) == 2, "segment 3 does not have two complete frames")
+    frames += 2
+
+    # segment 4, after the lone streams: N samples and a break; frame 0 is complete
+    start = rng.getrandbits(48)
+    count = N
+    samples = busy_signal(rng, count)
+    result = case.evaluate("stream_break s4", samples, start, frame_list(cfg_t, 2, False), [], [], count)
+    case.put_samples(4, samples, start, count)
+    case.put_records("s4", records_of(result))
+    require(len(result["frames"]) == 1, "segment 4 does not have one complete frame")
+    frames += 1
+
+    # segment 5: a later stream, switched off
+    start = rng.getrandbits(48)
+    samples = busy_signal(rng, 10 * HOP)
+    before = dict(case.counters)
+    plain_segment(case, 5, samples, start, cfg_t, [], [], 5, False)
+    case.counters = before
+    frames += 5
+
+    # segment 6: every point over in level mode, 2 N samples and a break; frames 0 to 2 are complete
+    cfg_l = config(0, 0x1F, [12, -40, 77, -3])
+    case.put_config("cfg_l", cfg_l)
+    start = rng.getrandbits(48)
+    count = 2 * N
+    samples = busy_signal(rng, count)
+    result = case.evaluate("stream_break s6", samples, start, frame_list(cfg_l, 4, True), [], [], count)
+    case.put_samples(6, samples, start, count)
+    case.put_records("s6", records_of(result))
+    require([f["flags"] for f in result["frames"]] == [0x1F] * 3, "segment 6 flags not 31 in three frames")
+    frames += 3
+
+    # segment 7, after the lone streams: N/2 + 2 samples and a break; frame 0 is read and discarded
+    start = rng.getrandbits(48)
+    count = HOP + 2
+    samples = busy_signal(rng, count)
+    result = case.evaluate("stream_break s7", samples, start, frame_list(cfg_l, 2, False), [], [], count)
+    case.put_samples(7, samples, start, count)
+    require(len(result["frames"]) == 0, "segment 7 has a complete frame")
+
+    # every stream but segment 5 ends in a break, and so does each lone stream
+    case.counters["frames"] += frames
+    case.counters["rec_written"] += frames
+    case.counters["breaks"] += 4 + 2 * lone
+    return lone
+
+
 # edge mode of the RF trigger, release 1.1
 
 EDGE_MARKERS = [20, -50, 90, -110]
diff -ruN a/tests/cases/stream_break/params.hex b/tests/cases/stream_break/params.hex
--- a/tests/cases/stream_break/params.hex
+++ b/tests/cases/stream_break/params.hex
@@ -31,9 +31,73 @@
 s2_off 328
 s2_rbase 9
 s2_frames 5
-watchdog_us 64
-samples_total 9a7
-records_total e
+mid_acq_off 0
+mid_dig_off 0
+mid_acq_ahead 0
+mid_acq_missed 0
+mid_acq_late 0
+mid_dig_ahead 0
+mid_dig_missed 0
+mid_dig_late 0
+mid_rec_lost 0
+mid_frames e
+mid_breaks 2
+mid_rec_overwrite 0
+mid_rec_written e
+lone_streams 8000
+cfg_t_window 0
+cfg_t_trig 0
+cfg_t_marker0 c
+cfg_t_marker1 1d8
+cfg_t_marker2 4d
+cfg_t_marker3 1fd
+cfg_t_thresh0 0
+cfg_t_thresh1 0
+cfg_t_thresh2 0
+cfg_t_thresh3 0
+cfg_t_thresh4 0
+s3_start 6ea3e07eb762
+s3_base 9a7
+s3_count 1c0
+s3_off 0
+s3_rbase e
+s3_frames 2
+s4_start 3c3c0d04901a
+s4_base b67
+s4_count 100
+s4_off 0
+s4_rbase 10
+s4_frames 1
+s5_start f05878a35819
+s5_base c67
+s5_count 38c
+s5_off 328
+s5_rbase 11
+s5_frames 5
+cfg_l_window 0
+cfg_l_trig 1f
+cfg_l_marker0 c
+cfg_l_marker1 1d8
+cfg_l_marker2 4d
+cfg_l_marker3 1fd
+cfg_l_thresh0 0
+cfg_l_thresh1 0
+cfg_l_thresh2 0
+cfg_l_thresh3 0
+cfg_l_thresh4 0
+s6_start 20bded635875
+s6_base ff3
+s6_count 200
+s6_off 0
+s6_rbase 16
+s6_frames 3
+s7_start ed0d7a52a7b6
+s7_base 11f3
+s7_count 82
+s7_off 0
+watchdog_us d30
+samples_total 1275
+records_total 19
 events_total 1c
 end_acq_off 0
 end_dig_off 0
@@ -44,7 +108,7 @@
 end_dig_missed 0
 end_dig_late 0
 end_rec_lost 0
-end_frames e
-end_breaks 2
+end_frames 19
+end_breaks 6
 end_rec_overwrite 0
-end_rec_written e
+end_rec_written 19
diff -ruN a/tests/cases/stream_break/records.hex b/tests/cases/stream_break/records.hex
--- a/tests/cases/stream_break/records.hex
+++ b/tests/cases/stream_break/records.hex
@@ -13,3 +13,14 @@
 6e056abfaaa67a413474167eec7ff33780cffe66f0180380583d67cc685ed99a
 bb056bffa1e87141346a93a2ec7ffb3880cfff671018138bb8d767cc685eda1a
 08a56b3fa9beb7213476d5f5ec7ff33480cffe669018184bf45767cc685eda9a
+d5556a3fa9bcbb1134725857ec7ff32780cffe64f018800000006ea3e07eb762
+22856bffb9b0b7693472182bec001b31c0c003663818000000006ea3e07eb7e2
+d59563ffa9bcbb1134745857ec7ff32780cffe64f018000000003c3c0d04901a
+d5456effa9c0bb3134735854ec7feb2780cffd64f01800000000f05878a35819
+23c5703fb9b2b7b13471d82fec000b32a0c00166541800000000f05878a35899
+70c56abfa77e775934745692ec00233800c00467001800000000f05878a35919
+bb25677fba427c5134639384ec000b3880c00167101800000000f05878a35999
+06456d3fa9b6b6b1346b55f1ec7feb3480cffd66901800000000f05878a35a19
+d65564bfa9aebb513471d857ec002326c0c00464d8189f00000020bded635875
+20856d3fb9a6b7c93470182fec7ffb3180cfff6630181f00000020bded6358f5
+70356c7fa91678593477568eec00233780c00466f0181f00000020bded635975
diff -ruN a/tests/cases/stream_break/samples.hex b/tests/cases/stream_break/samples.hex
--- a/tests/cases/stream_break/samples.hex
+++ b/tests/cases/stream_break/samples.hex
@@ -2470,3 +2470,2257 @@
 df54fa52
 e1c0f4df
 e8761215
+1f521268
+1a9a00f2
+1f7efbb8
+10971397
+fc8914b9
+084c1296
+106222d5
+fc51180c
+f9a9fcd6
+fa05fe4e
+dff60a94
+dbb6fb5e
+f7b6f932
+00cafc48
+f6aee42b
+0349d1b3
+ffc1e181
+f4f5ee60
+06f6e98c
+25ecf698
+1e9af9fe
+111ae4f9
+1a44eee0
+08631303
+f9cf1206
+10b30ef3
+17141d5f
+fc190dd6
+f07cf859
+ec3c0862
+d97d175e
+dabb032f
+fae200e3
+f10efef6
+dfacdee2
+e8b4d9ce
+e8e4f30c
+e687f670
+0409e76f
+1d07f31c
+0e76ef75
+055de2c6
+0e74f536
+07211800
+07811859
+21a20c0e
+1e021af8
+f76610ab
+f0740683
+f3932205
+e4f73035
+ea5e1752
+fcce06cf
+ec5d05f6
+d44ef1c1
+e0faef25
+ea5d08f9
+eaa7047a
+08f7e90e
+1969e6c5
+0177e890
+f928e386
+1399fb03
+14c01986
+1b020b59
+302efd59
+23000b03
+fd580b68
+fff510e8
+09be2ef0
+0039315d
+03d91144
+0869025a
+e7a80b5b
+d45dfe94
+e8e40120
+f6e111a6
+f5edfad3
+0522d740
+0a80e026
+f3cde4dd
+f757e07b
+1a42f578
+202f01cb
+2533ebc2
+303be412
+1a8afc48
+ff360651
+0bfe0cc7
+1d682887
+0cee226d
+0643ff37
+0323fe33
+e17412e5
+d3620c16
+f11e0968
+f5e613a5
+ee2aeec0
+f222d1a2
+eb78de34
+db63eb02
+ebade3cb
+1992edb0
+1a10f177
+114fd251
+1adcd5af
+099ffca2
+fc880c13
+16c50e60
+27841c6a
+120014da
+ff25f953
+f9f80c60
+dfa02868
+da751d06
+f8f016e2
+facc1233
+dc1bf39b
+d928e0c5
+daabf8b5
+d5100104
+f17af166
+1335ee9b
+06fbe9c7
+fa0bcd9b
+07e6e035
+0810055e
+0bd710c1
+2b1806af
+32bd0fa2
+100e070f
+fe8900cb
+05851ed4
+f4a33d9b
+fb852be1
+0d881b9b
+ff1a18e9
+d727fefb
+d8cffac9
+df0c1783
+e0041484
+fc5aefe9
+10b2e732
+fa1ce259
+ef71d323
+0347ec0c
+0de707ac
+1d310109
+3912eafe
+3187f268
+0d39fb3e
+07f50444
+1568242b
+16123620
+14851bd6
+1dce07d9
+fb651196
+d91b083e
+e29f0b28
+f0392182
+ecf00dea
+fbbae19c
+0073dbce
+de0ddf8e
+db0bd8eb
+03a1ed09
+1244f9c5
+18cbe01d
+264ecce4
+1ea8e38d
+008ff3a8
+0a32fdef
+29b3193c
+21421efe
+18170075
+13d5fc6d
+ee8f162c
+d6c41b67
+f0881c52
+f58123b0
+e79d09b2
+ea19e08f
+ddd5e908
+c623f6cc
+cf66eebb
+fc2ef5a1
+07c8f441
+ff66d1ce
+0af6c879
+025eeb25
+f796fa7a
+1595022a
+323c0fab
+22bf0cb9
+13e5f6d2
+0df30389
+f10b2906
+eac82ccf
+07252892
+05032c79
+e6dd0f49
+dc1ef302
+d72609bb
+c83e1908
+dcbd03ed
+02a3f966
+fdccefd8
+ef13d234
+f8c6d047
+f8e5fa52
+0012002f
+2650f7c5
+3bb9fe63
+247afb08
+1381ef40
+181b0e76
+0d30346c
+0fd02bec
+24662101
+14af1d39
+eb2b110a
+e4bb06c2
+e28e2242
+dda12648
+f0eb0437
+03eff0ea
+ef0ee9dd
+daaed700
+f010dee9
+fdaefb8d
+08c3f53e
+29b2dc2f
+305ee3a4
+12f7e52a
+0d9ce5e0
+20df0992
+219925c4
+1f021537
+2c19063b
+11fa0f70
+e9d80d0c
+eda81260
+f6c42a80
+ecf823f4
+f2f6f936
+f65bf0cd
+d5ceedb4
+c996e302
+eb2bebdb
+f951fc4c
+fbafe0b8
+12a5c432
+1293d0ce
+fbc0e253
+06e3e8a5
+234f04c8
+25dd1361
+2139fc11
+24aaf968
+09911196
+eb171d88
+fabc23f6
+054534a7
+f2e5254a
+ea2bfd5a
+e683fc72
+c79f09c6
+c385fe97
+e84afd9c
+f418ffe2
+ebb3df92
+f8eac987
+f4b5dfe6
+ea74ef51
+058feb8e
+2d8cfb8e
+251f005d
+1a51ed86
+2199fab2
+0bf61e2a
+fb2a26a4
+15112701
+1d2933d5
+fb9d1f5d
+ef8f09b1
+e7ab1ae9
+d34c2985
+d9721a03
+f5240714
+f3ad0534
+e002e19f
+ebfbd4e0
+f193f30e
+ef00f73b
+0fe4e2f5
+2d2aec54
+20f3eac4
+1618e0be
+25f8ef02
+1c5019c2
+250a1b34
+2b7f1ddb
+2306158a
+140f1314
+fb551735
+ee3c2322
+ed192965
+f5131df5
+f3160b4b
+ed60f2b3
+de17ea60
+da19ebde
+e410f0a0
+fbcfecbb
+0855dc6e
+1227d28d
+0b58cfe0
+098ed99a
+130ff170
+2072fea6
+2ef8012f
+2e2a0063
+20860185
+0df509fb
+fec619fa
+fab0286f
+fc4322c1
+fa9c18ce
+ed6407fe
+dd37ff47
+d2efff87
+d2010071
+e164fbdd
+ec4eed70
+f361dc1c
+f46dd3b8
+ef84d35a
+f999de52
+0ab4ef8f
+1cc7f238
+255df271
+2178f3ab
+1619fe12
+0d171235
+0a5520a0
+0b3c2c30
+0b6626b9
+006e1e44
+ec181940
+db481895
+d7d81877
+d9a2194e
+e3af0836
+e6f7f89f
+e4d0e7b1
+df41e3c2
+e779e474
+f445ecbe
+0a83ed32
+19eee812
+1e8fe665
+1e30ec68
+1599fe8f
+1cb80e84
+20a11a98
+23cf205a
+21221eec
+0eb81959
+fbe4245d
+f4d22a01
+edfa2891
+ef0b217b
+ece50ea2
+e5a2feb2
+de9cf671
+df4df15f
+e8e7f05a
+f7f3ea8b
+0595e15c
+0dc6d8db
+0f03d5c9
+15aee11b
+1a0ff06f
+2431fd9c
+2bcd024f
+2ecd05d5
+24b907a6
+17ab0e7d
+0cd01b60
+066323ce
+005e21c4
+f96e1b32
+ed040c00
+e18404f3
+dc43fea3
+da3efbdb
+e0b3f470
+eaace81a
+f48adba2
+f6b9d192
+f630d2a0
+043ada6d
+0eaae5ad
+1cd3e870
+21c6ea64
+22c6f2ef
+1aaefa74
+16330ba7
+10b31a76
+0ced209a
+09a52088
+fe221b86
+ee5d1a4a
+de131678
+d97b155e
+db6e12bb
+d97904c6
+dbdbf38f
+de00e94f
+e13fdeca
+e79fe107
+f4b9dec9
+04a6e51c
+0f8be4a3
+16f8e60b
+1b96eda8
+19c2fd5a
+1c9c08ea
+1bb815c0
+1a291c67
+17af2145
+094222ba
+fbc923db
+f1b32906
+eb2527bd
+e9332069
+e5491716
+e1d10781
+dd52f885
+dffcf3e5
+e531f041
+f2f0e8f1
+019ce3aa
+0c55dffc
+0f3ee1fd
+1663e7ff
+1b3df1e0
+2635f9a2
+1eae1214
+1bf3fad2
+21e2fb5e
+104112a3
+f54f160d
+070a1163
+10da24cc
+fb3019f2
+f825f8ff
+fa99fe9e
+dfe00517
+ddedf895
+f831f795
+fc65fee3
+f5f9e2dd
+03c2d085
+03cce305
+f449ef89
+089be553
+2484f590
+1bd2fd5a
+13a7e426
+1ae7ece9
+08dd0fbd
+fb801034
+11280f8f
+18331d09
+f7df0de3
+ef3ef57e
+ef350843
+d97d1a6c
+ddfc0775
+f9b3feea
+f297fe47
+def9e282
+ec55d928
+edc2f30a
+e87bf8fa
+0509e7a2
+1c2fef66
+0cdeef15
+03dfe0dd
+0fe2f4cf
+073817e3
+053d1533
+1db60d4c
+1b101909
+f72d109e
+ef6707bd
+f4661f1e
+e3a62c86
+eb29138e
+ffa60901
+eca2037f
+d62cf120
+de71ef02
+ea70076f
+e9f503f6
+0820e70b
+178fe862
+001de92e
+fc4ae30f
+1308fb88
+168717c7
+1d140e93
+2fc5fd73
+22cf0d43
+ff4f1089
+fe42101d
+09da2aff
+00bb3672
+005b11f4
+0bba0360
+e9f60a76
+d121fdc2
+e82dfeaa
+f63b1201
+f56bfb6e
+084bd986
+0ab2d9bf
+f152e3bd
+f640dfb6
+1941f7cd
+23cf06bd
+221eebcf
+2d98e6cc
+1b4bfabd
+00230809
+0ceb0ec0
+1ed826af
+10e2231d
+0631fdb3
+01e5fcca
+e0670cb8
+d10d0dea
+edf70b83
+f8781197
+eda6f018
+f2fbd170
+ecffde4f
+daeced43
+edc4e646
+16cdf14b
+15b2f463
+117ed69e
+15e0d59b
+0836fcd1
+fd110913
+1a430cba
+29351f0a
+131a14d8
+01f5f948
+fa940dac
+dc542a7c
+db25224f
+fab417d0
+f5b7138f
+dccef3b8
+da7ce134
+d9defb74
+d27501f7
+ef14f15a
+12e0ee81
+096be689
+fc4dd24e
+06b8dc3c
+05b70948
+09f80eb6
+29c506c7
+347c0db3
+11fa084f
+ff9bff2f
+01a62046
+f1c43bde
+f9fd2834
+0ebd1991
+fb3d1958
+d9d7fd54
+d9aaf9f5
+dfd3144f
+e1291530
+fbd9f00d
+105de4b4
+f657e248
+ec88d27b
+00f3e79b
+10a20bc3
+1bb4ff94
+3505e9d1
+349af60b
+0f49fa9c
+0b7bffcd
+17c0272f
+12f53608
+166e1937
+1cd30bcb
+fa81102e
+d64e0847
+e2900b47
+f0c5226d
+eb190f94
+f8dee1e6
+fe9edcb6
+dd36df3a
+dd3dd96f
+ffd4e850
+11fcfb1a
+1593e1bd
+282bcdf2
+1d7de195
+fe65f205
+0e2cfdc6
+27981b93
+20781ec0
+18d600c8
+136bffaa
+ee87163b
+d61719c9
+eb7e1934
+f7f52544
+ea8706d0
+ea17e49b
+e2e4e94d
+c89bf5fb
+d321ee49
+fe21ef9a
+0598f196
+0320cd23
+08eec582
+00f5e595
+f925fb4e
+1568ff3d
+30731468
+22a30d4c
+11e9f58b
+0c3006f5
+f1d228b1
+eb722dc7
+04ed28ea
+070028c3
+e8c40eae
+de04f38c
+d84205e8
+c7bc1835
+de5d02ee
+0369f91f
+fda4f020
+ea73d15e
+f6b5cffb
+fc77f830
+006c0098
+2672f494
+3b84fc85
+2225fc07
+1207efe2
+15ed0fbf
+08c3339c
+0d982bb4
+24932045
+11b42109
+ea4f100f
+e4c505b6
+e88b218f
+dcb72566
+ef8904c2
+0407f117
+f035ea62
+db8fd4cd
+edd9deb3
+fca3fb37
+0888f324
+27a3dade
+2fd3e319
+15dce5b0
+0d82e70b
+20b30955
+1f3824a4
+20fa1193
+2bb508a8
+13de0fc9
+ea780f8c
+ecea103e
+f4872d6c
+eb22238c
+f4d0fdbe
+f62aed5d
+d3dcf1d0
+c846e1bc
+e777eb73
+fa25fbb4
+fdcde15d
+11d1c476
+1452d0d7
+fa83e032
+014fe5bf
+25d702dd
+2110148e
+1a57fb29
+231bf819
+106b1389
+f9301559
+0388115f
+0f262493
+fab21a39
+fb18fa8e
+fadcfe03
+ddfe0919
+ddf4f7d9
+fad8f98f
+fd61fefc
+f3bde1a9
+fe8dd0fe
+0260e59c
+f29aed09
+07bce716
+23f0f988
+19f2fe3a
+1247e6b6
+1987ee6d
+07930f0d
+fa471339
+11b71106
+1a0b1d2c
+f8c20db4
+f127f863
+ed7e08c2
+d9c516df
+d97e05b3
+f86efe61
+f361fd20
+e305e3bd
+e949d4eb
+efa1ee9a
+e73df60e
+0120e90d
+1cd6eefa
+0c37ebb2
+030ae061
+0f47f506
+06eb15ec
+069915ad
+20c30db7
+18af1b4c
+f8f90d38
+effa02e0
+f0981f0b
+e77b2f3b
+ece715bf
+00da086a
+ecdd0609
+d463eff4
+e343ec45
+eb4d095a
+ecdf0230
+0671e722
+18ffe754
+03f3eb2b
+fce7e1fc
+1482fa6a
+191b1a4f
+1b600cd6
+30bffc00
+23220b74
+fd4310e2
+fd8910c1
+09ea2de3
+fea92ffb
+05d012af
+09b80573
+ec430b63
+d2fffc76
+e83eff39
+f3cb106a
+f42bfbf7
+0668d601
+0d2cdbef
+ef9de238
+f601e29a
+1b7af50d
+23ec05e3
+22fbea97
+2b5de0d7
+1ee6fd78
+fff907b0
+0b900e53
+1daa28ad
+10102165
+08400219
+03bd0066
+e2a50ecc
+d3510708
+ef020aff
+f7ed11c9
+ec44edd4
+f36ecf88
+ec7cdace
+d7a9e8ab
+ef49e723
+1220f143
+189bf462
+0d1bd7fb
+17aed624
+0b6cfabc
+fd3007f0
+17610c27
+28881e37
+0e9b132b
+ff73f914
+f6040dc5
+dc93291a
+da602007
+fc681675
+f6d61496
+dbc8f425
+d6fbe064
+da73fcda
+d1e60759
+efa8f133
+12c0ecbc
+0894e8fa
+f928d238
+07a1e19f
+06340a56
+05af0d17
+2a930825
+32cb0e86
+0fdc098e
+00e2ff5e
+032821a5
+f5f53e53
+fb412b71
+0fa1180a
+fc0519ea
+d797ff20
+d776fa21
+e0f618a7
+e16013b3
+fac6f229
+0f84e989
+f971ded6
+eaf2d35c
+0431e8d5
+0f940a28
+1a68ff82
+378cea3c
+327bf6e5
+106ff9f0
+0697fe1c
+1866258e
+12f3366a
+16661a2a
+1d7d0c44
+f8cf10ae
+d5e00716
+e23c0df9
+ec312154
+ec3b0db9
+fd1be34d
+fdefdca6
+dd97e28e
+dc26db7a
+0074ea55
+16e2f7dc
+182ae2d7
+2904cd04
+1b7ee2ea
+023ef50b
+0f09fd74
+275c18d6
+1e471ead
+1c8f029a
+15e8fdfd
+ee5d14d2
+d7bf1b8e
+ee221c4c
+f6d225d1
+e9190978
+e7d2e094
+e389ea30
+c5b4f707
+d690eceb
+fba9f24b
+06a2f275
+0072d023
+08a6c91f
+04a3e914
+f7b7fbf6
+13ddffda
+306711bc
+21da0cae
+12e8f650
+0ccb0722
+f5672c64
+ebb52eb0
+06852997
+035c2bcd
+e9c30dd9
+dc75f2bb
+d7d50a31
+c753157f
+dd2c0466
+01d3f951
+011cf03d
+eeb1cf17
+f942d2e0
+fb87f725
+ff38028a
+2637f697
+3c52fca5
+21bffca7
+132fefe5
+15830f92
+0def35c1
+0abb2ca7
+22b41df3
+15801fcd
+ecb20dbd
+e3b9060a
+e6f81fba
+e09f289c
+ef1603b6
+041df167
+f233e9f9
+dd3cd4a6
+f073df5b
+ffd1fa06
+08ebf373
+2afbd9e1
+334adf74
+1124e19d
+0b3ce5c1
+1fac0a62
+20c42788
+20e91227
+2f710795
+13ee0f66
+ea380ffe
+ed20115d
+f6ac2ed8
+e9fb2480
+f5b4f8f7
+f810ee80
+d360f148
+c70be23b
+e5d4e7db
+fc36fa0b
+fe20e0e0
+1385c3f2
+1187d36a
+f8badef3
+04c9e8b3
+24690197
+2714120c
+20a8f8b2
+239cf506
+09541733
+e9f91be8
+f6fb21cb
+055d35b7
+f13b228f
+e9d2fa16
+e5defdb0
+c7510bef
+c290fea0
+e818ff5f
+f24afedd
+ec1bdd32
+f6f7c72c
+f6a5de1a
+eb04ed5f
+036ae908
+2af5fc74
+223b01bc
+19e1e9f6
+1e15f66f
+0b491d38
+fc9d28c4
+1719264d
+1a643438
+feac209d
+f3580823
+e95318ee
+d27928af
+d84d151d
+f47b098d
+ef270309
+e08ce08c
+e8f6d381
+eeecf042
+ee80f4ba
+0e1be63e
+2ae5e9f5
+1b43e84f
+1766deab
+2696f6f7
+1a191b01
+28c02174
+2fa01cc9
+254b1508
+121913c4
+fde81a70
+ec182605
+ec882960
+f42e1d1e
+f6880905
+ea12f3aa
+de0cea4e
+d90bec28
+e2a0ea93
+f818ea9d
+0916dd2f
+0f85d24f
+0d4fcf33
+0c96ddf7
+13cced2a
+2050fd99
+29b1038b
+2df900b9
+22b001f2
+0c510bf9
+ff0f18d7
+fbd027cd
+ffea262d
+fa161940
+ec77093a
+dd0cfdfa
+ce89ff81
+d1c800fc
+db5bfb23
+eb74ee19
+f4d1da59
+f26ace53
+f1e7d2b0
+fc13df7d
+0b3be900
+1ba9f1c3
+252ef318
+20a2ef54
+15e4fdfe
+0a5b1019
+0c29241f
+0bfd27d9
+0c4a2691
+fe821f53
+ed2917ca
+db3517f9
+d3d81a17
+d9711933
+df920b0e
+e61ff978
+e08ee801
+e04de423
+e6b2e711
+f61ceaad
+0a88ee52
+19aae5de
+1e58e8d6
+191febf3
+191dfae4
+1b150d30
+22a91b3d
+244b1ffa
+1e011c65
+0cc31a6a
+fb461f8b
+ede8284d
+eecc2833
+eeba1fa7
+ece010c4
+e8fc01c2
+e335f2f5
+dd54efa8
+e8d9ef5c
+f9eceb51
+061adf9e
+0fa9d9a0
+1301d699
+141be1e7
+1c6bef61
+23a5fc8a
+2d4a03dd
+2d450710
+257e0a97
+178e1179
+08b81dd8
+027e243c
+ff6325de
+fd671a07
+edef0dab
+e41f030c
+d90efd07
+db39f901
+e05ef335
+eb02e620
+f412d99e
+f728d56f
+f8fad602
+00b7db45
+13bce317
+1e70e865
+2374ec9d
+2369f348
+1c4afe13
+14e20d98
+0e8319cb
+09411ffa
+06972128
+fc531d7f
+ec7e1804
+e0b71609
+d8881609
+d7d80ddc
+dc480690
+dc8ef337
+dc52e6f4
+e489e070
+e4c9e2da
+f571e2eb
+0239e320
+0f9de548
+18f5e807
+1792efd9
+19eafd90
+18500bcd
+1b601731
+1bc71d95
+15582283
+072020c2
+f9642443
+f10c2783
+eace2678
+e8401f09
+e6b11208
+e1880726
+dae5fb4f
+de5bf6d0
+e5feef18
+f168e99b
+ff80e35d
+0c0ee050
+1352e0fd
+19cae8c9
+2025f02e
+2674fb71
+29f80609
+2bed0bf6
+21b01337
+164e1d7d
+10f3208e
+088f2704
+039d23b7
+f9e81ec5
+ee0c149c
+e7920d9a
+dfaf03a5
+e170fc01
+e380f1af
+edf2e5c6
+f264e144
+fc0dd651
+007cd8b1
+0784d846
+12b9e2a6
+1d60e555
+261deb1f
+2504f29f
+23e4fee0
+1e280b9b
+199c1542
+118c1a09
+09bf1d43
+ff59193e
+f639182a
+e315149b
+e1d50e94
+db1608b5
+daa6fa85
+d967f368
+df0de5c4
+e491e002
+ecbfd74a
+f6bbde9d
+03e8dbaa
+0d32dd8c
+188fe2f8
+1742ed94
+1cbefa9f
+1bae0589
+19dc0e74
+166d170d
+0e9b1dab
+04a820d8
+f9b62393
+f2b222f8
+e8dd2426
+e3061de3
+dc441008
+d96b0649
+d848fc31
+dea7f3f3
+e506ec20
+ebfbe59c
+f4cde33a
+04abdf56
+0aade3a8
+144fec69
+1c8ff3ef
+2304fdf2
+22a50737
+22620e71
+1f651949
+15921f82
+0cbe25c3
+049729b3
+fb2c25a0
+f292230c
+ee221b05
+e4981219
+e14c0ae5
+e4010057
+e369f496
+eed1ebd3
+f521e1f8
+fafce033
+07f4de11
+0f13dff3
+1a4be16d
+21c7e956
+25ecf014
+280dfaf8
+28610209
+21480d8e
+1b1a1759
+14f01c84
+0d93202d
+01ef1ab3
+f53917b1
+eac315fd
+e584101d
+e2da0713
+e06ff765
+dfacf107
+e480e568
+e780dfde
+f1dcd8a6
+fd38d97f
+0811da38
+1057da8f
+1518dfff
+1ef2e86e
+1de6f316
+1d0a001b
+1e770bcd
+17a01395
+109e1937
+08831afc
+fc152076
+ed911e2b
+e7541a0b
+e3091525
+da330da9
+da7704bb
+d6d7f8aa
+dbf3f06a
+e444eac6
+eacde6f8
+f6d3dec1
+ffaadf1d
+0aeae066
+0b58e5e7
+148cf2e5
+1a70fa0a
+20dc02e9
+1f3d0f66
+1ad5174b
+10bd1c97
+07602353
+ff5f2879
+fa1c27f9
+ef972391
+e86e1dde
+e33513cd
+dbdc0ac3
+debf04f9
+e4c1fc2c
+ea24f152
+f1a9e5e4
+fa8be061
+03f0e0d5
+0cb7e4b7
+1676eb9c
+2057efb7
+25f0f4c7
+268a0094
+22990aa7
+21be14b1
+1eda1210
+2200252d
+0a012c70
+ff921646
+04421af2
+ec7e238b
+d9e70dca
+e9c0034d
+eb5f0a28
+dba0f48f
+ed74da7b
+f9aee7fb
+ecbce734
+fa3ad47c
+15b2da7b
+1731e8a5
+137fd7f6
+2850dc37
+2293fc57
+14e402e1
+22bbffa5
+27871752
+0dc81c1d
+06ca0a10
+08171857
+efdf24b5
+e14a1552
+f0530f00
+e63612a8
+d575f9a8
+dc61e4d8
+e522f65d
+d8f9ed12
+eb1bd827
+0331de7e
+fef4e18d
+fb63d273
+13d7da37
+12c7f9fa
+0edbfafd
+2324f658
+29c20e59
+0bcb109a
+08c408f8
+0e7e209a
+f59b31b1
+f1af227e
+fac11a32
+ee8f1e15
+cfb109be
+da43fe25
+dfea0c49
+d890033e
+e8b9e7c8
+f915e536
+f098eb64
+eeafd959
+0d35e3e3
+1235ff1c
+11e1f4ec
+2af0ed5d
+2bc602d4
+132c095d
+15a707c1
+204e26cc
+0d7c32a9
+09b21e93
+0dbe18b5
+f65e2664
+dcea191c
+e8b61055
+ee211d56
+e1dd0e6d
+eecceda0
+f9e8ec80
+e719ed60
+e6e6dd21
+07f1e398
+11def3df
+12fbe036
+2920d884
+2832eeaa
+10f6fbbd
+1feefcbc
+319c163e
+1f5a207f
+1afe0b18
+19e20fdb
+fffd2204
+e47f1855
+f4ca1465
+f8461fbc
+e43009fe
+e915ea32
+e977f157
+d6abf392
+debde306
+fd6de539
+04b4e9de
+fe79d057
+1120cc81
+1350e497
+065feee5
+1b87ee24
+319e051b
+1fd0097a
+1052f874
+12c807b5
+fcbf25d4
+ed1522f8
+00481b46
+fd912323
+df010d4c
+dc39f435
+dc95044e
+cf570cea
+d4f2f5a2
+f911ec3a
+f430eade
+e7f7d13c
+f906d188
+fe94ee20
+fc21f581
+195ded82
+2f9dfcd6
+13f9008d
+0f27f556
+16000d6d
+08072f36
+03da2624
+1898211e
+0a3924fb
+e31d1640
+e2840cd6
+e2ef218f
+d8c22460
+e58b03ec
+f9a7f610
+e8e1f2d5
+dbeedcb7
+f2e4e22e
+fe3efd8d
+00a1f7b6
+245be082
+2acdea21
+115af1a0
+0e2bed7e
+20c61076
+1cda296d
+1f901500
+2db70d0d
+16091e90
+eb4b1623
+f16614a3
+fbd92c2d
+edaa23ee
+f376fcac
+fac2f416
+de22f5be
+d3d0e7aa
+f0c8ef37
+fd98fbdd
+033be607
+17f2c852
+167fd851
+ff18e54b
+0b95e607
+274601c9
+26180f4d
+25def766
+27d3f1af
+0df71176
+f08013f2
+fffd1a95
+0ce72e2f
+f9c91d6e
+f3bff707
+ede4f8a4
+cb430736
+cb35f996
+eedbfa74
+f6d6ff4e
+ef98dce5
+fcdfc30b
+f5d5dc0a
+eb2bec89
+0242e787
+28f7f8d4
+20b0fb44
+152de45d
+16b3f077
+034518bf
+f7201e5c
+11441e65
+1c412ba9
+fd2015c0
+eb19ff57
+e545126e
+d10c250a
+d528151e
+f76e0b07
+f4910130
+e06ee08d
+e641d3cd
+e815f57a
+e494fd1b
+0a8cef22
+25f8f19b
+1bc8ef70
+0924dccc
+12ccf531
+0bd91fbc
+10c11edd
+2dc8131f
+29671eeb
+03eb1009
+f52c0978
+f6522680
+e6ea35ef
+f1951bc6
+07d809c3
+f2fe0527
+d740ed6e
+e21bebc7
+ed890749
+f20b00e2
+1444e211
+214adf17
+07f2deea
+01cdd9e3
+16d3f738
+1de4175b
+232d077f
+3830f65f
+296b0239
+014f07ef
+fdef0d8d
+0c4e2bcd
+01b02f9e
+07c10bde
+0891fc84
+e5dcff64
+ccd3f463
+e3fefa5f
+f1ff0daa
+f24ef781
+07ccd22f
+0615ced0
+e872db5f
+eedcde1f
+1478f333
+1eed04a6
+1d86e9d4
+2a04e141
+12f6f866
+f3480774
+03de123f
+153b26d7
+0aae2166
+01cc00c7
+fb79ff17
+d6fa11df
+c9900f62
+e9410e12
+f1441630
+e60af1be
+ed28d38f
+e56be325
+d5a2f531
+e8c7f087
+1241f8cc
+154ef6d3
+1013dcd9
+1491ddc7
+06620139
+fa151320
+143114cc
+2a9b212d
+0efc1696
+ff5cfd94
+fbec1063
+dc382e51
+e0052719
+01541db5
+fc751b36
+e3c4f69b
+e08de2b0
+dfa9fc49
+d9e907e1
+f701fb62
+1a67f56e
+1009ede2
+0419d523
+0c26e588
+07f209f0
+0b1f117a
+30c205ba
+34a90d55
+152d0378
+02fdfb5c
+08aa1b0b
+f9a833a7
+ffa620bf
+181b0f62
+04d40e98
+ddfbf8ff
+e115f278
+e7f70f58
+1e9512f9
+1bbbfd8a
+2536fb3e
+0f8a142d
+f5a413fb
+05f911aa
+0f3b25f8
+f99a19c6
+f985f529
+fb2ffabc
+e14708cd
+da7bf820
+fa06f97c
+fc51fdc1
+f326e5f0
+0279cc67
+0214e50c
+f31deeb6
+08cce6e5
+23c5f239
+1ae0fa73
+1254e442
+1b7ce966
+0901123e
+fcbe12c4
+117a1165
+185b1cb0
+f9050d0e
+f361f824
+ed7f0a43
+d75f1956
+ddf60306
+f992fbf8
+f39cfdc7
+e0eadf63
+e89ad74e
+ecc1f202
+e569f7b1
+ff4de967
+1e69ecc4
+1004f19a
+0437df0b
+0f50f251
+06461783
+06df14c7
+20c00bd4
+1a9f1789
+f87510c7
+ef6b0686
+f43521b0
+e3f72dba
+ed171546
+008b0792
+ee100653
+d5a5f112
+e073f00f
+eaa30b3f
+eefd024c
+0a45e73a
+18e1e7bb
+022ce8d4
+fb36e330
+1343fd0c
+155a18ab
+1b9a0b7e
+2d91fe2f
+252c0cd7
+fe0b104f
+fcff0f65
+07492e70
+ffc430e5
+03040f28
+0a510515
+ea900b56
+d2a6ffb1
+e7b2feaf
+f5d010ff
+f3c1fb2e
+0537d910
+0bf6dafa
+f580e40b
+f858dee8
+1ac6f6c4
+220e04b0
+1fc7ef43
+2d50e3b8
+1bb1facd
+fd8707a4
+089f0f74
+1fdf2688
+10d02477
+085dfcf3
+00c5ff77
+e2720e7e
+d2f9093c
+f0a00a57
+f7af1143
+f08ef122
+f0dacdab
+eda7dec3
+d8a4ebd7
+ee54e481
+15fff02d
+19b7f1d3
+0f54d417
+184ed5ec
+0a6afbc2
+fc150c50
+178d0da6
+294a1d31
+0dfa11e8
+0338fac8
+f69e0ccd
+dca22b0f
+dd3b217b
+f9ba157a
+f84d12c7
+dc04f3e3
+db0edcda
+d88ff763
+d1300339
+ed7fefe2
+14f9eecf
+0b0be753
+fb9bd13f
+05b2debd
+096b0891
+09e90eda
+2a3102e2
+320b10d0
+0de608e2
+017002d3
+ff341d74
+f2ca3c9d
+fcfd2920
+10d21823
+fa4b1491
+d601fd65
+da07f72b
+e015168a
+e03d1265
+fd2af26e
+0fbce58b
+f9a0e42d
+eb02d3b1
+04ece770
+0f390a36
+1bf4ff7c
+3a3de9ec
+3280f5ec
+0e38fa48
+0899030c
+182a242b
+15573491
+150d1751
+1d9f0a65
+f98b121a
+d6b007b8
+e2840c06
+edc22152
+ed290fbe
+f8ebe2c1
+fdf1db7c
+e13ee3ce
+dc98dada
+005aed44
+117dfc91
+1852e236
+2834ca59
+1d7be36b
+ff03f3f5
+0bcbfd8c
+290e1cf2
+1e3d1e48
+182902b8
+14bbfed1
+ef2f163c
+d8c317e0
+eeba1b5d
+f77e253c
+e8990843
+e7c9e200
+e0e0e731
+c8e9f7b9
+d27ced18
+fdb6efe6
+0878f2c3
+02a2cfcb
+0a55c756
+01a3e876
+f749fced
+14c5fe3f
+31a811eb
+21790cb8
+10fbf4ae
+0d76088c
+f3672d54
+eb752c3b
+07fa27ce
+06f62b87
+ea0d0fd1
+dc1af491
+d8570acc
+c9d416ea
+dd590290
+0349f804
+fddcef46
+ec80d1b6
+f805d36f
+fbb7fa1a
+02cd0042
+27b0f54f
+3c10ff39
+2273fb34
+112cf17c
+13e40f8f
+0a5e355e
+0d992b72
+23e41d3d
+14a12200
+ebd30ce5
+e0690463
+e79121b1
+de6c2750
+efd804a0
+07dbf2ff
+f09ee890
+db9cd31f
+ee5edb3f
+fe3ffe44
+076df296
+2889daa2
+3106dd30
+141de519
+0d81e645
+21ec09e8
+1e592471
+22ca123b
+2efb0501
+12621245
+e9730eca
+ebf910e9
+f7f52d4b
+eb10252f
+f139f88d
+f59bed77
+d830ef40
+c82de4d1
+ea47ed59
+fa06fac5
+fd02e25d
+10f2c0b6
+120fd3a2
+f72ce205
+06f8e5bc
+23b60498
+243b1108
+1fa8fa35
+235bf75d
+08b51409
+e9301b17
+f9702490
+0729344a
+efa82473
+e962fb3c
+e4fefffc
+c5320c07
+c62c01b5
+e59bfdc5
+f3f1006a
+ed47de71
+f73acb7d
+f889e15f
+e779f302
+085aea3e
+28c6fa20
+2867ffb0
+1c78ec7d
+216af511
+0c2b1d55
+ff4b2709
+179329f4
+1e73313e
+fd712352
+ef3c097d
+e6fd158b
+d3d42aad
+d8ec1703
+f90f0c9e
+f1480539
+e069e20d
+ec86d545
+ef19ef35
+ee80f2a6
+10bfe66b
+2c2bed8e
+1d39eb85
+171dde08
+2367f348
+1c6e1ce7
+249a1cb0
+2c231d14
+22c31222
+10cb1175
+fa701670
+f155246b
+efec27ba
+f4f9210c
+f67907f9
+eaebf13e
+dee9e97f
+d9d6ec64
+e39eef87
+f928ec41
+07f7e342
+1170d1fc
+10f2d294
+0b39daa9
+0e42ed55
+1e8b01f0
+2bad03e7
+2b81fdc7
+1d320138
+0ccf06be
+007a1810
+f9ea268f
+ffcc2223
+fcf41983
+ef3005a1
+dbfcfeec
+cf40fe0c
+d0c7fef6
+e021fa69
+ec3decd5
+f334dd55
+f3d1d0cd
+f2f4d30b
+f822e060
+08f4ee0a
+1c57f23c
+2337f360
+225af0fd
+17bffd12
+0d78107e
+09c321c0
+0dae29c1
+0b3226d4
+02ad20b6
+ec8b1a6d
+db6f16ab
+d8261c07
+d8bd17aa
+e20e0cf7
+e594f75c
+e623ead3
+df8ae453
+e6c4e52e
+f7c3ede9
+0a0feddf
+1633e95b
+1d10e891
+16e5ecff
+18e2fde0
+1cca144f
+21ee1dc5
+2337202f
+1edc2008
+0fe81d1a
+fcf41fb6
+eebe27d5
+ee1e25c6
+ec701e2e
+eee90f63
+e6960086
+dfcbf6d1
+de95f09b
+e733f093
+f784e9ce
+0680df6e
+133ad8e9
+1295d8d4
+12abe355
+1d76f15a
+23a5fb0e
+2f8e02e4
+30d30698
+25ae0787
+14040f85
+0bcc1d1e
+03f82301
+fd7524fd
+f6ca1aae
+ef600f26
+e3080327
+da16ff55
+d7ddf91e
+dd3ef395
+e9b9e626
+f54bda2d
+f4fdd1c7
+fa2fd172
+ff13dc9e
+1040e2a1
+1bcee9e8
+22ccec1b
+1f63f29b
+1d10fcd3
+15780c16
+0de11cb0
+0a322048
+070920ae
+fcf11d79
+ed5817b0
+e1df150d
+d8a20fa4
+d7fc0bc7
+dacc01c5
+dabbf4d6
+ded5e8a7
+e065e071
+e7bee14e
+f3fbe39c
+0522e700
+0f61e465
+18f1e728
+1a58ee00
+1afcfcab
+1904078d
+208c126f
+1cd61ec6
+13d42194
+08e02258
+fb0723c3
+f0f82820
+e9d826a1
+e70b1ede
+e3301088
+e0210350
+da47fbec
+dfbbf1bf
+e8edef17
+f4aae959
+ff9fe48a
+09c0dfa1
+0f4be04d
+1a49e6bd
+2039eeed
+2726fc21
+27ec053a
+291b0863
+242810b1
+1a211ee4
+0f7220bf
+098d2345
+00c4260f
+f7fe1d2f
+ee1215a8
+e5d90e87
+e24502fa
+e046fb05
+e3a6f18d
+ecc9e993
+f240de07
+fc47d656
+0102d8a9
+0ac3da2f
+14b5e03c
+22ece72e
+2494eef8
+2501f6bb
+228dfdf5
+1d8f0bac
+183c164f
+0f3b1a9e
+07961c93
+00cf1f01
+f0241995
+e5ec14d8
+de1311d8
+deb4079d
+db32fc0a
+dea4ef4c
+e006e7de
+e302e14e
+eac2dbe7
+f6dadc37
+04cfdb27
+0dcfdf0f
+136ee3bf
+191feca2
+1985f584
+1b2c05e6
+1aee1046
+173d161f
+0c851d28
+02d022b5
+f8d52455
+ee2b23b4
+e7ab244c
+e0bf1b22
+dbd90f65
+d92c07bb
+d9e7fc1c
+dcccf4f4
+e2a6ec93
+ed90e64d
+f78ce0f7
+026fe353
+0a89e53e
+1303e8e8
+1be2f58b
+2195fd73
+1e65129e
+1b06fee2
+24bcfcde
+1004127f
+f7a71402
+0471129b
+0b4c23f9
+fada15f6
+fb5cfa35
+fa1bfcb1
+dfe50657
+dd40f98f
+f85ff790
+fed7ff1a
+f71ee1a1
+0478d151
+0272e365
+f0eeef70
+0863e734
+24d7f82d
+1b3bf9f1
+1424e46b
+1b8aedd8
+09a20efc
+fac113a4
+10321141
+166a1f5b
+f8ec0d53
+f07ff7ac
+eefa0a43
+d89718a7
+db0708aa
+fa5bfda1
+f5e1ff0d
+ddb1e119
+e855d725
+ecadf0c7
+e7e4f51f
+01a5e831
+1d82eeca
+0d3eee03
+01fedea5
+0c35f22c
+09a818bc
+04fb17d4
+1c6c0dad
+1d1719cd
+fb730fab
+ec0e03ad
+f45120ca
+e2b92e71
+e8a91645
+02390974
+ecad083a
+d31eef1c
+e2faeccd
+eb930a41
+ebc1061b
+090de85c
+197ee90f
+02cfeb81
+fcc7e0f2
+13f6f9b4
+16c3196b
+1be00b33
+30e6fffb
+23a70d52
+fc0610cc
+fe861259
+0b042ddd
+00dc32b1
+03020f41
+08bb035f
+eaec0cee
+d49dfcc4
+e6befe9e
+f4ae0fad
+f3d7fc89
+07c1da18
+0cb1dc53
+efcbe1a2
+f69ae095
+1939f603
+21f80789
+1f4ded63
+2e55e354
+19c5fd56
+fc1d0645
+0e870f4d
+20092659
+0df5230a
+086e00eb
+0414ff15
+df501189
+cf120c03
+ed330950
+f85c0eb7
+ee2fee8f
+f0c2cd91
+ed7bdc8e
+d906e84e
+ef73e46a
+1745f1c1
+1a16f123
+0efed52a
+19ead3c4
+0908fa99
+fe2608a9
+17120f0a
+2ade1916
+11a5114e
+ff5efa85
+f8770c1a
+df302917
+da57209a
+fa9d19ce
+f9b511b8
+dd8cf23b
+dbbfdcc4
+d915f719
+d17903b5
+ef08eff7
+14aaed7e
+0913e75f
+f728d1c6
+05efdffb
+05e208f4
+08a8123a
+2a1e06dd
+34c20f40
