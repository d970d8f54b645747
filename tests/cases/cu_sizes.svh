// ============================================================================
// cu_sizes.svh : every CU size from 8x8 to 32x32
// ============================================================================

// Uniform window 512 and source 522 cost 80 a subblock for any candidate.
// Corner 0 starts 2 and -1 from its predictor. Step 0 gives 10, 8, 8 and
// 12 bits, and at lambda 0.5 the rates 5, 4, 4 and 6; candidates 1 and 2
// tie across the two comparator pairs and candidate 1 wins. Step 1 ties
// at 10 bits (rate 5) on corner 1 and candidate 0 wins.
task automatic add_cu_size_cases();
  directed_case dc;
  int           sizes [9][2] = '{'{8, 8}, '{8, 16}, '{8, 32}, '{16, 8}, '{16, 16}, '{16, 32}, '{32, 8}, '{32, 16},
                                 '{32, 32}};
  int           nsb;

  foreach (sizes[n]) begin
    dc = new_case($sformatf("size %0dx%0d", sizes[n][0], sizes[n][1]), sizes[n][0], sizes[n][1], 1'b0, 18, 18, 2,
                  32768);
    dc.window_uniform(512);
    dc.source_uniform(522);
    dc.set_cpmv(0, -3, 6);
    dc.set_cpmv(1, 4, -2);
    dc.set_cpmv(2, 77, -88);
    dc.set_pred(0, -5, 7);
    dc.set_pred(1, 4, -2);
    nsb = sizes[n][0] * sizes[n][1] / 16;
    dc.expect_result(-4, 6, 5, -2, 77, -88, 80 * nsb + 5, 1'b0);
  end
endtask
