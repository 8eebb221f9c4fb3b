// Ustka-RFE shared types

package rfe_pkg;

  // The bank field stays four bits wide for 10 to 16 banks, so page IDs and the link address
  // {bank[3:1], slot} keep their layout. The count must be even, because the allocator
  // alternates bank parity and bank bit 0 selects the link macro.
  localparam int NUM_BANKS      = 16;
  localparam int BANK_W         = 4;

  // Sizes
  localparam int SLOTS_PER_BANK = 32;
  localparam int SLOT_W         = 5;
  localparam int ROWS_PER_PAGE  = 8;
  localparam int PAGE_W         = BANK_W + SLOT_W;
  localparam int NUM_PAGES      = NUM_BANKS * SLOTS_PER_BANK;
  localparam int ROW_ADDR_W     = SLOT_W + 3;
  localparam int NUM_CONTEXTS   = 256;
  localparam int CTX_W          = 8;
  localparam int RECORDS_PER_CTX = 8;
  localparam int HASH_W         = 20;
  localparam int BEAT_BYTES     = 32;
  localparam int BEAT_W         = 256;
  localparam int HDR_W          = 512;
  localparam int MAX_DGRAM_BYTES = 16383;
  localparam int VERDICT_DELAY  = 4;

  // Drop and event reasons, one bit each, counted by the register block
  typedef struct packed {
    logic rx_frame;
    logic rx_fragment;
    logic tx_frame;
    logic tx_datagram;
    logic drop_header;
    logic drop_too_long;
    logic drop_no_context;
    logic drop_no_record;
    logic drop_no_page;
    logic drop_collision;
    logic drop_duplicate;
    logic drop_checksum;
    logic drop_length;
    logic drop_timeout;
    logic drop_df;
    logic drop_mtu;
  } rfe_events_t;

  // Key event, ingress to context manager
  typedef struct packed {
    logic              is_v6;
    logic              is_fragment;
    logic [HASH_W-1:0] hash;
    logic [12:0]       frag_offset;
    logic              more_fragments;
    logic [13:0]       payload_bytes;
    logic [15:0]       address_sum;
    logic [7:0]        tuser_meta;
    logic              dont_fragment;
    logic [5:0]        header_bytes;
    logic              header_error;
    logic [6:0]        pages_needed;
  } frag_key_t;

  // Verdict, context manager to ingress
  typedef struct packed {
    logic             accept;
    logic [CTX_W-1:0] context_index;
  } verdict_t;

  // Fragment end, ingress to context manager
  typedef struct packed {
    logic [15:0] payload_sum;
    logic        length_error;
    logic [15:0] udp_length;
    logic        udp_checksum_zero;
    logic        inner_length_ok;
  } frag_end_t;

  // Fragment pages, allocator to context manager
  typedef struct packed {
    logic [PAGE_W-1:0] first_page;
    logic [PAGE_W-1:0] last_page;
    logic [8:0]        last_fill;
    logic              has_pages;
    logic              failed;
  } frag_pages_t;

  // Page link entry
  typedef struct packed {
    logic [PAGE_W-1:0] next_page;
    logic [8:0]        fill;
    logic              last;
  } link_entry_t;

  // Fragment record, 39 bits in the record memory
  typedef struct packed {
    logic [1:0]  reserved;
    logic [9:0]  first_page;
    logic [13:0] length;
    logic [12:0] offset;
  } record_t;

  // Gather job, context manager to gather
  typedef struct packed {
    logic [CTX_W-1:0]  context_index;
    logic [PAGE_W-1:0] head_page;
    logic [PAGE_W-1:0] first_page;
    logic [2:0]        first_slot;
    logic [3:0]        record_count;
    logic [13:0]       total_length;
    logic [5:0]        header_bytes;
    logic              is_v6;
    logic              is_fragment;
    logic              dont_fragment;
    logic              overlap;
    logic              one_page;
    logic              spare;
    logic [7:0]        tuser_meta;
  } job_t;

endpackage
