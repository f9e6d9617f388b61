// ============================================================================
// top_arbiter.sv : drain line arbitration and fabric write port
// ============================================================================
module top_arbiter (
  input  logic               clk,
  input  logic               rst_n,

  // drain lines from the partitions
  input  logic [3:0]         drn_valid,
  output logic [3:0]         drn_ready,
  input  logic [3:0][25:0]   drn_addr,
  input  logic [3:0][5:0]    drn_line,
  input  logic [3:0][127:0]  drn_data,
  input  logic [3:0][15:0]   drn_strb,
  input  logic [3:0]         drn_last,

  // fabric write address
  output logic               fab_awvalid,
  input  logic               fab_awready,
  output logic [7:0]         fab_awid,
  output logic [31:0]        fab_awaddr,
  output logic [7:0]         fab_awlen,
  output logic [2:0]         fab_awsize,
  output logic [1:0]         fab_awburst,

  // fabric write data
  output logic               fab_wvalid,
  input  logic               fab_wready,
  output logic [127:0]       fab_wdata,
  output logic [15:0]        fab_wstrb,
  output logic               fab_wlast
);

  localparam int BEAT  = 26 + 6 + 16 + 128;
  localparam int MERGE = BEAT + 1;

  // --------------------------------------------------------------------------
  // First level, above u_zone1 and u_zone2
  // --------------------------------------------------------------------------
  logic [3:0][BEAT-1:0]  drn_payload;

  always_comb begin
    for (int z = 0; z < 4; z++) begin
      drn_payload[z] = {drn_addr[z], drn_line[z], drn_strb[z], drn_data[z]};
    end
  end

  logic [1:0]             pair_valid;
  logic [1:0]             pair_ready;
  logic [1:0][BEAT-1:0]   pair_payload;
  logic [1:0]             pair_source;
  logic [1:0]             pair_last;

  top_arbiter_stage #(
    .WIDTH (BEAT)
  ) u_west_stage (
    .clk          (clk),
    .rst_n        (rst_n),
    .in_valid     (drn_valid[1:0]),
    .in_ready     (drn_ready[1:0]),
    .in_payload   (drn_payload[1:0]),
    .in_last      (drn_last[1:0]),
    .line_hold    (1'b0),
    .out_valid    (pair_valid[0]),
    .out_ready    (pair_ready[0]),
    .out_payload  (pair_payload[0]),
    .out_source   (pair_source[0]),
    .out_last     (pair_last[0]),
    .take_first   (),
    .take_source  (),
    .take_payload ()
  );

  top_arbiter_stage #(
    .WIDTH (BEAT)
  ) u_east_stage (
    .clk          (clk),
    .rst_n        (rst_n),
    .in_valid     (drn_valid[3:2]),
    .in_ready     (drn_ready[3:2]),
    .in_payload   (drn_payload[3:2]),
    .in_last      (drn_last[3:2]),
    .line_hold    (1'b0),
    .out_valid    (pair_valid[1]),
    .out_ready    (pair_ready[1]),
    .out_payload  (pair_payload[1]),
    .out_source   (pair_source[1]),
    .out_last     (pair_last[1]),
    .take_first   (),
    .take_source  (),
    .take_payload ()
  );

  // --------------------------------------------------------------------------
  // Second level, at the fabric port
  // --------------------------------------------------------------------------
  logic [1:0][MERGE-1:0]  pair_merged;
  logic [MERGE-1:0]       fabric_payload;
  logic                   line_hold;
  logic                   line_first;
  logic                   line_source;
  logic [MERGE-1:0]       line_payload;

  assign pair_merged[0] = {pair_source[0], pair_payload[0]};
  assign pair_merged[1] = {pair_source[1], pair_payload[1]};

  top_arbiter_stage #(
    .WIDTH (MERGE)
  ) u_fabric_stage (
    .clk          (clk),
    .rst_n        (rst_n),
    .in_valid     (pair_valid),
    .in_ready     (pair_ready),
    .in_payload   (pair_merged),
    .in_last      (pair_last),
    .line_hold    (line_hold),
    .out_valid    (fab_wvalid),
    .out_ready    (fab_wready),
    .out_payload  (fabric_payload),
    .out_source   (),
    .out_last     (fab_wlast),
    .take_first   (line_first),
    .take_source  (line_source),
    .take_payload (line_payload)
  );

  assign fab_wdata = fabric_payload[127:0];
  assign fab_wstrb = fabric_payload[143:128];

  // --------------------------------------------------------------------------
  // Write address queue
  // --------------------------------------------------------------------------
  // Two addresses may wait for fab_awready while their data goes ahead. A
  // new line is held back when both places are full after this cycle.
  logic [7:0]   line_id;
  logic [25:0]  line_addr;
  logic         aw_free;
  logic         spare_valid;
  logic [7:0]   spare_id;
  logic [25:0]  spare_addr;
  logic         aw_valid_next;
  logic         spare_valid_next;

  assign line_id   = {line_source, line_payload[MERGE-1], line_payload[149:144]};
  assign line_addr = line_payload[175:150];
  assign aw_free   = ~fab_awvalid | fab_awready;

  always_comb begin
    aw_valid_next    = fab_awvalid;
    spare_valid_next = spare_valid;
    if (aw_free) begin
      aw_valid_next    = spare_valid | line_first;
      spare_valid_next = spare_valid & line_first;
    end else if (line_first) begin
      spare_valid_next = 1'b1;
    end
  end

  assign line_hold = aw_valid_next & spare_valid_next;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fab_awvalid <= 1'b0;
      fab_awid    <= '0;
      fab_awaddr  <= '0;
      spare_valid <= 1'b0;
      spare_id    <= '0;
      spare_addr  <= '0;
    end else begin
      fab_awvalid <= aw_valid_next;
      spare_valid <= spare_valid_next;
      if (aw_free) begin
        if (spare_valid) begin
          fab_awid   <= spare_id;
          fab_awaddr <= {spare_addr, 6'd0};
        end else if (line_first) begin
          fab_awid   <= line_id;
          fab_awaddr <= {line_addr, 6'd0};
        end
      end
      // A new line never meets a full queue, because line_hold stops it,
      // so the spare takes every first beat without waiting for
      // fab_awready. It is read only when spare_valid is set.
      if (line_first) begin
        spare_id   <= line_id;
        spare_addr <= line_addr;
      end
    end
  end

  assign fab_awlen   = 8'd3;
  assign fab_awsize  = 3'd4;
  assign fab_awburst = 2'b01;

endmodule
