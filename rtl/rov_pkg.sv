package rov_pkg;

  // Slice sizing, set from the first synthesis
  localparam int PENDING_ENTRIES = 38;
  localparam int SLOT_MARGIN = 8;
  localparam int SLICE_SLOTS = PENDING_ENTRIES + SLOT_MARGIN;

  // Write payload
  localparam int ADDR_BITS = 44;
  localparam int DATA_BITS = 128;
  localparam int BE_BITS = 16;

  // Scan chains per level
  localparam int SLICE_SCAN_CHAINS = 4;
  localparam int TICKET_SCAN_CHAINS = 8;
  localparam int TOP_SCAN_CHAINS = 4;
  localparam int SCAN_CHAINS = TOP_SCAN_CHAINS + 4 * SLICE_SCAN_CHAINS + TICKET_SCAN_CHAINS;

  // Register block
  localparam logic [31:0] ID_VALUE = 32'h524F_5601;

endpackage
