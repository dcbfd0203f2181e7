// ============================================================================
// srp_config_pkg.sv  Sizing constants shared by both levels
// ============================================================================

package srp_config_pkg;

  // Cache ways in each lane, 3 to 5
  parameter int CACHE_WAYS = 5;

endpackage
