// Lockup latch at a scan chain's join into a partition, open while clk is
// low, so that the chain holds its data for half a cycle against the skew
// between the top's clock tree and the partition's. The data input is gated
// by scan_en: in function the latch, and the partition's scan input behind
// it, hold 0.
module brc_lockup (
  input  logic clk,
  input  logic scan_en,
  input  logic scan_data,
  output logic scan_q
);

  logic gated_data;

  AND2x2_ASAP7_75t_L u_gate (
    .A (scan_en),
    .B (scan_data),
    .Y (gated_data)
  );

  DLLx1_ASAP7_75t_L u_cell (
    .CLK (clk),
    .D   (gated_data),
    .Q   (scan_q)
  );

endmodule
