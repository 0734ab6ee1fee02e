// Reset synchronizer

module huasco_reset_sync (
  input  logic clk,
  input  logic async_rst_n,
  input  logic test_mode,
  output logic rst_n
);

  logic stage1_n;
  logic stage2_n;
  logic stage1_qn;
  logic stage2_qn;

  // Two stages sample the pin like any asynchronous input, so the reset that the logic
  // sees falls and rises only at edges of clk, at the second edge after the pin changes.
  // The stages are the kit's flip-flop with asynchronous set and reset, both held
  // inactive: it has no scan twin, so the stages stay off the scan chains. The cells
  // have QN only.
  DFFASRHQNx1_ASAP7_75t_R u_stage1 (
    .CLK    (clk),
    .D      (async_rst_n),
    .RESETN (1'b1),
    .SETN   (1'b1),
    .QN     (stage1_qn)
  );

  assign stage1_n = ~stage1_qn;

  DFFASRHQNx1_ASAP7_75t_R u_stage2 (
    .CLK    (clk),
    .D      (stage1_n),
    .RESETN (1'b1),
    .SETN   (1'b1),
    .QN     (stage2_qn)
  );

  assign stage2_n = ~stage2_qn;

  // Scan shift and capture take the reset straight from the pin
  assign rst_n = test_mode ? async_rst_n : stage2_n;

endmodule
