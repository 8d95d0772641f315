// Shared types and sizes of fundao_qm
package fqm_pkg;

  // Buffer
  localparam int NUM_BANKS   = 16;
  localparam int BANK_ROWS   = 256;
  localparam int CELL_BYTES  = 32;
  localparam int CELL_BITS   = 256;
  localparam int PTR_W       = 12;
  localparam int NUM_CELLS   = 4096;
  localparam int COUNT_W     = 13;
  localparam int NUM_LISTS   = 8;

  // Queues and processes
  localparam int QID_W       = 10;
  localparam int NUM_QUEUES  = 1024;
  localparam int DESC_TABLES = 8;
  localparam int PID_W       = 12;
  localparam int NUM_PROCS   = 4096;
  localparam int HARQ_TABLES = 2;
  localparam int HARQ_ROWS   = 2048;

  // Sizes in bytes
  localparam int PDU_LEN_W   = 11;
  localparam int MAX_PDU     = 2047;
  localparam int BLOCK_LEN_W = 15;
  localparam int QBYTES_W    = 17;

  // Egress request queue, and the processes that it holds
  localparam int EG_DEPTH    = 8;
  localparam int EG_HOLDS    = EG_DEPTH + 1;

  // Waiting new-transmission grants
  localparam int NEW_GRANTS  = 8;

  // Macro numbering for BIST results
  localparam int NUM_MACROS  = 42;
  localparam int MACRO_BANK0 = 0;
  localparam int MACRO_LINK0 = 16;
  localparam int MACRO_DESC0 = 32;
  localparam int MACRO_HARQ0 = 40;

  typedef logic [PTR_W-1:0] ptr_t;

  // Link entry, one per cell, 32 bits with even parity in bit 31
  typedef struct packed {
    logic        parity;
    logic [11:0] zero;
    logic        eob;
    logic        eop;
    logic [4:0]  fill_m1;
    ptr_t        next;
  } link_t;

  // Queue descriptor, 64 bits with even parity in bit 63
  typedef struct packed {
    logic                parity;
    logic [15:0]         drops;
    logic [QBYTES_W-1:0] bytes;
    logic                nonempty;
    logic [4:0]          tail_fill_m1;
    ptr_t                tail;
    ptr_t                head;
  } desc_t;

  // HARQ process entry, 39 bits with even parity in bit 38
  typedef struct packed {
    logic        parity;
    logic [13:0] len_m1;
    ptr_t        tail;
    ptr_t        head;
  } harq_t;

  // BIST command to the collars of one macro type
  typedef struct packed {
    logic        valid;
    logic        write;
    logic        bg;
    logic [10:0] addr;
  } bist_cmd_t;

  // Error events, one-cycle pulses counted by the CSR block
  localparam int ERR_ING_KEEP      = 0;
  localparam int ERR_ING_LONG      = 1;
  localparam int ERR_QUEUE_DROP    = 2;
  localparam int ERR_GRANT_SIZE    = 3;
  localparam int ERR_GRANT_FORMAT  = 4;
  localparam int ERR_RETX_UNOWNED  = 5;
  localparam int ERR_FB_UNOWNED    = 6;
  localparam int ERR_FB_FORMAT     = 7;
  localparam int ERR_LINK_PARITY   = 8;
  localparam int ERR_HARQ_PARITY   = 9;
  localparam int ERR_DESC_PARITY   = 10;
  localparam int NUM_ERRS          = 11;

  // Cells needed for a number of bytes
  function automatic logic [COUNT_W-1:0] cells_for_bytes(input logic [15:0] bytes);
    return COUNT_W'((32'(bytes) + 31) >> 5);
  endfunction

endpackage
