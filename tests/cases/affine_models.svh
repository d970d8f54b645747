// ============================================================================
// affine_models.svh : 4-parameter and 6-parameter motion models
// ============================================================================

task automatic add_affine_model_cases();
  directed_case dc;
  vec_set_t     mv;
  vec_t         v;

  // Subblock vectors derived by hand
  mv = '0;
  mv[1] = '{x: 64, y: 32};
  v = subblock_vector(mv, 1'b0, 4, 4, 0, 0);
  check_hand("4-param 16x16 (0,0) x", v.x, 4);
  check_hand("4-param 16x16 (0,0) y", v.y, 12);
  v = subblock_vector(mv, 1'b0, 4, 4, 3, 1);
  check_hand("4-param 16x16 (3,1) x", v.x, 44);
  check_hand("4-param 16x16 (3,1) y", v.y, 52);
  mv[2] = '{x: -32, y: 48};
  v = subblock_vector(mv, 1'b1, 4, 4, 0, 0);
  check_hand("6-param 16x16 (0,0) x", v.x, 4);
  check_hand("6-param 16x16 (0,0) y", v.y, 10);
  v = subblock_vector(mv, 1'b1, 4, 4, 2, 3);
  check_hand("6-param 16x16 (2,3) x", v.x, 12);
  check_hand("6-param 16x16 (2,3) y", v.y, 62);
  mv[0] = '{x: 16, y: -16};
  mv[1] = '{x: 48, y: -16};
  mv[2] = '{x: 16, y: 112};
  v = subblock_vector(mv, 1'b1, 3, 5, 1, 7);
  check_hand("6-param 8x32 (1,7) x", v.x, 40);
  check_hand("6-param 8x32 (1,7) y", v.y, 104);
  mv = '0;
  mv[1] = '{x: -32, y: 16};
  v = subblock_vector(mv, 1'b0, 5, 3, 7, 1);
  check_hand("4-param 32x8 (7,1) x", v.x, -33);
  check_hand("4-param 32x8 (7,1) y", v.y, 9);

  // Uniform window 512 and source 502: SATD 16 x 80 = 1280 for a 16x16 CU.
  // Each step ties and moves its corner by +1 in x; the 6-parameter job
  // ends on 12 bits.
  dc = new_case("6-param three corners", 16, 16, 1'b1, 24, 24, 3, 65535);
  dc.window_uniform(512);
  dc.source_uniform(502);
  dc.set_cpmv(0, 10, -6);
  dc.set_cpmv(1, 26, -2);
  dc.set_cpmv(2, 6, 10);
  dc.set_pred(0, 10, -6);
  dc.set_pred(1, 26, -2);
  dc.set_pred(2, 6, 10);
  dc.expect_result(11, -6, 27, -2, 7, 10, 1292, 1'b0);

  // The 4-parameter job returns to corner 0 on step 2, where candidate 1
  // takes it back to its predictor on 6 bits; cpmv2 is not used.
  dc = new_case("4-param corner 0 twice", 16, 16, 1'b0, 24, 24, 3, 65535);
  dc.window_uniform(512);
  dc.source_uniform(502);
  dc.set_cpmv(0, 10, -6);
  dc.set_cpmv(1, 26, -2);
  dc.set_cpmv(2, 6, 10);
  dc.set_pred(0, 10, -6);
  dc.set_pred(1, 26, -2);
  dc.set_pred(2, 1, 1);
  dc.expect_result(10, -6, 27, -2, 6, 10, 1286, 1'b0);

  // Zoom, rotation and shear over a texture, checked against the model
  dc = new_case("textured 4-param zoom", 16, 16, 1'b0, 26, 22, 4, 9000);
  dc.window_texture(21);
  dc.source_texture(22);
  dc.set_cpmv(0, -40, 24);
  dc.set_cpmv(1, 40, 40);
  dc.set_pred(0, -38, 20);
  dc.set_pred(1, 44, 41);

  dc = new_case("textured 6-param shear", 8, 32, 1'b1, 30, 8, 3, 30000);
  dc.window_texture(23);
  dc.source_texture(24);
  dc.set_cpmv(0, 16, -16);
  dc.set_cpmv(1, 48, -16);
  dc.set_cpmv(2, 16, 112);
  dc.set_pred(0, 12, -16);
  dc.set_pred(1, 50, -14);
  dc.set_pred(2, 16, 100);

  dc = new_case("textured 6-param rotation", 32, 16, 1'b1, 16, 20, 3, 65535);
  dc.window_texture(25);
  dc.source_texture(26);
  dc.set_cpmv(0, 8, -30);
  dc.set_cpmv(1, 20, 34);
  dc.set_cpmv(2, -26, -18);
  dc.set_pred(0, 8, -30);
  dc.set_pred(1, 20, 30);
  dc.set_pred(2, -20, -18);
endtask
