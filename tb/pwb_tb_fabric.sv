// ============================================================================
// pwb_tb_fabric.sv : AXI4 fabric slave with out-of-order responses
// ============================================================================
module pwb_tb_fabric (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         awvalid,
  output logic         awready,
  input  logic [7:0]   awid,
  input  logic [31:0]  awaddr,
  input  logic [7:0]   awlen,
  input  logic [2:0]   awsize,
  input  logic [1:0]   awburst,
  input  logic         wvalid,
  output logic         wready,
  input  logic [127:0] wdata,
  input  logic [15:0]  wstrb,
  input  logic         wlast,
  output logic         bvalid,
  input  logic         bready,
  output logic [7:0]   bid,
  output logic [1:0]   bresp,
  input  logic         arvalid,
  output logic         arready,
  input  logic [7:0]   arid,
  input  logic [31:0]  araddr,
  input  logic [7:0]   arlen,
  input  logic [2:0]   arsize,
  input  logic [1:0]   arburst,
  output logic         rvalid,
  input  logic         rready,
  output logic [7:0]   rid,
  output logic [127:0] rdata,
  output logic [1:0]   rresp,
  output logic         rlast
);

  import pwb_tb_pkg::*;
  import pwb_tb_scoreboard_pkg::*;

  class fabric_write;
    logic [7:0]   id;
    logic [31:0]  addr;
    logic [127:0] data[4];
    logic [15:0]  strb[4];
    int           beats;
    longint       ready_at;
  endclass

  class fabric_read;
    logic [7:0]   id;
    logic [127:0] data[];
    int           beats;
    int           beat;
    longint       ready_at;
  endclass

  fabric_write  awaiting_data[$];
  fabric_write  completed[$];
  fabric_write  b_current;
  logic [127:0] w_data[$];
  logic [15:0]  w_strb[$];
  bit           w_last[$];
  bit           outstanding[256];
  fabric_read   reads[$];
  fabric_read   r_current;
  bit           r_injected;
  longint       aw_valid_since;
  longint       ar_valid_since;

  initial begin
    b_current      = null;
    r_current      = null;
    r_injected     = 0;
    aw_valid_since = -1;
    ar_valid_since = -1;
    foreach (outstanding[id])
      outstanding[id] = 0;
  end

  // ==========================================================================
  // Write address and data
  // ==========================================================================
  always @(posedge clk or negedge rst_n) begin
    fabric_write line;
    bit          last;
    if (!rst_n) begin
      awready <= 1'b0;
      wready  <= 1'b0;
      awaiting_data.delete();
      completed.delete();
      w_data.delete();
      w_strb.delete();
      w_last.delete();
      foreach (outstanding[id])
        outstanding[id] = 0;
      aw_valid_since = -1;
    end else begin
      if (awvalid && aw_valid_since < 0)
        aw_valid_since = cycle;
      if (awvalid && awready) begin
        if (awlen != 8'd3 || awsize != 3'd4 || awburst != BURST_INCR || awaddr[5:0] != 6'd0)
          fail($sformatf("fabric AW %02h addr %08h len %0d size %0d burst %0d is not one aligned line",
                         awid, awaddr, awlen, awsize, awburst));
        if (outstanding[awid])
          fail($sformatf("fabric AW ID %02h reused while its write is outstanding", awid));
        outstanding[awid] = 1;
        line       = new();
        line.id    = awid;
        line.addr  = awaddr;
        line.beats = 0;
        awaiting_data.push_back(line);
        fabric_aw_log.push_back('{aw_valid_since, cycle, awid, awaddr, awlen});
        aw_valid_since = -1;
      end
      if (wvalid && wready) begin
        w_data.push_back(wdata);
        w_strb.push_back(wstrb);
        w_last.push_back(wlast);
        fabric_w_beats++;
      end
      while (awaiting_data.size() != 0 && w_data.size() != 0) begin
        line                   = awaiting_data[0];
        line.data[line.beats]  = w_data.pop_front();
        line.strb[line.beats]  = w_strb.pop_front();
        last                   = w_last.pop_front();
        if (last != (line.beats == 3))
          fail($sformatf("fabric W beat %0d of line %08h has WLAST %0d", line.beats, line.addr, last));
        line.beats++;
        if (line.beats == 4) begin
          line.ready_at = cycle + longint'(random_range(fabric_b_delay_min, fabric_b_delay_max));
          completed.push_back(line);
          void'(awaiting_data.pop_front());
        end
      end
      awready <= chance(fabric_aw_ready_pct);
      wready  <= chance(fabric_w_ready_pct);
    end
  end

  // ==========================================================================
  // Write response
  // ==========================================================================
  function automatic bit releasable(fabric_write line);
    if (line.ready_at > cycle)
      return 0;
    if (!fabric_b_release.exists(line.addr))
      return 1;
    return fabric_b_release[line.addr] >= 0 && fabric_b_release[line.addr] <= cycle;
  endfunction

  always @(posedge clk or negedge rst_n) begin
    int candidates[$];
    int pick;
    if (!rst_n) begin
      bvalid    <= 1'b0;
      bid       <= '0;
      bresp     <= '0;
      b_current = null;
      fabric_b_inject.delete();
    end else if (!bvalid || bready) begin
      if (bvalid) begin
        if (b_current == null) begin
          fabric_b_log.push_back('{cycle, bid, bresp, 32'd0, 1'b1});
        end else begin
          board.commit(b_current.id, b_current.addr, b_current.data, b_current.strb);
          outstanding[b_current.id] = 0;
          fabric_b_log.push_back('{cycle, b_current.id, bresp, b_current.addr, 1'b0});
          b_current = null;
        end
      end
      if (fabric_b_inject.size() != 0 && fabric_b_inject[0].at <= cycle) begin
        bvalid <= 1'b1;
        bid    <= fabric_b_inject[0].id;
        bresp  <= fabric_b_inject[0].resp;
        void'(fabric_b_inject.pop_front());
      end else begin
        candidates.delete();
        foreach (completed[index])
          if (releasable(completed[index]))
            candidates.push_back(index);
        if (candidates.size() != 0) begin
          pick      = fabric_b_shuffle ? candidates[random_range(0, candidates.size() - 1)] : candidates[0];
          b_current = completed[pick];
          completed.delete(pick);
          bvalid <= 1'b1;
          bid    <= b_current.id;
          bresp  <= RESP_OKAY;
          if (fabric_b_error.exists(b_current.addr)) begin
            bresp <= fabric_b_error[b_current.addr];
            fabric_b_error.delete(b_current.addr);
          end
          if (fabric_b_release.exists(b_current.addr))
            fabric_b_release.delete(b_current.addr);
        end else begin
          bvalid <= 1'b0;
        end
      end
    end
  end

  // ==========================================================================
  // Read address
  // ==========================================================================
  always @(posedge clk or negedge rst_n) begin
    fabric_read  request;
    logic [31:0] address;
    logic [31:0] last_address;
    int          bytes;
    int          first;
    if (!rst_n) begin
      arready <= 1'b0;
      reads.delete();
      ar_valid_since = -1;
    end else begin
      if (arvalid && ar_valid_since < 0)
        ar_valid_since = cycle;
      if (arvalid && arready) begin
        bytes        = 1 << arsize;
        last_address = (araddr & ~32'(bytes - 1)) + 32'(int'(arlen) * bytes);
        if (arsize > 3'd3 || arlen > 8'd7 || last_address[31:6] != araddr[31:6])
          fail($sformatf("fabric AR %02h addr %08h len %0d size %0d leaves one line or the 8-beat limit",
                         arid, araddr, arlen, arsize));
        board.fabric_read(arid, araddr, arlen, arsize, arburst);
        request       = new();
        request.id    = arid;
        request.beats = int'(arlen) + 1;
        request.beat  = 0;
        request.data  = new[request.beats];
        for (int beat = 0; beat < request.beats; beat++) begin
          address = beat == 0 ? araddr : (araddr & ~32'(bytes - 1)) + 32'(beat * bytes);
          request.data[beat] = {random_data(), random_data()};
          first = int'(address[3:0]);
          for (int lane = first; lane < 16 && lane < int'(address[3:0] & ~4'(bytes - 1)) + bytes; lane++)
            request.data[beat][8 * lane +: 8] = board.read_memory({address[31:4], 4'(lane)});
        end
        request.ready_at = cycle + longint'(random_range(fabric_r_delay_min, fabric_r_delay_max));
        reads.push_back(request);
        fabric_ar_log.push_back('{ar_valid_since, cycle, arid, araddr, arlen});
        ar_valid_since = -1;
      end
      arready <= !fabric_ar_stall && chance(fabric_ar_ready_pct);
    end
  end

  // ==========================================================================
  // Read data
  // ==========================================================================
  function automatic int next_read();
    int  candidates[$];
    bit  seen[256];
    foreach (seen[id])
      seen[id] = 0;
    foreach (reads[index]) begin
      if (!seen[reads[index].id] && reads[index].ready_at <= cycle)
        candidates.push_back(index);
      seen[reads[index].id] = 1;
      if (!fabric_r_interleave && candidates.size() != 0)
        break;
    end
    if (candidates.size() == 0)
      return -1;
    return candidates[random_range(0, candidates.size() - 1)];
  endfunction

  always @(posedge clk or negedge rst_n) begin
    int pick;
    int finished;
    if (!rst_n) begin
      rvalid     <= 1'b0;
      rid        <= '0;
      rdata      <= '0;
      rresp      <= '0;
      rlast      <= 1'b0;
      r_current  = null;
      r_injected = 0;
      fabric_r_inject.delete();
    end else if (!rvalid || rready) begin
      if (rvalid && !r_injected) begin
        r_current.beat++;
        if (r_current.beat == r_current.beats) begin
          finished = -1;
          foreach (reads[index])
            if (reads[index] == r_current)
              finished = index;
          if (finished >= 0)
            reads.delete(finished);
          r_current = null;
        end
      end
      r_injected = 0;
      if (fabric_r_inject.size() != 0 && fabric_r_inject[0].at <= cycle) begin
        rvalid     <= 1'b1;
        rid        <= fabric_r_inject[0].id;
        rdata      <= '0;
        rresp      <= fabric_r_inject[0].resp;
        rlast      <= 1'b1;
        r_injected = 1;
        void'(fabric_r_inject.pop_front());
      end else begin
        if (r_current == null || fabric_r_interleave) begin
          pick      = next_read();
          r_current = pick < 0 ? null : reads[pick];
        end
        if (r_current != null && !chance(fabric_r_gap_pct)) begin
          rvalid <= 1'b1;
          rid    <= r_current.id;
          rdata  <= r_current.data[r_current.beat];
          rresp  <= fabric_r_resp.exists(r_current.id) ? fabric_r_resp[r_current.id] : RESP_OKAY;
          rlast  <= r_current.beat == r_current.beats - 1;
        end else begin
          rvalid <= 1'b0;
        end
      end
    end
  end

  // ==========================================================================
  // Outstanding count
  // ==========================================================================
  always @(posedge clk) begin
    fabric_writes_open = awaiting_data.size() + completed.size() + w_data.size() + int'(b_current != null);
    fabric_reads_open  = reads.size();
  end

endmodule
