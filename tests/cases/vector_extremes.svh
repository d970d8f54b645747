// ============================================================================
// vector_extremes.svh : 18-bit CPMV limits and saturated candidates
// ============================================================================

// Uniform window of 512. With a source of 509 an 8x8 CU costs 96 in SATD
// for every candidate, so the rate alone decides (lambda 65535 makes the
// rate equal to the bit count).
task automatic add_vector_extreme_cases();
  directed_case dc;
  vec_set_t     mv;
  vec_t         v;

  // Candidate 0 saturates back onto the current set and wins on 4 bits
  dc = new_case("saturate at +131071", 8, 8, 1'b0, 30, 30, 1, 65535);
  dc.window_uniform(512);
  dc.source_uniform(509);
  dc.set_cpmv(0, 131071, 0);
  dc.set_cpmv(1, 131071, 0);
  dc.set_cpmv(2, 3, -3);
  dc.set_pred(0, 131071, 0);
  dc.set_pred(1, 131071, 0);
  dc.expect_result(131071, 0, 131071, 0, 3, -3, 100, 1'b1);

  // Candidates 1 and 3 both saturate; the tie goes to candidate 1
  dc = new_case("saturate at -131072", 8, 8, 1'b0, 30, 30, 1, 65535);
  dc.window_uniform(512);
  dc.source_uniform(509);
  dc.set_cpmv(0, -131072, -131072);
  dc.set_cpmv(1, -131072, -131072);
  dc.set_pred(0, -131072, -131072);
  dc.set_pred(1, -131072, -131072);
  dc.expect_result(-131072, -131072, -131072, -131072, 0, 0, 100, 1'b1);

  // Corner 2 saturates on the third step: bits 8, 10, then 10 for the winner
  dc = new_case("saturate corner 2", 8, 8, 1'b1, 30, 30, 3, 65535);
  dc.window_uniform(512);
  dc.source_uniform(509);
  dc.set_cpmv(2, 0, 131071);
  dc.set_pred(2, 0, 131071);
  dc.expect_result(1, 0, 1, 0, 0, 131071, 106, 1'b1);

  // Subblock vectors clip to 18 bits
  mv = '0;
  mv[0].x = 131071;
  mv[1].x = 131071;
  mv[1].y = -131072;
  v = subblock_vector(mv, 1'b0, 3, 5, 0, 7);
  check_hand("clipped vector x of (0,7)", v.x, 131071);
  check_hand("vector y of (0,7)", v.y, -32768);
  v = subblock_vector(mv, 1'b0, 3, 5, 0, 0);
  check_hand("clipped vector x of (0,0)", v.x, 131071);
  mv = '0;
  mv[0].x = -131072;
  mv[1].x = -131072;
  mv[1].y = 131071;
  v = subblock_vector(mv, 1'b0, 3, 5, 0, 7);
  check_hand("clipped vector x of (0,7), negative", v.x, -131072);
  check_hand("vector y of (0,7), negative", v.y, 32768);

  dc = new_case("vector clip 8x32", 8, 32, 1'b0, 30, 20, 1, 65535);
  dc.window_uniform(512);
  dc.source_uniform(509);
  dc.set_cpmv(0, 131071, 0);
  dc.set_cpmv(1, 131071, -131072);
  dc.set_pred(0, 131071, 0);
  dc.set_pred(1, 131071, -131072);
  dc.expect_result(131071, 0, 131071, -131072, 0, 0, 388, 1'b1);

  // Largest sums: 4-parameter 8x32 with the y difference at its limit gives
  // dHorY = -(262143 << 4), so subblock (0,7) sums to -16777216 - 125828640
  // = -142605856, which needs 29 bits. Every subblock clips to -131072 and
  // reads column 0, which is dark like the source, so SATD is 0; the two
  // saturated candidates tie on 4 bits and candidate 1 wins.
  check_hand("rounding of -142605856", round_mv(-142605856), -1114108);
  mv = '0;
  mv[0] = '{x: -131072, y: -131072};
  mv[1] = '{x: -131072, y: 131071};
  v = subblock_vector(mv, 1'b0, 3, 5, 0, 7);
  check_hand("largest sum (0,7) x", v.x, -131072);
  check_hand("largest sum (0,7) y", v.y, -65536);
  v = subblock_vector(mv, 1'b0, 3, 5, 1, 7);
  check_hand("largest sum (1,7) y", v.y, 65535);
  dc = new_case("largest negative sum", 8, 32, 1'b0, 30, 30, 1, 65535);
  for (int y = 0; y < WINDOW_SIZE; y++)
    for (int x = 0; x < WINDOW_SIZE; x++)
      dc.window.sample[y][x] = (x < 36) ? 10'd0 : 10'd1023;
  dc.source_uniform(0);
  dc.set_cpmv(0, -131072, -131072);
  dc.set_cpmv(1, -131072, 131071);
  dc.set_pred(0, -131072, -131072);
  dc.set_pred(1, -131072, 131071);
  dc.expect_result(-131072, -131072, -131072, 131071, 0, 0, 4, 1'b1);

  // The mirror image sums to +142605728 and reads column 71
  mv[0] = '{x: 131071, y: 131071};
  mv[1] = '{x: 131071, y: -131072};
  v = subblock_vector(mv, 1'b0, 3, 5, 0, 7);
  check_hand("largest positive sum (0,7) x", v.x, 131071);
  check_hand("largest positive sum (0,7) y", v.y, 65535);
  dc = new_case("largest positive sum", 8, 32, 1'b0, 30, 30, 1, 65535);
  for (int y = 0; y < WINDOW_SIZE; y++)
    for (int x = 0; x < WINDOW_SIZE; x++)
      dc.window.sample[y][x] = (x < 36) ? 10'd0 : 10'd1023;
  dc.source_uniform(1023);
  dc.set_cpmv(0, 131071, 131071);
  dc.set_cpmv(1, 131071, -131072);
  dc.set_pred(0, 131071, 131071);
  dc.set_pred(1, 131071, -131072);
  dc.expect_result(131071, 131071, 131071, -131072, 0, 0, 4, 1'b1);

  // Clip below -131072 with the reads inside the window. Candidate 3 of the
  // 8x8 CU at pos_x 8222 has d = 8 in y, so row 0 sums to -2^24 - 256 and
  // row 1 to -2^24 - 768, which round to -131074 and -131078 and clip to
  // -131072: every subblock reads whole columns 30 + 4i. The source is that
  // prediction, so candidate 3 wins with SATD 0 and 4 bits.
  begin
    origin_t o;
    block_t  p;
    vec_set_t set3;

    check_hand("rounding of -2^24 - 256", round_mv(-16777472), -131074);
    check_hand("rounding of -2^24 - 768", round_mv(-16777984), -131078);
    dc = new_case("clip below -131072 inside the window", 8, 8, 1'b0, 8222, 30, 1, 65535);
    dc.window_texture(41);
    dc.set_cpmv(0, -131072, 0);
    dc.set_cpmv(1, -131072, 7);
    dc.set_pred(0, -131072, -1);
    dc.set_pred(1, -131072, 7);
    set3 = candidate(vec_set_of(dc.job.cpmv), 0, 3);
    for (int j = 0; j < 2; j++)
      for (int i = 0; i < 2; i++) begin
        v = subblock_vector(set3, 1'b0, 3, 3, i, j);
        check_hand($sformatf("clip inside (%0d,%0d) x", i, j), v.x, -131072);
        o = reference_origin(dc.job, v, i, j);
        check_hand($sformatf("clip inside (%0d,%0d) column", i, j), o.x, 30 + 4 * i);
        check_hand($sformatf("clip inside (%0d,%0d) phase", i, j), o.fx, 0);
        p = predict(dc.patch_at(o.x, o.y), o.fx, o.fy);
        for (int q = 0; q < 4; q++)
          for (int c = 0; c < 4; c++)
            dc.source_set(4 * i + c, 4 * j + q, int'(p[q * 4 + c]));
      end
    dc.expect_result(-131072, -1, -131072, 7, 0, 0, 4, 1'b0);
  end

  // Largest differences: six lengths of 37 bits; SATD 4 x 8 x 512
  dc = new_case("maximum rate", 8, 8, 1'b1, 30, 30, 1, 65535);
  dc.window_uniform(512);
  dc.source_uniform(0);
  for (int c = 0; c < 3; c++) begin
    dc.set_cpmv(c, 131071, -131072);
    dc.set_pred(c, -131072, 131071);
  end
  check_hand("length of d = 262143", golomb_length(262143), 37);
  check_hand("length of d = -262143", golomb_length(-262143), 37);
  check_hand("rate of 222 bits at lambda 65535", rate(222, 65535), 222);
  dc.expect_result(131071, -131072, 131071, -131072, 131071, -131072, 16606, 1'b1);
endtask
