// ============================================================================
// ame_level_pkg.sv : lane count of the level ame
// ============================================================================

// Every tool reads the lane count from this file, which the level's design
// file names first: synthesis, simulation, the equivalence proof and the
// gating bench all see the same value.
package ame_level_pkg;

  localparam int LANES = 4;

endpackage
