// ============================================================================
// pwb_tb_axi_check.sv : AXI4 protocol checker for one port
// ============================================================================
module pwb_tb_axi_check #(
  parameter string NAME      = "port",
  parameter int    ID_BITS   = 4,
  parameter int    DATA_BITS = 64,
  parameter bit    DUT_SLAVE = 1
) (
  input  logic                     clk,
  input  logic                     rst_n,

  input  logic                     awvalid,
  input  logic                     awready,
  input  logic [ID_BITS-1:0]       awid,
  input  logic [31:0]              awaddr,
  input  logic [7:0]               awlen,
  input  logic [2:0]               awsize,
  input  logic [1:0]               awburst,
  input  logic                     wvalid,
  input  logic                     wready,
  input  logic [DATA_BITS-1:0]     wdata,
  input  logic [DATA_BITS/8-1:0]   wstrb,
  input  logic                     wlast,
  input  logic                     bvalid,
  input  logic                     bready,
  input  logic [ID_BITS-1:0]       bid,
  input  logic [1:0]               bresp,
  input  logic                     arvalid,
  input  logic                     arready,
  input  logic [ID_BITS-1:0]       arid,
  input  logic [31:0]              araddr,
  input  logic [7:0]               arlen,
  input  logic [2:0]               arsize,
  input  logic [1:0]               arburst,
  input  logic                     rvalid,
  input  logic                     rready,
  input  logic [ID_BITS-1:0]       rid,
  input  logic [DATA_BITS-1:0]     rdata,
  input  logic [1:0]               rresp,
  input  logic                     rlast
);

  import pwb_tb_pkg::*;

  localparam int IDS = 1 << ID_BITS;

  typedef logic [ID_BITS+32+8+3+2-1:0] address_payload_t;
  typedef logic [DATA_BITS+DATA_BITS/8:0] write_payload_t;
  typedef logic [ID_BITS+1:0] response_payload_t;
  typedef logic [ID_BITS+DATA_BITS+2:0] read_payload_t;

  address_payload_t  aw_held;
  write_payload_t    w_held;
  response_payload_t b_held;
  address_payload_t  ar_held;
  read_payload_t     r_held;
  bit                aw_waiting;
  bit                w_waiting;
  bit                b_waiting;
  bit                ar_waiting;
  bit                r_waiting;

  logic [7:0]         aw_lens[$];
  logic [ID_BITS-1:0] aw_ids[$];
  int                 w_bursts[$];
  int                 w_count;
  int                 writes_done[IDS];
  logic [7:0]         ar_lens[IDS][$];
  int                 r_count[IDS];
  int                 cycles_out_of_reset;
  bit                 ready_reported = 0;

  // bursts whose WLAST may disagree with AWLEN, for a case that sends them
  int                 wlast_waived = 0;

  function automatic void clear();
    aw_waiting = 0;
    w_waiting  = 0;
    b_waiting  = 0;
    ar_waiting = 0;
    r_waiting  = 0;
    aw_lens.delete();
    aw_ids.delete();
    w_bursts.delete();
    w_count = 0;
    for (int id = 0; id < IDS; id++) begin
      writes_done[id] = 0;
      ar_lens[id].delete();
      r_count[id] = 0;
    end
    cycles_out_of_reset = 0;
  endfunction

  initial clear();

  // ==========================================================================
  // Reset values
  // ==========================================================================
  function automatic void check_reset(string when);
    if (DUT_SLAVE) begin
      if (awready || wready || bvalid || arready || rvalid)
        fail($sformatf("%s: valid or ready high %s (awready %0d wready %0d bvalid %0d arready %0d rvalid %0d)",
                       NAME, when, awready, wready, bvalid, arready, rvalid));
    end else begin
      if (awvalid || wvalid || bready || arvalid || rready)
        fail($sformatf("%s: valid or ready high %s (awvalid %0d wvalid %0d bready %0d arvalid %0d rready %0d)",
                       NAME, when, awvalid, wvalid, bready, arvalid, rready));
    end
  endfunction

  // The reset is asserted asynchronously, so the outputs must follow it
  // before the next clock edge. The channel state is cleared here as well,
  // because a reset with the clock stopped has no edge to clear it.
  always @(negedge rst_n) begin
    clear();
    #1;
    if (!rst_n)
      check_reset("1 ns after reset was asserted");
  end

  // ==========================================================================
  // Channel rules
  // ==========================================================================
  always @(posedge clk) begin
    if (!rst_n) begin
      if (cycle > 2)
        check_reset("during reset");
      clear();
    end else begin
      cycles_out_of_reset++;

      // stable payload, no valid withdrawn
      if (aw_waiting && (!awvalid || aw_held != {awid, awaddr, awlen, awsize, awburst}))
        fail($sformatf("%s: AW changed or withdrawn before AWREADY", NAME));
      if (w_waiting && (!wvalid || w_held != {wdata, wstrb, wlast}))
        fail($sformatf("%s: W changed or withdrawn before WREADY", NAME));
      if (b_waiting && (!bvalid || b_held != {bid, bresp}))
        fail($sformatf("%s: B changed or withdrawn before BREADY", NAME));
      if (ar_waiting && (!arvalid || ar_held != {arid, araddr, arlen, arsize, arburst}))
        fail($sformatf("%s: AR changed or withdrawn before ARREADY", NAME));
      if (r_waiting && (!rvalid || r_held != {rid, rdata, rresp, rlast}))
        fail($sformatf("%s: R changed or withdrawn before RREADY", NAME));
      aw_waiting = awvalid && !awready;
      w_waiting  = wvalid && !wready;
      b_waiting  = bvalid && !bready;
      ar_waiting = arvalid && !arready;
      r_waiting  = rvalid && !rready;
      aw_held    = {awid, awaddr, awlen, awsize, awburst};
      w_held     = {wdata, wstrb, wlast};
      b_held     = {bid, bresp};
      ar_held    = {arid, araddr, arlen, arsize, arburst};
      r_held     = {rid, rdata, rresp, rlast};

      // WLAST against AWLEN, in either arrival order
      if (awvalid && awready) begin
        aw_lens.push_back(awlen);
        aw_ids.push_back(awid);
      end
      if (wvalid && wready) begin
        w_count++;
        if (wlast) begin
          w_bursts.push_back(w_count);
          w_count = 0;
        end
      end
      if (aw_lens.size() != 0 && w_bursts.size() == 0 && w_count > int'(aw_lens[0]) + 1)
        fail($sformatf("%s: more W beats than AWLEN %0d without WLAST", NAME, aw_lens[0]));
      while (aw_lens.size() != 0 && w_bursts.size() != 0) begin
        if (w_bursts[0] != int'(aw_lens[0]) + 1) begin
          if (wlast_waived > 0)
            wlast_waived--;
          else
            fail($sformatf("%s: WLAST after %0d beats, AWLEN %0d", NAME, w_bursts[0], aw_lens[0]));
        end
        writes_done[aw_ids[0]]++;
        void'(aw_lens.pop_front());
        void'(aw_ids.pop_front());
        void'(w_bursts.pop_front());
      end

      // responses only for outstanding IDs, RLAST against ARLEN
      if (arvalid && arready)
        ar_lens[arid].push_back(arlen);
      if (DUT_SLAVE && bvalid && bready) begin
        if (writes_done[bid] == 0)
          fail($sformatf("%s: B for ID %0d without a completed write of that ID", NAME, bid));
        else
          writes_done[bid]--;
      end
      if (DUT_SLAVE && rvalid && rready) begin
        if (ar_lens[rid].size() == 0) begin
          fail($sformatf("%s: R for ID %0d without an outstanding read", NAME, rid));
        end else begin
          if (rlast != (r_count[rid] == int'(ar_lens[rid][0])))
            fail($sformatf("%s: RLAST %0d on beat %0d of ID %0d, ARLEN %0d", NAME, rlast, r_count[rid],
                           rid, ar_lens[rid][0]));
          r_count[rid]++;
          if (rlast) begin
            r_count[rid] = 0;
            void'(ar_lens[rid].pop_front());
          end
        end
      end

      // the fabric port must take every response once out of reset
      if (!DUT_SLAVE && cycles_out_of_reset > 8 && (!bready || !rready) && !ready_reported) begin
        fail($sformatf("%s: BREADY %0d RREADY %0d low outside reset", NAME, bready, rready));
        ready_reported = 1;
      end
    end
  end

endmodule
