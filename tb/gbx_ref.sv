package gbx_ref;

  typedef logic [256:0] block_t;

  // block types
  localparam logic [7:0] TYPE_START  = 8'h78;
  localparam logic [7:0] TYPE_TERM   = 8'he1;
  localparam logic [7:0] TYPE_ERROR  = 8'hfe;
  localparam logic [7:0] TYPE_IDLE   = 8'h1e;
  localparam logic [7:0] TYPE_MARKER = 8'h4b;

  // rate codes of fab_tx_rate and of a sub-port
  localparam int RATE_100 = 0;
  localparam int RATE_200 = 1;
  localparam int RATE_400 = 2;

  localparam real LANE_FILL = 0.735;
  localparam int CREDIT_MAX = 255;
  localparam int POOL_ENTRIES = 256;
  localparam int RX_LATENCY_MAX = 7;
  localparam int TX_LATENCY_MAX = 9;
  localparam int LINK_UP_MAX = 200;

  // cycles a refilled entry is written ahead of its egress read, besides the
  // sub-port's own fabric beats that hold the bank's write port over it
  localparam real REFILL_MARGIN = 5.3;

  // register map
  localparam logic [11:0] REG_ID          = 12'h000;
  localparam logic [11:0] REG_CTRL        = 12'h004;
  localparam logic [11:0] REG_STATUS      = 12'h008;
  localparam logic [11:0] REG_JITTER      = 12'h010;
  localparam logic [11:0] REG_MTU         = 12'h014;
  localparam logic [11:0] REG_MKR_100     = 12'h018;
  localparam logic [11:0] REG_MKR_200     = 12'h01c;
  localparam logic [11:0] REG_MKR_400     = 12'h020;
  localparam logic [11:0] REG_PORT_CFG    = 12'h040;
  localparam logic [11:0] REG_RX_BEATS    = 12'h100;
  localparam logic [11:0] REG_TX_BEATS    = 12'h104;
  localparam logic [11:0] REG_TX_UNDERRUNS = 12'h108;
  localparam logic [11:0] REG_RX_DROPS    = 12'h10c;
  localparam logic [11:0] REG_RX_MARKERS  = 12'h110;
  localparam logic [11:0] REG_POOL_SPILLS = 12'h114;

  localparam logic [31:0] ID_VALUE = 32'h47425801;

  typedef enum int {ACCESS_NONE, ACCESS_RW, ACCESS_RO, ACCESS_W1} access_t;

  typedef struct {
    access_t     access;
    logic [31:0] reset;
    logic [31:0] mask;
  } register_t;

  function automatic register_t register_at(logic [11:0] address);
    register_t r;
    r.access = ACCESS_NONE;
    r.reset = 0;
    r.mask = 0;
    case (address)
      REG_ID:      begin r.access = ACCESS_RO; r.reset = ID_VALUE; r.mask = 32'hffff_ffff; end
      REG_CTRL:    begin r.access = ACCESS_W1; r.reset = 0; r.mask = 32'h1; end
      REG_STATUS:  begin r.access = ACCESS_RO; r.reset = 0; r.mask = 32'h1f; end
      REG_JITTER:  begin r.access = ACCESS_RW; r.reset = 6; r.mask = 32'hf; end
      REG_MTU:     begin r.access = ACCESS_RW; r.reset = 240; r.mask = 32'hff; end
      REG_MKR_100: begin r.access = ACCESS_RW; r.reset = 81920; r.mask = 32'h3ffff; end
      REG_MKR_200: begin r.access = ACCESS_RW; r.reset = 81920; r.mask = 32'h3ffff; end
      REG_MKR_400: begin r.access = ACCESS_RW; r.reset = 163840; r.mask = 32'h3ffff; end
      default: begin
        if (address >= REG_PORT_CFG && address < REG_PORT_CFG + 16 && address[1:0] == 0) begin
          r.access = ACCESS_RW;
          r.mask = 32'h3;
        end else if (address >= 12'h100 && address < 12'h180 && address[4:0] < 5'h18 && address[1:0] == 0) begin
          r.access = ACCESS_RO;
          r.mask = 32'hffff_ffff;
        end
      end
    endcase
    return r;
  endfunction

  function automatic logic [11:0] counter_address(int port, logic [11:0] base);
    return base + 12'(32 * port);
  endfunction

  // blocks
  function automatic block_t control_block(logic [7:0] kind, logic [247:0] payload);
    return {payload, kind, 1'b0};
  endfunction

  function automatic bit is_control(block_t b, logic [7:0] kind);
    return b[0] == 1'b0 && b[8:1] == kind;
  endfunction

  function automatic block_t error_block();
    return control_block(TYPE_ERROR, '0);
  endfunction

  function automatic block_t random_block();
    block_t b;
    for (int w = 0; w < 9; w++) begin
      b = {b[224:0], 32'($urandom)};
    end
    return b;
  endfunction

  // breakout
  function automatic int sub_count(int breakout);
    case (breakout)
      1: return 2;
      2: return 4;
      default: return 1;
    endcase
  endfunction

  function automatic int queue_entries(int breakout);
    case (breakout)
      1: return 64;
      2: return 32;
      default: return 128;
    endcase
  endfunction

  function automatic int sub_rate(int breakout);
    case (breakout)
      1: return RATE_200;
      2: return RATE_100;
      default: return RATE_400;
    endcase
  endfunction

  function automatic real rate_fill(int rate);
    return LANE_FILL / real'(1 << (2 - rate));
  endfunction

  function automatic int pcs_lanes(int rate);
    case (rate)
      RATE_100: return 20;
      RATE_200: return 8;
      default: return 16;
    endcase
  endfunction

  function automatic int marker_period(int rate, int period_100, int period_200, int period_400);
    case (rate)
      RATE_100: return period_100;
      RATE_200: return period_200;
      default: return period_400;
    endcase
  endfunction

  // share S in beats; the ratio of the two rates is a power of two
  function automatic int share(int length_beats, int mtu, int rate_in, int rate_out, int jitter);
    int length;
    int base;
    if (rate_in > RATE_400) begin
      rate_in = RATE_400;
    end
    length = length_beats;
    if (length == 0) begin
      length = (mtu == 0) ? 1 : mtu;
    end
    if (rate_in >= rate_out) begin
      base = 1;
    end else begin
      base = length - ((length - 1) >> (rate_out - rate_in));
    end
    if (base < 1) begin
      base = 1;
    end
    return base + jitter;
  endfunction

  function automatic int pool_need(int share_beats, int breakout);
    int q;
    q = queue_entries(breakout);
    return (share_beats > q) ? share_beats - q : 0;
  endfunction

  function automatic int beats_of_length(int length_bytes);
    return (length_bytes + 63) / 64;
  endfunction

  // configuration applied to a port
  typedef struct packed {
    logic [1:0]  breakout;
    logic [3:0]  jitter;
    logic [7:0]  mtu;
    logic [17:0] period_100;
    logic [17:0] period_200;
    logic [17:0] period_400;
  } port_config_t;

  function automatic port_config_t reset_config();
    port_config_t c;
    c.breakout = 0;
    c.jitter = 6;
    c.mtu = 240;
    c.period_100 = 81920;
    c.period_200 = 81920;
    c.period_400 = 163840;
    return c;
  endfunction

  function automatic int applied_breakout(logic [1:0] code);
    return (code == 3) ? 0 : int'(code);
  endfunction

endpackage
