// ============================================================================
// top_read_issue.sv : AR arbiter, read credits and error beats
// ============================================================================
module top_read_issue (
  input  logic              clk,
  input  logic              rst_n,

  // queue heads from the barrier
  input  logic [3:0]        head_valid,
  input  logic [3:0][3:0]   head_id,
  input  logic [3:0][31:0]  head_addr,
  input  logic [3:0][1:0]   head_size,
  input  logic [3:0]        head_fixed,
  input  logic [3:0][3:0]   head_beats,
  input  logic [3:0][2:0]   head_len,
  input  logic [3:0]        head_last,
  input  logic [3:0]        head_ready,
  output logic [3:0]        take,
  output logic [3:0][3:0]   credit_sum,

  // credits from and to the partitions
  input  logic [3:0]        rdat_credit,
  output logic [3:0]        ord_credit,

  // fabric read address
  output logic              fab_arvalid,
  input  logic              fab_arready,
  output logic [7:0]        fab_arid,
  output logic [31:0]       fab_araddr,
  output logic [7:0]        fab_arlen,
  output logic [2:0]        fab_arsize,
  output logic [1:0]        fab_arburst,

  // issued pieces, to the read data router
  output logic              piece_valid,
  output logic [1:0]        piece_port,
  output logic [3:0]        piece_id,
  output logic [3:0]        piece_offset,
  output logic [1:0]        piece_size,
  output logic              piece_last,

  // error beats of FIXED reads
  output logic [3:0][3:0]   query_id,
  input  logic [3:0]        query_hit,
  output logic              error_valid,
  output logic [1:0]        error_port,
  output logic [3:0]        error_id,
  output logic              error_last,
  input  logic              error_accept,

  output logic              busy
);

  // --------------------------------------------------------------------------
  // Read data credits
  // --------------------------------------------------------------------------
  logic [3:0]       rdat_credit_q;
  logic [3:0][3:0]  credits;
  logic [3:0]       piece_grant;
  logic [3:0]       error_grant;
  logic [3:0]       error_take;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rdat_credit_q <= '0;
      for (int p = 0; p < 4; p++) begin
        credits[p] <= 4'd8;
      end
    end else begin
      rdat_credit_q <= rdat_credit;
      for (int p = 0; p < 4; p++) begin
        credits[p] <= credits[p]
                    + 4'(rdat_credit_q[p])
                    - (piece_grant[p] ? head_beats[p] : 4'd0)
                    - 4'(error_take[p]);
      end
    end
  end

  always_comb begin
    for (int p = 0; p < 4; p++) begin
      credit_sum[p] = credits[p] + 4'(rdat_credit_q[p]);
    end
  end

  // --------------------------------------------------------------------------
  // Piece arbitration
  // --------------------------------------------------------------------------
  // The round-robin order is kept as a registered matrix (piece_ahead[p][j]
  // set when port j goes before port p), and the skid and error stall as one
  // register of low fanout, so the grant is a shallow function of registers.
  //
  // While an error beat waits for a free slot on the read bus, no new piece
  // is issued, so fabric read data cannot hold the bus forever.
  logic             skid_valid;
  logic             piece_hold;
  logic [3:0][3:0]  piece_ahead;
  logic [3:0]       next_mask;

  always_comb begin
    for (int p = 0; p < 4; p++) begin
      piece_grant[p] = head_ready[p] & ~piece_hold & ((head_ready & piece_ahead[p]) == 4'd0);
    end
  end

  logic        issue;
  logic [1:0]  issue_port;

  assign issue      = |piece_grant;
  assign issue_port = {piece_grant[3] | piece_grant[2], piece_grant[3] | piece_grant[1]};

  // ports after the granted one go first next time
  assign next_mask = {|piece_grant[2:0], |piece_grant[1:0], piece_grant[0], 1'b0};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int p = 0; p < 4; p++) begin
        for (int j = 0; j < 4; j++) begin
          piece_ahead[p][j] <= (j < p);
        end
      end
    end else if (issue) begin
      for (int p = 0; p < 4; p++) begin
        for (int j = 0; j < 4; j++) begin
          piece_ahead[p][j] <= (j != p) && ((next_mask[j] && !next_mask[p])
                                         || (next_mask[j] == next_mask[p] && j < p));
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // AR output register and skid
  // --------------------------------------------------------------------------
  logic [7:0]   issue_id;
  logic [31:0]  issue_addr;
  logic [2:0]   issue_len;
  logic [1:0]   issue_size;
  logic         issue_end;

  logic [3:0]   issue_zone_id;

  always_comb begin
    issue_zone_id = '0;
    issue_addr    = '0;
    issue_len     = '0;
    issue_size    = '0;
    issue_end     = 1'b0;
    for (int p = 0; p < 4; p++) begin
      issue_zone_id = issue_zone_id | ({4{piece_grant[p]}}  & head_id[p]);
      issue_addr    = issue_addr    | ({32{piece_grant[p]}} & head_addr[p]);
      issue_len     = issue_len     | ({3{piece_grant[p]}}  & head_len[p]);
      issue_size    = issue_size    | ({2{piece_grant[p]}}  & head_size[p]);
      issue_end     = issue_end     | (piece_grant[p]       & head_last[p]);
    end
  end

  assign issue_id = {issue_port, 2'b00, issue_zone_id};

  logic         main_end;
  logic [7:0]   skid_id;
  logic [31:0]  skid_addr;
  logic [2:0]   skid_len;
  logic [1:0]   skid_size;
  logic         skid_end;
  logic         main_free;

  assign main_free = ~fab_arvalid | fab_arready;

  // The payload registers load in every free cycle, whether or not a piece
  // is granted, so the grant drives no load enable. The AR payload is
  // therefore undefined while fab_arvalid is low.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fab_arvalid <= 1'b0;
      fab_arid    <= '0;
      fab_araddr  <= '0;
      fab_arlen   <= '0;
      fab_arsize  <= '0;
      main_end    <= 1'b0;
      skid_valid  <= 1'b0;
      skid_id     <= '0;
      skid_addr   <= '0;
      skid_len    <= '0;
      skid_size   <= '0;
      skid_end    <= 1'b0;
      piece_hold  <= 1'b0;
    end else begin
      if (main_free) begin
        fab_arvalid <= skid_valid | issue;
        fab_arid    <= skid_valid ? skid_id       : issue_id;
        fab_araddr  <= skid_valid ? skid_addr     : issue_addr;
        fab_arlen   <= skid_valid ? 8'(skid_len)  : 8'(issue_len);
        fab_arsize  <= skid_valid ? 3'(skid_size) : 3'(issue_size);
        main_end    <= skid_valid ? skid_end      : issue_end;
        skid_valid  <= 1'b0;
      end else if (issue) begin
        skid_valid  <= 1'b1;
      end

      if (!skid_valid) begin
        skid_id   <= issue_id;
        skid_addr <= issue_addr;
        skid_len  <= issue_len;
        skid_size <= issue_size;
        skid_end  <= issue_end;
      end

      piece_hold <= (error_valid & ~error_accept) | (~main_free & (skid_valid | issue));
    end
  end

  assign fab_arburst = 2'b01;

  // --------------------------------------------------------------------------
  // Pieces to the read data router
  // --------------------------------------------------------------------------
  assign piece_valid  = issue;
  assign piece_port   = issue_port;
  assign piece_id     = issue_zone_id;
  assign piece_offset = issue_addr[3:0];
  assign piece_size   = issue_size;
  assign piece_last   = issue_end;

  // --------------------------------------------------------------------------
  // Error beats
  // --------------------------------------------------------------------------
  // A FIXED read waits until no piece of its ID is outstanding on the fabric,
  // so its error beats follow the data of earlier reads of that ID.
  logic [3:0]  error_request;
  logic [1:0]  error_pointer;
  logic [1:0]  error_port_sel;

  always_comb begin
    for (int p = 0; p < 4; p++) begin
      query_id[p]      = head_id[p];
      error_request[p] = head_valid[p] & head_fixed[p] & (credits[p] != 4'd0) & ~query_hit[p];
    end
  end

  top_round_robin u_error_round_robin (
    .request (error_request),
    .pointer (error_pointer),
    .grant   (error_grant)
  );

  always_comb begin
    error_port_sel = 2'd0;
    for (int p = 0; p < 4; p++) begin
      if (error_grant[p]) begin
        error_port_sel = 2'(p);
      end
    end
  end

  assign error_valid = |error_grant;
  assign error_port  = error_port_sel;
  assign error_id    = head_id[error_port_sel];
  assign error_last  = head_last[error_port_sel];
  assign error_take  = error_grant & {4{error_accept}};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      error_pointer <= '0;
    end else begin
      if (error_valid && error_accept) begin
        error_pointer <= error_port_sel + 2'd1;
      end
    end
  end

  assign take = piece_grant | error_take;

  // --------------------------------------------------------------------------
  // Order channel credits
  // --------------------------------------------------------------------------
  // A read returns its credit when its last piece is accepted by the fabric
  // or its last error beat is sent. Both can happen for one port in a cycle,
  // so returns are counted and sent one per cycle.
  logic [3:0][1:0]  credit_owed;
  logic [3:0][1:0]  owed_next;
  logic [3:0]       ar_done;

  always_comb begin
    for (int p = 0; p < 4; p++) begin
      ar_done[p]   = fab_arvalid & fab_arready & main_end & (fab_arid[7:6] == 2'(p));
      owed_next[p] = credit_owed[p] + 2'(ar_done[p]) + 2'(error_take[p] & head_last[p]);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      credit_owed <= '0;
      ord_credit  <= '0;
    end else begin
      for (int p = 0; p < 4; p++) begin
        ord_credit[p]  <= (owed_next[p] != 2'd0);
        credit_owed[p] <= owed_next[p] - 2'(owed_next[p] != 2'd0);
      end
    end
  end

  // --------------------------------------------------------------------------
  // Status
  // --------------------------------------------------------------------------
  logic credits_full;

  always_comb begin
    credits_full = 1'b1;
    for (int p = 0; p < 4; p++) begin
      if (credits[p] != 4'd8 || credit_owed[p] != 2'd0 || ord_credit[p]) begin
        credits_full = 1'b0;
      end
    end
  end

  // registered per unit, so that the bridge idle only gathers flops
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy <= 1'b0;
    end else begin
      busy <= fab_arvalid | skid_valid | ~credits_full;
    end
  end

  // --------------------------------------------------------------------------
  // Checks
  // --------------------------------------------------------------------------
  for (genvar p = 0; p < 4; p++) begin : g_check
    credit_overflow : assert property (@(posedge clk) disable iff (!rst_n)
      credits[p] <= 4'd8);
    ready_early : assert property (@(posedge clk) disable iff (!rst_n)
      head_ready[p] == (head_valid[p] && !head_fixed[p] && credits[p] >= head_beats[p]));
  end

endmodule
