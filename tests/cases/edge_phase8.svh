// ============================================================================
// edge_phase8.svh : high-contrast edges at filter phase 8
// ============================================================================

// Two bright lines in every four, so every subblock origin sees 0, 0, 1023,
// 1023, 0, 0 from two samples before it. At phase 8 the first filter output
// is 20460, which must survive as 1023 and not wrap to 255 in 14 bits.
//
// Prediction rows by phase: 8 gives 1023 512 0 512, 9 gives 1023 432 0 591
// and 7 gives 1023 591 0 432. The source is the phase-8 row, so a subblock
// at phase 7 or 9 costs 640 (rows 0 80 0 -79 transform to 4 x 320 / 2).
// Every candidate moves two subblocks off phase 8, so every SATD is 1280,
// and the predictor makes candidate 2 (4 bits against 8) the winner.
task automatic add_edge_phase8_cases();
  directed_case dc;
  block_t       p;
  int           expect_row [3][4] = '{'{1023, 512, 0, 512}, '{1023, 432, 0, 591}, '{1023, 591, 0, 432}};
  int           phase [3]         = '{8, 9, 7};

  // Edge across columns
  dc = new_case("edge columns phase 8", 8, 8, 1'b0, 10, 20, 1, 65535);
  for (int y = 0; y < WINDOW_SIZE; y++)
    for (int x = 0; x < WINDOW_SIZE; x++)
      dc.window.sample[y][x] = (x % 4 >= 2) ? 10'd1023 : 10'd0;
  for (int y = 0; y < 8; y++)
    for (int x = 0; x < 8; x++)
      dc.source_set(x, y, expect_row[0][x % 4]);
  dc.set_cpmv(0, 8, 0);
  dc.set_cpmv(1, 8, 0);
  dc.set_cpmv(2, -5, 7);
  dc.set_pred(0, 8, 1);
  dc.set_pred(1, 8, 0);
  dc.set_pred(2, 1000, -1000);
  for (int n = 0; n < 3; n++) begin
    p = predict(dc.patch_at(10, 20), phase[n], 0);
    for (int q = 0; q < 4; q++)
      for (int c = 0; c < 4; c++)
        check_hand($sformatf("edge columns phase %0d row %0d column %0d", phase[n], q, c), p[q * 4 + c],
                   expect_row[n][c]);
  end
  dc.expect_result(8, 1, 8, 0, -5, 7, 1284, 1'b0);

  // Edge across rows
  dc = new_case("edge rows phase 8", 8, 8, 1'b0, 20, 10, 1, 65535);
  for (int y = 0; y < WINDOW_SIZE; y++)
    for (int x = 0; x < WINDOW_SIZE; x++)
      dc.window.sample[y][x] = (y % 4 >= 2) ? 10'd1023 : 10'd0;
  for (int y = 0; y < 8; y++)
    for (int x = 0; x < 8; x++)
      dc.source_set(x, y, expect_row[0][y % 4]);
  dc.set_cpmv(0, 0, 8);
  dc.set_cpmv(1, 0, 8);
  dc.set_pred(0, 1, 8);
  dc.set_pred(1, 0, 8);
  for (int n = 0; n < 3; n++) begin
    p = predict(dc.patch_at(20, 10), 0, phase[n]);
    for (int q = 0; q < 4; q++)
      for (int c = 0; c < 4; c++)
        check_hand($sformatf("edge rows phase %0d row %0d column %0d", phase[n], q, c), p[q * 4 + c],
                   expect_row[n][q]);
  end
  dc.expect_result(1, 8, 0, 8, 0, 0, 1284, 1'b0);
endtask
