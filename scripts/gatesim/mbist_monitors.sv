// ============================================================================
// mbist_monitors.sv : checks at the SRAM and partition MBIST pins
// ============================================================================
`timescale 1ns/1ps

// Samples the pins at each rising edge of the macro clock. Around every
// change of BIST_EN, MEN and BIST_MEN of both ports must be low at the edge
// before the change and at the first edge after it.
module macro_guard #(
  parameter NAME = "macro"
) (
  input clk,
  input armed,
  input counting,
  input report,
  input a_bist_en,
  input b_bist_en,
  input a_men,
  input b_men,
  input a_bist_men,
  input b_bist_men,
  input a_bist_wen,
  input b_bist_ren
);

  integer   writes     = 0;
  integer   reads      = 0;
  integer   changes    = 0;
  integer   violations = 0;
  reg       started    = 1'b0;
  reg [1:0] last_bist_en;
  reg       last_quiet;

  wire [1:0] bist_en = {a_bist_en, b_bist_en};
  wire       quiet   = !(a_men || b_men || a_bist_men || b_bist_men);

  always @(posedge clk) begin
    if (!armed) begin
      started = 1'b0;
    end else if (^{bist_en, a_men, b_men, a_bist_men, b_bist_men} === 1'bx) begin
      violations = violations + 1;
      if (violations <= 4)
        $display("FAIL %0s: BIST_EN or an enable is unknown at %0.3f ns", NAME, $realtime);
      started = 1'b0;
    end else begin
      if (started && bist_en != last_bist_en) begin
        changes = changes + 1;
        $display("BIST_EN %0s %b -> %b at %0.3f ns", NAME, last_bist_en, bist_en, $realtime);
        if (!last_quiet || !quiet) begin
          violations = violations + 1;
          if (violations <= 4)
            $display("FAIL %0s: BIST_EN %b -> %b at %0.3f ns, enables %0s the edge before and %0s the edge after",
                     NAME, last_bist_en, bist_en, $realtime, last_quiet ? "low" : "HIGH", quiet ? "low" : "HIGH");
        end
      end
      if (counting && bist_en == 2'b11) begin
        if (a_bist_men && a_bist_wen) writes = writes + 1;
        if (b_bist_men && b_bist_ren) reads = reads + 1;
      end
      last_bist_en = bist_en;
      last_quiet   = quiet;
      started      = 1'b1;
    end
  end

  always @(report)
    $display("MACRO %0s writes %0d reads %0d bist_en_changes %0d guard_violations %0d",
             NAME, writes, reads, changes, violations);

  always @(posedge counting) begin
    writes = 0;
    reads  = 0;
  end

endmodule

// Cycle numbers of the rise of mbist_start and of mbist_done at a partition
module zone_mbist_timer #(
  parameter NAME = "zone"
) (
  input         clk,
  input  [31:0] cycle,
  input         mbist_start,
  input         mbist_done
);

  reg last_start = 1'b0;
  reg last_done  = 1'b0;

  always @(posedge clk) begin
    if (mbist_start === 1'b1 && last_start !== 1'b1)
      $display("ZONE %0s mbist_start rises at cycle %0d", NAME, cycle);
    if (mbist_done === 1'b1 && last_done !== 1'b1)
      $display("ZONE %0s mbist_done rises at cycle %0d", NAME, cycle);
    last_start = mbist_start;
    last_done  = mbist_done;
  end

endmodule
