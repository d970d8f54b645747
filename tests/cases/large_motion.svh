// ============================================================================
// large_motion.svh : CU far outside the window, and vector rounding
// ============================================================================

// CPMVs (-1600,0) and (-1596,0) on a 16x16 CU give dHorX = 4 << 3 = 32, so
// subblock column i has vx = -204800 + 32 (4i + 2). Column 0 sums to
// -204736, which rounds to -1599; the columns give -1599 to -1596, all
// -100 samples and phases 1 to 4. At pos_x = 128 the reads stay in columns
// 26 to 46 for every candidate of both steps.
task automatic add_large_motion_cases();
  directed_case dc;
  vec_set_t     mv;
  vec_t         v;
  origin_t      o;

  check_hand("rounding of -204736", round_mv(-204736), -1599);
  check_hand("rounding of -204800 + 32 x 6", round_mv(-204608), -1598);

  dc = new_case("large motion uniform", 16, 16, 1'b0, 128, 20, 2, 65535);
  dc.window_uniform(512);
  dc.source_uniform(505);
  dc.set_cpmv(0, -1600, 0);
  dc.set_cpmv(1, -1596, 0);
  dc.set_pred(0, -1600, 0);
  dc.set_pred(1, -1596, 0);
  mv = vec_set_of(dc.job.cpmv);
  for (int i = 0; i < 4; i++) begin
    v = subblock_vector(mv, 1'b0, 4, 4, i, 0);
    check_hand($sformatf("large motion (%0d,0) x", i), v.x, -1599 + i);
    check_hand($sformatf("large motion (%0d,0) y", i), v.y, 0);
    o = reference_origin(dc.job, v, i, 0);
    check_hand($sformatf("large motion (%0d,0) column", i), o.x, 28 + 4 * i);
    check_hand($sformatf("large motion (%0d,0) phase", i), o.fx, 1 + i);
  end
  v = subblock_vector(mv, 1'b0, 4, 4, 0, 3);
  check_hand("large motion (0,3) y", v.y, 3);

  // Step 0 and step 1 tie and move each corner by +1: cost 16 x 56 + 8
  dc.expect_result(-1599, 0, -1595, 0, 0, 0, 904, 1'b0);

  dc = new_case("large motion textured", 16, 16, 1'b0, 128, 20, 2, 65535);
  dc.window_texture(31);
  dc.source_texture(32);
  dc.set_cpmv(0, -1600, 0);
  dc.set_cpmv(1, -1596, 0);
  dc.set_pred(0, -1602, 1);
  dc.set_pred(1, -1596, -1);
  dc.expect_clamp(1'b0);

  // Vertical motion of 112.5 samples from pos_y = -100
  dc = new_case("large vertical motion", 8, 8, 1'b0, 30, -100, 1, 40000);
  dc.window_texture(33);
  dc.source_texture(34);
  dc.set_cpmv(0, 0, 1800);
  dc.set_cpmv(1, 0, 1800);
  dc.set_pred(0, 0, 1800);
  dc.set_pred(1, 0, 1800);
  dc.expect_clamp(1'b0);

  dc = new_case("large motion 6-param", 8, 16, 1'b1, 128, 20, 3, 12000);
  dc.window_texture(35);
  dc.source_texture(36);
  dc.set_cpmv(0, -1600, 0);
  dc.set_cpmv(1, -1596, 2);
  dc.set_cpmv(2, -1601, 5);
  dc.set_pred(0, -1600, 0);
  dc.set_pred(1, -1596, 0);
  dc.set_pred(2, -1600, 0);
endtask
