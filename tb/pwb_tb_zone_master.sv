// ============================================================================
// pwb_tb_zone_master.sv : AXI4 master on one zone port
// ============================================================================
module pwb_tb_zone_master #(
  parameter int PORT = 0
) (
  input  logic        clk,
  input  logic        rst_n,

  output logic        awvalid,
  input  logic        awready,
  output logic [3:0]  awid,
  output logic [31:0] awaddr,
  output logic [7:0]  awlen,
  output logic [2:0]  awsize,
  output logic [1:0]  awburst,
  output logic        wvalid,
  input  logic        wready,
  output logic [63:0] wdata,
  output logic [7:0]  wstrb,
  output logic        wlast,
  input  logic        bvalid,
  output logic        bready,
  input  logic [3:0]  bid,
  input  logic [1:0]  bresp,
  output logic        arvalid,
  input  logic        arready,
  output logic [3:0]  arid,
  output logic [31:0] araddr,
  output logic [7:0]  arlen,
  output logic [2:0]  arsize,
  output logic [1:0]  arburst,
  input  logic        rvalid,
  output logic        rready,
  input  logic [3:0]  rid,
  input  logic [63:0] rdata,
  input  logic [1:0]  rresp,
  input  logic        rlast
);

  import pwb_tb_pkg::*;
  import pwb_tb_scoreboard_pkg::*;

  zone_burst aw_current;
  zone_burst w_current;
  zone_burst ar_current;
  int        aw_wait;
  int        w_wait;
  int        ar_wait;
  int        w_beat;
  zone_burst b_expected[$];
  zone_burst r_expected[16][$];

  initial begin
    aw_current = null;
    w_current  = null;
    ar_current = null;
    aw_wait    = 0;
    w_wait     = 0;
    ar_wait    = 0;
    w_beat     = 0;
  end

  // ==========================================================================
  // Write address
  // ==========================================================================
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      awvalid    <= 1'b0;
      awid       <= '0;
      awaddr     <= '0;
      awlen      <= '0;
      awsize     <= '0;
      awburst    <= '0;
      aw_current = null;
    end else if (!(awvalid && !awready)) begin
      if (awvalid) begin
        aw_current.aw_edge = cycle;
        b_expected.push_back(aw_current);
        board.write_address(aw_current);
        aw_current = null;
      end
      if (aw_current == null && aw_queue[PORT].size() != 0) begin
        aw_current = aw_queue[PORT].pop_front();
        aw_wait    = aw_current.address_delay;
      end
      if (aw_current != null && aw_wait == 0) begin
        awvalid <= 1'b1;
        awid    <= aw_current.id;
        awaddr  <= aw_current.addr;
        awlen   <= aw_current.len_sent >= 0 ? 8'(aw_current.len_sent) : aw_current.len;
        awsize  <= aw_current.size_sent >= 0 ? 3'(aw_current.size_sent) : aw_current.size;
        awburst <= aw_current.burst_sent >= 0 ? 2'(aw_current.burst_sent) : aw_current.burst;
      end else begin
        awvalid <= 1'b0;
        if (aw_current != null)
          aw_wait--;
      end
    end
  end

  // ==========================================================================
  // Write data
  // ==========================================================================
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wvalid    <= 1'b0;
      wdata     <= '0;
      wstrb     <= '0;
      wlast     <= 1'b0;
      w_current = null;
      w_beat    = 0;
    end else if (!(wvalid && !wready)) begin
      if (wvalid) begin
        w_current.w_edge[w_beat] = cycle;
        board.write_beat(w_current, w_beat);
        w_beat++;
        if (w_beat == w_current.beats()) begin
          w_current.w_last_edge = cycle;
          w_current = null;
        end
      end
      if (w_current == null && w_queue[PORT].size() != 0) begin
        w_current = w_queue[PORT].pop_front();
        w_wait    = w_current.w_delay;
        w_beat    = 0;
      end
      if (w_current != null && w_wait == 0 && !chance(w_gap_pct[PORT])) begin
        wvalid <= 1'b1;
        wdata  <= w_current.data[w_beat];
        wstrb  <= w_current.strb[w_beat];
        wlast  <= w_beat == w_current.beats() - 1;
      end else begin
        wvalid <= 1'b0;
        if (w_current != null && w_wait > 0)
          w_wait--;
      end
    end
  end

  // ==========================================================================
  // Write response
  // ==========================================================================
  always @(posedge clk or negedge rst_n) begin
    zone_burst  head;
    logic [1:0] expected;
    longint     later;
    int         latency;
    if (!rst_n) begin
      bready <= 1'b0;
      b_expected.delete();
    end else begin
      if (bvalid) begin
        if (b_expected.size() == 0) begin
          fail($sformatf("zone %0d: BVALID with no write outstanding (BID %0d)", PORT, bid));
        end else begin
          head = b_expected[0];
          if (head.b_first_edge < 0)
            head.b_first_edge = cycle;
          if (bready) begin
            expected = head.burst == BURST_FIXED ? RESP_SLVERR : RESP_OKAY;
            if (bid != head.id || bresp != expected)
              fail($sformatf("zone %0d: B is ID %0d resp %0d, expected ID %0d resp %0d in AW order for %s",
                             PORT, bid, bresp, head.id, expected, head.describe()));
            if (head.w_last_edge < 0)
              fail($sformatf("zone %0d: B before the last W beat of %s", PORT, head.describe()));
            head.b_edge = cycle;
            if (head.measured) begin
              later   = head.aw_edge > head.w_last_edge ? head.aw_edge : head.w_last_edge;
              latency = int'(head.b_first_edge - later - 1);
              b_latency_count++;
              if (latency > b_latency_max)
                b_latency_max = latency;
              if (latency > 6)
                info($sformatf("zone %0d: B latency %0d cycles for %s", PORT, latency, head.describe()));
            end
            void'(b_expected.pop_front());
          end
        end
      end
      bready <= chance(b_ready_pct[PORT]);
    end
  end

  // ==========================================================================
  // Read address
  // ==========================================================================
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      arvalid    <= 1'b0;
      arid       <= '0;
      araddr     <= '0;
      arlen      <= '0;
      arsize     <= '0;
      arburst    <= '0;
      ar_current = null;
    end else if (!(arvalid && !arready)) begin
      if (arvalid) begin
        ar_current.ar_edge = cycle;
        r_expected[ar_current.id].push_back(ar_current);
        board.read_address(ar_current);
        ar_current = null;
      end
      if (ar_current == null && ar_queue[PORT].size() != 0) begin
        ar_current = ar_queue[PORT].pop_front();
        ar_wait    = ar_current.address_delay;
      end
      if (ar_current != null && ar_wait == 0) begin
        arvalid <= 1'b1;
        arid    <= ar_current.id;
        araddr  <= ar_current.addr;
        arlen   <= ar_current.len;
        arsize  <= ar_current.size;
        arburst <= ar_current.burst;
      end else begin
        arvalid <= 1'b0;
        if (ar_current != null)
          ar_wait--;
      end
    end
  end

  // ==========================================================================
  // Read data
  // ==========================================================================
  always @(posedge clk or negedge rst_n) begin
    zone_burst head;
    int        beat;
    if (!rst_n) begin
      rready <= 1'b0;
      for (int id = 0; id < 16; id++)
        r_expected[id].delete();
    end else begin
      if (rvalid && rready) begin
        if (r_expected[rid].size() == 0) begin
          fail($sformatf("zone %0d: R beat for ID %0d with no read outstanding", PORT, rid));
        end else begin
          head = r_expected[rid][0];
          beat = head.beats_done;
          if (head.burst == BURST_FIXED) begin
            if (rresp != RESP_SLVERR || rdata != '0)
              fail($sformatf("zone %0d: FIXED read beat %0d has resp %0d data %016h, expected SLVERR and zero",
                             PORT, beat, rresp, rdata));
          end else begin
            if (rresp != head.resp)
              fail($sformatf("zone %0d: read beat %0d resp %0d, expected %0d, for %s", PORT, beat, rresp, head.resp,
                             head.describe()));
            board.check_read_beat(head, beat, rdata);
            head.data[beat] = rdata;
          end
          if (rlast != (beat == head.beats() - 1))
            fail($sformatf("zone %0d: RLAST %0d on beat %0d of %s", PORT, rlast, beat, head.describe()));
          head.beats_done++;
          if (head.beats_done == head.beats()) begin
            head.r_last_edge = cycle;
            void'(r_expected[rid].pop_front());
          end
        end
      end
      rready <= chance(r_ready_pct[PORT]);
    end
  end

  // ==========================================================================
  // Outstanding count
  // ==========================================================================
  always @(posedge clk) begin
    int count;
    count = aw_queue[PORT].size() + w_queue[PORT].size() + ar_queue[PORT].size() + b_expected.size();
    count += int'(aw_current != null) + int'(w_current != null) + int'(ar_current != null);
    for (int id = 0; id < 16; id++)
      count += r_expected[id].size();
    master_open[PORT] = count;
  end

endmodule
