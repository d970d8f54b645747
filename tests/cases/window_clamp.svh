// ============================================================================
// window_clamp.svh : reads past every window edge
// ============================================================================

// An 8x8 CU with zero CPMVs. One step moves corner 0 by 1/16, which gives
// subblock vectors of -1, 0 or +1, so the reads run from pos - 3 to
// pos + 10 in each direction. A position of 2 or 62 reaches past the
// window and 3 or 61 stays inside.
//
// On a uniform window every candidate costs 4 x 8 x |509 - 512| = 96 plus
// 6 bits, so candidate 0 wins at 102 and only the clamp flag differs.
task automatic add_window_clamp_cases();
  directed_case dc;
  origin_t      o;
  int           place [11][3] = '{
    '{2, 30, 1}, '{3, 30, 0}, '{62, 30, 1}, '{61, 30, 0}, '{30, 2, 1}, '{30, 3, 0}, '{30, 62, 1}, '{30, 61, 0},
    '{-40, -40, 1}, '{120, 100, 1}, '{-16384, 16383, 1}
  };
  int           textured [7][4] = '{
    '{-6, 20, 16, 8}, '{66, 20, 8, 16}, '{20, -6, 32, 8}, '{20, 66, 8, 32}, '{-10, -10, 16, 16}, '{70, 70, 32, 32},
    '{-3, 68, 16, 32}
  };

  foreach (place[n]) begin
    dc = new_case($sformatf("clamp uniform at (%0d,%0d)", place[n][0], place[n][1]), 8, 8, 1'b0, place[n][0],
                  place[n][1], 1, 65535);
    dc.window_uniform(512);
    dc.source_uniform(509);
    dc.expect_result(1, 0, 0, 0, 0, 0, 102, 1'(place[n][2]));
  end

  // Position and vector both at their limits put the origin at -24576 or
  // +24574, which needs 16 bits. Only the corner quadrant nearest the CU
  // matches the source, so a wrapped origin would cost 4 x 8184 more.
  dc = new_case("origin at -24576", 8, 8, 1'b0, -16384, -16384, 1, 65535);
  for (int y = 0; y < WINDOW_SIZE; y++)
    for (int x = 0; x < WINDOW_SIZE; x++)
      dc.window.sample[y][x] = (x < 36 && y < 36) ? 10'd0 : 10'd1023;
  dc.source_uniform(0);
  dc.set_cpmv(0, -131072, -131072);
  dc.set_cpmv(1, -131072, -131072);
  dc.set_pred(0, -131072, -131072);
  dc.set_pred(1, -131072, -131072);
  o = reference_origin(dc.job, subblock_vector(vec_set_of(dc.job.cpmv), 1'b0, 3, 3, 0, 0), 0, 0);
  check_hand("origin column at the negative limit", o.x, -24576);
  check_hand("origin row at the negative limit", o.y, -24576);
  dc.expect_result(-131072, -131072, -131072, -131072, 0, 0, 4, 1'b1);

  dc = new_case("origin at +24574", 8, 8, 1'b0, 16383, 16383, 1, 65535);
  for (int y = 0; y < WINDOW_SIZE; y++)
    for (int x = 0; x < WINDOW_SIZE; x++)
      dc.window.sample[y][x] = (x >= 36 && y >= 36) ? 10'd1023 : 10'd0;
  dc.source_uniform(1023);
  dc.set_cpmv(0, 131071, 131071);
  dc.set_cpmv(1, 131071, 131071);
  dc.set_pred(0, 131071, 131071);
  dc.set_pred(1, 131071, 131071);
  o = reference_origin(dc.job, subblock_vector(vec_set_of(dc.job.cpmv), 1'b0, 3, 3, 1, 1), 1, 1);
  check_hand("origin column at the positive limit", o.x, 24578);
  check_hand("origin row at the positive limit", o.y, 24578);
  dc.expect_result(131071, 131071, 131071, 131071, 0, 0, 4, 1'b1);

  // Textured windows show whether the replicated edge samples are right
  foreach (textured[n]) begin
    dc = new_case($sformatf("clamp textured at (%0d,%0d)", textured[n][0], textured[n][1]), textured[n][2],
                  textured[n][3], 1'(n % 2), textured[n][0], textured[n][1], 2, 20000 + 3000 * n);
    dc.window_texture(n + 1);
    dc.source_texture(n + 11);
    dc.set_cpmv(0, 5 * n - 9, 7 - 3 * n);
    dc.set_cpmv(1, 5 * n + 3, 4 - 2 * n);
    dc.set_cpmv(2, 2 * n - 12, 9 + n);
    dc.set_pred(0, 5 * n - 7, 6 - 3 * n);
    dc.set_pred(1, 5 * n + 1, 5 - 2 * n);
    dc.set_pred(2, 2 * n - 10, 9 + n);
    dc.expect_clamp(1'b1);
  end
endtask
