// Encapsulation table shared sizes

package encap_pkg;

  // data formats
  localparam int ID_BITS = 10;
  localparam int SLAB_BITS = 11;
  localparam int EPOCH_BITS = 2;
  localparam int EPOCHS = 4;
  localparam int LEN_BITS = 8;
  localparam int HANDLE_BITS = 20;
  localparam int DESC_BITS = 32;
  localparam int MAX_LENGTH = 128;

  // descriptor fields
  localparam int DESC_VALID = 31;
  localparam int DESC_LEN_LSB = 11;
  localparam int DESC_BASE_LSB = 0;

  // handle fields
  localparam int HANDLE_EPOCH_LSB = 18;
  localparam int HANDLE_LEN_LSB = 11;
  localparam int HANDLE_BASE_LSB = 0;

  // slab store
  localparam int BANKS = 8;
  localparam int BANK_ROWS = 256;
  localparam int SLAB_DATA_BITS = 128;
  localparam int TEMPLATE_BITS = BANKS * SLAB_DATA_BITS;
  localparam int DESC_WORD_BITS = 64;
  localparam int DESC_ROWS = 256;

  // broadcast bus
  localparam int BCAST_KIND_BITS = 2;
  localparam logic [1:0] BCAST_SLAB = 2'd0;
  localparam logic [1:0] BCAST_DESC = 2'd1;
  localparam logic [1:0] BCAST_EPOCH = 2'd2;
  localparam int BCAST_INTERVAL = 128;

  // version manager
  localparam int COUNT_BITS = 32;
  localparam int FREE_WORDS = 64;
  localparam int FREE_WORD_BITS = 32;
  localparam int STAGING_WORDS = 32;
  localparam int QUEUE_ROWS = 256;
  localparam int EVENT_DRAIN_CYCLES = 16;

  // memory test
  localparam int MBIST_PARALLEL = 2;
  localparam int SLICE_MACROS = 10;
  localparam int TOP_MACROS = 8;
  localparam int SLICES = 4;
  localparam int ALL_MACROS = SLICES * SLICE_MACROS + TOP_MACROS;

  // scan
  localparam int SLICE_SCAN_CHAINS = 8;
  localparam int TOP_CORE_CHAINS = 1;
  localparam int TOP_REG_CHAINS = 1;
  localparam int SCAN_CHAINS = SLICE_SCAN_CHAINS + TOP_CORE_CHAINS + TOP_REG_CHAINS;

endpackage
