// ============================================================================
// last_subblock.svh : one lane's last subblock alone past the window edge
// ============================================================================

// A 4-parameter 8x8 CU with mv1 - mv0 near (+-256, +-256) turns and scales
// the block, so that subblock (1, 1) reads 24 samples from its place and
// every other subblock 8 or 16. Moving corner 0 by 1/16 changes the last
// subblock's vector before rounding by 32 or 96, in 1/2048 sample. The
// base vectors sit on a whole sample, or 1/16 short of one, so that one
// candidate alone crosses to the next sample there and reads one row or
// column past the window. The step's clamp flag then rests on the last
// subblock of one lane and on nothing else.
//
// Lane 0 at row 22 reads from row -1 (vy = -385), the others from row 0.
// Lane 1 at row 38 reads up to row 72 (vy = 384), the others up to 71.
// Lane 2 at column 38 reads up to column 72 (vx = 384), the others up to 71.
// Lane 3 at column 22 reads from column -1 (vx = -385), the others from 0.
task automatic add_last_subblock_cases();
  directed_case dc;
  vec_set_t     mv;
  origin_t      o;
  int           plan [4][6] = '{
    '{31, 22, 0, 0, -256, -256}, '{32, 38, -1, -1, 255, 255}, '{38, 32, -1, -2, 256, -257}, '{22, 32, 0, 0, -256, 256}
  };

  foreach (plan[lane]) begin
    dc = new_case($sformatf("lane %0d alone past the edge in its last subblock", lane), 8, 8, 1'b0, plan[lane][0],
                  plan[lane][1], 1, 65535);
    dc.window_texture(lane + 3);
    dc.source_texture(lane + 3);
    dc.set_cpmv(0, plan[lane][2], plan[lane][3]);
    dc.set_cpmv(1, plan[lane][4], plan[lane][5]);
    dc.set_pred(0, plan[lane][2], plan[lane][3]);
    dc.set_pred(1, plan[lane][4], plan[lane][5]);
    dc.expect_clamp(1'b1);

    // Only this lane's last subblock reaches the edge
    for (int k = 0; k < 4; k++) begin
      mv = candidate(vec_set_of(dc.job.cpmv), 0, k);
      for (int j = 0; j < 2; j++)
        for (int i = 0; i < 2; i++) begin
          o = reference_origin(dc.job, subblock_vector(mv, 1'b0, 3, 3, i, j), i, j);
          check_hand($sformatf("lane %0d case, candidate %0d subblock (%0d,%0d) past the edge", lane, k, i, j),
                     (o.x < 2 || o.x > 65 || o.y < 2 || o.y > 65) ? 1 : 0, (k == lane && i == 1 && j == 1) ? 1 : 0);
          if (k == lane && i == 1 && j == 1)
            case (lane)
              0:       check_hand("lane 0 case, first row read", o.y - 2, -1);
              1:       check_hand("lane 1 case, last row read", o.y + 6, 72);
              2:       check_hand("lane 2 case, last column read", o.x + 6, 72);
              default: check_hand("lane 3 case, first column read", o.x - 2, -1);
            endcase
        end
    end
  end
endtask
