// ============================================================================
// stilbite_units_pkg.sv  MAC units in each tile
// ============================================================================

package stilbite_units_pkg;

  parameter int MAC_UNITS = 2;

endpackage
