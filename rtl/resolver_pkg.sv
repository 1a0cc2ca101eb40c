// Resolver constants

package resolver_pkg;

  // Tile and banks
  localparam int TILE_PIXELS = 32;
  localparam int PARTITIONS = 8;
  localparam int SAMPLES = 4;
  localparam int BANK_WORDS = 128;
  localparam int BANK_ADDR_BITS = 7;

  // Record fields
  localparam int RECORD_BITS = 256;
  localparam int VERTEX_BITS = 96;
  localparam int PLANE_BITS = 96;
  localparam int PRIM_BITS = 32;
  localparam int LAST_BIT = 224;

  // Partition pipeline, set by the partition's RTL
  localparam int FIFO_DEPTH = 11;
  localparam int CREDIT_BITS = 4;
  localparam int DRAIN_LATENCY = 3;

  // Scan chains
  localparam int PARTITION_CHAINS = 6;
  localparam int TOP_CLK_CHAINS = 9;
  localparam int TOP_CHAINS = PARTITIONS * PARTITION_CHAINS + TOP_CLK_CHAINS + 1;

endpackage
