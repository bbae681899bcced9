// Shared sizes, field layouts and register map
package cqm_pkg;

  // REG_ID: block code "CQM" in [31:8], metal revision in [7:4] (0 for
  // release 1.0, 1 for release 1.1 with the held release offer) and layout
  // revision in [3:0] (1 base, 2 peak rate)
  localparam logic [31:0] CQM_ID = 32'h4351_4D11;

  // sizes
  localparam int RULES = 192;
  localparam int BANKS = 3;
  localparam int ROWS = 64;
  localparam int FLOWS = 16;
  localparam int DESCRIPTORS = 1024;

  // match key, extracted by the header parser (147 bits)
  typedef struct packed {
    logic        vlan_valid;
    logic [11:0] vid;
    logic [2:0]  pcp;
    logic        is_llc;
    logic [15:0] etype;      // DSAP in [7:0] when is_llc
    logic        ip_valid;
    logic [7:0]  tos;
    logic [7:0]  proto;
    logic [31:0] sa;
    logic [31:0] da;
    logic        l4_valid;
    logic [15:0] sport;
    logic [15:0] dport;
  } cqm_key_t;

  // rule word, 256 bits over four 64-bit macros (macro m holds bits 64m+63 to 64m)
  typedef struct packed {
    logic [28:0] reserved;
    logic [3:0]  flow;
    logic [7:0]  rule_priority;
    logic        dport_en;
    logic        sport_en;
    logic        pcp_en;
    logic [2:0]  pcp_hi;
    logic [2:0]  pcp_lo;
    logic [1:0]  vlan_mode;
    logic [11:0] vid;
    // macro 2
    logic        tos_en;
    logic        proto_en;
    logic [1:0]  etype_mode;
    logic [15:0] etype;
    logic [7:0]  tos_mask;
    logic [7:0]  tos_hi;
    logic [7:0]  tos_lo;
    logic [7:0]  proto;
    logic [5:0]  da_plen;
    logic [5:0]  sa_plen;
    // macro 1
    logic [15:0] dport_hi;
    logic [15:0] dport_lo;
    logic [15:0] sport_hi;
    logic [15:0] sport_lo;
    // macro 0
    logic [31:0] da_addr;
    logic [31:0] sa_addr;
  } cqm_rule_t;

  localparam logic [1:0] ETYPE_ANY = 2'd0;
  localparam logic [1:0] ETYPE_ETHERTYPE = 2'd1;
  localparam logic [1:0] ETYPE_DSAP = 2'd2;

  localparam logic [1:0] VLAN_ANY = 2'd0;
  localparam logic [1:0] VLAN_UNTAGGED = 2'd1;
  localparam logic [1:0] VLAN_TAGGED = 2'd2;
  localparam logic [1:0] VLAN_VID = 2'd3;

  // queue descriptor, one 64-bit macro word
  typedef struct packed {
    logic [6:0]  spare;
    logic [3:0]  flow;
    logic [9:0]  next;
    logic [10:0] length;
    logic [31:0] handle;
  } cqm_desc_t;

  // release causes
  localparam logic [1:0] CAUSE_NONCONFORMING = 2'd0;
  localparam logic [1:0] CAUSE_NO_DESCRIPTOR = 2'd1;
  localparam logic [1:0] CAUSE_QUEUE_LIMIT = 2'd2;

  // rule commands
  localparam logic [1:0] RULE_OP_NONE = 2'd0;
  localparam logic [1:0] RULE_OP_COMMIT = 2'd1;
  localparam logic [1:0] RULE_OP_INVALIDATE = 2'd2;
  localparam logic [1:0] RULE_OP_READ = 2'd3;

  // register map, word addresses
  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_CONFIG = 12'h001;
  localparam logic [11:0] REG_RULE_CMD = 12'h002;
  localparam logic [11:0] REG_STAGE = 12'h008;       // 8 words
  localparam logic [11:0] REG_RULE_VALID = 12'h010;  // 6 words
  localparam logic [11:0] REG_ACCEPTED = 12'h020;    // 16 words
  localparam logic [11:0] REG_DISCARDED = 12'h030;   // 16 words
  localparam logic [11:0] REG_POLICE_EN = 12'h100;
  localparam logic [11:0] REG_RATE = 12'h110;        // 16 words
  localparam logic [11:0] REG_BURST = 12'h120;       // 16 words
  localparam logic [11:0] REG_TOKENS = 12'h130;      // 16 words
  localparam logic [11:0] REG_PEAK_RATE = 12'h140;   // 16 words, peak-rate revision
  localparam logic [11:0] REG_PEAK_TOKENS = 12'h150; // 16 words, peak-rate revision
  localparam logic [11:0] REG_FREE_COUNT = 12'h200;
  localparam logic [11:0] REG_QLIMIT = 12'h210;      // 16 words
  localparam logic [11:0] REG_QCOUNT = 12'h220;      // 16 words
  localparam logic [11:0] REG_BACKLOG = 12'h230;     // 16 words

  localparam logic [3:0] PAGE_GENERAL = 4'h0;
  localparam logic [3:0] PAGE_POLICER = 4'h1;
  localparam logic [3:0] PAGE_QUEUE = 4'h2;

endpackage
