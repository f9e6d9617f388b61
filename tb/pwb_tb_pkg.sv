// ============================================================================
// pwb_tb_pkg.sv : shared testbench state and zone transfers
// ============================================================================
package pwb_tb_pkg;

  // ==========================================================================
  // Constants
  // ==========================================================================
  localparam logic [1:0] BURST_FIXED = 2'd0;
  localparam logic [1:0] BURST_INCR  = 2'd1;
  localparam logic [1:0] BURST_WRAP  = 2'd2;

  localparam logic [1:0] RESP_OKAY   = 2'd0;
  localparam logic [1:0] RESP_SLVERR = 2'd2;

  localparam logic [11:0] REG_ID         = 12'h000;
  localparam logic [11:0] REG_CTRL       = 12'h004;
  localparam logic [11:0] REG_AGE_LIMIT  = 12'h008;
  localparam logic [11:0] REG_FLUSH      = 12'h00C;
  localparam logic [11:0] REG_STATUS     = 12'h010;
  localparam logic [11:0] REG_ERR_STATUS = 12'h014;
  localparam logic [11:0] REG_ERR_ID     = 12'h018;
  localparam logic [11:0] REG_MBIST_CTRL = 12'h020;
  localparam logic [11:0] REG_MBIST_FAIL = 12'h024;

  localparam logic [31:0] ID_VALUE       = 32'h5057_4201;
  localparam logic [31:0] AGE_RESET      = 32'h0000_0040;

  localparam int STATUS_IDLE          = 0;
  localparam int STATUS_MBIST_BUSY    = 1;
  localparam int STATUS_MBIST_DONE    = 2;
  localparam int STATUS_MBIST_REFUSED = 3;

  // ==========================================================================
  // Run state
  // ==========================================================================
  // cycle is raised just ahead of each rising edge of clk_core, so a process
  // woken by edge N reads N.
  longint cycle  = 0;
  int     errors = 0;

  function automatic void fail(string text);
    errors++;
    if (errors <= 25)
      $display("BENCH ERROR cycle %0d: %s", cycle, text);
  endfunction

  function automatic void info(string text);
    $display("cycle %0d: %s", cycle, text);
  endfunction

  // ==========================================================================
  // Random numbers
  // ==========================================================================
  // The bench keeps its own generator, so a run depends only on +seed.
  longint unsigned random_state = 64'h9E37_79B9_7F4A_7C15;

  function automatic void random_seed(int unsigned seed);
    random_state = 64'h9E37_79B9_7F4A_7C15 ^ (64'(seed) * 64'hBF58_476D_1CE4_E5B9);
    if (random_state == 0)
      random_state = 64'd1;
  endfunction

  function automatic int unsigned random_word();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 7;
    random_state ^= random_state << 17;
    return random_state[31:0] ^ random_state[63:32];
  endfunction

  function automatic int random_range(int low, int high);
    if (high <= low)
      return low;
    return low + int'(random_word() % 32'(high - low + 1));
  endfunction

  function automatic bit chance(int percent);
    return random_range(0, 99) < percent;
  endfunction

  function automatic logic [63:0] random_data();
    return {random_word(), random_word()};
  endfunction

  // ==========================================================================
  // Memory pattern
  // ==========================================================================
  function automatic logic [7:0] initial_byte(logic [31:0] address);
    logic [31:0] mixed;
    mixed = (address ^ 32'h5A5A_1234) * 32'h9E37_79B1;
    return mixed[31:24] ^ mixed[15:8];
  endfunction

  // ==========================================================================
  // Zone transfer
  // ==========================================================================
  longint next_serial = 0;

  class zone_burst;
    int          port;
    bit          write;
    logic [3:0]  id;
    logic [31:0] addr;
    logic [7:0]  len;
    logic [2:0]  size;
    logic [1:0]  burst;
    logic [63:0] data[];
    logic [7:0]  strb[];
    int          address_delay;
    int          w_delay;
    int          size_sent;     // AWSIZE sent instead of size when not -1
    int          len_sent;      // AWLEN sent instead of len when not -1
    int          burst_sent;    // AWBURST sent instead of burst when not -1
    logic [1:0]  resp;          // RRESP expected on every beat of a read
    bit          measured;
    longint      serial;
    longint      aw_edge;
    longint      w_edge[];
    longint      w_last_edge;
    longint      b_first_edge;
    longint      b_edge;
    longint      ar_edge;
    longint      r_last_edge;
    int          beats_done;
    bit          landed;
    logic [31:0] piece_addr[$];
    int          piece_beats[$];

    function new(int port, bit write, logic [3:0] id, logic [31:0] addr, int beats, int size,
                 logic [1:0] burst);
      this.port          = port;
      this.write         = write;
      this.id            = id;
      this.addr          = addr;
      this.len           = 8'(beats - 1);
      this.size          = 3'(size);
      this.burst         = burst;
      this.address_delay = 0;
      this.w_delay       = 0;
      this.size_sent     = -1;
      this.len_sent      = -1;
      this.burst_sent    = -1;
      this.resp          = RESP_OKAY;
      this.measured      = 0;
      this.serial        = next_serial;
      this.aw_edge       = -1;
      this.w_last_edge   = -1;
      this.b_first_edge  = -1;
      this.b_edge        = -1;
      this.ar_edge       = -1;
      this.r_last_edge   = -1;
      this.beats_done    = 0;
      this.landed        = 0;
      next_serial++;
      data   = new[beats];
      strb   = new[beats];
      w_edge = new[beats];
      foreach (w_edge[beat]) begin
        data[beat]   = '0;
        strb[beat]   = '0;
        w_edge[beat] = -1;
      end
    endfunction

    function int beats();
      return int'(len) + 1;
    endfunction

    function int bytes();
      return 1 << size;
    endfunction

    function logic [31:0] beat_address(int beat);
      logic [31:0] aligned;
      logic [31:0] container;
      logic [31:0] lower;
      logic [31:0] address;
      aligned = addr & ~(32'(bytes()) - 32'd1);
      if (burst == BURST_FIXED || beat == 0)
        return addr;
      address = aligned + 32'(beat * bytes());
      if (burst == BURST_WRAP) begin
        container = 32'(beats() * bytes());
        lower     = (addr / container) * container;
        if (address >= lower + container)
          address = address - container;
      end
      return address;
    endfunction

    // byte lanes of one beat on the 64-bit zone bus
    function logic [7:0] lanes(int beat);
      logic [31:0] address;
      logic [7:0]  mask;
      int          first;
      int          last;
      address = beat_address(beat);
      first   = int'(address[2:0]);
      last    = int'(address[2:0] & ~3'(bytes() - 1)) + bytes() - 1;
      mask    = '0;
      for (int lane = first; lane <= last; lane++)
        mask[lane] = 1'b1;
      return mask;
    endfunction

    // fabric pieces: cut at a line boundary, the wrap point or 8 beats
    function void cut_pieces();
      logic [31:0] address;
      logic [31:0] previous;
      logic [31:0] start;
      int          count;
      piece_addr.delete();
      piece_beats.delete();
      previous = '0;
      start    = '0;
      count    = 0;
      for (int beat = 0; beat < beats(); beat++) begin
        address = beat_address(beat);
        if (beat == 0 || count == 8 || address[31:6] != start[31:6] ||
            address != previous + 32'(bytes())) begin
          if (beat != 0) begin
            piece_addr.push_back(start);
            piece_beats.push_back(count);
          end
          start = address;
          count = 0;
        end
        count++;
        previous = address;
      end
      piece_addr.push_back(start);
      piece_beats.push_back(count);
    endfunction

    function string describe();
      return $sformatf("%s port %0d id %0d addr %08h len %0d size %0d burst %0d (#%0d)",
                       write ? "write" : "read", port, id, addr, len, size, burst, serial);
    endfunction
  endclass

  // write with random data; strobes cover the active lanes, each kept with
  // the given chance
  function automatic zone_burst make_write(int port, int id, logic [31:0] addr, int beats,
                                           int size, logic [1:0] burst, int strobe_pct = 100);
    zone_burst transfer;
    transfer = new(port, 1'b1, 4'(id), addr, beats, size, burst);
    for (int beat = 0; beat < beats; beat++) begin
      transfer.data[beat] = random_data();
      for (int lane = 0; lane < 8; lane++)
        transfer.strb[beat][lane] = transfer.lanes(beat)[lane] && chance(strobe_pct);
    end
    return transfer;
  endfunction

  function automatic zone_burst make_read(int port, int id, logic [31:0] addr, int beats,
                                          int size, logic [1:0] burst);
    zone_burst transfer;
    transfer = new(port, 1'b0, 4'(id), addr, beats, size, burst);
    return transfer;
  endfunction

  // ==========================================================================
  // Zone master controls, one entry per port
  // ==========================================================================
  zone_burst aw_queue[4][$];
  zone_burst w_queue[4][$];
  zone_burst ar_queue[4][$];

  int b_ready_pct[4] = '{100, 100, 100, 100};
  int r_ready_pct[4] = '{100, 100, 100, 100};
  int w_gap_pct[4]   = '{0, 0, 0, 0};
  int master_open[4] = '{0, 0, 0, 0};

  int b_latency_max   = -1;
  int b_latency_count = 0;

  function automatic void post(zone_burst transfer);
    if (transfer.write) begin
      aw_queue[transfer.port].push_back(transfer);
      w_queue[transfer.port].push_back(transfer);
    end else begin
      ar_queue[transfer.port].push_back(transfer);
    end
  endfunction

  function automatic void clear_queues();
    for (int port = 0; port < 4; port++) begin
      aw_queue[port].delete();
      w_queue[port].delete();
      ar_queue[port].delete();
    end
  endfunction

  // ==========================================================================
  // Fabric model controls and logs
  // ==========================================================================
  typedef struct {
    longint      valid_edge;
    longint      edge_at;
    logic [7:0]  id;
    logic [31:0] addr;
    logic [7:0]  len;
  } fabric_request_t;

  typedef struct {
    longint      edge_at;
    logic [7:0]  id;
    logic [1:0]  resp;
    logic [31:0] addr;
    bit          injected;
  } fabric_response_t;

  typedef struct {
    longint     at;
    logic [7:0] id;
    logic [1:0] resp;
  } fabric_inject_t;

  int fabric_aw_ready_pct = 100;
  int fabric_w_ready_pct  = 100;
  int fabric_ar_ready_pct = 100;
  bit fabric_ar_stall     = 0;
  int fabric_b_delay_min  = 2;
  int fabric_b_delay_max  = 12;
  bit fabric_b_shuffle    = 1;
  int fabric_r_delay_min  = 2;
  int fabric_r_delay_max  = 8;
  int fabric_r_gap_pct    = 0;
  bit fabric_r_interleave = 0;

  // Held lines by address: -1 holds the B, a cycle number presents it from
  // that cycle on. An entry in fabric_b_error answers that line with it.
  longint     fabric_b_release[logic [31:0]];
  logic [1:0] fabric_b_error[logic [31:0]];

  // RRESP of every beat of the reads with this fabric ID, OKAY when absent
  logic [1:0] fabric_r_resp[logic [7:0]];

  fabric_inject_t fabric_b_inject[$];
  fabric_inject_t fabric_r_inject[$];

  fabric_request_t  fabric_aw_log[$];
  fabric_request_t  fabric_ar_log[$];
  fabric_response_t fabric_b_log[$];
  int               fabric_w_beats = 0;
  int               fabric_writes_open = 0;
  int               fabric_reads_open = 0;

  function automatic int fabric_writes_to(logic [31:0] line_address);
    int count;
    count = 0;
    foreach (fabric_aw_log[index])
      if (fabric_aw_log[index].addr == line_address)
        count++;
    return count;
  endfunction

  // ==========================================================================
  // Stuck memory cell
  // ==========================================================================
  // Served by pwb_tb_faults, which only builds that may reach inside the
  // design contain. It sets stuck_served at time 0. stuck_macro is the
  // MBIST_FAIL bit of the macro (5 x partition + macro), -1 for none.
  bit stuck_served  = 0;
  int stuck_macro   = -1;
  int stuck_address = 0;
  int stuck_bit     = 0;
  bit stuck_value   = 0;

endpackage
