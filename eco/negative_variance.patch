--- a/doc/specification.rst
+++ b/doc/specification.rst
@@ -175,7 +175,7 @@
      - w, any M term or any S term was clamped by sat18
    * - 2
      - negative variance
-     - S00 < 0 or S11 < 0
+     - S00 < 0 or S11 < 0, which also clears the mask
    * - 3
      - phi wrapped
      - the 18-bit position P0 lies outside -2^15 to 2^15 - 1
@@ -184,7 +184,7 @@
      - \|cot theta\| is above the edges of bins 0 to 5
    * - 5
      - empty mask
-     - the bin mask is zero
+     - the bin mask is zero, as it is in every record with bit 2 set
 
 Coefficient table
 -----------------
@@ -305,9 +305,13 @@
   2^16 taken as a signed number from -2^15 to 2^15 - 1, and \|-2^15\| = 2^15.
 * eta bin e has its centre at c_e = -6,144 + 4,096 * e and a half-width of
   2,560. It is touched when \|face_eta - c_e\| <= 2,560 + h_eta.
-* Bit 8e + p of the mask is set when both eta bin e and phi bin p are touched.
+* Bit 8e + p of the mask is set when both eta bin e and phi bin p are touched
+  and status bit 2 is clear.
 
-Status bit 5 is set when the mask is zero.
+Status bit 5 is set when the mask is zero. A record with status bit 2 set
+has a zero mask and status bit 5 set, while its other fields follow the rules
+above. A negative variance means that the transported covariance lost its
+meaning in rounding or saturation, so its 3-sigma box must not be matched.
 
 Tile
 ----
--- a/model/gen_vectors.py
+++ b/model/gen_vectors.py
@@ -332,9 +332,11 @@
     status_cases = [
         ((), make_track(x=(0, 1000, 0, 500, 0), terms={(1, 1): 400, (3, 3): 900})),
         ((model.STATUS_COVARIANCE_SATURATED,), make_track(x=(-32768, 1000, 0, 500, 0))),
-        ((model.STATUS_NEGATIVE_VARIANCE,), make_track(x=(0, 1000, 0, 500, 0), terms={(1, 1): -400})),
-        ((model.STATUS_NEGATIVE_VARIANCE,), make_track(x=(0, 1000, 0, 500, 0), terms={(3, 3): -1})),
-        ((model.STATUS_NEGATIVE_VARIANCE,),
+        ((model.STATUS_NEGATIVE_VARIANCE, model.STATUS_EMPTY_MASK),
+         make_track(x=(0, 1000, 0, 500, 0), terms={(1, 1): -400})),
+        ((model.STATUS_NEGATIVE_VARIANCE, model.STATUS_EMPTY_MASK),
+         make_track(x=(0, 1000, 0, 500, 0), terms={(3, 3): -1})),
+        ((model.STATUS_NEGATIVE_VARIANCE, model.STATUS_EMPTY_MASK),
          make_track(x=(0, 1000, 0, 500, 0), terms={(1, 1): -131, (3, 3): -7000})),
         ((model.STATUS_PHI_WRAPPED,), make_track(x=(0, 32000, 2000, 500, 0))),
         ((model.STATUS_PHI_WRAPPED,), make_track(x=(0, -32000, -5000, 500, 0))),
--- a/model/test_txp_model.py
+++ b/model/test_txp_model.py
@@ -318,10 +318,6 @@
     ])
     cases = [
         ((model.STATUS_COVARIANCE_SATURATED,), make_track(x=(-32768, 1000, 0, 500, 0)), UNIT_TABLE),
-        ((model.STATUS_NEGATIVE_VARIANCE,),
-         make_track(x=(0, 1000, 0, 500, 0), terms={(1, 1): -400}), UNIT_TABLE),
-        ((model.STATUS_NEGATIVE_VARIANCE,),
-         make_track(x=(0, 1000, 0, 500, 0), terms={(3, 3): -1}), UNIT_TABLE),
         ((model.STATUS_PHI_WRAPPED,), make_track(x=(0, 32000, 0, 500, 0)), offset_table),
         ((model.STATUS_BEYOND_LAST_EDGE,), make_track(x=(0, 1000, 6001, 500, 0)), UNIT_TABLE),
         ((model.STATUS_BEYOND_LAST_EDGE,), make_track(x=(0, 1000, -32768, 500, 0)), UNIT_TABLE),
@@ -332,6 +328,12 @@
          make_track(x=(32767, 100, 0, 0, 32767)), saturating_table),
         ((model.STATUS_POSITION_SATURATED, model.STATUS_EMPTY_MASK),
          make_track(x=(32767, 0, 150, 100, 32767)), saturating_table),
+
+        # a negative variance clears the mask of a box that lies on bins
+        ((model.STATUS_NEGATIVE_VARIANCE, model.STATUS_EMPTY_MASK),
+         make_track(x=(0, 1000, 0, 500, 0), terms={(1, 1): -400}), UNIT_TABLE),
+        ((model.STATUS_NEGATIVE_VARIANCE, model.STATUS_EMPTY_MASK),
+         make_track(x=(0, 1000, 0, 500, 0), terms={(3, 3): -1}), UNIT_TABLE),
     ]
     for bits, track, image in cases:
         check_equal(run(track, image).record.status, status_bits(*bits), f"status for bits {bits}")
@@ -545,17 +547,18 @@
     face_eta = p[1][0]
     h_phi = half_width(s[0][0])
     h_eta = half_width(s[2][0])
+    negative = s[0][0] < 0 or s[2][0] < 0
     mask = 0
     for e in range(4):
         for q in range(8):
             phi_distance = (face_phi - q * 8192 + 2 ** 15) % 2 ** 16 - 2 ** 15
-            if (abs(phi_distance) <= 5120 + h_phi
+            if (not negative and abs(phi_distance) <= 5120 + h_phi
                     and abs(face_eta - (-6144 + 4096 * e)) <= 2560 + h_eta):
                 mask |= 1 << (8 * e + q)
 
     flags = [p[0][1] or p[1][1],
              w[1] or any(term[1] for row in m for term in row) or any(term[1] for term in s),
-             s[0][0] < 0 or s[2][0] < 0,
+             negative,
              not -2 ** 15 <= p[0][0] < 2 ** 15,
              beyond,
              mask == 0]
--- a/model/txp_model.py
+++ b/model/txp_model.py
@@ -335,14 +335,15 @@
     face_eta = position[1]
     h_phi = hw(s[0])
     h_eta = hw(s[2])
-    mask = bin_mask(face_phi, face_eta, h_phi, h_eta)
+    negative = s[0] < 0 or s[2] < 0
+    mask = 0 if negative else bin_mask(face_phi, face_eta, h_phi, h_eta)
 
     status = 0
     if any(position_clamped):
         status |= 1 << STATUS_POSITION_SATURATED
     if w_clamped or any(any(row) for row in m_clamped) or any(s_clamped):
         status |= 1 << STATUS_COVARIANCE_SATURATED
-    if s[0] < 0 or s[2] < 0:
+    if negative:
         status |= 1 << STATUS_NEGATIVE_VARIANCE
     if not -(1 << 15) <= position[0] < (1 << 15):
         status |= 1 << STATUS_PHI_WRAPPED
--- a/rtl/tile/txp_tile_output.sv
+++ b/rtl/tile/txp_tile_output.sv
@@ -41,6 +41,7 @@
   logic record_clk;
   logic out_enable;
   logic out_clk;
+  logic negative;
   logic [5:0] status;
 
   // Tag and position wait in copies that move on once a window, until the
@@ -118,12 +119,15 @@
     record_variance_flag <= variance_flag != '0;
   end
 
+  // a negative variance empties the mask
+  assign negative = record_variance[0][17] || record_variance[2][17];
+
   assign status[0] = record_position_flag;
   assign status[1] = record_variance_flag;
-  assign status[2] = record_variance[0][17] || record_variance[2][17];
+  assign status[2] = negative;
   assign status[3] = phi_wrapped;
   assign status[4] = record_beyond;
-  assign status[5] = empty;
+  assign status[5] = empty || negative;
 
   // output register, zero while no record leaves
   always_ff @(posedge clk) begin
@@ -149,7 +153,7 @@
     if (!reset_n || !track_line[FINISH + 3]) begin
       out_data <= '0;
     end else begin
-      out_data <= {status, record_tag, mask, record_variance[2], record_variance[1], record_variance[0],
+      out_data <= {status, record_tag, negative ? 32'd0 : mask, record_variance[2], record_variance[1], record_variance[0],
                    record_position[1], face_phi};
     end
   end
--- a/tb/txp_ref_pkg.sv
+++ b/tb/txp_ref_pkg.sv
@@ -100,6 +100,7 @@
     bit beyond;
     bit position_clamped;
     bit covariance_clamped;
+    bit negative;
     longint eta_distance;
     longint phi_distance;
     logic [15:0] difference;
@@ -150,9 +151,10 @@
     face_phi = field(position[0][15:0]);
     face_eta = position[1];
 
-    // bin mask from the 3-sigma half-widths
+    // bin mask from the 3-sigma half-widths, none with a negative variance
     h_phi = half_width(s[0]);
     h_eta = half_width(s[2]);
+    negative = (s[0] < 0) || (s[2] < 0);
     mask = '0;
     for (int e = 0; e < 4; e++) begin
       eta_distance = face_eta - (-6144 + 4096 * e);
@@ -161,13 +163,13 @@
         difference = 16'(face_phi - longint'(p * 8192));
         phi_distance = field(difference);
         if (phi_distance < 0) phi_distance = -phi_distance;
-        if (phi_distance <= 5120 + h_phi && eta_distance <= 2560 + h_eta) mask[8 * e + p] = 1'b1;
+        if (!negative && phi_distance <= 5120 + h_phi && eta_distance <= 2560 + h_eta) mask[8 * e + p] = 1'b1;
       end
     end
 
     status[0] = position_clamped;
     status[1] = covariance_clamped;
-    status[2] = (s[0] < 0) || (s[2] < 0);
+    status[2] = negative;
     status[3] = (position[0] < -32768) || (position[0] > 32767);
     status[4] = beyond;
     status[5] = (mask == 0);
--- a/tests/cases/vectors/records.hex
+++ b/tests/cases/vectors/records.hex
@@ -904,9 +904,9 @@
 214e4c00008001fff800001fff8fe003983a
 014e3c000404000384000000190007d003e8
 0bc100010000000100fff00020001133c3e8
-11e0b800040400000000003fe70007d003e8
-11792000040403ffff000000000007d003e8
-11a12400040403e4a800003ff7d007d003e8
+91e0b800000000000000003fe70007d003e8
+91792000000003ffff000000000007d003e8
+91a12400000003e4a800003ff7d007d003e8
 20746c0040400000000000000000000380e8
 2269c400400000000000000000000fa07f18
 416b28000404000000000000000003e804e2
@@ -943,7 +943,7 @@
 000000000404000000000000001000000000
 000000000404000000000000000000000000
 000000000404000000000000002000000000
-10000000040400000000003ffff000000000
+90000000000000000000003ffff000000000
 000000000404000000000000000ffffc0020
 00000000040400000000000000000007ffe0
 000000000404000000000000000ffffc0020
@@ -957,24 +957,24 @@
 08000000040401ffffc1f401c1801773f830
 00000000040400000000001ffffffc1800fa
 08000000040400000000001ffffffc1800fa
-1000000004000000007ffff87d001773f830
-1800000004000000007ffff87d001773f830
+9000000000000000007ffff87d001773f830
+9800000000000000007ffff87d001773f830
 00000000040401ffffe000c200001773f830
 08000000040401ffffe000c200001773f830
 20000000040401fff800001fff8ffc180000
 24000000040401fff800001fff8ffc180000
 800000000000000300ffd000600800003448
 840000000000000300ffd000600800003448
-180000000404000000000020000ffc1800fa
-180000000404000000000020000ffc1800fa
-1800000004000200003e0c3e3e801773f830
-1800000004000200003e0c7e3e801773f830
-100000000404000000000020000ffc1800fa
-180000000404000000000020000ffc1800fa
+980000000000000000000020000ffc1800fa
+980000000000000000000020000ffc1800fa
+9800000000000200003e0c3e3e801773f830
+9800000000000200003e0c7e3e801773f830
+900000000000000000000020000ffc1800fa
+980000000000000000000020000ffc1800fa
 00000000040000000080000783001773f830
 08000000040000000080000783001773f830
-1000000004000200001ffffe00001773f830
-1800000004000200001ffffe00001773f830
+9000000000000200001ffffe00001773f830
+9800000000000200001ffffe00001773f830
 000000000010000100fff000200ff6a04000
 000000010000000100fff00020000963c001
 080000010000000100fff00020000963c000
@@ -1098,10 +1098,10 @@
 08469c00020201ffffc8fb4587cfc867e4d4
 607ad8000001802648ff46cfad1fafa7b659
 01f490c0c000006dd502fbc443904183954f
-18000000040403fffafffebfffa000000000
+98000000000003fffafffebfffa000000000
 b8000000000003fff60001bfffa470fbe3c0
 a80000000000000002000080002400000000
-18000200000003fff680001ffff07103e3c0
+98000000000003fff680001ffff07103e3c0
 000000000404000000000000000000000001
 000000000404000000000000000000000000
 000000000404000000000000000000040000
@@ -1115,7 +1115,7 @@
 a00000000000000000000000000470fbe3c0
 a00000000000000000000000000c00040001
 bc00000000000200008000200007ffffffff
-180000000404020000800020000000000000
+980000000000020000800020000000000000
 bc0000000000020000800020000800000000
 08000000040401ffff7fffdffff000000000
 ac000000000001ffff80001ffff7fffc0000
@@ -1131,24 +1131,24 @@
 b8000000000001ffff7fffe0000bfff7fffd
 a8000000000001ffe480021ffffc00040001
 abaea000000001ffff82931f5a4a543c6af6
-1188d400040003fe6c0375801da00c13fc32
+9188d400000003fe6c0375801da00c13fc32
 8955b400000001ffff80001ffff0e683c660
-117e5004000003fd5dfdc8fffeb08284058b
+917e5000000003fd5dfdc8fffeb08284058b
 020110000404000000000000000000000000
 93d69000000003e005fc9cbe005f000804a8
 02cb00000404000000000000000000000000
 02ad98000404000000000000000000000000
 8902f000000001ffff7fffdffffedd4bb752
-12039400040403fd9700028004dffb780000
+92039400000003fd9700028004dffb780000
 ba8d640000000200007fffe00002355472aa
 bab14c0000000200007fffe0000a90705be7
 a83f3000000001ffff80001ffffa356072a5
 02b29c000404000000000000000000000000
 032a58000404000000000000000000000000
-1317220000000313273dc1f08f50530feb41
+9317200000000313273dc1f08f50530feb41
 80d1dc00000000e074c7e30e072f19e83986
 90a898000000001e300008bfdfc0abe3fe7b
-11654800030003e002fdf97ff33fea7fd22a
+91654800000003e002fdf97ff33fea7fd22a
 019b4c000404000000000000000000000000
 00f58c000404000000000000000000000000
 baaccc0000000200008000200005d6087582
@@ -1164,17 +1164,17 @@
 00baa40000040001e6000041b36ff21bfda6
 99f5e80000000200007fffe00001bba39119
 8b6b2400000001ffff80001ffff19c2398f9
-100ca001000003fdd3007dfee030183bc39e
-13466002040003fe70f802fe08b00977ed1d
-189e4c000002020000800020000f7d9bdf66
-12ea38000800002001050bfee7f017301578
+900ca000000003fdd3007dfee030183bc39e
+93466000000003fe70f802fe08b00977ed1d
+989e4c000000020000800020000f7d9bdf66
+92ea38000000002001050bfee7f017301578
 032618000404000000000000000000000000
 02045c000404000000000000000000000000
 b91ac800000001ffff06163e7ac32e2c3477
 bf016c0000000200007fffe000080003ffff
 a946ec00000001ffff80001ffffdd35b8b29
 091fd000000c0dffff80001fffffa798161a
-104a3404000003ffaaffd9819d704b9c031e
+904a3400000003ffaaffd9819d704b9c031e
 00db20000404000fc7ff910018dffd1ffedf
 b824740000000200007fffe0000a96985a5d
 b9d3f400000000b6c07fffe00009bfc39013
@@ -1187,28 +1187,28 @@
 bd7b8000000003586b7fffe000080003ffff
 a3cc1800000000978825e2097882d0f3b43c
 013804000404000000000000000000000000
-11f02c00010003e00400c7be006ff37bc3d5
-1274f000040403e002004f7ffce001f005c8
+91f02c00000003e00400c7be006ff37bc3d5
+9274f000000003e002004f7ffce001f005c8
 b9a4100000000200008000200005c2c870b2
 ab64c800000001ffff80001ffff41a83f95e
-110be404000003fedbff66bff4a0553bffff
+910be400000003fedbff66bff4a0553bffff
 a90f7c00000001ffff80001ffff9f7cb820b
 02e23c000404000000000000000000000000
 a8e93c000000019f1a86291ffff27a04617e
 bb4d740000000200007ffff2acf2b7bc5210
 008fcc000404000000000000000000000000
-1a3860000c00020000800020000036900da4
+9a3860000000020000800020000036900da4
 999e6c0000000200007fffe000010ef7bc42
 991b600000000200007fffe0000e583869f1
 026c18000404000000000000000000000000
 a9e78000000001ffff80001ffff57733a237
 99a840000000020000b48a9ffffe825c5f6a
 022e0c000004001e780036c02c3fe823fbbd
-13a220000400030b403c01b14b402db3f494
+93a220000000030b403c01b14b402db3f494
 0036ec000404000000000000000000000000
 b8dab00000000200008000200002ca9bb2a6
 aa98fc00000001ffff7fffdffffbf0ebfc3a
-104df800040003e8df0239fff5b013140297
+904df800000003e8df0239fff5b013140297
 aaa8bc00000001ffff80001ffff275f46282
 b17010000000038fb31c10b8fbf97493a2d9
 91cf7800000003fd8a03637fe1b093bc2d6f
@@ -1218,7 +1218,7 @@
 03f3cc000404000000000000000000000000
 ae921800000001ffff80001ffff7fffc0000
 8a19d000000001ffff7fffdfffff2263c898
-1052e400040403fe78ff54c02be004080000
+9052e400000003fe78ff54c02be004080000
 81ef1800000000d5b4c9148e1a60c7c3ce10
 01a2e0000808001f91007f811a4ffc40190c
 a93c2800000001ffff80001ffffc77ffe203
@@ -1241,18 +1241,18 @@
 03ffc0000404000000000000000000000000
 0399d8000404000182004640000001f80000
 bbcc8c000000020000acd5dffff68c345cf0
-1ab1100000000a00007fffe0000f93b41b17
+9ab1100000000200007fffe0000f93b41b17
 9a12bc0000000200008000200000cb4032d0
 bcce08000000028a8b80001ffff80003ffff
 bb27a40000000200007fffe000069b7c591e
 000e24000404000000000000000000000000
-120c400000010001fa003a3e001f8c8bc5dc
+920c400000000001fa003a3e001f8c8bc5dc
 a846c000000001ffff80001ffffb9e641869
 a98a7800000000dd3a374e8dd3a5035840d6
 9addb40000000200007fffe0000e1bf07903
 ba05ec000000020000800020000cfae03eb8
 8377b800000000c126cfb70c122e3180739f
-10f54000040403ff0803a880213ffd1fffff
+90f54000000003ff0803a880213ffd1fffff
 b82b000000000200007fffe0000b5b10293e
 a050e400000001f4727d1c9f472bca4bf292
 aa1c9c00000001ffff80001ffffacc3c4cf3
@@ -1260,17 +1260,17 @@
 b8b5540000000200007fffe0000d24dfb6cb
 98d5f00000000200007fffe00000c583cea0
 88869c00000001ffff7fffdffffe323b8c8e
-11169800000403e198f80180387fec980001
+91169800000003e198f80180387fec980001
 ab220c00000001ffff7fffdffff3bdc3ef70
 b8ccbc0000000200007fffe0000c25ebf688
 b3af3c00000002ac66ab19aac6658f9063e4
 b0efb400000002c72a4e352c72ebe0b807d0
-13c35400000403fe420000be00bfdeb800de
+93c35400000003fe420000be00bfdeb800de
 aaa02400000001ffff80001ffffd8d439caf
 b8f9d00000000200007fffe0000ad2fc4b44
 9bbcb80000000200007fffe0000ea63c5674
 bbdf8c0000000200007fffe0000aac6c54e8
-12f4a8020000001c3bf800fffe20175fe79a
+92f4a8000000001c3bf800fffe20175fe79a
 883a1800000001ffff80001ffff1674ba62f
 0221b0000404000000000000000000000000
 00d73400020605f5687d5a1f568fb79bede6
@@ -1280,15 +1280,15 @@
 996aa80000000200007fffe00000f153c3ac
 bbf6900000000200007fffe0000d4bebad05
 014e98000404000000000000000000000000
-10d15002000003f4300323809e501d93e2ea
-136e3c0002000023c6fefafb6d5fe24be34c
+90d15000000003f4300323809e501d93e2ea
+936e3c0000000023c6fefafb6d5fe24be34c
 0207dc00000018169e03f605994f9a483599
-1024b000000013ed3df6cf06b5af836443aa
+9024b000000003ed3df6cf06b5af836443aa
 015ab0000004040e16fa6cc3d51fbcebfbba
-13730c00000403f107ff9980348fdc0402ce
+93730c00000003f107ff9980348fdc0402ce
 93170400000003f9ef017b42b110df77f574
-12560400000007cb38f3cab64effa41006b7
-130ee00000000ffbdcf9a0bb704fa2b01105
+92560400000003cb38f3cab64effa41006b7
+930ee000000003fbdcf9a0bb704fa2b01105
 91f334000000004c390985bb9d309167bf4f
 b327d000000003f3d20116494b20c3b45e44
 8214e800000000002ffeb1046eff73bfc9e9
@@ -1306,16 +1306,16 @@
 d2751c00000003e2b40a02c60e1f420fe24c
 012c20020400001205f9414827301cbff3ad
 82528000000000469a04cd82180ec45bb0ca
-11d7ac00020003ea54f7747dc39fd03be6c7
-7174088000000009bc05f03fe8705e139e1c
+91d7ac00000003ea54f7747dc39fd03be6c7
+f174080000000009bc05f03fe8705e139e1c
 004164020604000600fca144a38ff6a7f568
 83b1f00000000018f2fe3d44e9eec8f02389
 037c58300000001e760679031ca07fe4517f
 d00dbc00000003ef42fcc6bff5d0fcffdc02
 80e10c000000003751110640753f51142496
 934568000000001465eca9ff70fedda814ec
-301b6c00002023f705ddfdb93e4fb858623e
-510de008000000165a02f13600d081801606
+b01b6c00000003f705ddfdb93e4fb858623e
+d10de000000000165a02f13600d081801606
 018ed8000008080763ffae41602fbb481c7b
 81da8400000000070d003681b79f71dc0d61
 83f70c00000000049afff7446010c3fff157
@@ -1326,26 +1326,26 @@
 d0d77800000003edfeecd5f5b5ef3a83cf18
 9025f400000003cf87e1ddf2fb5ef6a02919
 0123500000040007adfadb07c45ff477feb1
-119df800020607f385f50440117fc2dbec24
+919df800000003f385f50440117fc2dbec24
 d33a4c00000003ffb502c2413a014a0bf80f
-13faf0020200000387ffc97ff6400053d8dd
+93faf0000000000387ffc97ff6400053d8dd
 03a780003000000fc6f2f78574400fac5187
 039d4400020000046200a6c0768fe4fbe8ac
-31fa4820000003f2b3f4703b41a05b246396
-5052c80000018000ebfa7bfcb7ffa08bae9f
+b1fa4800000003f2b3f4703b41a05b246396
+d052c80000000000ebfa7bfcb7ffa08bae9f
 0306e000000300179a00b1c12affa157d36e
 9257c0000000005ae40b447b6f60e9e454b0
-12c9a400100003f9bbfb5ebea1d020b43655
-12137c000c0c00020300a4fbeffff8640c84
+92c9a400000003f9bbfb5ebea1d020b43655
+92137c00000000020300a4fbeffff8640c84
 817e8c000000000ffaff7280784114bc10a7
 013e280002040014fcfaa804891fd367eb49
 00160c0000040013c1ff8682402fe8d8097b
-11972400000403f9f909b0366b8fe4d00318
-13417000000403e05704413ea71fd3a3fbad
-11f620000060000e190d9bb9831ff1bc73ba
+91972400000003f9f909b0366b8fe4d00318
+93417000000003e05704413ea71fd3a3fbad
+91f620000000000e190d9bb9831ff1bc73ba
 c14d840000000003e000900036216407b311
 0256180300000016d3ffa80091c016bbd1a4
-13ce3000000007eff900b8fe98efa83c01e5
+93ce3000000003eff900b8fe98efa83c01e5
 0a70be060400003c0803564358f04037f46e
 809a200000000039a2038501303090ebdbd4
 03ec3400003030192afc21c5829fbed44b91
@@ -1356,20 +1356,20 @@
 00c9f4000010100e39007601280fc7804a6d
 01c94000000c000e78fe5983a08fd7700dcf
 03fc5c00000204425e02a6c6ebaf8773ef5e
-13fc7c00001013f509084f7b117fbc5034e6
-3137d4004000000e5b1e107260e01ce38770
+93fc7c00000003f509084f7b117fbc5034e6
+b137d4000000000e5b1e107260e01ce38770
 0397440200000033c40231c7ada0140be864
 81fed00000000011a3feafc21770d1980caf
 03a49d800000000313f368c0902076d3b3e7
 0343c4020200000693fa494379b0011be71e
-11635800000004124d003afaab2fb2e40495
+91635800000000124d003afaab2fb2e40495
 a3f0d40000000020df044300e550aedc74d0
 017fe80002020009f6f61e02720fb66bd63d
 0a7e340400000039710542c0c3a04f5c05ff
 000ae000000c00024dff1901db5fcc180b6d
 03bba00000000411d6fb8402e20fab57f82b
 001af0000010002bb0fccdc76d6feb4442dd
-10b11c00000803e9880ba9bb5c7fd0f01537
+90b11c00000003e9880ba9bb5c7fd0f01537
 e0d36c00000000092001b040cf7f50b467af
 026198000200000c5efb3743876ff123df9e
 911a7c000000001b7e0d59bfd18f6f545a6d
@@ -1378,24 +1378,24 @@
 01a8940030300015b8fae44767eff93c4f51
 015460020200001686fe53808f4ff4b3e780
 c092c4000000001b7805c2c0329f1bac164f
-10179002040003fd1e05643e9f503607f14a
+90179000000003fd1e05643e9f503607f14a
 d0556800000003fbf101be7bc4e0d4cc3cdc
-13b7d80000000bef27ff81837d0fb7f415cc
+93b7d800000003ef27ff81837d0fb7f415cc
 0111bc0000080805caff2fc5f09fc508265f
 4061641800000010d2ff7ec4a7e07abc33ef
 016a78000404001637fa7207457009a3f9fa
-107ecc000002041c61fcdcffbc6fa13bf3c8
+907ecc000000001c61fcdcffbc6fa13bf3c8
 22deec000000802f56fe8a829d3f7a07a0be
-100688000100000f4802203ab09fdab7ca29
+900688000000000f4802203ab09fdab7ca29
 02d8980000040423b4ffce41f11fc22c0063
 9be7a400000000269201053c95e131884142
 00d66c0180000028b5f768446bf02037abcd
-13c250000c0003f13604b87bdcb01a700f25
-111e8d0000000010d8f2027f95c071f7ba95
+93c25000000003f13604b87bdcb01a700f25
+911e8c0000000010d8f2027f95c071f7ba95
 004400000204000d60fe95417e1fe9b3f0ac
-108af500000003e03601d53fa8204e67bca0
+908af400000003e03601d53fa8204e67bca0
 036c74020400001b8eff03c2485023c3f457
-1349fc00000403f87c0180047bffec73f930
+9349fc00000003f87c0180047bffec73f930
 92a38c000000001d05f5077f16f117a80e13
 e07904000000001237fda0c5d32f28e4720c
 82f3dc0000000011d212f08a833f41f3fe5f
@@ -1403,17 +1403,17 @@
 93583400000003cc500d96c5be7f6033c4e4
 017f580000020418cf00a7c5000f953beb6a
 814230000000001538ff7040d8c13b8ff3dc
-30a8640000404002b405debe72ffb7178bc0
+b0a8640000000002b405debe72ffb7178bc0
 2060641000000026250035c3922057544911
 80e660000000002586fb69469b710a404b36
 02884c00020000063b0c8cc7581fe19fd7e6
 90233000000003fd6104c1c1500117905a6d
-12690800000c03d841f2e3b81d5fe0800e85
+92690800000003d841f2e3b81d5fe0800e85
 0027bc000100003fee00f606647fd6ebbf61
 0bbf9a060400003ea1ff18c58780334fee32
 d03f7400000003fdecfa0c42059f314bbd3d
-122bb000101003ee80fbf506ca5001484688
-11a14402040003fe110bd6b89de0357bf142
+922bb000000003ee80fbf506ca5001484688
+91a14400000003fe110bd6b89de0357bf142
 82c1f40000000011d503d8c434915864424d
 033b100000002005dafcf783b42fa1f85f49
 036354001000001907fe89c0374025103ec7
@@ -1424,33 +1424,33 @@
 0391e4020400001666ff4100a2802613ebba
 02fcdc000004000744ff5443c36fceeffc4f
 8092600000000009f80397461c1e84783414
-10396001800003fb5805243f70f01fb3afc7
-105e0c00006003fe5afea97ed3bfe6547058
+90396000000003fb5805243f70f01fb3afc7
+905e0c00000003fe5afea97ed3bfe6547058
 02c0600000200003a8fef1c0bb1fec40573e
-13e52000020003f9aeff1afd99cfe7dbe793
+93e52000000003f9aeff1afd99cfe7dbe793
 b073e000000003f4b9135340305098e85b12
-130ab602000003e4000ec9fdb62047d7e4dc
+930ab400000003e4000ec9fdb62047d7e4dc
 821368000000001694053540b1b1571b926b
 d2291400000003f7bff8fa037c1f1578258a
 01aeb80200000016ebff1f0047500cb3dca5
 91d83800000003b7f904177f852170b82675
 019b240000303004a4ff3642fdafbedc52ee
 034f74000808002d96f967c0c5f00c7821f4
-11d3c403000003edc1132fb8cd7026cbcf03
+91d3c400000003edc1132fb8cd7026cbcf03
 c1e56800000000049f004247f030e9c818f1
-11322800020003f4d4095bb9d9afe057eb8d
+91322800000003f4d4095bb9d9afe057eb8d
 03b29c0202000001a3001d003a10024bdb07
-10c4f400000403f63af7f18174efea7ff5b6
+90c4f400000003f63af7f18174efea7ff5b6
 f1697c00000003f2ab040abee85192786eb2
 93681c00000000037c014fb7a81f6af3f34a
 024668000400000c02fb8e835e70295ff84c
-1263690000000022d5fb01390ef0525bcb07
-131f7a02000003f4f9155bfa4f9044d7e36e
+9263680000000022d5fb01390ef0525bcb07
+931f7800000003f4f9155bfa4f9044d7e36e
 99b6e800000003ffeeffd5c1e2d1105c44fa
 001040c0c00000091dfdb644df803bfb93fc
 0309a00004000011b2fe7d00b750178bfefb
 92677800000000623802a8311a91a93feeed
-7162fc80800003f2e90071bf9a903a939543
+f162fc00000003f2e90071bf9a903a939543
 03abc4008000000b05f94d8787c0227fa2f0
 036348000200001f32fa8548565fe273e965
 81e48c0000000005fe0060802011d97060c2
@@ -1465,7 +1465,7 @@
 03b2180000040038c4ed4f81652fe707f79f
 808cf4000000002475007900acd1b04fff40
 0334ea020000002d2d043a0566204747e7ce
-13910000030300190a061cba31dfb61fd231
+93910000000000190a061cba31dfb61fd231
 035fa80010100023b90131812d70096836ed
 013f480000300023f3f93fc397dfccd054e3
 c315ec0000000016caff728353df0ca7e408
@@ -1478,44 +1478,44 @@
 02d8400300000007e4ff350197702707d2c6
 9364c00000000001ce012c7f68510bd42703
 01f04e0200000009c5feb9c07c603bc3e76d
-1351300000000c2f23f929bf509fac2c1003
-12265002040003e174025ec4f2c01603f269
+935130000000002f23f929bf509fac2c1003
+92265000000003e174025ec4f2c01603f269
 924dc00000000024940553b3f84f553031ff
 92bbb000000003e3930f1201d060c89ff4b5
 00e18c00000004187dfd61c369efb174005e
 c0b9400000000005780261805fff457fcb9d
 017bdc0080000006edfdf946847023279ac7
 02b6cc002020001f6ef531026630009c678c
-11bd3400040403fbc8fc9e8077dffdb7f866
-131b2c01000000394b03b83ff97011dfb87d
+91bd3400000003fbc8fc9e8077dffdb7f866
+931b2c00000000394b03b83ff97011dfb87d
 90dba800000003b7ef0d944a8d6f0c880c2d
 208ee8200000000e54fc96c67a005a4c5909
-1085700000000bf1370ac3bafa3f9d2c24db
+90857000000003f1370ac3bafa3f9d2c24db
 03976000004000165bf590c6ae4fcedc7c56
 02485c030000001768fbed82ac102c33cfb0
-10d8f808080003f688ff3a01956043d0249c
+90d8f800000003f688ff3a01956043d0249c
 001c040000040010f6fe7641414fce580095
 919a140000000009a8f672b649e11bcc3156
 c2d4c40000000003c7037bc0c2df00f83d76
 9a8f9800000003fd5701637d73cf466c3d28
 8153a000000000074af8c589004f68402e3b
-13458400000400193df3bcf6c95fea000619
-11db940000101004d607f53d24ffc22c4b78
+93458400000000193df3bcf6c95fea000619
+91db940000000004d607f53d24ffc22c4b78
 922480000000039f4cee08c890cf49cc4490
 003b90000030003391022602558ff04c4ec0
-1386b000020200167903deb9eb6fc16be250
-13cee800001013c79500cf805b1fbcdc45a7
+9386b000000000167903deb9eb6fc16be250
+93cee800000003c79500cf805b1fbcdc45a7
 0188a00001010021bf006e81923fc04fc84c
-18be3c00020403eaa4174b4da28fc94bea8e
+98be3c00000003eaa4174b4da28fc94bea8e
 810d70000000002ec1049001336108d3fd5f
 93bb54000000000af7fffcbf9d9f414ff676
 02e6e000000c000567f8d60a1cffcc700ad4
 8200800000000003bd009280905e7bd80afe
 c39a30000000000940019901254f2d27d1b4
-1085d800000043ce7dfdd4ff44bfaab4758a
-11228000000403fda9fd82329f8fd16bf427
-12db2000020403f7dffd25c0fbffd3bbee85
-12118f030000001139ff997d19503d53d07f
+9085d800000003ce7dfdd4ff44bfaab4758a
+91228000000003fda9fd82329f8fd16bf427
+92db2000000003f7dffd25c0fbffd3bbee85
+92118c000000001139ff997d19503d53d07f
 e1490000000000029d03a3c81c0f50c463fe
 0202cc0002060443d802adc1954fc28bed57
 01444d010000002c7502edc067a03a7fb503
