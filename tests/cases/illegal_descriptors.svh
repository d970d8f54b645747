// ============================================================================
// illegal_descriptors.svh : descriptors that run no step
// ============================================================================

// An illegal descriptor returns its own CPMVs, all three, with cost 0.
task automatic add_illegal_cases();
  directed_case dc;
  int           codes [4][4] = '{'{1, 1, 0, 1}, '{3, 0, 5, 0}, '{0, 3, 9, 1}, '{3, 3, 0, 0}};

  foreach (codes[n]) begin
    dc = new_case($sformatf("illegal wcode %0d hcode %0d steps %0d", codes[n][0], codes[n][1], codes[n][2]), 8, 8,
                  1'(codes[n][3]), 20, 20, codes[n][2], 1234);
    dc.job.wcode = 2'(codes[n][0]);
    dc.job.hcode = 2'(codes[n][1]);
    dc.set_cpmv(0, -131072, 131071);
    dc.set_cpmv(1, 17 * n, -5);
    dc.set_cpmv(2, 99, -99 * n);
    dc.set_pred(0, 1, 2);
    dc.expect_illegal();
  end
endtask
