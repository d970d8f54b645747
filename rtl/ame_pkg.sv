// ============================================================================
// ame_pkg.sv : Moulins-AME sizes, field positions, pipeline offsets
// ============================================================================

package ame_pkg;

  // ---------------------------------------------------------------- sizing
  // The lane count is the level's: see ame_level_pkg
  localparam int LANES       = ame_level_pkg::LANES;
  localparam int CANDIDATES  = 4;
  localparam int PASSES      = (CANDIDATES + LANES - 1) / LANES;

  // ---------------------------------------------------------------- widths
  localparam int MV_W        = 18;
  localparam int POS_W       = 15;
  localparam int SAMPLE_W    = 10;
  localparam int COST_W      = 24;
  localparam int LAMBDA_W    = 16;
  localparam int STEPS_W     = 6;
  localparam int TAG_W       = 8;

  localparam int JOB_W       = 281;
  localparam int RES_W       = 144;
  localparam int REF_W       = 128;
  localparam int REF_ADDR_W  = 10;
  localparam int SRC_W       = 40;

  // ---------------------------------------------------------------- window
  localparam int WIN_SIZE    = 72;
  localparam int WIN_WORDS   = 6;
  localparam int WORD_SAMPLES = 12;
  localparam int REF_RAM_AW  = 8;
  localparam int SRC_RAM_AW  = 8;

  // ---------------------------------------------------------------- job descriptor fields (lsb, width)
  localparam int JOB_TAG_LSB     = 0;
  localparam int JOB_WCODE_LSB   = 8;
  localparam int JOB_HCODE_LSB   = 10;
  localparam int JOB_MODEL_LSB   = 12;
  localparam int JOB_POSX_LSB    = 13;
  localparam int JOB_POSY_LSB    = 28;
  localparam int JOB_STEPS_LSB   = 43;
  localparam int JOB_LAMBDA_LSB  = 49;
  localparam int JOB_CPMV_LSB    = 65;
  localparam int JOB_PRED_LSB    = 173;

  // ---------------------------------------------------------------- result fields
  localparam int RES_TAG_LSB     = 0;
  localparam int RES_CPMV_LSB    = 8;
  localparam int RES_COST_LSB    = 116;
  localparam int RES_ILLEGAL_BIT = 140;
  localparam int RES_CLAMP_BIT   = 141;

  // ---------------------------------------------------------------- lane timing contract
  // Counted in lane cycles t (cycles with the lane's stall copy low) after the
  // edge at which the lane registers step_start (t = 0).
  localparam int SB_CYCLES     = 9;   // one subblock every 9 cycles
  localparam int SRC_LEAD      = 18;  // source row r of subblock k is consumed at t = SRC_LEAD + 9k + r
  localparam int REF_READ_END  = 4;   // last macro read of a start is at t <= 9*nsb + REF_READ_END
  localparam int SATD_LAT      = 19;  // satd_valid at t = 9*nsb + SATD_LAT

  // ---------------------------------------------------------------- register map (byte offsets)
  localparam logic [11:0] REG_ID     = 12'h000;
  localparam logic [11:0] REG_CTRL   = 12'h004;
  localparam logic [11:0] REG_STATUS = 12'h008;
  localparam logic [11:0] REG_JOBS   = 12'h010;
  localparam logic [11:0] REG_STEPS  = 12'h014;
  localparam logic [11:0] REG_BUSY   = 12'h018;
  localparam logic [11:0] REG_STALLS = 12'h01C;

  localparam logic [31:0] ID_VALUE   = 32'h414D_4510 | 32'(LANES);

endpackage
