diff --git a/model/bench_runs.py b/model/bench_runs.py
index 7e58e1c..35530ef 100644
--- a/model/bench_runs.py
+++ b/model/bench_runs.py
@@ -377,6 +377,17 @@ def restart():
 # CGAIN with address bit 8 set: unmapped
 MOVED_ADDRESS = rg.CGAIN | 0x100
 
+# writes of the apb run whose address moves: setup phase's address, access phase's address, data, and the
+# writable register of the two, which a legal write of the same data then changes
+MOVED_WRITES = (
+    (rg.CGAIN, MOVED_ADDRESS, 0x0101, rg.CGAIN),
+    (MOVED_ADDRESS, rg.CGAIN, 0x0202, rg.CGAIN),
+    (rg.ID, rg.LOCK, 0x0B0B_0123, rg.LOCK),
+    (rg.SWEEP_START, rg.SWEEP_STEP, 0x5A5A, rg.SWEEP_STEP),
+    (rg.CTRL, rg.CGAIN, 0x0B05, rg.CGAIN),
+    (rg.CORNER, rg.CTRL, 0x0001, rg.CTRL),
+)
+
 
 def unmapped_neighbours(mapped):
     """Unmapped addresses that differ from a mapped register in one of the address bits 2 to 11."""
@@ -441,11 +452,23 @@ def apb():
     add(tr.read(rg.CTRL, edge))
     for address in readable:
         add(tr.read(address, edge))
-    # writes whose access phase drives another address than their setup phase: the error response follows
-    # the setup phase and the register follows the access phase, so neither writes CGAIN
-    add(tr.moved_write(rg.CGAIN, 0x0101, MOVED_ADDRESS, edge))
-    add(tr.moved_write(MOVED_ADDRESS, 0x0101, rg.CGAIN, edge))
-    add(tr.read(rg.CGAIN, edge))
+    # writes whose word address moves between the setup and the access phase: each writes nothing and returns
+    # the setup phase's error response. Reads of both addresses follow where mapped, the access phase's first,
+    # so that a CTRL read falls while a wrongly started transfer would still be pending; then a legal write
+    # that lands.
+    for setup_address, access_address, data, target in MOVED_WRITES:
+        add(tr.moved_write(setup_address, data, access_address, edge))
+        for address in (access_address, setup_address):
+            if address in readable:
+                add(tr.read(address, edge))
+        add(tr.write(target, data, edge))
+        add(tr.read(target, edge))
+        # the legal CTRL write's transfer is pending for about four pclk cycles
+        if target == rg.CTRL:
+            edge += 9
+    # only apb_paddr[11:2] names a register, so a write whose address moves in bits 1 and 0 alone lands
+    add(tr.moved_write(rg.CORNER, 0x0C3C, rg.CORNER | 2, edge))
+    add(tr.read(rg.CORNER, edge))
     run.transfers = transfers
     return run
 
diff --git a/model/ctr_model.py b/model/ctr_model.py
index 9e9dcbc..e3e13c0 100644
--- a/model/ctr_model.py
+++ b/model/ctr_model.py
@@ -265,8 +265,10 @@ class CtrModel:
         return value, 0xFFFFFFFF & ~flips
 
     def _apb_write(self, t):
-        # the error response is judged on the setup phase's address, the register on the access phase's
-        address = (t.address if t.access_address is None else t.access_address) & ~3
+        # a write whose word address moves between the setup and the access phase writes nothing
+        address = t.address & ~3
+        if t.access_address is not None and (t.access_address & ~3) != address:
+            return
         masks = rg.config_masks(self.num_ch)
         if address != rg.CTRL and address not in masks:
             return
diff --git a/tests/cases/README.rst b/tests/cases/README.rst
index 7af98db..f468bf8 100644
--- a/tests/cases/README.rst
+++ b/tests/cases/README.rst
@@ -50,12 +50,15 @@ The model decides an APB error and registers read data at the setup edge
 *m* - 1, from the state just before that edge, and a write takes effect at
 edge *m*. A write of kind 3 drives its second word's address in the setup
 phase and its fourth word's address in the access phase, against the APB3
-rule that ``apb_paddr`` holds still. The model judges its error on the setup
-phase's address and writes the register that the access phase's address
-names, or none if that address names no writable register, as ``u_apb``
-does; the block specification does not say which address counts. A transfer is pending from the ``CTRL`` write until the second
-``pclk`` edge after edge *A*, as the block specification (section
-Configuration transfer) gives with two-stage synchronizers. Status registers
+rule that ``apb_paddr`` holds still. The model returns the error response of
+the setup phase's address. Where the two addresses differ in
+``apb_paddr[11:2]``, the write changes no register and starts no
+configuration transfer, as the block specification (section Registers) gives
+from release 1.1. Release 1.0's RTL writes the register that the access
+phase's address names, so the ``apb`` run fails on it. A transfer is pending
+from the ``CTRL`` write until the second ``pclk`` edge after edge *A*, as the
+block specification (section Configuration transfer) gives with two-stage
+synchronizers. Status registers
 cross without a specified cycle, so a status read compares only the bits that
 held still over the 16 ``pclk`` cycles before its setup edge, or since the last
 ``rst_n`` pulse if that is later, because the reset clears the status and its
@@ -147,14 +150,18 @@ reset_traffic    15000   11923          six ``rst_n`` pulses under traffic, one
 restart          20000   16765          channel 5 restarted by its MODE restart bit under       DR-8
                                         traffic, with a sample seven cycles before edge A;
                                         channel 3 is VSB
-apb              6000    5700           reset values, read-back masks, ID, unmapped and
+apb              6000    5722           reset values, read-back masks, ID, unmapped and
                                         read-only errors (``VSTART[7]`` among them), the
                                         170 unmapped addresses one address bit (2 to 11)
                                         away from a register, read and written, then the
                                         configuration read back, CTRL while pending,
-                                        CLEAR_ERR alone; two writes whose address moves
-                                        between CGAIN (0x010) and 0x110 from setup to
-                                        access phase, then CGAIN read
+                                        CLEAR_ERR alone; six writes whose word address
+                                        moves from setup to access phase (CGAIN to
+                                        0x110, 0x110 to CGAIN, ID to LOCK, SWEEP_START
+                                        to SWEEP_STEP, CTRL to CGAIN, CORNER to CTRL),
+                                        each followed by reads of both mapped addresses
+                                        and a legal write that lands; a write whose
+                                        address moves in bits 1 and 0 alone
 timing_slow      24000   18198          loop-latency references with the ramp at 6.952 Msym/s   DR-1
 ===============  ======  =============  ======================================================  =========
 
diff --git a/tests/cases/apb/apb.hex b/tests/cases/apb/apb.hex
index bb395fb..051f806 100644
--- a/tests/cases/apb/apb.hex
+++ b/tests/cases/apb/apb.hex
@@ -2434,12 +2434,120 @@ ffffffff
 00000010
 00000101
 00000110
-38000732
+20000732
+00000010
+00000a04
+ffffffff
+10000735
+00000010
+00000101
+00000000
+20000738
+00000010
+00000101
+ffffffff
+3800073b
 00000110
+00000202
+00000010
+2000073e
+00000010
 00000101
+ffffffff
+10000741
 00000010
-20000735
+00000202
+00000000
+20000744
 00000010
-00000a04
+00000202
+ffffffff
+38000747
+00000004
+0b0b0123
+00000024
+2000074a
+00000024
+081800c8
+ffffffff
+2000074d
+00000004
+43540106
+ffffffff
+10000750
+00000024
+0b0b0123
+00000000
+20000753
+00000024
+0b0b0123
+ffffffff
+30000756
+00000014
+00005a5a
+00000018
+20000759
+00000018
+00000376
+ffffffff
+2000075c
+00000014
+0000f59e
+ffffffff
+1000075f
+00000018
+00005a5a
+00000000
+20000762
+00000018
+00005a5a
+ffffffff
+30000765
+00000000
+00000b05
+00000010
+20000768
+00000010
+00000202
+ffffffff
+2000076b
+00000000
+00000000
+ffffffff
+1000076e
+00000010
+00000b05
+00000000
+20000771
+00000010
+00000b05
+ffffffff
+30000774
+00000020
+00000001
+00000000
+20000777
+00000000
+00000000
+ffffffff
+2000077a
+00000020
+00000af0
+ffffffff
+1000077d
+00000000
+00000001
+00000000
+20000780
+00000000
+00000001
+ffffffff
+3000078c
+00000020
+00000c3c
+00000022
+2000078f
+00000020
+00000c3c
 ffffffff
 00000000
diff --git a/tests/cases/apb/expect.hex b/tests/cases/apb/expect.hex
index 5fb0a37..b1028a2 100644
--- a/tests/cases/apb/expect.hex
+++ b/tests/cases/apb/expect.hex
@@ -10571,875 +10571,875 @@
 0000154e
 03fde0c0
 0000154f
-04e68f69
+04e50036
 00001551
-09080371
+091f12e3
 00001553
-01f5dd98
+01e5ce20
 00001555
-051b4f1d
+05120e71
 00001556
-06d40ccc
+06bd108f
 00001557
-08ef3333
+08066358
 00001558
-0ada4dc6
+0acd20a6
 00001559
-00ef7068
+00f3e0d1
 0000155a
-02e341e8
+020a628a
 0000155b
-0434416d
+04390fd9
 0000155d
-09f39197
+09fec1c6
 0000155f
-01e15264
+01f3c2f7
 00001560
-03fc3227
+031ad160
 00001561
-05277352
+053a71f3
 00001562
-07cdf016
+07e5e2ac
 00001563
-08fef144
+0806b132
 00001564
-0bea0ce1
+0bcacf44
 00001565
-00d3d18c
+00e0a27d
 00001567
-0416f14d
+041d609c
 00001568
-06e592e9
+06172304
 00001569
-09fc22aa
+090b3293
 0000156a
-0add9ed5
+0adc30fd
 0000156b
-01ddf0df
+01e56197
 0000156c
-0228309c
+021efe49
 0000156d
-05059dd4
+05f81ddb
 0000156f
-08f193b4
+0805a3cc
 00001571
-00ff120e
+000a31f4
 00001573
-04e32e01
+04d9bec6
 00001574
-07e7d30a
+07198304
 00001575
-09f09394
+090243b4
 00001576
-0bd67fee
+0be4c1f4
 00001577
-0111a237
+011bb1c4
 00001578
-03203db9
+03f5ad08
 00001579
-05cc4132
+05d58233
 0000157b
-08f8f38f
+0809038a
 0000157d
-00ffbf89
+00fd9f8f
 0000157f
-04e9325e
+04f602b1
 00001580
-06cde081
+06e8e2cb
 00001581
-09fb93d7
+090ab3cc
 00001582
-0af29e3d
+0ae1ef74
 00001583
-01eb9d31
+01e0dd9c
 00001584
-02ee3cac
+02cb0ed4
 00001585
-051ea060
+051f1fd4
 00001586
-07d2fdba
+07c750d1
 00001587
-08efc2c0
+08f962e8
 00001588
-0b083d62
+0be69de0
 00001589
-00019ea3
+00fcaea6
 0000158a
-03da5e88
+03d5f0e3
 0000158b
-0428aed4
+0422ee3f
 0000158f
-013391fa
+0138c14f
 00001591
-05029f0d
+05ff2f0a
 00001592
-06ff7c63
+06d31db9
 00001593
-09e13fe2
+09e17040
 00001594
-0af63fa3
+0af5203a
 00001595
-004392b1
+004991fc
 00001596
-02ff70f7
+020b40a9
 00001597
-04e9eea9
+04e66ef0
 00001599
-08dd0d93
+08d7bdee
 0000159b
-0117c03a
+01181006
 0000159d
-05003d7d
+05f9dd84
 0000159e
-071b4d34
+07f0fcd4
 0000159f
-09dd3da1
+09d93de2
 000015a0
-0bdb92a7
+0b040382
 000015a1
-00e1be65
+00df5e97
 000015a2
-0329c08e
+0322de73
 000015a3
-041f8e58
+041c0e1e
 000015a5
-08de4fb1
+08ddffdc
 000015a6
-0ae4c338
+0a0f337f
 000015a7
-01da6fbf
+01da3fe8
 000015a8
-02330e82
+02123cac
 000015a9
-051a4163
+051c113d
 000015aa
-06fcffc3
+06fb1fdc
 000015ab
-09ed126f
+09eef27b
 000015ad
-00f2521e
+00f39225
 000015af
-04f9535a
+04fca35f
 000015b0
-07d362aa
+07fda3cb
 000015b1
-0806e481
+0808147d
 000015b2
-0bff324c
+0b17c1be
 000015b3
 01f00267
 000015b4
-03298e2d
+03096ce2
 000015b5
-05ebe2ff
+05ed1306
 000015b7
-0906f46b
+0906246d
 000015b9
-00d0c120
+00d0510d
 000015bb
 04059221
 000015bc
-06d453f7
+060ac4ca
 000015bd
-08e171eb
+08e011d6
 000015be
-0a02f22b
+0a184190
 000015bf
-01cd3111
+01cc40df
 000015c0
-022490d5
+0223ef0e
 000015c1
-0525e154
+0525116a
 000015c3
-09d02f2b
+09d15ef0
 000015c5
-00f6c2a1
+00f2f290
 000015c6
-031ce351
+0338b150
 000015c7
-04227f7d
+0422ffa3
 000015c8
-07f44286
+0711f274
 000015c9
-08fbfe53
+08febe4e
 000015ca
-0befe2ac
+0b0d32be
 000015cb
-0115735f
+010ea382
 000015cd
-05fecda9
+05027daa
 000015ce
-06fd4031
+06009046
 000015cf
-0929ded3
+092c1f37
 000015d0
-0ae5b1d9
+0afb9271
 000015d1
-000431e9
+00ff51ed
 000015d2
-02098317
+0226b203
 000015d3
-04e0be36
+04e4edf7
 000015d5
-080dff0d
+08109f37
 000015d7
-01ea500a
+01ea9fca
 000015d9
-05d9d07c
+05d9101a
 000015da
-07e49f87
+07e5f0a2
 000015db
-09cfbf5b
+09d31ebf
 000015dc
-0bf3cf6e
+0bf0bfea
 000015dd
-00f41007
+00f44fdd
 000015de
-03f44093
+03fc30e6
 000015df
-04d93167
+04d590e7
 000015e1
-08cde0e4
+08cbd019
 000015e3
-010cf16d
+0106e195
 000015e5
-05d58040
+05d5bfa6
 000015e6
-06d42102
+06e55260
 000015e7
-09038270
+09f8d268
 000015e8
-0a121de4
+0afded99
 000015e9
-0010c1e7
+00073220
 000015ea
-02f28f0d
+02ec4fb6
 000015eb
-04da3f34
+04dede9d
 000015ec
-07eb21b1
+07fcf231
 000015ed
-081c41c1
+08123238
 000015ee
-0b25af02
+0b195e03
 000015ef
-0107709d
+010550b2
 000015f0
-0306bfbb
+03034f8c
 000015f1
-05e91f45
+05ed4ee6
 000015f3
-09069f57
+09098f81
 000015f5
-00089f42
+0009cf51
 000015f7
-04f54f54
+04f75f39
 000015f8
-06123ff8
+060f1f75
 000015f9
-08fd7e0d
+08040e0f
 000015fa
-0a15518c
+0a1e20cb
 000015fb
 01122f96
 000015fc
-0222f114
+0226dfcd
 000015fd
-05005eff
+0501af00
 000015ff
-090f8f4c
+0910af66
 00001601
-001cc0d6
+001df0a8
 00001603
-04164f20
+0415ef17
 00001604
-07232d98
+070bdcdc
 00001605
-0811f1c8
+081201c5
 00001606
-0be162a6
+0bf5f33a
 00001607
-0128b124
+012b909c
 00001608
-032ff0d8
+03307f47
 00001609
-0529efc4
+05290f6e
 0000160b
-0902b387
+0908437d
 0000160c
-0abef184
+0acda2fa
 0000160d
-002590a1
+0026efe8
 0000160e
-022a9f8b
+0222ce64
 0000160f
-0423601c
+0422ff9f
 00001610
-06197e51
+060a2db7
 00001611
-080a036e
+0814b33d
 00001613
-0100f12b
+0108410d
 00001615
-05119045
+05120fe8
 00001616
-070e81ac
+0718210d
 00001617
-0924d18c
+092aa0cb
 00001618
-0bd2a00d
+0bd6610b
 00001619
-00d89291
+00f14370
 0000161a
-03235ecd
+0317edfc
 0000161b
-0419b0d1
+041cc015
 0000161d
-08248f60
+081d9e85
 0000161f
-01dcf221
+01f6b300
 00001621
-05338152
+05372f86
 00001622
-0609a3c2
+0620b335
 00001623
-0903eeb6
+09f97ec0
 00001624
-0a060fc2
+0a048fa1
 00001625
-00017f34
+00f8df57
 00001626
-02278f1b
+021dce26
 00001627
-042b1104
+042c7f40
 00001629
-08efff4c
+08ec7002
 0000162b
-01082d41
+01e5cdbd
 0000162c
-0327cfd6
+031e6e63
 0000162d
-05f2c072
+05fae0e2
 0000162e
-07fed188
+07089187
 0000162f
-09faaf01
+09f17f79
 00001630
-0b105fe2
+0b0c8f58
 00001631
-00e8bef2
+00e47081
 00001633
-04c1108a
+04dbc343
 00001634
-06f67e20
+06ed6e78
 00001635
-08060dbe
+08e9be31
 00001636
-0aed2f5e
+0aeb1067
 00001637
-01da9194
+010192d3
 00001638
-021390b2
+02155f91
 00001639
-05c4d0c9
+05e6d370
 0000163b
-09fece5f
+09ea6f14
 0000163d
-00f2e08b
+000210fa
 0000163f
-04e9bfee
+04f39129
 00001640
-07028d81
+07ee1dbb
 00001641
-08f8d1a5
+0812c139
 00001642
-0bd63eec
+0bda8192
 00001643
-01092c7e
+01cd9e5c
 00001644
-03f4a11a
+0309612c
 00001645
-05fc3e19
+05e2cf6d
 00001647
-090563c0
+0938e13d
 00001649
-00071af2
+00b1cea4
 0000164b
-04ec6d10
+04cd5052
 0000164c
-06158f9e
+060baecf
 0000164d
-081991de
+0823eefb
 0000164e
-0afc3fe5
+0afd7028
 0000164f
-0108fe66
+01e62f7b
 00001650
-02ef1fa3
+02f500e2
 00001651
-05d12dfc
+05d9729e
 00001652
-070a206a
+070c6fba
 00001653
-0924deb3
+09ef0d95
 00001654
-0b353183
+0b220d00
 00001655
-001ff253
+001c9d83
 00001656
-03075d2f
+03d44f2f
 00001657
-04c7701d
+04060385
 00001659
-081fae21
+08de9e40
 0000165b
-012ed180
+01016cb6
 0000165d
-05d7a1b6
+052591f3
 0000165e
-06e9feee
+06e7b0be
 0000165f
-0913efc3
+09f5dee7
 00001660
-0a4371fe
+0a1f6bc9
 00001661
-001c8df7
+00d4cfd8
 00001662
-02226ccf
+02cace12
 00001663
-04eb11d6
+0423d047
 00001665
-080c70e9
+0805dedb
 00001667
-01027dc2
+01e6f19e
 00001669
-05e390f8
+051e40b9
 0000166a
-07e66dfc
+07d9f10b
 0000166b
-0901d143
+090d5f0c
 0000166c
-0b1670a5
+0b05ae8a
 0000166d
-0003011a
+00058ef2
 0000166e
-031f7fd7
+03f51e25
 0000166f
-04c91fd4
+042a1237
 00001671
-08e5814a
+08216fd7
 00001672
-0ae54f1d
+0afd21e7
 00001673
-0117a230
+01f2ad7e
 00001674
-02ff7277
+02237eed
 00001675
-05cc9e9e
+0525529d
 00001676
-060aa004
+06ffdf66
 00001677
-09c5efe9
+0935616d
 00001679
-0023ef1a
+00db10b5
 0000167b
-04fe5dac
+04f9424b
 0000167c
-071fe290
+07249db5
 0000167d
-08c5cd8f
+08332301
 0000167e
-0bdb5ef4
+0b064279
 0000167f
-011e5cf4
+01e7433c
 00001680
-03de3248
+03319047
 00001681
-05248da7
+05d9f240
 00001683
-09eecd74
+09130284
 00001685
-00168ec6
+00f05198
 00001687
-040c3ec8
+04f6d151
 00001688
-06fcf23a
+06232f67
 00001689
-08227fe2
+08df50a7
 0000168a
-0afb50b2
+0a0b3fb1
 0000168b
-010d00d6
+01ee2fa8
 0000168c
-02d9314c
+022ad0a3
 0000168d
-05dc3009
+0521af3d
 0000168f
-093b2081
+09c7612f
 00001691
-00f27041
+0007df44
 00001693
-04def07d
+0418ce8d
 00001694
-07c7df91
+0715732f
 00001695
-082cfdb0
+08f3d38e
 00001696
-0b1952f6
+0b064ca3
 00001697
-01cfa002
+011eedac
 00001698
-03ece22c
+03221ebb
 00001699
-050e110a
+05ea8fca
 0000169a
-06bd2ed1
+061c2407
 0000169b
-09071c63
+092842a5
 0000169c
-0a16e40c
+0a058bba
 0000169d
-00c9b222
+00fc0bff
 0000169e
-02fd42d6
+0211bd60
 0000169f
-042112bb
+04c94fed
 000016a1
-08ea0fd4
+080cdedd
 000016a3
-01ee32f9
+01d80e08
 000016a5
-050303f9
+05c66e51
 000016a6
-07e5116c
+07237013
 000016a7
-09f543b6
+09c9ce5b
 000016a8
-0bf5432f
+0b164d13
 000016a9
-00161fd7
+00001163
 000016aa
-030370d4
+03fe8f26
 000016ab
-04e90253
+04e31df3
 000016ad
-0821033b
+08ca71df
 000016af
-01167c61
+013b811c
 000016b1
-05f16ec0
+05157f38
 000016b2
-0612a339
+0608eca5
 000016b3
-093930a7
+09fe03a2
 000016b4
-0ada51a0
+0a26ce7a
 000016b5
-00f7bc7a
+00340e8b
 000016b6
-021b8e70
+02e591a3
 000016b7
-04f61cff
+042f3f29
 000016b8
-0720e08c
+07e3bebf
 000016b9
-0818607a
+0801a19b
 000016ba
-0bdcc120
+0b1fee8d
 000016bb
-01e3ee29
+010dbd9a
 000016bc
-03402f04
+03c561e8
 000016bd
-05daae46
+05117d4f
 000016bf
-09ddc213
+09d1bf53
 000016c1
-00ed0e1a
+000c2de5
 000016c3
-04bedfb9
+04e8ec2e
 000016c4
-06167ca5
+06e38322
 000016c5
-08c81284
+08bbff4e
 000016c6
-0aebc1cc
+0a080ddb
 000016c7
-0100dd50
+011cadff
 000016c8
-023d812e
+02c090ae
 000016c9
-05c93f1b
+05ec2caf
 000016cb
-09e7e1d8
+09db70b4
 000016cd
-0011ddc6
+00211e9c
 000016cf
-04eeee20
+0408fdea
 000016d0
-0709cd35
+07f972e6
 000016d1
-080f413d
+08070180
 000016d2
-0bea4276
+0bf75d3c
 000016d3
-01225e30
+0129aef5
 000016d4
-03fbf136
+03f53ef7
 000016d5
-050c4f0d
+0512bfa4
 000016d7
-090f901f
+090f3048
 000016d8
-0ae3b280
+0aed2d2e
 000016d9
-0026ed33
+002c2d85
 000016da
-02caef39
+02237d68
 000016db
-0414a0f5
+040cf163
 000016dc
-06080128
+06f3ef1a
 000016dd
-08e9fe9f
+08e91eb2
 000016df
-010c5cbd
+01089cb0
 000016e1
-0513c12d
+050f216b
 000016e2
-070c528b
+07df5e40
 000016e3
-09c60ef8
+09c3cff1
 000016e4
-0bf1d23d
+0be0aea0
 000016e5
-00e24e87
+00dd2f0e
 000016e6
-03e67e25
+03215eb3
 000016e7
-04128f1d
+0412ff26
 000016e9
-08c8f190
+08da22f4
 000016eb
-01d780ac
+01e081b9
 000016ed
-050dacd3
+05056cbb
 000016ee
-06128f99
+06f86116
 000016ef
-09f56378
+091a2322
 000016f0
-0a0d716d
+0aea80f5
 000016f1
-00f7e101
+0003411c
 000016f2
-02260f42
+02120236
 000016f3
-04fe4ca7
+04ec0ce4
 000016f5
-082662d0
+083b3fea
 000016f7
-01146038
+01101f30
 000016f9
-05e54f15
+05e18013
 000016fa
-071c5db0
+07183274
 000016fb
-0930d12b
+0926fdd0
 000016fc
-0b110f6a
+0b0fa0bd
 000016fd
-00031f5d
+00f8df83
 000016fe
-032b6022
+03123278
 000016ff
-04d2a234
+04f5b389
 00001700
-06250f88
+0606c256
+00001701
+0805df2f
 00001702
-0a027d10
+0a259e31
 00001703
-01daae00
+01d5b18e
 00001704
-0207af25
+020f0fbc
 00001705
-05da632f
-00001707
-080d4021
+0511c3cc
 00001709
-00d3bcc4
+00c6c251
 0000170b
-04f79150
+040f110f
 0000170c
-071fc20a
+07e92274
 0000170d
-09e69f13
+09f0118a
 0000170e
-0b05ec84
+0b225d3f
 0000170f
-01fe1dbe
+01dc0045
 00001710
-03fc8d62
+030fbd90
 00001711
-05080f15
+05f3ff46
 00001713
-08e94db0
+08df31c8
 00001715
-002ed02e
+00f72d21
 00001717
-04f73f17
+04f0b079
 00001718
-060a71df
+06eca19e
 00001719
-09108d8a
+09d56ff0
 0000171a
-0a1efede
+0a22af69
 0000171b
-01360088
+01f04cb9
 0000171c
-0214ad83
+021a4dba
 0000171d
-05dda09c
+050d4213
 0000171e
-07fb3108
+07f1d09d
 0000171f
-082c7f41
+08ddbe16
 00001720
-0b235206
+0b24d1ee
 00001721
-0013fe5f
+00df2ff8
 00001722
-031a4fb2
+03192f70
 00001723
-04dd0126
+041b91c5
 00001725
-0924007a
+09ebbe14
 00001727
-01ef2d8e
+01f26286
 00001729
-05ec205e
+050e60ef
 0000172a
-06fc613f
+06f52111
 0000172b
-0818aee0
+08e1b016
 0000172c
-0a09f3be
+0a1e434b
 0000172d
-00deaf7e
+00188181
 0000172e
-02031151
+020c3117
 0000172f
-04e8c002
+040e6124
 00001731
-0928dc05
+09c382cf
 00001733
-01d660e3
+012c0005
 00001735
-05d0e04e
+0526b1b5
 00001736
-07fe20f9
+07fd10fc
 00001737
-0832dbb7
+08c353c1
 00001738
-0bfe1353
+0b1fb2aa
 00001739
-00ca8006
+00351072
 0000173a
-03f31fba
+03f3b05f
 0000173b
-04c5dfb6
+042fc219
 0000173c
-06f34fd6
+06f3500a
 0000173d
-090c2e6d
+09f511a2
 0000173e
-0a14a214
+0a272013
 0000173f
-01c8bfba
+0137901b
 00001740
-02fb3cca
+02d07ec1
 00001741
-05d83e2f
+051b728f
 00001743
-08d9c024
+08243f3f
 00001745
-00dad171
+001e9e0a
 00001747
-04f59dbe
+04049255
 00001748
-07ecf050
+07f1c0d8
 00001749
-09e22e63
+09265092
 0000174a
-0b2850f7
+0b1a3ddb
 0000174b
-01eb6232
+0103ad75
 0000174c
-030c1bf5
+03c27e8b
 0000174d
-050aaf0a
+05f5c0fa
 0000174f
-08172c95
+0810a38d
 00001751
-00e5503c
+00130ed0
 00001753
-04175035
+04e8801c
 00001754
-06f9d2d7
+061d0227
 00001755
-0922dead
+09fac28a
 00001756
-0a1e0040
+0a036e22
 00001757
-01db0ea4
+0128ff33
 00001758
-02204e23
+02de5e3d
 00001759
-051a201c
+05e73088
 0000175b
-08f30229
+08e76e4f
 0000175d
-00e87fda
+000e6ed0
 0000175f
-040bdfe0
+04f74083
 00001760
-0700f35b
+0731c14f
 00001761
-09cbe242
+09eaec43
 00001762
-0b114ffa
+0bfa2efe
 00001763
-01021136
+01ed1fb5
 00001764
-03316052
+03f01d0f
 00001765
-05f4d02b
+05062f65
 00001766
-06ed00ca
+060bd13c
 00001767
-08d03fd1
+0805ad06
 00001768
-0a151ffb
+0af35ef2
 00001769
-00041fbe
+0003504b
 0000176a
-022d40cb
+02eb1d5f
 0000176b
-04ecdff2
+040bbf0c
 0000176d
-09d9bf59
+0904cd8a
 0000176f
-01e9cd7b
+01273e7f
 00001771
-05f7cf01
+0511fff0
 00001772
-07d44e9f
+07f312ef
 00001773
-08d510c2
+08e63dba
 00001774
-0b0f6fff
+0bf3cf72
 00001775
-00d47e50
+000fdcf2
 00001776
-030f5012
+03f36f76
 ffffffff
diff --git a/tests/model/test_pipeline.py b/tests/model/test_pipeline.py
index 2dd78d6..9bbcc61 100644
--- a/tests/model/test_pipeline.py
+++ b/tests/model/test_pipeline.py
@@ -293,14 +293,41 @@ class Registers(unittest.TestCase):
 
     def test_moved_address_writes_change_nothing(self):
         ordered = sorted(self.transfers, key=lambda t: t.edge)
-        moved = [t for t in ordered if t.access_address is not None]
-        self.assertEqual([(t.address, t.access_address, t.pslverr) for t in moved],
-                         [(rg.CGAIN, rg.CGAIN | 0x100, 0), (rg.CGAIN | 0x100, rg.CGAIN, 1)])
-        reads = [t for t in ordered if t.kind == 2 and t.address == rg.CGAIN]
-        before = [t for t in reads if t.edge < moved[0].edge][-1]
-        after = [t for t in reads if t.edge > moved[-1].edge][0]
-        self.assertNotEqual(moved[0].data & 0x0F0F, before.prdata)
-        self.assertEqual(after.prdata, before.prdata)
+        moved = [t for t in ordered if t.access_address is not None and (t.address ^ t.access_address) & ~3]
+        cases = support.bench_runs.MOVED_WRITES
+        self.assertEqual([(t.address, t.access_address, t.data) for t in moved], [case[:3] for case in cases])
+        self.assertEqual([t.pslverr for t in moved], [0, 1, 1, 0, 0, 0])
+        masks = rg.config_masks(6)
+        for t, (setup, access, data, target) in zip(moved, cases):
+            with self.subTest(setup=hex(setup), access=hex(access)):
+                index = ordered.index(t)
+                mapped = [a for a in (access, setup) if a != support.bench_runs.MOVED_ADDRESS]
+                reads = ordered[index + 1:index + 1 + len(mapped)]
+                write, read = ordered[index + 1 + len(mapped):index + 3 + len(mapped)]
+                self.assertEqual([(r.kind, r.address) for r in reads], [(2, a) for a in mapped])
+                for r in reads:
+                    if r.address == rg.CTRL or r.address in masks:
+                        before = [b for b in ordered[:index] if b.kind == 2 and b.address == r.address][-1]
+                        self.assertEqual((r.prdata, r.pslverr), (before.prdata, 0))
+                expected = 1 if target == rg.CTRL else data & masks[target]
+                self.assertNotIn(expected, [r.prdata for r in reads])
+                self.assertEqual((write.kind, write.address, write.data, write.pslverr), (1, target, data, 0))
+                self.assertEqual((read.kind, read.address, read.prdata), (2, target, expected))
+
+    def test_moved_write_to_ctrl_requests_no_transfer(self):
+        model = support.simulated("apb").model
+        ordered = sorted(self.transfers, key=lambda t: t.edge)
+        moved = [t for t in ordered if t.access_address == rg.CTRL][0]
+        legal = [t for t in ordered if t.kind == 1 and t.address == rg.CTRL and t.edge > moved.edge][0]
+        later = [e for e in model.apply_edges if cm.clk_time(e) > moved.setup_time]
+        self.assertEqual(later, [tr.apply_edge(legal.edge)])
+
+    def test_address_moving_in_bits_one_and_zero_lands(self):
+        ordered = sorted(self.transfers, key=lambda t: t.edge)
+        moved = [t for t in ordered if t.access_address is not None and not (t.address ^ t.access_address) & ~3]
+        self.assertEqual([(t.address, t.access_address, t.pslverr) for t in moved], [(rg.CORNER, rg.CORNER | 2, 0)])
+        read = ordered[ordered.index(moved[0]) + 1]
+        self.assertEqual((read.kind, read.address, read.prdata), (2, rg.CORNER, moved[0].data & 0xFFFF))
 
     def test_ctrl_while_pending(self):
         ctrl = [t for t in sorted(self.transfers, key=lambda t: t.edge) if t.address == rg.CTRL and t.edge > 300]
