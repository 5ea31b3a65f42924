// Sizes shared by the sector partition and the top level.
package pampero_pkg;

  localparam int WIN = 10;                     // window width, strips a plane
  localparam int STRIPS = 24;                 // strips a plane in one sector
  localparam int SECTORS = 4;
  localparam int SLOTS = 170;                 // ring buffer depth, crossings
  localparam int WIN_BITS = 2 * 2 * WIN * 8;  // both lanes, both planes

endpackage
