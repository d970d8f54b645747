// ============================================================================
// lane_edges.svh : reads that end exactly on a window edge, and one lane alone
// ============================================================================

// An 8x8 CU translated by half a sample, one step on corner 0. Every
// candidate moves the subblock vectors by less than 1/16 from 8/16, so
// their integer parts stay 0 and all four lanes read the same 9x9 patches:
// from pos - 2 to pos + 10. A position of 2 or 61 puts the patch exactly on
// the window's first or last column or row, with no clamp; 1 or 62 puts it
// one sample past.
//
// In a 4-parameter zoom with v1 - v0 = -256 in x, the rows of subblocks
// move apart by 32 samples in y, so the top row reads lowest. Raising
// corner 0 by 1/16 in y (lane 2) lifts that row's vector to the next
// sample, and its read then passes row 71, while the other three
// candidates stay inside. The 6-parameter case does the same on the second
// step, where corner 1 moves.
//
// Lane 2 alone one column past the west edge takes two steps of a
// 4-parameter 8x8 CU at column 2 with mv0 = (0, 1) and mv1 = (0, 0). At
// step 0 the zero predictors favour candidate 3, which returns mv0 to
// (0, 0), and every candidate keeps its column-0 vectors at 0 or above
// (candidate 1 rounds from -64/128 exactly). At step 1, on corner 1,
// candidate 2 raises mv1.y, so dHorY = -16 and subblock (0, 1) gets
// vx = -96/128. That rounds to -1, so its reads start at column -1, while
// the other three candidates stay at -32/128 or above. Candidate 0 wins
// step 1 on the tie, for a cost of 4 x 24 + 6.
task automatic add_lane_edge_cases();
  directed_case dc;
  int           reads [8][3] = '{
    '{2, 30, 0}, '{1, 30, 1}, '{61, 30, 0}, '{62, 30, 1},
    '{30, 2, 0}, '{30, 1, 1}, '{30, 61, 0}, '{30, 62, 1}
  };

  foreach (reads[n]) begin
    dc = new_case($sformatf("edge read at (%0d,%0d)", reads[n][0], reads[n][1]), 8, 8, 1'b0, reads[n][0],
                  reads[n][1], 1, 65535);
    dc.window_uniform(512);
    dc.source_uniform(509);
    for (int k = 0; k < 3; k++)
      dc.set_cpmv(k, (n < 4) ? 8 : 0, (n < 4) ? 0 : 8);
    dc.expect_clamp(1'(reads[n][2]));
  end

  dc = new_case("lane 2 alone past row 71, 4-parameter", 8, 8, 1'b0, 30, 69, 1, 65535);
  dc.window_uniform(512);
  dc.source_uniform(509);
  dc.set_cpmv(0, 0, 15);
  dc.set_cpmv(1, -256, 15);
  dc.set_cpmv(2, 0, 15);
  dc.expect_clamp(1'b1);

  dc = new_case("lane 2 alone past row 71, 6-parameter", 8, 8, 1'b1, 30, 61, 2, 65535);
  dc.window_uniform(512);
  dc.source_uniform(509);
  dc.set_cpmv(0, 0, 15);
  dc.set_cpmv(1, -320, 15);
  dc.set_cpmv(2, 0, 15);
  dc.expect_clamp(1'b1);

  dc = new_case("lane 2 alone one column past the west edge", 8, 8, 1'b0, 2, 30, 2, 65535);
  dc.window_uniform(512);
  dc.source_uniform(509);
  dc.set_cpmv(0, 0, 1);
  dc.expect_result(0, 0, 1, 0, 0, 0, 102, 1'b1);
endtask
