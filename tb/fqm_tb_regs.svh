// Register map

  localparam int REG_ID              = 16'h0000;
  localparam int REG_STATUS          = 16'h0004;
  localparam int REG_CONFIG          = 16'h0008;
  localparam int REG_RESERVE_FLOOR   = 16'h0010;
  localparam int REG_MAX_BLOCK       = 16'h0014;
  localparam int REG_QUEUE_LIMIT     = 16'h0018;
  localparam int REG_FREE_COUNT      = 16'h001C;
  localparam int REG_ERR_STATUS      = 16'h0020;
  localparam int REG_IRQ_MASK        = 16'h0024;
  localparam int REG_ERR_INJECT      = 16'h0028;
  localparam int REG_ERR_COUNT0      = 16'h0040;
  localparam int REG_QSTAT_SEL       = 16'h0080;
  localparam int REG_QSTAT_VALID     = 16'h0084;
  localparam int REG_QSTAT_HEAD_TAIL = 16'h0088;
  localparam int REG_QSTAT_BYTES     = 16'h008C;
  localparam int REG_QSTAT_DROPS     = 16'h0090;
  localparam int REG_BIST_CTRL       = 16'h0100;
  localparam int REG_BIST_STATUS     = 16'h0104;
  localparam int REG_BIST_CYCLES     = 16'h0108;
  localparam int REG_BIST_FAIL_LO    = 16'h010C;
  localparam int REG_BIST_FAIL_HI    = 16'h0110;
  localparam int REG_BIST_FAIL_ADDR0 = 16'h0200;

  localparam logic [31:0] ID_VALUE = 32'h4651_4D31;

  // Field positions
  localparam int STATUS_INIT_DONE    = 0;
  localparam int STATUS_TRAFFIC_EN   = 1;
  localparam int STATUS_BIST_BUSY    = 2;
  localparam int STATUS_BIST_DONE    = 3;
  localparam int BIST_STATUS_BUSY    = 0;
  localparam int BIST_STATUS_DONE    = 1;
  localparam int BIST_STATUS_PASS    = 2;
  localparam int INJECT_LINK         = 0;
  localparam int INJECT_HARQ         = 1;
  localparam int INJECT_DESC         = 2;
  localparam int IRQ_MASK_BIST_DONE  = 16;

  // The floor resets to NUM_ENGINES x 256 cells, so power-up reads it to
  // learn the engine count without looking inside the design.
  int num_engines = 4;
  int reset_floor = 1024;
  localparam int RESET_MAX_BLOCK     = 8192;
  localparam int BIST_FIXED_CYCLES   = 20510;
  localparam int RESET_QUEUE_LIMIT   = 16384;

  function automatic string reg_name(int addr);
    case (addr)
      REG_ID:              return "ID";
      REG_STATUS:          return "STATUS";
      REG_CONFIG:          return "CONFIG";
      REG_RESERVE_FLOOR:   return "RESERVE_FLOOR";
      REG_MAX_BLOCK:       return "MAX_BLOCK";
      REG_QUEUE_LIMIT:     return "QUEUE_LIMIT";
      REG_FREE_COUNT:      return "FREE_COUNT";
      REG_ERR_STATUS:      return "ERR_STATUS";
      REG_IRQ_MASK:        return "IRQ_MASK";
      REG_ERR_INJECT:      return "ERR_INJECT";
      REG_QSTAT_SEL:       return "QSTAT_SEL";
      REG_QSTAT_VALID:     return "QSTAT_VALID";
      REG_QSTAT_HEAD_TAIL: return "QSTAT_HEAD_TAIL";
      REG_QSTAT_BYTES:     return "QSTAT_BYTES";
      REG_QSTAT_DROPS:     return "QSTAT_DROPS";
      REG_BIST_CTRL:       return "BIST_CTRL";
      REG_BIST_STATUS:     return "BIST_STATUS";
      REG_BIST_CYCLES:     return "BIST_CYCLES";
      REG_BIST_FAIL_LO:    return "BIST_FAIL_LO";
      REG_BIST_FAIL_HI:    return "BIST_FAIL_HI";
      default: begin
        if (addr >= REG_ERR_COUNT0 && addr < REG_ERR_COUNT0 + 4 * NUM_ERRS)
          return $sformatf("ERR_COUNT_%0d", (addr - REG_ERR_COUNT0) / 4);
        if (addr >= REG_BIST_FAIL_ADDR0 && addr < REG_BIST_FAIL_ADDR0 + 4 * NUM_MACROS)
          return $sformatf("BIST_FAIL_ADDR_%0d", (addr - REG_BIST_FAIL_ADDR0) / 4);
        return $sformatf("0x%04x", addr);
      end
    endcase
  endfunction
